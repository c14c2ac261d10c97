# The platform's clock wire is 51 ohm/um, and the tree is routed on M5 and above.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# clock group
# The placer does not hold the group in its fence, so the group is moved
# into it here and legalized there. Repair buffers of the unit stay put. Its cells are the first stages of every
# tree and take full-drive SLVT masters.
set region [$block findRegion clock_group]
if {$region eq "NULL"} {
  error "cts: no clock_group region"
}
set fence [lindex [$region getBoundaries] 0]
set group_cells {}
foreach inst [$block getInsts] {
  if {[string match {u_clkgen[./]*} [$inst getName]] && ![regexp {[./](place|rebuffer|split|wire)[0-9]+$} [$inst getName]]} {
    lappend group_cells $inst
  }
}
set swaps {SDFHx*_ASAP7_75t_* SDFHx4_ASAP7_75t_SL INVx*_ASAP7_75t_* INVx4_ASAP7_75t_SL AO22x*_ASAP7_75t_* AO22x2_ASAP7_75t_SL
  ICGx*_ASAP7_75t_* ICGx8DC_ASAP7_75t_SL}
foreach inst $group_cells {
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach {pattern master} $swaps {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      $inst swapMaster [$db findMaster $master]
    }
  }
  $inst setLocation [expr {([$fence xMin] + [$fence xMax]) / 2}] [expr {([$fence yMin] + [$fence yMax]) / 2}]
  $inst setDoNotTouch $held
}

# Repair buffers that placement left on the group's outputs would stand
# ahead of the tree, so they go.
set stale {}
foreach inst $group_cells {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      set driven [$load getInst]
      if {[$load isInputSignal] && [string match BUF* [[$driven getMaster] getName]] && $driven ni $group_cells} {
        lappend stale [$driven getName]
      }
    }
  }
}
if {[llength $stale]} {
  remove_buffers {*}$stale
}
detailed_placement
puts "cts: [llength $group_cells] clock group cells moved into their fence, [llength $stale] repair buffers removed"

# clock gates
# A gate drives about eight registers directly, so a strong SLVT gate keeps
# its branch close to the ungated registers and the tree pads them less.
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICGx*_ASAP7_75t_* [[$inst getMaster] getName]] && $inst ni $group_cells} {
    $inst swapMaster [$db findMaster ICGx4_ASAP7_75t_SL]
    incr gates
  }
}
puts "cts: $gates clock gates on ICGx4_ASAP7_75t_SL"

# tree roots in the clock group
set root_nets {}
foreach inst [$block getInsts] {
  if {[regexp {u_clkgen[./].*u_([a-z]+)_(root|gate|mux)} [$inst getName] -> clock]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set root_nets $clock [$iterm getNet]
      }
    }
  }
}
if {[lsort [dict keys $root_nets]] ne {hclk lclk pclk qclk}} {
  error "cts: clock group roots found for [dict keys $root_nets] only"
}

# The lclk root stands in for the root gates, and a BUFx12f matches the
# ICGx8DC within 1 ps at each corner for the same load.
foreach inst [$block getInsts] {
  if {[string match {u_clkgen[./]*u_lclk_root} [$inst getName]]} {
    $inst setDoNotTouch 0
    $inst swapMaster [$db findMaster BUFx12f_ASAP7_75t_SL]
    $inst setDoNotTouch 1
  }
}

# sram clock pins
# The tree builder puts the macros on a tree of their own, clocked well
# before their registers. Their clock pins are left out of the tree here and
# joined to their nearest register's leaf net after it.
set ::gim_macro_clocks {}
proc gated_root {net root_nets} {
  for {set depth 0} {$depth < 8} {incr depth} {
    if {$net in [dict values $root_nets]} {
      return $net
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || [$driver findITerm GCLK] eq "NULL"} {
      return NULL
    }
    set net [[$driver findITerm CLK] getNet]
  }
  return NULL
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} continue
    if {[gated_root $net $root_nets] eq "NULL"} continue
    lappend ::gim_macro_clocks [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "cts: [llength $::gim_macro_clocks] macro clock pins held back from the tree"

# trunk
# Buffers run from the lclk pin to the clock group, the first at the pin and
# the last at the group, with at most GIM_TRUNK_STEP um between them, so that
# the tree builder starts at the group and leaves the trunk alone. The last
# one drives only the group. With four stages at 48 um steps and the last
# 48 um short of the group, the trunk took 155 ps at SS, 45 of them on the
# last segment with the group's load.
set group_x 0
set group_y 0
set group_count 0
foreach inst [$block getInsts] {
  if {[string match {u_clkgen[./]*} [$inst getName]]} {
    lassign [$inst getLocation] x y
    incr group_x $x
    incr group_y $y
    incr group_count
  }
}
set group_x [expr {$group_x / $group_count}]
set group_y [expr {$group_y / $group_count}]
set pin [[$block findBTerm lclk] getBBox]
set core [$block getCoreArea]
set pin_x [expr {max([$pin xMin], [$core xMin])}]
set pin_y [expr {max([$pin yMin], [$core yMin])}]
set length [expr {(abs($group_x - $pin_x) + abs($group_y - $pin_y)) / double($dbu)}]
set segments [expr {max(1, int(ceil($length / $::env(GIM_TRUNK_STEP))))}]
set stages [expr {$segments + 1}]
set trunk_master [$db findMaster BUFx16f_ASAP7_75t_SL]

set lclk [[$block findBTerm lclk] getNet]
set group_loads [$lclk getITerms]
set net $lclk
set trunk {}
# The deck allows only the widths of each layer's width table, so the trunk
# takes the first wide one (five tracks' width) and the spacing that wide
# metal needs.
create_ndr -name clock_trunk -width {M1 *1 M2:M3 0.09 M4:M5 0.12 M6:M7 0.16 M8:M9 *1} \
  -spacing {M1 *1 M2:M7 0.072 M8:M9 *1}
for {set stage 0} {$stage < $stages} {incr stage} {
  set fraction [expr {$stage / double($segments)}]
  set buffer [odb::dbInst_create $block $trunk_master "lclk_trunk_buffer_$stage"]
  $buffer setLocation [expr {round($pin_x + ($group_x - $pin_x) * $fraction)}] [expr {round($pin_y + ($group_y - $pin_y) * $fraction)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  # The pin's net, a few um to the first buffer, keeps the default rule:
  # the wide rule met the M4 pin in shapes that were not rectangles, the
  # last three routing faults of run signoff-second.
  if {$stage > 0} {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
  set net [odb::dbNet_create $block "lclk_trunk_$stage"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  lappend trunk $buffer
}
assign_ndr -ndr clock_trunk -net [$net getName]

# The tree builder would balance the count, the root gates and the
# multiplexer's lclk leg against the whole lclk tree, delaying hclk and qclk
# by as much, so they join the trunk after it and the lclk root alone hangs
# on it now.
set ::gim_group_pins {}
foreach iterm $group_loads {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  if {[string match {u_clkgen[./]*u_lclk_root} [$inst getName]]} {
    $iterm connect $net
  } else {
    lappend ::gim_group_pins [list [$inst getName] [[$iterm getMTerm] getName]]
  }
  $inst setDoNotTouch $held
}

# The pclk pin net reaches its multiplexer in the group from the north
# edge and needs repeaters, so the multiplexer is released for the tree. The
# root gates and the lclk root stay fixed, so that the tree builder neither
# clones nor resizes them.
set ::gim_group_held {}
foreach inst [$block getInsts] {
  if {[string match {u_clkgen[./]*u_pclk_mux*} [$inst getName]] && [$inst isDoNotTouch]} {
    lappend ::gim_group_held [$inst getName]
    $inst setDoNotTouch 0
  }
}

# With the root gates off the trunk, hclk and qclk stand as clocks of their
# own at the gates until the tree is built.
foreach clock {hclk qclk} {
  set period [get_property [get_clocks $clock] period]
  set output [lindex [lmap iterm [[dict get $root_nets $clock] getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  delete_generated_clock [get_clocks $clock]
  create_clock -name $clock -period $period [get_pins [[$output getInst] getName]/[[$output getMTerm] getName]]
}
foreach buffer $trunk {
  $buffer setDoNotTouch 1
}

# The tree builder moves each clock gate to the middle of its sinks, and
# clones it for each far group of them, unless its placement is fixed; in
# layout-rules it moved the hclk and qclk root gates from the group at
# (50, 146) um to (73.4, 146.9) and (27.1, 223.0) um, and it cloned the
# qclk gate in the next run. The group's cells are held firm until the
# tree is built (flow/cts_post.tcl).
set ::gim_group_firm {}
foreach inst $group_cells {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend ::gim_group_firm [$inst getName]
  }
}
puts "cts: [llength $::gim_group_firm] clock group cells held firm for the tree"

global_connect
puts [format "cts: trunk of %d buffers over %.0f um to the clock group" $stages $length]
