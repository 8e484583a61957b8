# A good report commits every ended record, including those whose last block is not checked yet.
s/      next.upto := mark;/      next.upto := tail;/
