# the DEF of a checkpoint: WRITE_DEF_IN (a database) to WRITE_DEF_OUT
read_db $::env(WRITE_DEF_IN)
write_def $::env(WRITE_DEF_OUT)
