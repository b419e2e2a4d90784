set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc scan_is_buffer { inst } {
  return [regexp {^(BUFx|HB)[0-9]} [[$inst getMaster] getName]]
}

proc scan_leaf { flop } {
  set net [[$flop findITerm CLK] getNet]
  if { $net == "NULL" } {
    return ""
  }
  return [$net getName]
}

proc scan_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc scan_distance { from to } {
  lassign $from from_x from_y
  lassign $to to_x to_y
  return [expr { abs($from_x - $to_x) + abs($from_y - $to_y) }]
}

# Walks back from the scan_out buffer to the scan_in buffer and returns both
# buffers, the flops in shift order and the buffers passed on the way.
proc scan_trace { chain } {
  set block [ord::get_db_block]
  set head [$block findInst "scan_in_${chain}_port_buffer"]
  set tail [$block findInst "scan_out_${chain}_port_buffer"]
  if { $head == "NULL" || $tail == "NULL" } {
    utl::error FLW 933 "Chain $chain has no scan_in or scan_out port buffer."
  }
  set head_net [[$head findITerm Y] getNet]
  set net [[$tail findITerm A] getNet]
  set flops {}
  set buffers {}
  set seen [dict create]
  while { $net ne $head_net } {
    if { $net == "NULL" } {
      utl::error FLW 934 "Chain $chain is open: a scan pin has no net."
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      utl::error FLW 934 "Chain $chain is open: [$net getName] has no driver."
    }
    set inst [$driver getInst]
    if { [string match scan_in_*_port_buffer [$inst getName]] } {
      utl::error FLW 934 "Chain $chain runs into [$inst getName]."
    }
    if { [dict exists $seen [$inst getName]] } {
      utl::error FLW 934 "Chain $chain passes [$inst getName] twice."
    }
    dict set seen [$inst getName] 1
    if { [string match SDFH* [[$inst getMaster] getName]] && [[$driver getMTerm] getName] == "QN" } {
      lappend flops $inst
      set net [[$inst findITerm SI] getNet]
    } elseif { [scan_is_buffer $inst] } {
      lappend buffers $inst
      set net [[$inst findITerm A] getNet]
    } else {
      utl::error FLW 934 "Chain $chain runs through [$inst getName] ([[$inst getMaster] getName])."
    }
  }
  return [list $head $tail [lreverse $flops] $buffers]
}

# A synchronizer pair is one item, entered at its first stage.
proc scan_items { chain flops } {
  set items {}
  for { set index 0 } { $index < [llength $flops] } { incr index } {
    set flop [lindex $flops $index]
    set name [$flop getName]
    set cut [string first first_stage $name]
    if { $cut < 0 } {
      lappend items [list $flop]
      continue
    }
    set prefix [string range $name 0 [expr { $cut - 1 }]]
    set second [lindex $flops [expr { $index + 1 }]]
    if { $second == "" || [string first $prefix [$second getName]] != 0
         || [string first first_stage [$second getName]] >= 0 } {
      utl::error FLW 935 "Chain $chain: $name is not followed by its own second stage."
    }
    lappend items [list $flop $second]
    incr index
  }
  return $items
}

proc scan_walk { items position } {
  set order {}
  while { [llength $items] } {
    set best 0
    set best_distance -1
    for { set index 0 } { $index < [llength $items] } { incr index } {
      set entry [dict get $::scan_centers [lindex $items $index 0]]
      set distance [scan_distance $position $entry]
      if { $best_distance < 0 || $distance < $best_distance } {
        set best $index
        set best_distance $distance
      }
    }
    set item [lindex $items $best]
    lappend order $item
    set position [dict get $::scan_centers [lindex $item end]]
    set items [lreplace $items $best $best]
  }
  return $order
}

proc scan_point { item } {
  lassign [dict get $::scan_centers [lindex $item 0]] first_x first_y
  lassign [dict get $::scan_centers [lindex $item end]] last_x last_y
  return [list [expr { ($first_x + $last_x) / 2 }] [expr { ($first_y + $last_y) / 2 }]]
}

# Reverses a stretch of units, each turned end for end, wherever that
# shortens the path from start to end. A unit is a list of items. A
# synchronizer pair counts here as the point between its stages, which
# keeps every move exact, so the loop ends.
proc scan_two_opt { units start end } {
  set count [llength $units]
  set improved 1
  while { $improved } {
    set improved 0
    for { set first 0 } { $first < $count } { incr first } {
      if { $first == 0 } {
        set before $start
      } else {
        set before [scan_point [lindex $units $first-1 end]]
      }
      set entry [scan_point [lindex $units $first 0]]
      for { set last $first } { $last < $count } { incr last } {
        if { $last == $count - 1 } {
          set after $end
        } else {
          set after [scan_point [lindex $units $last+1 0]]
        }
        set exit [scan_point [lindex $units $last end]]
        set old [expr { [scan_distance $before $entry] + [scan_distance $exit $after] }]
        set new [expr { [scan_distance $before $exit] + [scan_distance $entry $after] }]
        if { $new < $old } {
          set middle [lmap unit [lreverse [lrange $units $first $last]] { lreverse $unit }]
          set units [lreplace $units $first $last {*}$middle]
          set entry [scan_point [lindex $units $first 0]]
          set improved 1
        }
      }
    }
  }
  return $units
}

# Leaf groups are visited nearest first from the scan_in buffer, and the
# group nearest the scan_out buffer is kept for the end. Two-opt then
# shortens the order of the groups and the walk inside each group.
proc scan_order { items start end } {
  set by_name [dict create]
  foreach item $items {
    dict set by_name [[lindex $item 0] getName] $item
  }
  set groups [dict create]
  foreach name [lsort [dict keys $by_name]] {
    set item [dict get $by_name $name]
    dict lappend groups [scan_leaf [lindex $item 0]] $item
  }
  set leaves [lsort [dict keys $groups]]

  set last ""
  set last_distance -1
  foreach leaf $leaves {
    foreach item [dict get $groups $leaf] {
      set distance [scan_distance [dict get $::scan_centers [lindex $item end]] $end]
      if { $last_distance < 0 || $distance < $last_distance } {
        set last $leaf
        set last_distance $distance
      }
    }
  }

  set remaining [lsearch -all -inline -exact -not $leaves $last]
  set position $start
  set runs {}
  while { [llength $remaining] } {
    set next ""
    set next_distance -1
    foreach leaf $remaining {
      foreach item [dict get $groups $leaf] {
        set distance [scan_distance $position [dict get $::scan_centers [lindex $item 0]]]
        if { $next_distance < 0 || $distance < $next_distance } {
          set next $leaf
          set next_distance $distance
        }
      }
    }
    set walked [scan_walk [dict get $groups $next] $position]
    lappend runs $walked
    set position [dict get $::scan_centers [lindex $walked end end]]
    set remaining [lsearch -all -inline -exact -not $remaining $next]
  }
  lappend runs [scan_walk [dict get $groups $last] $position]

  set runs [scan_two_opt $runs $start $end]
  set order {}
  for { set index 0 } { $index < [llength $runs] } { incr index } {
    if { $index == 0 } {
      set before $start
    } else {
      set before [dict get $::scan_centers [lindex $order end end]]
    }
    if { $index == [llength $runs] - 1 } {
      set after $end
    } else {
      set after [dict get $::scan_centers [lindex $runs $index+1 0 0]]
    }
    set units [lmap item [lindex $runs $index] { list $item }]
    lappend order {*}[concat {*}[scan_two_opt $units $before $after]]
  }
  return [concat {*}$order]
}

# Links on a shared leaf, and the Manhattan length of all links in DBU
proc scan_measure { head tail flops } {
  set shared 0
  set length 0
  set previous $head
  foreach flop $flops {
    if { [string match SDFH* [[$previous getMaster] getName]] && [scan_leaf $previous] == [scan_leaf $flop] } {
      incr shared
    }
    incr length [scan_distance [dict get $::scan_centers $previous] [dict get $::scan_centers $flop]]
    set previous $flop
  }
  incr length [scan_distance [dict get $::scan_centers $previous] [dict get $::scan_centers $tail]]
  return [list $shared $length]
}

# A buffer can go when every load of its output is a scan pin or another
# such buffer.
proc scan_removable { buffer } {
  set name [$buffer getName]
  if { [dict exists $::scan_removable $name] } {
    return [dict get $::scan_removable $name]
  }
  set result 1
  set net [[$buffer findITerm Y] getNet]
  if { $net == "NULL" || [llength [$net getBTerms]] > 0 } {
    set result 0
  } else {
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set load [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if { [dict exists $::scan_sinks "[$load getName]/$pin"] } {
        continue
      }
      if { $pin == "A" && [scan_is_buffer $load] && [scan_removable $load] } {
        continue
      }
      set result 0
      break
    }
  }
  dict set ::scan_removable $name $result
  return $result
}

# CHAINS IN THE NETLIST
# The chains are read from the connections rather than from the listing,
# which can already hold the order of an earlier run of this stage.
set scan_chains {}
for { set chain 0 } { [$block findBTerm "scan_in\[$chain\]"] != "NULL" } { incr chain } {
  lappend scan_chains [scan_trace $chain]
}
if { [llength $scan_chains] == 0 } {
  utl::error FLW 936 "The block has no scan_in ports."
}

set scan_flops 0
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    incr scan_flops
  }
}
set chained 0
foreach entry $scan_chains {
  incr chained [llength [lindex $entry 2]]
}
if { $chained != $scan_flops } {
  utl::error FLW 936 "The chains hold $chained flops, the block has $scan_flops scan flops."
}

# LISTING FROM PLACEMENT
set listing_file $::env(RESULTS_DIR)/scan_chains.txt
set listing [open $listing_file r]
set listed [dict create]
while { [gets $listing line] >= 0 } {
  if { ![regexp {^(\d+) (\S+)$} $line -> chain name] } {
    utl::error FLW 937 "Unreadable line in $listing_file: $line"
  }
  dict lappend listed $chain $name
}
close $listing
if { [dict size $listed] != [llength $scan_chains] } {
  utl::error FLW 937 "$listing_file lists [dict size $listed] chains, the block has [llength $scan_chains]."
}
set chain 0
foreach entry $scan_chains {
  set names [lmap flop [lindex $entry 2] { $flop getName }]
  if { ![dict exists $listed $chain] || [lsort [dict get $listed $chain]] != [lsort $names] } {
    utl::error FLW 937 "Chain $chain in the netlist does not hold the flops that $listing_file lists."
  }
  incr chain
}

# NEW ORDER
# The flow sources this file inside a proc, and the procs above share these
# tables, so they live in the global namespace.
set ::scan_centers [dict create]
set ::scan_sinks [dict create]
set ::scan_removable [dict create]
set plans {}
set chain 0
foreach entry $scan_chains {
  lassign $entry head tail flops buffers
  foreach inst [concat $head $tail $flops] {
    dict set ::scan_centers $inst [scan_center $inst]
  }
  # The first and last items keep their place and their links to the ports,
  # buffers included, so that the scan ports' timing stays as stitched.
  set items [scan_items $chain $flops]
  set first [lindex $items 0]
  set last [lindex $items end]
  foreach flop [lrange $flops 1 end] {
    dict set ::scan_sinks "[$flop getName]/SI" 1
  }
  if { [llength $items] < 3 } {
    set order $flops
  } else {
    set order [concat $first [scan_order [lrange $items 1 end-1] \
      [dict get $::scan_centers [lindex $first end]] [dict get $::scan_centers [lindex $last 0]]] $last]
  }
  if { [lsort $order] != [lsort $flops] } {
    utl::error FLW 938 "Chain $chain would change its members."
  }
  lappend plans [list $head $tail $flops $buffers $order]
  incr chain
}

# Every decision is taken before the first edit.
set doomed {}
foreach plan $plans {
  set removed {}
  foreach buffer [lindex $plan 3] {
    if { [scan_removable $buffer] } {
      lappend removed $buffer
    }
  }
  lappend doomed $removed
}

# REWIRING
set summary [dict create shared_before 0 shared_after 0 links 0 length_before 0 length_after 0 removed 0]
set lines {}
set chain 0
foreach plan $plans removed $doomed {
  lassign $plan head tail flops buffers order
  lassign [scan_measure $head $tail $flops] shared_before length_before

  foreach flop [lrange $flops 1 end] {
    [$flop findITerm SI] disconnect
  }

  set dead_nets {}
  foreach buffer $removed {
    lappend dead_nets [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
  }
  foreach net $dead_nets {
    if { [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
      odb::dbNet_destroy $net
    }
  }

  set net ""
  foreach flop $order {
    if { $net != "" } {
      [$flop findITerm SI] connect $net
    }
    set qn [$flop findITerm QN]
    set net [$qn getNet]
    if { $net == "NULL" } {
      set net [odb::dbNet_create $block "[$flop getName]_scan_qn"]
      if { $net == "NULL" } {
        utl::error FLW 938 "Chain $chain: no net can be made for the QN pin of [$flop getName]."
      }
      $qn connect $net
    }
    lappend lines "$chain [$flop getName]"
  }

  # Trace the new order back
  lassign [scan_trace $chain] -> -> traced left
  set kept [lmap buffer $buffers { expr { $buffer in $removed ? [continue] : $buffer } }]
  if { $traced != $order || [lsort $left] != [lsort $kept] } {
    utl::error FLW 938 "Chain $chain does not trace back to the order that was written."
  }
  scan_items $chain $traced

  lassign [scan_measure $head $tail $order] shared_after length_after
  set links [expr { [llength $order] - 1 }]
  utl::info FLW 968 [format "Chain %d: %d flops, %d -> %d of %d links on a shared leaf, %.1f -> %.1f um of links, %d buffers removed." \
    $chain [llength $order] $shared_before $shared_after $links \
    [expr { double($length_before) / $dbu }] [expr { double($length_after) / $dbu }] [llength $removed]]
  dict incr summary shared_before $shared_before
  dict incr summary shared_after $shared_after
  dict incr summary links $links
  dict incr summary length_before $length_before
  dict incr summary length_after $length_after
  dict incr summary removed [llength $removed]
  incr chain
}

# The listing is written only once every chain has passed.
set listing [open $listing_file w]
puts $listing [join $lines \n]
close $listing

utl::info FLW 969 [format "Scan chains reordered: %d -> %d of %d links on a shared leaf, %.1f -> %.1f um of links, %d buffers removed." \
  [dict get $summary shared_before] [dict get $summary shared_after] [dict get $summary links] \
  [expr { double([dict get $summary length_before]) / $dbu }] \
  [expr { double([dict get $summary length_after]) / $dbu }] [dict get $summary removed]]
