# SPLICE OF THE HELD ROUTE
# Puts the wiring that flow/eco_held_route.tcl routed into the patched
# database (ECO_INPUT_ODB: in the first round 6_0_patched.odb, the rewired
# release 1.2 database without the touched nets' wires; later, the last
# round's result), opcode by opcode through the wire encoder. Every other
# net keeps its wiring. The result is the revision's 6_1_fill.odb, with its
# DEF for the next round's scratch session (6_0_round_out.def): no cell is
# added, moved or removed, and the fill stays.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_wires.tcl]
load_design $::env(ECO_INPUT_ODB) 6_0_base.sdc
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set routed [dict create]
set handle [open $::env(ECO_ROUTED_NETS) r]
while { [gets $handle line] >= 0 } {
  if { [string index $line 0] != "#" && [string trim $line] != "" } {
    dict set routed {*}[lrange [split $line "\t"] 0 1]
  }
}
close $handle

proc layer { name } {
  set layer [$::tech findLayer $name]
  if { $layer == "NULL" } {
    utl::error FLW 1020 "No layer $name."
  }
  return $layer
}

proc new_path { encoder layer type rule } {
  if { $rule == "-" } {
    $encoder newPath $layer $type
  } else {
    set ndr [$::block findNonDefaultRule $rule]
    if { $ndr == "NULL" } {
      set ndr [$::tech findNonDefaultRule $rule]
    }
    if { $ndr == "NULL" } {
      utl::error FLW 1021 "No non-default rule $rule."
    }
    $encoder newPath $layer $type [$ndr getLayerRule $layer]
  }
}

set encoder [odb::dbWireEncoder]
set spliced [dict create]
set net NULL
set handle [open $::env(ECO_WIRES) r]
while { [gets $handle line] >= 0 } {
  set fields [split $line "\t"]
  set op [lindex $fields 0]
  if { $op != "net" && $net == "NULL" } {
    utl::error FLW 1022 "Wire line outside a net: $line"
  }
  switch -- $op {
    net {
      set name [lindex $fields 1]
      set net [$block findNet $name]
      if { $net == "NULL" || ![dict exists $routed $name] } {
        utl::error FLW 1023 "Net $name is not a routed net of the patched database."
      }
      if { [dict exists $spliced $name] } {
        utl::error FLW 1024 "Net $name has two wirings in the wire file."
      }
      if { [$net getWire] != "NULL" } {
        # A net routed again in a later round: its last wiring gives way.
        odb::dbWire_destroy [$net getWire]
      }
      $encoder begin [odb::dbWire_create $net]
      set junctions [dict create]
    }
    path {
      lassign $fields - layer type rule
      new_path $encoder [layer $layer] $type $rule
    }
    junction {
      lassign $fields - old type rule
      if { ![dict exists $junctions $old] } {
        utl::error FLW 1025 "Junction $old of [$net getName] is not yet written."
      }
      if { $rule != "-" } {
        utl::error FLW 1026 "Junction with a rule on [$net getName] is not written."
      }
      $encoder newPath [dict get $junctions $old] $type
    }
    point {
      lassign $fields - old x y
      dict set junctions $old [$encoder addPoint $x $y]
    }
    point_ext {
      lassign $fields - old x y ext
      dict set junctions $old [$encoder addPoint $x $y $ext]
    }
    tech_via {
      lassign $fields - old via_name
      set via [$tech findVia $via_name]
      if { $via == "NULL" } {
        utl::error FLW 1027 "No technology via $via_name."
      }
      dict set junctions $old [$encoder addTechVia $via]
    }
    via {
      lassign $fields - old via_name
      set via [$block findVia $via_name]
      if { $via == "NULL" } {
        utl::error FLW 1028 "No block via $via_name in the patched database."
      }
      dict set junctions $old [$encoder addVia $via]
    }
    rect {
      lassign $fields - old dx0 dy0 dx1 dy1
      $encoder addRect $dx0 $dy0 $dx1 $dy1
    }
    iterm {
      lassign $fields - inst_name pin
      set inst [$block findInst $inst_name]
      set iterm [expr { $inst == "NULL" ? "NULL" : [$inst findITerm $pin] }]
      if { $iterm == "NULL" || [$iterm getNet] != $net } {
        utl::error FLW 1029 "$inst_name/$pin is not a pin of [$net getName]."
      }
      $encoder addITerm $iterm
    }
    bterm {
      set bterm [$block findBTerm [lindex $fields 1]]
      if { $bterm == "NULL" || [$bterm getNet] != $net } {
        utl::error FLW 1030 "Port [lindex $fields 1] is not on [$net getName]."
      }
      $encoder addBTerm $bterm
    }
    end {
      $encoder end
      dict set spliced [$net getName] 1
      set net NULL
    }
    default {
      utl::error FLW 1031 "Unreadable wire line: $line"
    }
  }
}
close $handle
if { $net != "NULL" } {
  utl::error FLW 1032 "The wire file ends inside [$net getName]."
}

# Every routed net with two or more pins has wiring now.
set missing {}
dict for {name -} $routed {
  set net [$block findNet $name]
  if { [$net getWire] == "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    lappend missing $name
  }
}
if { [llength $missing] > 0 } {
  utl::error FLW 1033 "Routed nets without wiring after the splice: [join $missing { }]"
}
utl::info FLW 1034 "[dict size $spliced] nets spliced into the patched database"

# Nets with new wiring so far: the touched nets and those released.
set new_nets [dict create]
set handle [open $::env(ECO_NEW_NETS) r]
while { [gets $handle line] >= 0 } {
  if { [string index $line 0] != "#" && [string trim $line] != "" } {
    dict set new_nets [lindex [split $line "\t"] 0] 1
  }
}
close $handle
dict for {name reason} $routed {
  dict set new_nets $name 1
}

# Box of this round's routed wiring, which the checks below cover.
set box_x0 ""
set handle [open $::env(ECO_WIRES) r]
while { [gets $handle line] >= 0 } {
  set fields [split $line "\t"]
  if { [lindex $fields 0] in {point point_ext} } {
    lassign [lrange $fields 2 3] x y
    if { $box_x0 == "" } {
      lassign [list $x $y $x $y] box_x0 box_y0 box_x1 box_y1
    }
    set box_x0 [expr { min($box_x0, $x) }]
    set box_y0 [expr { min($box_y0, $y) }]
    set box_x1 [expr { max($box_x1, $x) }]
    set box_y1 [expr { max($box_y1, $y) }]
  }
}
close $handle
if { $box_x0 == "" } {
  utl::error FLW 1035 "No routed wiring to check."
}
set check_box [list $box_x0 $box_y0 $box_x1 $box_y1]
set dbu [$block getDbUnitsPerMicron]

# Markers of a drt::check_drc report: {type nets layer x0 y0 x1 y1}, box in
# database units.
proc read_markers { path } {
  set found {}
  set kind ""
  set nets {}
  set handle [open $path r]
  while { [gets $handle line] >= 0 } {
    if { [regexp {violation type: (.*)$} $line -> kind] } {
      set nets {}
    } elseif { [regexp {srcs:(.*)$} $line -> sources] } {
      set nets [lmap {- name} [regexp -all -inline {net:(\S+)} $sources] { set name }]
    } elseif { [regexp {bbox = \(\s*(\S+),\s*(\S+)\)\s*-\s*\(\s*(\S+),\s*(\S+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer] } {
      lappend found [list $kind $nets $layer {*}[lmap value [list $x0 $y0 $x1 $y1] { expr { round($value * $::dbu) } }]]
    }
  }
  close $handle
  return $found
}

# CORNER PATCHES
# The router does not judge corner spacing against the held special wires,
# so a new wire can end beside a held wire on the next track with their
# convex corners closer than the layer's corner spacing (ASAP7 M2 and M3:
# ends 3 to 8 nm apart on tracks 18 nm apart, against 20 nm). Where a corner
# of such a marker's box is a corner of a shape of the new net, that shape
# is extended past the other corner by 1 nm, as a patch (RECT) on the new
# net's wire: the two wires then run side by side at the layer's minimum
# spacing, which the corner rule does not judge. Patches are written to
# ECO_PATCHES. The router's check keeps the design that it read first, so
# one pass is made here, and flow/eco_check.tcl judges the result in a
# session of its own.
proc corner_patch { name layer mx0 my0 mx1 my1 } {
  set net [$::block findNet $name]
  if { [$net getWire] == "NULL" } {
    return ""
  }
  set spacing [[$::tech findLayer $layer] getSpacing]
  foreach box [eco_wire_boxes [$net getWire] $layer] {
    lassign $box bx0 by0 bx1 by1
    foreach {cx cy hx hy} [list $mx0 $my0 $mx1 $my1  $mx1 $my0 $mx0 $my1  $mx0 $my1 $mx1 $my0  $mx1 $my1 $mx0 $my0] {
      if { !(($cx == $bx0 || $cx == $bx1) && ($cy == $by0 || $cy == $by1)) } {
        continue
      }
      set gap_x [expr { abs($hx - $cx) }]
      set gap_y [expr { abs($hy - $cy) }]
      if { abs($gap_x - $spacing) >= abs($gap_y - $spacing) } {
        # Extend along x, over the shape's height, outward from the shape.
        set reach [expr { $hx > $cx ? $hx + 1 : $hx - 1 }]
        if { ($reach > $cx) != ($cx == $bx1) } {
          continue
        }
        return [list [expr { min($cx, $reach) }] $by0 [expr { max($cx, $reach) }] $by1]
      } else {
        set reach [expr { $hy > $cy ? $hy + 1 : $hy - 1 }]
        if { ($reach > $cy) != ($cy == $by1) } {
          continue
        }
        return [list $bx0 [expr { min($cy, $reach) }] $bx1 [expr { max($cy, $reach) }]]
      }
    }
  }
  return ""
}

set patches [open $::env(ECO_PATCHES) w]
puts $patches "# net, layer, patch box (database units), marker; written by flow/eco_splice.tcl"
set patch_count 0
drt::check_drc -box $check_box -output_file $::env(ECO_PATCHES).rpt -marker_name eco_patch
odb::dbMarkerCategory_destroy [$block findMarkerCategory eco_patch]
foreach marker [read_markers $::env(ECO_PATCHES).rpt] {
  lassign $marker kind nets layer mx0 my0 mx1 my1
  if { $kind != "Corner Spacing" } {
    continue
  }
  foreach name $nets {
    if { ![dict exists $new_nets $name] } {
      continue
    }
    set patch [corner_patch $name $layer $mx0 $my0 $mx1 $my1]
    if { $patch == "" } {
      continue
    }
    lassign $patch px0 py0 px1 py1
    $encoder append [[$block findNet $name] getWire]
    $encoder newPath [layer $layer] ROUTED
    $encoder addPoint $px0 $py0
    $encoder addRect 0 0 [expr { $px1 - $px0 }] [expr { $py1 - $py0 }]
    $encoder end
    puts $patches [join [list $name $layer $px0 $py0 $px1 $py1 "$kind with [join $nets { }]"] "\t"]
    incr patch_count
    break
  }
}
close $patches
utl::info FLW 1037 "$patch_count corner patches on new wiring"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_def $::env(RESULTS_DIR)/6_0_round_out.def
