source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
foreach name {GIM_ECO_IN GIM_ECO_OUT GIM_ECO_PLAN GIM_ECO_CELLS GIM_ECO_NETS GIM_ECO_SDC GIM_ECO_CLOCK_MARGIN} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco_clock: $name is not set"
  }
}

# insertion at SS on the placement's estimate, as the clock check reads it
foreach file $::env(SLOW_LIB_FILES) {
  read_liberty $file
}
read_db $::env(GIM_ECO_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(GIM_ECO_SDC)
set_propagated_clock [all_clocks]

proc find_inst {name} {
  return [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# trees by the clock group cell at their root, as in the clock check
proc clock_tree {net} {
  global tree_of_net
  if {[info exists tree_of_net($net)]} {
    return $tree_of_net($net)
  }
  set tree ""
  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {[regexp {u_clkgen[./].*u_([a-z]+)_(root|gate|mux)} [$inst getName] -> clock]} {
      set tree $clock
    } elseif {![string match {u_clkgen[./]*} [$inst getName]] || [string match BUF* [[$inst getMaster] getName]]} {
      set input [$inst findITerm A]
      if {[$inst findITerm GCLK] ne "NULL"} {
        set input [$inst findITerm CLK]
      }
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set tree [clock_tree [$input getNet]]
      }
    }
  }
  set tree_of_net($net) $tree
  return $tree
}

# latest clock arrival of every tree and of every leaf net
proc arrivals {} {
  global block
  array unset ::tree_of_net
  sta::worst_slack_cmd max
  set trees [dict create]
  set leaves [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match {u_clkgen[./]*} [$inst getName]] || [string match ICG* [$master getName]]} continue
    set pins {}
    if {[$master isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [clock_tree [$iterm getNet]] ne ""} {
          lappend pins $iterm
        }
      }
    } elseif {[$inst findITerm CLK] ne "NULL" && [[$inst findITerm CLK] getNet] ne "NULL"} {
      lappend pins [$inst findITerm CLK]
    }
    foreach iterm $pins {
      set tree [clock_tree [$iterm getNet]]
      if {$tree eq ""} continue
      set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
      if {$path eq "NULL" || $path eq ""} continue
      set arrival [expr {[$path arrival] * 1e12}]
      set leaf [[$iterm getNet] getName]
      if {![dict exists $trees $tree] || $arrival > [dict get $trees $tree]} {
        dict set trees $tree $arrival
      }
      if {![dict exists $leaves $leaf] || $arrival > [dict get $leaves $leaf]} {
        dict set leaves $leaf $arrival
      }
    }
  }
  return [list $trees $leaves]
}

# flops of the same clock in the patched netlist
set peers [dict create]
set stream [open $::env(GIM_ECO_PLAN)]
foreach line [split [read $stream] "\n"] {
  if {[lindex $line 0] eq "peers"} {
    dict set peers [lindex $line 1] [lrange $line 2 end]
  }
}
close $stream

lassign [arrivals] before leaves
dict for {tree arrival} $before {
  puts [format "eco_clock: %s insertion %.1f ps before" $tree $arrival]
}

# Each new flop takes the nearest leaf of its own clock whose latest sink
# lies at least the margin below its tree's insertion, so that the added
# load cannot make that leaf the latest.
set margin $::env(GIM_ECO_CLOCK_MARGIN)
set touched {}
dict for {name names} $peers {
  set flop [find_inst $name]
  if {$flop eq "NULL"} {
    error "eco_clock: no new flop $name"
  }
  set candidates [dict create]
  foreach peer_name $names {
    set peer [find_inst $peer_name]
    if {$peer eq "NULL"} continue
    set net [[$peer findITerm CLK] getNet]
    dict set candidates [$net getName] $net
  }
  set best NULL
  set best_distance inf
  set tree ""
  dict for {leaf net} $candidates {
    set tree [clock_tree $net]
    if {$tree eq "" || ![dict exists $leaves $leaf] || [dict get $leaves $leaf] > [dict get $before $tree] - $margin} continue
    set driver [driver_of $net]
    if {$driver eq "NULL"} continue
    lassign [centre [$driver getInst]] x y
    lassign [centre $flop] fx fy
    set length [expr {abs($x - $fx) + abs($y - $fy)}]
    if {$length < $best_distance} {
      set best $net
      set best_distance $length
    }
  }
  if {$best eq "NULL"} {
    error "eco_clock: no leaf of the clock of $name lies $margin ps below its tree's insertion"
  }
  [$flop findITerm CLK] connect $best
  lappend touched [$best getName]
  puts [format "eco_clock: %s on %s (%s, latest sink %.1f ps), driver %.1f um away" $name [$best getName] \
    [clock_tree $best] [dict get $leaves [$best getName]] [expr {$best_distance / double($dbu)}]]
}

# the trees again, with the new loads
estimate_parasitics -placement
lassign [arrivals] after leaves
set grown {}
dict for {tree arrival} $before {
  puts [format "eco_clock: %s insertion %.1f ps after, %.1f ps before" $tree [dict get $after $tree] $arrival]
  if {$tree in {lclk hclk qclk} && [dict get $after $tree] > $arrival + 0.05} {
    lappend grown $tree
  }
}
if {[llength $grown]} {
  error "eco_clock: insertion of [join $grown {, }] grew"
}

set stream [open $::env(GIM_ECO_NETS) w]
puts $stream [join $touched "\n"]
close $stream
write_db $::env(GIM_ECO_OUT)
