# Shapes of a routed net's wire, for flow/eco_held_route.tcl and
# flow/eco_splice.tcl: a list of {via VIA X Y} and {box LAYER X0 Y0 X1 Y1}
# (segments and patches), in database units.
#
# The path iterator gives segments and vias but leaves out the rectangles
# (patches) of a wire, and the decoder's rectangle has no Tcl binding: a
# RECT opcode holds its four offsets from the last point as data at its
# index and the three after it. Creating special boxes while a path
# iterator is open corrupted memory on this machine, so callers read every
# shape before they write any.
set ::eco_path [odb::dbWirePath]
set ::eco_path_shape [odb::dbWirePathShape]
set ::eco_iterator [odb::dbWirePathItr]
set ::eco_decoder [odb::dbWireDecoder]

proc eco_wire_shapes { wire } {
  set shapes {}
  $::eco_iterator begin $wire
  while { [$::eco_iterator getNextPath $::eco_path] } {
    while { [$::eco_iterator getNextShape $::eco_path_shape] } {
      set shape [odb::dbWirePathShape_shape_get $::eco_path_shape]
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via == "NULL" } {
          set via [$shape getVia]
        }
        set point [odb::dbWirePathShape_point_get $::eco_path_shape]
        lappend shapes [list via $via [$point getX] [$point getY]]
      } else {
        lappend shapes [list box [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }

  set layer NULL
  set x 0
  set y 0
  set decoder $::eco_decoder
  $decoder begin $wire
  while { 1 } {
    set op [$decoder next]
    if { $op == $::odb::dbWireDecoder_END_DECODE } {
      break
    }
    if { $op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT] } {
      set layer [$decoder getLayer]
    } elseif { $op == $::odb::dbWireDecoder_POINT } {
      lassign [$decoder getPoint] x y
    } elseif { $op == $::odb::dbWireDecoder_POINT_EXT } {
      lassign [$decoder getPoint_ext] x y
    } elseif { $op in [list $::odb::dbWireDecoder_TECH_VIA $::odb::dbWireDecoder_VIA] } {
      set via [expr { $op == $::odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia] }]
      set layer [expr { [[$via getBottomLayer] getName] == [$layer getName] ? [$via getTopLayer] : [$via getBottomLayer] }]
    } elseif { $op == $::odb::dbWireDecoder_RECT } {
      set id [$decoder getJunctionId]
      lassign [lmap i {0 1 2 3} { $wire getData [expr { $id + $i }] }] dx0 dy0 dx1 dy1
      lappend shapes [list box $layer [expr { $x + $dx0 }] [expr { $y + $dy0 }] [expr { $x + $dx1 }] [expr { $y + $dy1 }]]
    }
  }
  return $shapes
}

# Rectangles of a wire on one layer, via boxes included.
proc eco_wire_boxes { wire layer_name } {
  set boxes {}
  foreach shape [eco_wire_shapes $wire] {
    if { [lindex $shape 0] == "via" } {
      lassign $shape - via x y
      foreach box [$via getBoxes] {
        if { [[$box getTechLayer] getName] == $layer_name } {
          lappend boxes [list [expr { [$box xMin] + $x }] [expr { [$box yMin] + $y }] \
            [expr { [$box xMax] + $x }] [expr { [$box yMax] + $y }]]
        }
      }
    } elseif { [[lindex $shape 1] getName] == $layer_name } {
      lappend boxes [lrange $shape 2 5]
    }
  }
  return $boxes
}
