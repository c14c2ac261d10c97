# Shapes of routed wires, shared by the ECO's repair sessions and its route.
# The decoder gives a patch's rectangle only through arguments that Tcl
# cannot pass, so the patches are read from the wire's codes: an opcode of
# 14 (a rectangle) with its first offset, then three operands (11).
proc wire_patches {net wire} {
  set patches {}
  set count [$wire length]
  for {set index 0} {$index < $count} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) != 14} continue
    set patch [list [$wire getData $index]]
    for {set operand 1} {$operand <= 3} {incr operand} {
      if {([$wire getOpcode [expr {$index + $operand}]] & 0x1f) != 11} {
        error "eco: net [$net getName] has a patch whose offsets the copy does not read"
      }
      lappend patch [$wire getData [expr {$index + $operand}]]
    }
    lappend patches $patch
  }
  return $patches
}

proc wire_shapes {net wire sink} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer NULL
  set width 0
  set previous {}
  set point {}
  set shapes 0
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION
        || $opcode == $odb::dbWireDecoder_SHORT || $opcode == $odb::dbWireDecoder_VWIRE} {
      set layer [$decoder getLayer]
      set width [$layer getWidth]
      set previous {}
      set point {}
    } elseif {$opcode == $odb::dbWireDecoder_RULE} {
      set width [[$decoder getRule] getWidth]
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      if {$opcode == $odb::dbWireDecoder_POINT} {
        lassign [$decoder getPoint] x y
        set extension [expr {$width / 2}]
      } else {
        lassign [$decoder getPoint_ext] x y extension
      }
      set point [list $x $y $extension]
      if {[llength $previous]} {
        lassign $previous x0 y0 e0
        set half [expr {$width / 2}]
        if {$y0 == $y && $x0 != $x} {
          if {$x0 > $x} {
            lassign [list $x $y $extension $x0 $y0 $e0] x0 y0 e0 x y extension
          }
          set box [list [expr {$x0 - $e0}] [expr {$y - $half}] [expr {$x + $extension}] [expr {$y - $half + $width}]]
          set direction $odb::dbSBox_HORIZONTAL
        } elseif {$x0 == $x && $y0 != $y} {
          if {$y0 > $y} {
            lassign [list $x $y $extension $x0 $y0 $e0] x0 y0 e0 x y extension
          }
          set box [list [expr {$x - $half}] [expr {$y0 - $e0}] [expr {$x - $half + $width}] [expr {$y + $extension}]]
          set direction $odb::dbSBox_VERTICAL
        } elseif {$x0 == $x && $y0 == $y} {
          # a point repeated with another extension: the extensions run
          # along the layer
          if {[$layer getDirection] eq "HORIZONTAL"} {
            set box [list [expr {$x - $e0}] [expr {$y - $half}] [expr {$x + $extension}] [expr {$y - $half + $width}]]
            set direction $odb::dbSBox_HORIZONTAL
          } else {
            set box [list [expr {$x - $half}] [expr {$y - $e0}] [expr {$x - $half + $width}] [expr {$y + $extension}]]
            set direction $odb::dbSBox_VERTICAL
          }
        } else {
          error "eco: net [$net getName] has a segment that is not straight: $previous to $point"
        }
        if {$width % 2} {
          error "eco: net [$net getName] has a wire of odd width $width on [$layer getName]"
        }
        {*}$sink box $layer $box $direction
        incr shapes
      }
      set previous $point
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA || $opcode == $odb::dbWireDecoder_VIA} {
      if {![llength $point]} {
        error "eco: net [$net getName] has a via without a point"
      }
      if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
        set via [$decoder getTechVia]
      } else {
        set via [$decoder getVia]
      }
      {*}$sink via $via [lrange $point 0 1] {}
      incr shapes
      # the path goes on from the via on its other layer
      if {[[$via getTopLayer] getName] eq [$layer getName]} {
        set layer [$via getBottomLayer]
      } else {
        set layer [$via getTopLayer]
      }
      set width [$layer getWidth]
      set previous $point
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      if {![llength $point]} {
        error "eco: net [$net getName] has a patch without a point"
      }
      if {![info exists patches]} {
        set patches [wire_patches $net $wire]
      }
      if {![llength $patches]} {
        error "eco: net [$net getName] has more patches than its codes hold"
      }
      set patches [lassign $patches patch]
      lassign $patch left bottom right top
      lassign $point x y
      {*}$sink box $layer [list [expr {$x + $left}] [expr {$y + $bottom}] [expr {$x + $right}] [expr {$y + $top}]] {}
      incr shapes
    } elseif {$opcode != $odb::dbWireDecoder_ITERM && $opcode != $odb::dbWireDecoder_BTERM} {
      error "eco: net [$net getName] has wire code $opcode, which the copy does not read"
    }
  }
  if {[info exists patches] && [llength $patches]} {
    error "eco: net [$net getName] has patches that its decoder did not give"
  }
  return $shapes
}


# A wire's shapes as boxes {layer x0 y0 x1 y1}, its vias' boxes at their
# points
proc box_sink {kind what where direction} {
  if {$kind eq "box"} {
    lappend ::wire_boxes [list [$what getName] {*}$where]
  } else {
    lassign $where x y
    foreach box [$what getBoxes] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} continue
      lappend ::wire_boxes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
  }
}

proc net_boxes {net} {
  set ::wire_boxes {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    wire_shapes $net $wire box_sink
  }
  return $::wire_boxes
}

# A placed cell's obstructions and pins as boxes {layer x0 y0 x1 y1 net},
# where net is empty for an obstruction. Rows hold cells in R0 and MX;
# MY and R180 are read too.
proc placed_box {inst box} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  lassign [$inst getLocation] x y
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  switch [$inst getOrient] {
    R0 { }
    MX { lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1 }
    MY { lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1 }
    R180 {
      lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
      lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
    }
    default { error "eco: [$inst getName] has orientation [$inst getOrient]" }
  }
  return [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
}

proc cell_shapes {inst} {
  set shapes {}
  set master [$inst getMaster]
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL"} continue
    lappend shapes [list [$layer getName] {*}[placed_box $inst $box] {}]
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set name [expr {$net eq "NULL" ? "-" : [$net getName]}]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} continue
        lappend shapes [list [$layer getName] {*}[placed_box $inst $box] $name]
      }
    }
  }
  return $shapes
}

# Whether a wire's boxes come within the layer's spacing of a cell's shape
# that is not on the wire's own net
proc conflicts {net_name boxes shapes} {
  set tech [ord::get_db_tech]
  foreach shape $shapes {
    lassign $shape layer s0 s1 s2 s3 owner
    if {$owner eq $net_name} continue
    set space [[$tech findLayer $layer] getSpacing]
    foreach box $boxes {
      lassign $box wire_layer b0 b1 b2 b3
      if {$wire_layer ne $layer} continue
      if {$b0 < $s2 + $space && $s0 < $b2 + $space && $b1 < $s3 + $space && $s1 < $b3 + $space} {
        return 1
      }
    }
  }
  return 0
}

# Signal nets whose routed wires come within spacing of the obstructions
# or other nets' pins of the given cells. Candidates are the nets with a
# global-routing guide over a cell.
proc crossing_nets {block insts} {
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set step_x [expr {[lindex $xs 1] - [lindex $xs 0]}]
  set step_y [expr {[lindex $ys 1] - [lindex $ys 0]}]
  set wanted {}
  set cells {}
  foreach inst $insts {
    set box [$inst getBBox]
    set shapes [cell_shapes $inst]
    lappend cells [list $inst $shapes]
    for {set gx [expr {([$box xMin] - 200) / $step_x}]} {$gx <= ([$box xMax] + 200) / $step_x} {incr gx} {
      for {set gy [expr {([$box yMin] - 200) / $step_y}]} {$gy <= ([$box yMax] + 200) / $step_y} {incr gy} {
        dict lappend wanted "$gx $gy" [llength $cells]
      }
    }
  }
  # candidates from the guides
  set candidates {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set hit 0
      for {set gx [expr {[$box xMin] / $step_x}]} {$gx <= ([$box xMax] - 1) / $step_x && !$hit} {incr gx} {
        for {set gy [expr {[$box yMin] / $step_y}]} {$gy <= ([$box yMax] - 1) / $step_y} {incr gy} {
          if {[dict exists $wanted "$gx $gy"]} {
            foreach index [dict get $wanted "$gx $gy"] {
              dict set candidates [$net getName] $index 1
            }
          }
        }
      }
    }
  }
  set found {}
  dict for {name indices} $candidates {
    set net [$block findNet $name]
    set boxes [net_boxes $net]
    foreach index [dict keys $indices] {
      lassign [lindex $cells [expr {$index - 1}]] inst shapes
      if {[conflicts $name $boxes $shapes]} {
        dict set found $name [$inst getName]
        break
      }
    }
  }
  return $found
}
