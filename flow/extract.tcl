# Parasitics of a routed database, in a process of its own that writes no
# database. extract_parasitics rewrites the routed wires in memory: the
# database that signoff-fourth's second ECO session wrote after extracting
# its input held 26,642 markers of the router's checker in a box of 10 by
# 14 um where its input held one (shorts with VDD on M2, Rect Only, minimum
# area), and they reached the GDS as the drc, routing and lvs misses of that
# run. Every database is therefore written before, or without, extraction.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
foreach name {GIM_EXTRACT_IN GIM_EXTRACT_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "extract: $name is not set"
  }
}
read_db $::env(GIM_EXTRACT_IN)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(GIM_EXTRACT_OUT)
