source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)

# The worst failing paths of one mode and corner on the routed ECO
# database, for the reader of a check that failed: each endpoint below zero
# slack by launch and capture clock, and the worst paths in full, with the
# clock network expanded, so that a shift of a tree's arrival shows beside
# a data path that came out short. This writes no database and judges
# nothing; the check in flow/eco.tcl does.
foreach name {GIM_ECO_IN GIM_ECO_SDC GIM_ECO_CORNER GIM_ECO_PATHS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco_paths: $name is not set"
  }
}
set corner $::env(GIM_ECO_CORNER)
set mode [file rootname [file tail $::env(GIM_ECO_SDC)]]
set input $::env(GIM_ECO_IN)
define_corners $corner
foreach file $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $file
}
read_db $input
set block [ord::get_db_block]
set spef [file rootname $input].spef
if {![file exists $spef] || [file mtime $spef] < [file mtime $input]} {
  error "eco_paths: no parasitics file newer than [file tail $input]"
}
source $::env(SET_RC_TCL)
# as flow/eco.tcl reads them: the estimate, the extracted nets, then the
# estimate again for each net that has no wire
estimate_parasitics -placement
read_spef -corner $corner $spef
set open 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getTermCount] < 2 || [$net getWire] ne "NULL"} continue
  est::estimate_parasitic_net [sta::find_net [$net getName]]
  incr open
}
sta::delays_invalid
set ::clock_tree_built 1
read_sdc $::env(GIM_ECO_SDC)
set_propagated_clock [all_clocks]

proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return none
  }
  return [get_name $clock]
}

set stream [open $::env(GIM_ECO_PATHS) w]
puts $stream "$mode $corner, [file tail $input], $open nets without a wire on the placement's estimate"
# The path ends of a search are gone after the next query of the timer, so
# every figure is taken from them before anything else is asked.
foreach {side check} {min hold max setup} {
  set pairs {}
  set worst {}
  foreach path_end [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    set key "[clock_name [get_property $path_end startpoint_clock]] -> [clock_name [get_property $path_end endpoint_clock]]"
    dict lappend pairs $key $slack
    lappend worst [list $slack [get_full_name [get_property $path_end endpoint]]]
  }
  puts $stream [format "%s: %d endpoints below zero" $check [llength $worst]]
  dict for {key slacks} $pairs {
    puts $stream [format "  %-16s %5d endpoints, worst %.2f ps" $key [llength $slacks] [tcl::mathfunc::min {*}$slacks]]
  }
  foreach entry [lrange [lsort -real -index 0 $worst] 0 49] {
    puts $stream [format "  %.2f ps %s" {*}$entry]
  }
}
close $stream
report_checks -path_delay min -slack_max 0 -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 2 >> $::env(GIM_ECO_PATHS)
report_checks -path_delay max -slack_max 0 -group_path_count 5 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 2 >> $::env(GIM_ECO_PATHS)
puts "eco_paths: $mode $corner worst paths written to $::env(GIM_ECO_PATHS)"
