source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
read_db $::env(GIM_ECO_IN)

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(GIM_ECO_OUT)
