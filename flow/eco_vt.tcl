source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)

# Setup at the slow corner on the routed ECO database, by threshold voltage
# alone. The repair sessions time the nets that they open on the
# placement's estimate, and the route lays some of them longer: in
# signoff-fifth the walker path read +24.8 ps on the estimates and -13.7 ps
# once routed. Sizing or buffering there would open nets again (a func SS
# repair session on that routed database, +14.0 ps on its estimates, read
# -35.4 ps after its own route). A cell of the kit's SLVT flavour has the
# layout of its RVT and LVT twins apart from the implant, so the swap needs
# no routing and keeps the parasitics: every RVT or LVT cell on the worst
# path moves to its SLVT twin, path by path, until setup holds the margin.
# Registers, clock gates, delay cells and cells that the flow may not use
# stay as they are.
foreach name {GIM_ECO_IN GIM_ECO_OUT GIM_ECO_SDC GIM_ECO_SETUP_MARGIN GIM_ECO_VT_LIMIT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco_vt: $name is not set"
  }
}
set input $::env(GIM_ECO_IN)
set margin $::env(GIM_ECO_SETUP_MARGIN)
define_corners slow
foreach file $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $file
}
read_db $input
set block [ord::get_db_block]
set spef [file rootname $input].spef
if {![file exists $spef] || [file mtime $spef] < [file mtime $input]} {
  error "eco_vt: no parasitics file newer than [file tail $input]"
}
source $::env(SET_RC_TCL)
estimate_parasitics -placement
read_spef -corner slow $spef
set open 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getTermCount] >= 2 && [$net getWire] eq "NULL"} {
    incr open
  }
}
if {$open} {
  error "eco_vt: $open signal nets have no wire"
}
set ::clock_tree_built 1
read_sdc $::env(GIM_ECO_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

proc setup_slack {} {
  return [sta::time_sta_ui [sta::worst_slack_cmd max]]
}

# the SLVT twin of a cell, or "" where there is none that the flow may use
proc twin {master} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem]} {
    return ""
  }
  set target ${stem}SL
  if {[llength [get_lib_cells -quiet */$target]] != 1} {
    return ""
  }
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $target]} {
      return ""
    }
  }
  return $target
}

set start [setup_slack]
puts [format "eco_vt: %s: setup %.1f ps, %d failing" [file tail $input] $start [sta::endpoint_violation_count max]]
set swapped {}
set limit $::env(GIM_ECO_VT_LIMIT)
while {[setup_slack] < $margin && [dict size $swapped] < $limit} {
  set path_end [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1 -endpoint_path_count 1] 0]
  set changed 0
  foreach pin [[$path_end path] pins] {
    set inst [$pin instance]
    set name [get_full_name $inst]
    if {[dict exists $swapped $name]} continue
    set db_inst [$block findInst $name]
    if {$db_inst eq "NULL" || [$db_inst isDoNotTouch]} continue
    set master [[$db_inst getMaster] getName]
    if {[regexp {^(SDF|DFF|DHL|DLL|ICG|HB)} $master]} continue
    set target [twin $master]
    if {$target eq ""} continue
    replace_cell $name $target
    dict set swapped $name [list $master $target]
    incr changed
  }
  if {!$changed} {
    puts "eco_vt: the worst path has no cell left to swap"
    break
  }
}
set end [setup_slack]
puts [format "eco_vt: %d cells swapped to SLVT, setup %.1f ps, %d failing" [dict size $swapped] $end [sta::endpoint_violation_count max]]
dict for {name change} $swapped {
  puts "eco_vt: $name [lindex $change 0] -> [lindex $change 1]"
}
if {$end < $start} {
  error "eco_vt: setup fell from $start to $end ps"
}
write_db $::env(GIM_ECO_OUT)
