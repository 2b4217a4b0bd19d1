read_db $::env(BREAK_DB)
set block [ord::get_db_block]
source $::env(BREAK_CASE)
write_db $::env(BREAK_OUT)
