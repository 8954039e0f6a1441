read_db $::env(STAGE_IN)
write_def $::env(DEF_OUT)
