set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# SLICE REGISTERS
# Each word is one row of bit columns, least significant bit at the west,
# and keeps its row when synthesis has removed constant bits. The window and
# accumulate words are 24 bits wide. The replica holds one 13-bit word of
# Booth digits for each tap, in the first columns, at the slice's west end.
# Instance names carry escaped brackets, which are dropped for matching. A
# register of one group, such as the 24-bit left column at 5 taps, keeps
# the plain q[n] names.
set flop_bits [dict create]
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if { [regexp {^(.*)\.(?:gen_group\[\d+\]\.group_q|q)\[(\d+)\]} $name -> register bit] } {
    dict lappend flop_bits $register [list $bit $inst]
  }
}

# With 5 taps the left window column holds only its middle row.
set left_register gen_left_full.u_left
if { ![dict exists $flop_bits u_window_f0.$left_register] } {
  set left_register gen_left_middle.u_left
}
set slice_registers [list \
  replica u_slice_F.u_stage15 \
  main    {u_window_F.gen_delay\[12\].u_stage} \
  main    {u_window_F.gen_delay\[13\].u_stage} \
  main    {u_window_F.gen_delay\[14\].u_stage} \
  main    u_window_F.u_right \
  main    u_window_F.u_center \
  main    u_window_F.$left_register \
  main    u_slice_F.u_stage16 \
  main    u_slice_F.u_stage17 \
  main    u_slice_F.u_stage18]
set main_columns 24
set replica_columns 13

# ROWS AND OCCUPANCY
# Rows are keyed by their y. Cells already placed (taps) are obstacles.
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
  if { [$inst isPlaced] && ![[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# Nearest free site to x in the row at y, or an empty string
proc free_x { rows taken y x width site } {
  if { ![dict exists $rows $y] } {
    return ""
  }
  set used [expr { [dict exists $taken $y] ? [dict get $taken $y] : {} }]
  for { set step 0 } { $step < 2000 } { incr step } {
    foreach candidate [list [expr { $x + $step * $site }] [expr { $x - $step * $site }]] {
      set fits 0
      foreach segment [dict get $rows $y] {
        lassign $segment x0 x1
        if { $candidate >= $x0 && $candidate + $width <= $x1 && ($candidate - $x0) % $site == 0 } {
          set fits 1
        }
      }
      if { !$fits } {
        continue
      }
      set clear 1
      foreach interval $used {
        lassign $interval u0 u1
        if { $candidate < $u1 && $candidate + $width > $u0 } {
          set clear 0
          break
        }
      }
      if { $clear } {
        return $candidate
      }
    }
  }
  return ""
}

proc row_orient { rows y } {
  return [lindex [lindex [dict get $rows $y] 0] 2]
}

# GEOMETRY
# The slices start east of the last macro's pin-escape channel. The f0
# slice is centered in the north half, the f1 slice in the south half.
set macro_east [$core xMin]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set macro_east [expr { max($macro_east, [[$inst getBBox] xMax]) }]
  }
}
set channel [expr { round(10.0 * $dbu) }]
set flop_width [[[ord::get_db] findMaster SDFHx1_ASAP7_75t_$::env(PRIMARY_VT_TAG)] getWidth]
set gap [expr { 5 * $site_width }]
set west_x [expr { $macro_east + $channel + 4 * $site_width }]
set columns [expr { $replica_columns + $main_columns }]
set pitch [expr { $flop_width + $gap }]
if { $west_x + $columns * $pitch + $gap > [$core xMax] } {
  set pitch $flop_width
}
if { $west_x + $columns * $pitch + $gap > [$core xMax] } {
  utl::error FLW 940 "The slice columns do not fit east of the macros."
}
set west_x [expr { [$core xMin] + (($west_x - [$core xMin]) / $site_width) * $site_width }]
set main_x [expr { $west_x + $replica_columns * $pitch + $gap }]
set core_height [expr { [$core yMax] - [$core yMin] }]

set sites [open $::env(RESULTS_DIR)/slice_sites.txt w]
foreach slice {f0 f1} {
  set words 0
  foreach {kind pattern} $slice_registers {
    set register [string map [list F $slice \\ {}] $pattern]
    if { ![dict exists $flop_bits $register] } {
      utl::error FLW 941 "Slice register $register not found."
    }
    set top_bit [lindex [lsort -integer -index 0 [dict get $flop_bits $register]] end 0]
    if { $kind == "main" } {
      incr words [expr { $top_bit / $main_columns + 1 }]
    }
  }

  # Words sit on every other row, leaving a row between them for logic.
  set span [expr { 2 * $words * $row_height }]
  if { $slice == "f0" } {
    set centre [expr { [$core yMin] + 3 * $core_height / 4 }]
    set direction 1
    set first_y [expr { $centre - $span / 2 }]
  } else {
    set centre [expr { [$core yMin] + $core_height / 4 }]
    set direction -1
    set first_y [expr { $centre + $span / 2 }]
  }
  set first_y [expr { [$core yMin] + (($first_y - [$core yMin]) / $row_height) * $row_height }]

  set word 0
  set gate_loads [dict create]
  foreach {kind pattern} $slice_registers {
    set register [string map [list F $slice \\ {}] $pattern]
    set flops [lsort -integer -index 0 [dict get $flop_bits $register]]
    set width [expr { $kind == "replica" ? $replica_columns : $main_columns }]
    foreach pair $flops {
      lassign $pair bit inst
      if { $kind == "replica" } {
        set row_index [expr { $bit / $width }]
        set x [expr { $west_x + ($bit % $width) * $pitch }]
      } else {
        set row_index [expr { $word + $bit / $width }]
        set x [expr { $main_x + ($bit % $width) * $pitch }]
      }
      set y [expr { $first_y + $direction * 2 * $row_index * $row_height }]
      set width_dbu [[$inst getMaster] getWidth]
      set x [free_x $rows $taken $y $x $width_dbu $site_width]
      if { $x == "" } {
        utl::error FLW 942 "No free site for [$inst getName]."
      }
      $inst setOrient [row_orient $rows $y]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      dict lappend taken $y [list $x [expr { $x + $width_dbu }]]
      puts $sites "[$inst getName] $x $y"

      set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
      if { $driver != "NULL" } {
        dict lappend gate_loads [[$driver getInst] getName] [list $x $y]
      }
    }
    if { $kind == "main" } {
      incr word [expr { [lindex $flops end 0] / $main_columns + 1 }]
    }
  }

  # CLOCK GATES
  # Each gate goes in the logic row next to the middle of its flops.
  dict for {gate_name points} $gate_loads {
    set gate [$block findInst $gate_name]
    if { ![string match ICG* [[$gate getMaster] getName]] } {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach point $points {
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
    }
    set x [expr { $sum_x / [llength $points] }]
    set word_index [expr { round(double($sum_y / [llength $points] - $first_y) / (2 * $direction * $row_height)) }]
    set y [expr { $first_y + $direction * (2 * $word_index + 1) * $row_height }]
    set width_dbu [[$gate getMaster] getWidth]
    set x [expr { [$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width }]
    set x [free_x $rows $taken $y $x $width_dbu $site_width]
    if { $x == "" } {
      utl::error FLW 943 "No free site for $gate_name."
    }
    $gate setOrient [row_orient $rows $y]
    $gate setLocation $x $y
    $gate setPlacementStatus FIRM
    dict lappend taken $y [list $x [expr { $x + $width_dbu }]]
    puts $sites "$gate_name $x $y"
  }
  utl::info FLW 944 "Slice $slice: $words words and [dict size $gate_loads] clock gates placed"
}
close $sites
