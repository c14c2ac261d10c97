source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
foreach name {GIM_ECO_IN GIM_ECO_OUT GIM_ECO_CELLS GIM_ECO_CELLS_OUT GIM_ECO_SDC GIM_ECO_SETUP_MARGIN} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco_repair: $name is not set"
  }
}

# the slow corner, where setup binds
foreach file $::env(SLOW_LIB_FILES) {
  read_liberty $file
}
read_db $::env(GIM_ECO_IN)
set block [ord::get_db_block]

set new [dict create]
set stream [open $::env(GIM_ECO_CELLS)]
foreach name [split [string trim [read $stream]] "\n"] {
  dict set new $name 1
}
close $stream

# The synthesized cones come without the buffers and sizes that placement
# gave the rest of the block: a table lookup's index drives every entry
# from one gate. They are repaired on the placement's estimate like the
# flow's placement, with every other cell and every net without a new cell
# held, so that only new cells and the nets into them change.
source $::env(SET_RC_TCL)
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(GIM_ECO_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# New loads on a net of the release go behind a buffer of their own, so
# that the repair can drive them without touching the release's net.
set dbu [$block getDbUnitsPerMicron]
set split 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
  set driver [driver_of $net]
  if {$driver ne "NULL" && [dict exists $new [[$driver getInst] getName]]} continue
  set pins {}
  set loads {}
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![dict exists $new [$inst getName]]} continue
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
    lappend loads $iterm
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $pins] < 2} continue
  incr split
  set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}]
  set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]
  insert_buffer -net [$net getName] -load_pins [get_pins $pins] -buffer_cell BUFx2_ASAP7_75t_R \
    -location [list $x $y] -buffer_name eco_split_$split -net_name eco_split_net_$split
  # the names take a number of their own
  dict set new [[[driver_of [[lindex $loads 0] getNet]] getInst] getName] 1
}
puts "eco_repair: new loads of $split nets of the release split off behind buffers"

set held_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $new [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_insts $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch]} continue
  set driver [driver_of $net]
  if {$driver eq "NULL" || ![dict exists $new [[$driver getInst] getName]]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
puts "eco_repair: [llength $held_insts] cells and [llength $held_nets] nets held"

proc report_setup {label} {
  puts [format "eco_repair: %s: setup %.1f ps, %d failing, %d pins over their slew limit" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::endpoint_violation_count max] [sta::max_slew_violation_count]]
}
report_setup "before"
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
repair_design -slew_margin $::env(SLEW_MARGIN) -verbose
report_setup "after the repair of slew, capacitance and fanout"
# Setup is repaired on the new cells alone. A move that would reconnect a
# held net stops the repair with an error, and what it reached stands.
if {[catch {repair_timing -setup -setup_margin $::env(GIM_ECO_SETUP_MARGIN) -skip_gate_cloning -skip_pin_swap -verbose} message]} {
  puts "eco_repair: setup repair stopped: $message"
}
report_setup "after the setup repair"

foreach inst $held_insts {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

# new cells for the later steps, the repair's buffers among them
set added 0
set stream [open $::env(GIM_ECO_CELLS_OUT) w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
  } elseif {![dict exists $new $name]} {
    continue
  }
  puts $stream $name
}
close $stream
puts "eco_repair: $added cells added"
write_db $::env(GIM_ECO_OUT)
