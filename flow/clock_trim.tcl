# Late branches of the built tree.
#
# The tree builder balances gated against free branches with delay buffers
# (delaybuf_*), sized by its own delay model, and the latest registers of a
# tree can end behind several of them: on the one-hot placement the latest
# lclk register, a slot count behind its clock gate, sat behind seven delay
# buffers worth 126 ps at SS, and the tree's insertion was 439.1 ps.
# A buffer in series on the path to one of a tree's latest registers (a
# delay buffer, or the first buffer below a clock gate) is taken
# out while every register below it stays no more than 12 ps earlier than
# the tree's earliest register before the trim, so insertion falls and skew
# rises by 12 ps at most. On that tree the trim took out 39 buffers and
# lclk insertion fell to 415.8 ps, hclk to 403.1 ps (func, SS, placement
# parasitics, on the finished tree of that placement).
#
# Sourced by flow/cts_post.tcl, with the constraints read and the clocks
# propagated, before the roots are balanced. Sets ::gim_trimmed to the
# number of buffers taken out.

# trees by their roots in the clock group, as flow/cts_post.tcl names them
proc trim_tree_of {net} {
  global trim_tree_cache
  if {[info exists trim_tree_cache($net)]} {
    return $trim_tree_cache($net)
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
        set tree [trim_tree_of [$input getNet]]
      }
    }
  }
  set trim_tree_cache($net) $tree
  return $tree
}

proc trim_pin_arrival {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    return ""
  }
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL" || $path eq ""} {
    return ""
  }
  return [expr {[$path arrival] * 1e12}]
}

# register clock pins of each tree with their arrivals, clock gates and
# the clock group left out
proc trim_arrivals {block} {
  set arrivals {}
  foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [$inst findITerm GCLK] ne "NULL"
        || [string match {u_clkgen[./]*} [$inst getName]]} continue
    set tree [trim_tree_of [$clock getNet]]
    if {$tree ni {lclk hclk qclk}} continue
    set arrival [trim_pin_arrival "[$inst getName]/CLK"]
    if {$arrival eq ""} continue
    dict lappend arrivals $tree [list $arrival $clock]
  }
  return $arrivals
}

proc trim_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# register clock pins below a net, through buffers and clock gates
proc trim_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set gclk [$inst findITerm GCLK]
    set master [[$inst getMaster] getName]
    if {$gclk ne "NULL"} {
      if {[$gclk getNet] ne "NULL"} {
        lappend sinks {*}[trim_sinks [$gclk getNet]]
      }
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      set out [$inst findITerm Y]
      if {$out ne "NULL" && [$out getNet] ne "NULL"} {
        lappend sinks {*}[trim_sinks [$out getNet]]
      }
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# A buffer that its input net drives alone stands in series: a delay
# buffer of the builder, or the first buffer below a clock gate, whose
# loads the gate can drive itself. One that drives more than four loads,
# a leaf, stays.
proc trim_candidate {inst} {
  if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
    return 0
  }
  set in [[$inst findITerm A] getNet]
  set out [[$inst findITerm Y] getNet]
  if {$in eq "NULL" || $out eq "NULL" || [llength [$in getBTerms]]} {
    return 0
  }
  set loads 0
  foreach iterm [$in getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads != 1} {
    return 0
  }
  set loads 0
  foreach iterm [$out getITerms] {
    if {[$iterm isInputSignal]} {
      if {[[$iterm getMTerm] getName] eq "CLK" && [[$iterm getInst] findITerm GCLK] eq "NULL"} {
        return 0
      }
      incr loads
    }
  }
  return [expr {$loads <= 4}]
}

proc trim_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The loads of the buffer's output join its input net, and the buffer and
# its output net go.
proc trim_remove {inst} {
  set in [[$inst findITerm A] getNet]
  set out [[$inst findITerm Y] getNet]
  foreach iterm [$out getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    set held [$load isDoNotTouch]
    $load setDoNotTouch 0
    $iterm disconnect
    $iterm connect $in
    $load setDoNotTouch $held
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out
}

set ::gim_trimmed 0
set trim_margin 2.0
set trim_allowance 12.0
set trim_floor {}
for {set round 0} {$round < 40} {incr round} {
  array unset ::trim_tree_cache
  estimate_parasitics -placement
  report_worst_slack -max -digits 1
  set arrivals [trim_arrivals $block]
  set removed {}
  set touched {}
  foreach tree {lclk hclk qclk} {
    if {![dict exists $arrivals $tree]} {
      error "cts: the $tree tree has no timed registers"
    }
    set sorted [lsort -real -decreasing -index 0 [dict get $arrivals $tree]]
    set high [lindex $sorted 0 0]
    set low [lindex $sorted end 0]
    if {$round == 0} {
      puts [format "cts: before the trim %s latest %.1f earliest %.1f ps" $tree $high $low]
      dict set trim_floor $tree [expr {$low - $trim_allowance}]
    }
    set floor [dict get $trim_floor $tree]
    set arrival_of {}
    foreach entry $sorted {
      dict set arrival_of [trim_name [lindex $entry 1]] [lindex $entry 0]
    }
    # the latest registers within 10 ps of the latest
    foreach entry $sorted {
      lassign $entry arrival sink
      if {$arrival < $high - 10.0} break
      if {[dict exists $touched [trim_name $sink]]} continue
      # delay buffers on its path, nearest first
      set net [$sink getNet]
      for {set depth 0} {$depth < 40} {incr depth} {
        set driver [trim_driver $net]
        if {$driver eq "NULL" || [string match {u_clkgen[./]*} [$driver getName]]} break
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
          set input [$driver findITerm CLK]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} break
        if {[trim_candidate $driver] && ![dict exists $removed [$driver getName]]} {
          set delay [expr {[trim_pin_arrival "[$driver getName]/Y"] - [trim_pin_arrival "[$driver getName]/A"]}]
          set below [trim_sinks [[$driver findITerm Y] getNet]]
          set lowest ""
          set clear 1
          foreach iterm $below {
            set name [trim_name $iterm]
            if {[dict exists $touched $name]} {
              set clear 0
              break
            }
            if {![dict exists $arrival_of $name]} continue
            set value [dict get $arrival_of $name]
            if {$lowest eq "" || $value < $lowest} {
              set lowest $value
            }
          }
          if {$clear && $lowest ne "" && $lowest - $delay >= $floor + $trim_margin} {
            foreach iterm $below {
              dict set touched [trim_name $iterm] 1
            }
            dict set removed [$driver getName] $delay
            break
          }
        }
        set net [$input getNet]
      }
    }
  }
  if {![dict size $removed]} break
  dict for {name delay} $removed {
    trim_remove [$block findInst $name]
  }
  incr ::gim_trimmed [dict size $removed]
  puts "cts: trim round $round took out [dict size $removed] buffers"
}
array unset ::trim_tree_cache
estimate_parasitics -placement
report_worst_slack -max -digits 1
set arrivals [trim_arrivals $block]
foreach tree {lclk hclk qclk} {
  set sorted [lsort -real -index 0 [dict get $arrivals $tree]]
  puts [format "cts: after the trim %s latest %.1f earliest %.1f ps" $tree [lindex $sorted end 0] [lindex $sorted 0 0]]
}
puts "cts: $::gim_trimmed buffers in series taken out of late branches"
