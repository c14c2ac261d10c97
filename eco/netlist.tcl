source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
foreach name {GIM_ECO_IN GIM_ECO_OUT GIM_ECO_PLAN GIM_ECO_NETS GIM_ECO_CELLS GIM_ECO_CHAINS_IN GIM_ECO_CHAINS_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco_netlist: $name is not set"
  }
}
read_db $::env(GIM_ECO_IN)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# fill and decap cells
set fill 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    odb::dbInst_destroy $inst
    incr fill
  }
}
puts "eco_netlist: $fill fill cells removed"

# plan
set nodes [dict create]
set connects {}
set flops {}
set peers [dict create]
set removes {}
set stream [open $::env(GIM_ECO_PLAN)]
foreach line [split [read $stream] "\n"] {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    node {
      lassign $words - id type pin
      set reuse {}
      set terms {}
      foreach word [lrange $words 4 end] {
        if {[string match reuse=* $word]} {
          lappend reuse [split [string range $word 6 end] |]
        } else {
          set split [string first = $word]
          lappend terms [string range $word 0 [expr {$split - 1}]] [string range $word [expr {$split + 1}] end]
        }
      }
      dict set nodes $id [list $type $pin $reuse $terms]
    }
    connect { lappend connects [lrange $words 1 end] }
    flop { lappend flops [lrange $words 1 end] }
    peers { dict set peers [lindex $words 1] [lrange $words 2 end] }
    remove { lappend removes [lindex $words 1] }
    "" { }
    default { error "eco_netlist: unknown plan line: $line" }
  }
}
close $stream

# Names of the synthesized netlist keep their brackets escaped in the
# database.
proc find_inst {name} {
  return [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
}

proc function_of {master} {
  regsub {x(p?[0-9]+)f?_ASAP7_75t_(R|L|SL|SRAM)$} $master {} function
  return $function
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

set touched [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

set added {}
set serial 0
proc new_net {} {
  global block serial
  incr serial
  return [odb::dbNet_create $block "eco_net_$serial"]
}

proc new_inst {master_name name} {
  global block db added
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco_netlist: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    error "eco_netlist: cannot create $name"
  }
  lappend added $inst
  return $inst
}

# point at the middle of the drivers of the given nets, where any is placed
proc fanin_point {nets} {
  set xs {}
  set ys {}
  foreach net $nets {
    set driver [driver_of $net]
    if {$driver ne "NULL" && [[$driver getInst] isPlaced]} {
      lassign [centre [$driver getInst]] x y
      lappend xs $x
      lappend ys $y
    } else {
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  if {![llength $xs]} {
    return {}
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

proc place_near {inst nets} {
  set point [fanin_point $nets]
  if {[llength $point]} {
    lassign $point x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
  }
}

# new flops, as the flow's scan flops
set flop_nets [dict create]
foreach entry $flops {
  lassign $entry name type
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $type -> drive vt]} {
    error "eco_netlist: $name is a $type, which has no scan twin"
  }
  set flop [new_inst SDFHx${drive}_ASAP7_75t_$vt [string map {[ \\[ ] \\]} $name]]
  set net [new_net]
  [$flop findITerm QN] connect $net
  dict set flop_nets $name $net
}

# nets of the new cones
set ties [dict create]
set resolved [dict create]
set reused 0
proc leaf_net {ref} {
  global block ties flop_nets
  set parts [split $ref |]
  switch -- [lindex $parts 0] {
    cell {
      set inst [find_inst [lindex $parts 1]]
      if {$inst eq "NULL" || [$inst findITerm [lindex $parts 2]] eq "NULL"} {
        error "eco_netlist: the database has no pin [lindex $parts 1]/[lindex $parts 2]"
      }
      set net [[$inst findITerm [lindex $parts 2]] getNet]
    }
    port {
      set bterm [$block findBTerm [lindex $parts 1]]
      if {$bterm eq "NULL"} {
        error "eco_netlist: the database has no port [lindex $parts 1]"
      }
      set net [$bterm getNet]
    }
    const {
      set value [lindex $parts 1]
      if {![dict exists $ties $value]} {
        set master [expr {$value ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
        set tie [new_inst $master "eco_tie_$value"]
        set net [new_net]
        [$tie findITerm [expr {$value ? "H" : "L"}]] connect $net
        dict set ties $value $net
      }
      set net [dict get $ties $value]
    }
    new { set net [dict get $flop_nets [lindex $parts 1]] }
    node { set net [node_net [lindex $parts 1]] }
    default { error "eco_netlist: unknown reference $ref" }
  }
  if {$net eq "NULL"} {
    error "eco_netlist: $ref has no net"
  }
  return $net
}

# A gate of the old netlist with the same cone is used where the database
# still holds it with the same function, however the flow has sized or
# buffered it. Otherwise the gate is built, after its inputs.
proc node_net {id} {
  global nodes resolved reused serial
  if {[dict exists $resolved $id]} {
    return [dict get $resolved $id]
  }
  lassign [dict get $nodes $id] type pin reuse terms
  foreach candidate $reuse {
    lassign $candidate name output kind
    set inst [find_inst $name]
    if {$inst eq "NULL" || [function_of [[$inst getMaster] getName]] ne [function_of $kind]} continue
    set iterm [$inst findITerm $output]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    incr reused
    dict set resolved $id [$iterm getNet]
    return [$iterm getNet]
  }
  set inputs {}
  foreach {input ref} $terms {
    lappend inputs $input [leaf_net $ref]
  }
  incr serial
  set gate [new_inst $type "eco_$serial"]
  set net [new_net]
  [$gate findITerm $pin] connect $net
  foreach {input input_net} $inputs {
    [$gate findITerm $input] connect $input_net
    touch $input_net
  }
  place_near $gate [dict values $inputs]
  dict set resolved $id $net
  return $net
}

# changed registers
set swept_from {}
foreach entry $connects {
  lassign $entry name pin ref
  set inst [find_inst $name]
  if {$inst eq "NULL"} {
    error "eco_netlist: the database has no register $name"
  }
  set net [leaf_net $ref]
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old eq $net} continue
  $iterm disconnect
  $iterm connect $net
  touch $old
  touch $net
  lappend swept_from [$old getName]
}

# added registers
foreach entry $flops {
  lassign $entry name type ref
  set flop [find_inst $name]
  set net [leaf_net $ref]
  [$flop findITerm D] connect $net
  touch $net
  place_near $flop [list $net]
}

# dead gates
# Sequential cells, macros and clock gates stay, so the sweep ends at the
# cones' leaves and never reaches a clock or scan enable tree.
set removed {}
proc sweep {names} {
  global removed block
  while {[llength $names]} {
    set names [lassign $names name]
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads || [llength [$net getBTerms]]} continue
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$inst findITerm CLK] ne "NULL" || [$inst isDoNotTouch]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![$iterm isOutputSignal] && ![[$iterm getNet] isSpecial]} {
        lappend names [[$iterm getNet] getName]
        touch [$iterm getNet]
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}
sweep $swept_from

# scan chains
# The next element of a chain is the scan input of a scan flop, a lockup
# latch or the chain's scan_out buffer, reached from a flop's QN directly or
# through the buffers and hold cells of the flow. A chain is cut and joined
# at the highest pin of that path below which it carries nothing else.
proc scan_pin {iterm} {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  return [expr {($pin eq "SI" && [$inst findITerm SE] ne "NULL")
    || ($pin eq "D" && [string match scan_lockup_* [$inst getName]])
    || ($pin eq "A" && [string match scan_out_buffer_* [$inst getName]])}]
}

proc scan_path {net} {
  set paths {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[scan_pin $iterm]} {
      lappend paths [list $iterm]
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set below [scan_path [[$inst findITerm Y] getNet]]
      if {[llength $below]} {
        lappend paths [concat [list $iterm] $below]
      }
    }
  }
  if {[llength $paths] > 1} {
    error "eco_netlist: the scan path forks at net [$net getName]"
  }
  return [lindex $paths 0]
}

proc loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return [expr {$count + [llength [$net getBTerms]]}]
}

proc scan_cut {net} {
  set path [scan_path $net]
  if {![llength $path]} {
    error "eco_netlist: no scan path from net [$net getName]"
  }
  set index [expr {[llength $path] - 1}]
  while {$index > 0 && [loads [[lindex $path $index] getNet]] == 1} {
    incr index -1
  }
  return [lindex $path $index]
}

proc distance {first second} {
  lassign $first x1 y1
  lassign $second x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# Each new flop follows the nearest flop of its own clock, which is then in
# the same tree and chain, unless that flop is a synchronizer's first stage.
foreach entry $flops {
  set name [lindex $entry 0]
  set flop [find_inst $name]
  set best NULL
  set best_distance inf
  foreach peer_name [dict get $peers $name] {
    set peer [find_inst $peer_name]
    if {$peer eq "NULL" || [string match {*sync[./]*stage1*} $peer_name]} continue
    set length [distance [centre $flop] [centre $peer]]
    if {$length < $best_distance} {
      set best $peer
      set best_distance $length
    }
  }
  if {$best eq "NULL"} {
    error "eco_netlist: no flop of the clock of $name in the database"
  }
  set best_output [[$best findITerm QN] getNet]
  set next [scan_cut $best_output]
  touch [$next getNet]
  $next disconnect
  $next connect [[$flop findITerm QN] getNet]
  [$flop findITerm SI] connect $best_output
  [$flop findITerm SE] connect [[$best findITerm SE] getNet]
  touch $best_output
  touch [[$best findITerm SE] getNet]
  puts "eco_netlist: $name stitched after [$best getName], [expr {$best_distance / $dbu}] um away"
}

# removed registers, their chain bridged
# The data cones of all removed registers go first, since one may read
# another. A load left on a removed register's output belongs to a cone
# that was proved equal without it, so its value does not matter there and
# a tie cell takes its place.
set data {}
foreach name $removes {
  set flop [find_inst $name]
  if {$flop eq "NULL"} {
    error "eco_netlist: the database has no register $name"
  }
  set source [[$flop findITerm SI] getNet]
  set next [scan_cut [[$flop findITerm QN] getNet]]
  touch [$next getNet]
  $next disconnect
  $next connect $source
  [$flop findITerm SI] disconnect
  touch $source
  set input [[$flop findITerm D] getNet]
  touch $input
  [$flop findITerm D] disconnect
  lappend data [$input getName]
}
sweep $data
foreach name $removes {
  set flop [find_inst $name]
  set output [[$flop findITerm QN] getNet]
  set left 0
  foreach iterm [$output getITerms] {
    if {![$iterm isOutputSignal]} {
      incr left
    }
  }
  if {$left} {
    puts "eco_netlist: $left loads of removed register $name tied low"
    [$flop findITerm QN] disconnect
    [[new_inst TIELOx1_ASAP7_75t_R "eco_tie_[incr ::serial]"] findITerm L] connect $output
  }
  foreach iterm [$flop getITerms] {
    touch [$iterm getNet]
  }
  lappend removed $name
  odb::dbInst_destroy $flop
  if {!$left} {
    odb::dbNet_destroy $output
  }
}

# tie cells beside their loads
foreach inst $added {
  if {[$inst isPlaced]} continue
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isOutputSignal] || ![[$load getInst] isPlaced]} continue
      lassign [centre [$load getInst]] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    error "eco_netlist: new cell [$inst getName] has no placed load"
  }
  $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  $inst setPlacementStatus PLACED
}

# chain file, walked from each scan_in buffer
set chains {}
set stream [open $::env(GIM_ECO_CHAINS_IN)]
foreach line [split [string trim [read $stream]] "\n"] {
  lassign $line index length trees lockups wire_before scan_in scan_out
  set buffer [$block findInst scan_in_buffer_$index]
  if {$buffer eq "NULL"} {
    error "eco_netlist: no scan_in_buffer_$index"
  }
  set net [[$buffer findITerm Y] getNet]
  set count 0
  set wire 0
  set previous {}
  while {1} {
    set inst [[lindex [scan_path $net] end] getInst]
    if {[string match scan_out_buffer_* [$inst getName]]} break
    if {[$inst findITerm SI] ne "NULL"} {
      incr count
      if {[llength $previous]} {
        incr wire [distance $previous [centre $inst]]
      }
      set previous [centre $inst]
      set net [[$inst findITerm QN] getNet]
    } else {
      set net [[$inst findITerm Q] getNet]
    }
  }
  # The stitching measured its wire between flops before legalization, so
  # a chain that kept its flops keeps its row.
  if {$count == $length} {
    lappend chains [list $index $length $trees $lockups $wire_before $scan_in $scan_out]
    continue
  }
  puts "eco_netlist: chain $index holds $count flops, $length before"
  lappend chains [list $index $count $trees $lockups [expr {$wire / $dbu}] $scan_in $scan_out]
}
close $stream
set stream [open $::env(GIM_ECO_CHAINS_OUT) w]
foreach row $chains {
  puts $stream [join $row " "]
}
close $stream

global_connect
set stream [open $::env(GIM_ECO_NETS) w]
foreach name [lsort [dict keys $touched]] {
  if {[$block findNet $name] ne "NULL"} {
    puts $stream $name
  }
}
close $stream

set stream [open $::env(GIM_ECO_CELLS) w]
foreach inst $added {
  puts $stream [$inst getName]
}
close $stream

set counts [dict create]
foreach inst $added {
  dict incr counts [[$inst getMaster] getName]
}
puts "eco_netlist: [llength $added] cells added, $reused gates of the release used again, [llength $removed] cells removed"
dict for {master count} $counts {
  puts [format "eco_netlist: %-24s %4d" $master $count]
}
foreach name $removed {
  puts "eco_netlist: removed $name"
}
puts "eco_netlist: [dict size $touched] nets touched"
write_db $::env(GIM_ECO_OUT)
