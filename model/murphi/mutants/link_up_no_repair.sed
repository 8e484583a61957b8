# Host adopts the spent count but never adds the lost words to its grant.
/^    host_grant := (host_grant + lost) % MOD;/d
