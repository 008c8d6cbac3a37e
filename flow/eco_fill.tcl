source $::env(SETTINGS)
read_db $::env(INPUT)

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose
write_db $::env(OUTPUT)
