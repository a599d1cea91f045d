# Fill around the patched block

read_db $::env(IN_ODB)
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(OUT_ODB)
