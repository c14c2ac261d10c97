source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
foreach name {GIM_ECO_IN GIM_ECO_OUT GIM_ECO_CELLS GIM_ECO_NETS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco_route: $name is not set"
  }
}
read_db $::env(GIM_ECO_IN)
set block [ord::get_db_block]

set nets [dict create]
foreach file $::env(GIM_ECO_NETS) {
  set stream [open $file]
  foreach name [split [string trim [read $stream]] "\n"] {
    set net [$block findNet $name]
    if {$name ne "" && $net ne "NULL" && ![$net isSpecial]} {
      dict set nets $name $net
    }
  }
  close $stream
}

# old wires of the touched nets
set destroyed 0
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco_route: wires of $destroyed of [dict size $nets] touched nets destroyed"

# Guides for the open nets from a global route of the whole block, with the
# flow's resources. The incremental router takes no net that was edited
# through odb before its start (global_route -start_incremental and
# -end_incremental rerouted none, whether a pin was reconnected, a cell
# moved or its master swapped after the start), and the pin boxes that the
# ECO's route gives a net without guides left 362,952 violations after the
# first pass over the 11,804 nets of the ordering table's ECO. The detailed
# route holds every net that kept its wire and drops its guides.
source $::env(GIM_FLOW_DIR)/route.tcl
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
set unguided {}
dict for {name net} $nets {
  if {[$net getTermCount] >= 2 && ![llength [$net getGuides]]} {
    lappend unguided $name
  }
}
if {[llength $unguided]} {
  error "eco_route: [llength $unguided] touched nets have no global route: [lrange $unguided 0 9]"
}

# Every cell but the new ones is held for the detailed route and the repair
# sessions after it; the final step releases them.
set new [dict create]
set stream [open $::env(GIM_ECO_CELLS)]
foreach name [split [string trim [read $stream]] "\n"] {
  dict set new $name 1
}
close $stream
set held 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    incr held
  }
}
puts "eco_route: $held cells held"
write_db $::env(GIM_ECO_OUT)
