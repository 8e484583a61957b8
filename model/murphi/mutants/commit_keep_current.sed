# A bad report leaves the record in progress alive.
/^procedure Discard/,/^end;/{
/current_active := false;/d
/undefine current;/d
}
