# The farther half of a clock leaf's loads, along the leaf's longer side,
# moves to a copy of its buffer fed from the same net, so the level count
# stays. Returns the copy, its net and the loads left to the original.
proc split_clock_leaf {block driver_inst loads copy_name net_name} {
  set points {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    lappend points [list $x $y $iterm]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  lassign [$driver_inst getLocation] driver_x driver_y
  set driver_coordinate [expr {$axis == 0 ? $driver_x : $driver_y}]
  set low [lrange $sorted 0 [expr {$half - 1}]]
  set high [lrange $sorted $half end]
  if {abs([lindex $high end $axis] - $driver_coordinate) > abs([lindex $low 0 $axis] - $driver_coordinate)} {
    set far $high
    set near $low
  } else {
    set far $low
    set near $high
  }
  set far_x 0
  set far_y 0
  foreach point $far {
    incr far_x [lindex $point 0]
    incr far_y [lindex $point 1]
  }

  set copy [odb::dbInst_create $block [$driver_inst getMaster] $copy_name]
  $copy setLocation [expr {$far_x / [llength $far]}] [expr {$far_y / [llength $far]}]
  $copy setPlacementStatus PLACED
  [$copy findITerm A] connect [[$driver_inst findITerm A] getNet]
  # A net named like its driver left its pins unread in the SPEF (STA-1652
  # on every split leaf of signoff-second), so the net takes its own name.
  set far_net [odb::dbNet_create $block $net_name]
  $far_net setSigType CLOCK
  [$copy findITerm Y] connect $far_net
  foreach point $far {
    set iterm [lindex $point 2]
    $iterm disconnect
    $iterm connect $far_net
  }
  return [list $copy $far_net [lmap point $near {lindex $point 2}]]
}
