# CHECK OF A HELD ROUTE ROUND
# Reads the round's 6_1_fill.odb (flow/eco_splice.tcl) and judges the new
# wiring with the router's own check. Inputs: ECO_ROUTED_NETS (this round's
# nets), ECO_NEW_NETS (every net with new wiring so far), ECO_WIRES (this
# round's wiring, for the box). Outputs: ECO_CHECK, ECO_CHECK_REROUTE,
# ECO_CHECK_RELEASE, ECO_CHECK_BLOCKAGES.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_wires.tcl]
load_design 6_1_fill.odb 6_0_base.sdc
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

# CHECK
# The router's own check (drt::check_drc), with every net regular, over the
# box of this round's routed wiring, after the splice's patches, in a
# session of its own (the check keeps the design that it read first). Markers between held
# nets alone were in release 1.2 already and are only counted. A marker on a
# net with new wiring (touched, or released earlier) sends that net to the
# next round (ECO_CHECK_REROUTE), and releases the held signal net that it
# meets (ECO_CHECK_RELEASE, with the marker as its reason), so that the
# router sees both as regular nets. A clock or supply net is never released:
# a marker against one gives a routing blockage in ECO_CHECK_BLOCKAGES
# instead. Where a corner of the marker's box is a corner of the held net's
# shape (corner spacing), the blockage is a 3 nm square just outside that
# corner, so that the router, which keeps its minimum spacing (18 nm) from a
# blockage, keeps the corner spacing (20 nm) from the held corner; otherwise
# it is the marker's box. The check runs after the database is written, so
# that its markers stay out of it.
drt::check_drc -box $check_box -output_file $::env(ECO_CHECK) -marker_name eco_check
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
