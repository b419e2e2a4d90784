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
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_def $::env(RESULTS_DIR)/6_0_round_out.def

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

# CHECK
# The router's own check (drt::check_drc), with every net regular, over the
# box of this round's routed wiring. Markers between held nets alone were
# in release 1.2 already and are only counted. A marker on a net with new
# wiring (touched, or released earlier) sends that net to the next round
# (ECO_CHECK_REROUTE), and releases the held signal net that it meets
# (ECO_CHECK_RELEASE, with the marker as its reason), so that the router
# sees both as regular nets. A clock or supply net is never released: a
# marker against one gives a routing blockage in ECO_CHECK_BLOCKAGES
# instead. Where a corner of the marker's box is a corner of the held net's
# shape (corner spacing), the blockage is a 3 nm square just outside that
# corner, so that the router, which keeps its minimum spacing (18 nm) from a
# blockage, keeps the corner spacing (20 nm) from the held corner; otherwise
# it is the marker's box. The check runs after the database is written, so
# that its markers stay out of it.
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
drt::check_drc -box [list $box_x0 $box_y0 $box_x1 $box_y1] -output_file $::env(ECO_CHECK) -marker_name eco_check
set dbu [$block getDbUnitsPerMicron]

proc blockage { layer x0 y0 x1 y1 nets } {
  foreach name $nets {
    if { [dict exists $::new_nets $name] } {
      continue
    }
    set net [$::block findNet $name]
    if { $net == "NULL" || [$net getWire] == "NULL" } {
      continue
    }
    foreach box [eco_wire_boxes [$net getWire] $layer] {
      lassign $box bx0 by0 bx1 by1
      foreach {cx cy} [list $x0 $y0 $x1 $y0 $x0 $y1 $x1 $y1] {
        if { ($cx == $bx0 || $cx == $bx1) && ($cy == $by0 || $cy == $by1) } {
          set sx [expr { $cx == $bx1 ? 1 : -1 }]
          set sy [expr { $cy == $by1 ? 1 : -1 }]
          return [list [expr { min($cx, $cx + 3 * $sx) }] [expr { min($cy, $cy + 3 * $sy) }] \
            [expr { max($cx, $cx + 3 * $sx) }] [expr { max($cy, $cy + 3 * $sy) }] "corner of $name"]
        }
      }
    }
  }
  return [list $x0 $y0 $x1 $y1 "marker box"]
}

proc clock_or_supply { net } {
  return [expr { [$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial]
                 || [string match *_clk* [$net getName]] }]
}

set blockages [open $::env(ECO_CHECK_BLOCKAGES) w]
puts $blockages "# layer, blockage box (database units), marker type, nets, blockage; written by flow/eco_splice.tcl"
set releases [open $::env(ECO_CHECK_RELEASE) w]
puts $releases "# held net released, reason; written by flow/eco_splice.tcl"
set reroutes [open $::env(ECO_CHECK_REROUTE) w]
puts $reroutes "# net with new wiring routed again, reason; written by flow/eco_splice.tcl"
set released [dict create]
set rerouted [dict create]
set on_new 0
set others 0
set kind ""
set nets {}
set handle [open $::env(ECO_CHECK) r]
while { [gets $handle line] >= 0 } {
  if { [regexp {violation type: (.*)$} $line -> kind] } {
    set nets {}
  } elseif { [regexp {srcs:(.*)$} $line -> sources] } {
    set nets [lmap {- name} [regexp -all -inline {net:(\S+)} $sources] { set name }]
  } elseif { [regexp {bbox = \(\s*(\S+),\s*(\S+)\)\s*-\s*\(\s*(\S+),\s*(\S+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer] } {
    set marked_new {}
    set held_nets {}
    foreach name $nets {
      if { [dict exists $new_nets $name] } {
        lappend marked_new $name
      } elseif { [$block findNet $name] != "NULL" } {
        lappend held_nets $name
      }
    }
    if { [llength $marked_new] == 0 } {
      incr others
      continue
    }
    incr on_new
    set reason "$kind with [join $nets { }] on $layer at ($x0 $y0)"
    foreach name $marked_new {
      if { ![dict exists $rerouted $name] } {
        dict set rerouted $name 1
        puts $reroutes "$name\t$reason"
      }
    }
    set blocked 0
    foreach name $held_nets {
      if { [clock_or_supply [$block findNet $name]] } {
        set blocked 1
      } elseif { ![dict exists $released $name] } {
        dict set released $name 1
        puts $releases "$name\t$reason"
      }
    }
    if { $blocked } {
      set box [lmap value [list $x0 $y0 $x1 $y1] { expr { round($value * $dbu) } }]
      lassign [blockage $layer {*}$box $held_nets] bx0 by0 bx1 by1 where
      puts $blockages [join [list $layer $bx0 $by0 $bx1 $by1 $kind [join $nets " "] $where] "\t"]
    }
  }
}
close $handle
close $blockages
close $releases
close $reroutes
utl::info FLW 1036 "check after the splice: $on_new markers on nets with new wiring ([dict size $rerouted] to route again, [dict size $released] held nets to release), $others between held nets alone"
