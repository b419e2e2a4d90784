suppress_msg 1212

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(STAGE_NETLIST)
link_design $::env(DESIGN_NAME)
read_sdc $::env(STAGE_SDC)

# ENDPOINT GROUPS
# A group is the register instance that holds one stage of a unit, so the
# flops behind every clock gate of a dnr_pipe_reg fall together. The clock
# gate enables of a unit form one group, and the scan enables another.
proc group_of { pin } {
  if { [$pin is_top_level_port] } {
    regsub {\[\d+\]$} [get_full_name $pin] {} port
    return "port $port"
  }
  set instance [get_cells -of_objects $pin]
  set cell [get_full_name $instance]
  set master [get_property $instance ref_name]
  set port [get_property $pin lib_pin_name]

  if { [string match ICG* $master] } {
    if { $port == "SE" } {
      return "scan_en to clock gates"
    }
    regsub {\..*$} $cell {} unit
    return "$unit clock gates"
  }
  if { [string match fakeram* $master] } {
    return $cell
  }
  if { ![string match DFF* $master] && ![string match SDF* $master] } {
    return "$cell/$port"
  }

  regsub {\$.*$} $cell {} register
  if { ![regsub {\.gen_group\[\d+\]\.group_q(\[\d+\])?$} $register {} stage] &&
       ![regsub {\.q(\[\d+\])?$} $register {} stage] } {
    regsub {\[\d+\]$} $register {} stage
  }
  # The CORDIC stages are generated in pairs of micro-rotations.
  if { [regexp {\.gen_pair\[(\d+)\]\.u_stage$} $stage -> pair] } {
    append stage " (stage [expr { $pair + 3 }])"
  }
  return $stage
}

# WORST ENDPOINT PER GROUP
set slack_of [dict create]
set pin_of [dict create]
set count_of [dict create]
foreach pin [sta::endpoints] {
  set slack [get_property $pin slack_max]
  if { ![string is double -strict $slack] || $slack > 1e20 } {
    continue
  }
  set group [group_of $pin]
  dict incr count_of $group
  if { ![dict exists $slack_of $group] || $slack < [dict get $slack_of $group] } {
    dict set slack_of $group $slack
    dict set pin_of $group $pin
  }
}

# REPORT
# Logic is the data path of the worst path from the launching register's
# output (or the input port) to the endpoint, without clock-to-Q.
set rows {}
dict for {group slack} $slack_of {
  # An endpoint in more than one path group has a path end in each.
  set path {}
  foreach candidate [find_timing_paths -to [dict get $pin_of $group] -path_delay max] {
    if { $path == {} || [get_property $candidate slack] < [get_property $path slack] } {
      set path $candidate
    }
  }
  set points [get_property $path points]
  set start [get_property [lindex $points 0] arrival]
  set end [get_property [lindex $points end] arrival]
  set launch [get_full_name [get_property $path startpoint]]
  lappend rows [list $slack [expr { $end - $start }] [dict get $count_of $group] $group $launch]
}

set report [open $::env(STAGE_REPORT) w]
puts $report [format "%-58s %6s %8s %8s  %s" group endpoints slack logic "worst path from"]
foreach row [lsort -real -index 0 $rows] {
  lassign $row slack logic count group launch
  puts $report [format "%-58s %6d %8.1f %8.1f  %s" $group $count $slack $logic $launch]
}
close $report
