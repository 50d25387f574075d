read_db $::env(TOP_IN)
write_def $::env(TOP_DEF)
