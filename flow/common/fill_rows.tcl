# Filler in the rows of a routed stage whose cells have moved
read_db $::env(STAGE_DB)
filler_placement $::env(FILL_CELLS)
check_placement -verbose
write_db $::env(STAGE_DB)
