# HELD ROUTE OF THE METAL REVISION
# A scratch session from the patched DEF (flow/metal_eco.tcl, ECO_STOP=
# patched): the rewired release 1.2 database with the wires of the touched
# nets removed; in a later round, the DEF of the last round's splice. Every
# net not listed in ECO_ROUTED_NETS keeps its wiring as special wires, so
# that the router treats them as fixed shapes: it routes only the listed
# nets (the touched nets; in a later round, the nets of the check's markers
# and the held nets that they released), from a global route of those alone. Their wiring is
# written out opcode by opcode for flow/eco_splice.tcl, which puts it into
# the patched database. Nothing of this session is kept but its reports.
#
# Inputs (environment): ECO_PATCHED_DEF, ECO_ROUTED_NETS (net, tab, reason:
# the touched nets, and the held nets released by the check after an
# earlier round's splice),
# ECO_USED_SPARES (eco/used_spares.tsv's form), ECO_SPARE_EXCLUDE;
# ECO_HELD_STOP=screen ends the session after the screen. Outputs: ECO_SCREEN (one
# line a used spare), ECO_WIRES, ECO_DRC and ECO_ROUTE_SUMMARY.
source $::env(SCRIPTS_DIR)/util.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_PATCHED_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

proc read_table { path } {
  set rows {}
  set handle [open $path r]
  while { [gets $handle line] >= 0 } {
    if { [string index $line 0] == "#" || [string trim $line] == "" } {
      continue
    }
    lappend rows [split $line "\t"]
  }
  close $handle
  return $rows
}

set routed [dict create]
foreach row [read_table $::env(ECO_ROUTED_NETS)] {
  lassign $row name reason
  set net [$block findNet $name]
  if { $net == "NULL" } {
    utl::error FLW 1001 "Net $name to be routed is not in the patched DEF."
  }
  if { [$net getSigType] in {POWER GROUND CLOCK} || [string match *_clk* $name] } {
    utl::error FLW 1002 "Net $name is a clock or supply net, which the revision never routes."
  }
  if { [$net getWire] != "NULL" } {
    # In a later round: a held net released by the check, or a net that the
    # check found on a marker, routed again.
    odb::dbWire_destroy [$net getWire]
  }
  dict set routed $name $reason
}

# ROUTING BLOCKAGES
# The router does not judge the corner spacing of its wires against the
# held (special) shapes, which the check after the splice does with every
# net regular. Each marker of that check on a routed net becomes a routing
# blockage on the marker's box and layer for the next round (ECO_BLOCKAGES:
# layer, box in database units, reason), so that the new wire keeps its
# spacing from the held corner.
set blockages 0
if { [env_var_exists_and_non_empty ECO_BLOCKAGES] && [file exists $::env(ECO_BLOCKAGES)] } {
  foreach row [read_table $::env(ECO_BLOCKAGES)] {
    lassign $row layer x0 y0 x1 y1
    odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1
    incr blockages
  }
}
utl::info FLW 1014 "$blockages routing blockages from the checks of earlier rounds"

set used_spares [lmap row [read_table $::env(ECO_USED_SPARES)] { lindex $row 0 }]
set excluded_spares [lmap row [read_table $::env(ECO_SPARE_EXCLUDE)] { lindex $row 0 }]

# NEIGHBOURHOOD OF THE USED SPARES
# Held shapes on M1, V1 and M2 near a used spare are kept for the screen.
set grid [expr { 2 * $dbu }]
set near [dict create]
foreach name [concat $used_spares $excluded_spares] {
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 1004 "Used spare $name is not in the patched DEF."
  }
  set box [$inst getBBox]
  for { set gx [expr { ([$box xMin] - $dbu) / $grid }] } { $gx <= ([$box xMax] + $dbu) / $grid } { incr gx } {
    for { set gy [expr { ([$box yMin] - $dbu) / $grid }] } { $gy <= ([$box yMax] + $dbu) / $grid } { incr gy } {
      dict set near "$gx,$gy" {}
    }
  }
}
set screen_layers {M1 V1 M2}

proc keep_near { layer net x0 y0 x1 y1 } {
  if { $layer ni $::screen_layers } {
    return
  }
  for { set gx [expr { $x0 / $::grid }] } { $gx <= $x1 / $::grid } { incr gx } {
    for { set gy [expr { $y0 / $::grid }] } { $gy <= $y1 / $::grid } { incr gy } {
      if { [dict exists $::near "$gx,$gy"] } {
        dict lappend ::near "$gx,$gy" [list $layer $net $x0 $y0 $x1 $y1]
      }
    }
  }
}

# HELD NETS
# Each net that is not routed becomes special, with its wiring copied shape
# by shape into special wires: segments and patches as rectangles, vias at
# their points. Supply nets are special already. The shapes are read first
# and written after (flow/eco_wires.tcl).
source [file join [file dirname [info script]] eco_wires.tcl]

set held 0
set held_clock 0
set shape_count 0
set copies {}
foreach net [$block getNets] {
  set name [$net getName]
  if { [dict exists $routed $name] || [$net isSpecial] } {
    continue
  }
  set wire [$net getWire]
  set shapes [expr { $wire == "NULL" ? {} : [eco_wire_shapes $wire] }]
  lappend copies $net $wire $shapes
}
foreach {net wire shapes} $copies {
  set name [$net getName]
  if { $wire != "NULL" } {
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
      if { [lindex $shape 0] == "via" } {
        lassign $shape - via x y
        odb::dbSBox_create $swire $via $x $y NONE
        foreach box [$via getBoxes] {
          keep_near [[$box getTechLayer] getName] $name \
            [expr { [$box xMin] + $x }] [expr { [$box yMin] + $y }] \
            [expr { [$box xMax] + $x }] [expr { [$box yMax] + $y }]
        }
      } else {
        lassign $shape - layer x0 y0 x1 y1
        odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 NONE
        keep_near [$layer getName] $name $x0 $y0 $x1 $y1
      }
      incr shape_count
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
  if { [$net getSigType] == "CLOCK" || [string match *_clk* $name] } {
    incr held_clock
  }
}
unset copies
utl::info FLW 1005 "$held nets held as special wires ($shape_count shapes), $held_clock of them clock nets; [dict size $routed] nets to route"

source $::env(FASTROUTE_TCL)
set access_args {}
append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1

# PIN ACCESS SCREEN
# The router's pin-access step gives each pin of a used spare on a routed
# net one preferred access point. Since the router can also reach a pin
# elsewhere, each pin is screened at every place where an M1-M2 via could
# land on it: the M2 tracks across each of its M1 shapes, at the shape's
# centre line (narrow shapes) or every 36 nm along it (wide ones). A place
# is clear when no held shape of another net comes closer than the layer's
# minimum spacing to the via's boxes on M1, V1 and M2. A pin is reachable
# when one place is clear. Pins on held nets keep their wires and are not
# screened.
pin_access {*}$access_args
set via12 [$tech findVia VIA12]
set m1 [$tech findLayer M1]
set m2_tracks [[$block findTrackGrid [$tech findLayer M2]] getGridY]
set spacing [dict create]
foreach layer $screen_layers {
  dict set spacing $layer [[$tech findLayer $layer] getSpacing]
}

proc ap_clear { own x y } {
  foreach box [$::via12 getBoxes] {
    set layer [[$box getTechLayer] getName]
    set s [dict get $::spacing $layer]
    set x0 [expr { [$box xMin] + $x - $s }]
    set y0 [expr { [$box yMin] + $y - $s }]
    set x1 [expr { [$box xMax] + $x + $s }]
    set y1 [expr { [$box yMax] + $y + $s }]
    set key "[expr { $x / $::grid }],[expr { $y / $::grid }]"
    foreach {dx dy} {0 0 -1 0 1 0 0 -1 0 1 -1 -1 1 1 -1 1 1 -1} {
      set cell "[expr { $x / $::grid + $dx }],[expr { $y / $::grid + $dy }]"
      if { ![dict exists $::near $cell] } {
        continue
      }
      foreach held [dict get $::near $cell] {
        lassign $held hl hn hx0 hy0 hx1 hy1
        if { $hl == $layer && $hn != $own && $hx0 < $x1 && $hx1 > $x0 && $hy0 < $y1 && $hy1 > $y0 } {
          return "$hn on $layer"
        }
      }
    }
  }
  return ""
}

set screen [open $::env(ECO_SCREEN) w]
puts $screen "# spare, used or excluded, pins (a used spare's on routed nets, an excluded one's all): name=router's preferred access points/via places/clear places, verdict; written by flow/eco_held_route.tcl"
set unreachable 0
set excluded_reachable 0
foreach name [concat $used_spares $excluded_spares] {
  set role [expr { $name in $used_spares ? "used" : "excluded" }]
  set inst [$block findInst $name]
  lassign [$inst getLocation] origin_x origin_y
  set orient [$inst getOrient]
  if { $orient ni {R0 MX} } {
    utl::error FLW 1011 "$name is placed $orient, which the screen does not take."
  }
  set height [[$inst getMaster] getHeight]
  set fields {}
  set verdict reachable
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
      continue
    }
    if { $role == "used" && ([$iterm getNet] == "NULL" || ![dict exists $routed [[$iterm getNet] getName]]) } {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set own [expr { [$iterm getNet] == "NULL" ? "" : [[$iterm getNet] getName] }]
    set preferred [llength [$iterm getPrefAccessPoints]]
    set places {}
    set ibox [$iterm getBBox]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if { [$box getTechLayer] != $m1 } {
          continue
        }
        # Master to placed coordinates; rows are R0 or MX here.
        set x0 [expr { $origin_x + [$box xMin] }]
        set x1 [expr { $origin_x + [$box xMax] }]
        if { $orient == "MX" } {
          set y0 [expr { $origin_y + $height - [$box yMax] }]
          set y1 [expr { $origin_y + $height - [$box yMin] }]
        } else {
          set y0 [expr { $origin_y + [$box yMin] }]
          set y1 [expr { $origin_y + [$box yMax] }]
        }
        if { $x0 < [$ibox xMin] || $x1 > [$ibox xMax] || $y0 < [$ibox yMin] || $y1 > [$ibox yMax] } {
          utl::error FLW 1012 "A shape of $name/$pin lies outside the pin's box."
        }
        if { $x1 - $x0 <= 36 } {
          set xs [list [expr { ($x0 + $x1) / 2 }]]
        } else {
          set xs {}
          for { set x [expr { $x0 + 9 }] } { $x <= $x1 - 9 } { incr x 36 } {
            lappend xs $x
          }
        }
        foreach y $m2_tracks {
          if { $y >= $y0 && $y <= $y1 } {
            foreach x $xs {
              lappend places [list $x $y]
            }
          }
        }
      }
    }
    set clear 0
    set blockers {}
    foreach place $places {
      set blocker [ap_clear $own {*}$place]
      if { $blocker == "" } {
        incr clear
      } else {
        lappend blockers $blocker
      }
    }
    lappend fields "$pin=$preferred/[llength $places]/$clear"
    if { $clear == 0 } {
      set verdict "unreachable $pin[expr { [llength $blockers] > 0 ? " ([lindex $blockers 0])" : "" }]"
    }
  }
  if { $role == "used" && $verdict != "reachable" } {
    incr unreachable
  }
  if { $role == "excluded" && $verdict == "reachable" } {
    incr excluded_reachable
  }
  puts $screen [join [list $name $role [join $fields " "] $verdict] "\t"]
}
close $screen
utl::info FLW 1006 "pin access screen: [llength $used_spares] used spares, $unreachable with a pin that cannot be reached; [llength $excluded_spares] excluded spares, $excluded_reachable reachable"
if { $unreachable > 0 } {
  utl::error FLW 1007 "$unreachable used spares have a pin without a clear via place; see $::env(ECO_SCREEN)."
}
if { [env_var_equals ECO_HELD_STOP screen] } {
  exit
}

# ROUTE
global_route -verbose -congestion_report_file $::env(ECO_DRC).congestion.rpt
set route_args [list -output_drc $::env(ECO_DRC) -verbose 1]
append route_args " " $access_args
detailed_route {*}$route_args

set markers 0
set handle [open $::env(ECO_DRC) r]
while { [gets $handle line] >= 0 } {
  if { [regexp {violation type: (\S+)} $line] } {
    incr markers
  }
}
close $handle

# WIRING OF THE ROUTED NETS
# One opcode a line, in the encoder's order: path, junction, short, point,
# via, rect, iterm, bterm, rule. Junction numbers are the decoder's, which
# eco_splice.tcl maps to its own.
set wires [open $::env(ECO_WIRES) w]
set decoder $::eco_decoder
set unrouted {}
dict for {name reason} $routed {
  set net [$block findNet $name]
  set wire [$net getWire]
  if { $wire == "NULL" } {
    if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
      lappend unrouted $name
    }
    continue
  }
  puts $wires "net\t$name"
  $decoder begin $wire
  while { 1 } {
    set op [$decoder next]
    if { $op == $::odb::dbWireDecoder_END_DECODE } {
      break
    }
    set jid [$decoder getJunctionId]
    if { $op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT] } {
      set rule -
      if { [$decoder peek] == $::odb::dbWireDecoder_RULE } {
        $decoder next
        set rule [[[$decoder getRule] getNonDefaultRule] getName]
      }
    }
    switch -- $op \
      $::odb::dbWireDecoder_PATH {
        puts $wires "path\t[[$decoder getLayer] getName]\t[$decoder getWireType]\t$rule"
      } $::odb::dbWireDecoder_JUNCTION {
        puts $wires "junction\t[$decoder getJunctionValue]\t[$decoder getWireType]\t$rule"
      } $::odb::dbWireDecoder_SHORT {
        puts $wires "short\t[$decoder getJunctionValue]\t[$decoder getWireType]\t$rule"
      } $::odb::dbWireDecoder_POINT {
        puts $wires "point\t$jid\t[join [$decoder getPoint] "\t"]"
      } $::odb::dbWireDecoder_POINT_EXT {
        puts $wires "point_ext\t$jid\t[join [$decoder getPoint_ext] "\t"]"
      } $::odb::dbWireDecoder_TECH_VIA {
        puts $wires "tech_via\t$jid\t[[$decoder getTechVia] getName]"
      } $::odb::dbWireDecoder_VIA {
        puts $wires "via\t$jid\t[[$decoder getVia] getName]"
      } $::odb::dbWireDecoder_RECT {
        # Offsets from the last point, as in wire_rects.
        puts $wires "rect\t$jid\t[join [lmap i {0 1 2 3} { $wire getData [expr { $jid + $i }] }] "\t"]"
      } $::odb::dbWireDecoder_ITERM {
        set iterm [$decoder getITerm]
        puts $wires "iterm\t[[$iterm getInst] getName]\t[[$iterm getMTerm] getName]"
      } $::odb::dbWireDecoder_BTERM {
        puts $wires "bterm\t[[$decoder getBTerm] getName]"
      } default {
        utl::error FLW 1008 "Opcode $op in the wire of $name is not written."
      }
  }
  puts $wires "end"
}
close $wires

set summary [open $::env(ECO_ROUTE_SUMMARY) w]
puts $summary "held nets\t$held"
puts $summary "held clock nets\t$held_clock"
puts $summary "held shapes\t$shape_count"
puts $summary "routed nets\t[dict size $routed]"
puts $summary "unrouted nets\t[llength $unrouted]"
puts $summary "markers\t$markers"
close $summary
utl::info FLW 1009 "[dict size $routed] nets routed, [llength $unrouted] left unrouted, $markers markers"
if { [llength $unrouted] > 0 } {
  utl::error FLW 1010 "Nets left unrouted: [join $unrouted { }]"
}
if { $markers > 0 } {
  utl::error FLW 1013 "The held route ends with $markers markers; see $::env(ECO_DRC)."
}
