read_db $::env(DATABASE)
write_def $::env(DEF)
