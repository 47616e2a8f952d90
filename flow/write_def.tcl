read_db $::env(ODB_FILE)
write_def $::env(DEF_FILE)
