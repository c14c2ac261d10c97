set block [ord::get_db_block]
foreach name $::gim_group_held {
  [$block findInst $name] setDoNotTouch 1
}
foreach name $::gim_group_firm {
  [$block findInst $name] setPlacementStatus PLACED
}

# count, root gates and multiplexer back on the trunk, beside the lclk root
set trunk_end NULL
foreach inst [$block getInsts] {
  if {[string match {u_clkgen[./]*u_lclk_root} [$inst getName]]} {
    set trunk_end [[$inst findITerm A] getNet]
  }
}
foreach entry $::gim_group_pins {
  lassign $entry name pin
  set inst [$block findInst $name]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  [$inst findITerm $pin] connect $trunk_end
  $inst setDoNotTouch $held
}

# The generated clocks return with the gates. Port budgets follow the tree,
# so they are read as for a built one.
delete_clock [get_clocks {hclk qclk}]
set ::clock_tree_built 1
read_sdc $::env(GIM_FUNC_SDC)

# srams onto the register tree
set origins {}
foreach entry $::gim_macro_clocks {
  dict set origins [lindex $entry 2] {}
}
proc tree_origin {net origins} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[dict exists $origins [$net getName]]} {
      return [$net getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || [$driver findITerm A] eq "NULL" || [[$driver findITerm A] getNet] eq "NULL"} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}
set registers {}
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [$inst findITerm GCLK] ne "NULL"} continue
  set origin [tree_origin [$clock getNet] $origins]
  if {$origin ne ""} {
    dict lappend registers $origin $inst
  }
}
set sram_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set sram_count 0
foreach entry $::gim_macro_clocks {
  lassign $entry name pin origin
  set iterm [[$block findInst $name] findITerm $pin]
  set box [$iterm getBBox]
  set nearest NULL
  set best 0
  foreach inst [dict get $registers $origin] {
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
    if {$nearest eq "NULL" || $distance < $best} {
      set nearest $inst
      set best $distance
    }
  }
  if {$nearest eq "NULL"} {
    error "cts: no register of $origin near $name/$pin"
  }

  # A macro clock pin loads 25 fF, as much as fifty flops, so it gets a
  # leaf buffer of its own beside it, fed from the net above its register's
  # leaf buffer.
  set leaf [[$nearest findITerm CLK] getNet]
  set feed $leaf
  foreach driver [$leaf getITerms] {
    if {[$driver isOutputSignal] && [[$driver getInst] findITerm A] ne "NULL"} {
      set feed [[[$driver getInst] findITerm A] getNet]
    }
  }
  set buffer [odb::dbInst_create $block $sram_master "sram_clock_buffer_$sram_count"]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed
  set net [odb::dbNet_create $block "sram_clock_$sram_count"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  incr sram_count
}
global_connect
puts "cts: $sram_count macro clock pins on leaf buffers of their own beside their nearest registers"

# buffers in series on the late branches out (flow/clock_trim.tcl)
set_propagated_clock [all_clocks]
source $::env(GIM_FLOW_DIR)/clock_trim.tcl

# root delays
# lclk, hclk and qclk meet at their registers only if each tree waits for
# the slowest, so delay buffers go ahead of the faster roots until the
# midpoints of their earliest and latest register arrivals agree within a
# buffer. The worst arrival in this two-corner session is the slow
# corner's. A buffer after the lclk root would drive the whole tree and add
# 36 ps where 22 were asked, which sent the roots chasing each other.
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
      # delay buffers at a root take the group's hierarchy in their names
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
  report_worst_slack -max -digits 1
  set sums {}
  foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [$inst findITerm GCLK] ne "NULL" || [string match {u_clkgen[./]*} [$inst getName]]} continue
    set tree [tree_of [$clock getNet]]
    if {$tree eq ""} continue
    set path [sta::vertex_worst_arrival_path_rf [lindex [[sta::find_pin "[$inst getName]/CLK"] vertices] 0] rise max]
    if {$path eq "NULL"} continue
    dict lappend sums $tree [expr {[$path arrival] * 1e12}]
  }
  set means {}
  dict for {tree values} $sums {
    dict set means $tree [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}]
  }
  return $means
}

array unset ::tree_cache
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set dbu [$block getDbUnitsPerMicron]
set roots {}
foreach inst [$block getInsts] {
  if {[regexp {u_clkgen[./].*u_([a-z]+)_(root|gate|mux)} [$inst getName] -> clock]} {
    dict set roots $clock $inst
  }
}
# The target is the slowest midpoint of the first round and stays there. A
# target that followed each round's slowest root chased a 5 ps overshoot of
# qclk with a buffer ahead of the lclk root and raised every tree by 25 ps
# (lclk 402.4 to 424.7 ps, hclk to 426.1 and qclk to 432.2 ps at SS).
for {set round 0} {$round < 12} {incr round} {
  set means [midpoints $block]
  if {$round == 0} {
    set target [tcl::mathfunc::max [dict get $means lclk] [dict get $means hclk] [dict get $means qclk]]
  }
  puts [format "cts: tree midpoints lclk %.1f hclk %.1f qclk %.1f ps" [dict get $means lclk] [dict get $means hclk] [dict get $means qclk]]
  set added 0
  foreach clock {lclk hclk qclk} {
    # One BUFx4 adds about 22 ps at SS. A root is left up to three quarters
    # of a step below the target, so that it passes the target by a quarter
    # at most.
    set count [expr {int(floor(($target - [dict get $means $clock]) / 22.0 + 0.25))}]
    if {$count < 1} continue
    set root [dict get $roots $clock]
    set input [$root findITerm CLK]
    if {$input eq "NULL"} {
      set input [$root findITerm A]
    }
    set load "[$root getName]/[[$input getMTerm] getName]"
    lassign [$root getLocation] x y
    $root setDoNotTouch 0
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -net [[$input getNet] getName] -load_pins [get_pins $load] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name "${clock}_root_delay_${round}_$index" -net_name "${clock}_root_delay_${round}_$index"
      [[lindex [lmap iterm [[$input getNet] getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getInst] setDoNotTouch 1
    }
    $root setDoNotTouch 1
    incr added
  }
  if {!$added} break
  array unset ::tree_cache
  estimate_parasitics -placement
}

# gated branches on the default rule
# The tree builder gives the root nets of every tree twice the width and
# spacing. The 32 entry gates of the ingress queue stand together by their
# enable logic and each drives registers across the whole queue, so their
# 64 root nets share one corridor of the ingress band, where detailed
# routing left 1,221 of its 1,324 faults (runs/route-first). Below a clock
# gate the branches are short, so they take the default rule; the trunk and
# the trees of the clock group keep theirs.
proc gated_branch_default_rule {net depth} {
  set count 0
  if {$depth > 4 || [$net getNonDefaultRule] eq "NULL"} {
    return 0
  }
  $net setNonDefaultRule NULL
  incr count
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        incr count [gated_branch_default_rule [$out getNet] [expr {$depth + 1}]]
      }
    }
  }
  return $count
}
set gated_nets 0
foreach inst [$block getInsts] {
  set gclk [$inst findITerm GCLK]
  if {$gclk ne "NULL" && [$gclk getNet] ne "NULL"} {
    incr gated_nets [gated_branch_default_rule [$gclk getNet] 0]
  }
}
puts "cts: $gated_nets gated branch nets on the default rule"

# long leaves
# A leaf whose registers lie far apart keeps the slew of its wire whatever
# drives it: at global route the tree of the tree trial had leaves of 12
# registers on BUFx12f at 78 ps at TT against 60 (runs/tree-trial). Such a
# leaf is split in two.
source $::env(GIM_FLOW_DIR)/leaf_split.tcl
proc pin_slew {iterm} {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {$pin eq ""} {
    return 0
  }
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}
report_worst_slack -max -digits 1
set leaf_limit $::env(GIM_LEAF_SLEW)
set split 0
# A copy adds load to the net above its leaf, and the near half can still
# lie far from a driver that the builder placed away from its registers (a
# management input word's leaf: 112 um, 70 ps at TT in signoff-second), so
# the original moves to its half and the leaves are judged again.
for {set pass 0} {$pass < 3} {incr pass} {
  estimate_parasitics -placement
  set split_before $split
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver NULL
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "NULL" || [llength $loads] < 4} continue
    set driver_inst [$driver getInst]
    if {![string match BUFx12f* [[$driver_inst getMaster] getName]] || [$driver_inst isDoNotTouch]} continue
    set worst 0
    foreach iterm $loads {
      set worst [expr {max($worst, [pin_slew $iterm])}]
    }
    if {$worst <= $leaf_limit} continue

    lassign [split_clock_leaf $block $driver_inst $loads clock_leaf_copy_$split clock_leaf_net_$split] copy far_net near
    set near_x 0
    set near_y 0
    foreach iterm $near {
      lassign [[$iterm getInst] getLocation] x y
      incr near_x $x
      incr near_y $y
    }
    $driver_inst setLocation [expr {$near_x / [llength $near]}] [expr {$near_y / [llength $near]}]
    incr split
  }
  puts "cts: pass $pass split [expr {$split - $split_before}] leaves"
  if {$split == $split_before} break
}
global_connect
puts "cts: $split leaves over $leaf_limit ps of slew split in two"

# timing repair on the built tree
# The port budgets count from the mean register arrival, which the root
# delays have moved, so the constraints are read again.
read_sdc $::env(GIM_FUNC_SDC)
set_propagated_clock [all_clocks]
# Hold waits for the sessions of one corner each (flow/hold.tcl). A tree
# trial (GIM_TREE_TRIAL) stops before the repair, since only the tree is
# judged there.
estimate_parasitics -placement
if {![info exists ::env(GIM_TREE_TRIAL)]} {
  repair_timing_helper -setup
}
detailed_placement
check_placement -verbose
