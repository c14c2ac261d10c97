source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
read_db $::env(GIM_ECO_IN)
set block [ord::get_db_block]

# cells held since the global route, taps aside
set released 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && [[$inst getMaster] getType] ne "CORE_WELLTAP"} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "eco_release: $released cells released"
write_db $::env(GIM_ECO_OUT)
