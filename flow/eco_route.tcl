source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
read_db $::env(GIM_ECO_IN)
set block [ord::get_db_block]

# nets that the repair sessions rerouted globally
# On the whole block the router needs more memory than the machine has,
# also when it only completes a few nets: a plain detailed_route on
# signoff-third's ECO database passed 44 GB at a fifth of its first pass,
# with or without the guides of the routed nets. Nets that kept their wires
# are therefore made special for the run, with each wire's shapes copied
# into special wiring, which the router reads as fixed shapes; it ignores
# the ordinary wire of a special net (signoff-third's ECO, which held nets
# without that copy, had 633 shorts in LVS). Each held net's own wire is
# detached for the run and attached again after, and the copy is removed.
source [file dirname [info script]]/eco_wires.tcl

# A held wire's copy in special wiring: its segments and patches as boxes,
# its vias at their points.
proc hold_sink {swire kind what where direction} {
  if {$kind eq "box"} {
    if {$direction eq ""} {
      odb::dbSBox_create $swire $what {*}$where COREWIRE
    } else {
      odb::dbSBox_create $swire $what {*}$where COREWIRE $direction
    }
  } else {
    odb::dbSBox_create $swire $what {*}$where COREWIRE
  }
}

proc hold_wire {net wire} {
  set swire [odb::dbSWire_create $net ROUTED]
  return [wire_shapes $net $wire [list hold_sink $swire]]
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

# nets that a violation of the last round named
# A round runs in a process of its own: the router keeps its own copy of
# the design from one call to the next in a session and took a released
# net as the special net of the first call, without its pins (DRT-0218,
# guide not connected to the design, in the second round of the tests on
# signoff-third's ECO database). The nets' stored global routes are not
# used either: they do not reach all their pins. A released net gets one
# guide on every routing layer up to the top one, over its pins' bounding
# box and two gcells around it.
proc release {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  pin_guides $net
}

# An open net without guides gets the same guides: the router leaves a net
# without guides unrouted and counts no violation for it. The held nets
# lose their guides in every round, so a net whose wire a repair session
# destroyed after a route had none (4 nets after a func SS session on
# signoff-fifth's routed ECO database).
proc pin_guides {net} {
  global block
  $net clearGuides
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend boxes [$bterm getBBox]
  }
  if {![llength $boxes]} {
    error "eco: released net [$net getName] has no pins"
  }
  set x0 [set y0 inf]
  set x1 [set y1 -inf]
  foreach box $boxes {
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  # on the gcell grid, which starts at the die's origin
  set g $::gcell
  set die [$block getDieArea]
  set area [odb::new_Rect \
    [expr {max([$die xMin], (int($x0) / $g - 2) * $g)}] [expr {max([$die yMin], (int($y0) / $g - 2) * $g)}] \
    [expr {min([$die xMax], (int($x1) / $g + 3) * $g)}] [expr {min([$die yMax], (int($y1) / $g + 3) * $g)}]]
  foreach layer $::guide_layers {
    set guide [odb::dbGuide_create $net $layer $layer $area 0]
    $guide setIsConnectedToTerm 1
  }
}


# the flow's detailed routing settings
set arguments {}
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
# Beside held wires the count stops falling after a few passes (63 from the
# fifth pass on, in the test on signoff-third's ECO database, while the
# seventh pass alone took over ten minutes), so each round ends after the
# sixth and the next round frees the nets in the way.
lappend arguments -droute_end_iter 6

set tech [ord::get_db_tech]
set top [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set guide_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top} {
    lappend guide_layers $layer
  }
}
set gcell 0
set gcell_grid [$block getGCellGrid]
if {$gcell_grid ne "NULL"} {
  set gcell [lindex [$gcell_grid getGridX] 1]
  set gcell [expr {$gcell - [lindex [$gcell_grid getGridX] 0]}]
}
if {$gcell <= 0 || [lindex [$gcell_grid getGridX] 0] != 0 || [lindex [$gcell_grid getGridY] 0] != 0} {
  error "eco: the database has no gcell grid from the origin"
}

set released 0
if {[info exists ::env(GIM_ECO_RELEASE)] && $::env(GIM_ECO_RELEASE) ne ""} {
  set stream [open $::env(GIM_ECO_RELEASE)]
  foreach name [split [string trim [read $stream]] "\n"] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: no net $name to release"
    }
    release $net
    incr released
  }
  close $stream
}
puts "eco: $released nets released from the last round"

# violations that the router left without reporting them
# The flow's route ended with no violation, yet the router's checker finds
# a corner spacing on M3 (0.020 um, convex corners) between the V2 landing
# of net23826 and the V3 landing of u_wdb/bank[1].ram/_066_ at
# (74.403, 19.907) um, 18 by 11 nm apart, in sign-off's routing check of
# signoff-fifth and in a check of that run's 5_2_route alone. A check of
# the whole block by the router's checker cannot stand in: on 5_2_route it
# reported 2,245 markers, most of them where its regions cut a wire (a
# strip of 24 um gave 157), took 23 minutes and 48 GB. Nor does routing
# the net again help: the first round of signoff-sixth released _066_, and
# the router laid it as before, with the marker. Such violations are listed
# in flow/eco_release.txt, each as the net to route again, a layer and a
# box (um) that its route must keep out of, or '-', and the reason. The
# Makefile runs a round of its own for them after the others
# (GIM_ECO_LISTED): each listed net is released, and an obstruction over
# its box, there only while the router runs, makes the router lay the net
# elsewhere and check it as its own. A net listed without a box is one
# whose held wire the router did not check against a cell: the end-of-line
# keep-out of u_ord/net22930's M2 wire at the flop u_ord/rel_tag0[0],
# which the func SS session resized and moved, lies wider than the
# spacing by which each session finds the wires under its changed cells
# (sign-off's routing check of signoff-sixth, 4 markers).
set keepouts {}
set listed 0
if {[info exists ::env(GIM_ECO_LISTED)] && $::env(GIM_ECO_LISTED) ne ""} {
  set dbu [$block getDbUnitsPerMicron]
  set stream [open $::env(GIM_ECO_LISTED)]
  foreach line [split [read $stream] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[regexp {^(\S+)\s+-\s+\S} $line -> name]} {
      set box {}
    } elseif {![regexp {^(\S+)\s+(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\S} $line -> name layer_name x0 y0 x1 y1]} {
      error "eco: $::env(GIM_ECO_LISTED) has a line that is not a net, a layer and a box or '-', and a reason: $line"
    } else {
      set box [list $layer_name $x0 $y0 $x1 $y1]
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: $::env(GIM_ECO_LISTED) lists net $name, which the database does not hold"
    }
    if {[llength $box]} {
      set layer [[ord::get_db_tech] findLayer $layer_name]
      if {$layer eq "NULL"} {
        error "eco: $::env(GIM_ECO_LISTED) names layer $layer_name, which the technology does not hold"
      }
      lappend keepouts [odb::dbObstruction_create $block $layer \
        [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
      puts "eco: $name released, its route kept out of $layer_name ($x0, $y0) - ($x1, $y1) um, as the list asks"
    } else {
      puts "eco: $name released, as the list asks"
    }
    release $net
    incr released
    incr listed
  }
  close $stream
  if {!$listed} {
    error "eco: $::env(GIM_ECO_LISTED) lists no net"
  }
}

# cells whose pins a supply via stack covers
# hold31910, a hold cell of the func FF session, lies with its output pin
# under the VDD via stack of an M5 strap in signoff-fourth and
# signoff-fifth. The router reached the pin only through the stack's M3
# pad, a short with VDD that came back in every round. A cell whose signal
# pin the last round's report puts in a violation with a supply net, and
# whose pin lies within a margin of a supply via onto M3, is moved along
# its row to the nearest place where no such via covers its signal pins,
# legalized with every other cell locked, and its nets are released.
proc supply_marks {report} {
  global block
  set marks {}
  if {![file exists $report]} {
    return $marks
  }
  set stream [open $report]
  set text [read $stream]
  close $stream
  foreach {- sources x0 y0 x1 y1} [regexp -all -inline \
      {srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    set supply 0
    set signals {}
    foreach source [split [string trim $sources]] {
      regsub {^net:} $source {} source
      set net [$block findNet [string map {\\ {}} $source]]
      if {$net eq "NULL"} continue
      if {[$net getSigType] in {POWER GROUND}} {
        set supply 1
      } elseif {![$net isSpecial]} {
        lappend signals $net
      }
    }
    if {!$supply} continue
    set unit [$block getDbUnitsPerMicron]
    set box [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $unit)} }]
    foreach net $signals {
      lappend marks [list $net $box]
    }
  }
  return $marks
}

# x ranges of the supply vias onto M3 in a band of y, widened by a margin
proc stack_ranges {y0 y1 margin} {
  global block
  set ranges {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] || [$box yMax] < $y0 || [$box yMin] > $y1} continue
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {"M3" ni [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]} continue
        lappend ranges [list [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}]]
      }
    }
  }
  return $ranges
}

# signal pins' x ranges of a cell placed at x
proc pin_ranges {inst} {
  set ranges {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    set box [$iterm getBBox]
    lappend ranges [list [$box xMin] [$box xMax]]
  }
  return $ranges
}

proc covered {pins stacks shift} {
  foreach pin $pins {
    lassign $pin p0 p1
    foreach stack $stacks {
      lassign $stack s0 s1
      if {$p0 + $shift < $s1 && $p1 + $shift > $s0} {
        return 1
      }
    }
  }
  return 0
}

# free places for a cell on its row and the two rows on each side, within
# reach along the row, where no supply via onto M3 comes within the margin
# of its signal pins; nearest first
proc free_places {inst margin reach} {
  global block
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  lassign [$inst getLocation] x y
  set offsets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    set box [$iterm getBBox]
    lappend offsets [list [expr {[$box xMin] - $x}] [expr {[$box xMax] - $x}]]
  }
  set nearby {}
  foreach other [$block getInsts] {
    if {$other eq $inst} continue
    set box [$other getBBox]
    if {[$box xMax] <= $x - $reach - $width || [$box xMin] >= $x + $reach + $width
        || [$box yMax] <= $y - 3 * $height || [$box yMin] >= $y + 4 * $height} continue
    lappend nearby [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  # A cell of a fenced group stays inside its fence, and no other cell
  # enters one.
  set own {}
  set fences {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      set fence [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$inst getRegion] eq $region} {
        lappend own $fence
      } else {
        lappend fences $fence
      }
    }
  }
  set places {}
  foreach row [$block getRows] {
    set bounds [$row getBBox]
    set row_y [$bounds yMin]
    if {abs($row_y - $y) > 2 * $height || [$bounds yMax] - $row_y != $height} continue
    if {[$bounds xMax] < $x - $reach || [$bounds xMin] > $x + $reach} continue
    set stacks [stack_ranges $row_y [expr {$row_y + $height}] $margin]
    set step [$row getSpacing]
    set origin [lindex [$row getOrigin] 0]
    set first [expr {$origin + max(0, ($x - $reach - $origin) / $step) * $step}]
    for {set cx $first} {$cx <= $x + $reach} {incr cx $step} {
      if {$cx < [$bounds xMin] || $cx + $width > [$bounds xMax]} continue
      set pins [lmap offset $offsets { list [expr {$cx + [lindex $offset 0]}] [expr {$cx + [lindex $offset 1]}] }]
      if {[covered $pins $stacks 0]} continue
      set free [expr {![llength $own]}]
      foreach box $own {
        lassign $box b0 b1 b2 b3
        if {$cx >= $b0 && $cx + $width <= $b2 && $row_y >= $b1 && $row_y + $height <= $b3} {
          set free 1
        }
      }
      foreach box [concat $fences $nearby] {
        lassign $box b0 b1 b2 b3
        if {$b0 < $cx + $width && $b2 > $cx && $b1 < $row_y + $height && $b3 > $row_y} {
          set free 0
          break
        }
      }
      if {$free} {
        lappend places [list [expr {abs($cx - $x) + abs($row_y - $y)}] $cx $row_y [$row getOrient]]
      }
    }
  }
  return [lsort -integer -index 0 $places]
}

set moved {}
if {[info exists ::env(GIM_ECO_RELEASE)] && $::env(GIM_ECO_RELEASE) ne ""} {
  set tech [ord::get_db_tech]
  set margin [expr {2 * [[$tech findLayer M3] getPitch]}]
  set near 500
  foreach mark [supply_marks [file rootname $::env(GIM_ECO_IN)]_drc.rpt] {
    lassign $mark net box
    lassign $box x0 y0 x1 y1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[dict exists $moved [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"
          || [[$inst getMaster] getType] ne "CORE"} continue
      set pin [$iterm getBBox]
      if {[$pin xMax] < $x0 - $near || [$pin xMin] > $x1 + $near
          || [$pin yMax] < $y0 - $near || [$pin yMin] > $y1 + $near} continue
      set cell [$inst getBBox]
      set stacks [stack_ranges [$cell yMin] [$cell yMax] $margin]
      set pins [pin_ranges $inst]
      if {![covered $pins $stacks 0]} continue
      # A cell in a crowded spot, such as the clock group's divider, may
      # have no free place within 3 um; the search then reaches 10 um. A
      # cell with none there either stays, and the round routes its nets
      # again in place, so the rounds' limit decides.
      set places [free_places $inst $margin 3000]
      if {![llength $places]} {
        set places [free_places $inst $margin 10000]
      }
      if {![llength $places]} {
        puts "eco: no free place within 10 um of [$inst getName] keeps its pins clear of the supply vias; it stays"
        continue
      }
      lassign [$inst getLocation] x y
      lassign [lindex $places 0] - nx ny orient
      $inst setOrient $orient
      $inst setLocation $nx $ny
      lassign [$inst getLocation] nx ny
      puts "eco: [$inst getName] moved from ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) to ([expr {$nx / 1000.0}], [expr {$ny / 1000.0}]) um, clear of the supply vias"
      dict set moved [$inst getName] 1
      foreach pin [$inst getITerms] {
        set pin_net [$pin getNet]
        if {$pin_net eq "NULL" || [$pin_net isSpecial] || [$pin_net getSigType] in {POWER GROUND}} continue
        release $pin_net
        incr released
      }
    }
  }
}
if {[dict size $moved]} {
  check_placement -verbose
  # the other nets' wires that a moved cell now lies under are released
  set cells {}
  dict for {name -} $moved {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    lappend cells [list [list [expr {[$box xMin] - 200}] [expr {[$box yMin] - 200}] \
      [expr {[$box xMax] + 200}] [expr {[$box yMax] + 200}]] [cell_shapes $inst]]
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    set boxes [net_boxes $net]
    foreach cell $cells {
      lassign $cell bbox shapes
      lassign $bbox c0 c1 c2 c3
      set near 0
      foreach box $boxes {
        lassign $box - b0 b1 b2 b3
        if {$b0 < $c2 && $c0 < $b2 && $b1 < $c3 && $c1 < $b3} {
          set near 1
          break
        }
      }
      if {$near && [conflicts [$net getName] $boxes $shapes]} {
        puts "eco: wire of [$net getName] lies under a moved cell and is released"
        release $net
        incr released
        break
      }
    }
  }
}
puts "eco: [dict size $moved] cells moved off supply vias"

set open 0
set guided 0
set held {}
set routed {}
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getTermCount] < 2} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    incr open
    if {![llength [$net getGuides]]} {
      pin_guides $net
      incr guided
    }
    dict set routed [$net getName] 1
    continue
  }
  $net clearGuides
  $net setSpecial
  incr shapes [hold_wire $net $wire]
  $wire detach
  dict set held [$net getName] [list $net $wire]
}
puts "eco: $open nets to route ($guided without guides given guides over their pins), [dict size $held] routed nets held as special with $shapes shapes"

# pin access
# The new cells have no access points beside the routed ones, and on such
# a mixed catalog the router crashed while it wrote its result
# (dbITerm::setAccessPoint). The catalog is cleared, so that the router
# computes the access points of every cell again, in each round.
proc clear_pin_access {block} {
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
  return [dict size $masters]
}

# one round
# Held wires cannot give way: signoff-third's ECO database kept 51
# violations beside them after six passes in the first round. A round
# that leaves violations names the signal nets in them, held or just
# routed, for the next one, which the Makefile runs in a new process, up to
# four rounds.
set drc_report [file rootname $::env(GIM_ECO_OUT)]_drc.rpt
file delete $drc_report [file rootname $::env(GIM_ECO_OUT)].release
puts "eco: access points of [clear_pin_access $block] masters cleared"
detailed_route -output_drc $drc_report -verbose 1 {*}$arguments
set violations [detailed_route_num_drvs]
foreach keepout $keepouts {
  odb::dbObstruction_destroy $keepout
}
set named {}
if {[file exists $drc_report]} {
  set stream [open $drc_report]
  foreach line [split [read $stream] "\n"] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    foreach source [split [string trim $sources]] {
      regsub {^net:} $source {} source
      foreach name [list $source [string map {\\ {}} $source]] {
        if {[dict exists $held $name] || [dict exists $routed $name]} {
          dict set named $name 1
        }
      }
    }
  }
  close $stream
}
puts "eco: the round left $violations routing violations, [dict size $named] signal nets named"

set left 0
dict for {name entry} $held {
  lassign $entry net wire
  foreach swire [$net getSWires] {
    incr left [llength [$swire getWires]]
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  if {[$net getWire] ne "NULL"} {
    error "eco: the router wrote a wire to held net $name"
  }
  $wire attach $net
}
if {$left != $shapes} {
  error "eco: $left of the $shapes held shapes were left after routing"
}

puts "eco: $violations routing violations left, $known in the routed database"
if {$violations > $known && [dict size $named]} {
  write_db $::env(GIM_ECO_OUT)
  set stream [open [file rootname $::env(GIM_ECO_OUT)].release w]
  puts $stream [join [dict keys $named] "\n"]
  close $stream
  exit
}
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
