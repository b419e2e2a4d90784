set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

source $::env(POTOROO_FLOW_DIR)/clock_domain.tcl

# GROUP CONTENTS
# Placed west to east in one row. Groups of both domains hold the same
# cells, and differ only in the flip-flop's clock net.
set mix {
  tie   TIELOx1_ASAP7_75t_R
  flop  SDFHx1_ASAP7_75t_R
  inv0  INVx1_ASAP7_75t_L
  inv1  INVx1_ASAP7_75t_L
  nand0 NAND2x1_ASAP7_75t_L
  nand1 NAND2x1_ASAP7_75t_L
  nor0  NOR2x1_ASAP7_75t_L
  nor1  NOR2x1_ASAP7_75t_L
  aoi22 AOI22x1_ASAP7_75t_L
  oai22 OAI22x1_ASAP7_75t_L
  xor   XOR2x1_ASAP7_75t_L
  buf   BUFx4_ASAP7_75t_L
}
set group_width 0
foreach {kind master_name} $mix {
  set master [$db findMaster $master_name]
  if { $master == "NULL" } {
    utl::error FLW 975 "Spare master $master_name not found."
  }
  incr group_width [$master getWidth]
}

# ROWS AND OBSTACLES
# The rows are already cut around the macros and their halos. Taps, slice
# registers and their gates are held; the placed logic will be legalized
# around the spares.
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $rows]]
set row_height [expr { [lindex $row_ys 1] - [lindex $row_ys 0] }]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

set taken [dict create]
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] in {FIRM LOCKED COVER} && ![[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# Left edge of the free run in row y nearest to x that fits width, or ""
proc nearest_fit { rows taken y x width site } {
  set used [expr { [dict exists $taken $y] ? [lsort -integer -index 0 [dict get $taken $y]] : {} }]
  set best ""
  foreach segment [dict get $rows $y] {
    lassign $segment x0 x1
    set gaps {}
    set start $x0
    foreach interval $used {
      lassign $interval u0 u1
      if { $u1 <= $start || $u0 >= $x1 } {
        continue
      }
      lappend gaps [list $start $u0]
      set start [expr { max($start, $u1) }]
    }
    lappend gaps [list $start $x1]
    foreach gap $gaps {
      lassign $gap g0 g1
      set first [expr { $x0 + (($g0 - $x0 + $site - 1) / $site) * $site }]
      set last [expr { $x0 + (($g1 - $width - $x0) / $site) * $site }]
      if { $last < $first } {
        continue
      }
      set candidate [expr { $x0 + (($x - $x0) / $site) * $site }]
      set candidate [expr { min(max($candidate, $first), $last) }]
      if { $best == "" || abs($candidate - $x) < abs($best - $x) } {
        set best $candidate
      }
    }
  }
  return $best
}

# GRID
# Eight columns and six rows over the five-tap core: 20.52 x 18 um cells, so
# no point of a cell is more than 13.6 um from its centre. Nine columns on
# the nine-tap core give 19.68 x 19.44 um and 13.8 um. A centre that falls on a
# macro or its halo moves to the nearest free run beside it, which puts the
# groups of the macro columns into the west strip and the pin channels.
set columns $::env(SPARE_COLUMNS)
set grid_rows $::env(SPARE_ROWS)
set pitch_x [expr { double([$core dx]) / $columns }]
set pitch_y [expr { double([$core dy]) / $grid_rows }]
set search_rows 40

set groups {}
for { set grid_row 0 } { $grid_row < $grid_rows } { incr grid_row } {
  for { set column 0 } { $column < $columns } { incr column } {
    set centre_x [expr { [$core xMin] + ($column + 0.5) * $pitch_x }]
    set centre_y [expr { [$core yMin] + ($grid_row + 0.5) * $pitch_y }]
    set want_x [expr { round($centre_x - $group_width / 2.0) }]
    set want_row [expr { round(($centre_y - $row_height / 2.0 - [lindex $row_ys 0]) / $row_height) }]
    set best ""
    for { set offset -$search_rows } { $offset <= $search_rows } { incr offset } {
      set row_index [expr { $want_row + $offset }]
      if { $row_index < 0 || $row_index >= [llength $row_ys] } {
        continue
      }
      set y [lindex $row_ys $row_index]
      set x [nearest_fit $rows $taken $y $want_x $group_width $site_width]
      if { $x == "" } {
        continue
      }
      set distance [expr { hypot($x - $want_x, $offset * $row_height) }]
      if { $best == "" || $distance < [lindex $best 0] } {
        set best [list $distance $x $y]
      }
    }
    if { $best == "" } {
      utl::error FLW 976 "No free run for spare group at column $column, row $grid_row."
    }
    lassign $best distance x y
    dict lappend taken $y [list $x [expr { $x + $group_width }]]
    lappend groups [list $x $y]
  }
}

# DOMAINS
# A group takes a ring_clk flip-flop when most of the flip-flops nearest to
# it are ring_clk ones, which gives the ring-domain logic its own spares.
set votes [dict create]
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  lassign [$inst getLocation] fx fy
  set nearest 0
  set nearest_distance ""
  set index 0
  foreach group $groups {
    set distance [expr { hypot([lindex $group 0] - $fx, [lindex $group 1] - $fy) }]
    if { $nearest_distance == "" || $distance < $nearest_distance } {
      set nearest $index
      set nearest_distance $distance
    }
    incr index
  }
  dict incr votes "$nearest $port"
}

# GROUPS
# Combinational spares and the tie cell are dont_touch. The flip-flop is
# not, because the tree builder cannot connect a dont_touch clock pin; it is
# fixed (FIRM) like the rest, and its SI and SE are joined by the scan stitch.
set listing [open $::env(RESULTS_DIR)/spare_cells.txt w]
puts $listing "# group name master x y orient, written by flow/spares.tcl"
set clock_nets [dict create]
foreach port {core_clk ring_clk} {
  dict set clock_nets $port [[$block findBTerm $port] getNet]
}
set index 0
set ring_groups 0
set held {}
set held_nets {}
foreach group $groups {
  lassign $group x y
  set prefix [format "spare_g%02d" $index]
  set ring [expr { [dict exists $votes "$index ring_clk"] ? [dict get $votes "$index ring_clk"] : 0 }]
  set core_votes [expr { [dict exists $votes "$index core_clk"] ? [dict get $votes "$index core_clk"] : 0 }]
  set domain [expr { $ring > $core_votes ? "ring_clk" : "core_clk" }]
  if { $domain == "ring_clk" } {
    incr ring_groups
  }
  set orient [lindex [lindex [dict get $rows $y] 0] 2]
  set tie_net [odb::dbNet_create $block ${prefix}_tie_lo]
  foreach {kind master_name} $mix {
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master ${prefix}_$kind]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if { $kind == "tie" && $pin == "L" } {
        $iterm connect $tie_net
      } elseif { $kind == "flop" && $pin == "CLK" } {
        $iterm connect [dict get $clock_nets $domain]
      } elseif { [$iterm isInputSignal] && !($kind == "flop" && $pin in {SE SI}) } {
        $iterm connect $tie_net
      }
    }
    if { $kind != "flop" } {
      lappend held $inst
    }
    puts $listing "$index ${prefix}_$kind $master_name $x $y $orient"
    incr x [$master getWidth]
  }
  lappend held_nets $tie_net
  incr index
}
close $listing

# The supply pins are joined before dont_touch, which would refuse them.
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
foreach net $held_nets {
  $net setDoNotTouch 1
}
utl::info FLW 977 [format "%d spare groups placed, %d with a ring_clk flip-flop, %.2f um wide" \
  [llength $groups] $ring_groups [expr { double($group_width) / $dbu }]]
