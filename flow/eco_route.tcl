source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
read_db $::env(GIM_ECO_IN)
set block [ord::get_db_block]

# nets that the repair sessions rerouted globally
# On the whole block the router needs more memory than the machine has,
# also when it only completes a few nets. Nets that kept their wires are
# made special for the run, so that the router routes only the open nets.
# The router drops the wires of special nets when it writes its result, so
# each of those nets gets a copy for the run and its own wire is detached
# and attached again after.
# Hazard: the router does not read the ordinary wires of a special net as
# obstacles either, so it routes the open nets across them. signoff-third's
# ECO database had 633 shorts in LVS for that reason, while this script's
# own count of violations read zero.
set open 0
set kept {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getTermCount] < 2} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    incr open
    continue
  }
  $net clearGuides
  $net setSpecial
  $wire detach
  [odb::dbWire_create $net] append $wire
  lappend kept $net $wire
}
puts "eco: $open nets to route, [expr {[llength $kept] / 2}] routed nets held as special"

# pin access
# The new cells have no access points beside the routed ones, and on such
# a mixed catalog the router crashed while it wrote its result
# (dbITerm::setAccessPoint). The catalog is cleared, so that the router
# computes the access points of every cell again.
set slots 0
set masters {}
foreach inst [$block getInsts] {
  set slots [expr {max($slots, [$inst getPinAccessIdx] + 1)}]
  $inst setPinAccessIdx -1
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $masters {
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      for {set index 0} {$index < $slots} {incr index} {
        $mpin clearPinAccess $index
      }
    }
  }
}
foreach point [$block getAccessPoints] {
  odb::dbAccessPoint_destroy $point
}
puts "eco: access points of [dict size $masters] masters cleared"

# the flow's detailed routing settings
set arguments {}
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set drc_report $::env(REPORTS_DIR)/5_3_eco_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -verbose 1 {*}$arguments

foreach {net wire} $kept {
  $net clearSpecial
  set copy [$net getWire]
  if {$copy ne "NULL"} {
    odb::dbWire_destroy $copy
  }
  $wire attach $net
}

# The held wires keep the violations that the routed database already had
# (Rect Only shapes of lclk at its pin, for one), so the ECO may leave as
# many as the route reported and add none.
set known 0
set route_report $::env(REPORTS_DIR)/5_route_drc.rpt
if {[file exists $route_report]} {
  set stream [open $route_report]
  set known [regexp -all -line {^violation type} [read $stream]]
  close $stream
}
set violations [detailed_route_num_drvs]
puts "eco: $violations routing violations left, $known in the routed database"
if {$violations > $known} {
  write_db [file rootname $::env(GIM_ECO_OUT)]-failed.odb
  error "eco: detailed routing left $violations violations, see $drc_report"
}
if {![design_is_routed -verbose]} {
  error "eco: the design has unrouted nets"
}
check_antennas -report_file $::env(REPORTS_DIR)/5_3_eco_antennas.log

write_db $::env(GIM_ECO_OUT)

# parasitics for the checks, which run side by side
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [file rootname $::env(GIM_ECO_OUT)].spef
