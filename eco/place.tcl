source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(GIM_FLOW_DIR)/eco_wires.tcl
foreach name {GIM_ECO_IN GIM_ECO_OUT GIM_ECO_CELLS GIM_ECO_NETS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco_place: $name is not set"
  }
}
read_db $::env(GIM_ECO_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set new {}
set stream [open $::env(GIM_ECO_CELLS)]
foreach name [split [string trim [read $stream]] "\n"] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_place: no new cell $name"
  }
  if {![$inst isPlaced]} {
    error "eco_place: new cell $name has no place near its fan-in"
  }
  dict set new $name [$inst getLocation]
}
close $stream

# Every other cell is held where it stands, so only the new cells move into
# the rows that the fill cells left free.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set cells {}
set worst 0
dict for {name before} $new {
  set inst [$block findInst $name]
  lassign $before x0 y0
  lassign [$inst getLocation] x1 y1
  set worst [expr {max($worst, abs($x1 - $x0) + abs($y1 - $y0))}]
  lappend cells $inst
}
puts [format "eco_place: %d new cells legalized, at most %.2f um from their fan-in point, %d cells held" \
  [dict size $new] [expr {double($worst) / $dbu}] [llength $locked]]

# routed wires that a new cell now lies under
# The router does not check a held wire against a cell, and the guides that
# the flow's crossing search starts from were cleared by release 1.0's ECO
# route, so every wire near a new cell is read. New cells are hashed on a
# grid of 1 um with a margin of 0.1 um.
set step 1000
set margin 100
set grid [dict create]
set shapes {}
foreach inst $cells {
  set box [$inst getBBox]
  for {set gx [expr {([$box xMin] - $margin) / $step}]} {$gx <= ([$box xMax] + $margin) / $step} {incr gx} {
    for {set gy [expr {([$box yMin] - $margin) / $step}]} {$gy <= ([$box yMax] + $margin) / $step} {incr gy} {
      dict lappend grid "$gx $gy" [llength $shapes]
    }
  }
  lappend shapes [list $inst [cell_shapes $inst]]
}
set crossing [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  set boxes [net_boxes $net]
  set near [dict create]
  foreach box $boxes {
    lassign $box - x0 y0 x1 y1
    for {set gx [expr {($x0 - $margin) / $step}]} {$gx <= ($x1 + $margin) / $step} {incr gx} {
      for {set gy [expr {($y0 - $margin) / $step}]} {$gy <= ($y1 + $margin) / $step} {incr gy} {
        if {[dict exists $grid "$gx $gy"]} {
          foreach index [dict get $grid "$gx $gy"] {
            dict set near $index 1
          }
        }
      }
    }
  }
  foreach index [dict keys $near] {
    lassign [lindex $shapes $index] inst cell_shapes
    if {[conflicts [$net getName] $boxes $cell_shapes]} {
      dict set crossing [$net getName] [$inst getName]
      break
    }
  }
}
dict for {name cell} $crossing {
  puts "eco_place: wire of $name lies over $cell"
}
set stream [open $::env(GIM_ECO_NETS) w]
foreach name [lsort [dict keys $crossing]] {
  puts $stream $name
}
close $stream
puts "eco_place: [dict size $crossing] nets cross the new cells"
write_db $::env(GIM_ECO_OUT)
