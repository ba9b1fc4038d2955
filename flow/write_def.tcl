read_db $::env(KVX_ODB)
write_def $::env(KVX_DEF)
