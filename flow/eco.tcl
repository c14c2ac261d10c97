source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source [file dirname [info script]]/eco_wires.tcl

# one corner and one mode
# With both corners loaded, the timer mixes the corners' latencies of hclk
# and qclk behind the root gates (fast hold up to 76 ps off at one
# endpoint), so each session times one corner.
set corner $::env(GIM_ECO_CORNER)
set mode [file rootname [file tail $::env(GIM_ECO_SDC)]]
set input $::env(GIM_ECO_IN)
set repair [expr {[info exists ::env(GIM_ECO_OUT)] && $::env(GIM_ECO_OUT) ne ""}]
define_corners $corner
foreach file $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $file
}
read_db $input
set block [ord::get_db_block]

# parasitics
# The kit's extraction rules hold one process corner, so the SPEF of a
# database serves both library corners. It is extracted by flow/extract.tcl
# in a process of its own: this session writes a database, and
# extract_parasitics would have rewritten its wires (see that script).
set spef [file rootname $input].spef
if {![file exists $spef] || [file mtime $spef] < [file mtime $input]} {
  error "eco: no parasitics file newer than [file tail $input]; run flow/extract.tcl on it first"
}
# Nets that an earlier session added have no wires yet. They take the
# placement's estimate, and every routed net its extracted parasitics.
# read_spef drops the estimate of every net that the file lacks: read in
# that order, the nets of earlier sessions' cells had no wire at all (in
# signoff-third's ECO, hold32423/Y read 18 ps of slew at SS, 260 ps on the
# estimate and 320 ps once routed). The estimate of the open nets is
# therefore made net by net after the file.
source $::env(SET_RC_TCL)
proc read_parasitics {} {
  global block corner spef
  # the whole estimate first, which sets the source of the net estimates
  estimate_parasitics -placement
  read_spef -corner $corner $spef
  set count 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getTermCount] < 2 || [$net getWire] ne "NULL"} continue
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net eq "NULL"} {
      error "eco: the timer has no net [$net getName]"
    }
    est::estimate_parasitic_net $sta_net
    incr count
  }
  sta::delays_invalid
  return $count
}
puts "eco: $mode $corner [read_parasitics] open nets on the placement's estimate"

# constraints
# The port budgets follow the registers' clock arrivals, so the parasitics
# are read first.
set ::clock_tree_built 1
read_sdc $::env(GIM_ECO_SDC)
set_propagated_clock [all_clocks]

proc timing {} {
  set figures {}
  foreach {name side} {hold min setup max} {
    dict set figures $name [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    dict set figures ${name}_failing [sta::endpoint_violation_count $side]
  }
  return $figures
}

proc report_timing_figures {label figures} {
  puts [format "eco: %s %s %s: hold %.1f ps, %d failing, setup %.1f ps, %d failing" \
    $::mode $::corner $label [dict get $figures hold] [dict get $figures hold_failing] \
    [dict get $figures setup] [dict get $figures setup_failing]]
}

proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return none
  }
  return [get_name $clock]
}

# failing endpoints by launch and capture clock
proc report_misses {side} {
  set pairs {}
  foreach path_end [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
    set launch [get_property $path_end startpoint_clock]
    set capture [get_property $path_end endpoint_clock]
    set key "[clock_name $launch] -> [clock_name $capture]"
    if {![dict exists $pairs $key]} {
      dict set pairs $key [list 0 0.0]
    }
    lassign [dict get $pairs $key] count worst
    dict set pairs $key [list [incr count] [expr {min($worst, [get_property $path_end slack])}]]
  }
  set check [dict get {min hold max setup} $side]
  dict for {key values} $pairs {
    puts [format "eco: %s %s %s misses %-16s %5d endpoints, worst %.1f ps" $::mode $::corner $check $key {*}$values]
  }
}

proc output_slack {inst} {
  set slack ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set slack [get_property [sta::find_pin [$iterm getName /]] slack_max]
    }
  }
  return $slack
}

set before [timing]
report_timing_figures [file tail $input] $before
report_misses min
report_misses max

# records of the earlier sessions, in their order
set records {}
foreach file $::env(GIM_ECO_RECORDS) {
  set stream [open $file]
  lappend records [read $stream]
  close $stream
}

# check of the routed ECO
# Setup may neither lose endpoints nor fall below zero or its worst slack
# before the ECO, as the first session of this mode and corner saw it, less
# GIM_ECO_SETUP_TOLERANCE: new wires beside an untouched path move it by a
# fraction of a picosecond (0.07 ps on signoff-second's worst hclk path).
if {!$repair} {
  set record ""
  foreach candidate $records {
    if {[dict get $candidate mode] eq $mode && [dict get $candidate corner] eq $corner} {
      set record $candidate
      break
    }
  }
  if {$record eq ""} {
    error "eco: no record of a $mode $corner repair session"
  }
  set tolerance $::env(GIM_ECO_HOLD_TOLERANCE)
  set setup_floor [expr {min(0.0, [dict get $record before setup]) - $::env(GIM_ECO_SETUP_TOLERANCE)}]
  set setup_failing [dict get $record before setup_failing]
  set faults {}
  if {[dict get $before hold] < -$tolerance} {
    lappend faults [format "hold %.1f ps is below -%s ps" [dict get $before hold] $tolerance]
  }
  if {[dict get $before setup] < $setup_floor} {
    lappend faults [format "setup %.1f ps is below %.1f ps" [dict get $before setup] $setup_floor]
  }
  if {[dict get $before setup_failing] > $setup_failing} {
    lappend faults "[dict get $before setup_failing] setup endpoints fail against $setup_failing before"
  }
  if {[llength $faults]} {
    error "eco: $mode $corner after routing: [join $faults {, }]"
  }
  puts "eco: $mode $corner after routing passes, [sta::max_slew_violation_count] pins over their slew limit"
  exit
}

# snapshot of the placement
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# the flow's global routing resources
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.15
global_route -start_incremental
set reroute {}

# root delays on the extracted parasitics
# The tree's balancing judges the trees' midpoints on the placement's
# estimate. Routed, the closing run's hclk midpoint lay 24 ps after lclk's,
# which put hclk's insertion at 435.9 ps and the lclk to hclk skew at 89.8
# ps at SS. The first session moves each divided clock's root by whole
# delay buffers to within three quarters of one (22 ps) of lclk's midpoint.
proc tree_of {net} {
  global tree_cache
  if {[info exists tree_cache($net)]} {
    return $tree_cache($net)
  }
  set tree ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {u_clkgen[./].*u_([a-z]+)_(root|gate|mux)} [$inst getName] -> clock]} {
      set tree $clock
    } elseif {![string match {u_clkgen[./]*} [$inst getName]] || [string match BUF* [[$inst getMaster] getName]]} {
      set input [$inst findITerm CLK]
      if {$input eq "NULL"} {
        set input [$inst findITerm A]
      }
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set tree [tree_of [$input getNet]]
      }
    }
  }
  set tree_cache($net) $tree
  return $tree
}

proc midpoints {block} {
  # a query of the worst slack brings the arrivals up to date
  sta::worst_slack_cmd max
  set arrivals {}
  foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [$inst findITerm GCLK] ne "NULL" || [string match {u_clkgen[./]*} [$inst getName]]} continue
    set tree [tree_of [$clock getNet]]
    if {$tree eq ""} continue
    set path [sta::vertex_worst_arrival_path_rf [lindex [[sta::find_pin "[$inst getName]/CLK"] vertices] 0] rise max]
    if {$path eq "NULL"} continue
    dict lappend arrivals $tree [expr {[$path arrival] * 1e12}]
  }
  set means {}
  dict for {tree values} $arrivals {
    dict set means $tree [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}]
  }
  return $means
}

if {$corner eq "slow" && $mode eq "func" && ![llength $records]} {
  set means [midpoints $block]
  puts [format "eco: tree midpoints lclk %.1f hclk %.1f qclk %.1f ps" [dict get $means lclk] [dict get $means hclk] [dict get $means qclk]]
  set dbu [$block getDbUnitsPerMicron]
  foreach clock {hclk qclk} {
    set root [$block findInst u_clkgen/u_${clock}_gate/u_icg]
    if {$root eq "NULL"} {
      error "eco: no root gate for $clock"
    }
    set steps [expr {([dict get $means $clock] - [dict get $means lclk]) / 22.0}]
    set input [$root findITerm CLK]
    set driver NULL
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$steps >= 0.75 && $driver ne "NULL" && [string match *_root_delay_* [$driver getName]]} {
      # the delay buffer next to the gate goes, and the gate takes its input
      set removed_net [$input getNet]
      set feed [[$driver findITerm A] getNet]
      $root setDoNotTouch 0
      $driver setDoNotTouch 0
      $input disconnect
      $input connect $feed
      $root setDoNotTouch 1
      puts "eco: $clock root delay [$driver getName] removed"
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $removed_net
      lappend reroute [$feed getName]
    } elseif {$steps <= -0.75} {
      lassign [$root getLocation] x y
      $root setDoNotTouch 0
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -net [[$input getNet] getName] -load_pins [get_pins "[$root getName]/CLK"] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name "${clock}_root_delay_eco" -net_name "${clock}_root_delay_eco"
      $root setDoNotTouch 1
      puts "eco: $clock root delay added"
    }
  }
  array unset ::tree_cache
  read_parasitics
  set means [midpoints $block]
  puts [format "eco: tree midpoints lclk %.1f hclk %.1f qclk %.1f ps after the root delays" [dict get $means lclk] [dict get $means hclk] [dict get $means qclk]]
}

# setup of other corners' hold cells
# A fast session sees no slow-corner setup, and its hold cells cost about
# two and a half times their fast delay here. Each such cell on a path that
# now misses setup is removed, worst path first, and the slack is read
# again after each removal because a path can pass several of them.
set earlier {}
set held_names {}
foreach record $records {
  if {[dict get $record corner] ne $corner} {
    lappend earlier {*}[dict get $record names]
  }
  lappend held_names {*}[dict get $record held]
}
set candidates {}
foreach name $earlier {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  set slack [output_slack $inst]
  if {$slack ne "" && $slack < $::env(GIM_ECO_SETUP_MARGIN)} {
    lappend candidates [list $name $slack]
  }
}
set removed {}
set held {}
foreach candidate [lsort -real -index 1 $candidates] {
  set name [lindex $candidate 0]
  set inst [$block findInst $name]
  set slack [output_slack $inst]
  if {$slack eq "" || $slack >= $::env(GIM_ECO_SETUP_MARGIN)} continue
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend nets [[$iterm getNet] getName]
    }
  }
  # An empty or unmatched list would remove every buffer of the block.
  if {[llength [get_cells -quiet $name]] != 1} {
    error "eco: hold cell $name not found"
  }
  remove_buffers [get_cells $name]
  if {[$block findInst $name] ne "NULL"} continue
  lappend removed $name
  foreach net $nets {
    if {[$block findNet $net] ne "NULL"} {
      lappend reroute $net
      lappend held $net
    }
  }
}
puts "eco: $mode $corner removed [llength $removed] of [llength $candidates] hold cells of other corners on paths below $::env(GIM_ECO_SETUP_MARGIN) ps of setup slack"

# slew
# The placement's estimate of the wires is low: on signoff-second's routed
# database it put one pin over the 320 ps limit at SS, the global routes
# 21 and the extracted parasitics 126. Each slow session therefore finds
# the nets over the limit, less a margin, with the extracted parasitics, and
# repairs those nets alone on the estimate with a wide margin. The extracted
# parasitics are then read again for every net that kept its wires.
# The open nets of earlier sessions' cells have only the estimate, which
# read 260 ps where the routed net gave 320 (hold32423/Y in signoff-third),
# so they are held to four fifths of the limit.
proc slew_violators {limit report} {
  global block mode corner
  set_max_transition $limit [current_design]
  report_check_types -max_slew -violators > $report
  set stream [open $report]
  set nets {}
  foreach line [split [read $stream] "\n"] {
    if {![string match {*(VIOLATED)} $line]} continue
    if {![regexp {^(\S+)/(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name pin]} {
      puts "eco: $mode $corner slew over the limit at a port, not repaired: $line"
      continue
    }
    # instance names keep their brackets escaped
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
      error "eco: slew report names an unknown pin $name/$pin"
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      dict set nets [$net getName] $net
    }
  }
  close $stream
  return $nets
}
set_dont_use $::env(DONT_USE_CELLS)
if {$corner eq "slow"} {
  set stem [file rootname $::env(GIM_ECO_OUT)]
  set open_nets {}
  dict for {name net} [slew_violators [expr {0.8 * $::env(GIM_ECO_SLEW_LIMIT)}] ${stem}_slew_estimate.txt] {
    if {[$net getWire] eq "NULL"} {
      dict set open_nets $name $net
    }
  }
  set slew_nets [dict merge [slew_violators $::env(GIM_ECO_SLEW_LIMIT) ${stem}_slew.txt] $open_nets]
  puts "eco: $mode $corner [dict size $slew_nets] nets over the slew limit, [dict size $open_nets] of them open"
  set held_nets {}
  foreach net [$block getNets] {
    if {![dict exists $slew_nets [$net getName]] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
  # Fixed cells on those nets (the root gates' enables and test enables)
  # would stop the buffering before their pins. Only data nets are open
  # here, and the fixed cells drive clock nets, so none of them is resized.
  set fixed_cells {}
  dict for {name net} $slew_nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        dict set fixed_cells [$inst getName] $inst
      }
    }
  }
  set count [llength [$block getInsts]]
  estimate_parasitics -placement
  repair_design -slew_margin $::env(GIM_ECO_SLEW_MARGIN) -verbose
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
  dict for {name inst} $fixed_cells {
    $inst setDoNotTouch 1
  }
  read_parasitics
  puts "eco: $mode $corner slew repair on [dict size $slew_nets] nets added [expr {[llength [$block getInsts]] - $count}] cells, [sta::max_slew_violation_count] pins over $::env(GIM_ECO_SLEW_LIMIT) ps left on the estimate of the new nets"
}

# setup
# The extracted parasitics read up to 160 ps worse than the placement's
# estimate on the ordering table's lookups (hclk +98.6 ps at global route,
# -61.8 ps at sign-off in signoff-second), so the slow functional sessions
# repair setup on them by sizing and buffering, ahead of hold. Hold cells
# stay where they are.
if {$corner eq "slow" && $mode eq "func" && [sta::time_sta_ui [sta::worst_slack_cmd max]] < $::env(GIM_ECO_SETUP_MARGIN)} {
  repair_timing -setup -setup_margin $::env(GIM_ECO_SETUP_MARGIN) -skip_buffer_removal -skip_gate_cloning -verbose
  puts [format "eco: %s %s setup after its repair %.1f ps, %d failing" $mode $corner \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::endpoint_violation_count max]]
}

# hold
# Only the smallest delay cell is offered. The repair otherwise takes
# HB4xp67, which overshoots most misses at the fast corner and costs about
# 110 ps at the slow one, or 170 ps on a net of high fanout.
set_dont_use [get_lib_cells {*/BUF* */HB*}]
unset_dont_use [get_lib_cells $::env(GIM_ECO_HOLD_CELLS)]

# Nets from which a slow session removed hold cells are held, so that the
# repair delays the failing branch after them instead of the whole net.
set guarded {}
foreach name [lsort -unique $held_names] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend guarded $net
  }
}
puts "eco: $mode $corner [llength $guarded] nets held for the setup of the slow corner"
if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $::env(HOLD_SLACK_MARGIN)} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
}
foreach net $guarded {
  $net setDoNotTouch 0
}

set added {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    lappend added $inst
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend resized $inst
  }
}

# legalize new and resized cells only
set touched [concat $added $resized]
set movable {}
foreach inst $touched {
  dict set movable [$inst getName] 1
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# old wires of every net on a new, resized or removed cell
foreach inst $touched {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend reroute [$net getName]
    }
  }
}
# old wires of other nets that a new, resized or moved cell now lies under
# The router holds these wires as fixed shapes and does not check them
# against the cells: in signoff-fourth and signoff-fifth two ordering-table
# flops, resized to SDFHx4 and moved by legalization, lay under the M2
# wires of five other nets, which became four shorts in LVS that the
# router's count did not show.
set crossing [crossing_nets $block $touched]
dict for {name cell} $crossing {
  puts "eco: $mode $corner wire of $name lies over $cell"
  lappend reroute $name
}
puts "eco: $mode $corner [dict size $crossing] nets cross the new, resized or moved cells"
set nets [lsort -unique $reroute]
set destroyed 0
foreach name $nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: $mode $corner wires of $destroyed of [llength $nets] touched nets destroyed"
global_route -end_incremental {*}$::env(GLOBAL_ROUTE_ARGS)

global_connect
set unconnected 0
foreach inst $touched {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected} {
  error "eco: $unconnected supply pins of new cells on no net"
}

# cells added
set counts {}
set names {}
foreach inst $added {
  dict incr counts [[$inst getMaster] getName]
  lappend names [$inst getName]
}
puts "eco: $mode $corner added [llength $added] cells, resized [llength $resized], removed [llength $removed]"
dict for {master count} $counts {
  puts [format "eco: %-24s %5d" $master $count]
}

# New nets carry no parasitics until they are routed, so these figures
# are an estimate.
set after [timing]
report_timing_figures "after repair" $after

set stream [open $::env(GIM_ECO_RECORD) w]
puts $stream [list mode $mode corner $corner before $before after $after added [llength $added] resized [llength $resized] \
  removed $removed cells $counts names $names held $held]
close $stream
write_db $::env(GIM_ECO_OUT)

# A session that changed nothing passes its parasitics on.
if {![llength $touched] && ![llength $removed]} {
  file copy -force $spef [file rootname $::env(GIM_ECO_OUT)].spef
}
