set db_file [expr { [info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::env(RESULTS_DIR)/$::env(CHECK_STAGE).odb" }]
set list_file [expr { [info exists ::env(SPARE_LIST)] ? $::env(SPARE_LIST) : "$::env(RESULTS_DIR)/spare_cells.txt" }]
set used_file [expr { [info exists ::env(SPARE_USED)] ? $::env(SPARE_USED) : "" }]
read_db $db_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(CHECK_REPORT) w]
set failures 0

proc verdict { report ok text } {
  upvar failures failures
  puts $report "[expr { $ok ? {pass} : {FAIL} }] $text"
  if { !$ok } {
    incr failures
  }
}

proc um { value } {
  return [expr { $value / double($::dbu) }]
}

puts $report "database $db_file"
puts $report "spare list $list_file"
if { $used_file != "" } {
  puts $report "used spare list $used_file"
}

# GROUP CONTENTS
# Role of each spare in its group, taken from the name, and its master.
set roles {
  tie   TIELOx1_ASAP7_75t_R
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
  flop  SDFHx1_ASAP7_75t_R
}
set reach_um 15.0
set share_band {0.5 1.5}

# SPARE LIST
# One spare a line: group name master x y orient. Comment lines start with #.
set listed [dict create]
if { ![file readable $list_file] } {
  verdict $report 0 "spare list $list_file not found"
} else {
  set handle [open $list_file r]
  set number 0
  set unread 0
  while { [gets $handle line] >= 0 } {
    incr number
    if { [string trim $line] == "" || [string index $line 0] == "#" } {
      continue
    }
    set fields [regexp -all -inline {\S+} $line]
    lassign $fields group name master x y orient
    if { [llength $fields] != 6 || ![string is integer -strict $x] || ![string is integer -strict $y]
         || [dict exists $listed $name] } {
      puts $report "FAIL spare list line $number not read: $line"
      incr unread
      continue
    }
    dict set listed $name [list $group $master $x $y $orient]
  }
  close $handle
  verdict $report [expr { $unread == 0 && [dict size $listed] > 0 }] \
    "spare list: [dict size $listed] spares read, $unread lines not read"
}

# USED SPARE LIST
# Written by a metal revision's ECO, one rewired spare a line, tab-separated:
# instance master group function connections. The connections give every
# signal pin as PIN=NET, with - for an open pin. The first line must be the
# comment that names the generator.
set used [dict create]
if { $used_file != "" } {
  if { ![file readable $used_file] } {
    verdict $report 0 "used spare list $used_file not found"
  } else {
    set handle [open $used_file r]
    set number 0
    set unread 0
    while { [gets $handle line] >= 0 } {
      incr number
      if { $number == 1 && [string index $line 0] != "#" } {
        puts $report "FAIL used spare list line 1 does not name its generator: $line"
        incr unread
        continue
      }
      if { [string trim $line] == "" || [string index $line 0] == "#" } {
        continue
      }
      set fields [split $line "\t"]
      lassign $fields name master group function connections
      set pins [dict create]
      set good [expr { [llength $fields] == 5 && [regexp {^\S+$} $name] && [regexp {^\S+$} $master]
        && [regexp {^g\d+$} $group] && [string trim $function] != "" && ![dict exists $used $name] }]
      foreach token [regexp -all -inline {\S+} $connections] {
        if { ![regexp {^([^=]+)=(.+)$} $token -> pin net] || [dict exists $pins $pin] } {
          set good 0
          break
        }
        dict set pins $pin $net
      }
      if { !$good || [dict size $pins] == 0 } {
        puts $report "FAIL used spare list line $number not read: $line"
        incr unread
        continue
      }
      dict set used $name [list $master $group [string trim $function] $pins]
    }
    close $handle
    verdict $report [expr { $unread == 0 && [dict size $used] > 0 }] \
      "used spare list: [dict size $used] spares read, $unread lines not read"
  }
}

# ONE PASS OVER THE INSTANCES
# Spares are kept by name. Every other standard cell but taps, fillers and
# decaps is a logic cell, whose area is summed and whose centre is kept for
# the distance measurement.
set spares [dict create]
set master_kind [dict create]
set logic_area 0
set logic_count 0
set logic_centres {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [string match spare* $name] } {
    dict set spares $name $inst
    continue
  }
  set master [$inst getMaster]
  set master_name [$master getName]
  if { ![dict exists $master_kind $master_name] } {
    set physical [expr { [$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}
      || [regexp {^(TAPCELL|FILLER|DECAP)} $master_name] }]
    dict set master_kind $master_name [list $physical [expr { [$master getWidth] * [$master getHeight] }]]
  }
  lassign [dict get $master_kind $master_name] physical area
  if { $physical } {
    continue
  }
  incr logic_area $area
  incr logic_count
  if { [$inst isPlaced] } {
    set box [$inst getBBox]
    lappend logic_centres $name [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
}

# Group and role of every spare in the database.
set groups [dict create]
set misnamed 0
dict for {name inst} $spares {
  if { ![regexp {^spare_(g\d\d)_([a-z0-9]+)$} $name -> group role] || ![dict exists $roles $role] } {
    puts $report "FAIL $name does not name a group and role"
    incr misnamed
    continue
  }
  dict set groups $group $role $inst
}
verdict $report [expr { $misnamed == 0 }] "$misnamed spare names without a known group and role"

# LIST AGAINST DATABASE
set missing 0
set extra 0
set changed 0
set moved 0
set loose 0
dict for {name entry} $listed {
  lassign $entry group master x y orient
  if { ![dict exists $spares $name] } {
    puts $report "FAIL $name missing from the database"
    incr missing
    continue
  }
  set inst [dict get $spares $name]
  set actual [[$inst getMaster] getName]
  if { $actual != $master } {
    puts $report "FAIL $name master $actual, listed $master"
    incr changed
  }
  if { [regexp {^spare_(g\d\d)_} $name -> named_group] && [string trimleft $group g0] != [string trimleft $named_group g0] } {
    puts $report "FAIL $name listed in group $group"
    incr changed
  }
  lassign [$inst getLocation] actual_x actual_y
  if { $actual_x != $x || $actual_y != $y } {
    puts $report [format "FAIL %s moved %.3f um from its listed place (%d %d), now at (%d %d)" \
      $name [um [expr { hypot($actual_x - $x, $actual_y - $y) }]] $x $y $actual_x $actual_y]
    incr moved
  }
  if { [$inst getOrient] != $orient } {
    puts $report "FAIL $name turned to [$inst getOrient], listed $orient"
    incr moved
  }
}
dict for {name inst} $spares {
  if { ![dict exists $listed $name] } {
    puts $report "FAIL $name ([[$inst getMaster] getName]) is not in the list"
    incr extra
  }
  if { ![$inst isFixed] } {
    puts $report "FAIL $name is [$inst getPlacementStatus], not FIXED"
    incr loose
  }
}
verdict $report [expr { $missing == 0 }] "$missing listed spares missing"
verdict $report [expr { $extra == 0 }] "$extra spare instances not listed"
verdict $report [expr { $changed == 0 }] "$changed spares with another master or group than listed"
verdict $report [expr { $moved == 0 }] "$moved spares moved or turned"
verdict $report [expr { $loose == 0 }] "$loose spares not FIXED"

# USED SPARES AGAINST DATABASE
# A used spare must have exactly its listed master and pins. The group and
# position rules above still hold for it, the rules below for tied inputs
# and open outputs do not.
if { $used_file != "" } {
  set used_missing 0
  set used_foreign 0
  set used_changed 0
  set used_pins 0
  dict for {name entry} $used {
    lassign $entry master group function pins
    set inst [$block findInst $name]
    if { $inst == "NULL" } {
      puts $report "FAIL used spare $name missing from the database"
      incr used_missing
      continue
    }
    if { ![dict exists $spares $name] || ![dict exists $listed $name] } {
      puts $report "FAIL used spare $name ([[$inst getMaster] getName]) is not a spare"
      incr used_foreign
      continue
    }
    set actual [[$inst getMaster] getName]
    if { $actual ne $master } {
      puts $report "FAIL used spare $name master $actual, used list says $master"
      incr used_changed
    }
    if { ![regexp {^spare_(g\d\d)_} $name -> named_group] || [string trimleft $group g0] ne [string trimleft $named_group g0] } {
      puts $report "FAIL used spare $name listed in group $group"
      incr used_changed
    }
    set seen {}
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      set pin [$mterm getName]
      if { [$mterm getSigType] in {POWER GROUND} } {
        continue
      }
      lappend seen $pin
      set net [$iterm getNet]
      set net_name [expr { $net == "NULL" ? "-" : [$net getName] }]
      if { ![dict exists $pins $pin] } {
        puts $report "FAIL used spare $name/$pin on $net_name, not in the used list"
        incr used_pins
      } elseif { [dict get $pins $pin] ne $net_name } {
        puts $report "FAIL used spare $name/$pin on $net_name, used list says [dict get $pins $pin]"
        incr used_pins
      } elseif { ![$iterm isInputSignal] && ![string match *_tie $name] && [string match spare_g*_tie_lo $net_name] } {
        puts $report "FAIL used spare $name/$pin drives the tie net $net_name"
        incr used_pins
      }
    }
    foreach pin [dict keys $pins] {
      if { $pin ni $seen } {
        puts $report "FAIL used spare $name has no signal pin $pin"
        incr used_pins
      }
    }
  }
  verdict $report [expr { $used_missing == 0 }] "$used_missing used spares missing"
  verdict $report [expr { $used_foreign == 0 }] "$used_foreign used spares that are not spares"
  verdict $report [expr { $used_changed == 0 }] "$used_changed used spares with another master or group than listed"
  verdict $report [expr { $used_pins == 0 }] "$used_pins used spare pins off their listed nets"
}

# TRACING THROUGH BUFFERS
# Walks back from an input pin through buffers and inverters, and through
# clock gates when asked. Returns {port name}, {pin iterm} for the first
# other driver, or {none reason}.
proc is_buffer { inst } {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc trace_back { iterm { through_gates 0 } } {
  if { $iterm == "NULL" } {
    return {none "no such pin"}
  }
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 64 } { incr depth } {
    if { $net == "NULL" } {
      return {none "no net"}
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [list port [$bterm getName]]
      }
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return [list none "[$net getName] undriven"]
    }
    set inst [$driver getInst]
    if { [is_buffer $inst] } {
      set input [$inst findITerm A]
    } elseif { $through_gates && [string match ICG* [[$inst getMaster] getName]] } {
      set input [$inst findITerm CLK]
    } else {
      set input "NULL"
    }
    if { $input == "NULL" } {
      return [list pin $driver]
    }
    set net [$input getNet]
  }
  return {none "over 64 buffers"}
}

# Clock port of a flip-flop's clock pin, or "" with the reason. Spares
# must reach it through buffers only, the chain neighbours may be gated.
proc clock_of { flop { through_gates 0 } } {
  lassign [trace_back [$flop findITerm CLK] $through_gates] kind value
  switch $kind {
    port {
      return [list $value ""]
    }
    pin {
      set inst [$value getInst]
      return [list "" "driven by [$inst getName] ([[$inst getMaster] getName])"]
    }
  }
  return [list "" $value]
}

# Walks forward from a net through buffers to the next scan input or
# scan_out port. Returns {flop inst}, {port name} or {}.
proc next_link { net } {
  set queue [list $net]
  for { set depth 0 } { $depth < 32 && [llength $queue] } { incr depth } {
    set next_queue {}
    foreach net $queue {
      foreach bterm [$net getBTerms] {
        if { [string match scan_out* [$bterm getName]] } {
          return [list port [$bterm getName]]
        }
      }
      foreach iterm [$net getITerms] {
        if { [[$iterm getMTerm] getName] == "SI" } {
          return [list flop [$iterm getInst]]
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if { [$iterm isInputSignal] && [is_buffer $inst] } {
          set out [$inst getFirstOutput]
          if { $out != "NULL" && [$out getNet] != "NULL" } {
            lappend next_queue [$out getNet]
          }
        }
      }
    }
    set queue $next_queue
  }
  return {}
}

source $::env(PROJECT_DIR)/constraints/scan_chains.tcl
if { [catch { scan_chain_clocks } chain_clocks] } {
  verdict $report 0 "chain table not read: $chain_clocks"
  set chain_clocks {}
}

proc port_clock { port } {
  if { ![regexp {^scan_(?:in|out)\[(\d+)\]$} $port -> chain] || $chain >= [llength $::chain_clocks] } {
    return ""
  }
  return [lindex $::chain_clocks $chain]
}

# CONNECTIONS
# Chains exist once scan_in[0] reaches a cell.
set first_in [$block findBTerm "scan_in\[0\]"]
set stitched [expr { [$first_in getNet] != "NULL" && [llength [[$first_in getNet] getITerms]] > 0 }]
if { !$stitched } {
  puts $report "note: chains not stitched yet, spare flip-flops' SE, SI and QN not checked"
}

set bad_ties 0
set bad_inputs 0
set bad_outputs 0
set bad_clocks 0
set bad_scan 0
set bad_holds 0
set ring_groups 0
dict for {group members} $groups {
  set tie_net [$block findNet spare_${group}_tie_lo]
  set tie_output "NULL"
  if { [dict exists $members tie] } {
    set tie_output [[dict get $members tie] findITerm L]
  }
  if { $tie_net == "NULL" || $tie_output == "NULL" || [$tie_output getNet] != $tie_net } {
    puts $report "FAIL spare_${group}_tie_lo missing or not driven by spare_${group}_tie/L"
    incr bad_ties
  }
  if { $tie_net != "NULL" } {
    foreach iterm [$tie_net getITerms] {
      set owner [[$iterm getInst] getName]
      if { ![string match spare_${group}_* $owner] } {
        puts $report "FAIL spare_${group}_tie_lo also reaches $owner/[[$iterm getMTerm] getName]"
        incr bad_ties
      }
    }
    if { [llength [$tie_net getBTerms]] > 0 } {
      puts $report "FAIL spare_${group}_tie_lo reaches a port"
      incr bad_ties
    }
  }

  dict for {role inst} $members {
    set name [$inst getName]
    set hold [$inst isDoNotTouch]
    set in_use [dict exists $used $name]
    # The flip-flops stay free of dont_touch, used or not, as in release 1.2.
    if { $hold != ($role != "flop") } {
      puts $report "FAIL $name dont_touch is $hold"
      incr bad_holds
    }
    if { $role == "tie" } {
      continue
    }
    if { !$in_use } {
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        set pin [$mterm getName]
        if { [$mterm getSigType] in {POWER GROUND} } {
          continue
        }
        set net [$iterm getNet]
        if { $role == "flop" && $pin ni {D} } {
          continue
        }
        if { [$iterm isInputSignal] } {
          if { $tie_net == "NULL" || $net != $tie_net } {
            puts $report "FAIL $name/$pin on [expr { $net == "NULL" ? "no net" : [$net getName] }], not spare_${group}_tie_lo"
            incr bad_inputs
          }
        } elseif { $net != "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
          puts $report "FAIL $name/$pin drives [$net getName]"
          incr bad_outputs
        }
      }
    }
    if { $role != "flop" || [$inst findITerm QN] == "NULL" } {
      continue
    }

    # Clock, then scan enable and chain neighbours.
    lassign [clock_of $inst] clock reason
    if { $clock ni {core_clk ring_clk} } {
      puts $report "FAIL $name/CLK does not reach core_clk or ring_clk through buffers: [expr { $clock == "" ? $reason : "reaches $clock" }]"
      incr bad_clocks
    }
    if { $clock == "ring_clk" } {
      incr ring_groups
    }
    if { !$stitched } {
      continue
    }
    set domain [expr { $clock == "" ? "its clock" : $clock }]
    lassign [trace_back [$inst findITerm SE]] kind value
    if { $kind != "port" || $value != "scan_en" } {
      puts $report "FAIL $name/SE not on scan_en"
      incr bad_scan
    }
    lassign [trace_back [$inst findITerm SI]] kind value
    set before ""
    set before_clock ""
    if { $kind == "port" } {
      set before_clock [port_clock $value]
      set before $value
    } elseif { $kind == "pin" && [[$value getMTerm] getName] == "QN" } {
      set before_clock [lindex [clock_of [$value getInst] 1] 0]
      set before [[$value getInst] getName]
    }
    if { $before == "" || ($clock != "" && $before_clock != $clock) } {
      puts $report "FAIL $name/SI not after a chain link of $domain ([expr { $before == "" ? "none" : $before }])"
      incr bad_scan
    }
    set qn_net [[$inst findITerm QN] getNet]
    set link [expr { $qn_net == "NULL" ? {} : [next_link $qn_net] }]
    lassign $link kind value
    set after_clock ""
    if { $kind == "port" } {
      set after_clock [port_clock $value]
    } elseif { $kind == "flop" } {
      set after_clock [lindex [clock_of $value 1] 0]
      set value [$value getName]
    }
    if { $after_clock == "" || ($clock != "" && $after_clock != $clock) } {
      puts $report "FAIL $name/QN not before a chain link of $domain ([expr { $value == "" ? "none" : $value }])"
      incr bad_scan
    }
  }
}
verdict $report [expr { $bad_ties == 0 }] "$bad_ties faults on the groups' tie nets"
verdict $report [expr { $bad_inputs == 0 }] "$bad_inputs spare inputs off their group's tie net"
verdict $report [expr { $bad_outputs == 0 }] "$bad_outputs combinational spare outputs connected"
verdict $report [expr { $bad_clocks == 0 }] "$bad_clocks spare flip-flops off an ungated core_clk or ring_clk"
if { $stitched } {
  verdict $report [expr { $bad_scan == 0 }] "$bad_scan scan faults on spare flip-flops"
}
verdict $report [expr { $bad_holds == 0 }] "$bad_holds spares with the wrong dont_touch"

# FLAVOR AND GROUP MIX
set slvt 0
dict for {name inst} $spares {
  if { [string match *_ASAP7_75t_SL [[$inst getMaster] getName]] } {
    puts $report "FAIL $name is SLVT ([[$inst getMaster] getName])"
    incr slvt
  }
}
verdict $report [expr { $slvt == 0 }] "$slvt SLVT spares"

set all_groups [dict keys $groups]
dict for {name entry} $listed {
  if { [regexp {^spare_(g\d\d)_} $name -> group] && $group ni $all_groups } {
    lappend all_groups $group
  }
}
set short_groups 0
foreach group [lsort $all_groups] {
  set faults {}
  foreach {role master} $roles {
    if { ![dict exists $groups $group $role] } {
      lappend faults "no $role"
    } elseif { [[[dict get $groups $group $role] getMaster] getName] != $master } {
      lappend faults "$role is [[[dict get $groups $group $role] getMaster] getName]"
    }
  }
  if { [llength $faults] } {
    puts $report "FAIL group $group without the full mix: [join $faults {, }]"
    incr short_groups
  }
}
verdict $report [expr { [llength $all_groups] > 0 && $short_groups == 0 }] \
  "[llength $all_groups] groups, $short_groups without the full mix"

# DISTANCE TO THE NEAREST GROUP
# Measured from a logic cell's centre to the nearest point of any spare
# cell's outline. Spare outlines are binned on a 10 um grid, and each search
# grows ring by ring until no closer spare can remain.
set bin_size [expr { 10 * $dbu }]
set bins [dict create]
dict for {name inst} $spares {
  set box [$inst getBBox]
  set entry [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $name]
  for { set column [expr { [$box xMin] / $bin_size }] } { $column <= [$box xMax] / $bin_size } { incr column } {
    for { set row [expr { [$box yMin] / $bin_size }] } { $row <= [$box yMax] / $bin_size } { incr row } {
      dict lappend bins "$column $row" $entry
    }
  }
}
set die [$block getDieArea]
set last_ring [expr { max([$die xMax], [$die yMax]) / $bin_size + 1 }]

proc nearest_spare { x y } {
  global bins bin_size last_ring
  set center_column [expr { $x / $bin_size }]
  set center_row [expr { $y / $bin_size }]
  set best -1
  set best_name ""
  for { set ring 0 } { $ring <= $last_ring } { incr ring } {
    if { $best >= 0 && $best <= (($ring - 1) * $bin_size) ** 2 } {
      break
    }
    for { set column [expr { $center_column - $ring }] } { $column <= $center_column + $ring } { incr column } {
      set edge [expr { abs($column - $center_column) == $ring }]
      set step [expr { $edge ? 1 : 2 * $ring }]
      for { set row [expr { $center_row - $ring }] } { $row <= $center_row + $ring } { incr row $step } {
        if { ![dict exists $bins "$column $row"] } {
          continue
        }
        foreach entry [dict get $bins "$column $row"] {
          lassign $entry x_min y_min x_max y_max name
          set dx [expr { $x < $x_min ? $x_min - $x : ($x > $x_max ? $x - $x_max : 0) }]
          set dy [expr { $y < $y_min ? $y_min - $y : ($y > $y_max ? $y - $y_max : 0) }]
          set distance [expr { $dx * $dx + $dy * $dy }]
          if { $best < 0 || $distance < $best } {
            set best $distance
            set best_name $name
          }
        }
      }
    }
  }
  return [list $best $best_name]
}

set worst -1
set worst_cell ""
set beyond 0
set reach [expr { $reach_um * $dbu }]
foreach {name x y} $logic_centres {
  lassign [nearest_spare $x $y] distance spare
  if { $distance < 0 } {
    set worst_cell $name
    set worst_spare ""
    set worst_x $x
    set worst_y $y
    break
  }
  if { $distance > $reach * $reach } {
    incr beyond
  }
  if { $distance > $worst } {
    set worst $distance
    set worst_cell $name
    set worst_spare $spare
    set worst_x $x
    set worst_y $y
  }
}
if { $worst_cell == "" || $worst < 0 } {
  verdict $report 0 "no distance measured: [expr { [llength $logic_centres] / 3 }] placed logic cells, [dict size $spares] spares"
} else {
  set worst_um [um [expr { sqrt($worst) }]]
  verdict $report [expr { $worst_um <= $reach_um }] [format \
    "worst distance %.2f um (limit %.1f um), from %s at (%.2f %.2f) to %s, centre to spare outline" \
    $worst_um $reach_um $worst_cell [um $worst_x] [um $worst_y] $worst_spare]
  verdict $report [expr { $beyond == 0 }] \
    "$beyond of [expr { [llength $logic_centres] / 3 }] placed logic cells over $reach_um um from a spare"
}

# SUMMARY
set spare_area 0
set by_master [dict create]
dict for {name inst} $spares {
  set master [$inst getMaster]
  incr spare_area [expr { [$master getWidth] * [$master getHeight] }]
  dict incr by_master [$master getName]
}
foreach master [lsort [dict keys $by_master]] {
  puts $report [format "spares %-22s %4d" $master [dict get $by_master $master]]
}
set spare_um2 [expr { $spare_area / double($dbu * $dbu) }]
set logic_um2 [expr { $logic_area / double($dbu * $dbu) }]
set share [expr { $logic_area > 0 ? 100.0 * $spare_area / $logic_area : 0.0 }]
puts $report "spare groups [dict size $groups], with a ring_clk flip-flop $ring_groups"
puts $report [format "spare cells %d, area %.2f um2, logic cells %d, area %.2f um2 (spares not included)" \
  [dict size $spares] $spare_um2 $logic_count $logic_um2]

# Used spares by function, then what is left.
set free_by_master $by_master
if { $used_file != "" } {
  set used_by_master [dict create]
  set rows {}
  dict for {name entry} $used {
    lassign $entry master group function
    lappend rows [list $function $name $master]
    if { [dict exists $spares $name] } {
      set actual [[[dict get $spares $name] getMaster] getName]
      dict incr used_by_master $actual
      dict incr free_by_master $actual -1
    }
  }
  foreach row [lsort -index 0 [lsort -index 1 $rows]] {
    lassign $row function name master
    puts $report [format "used %-18s %-22s %s" $name $master $function]
  }
  foreach master [lsort [dict keys $used_by_master]] {
    puts $report [format "used %-22s %4d" $master [dict get $used_by_master $master]]
  }
  foreach master [lsort [dict keys $free_by_master]] {
    puts $report [format "free %-22s %4d" $master [dict get $free_by_master $master]]
  }
}
set free_count [tcl::mathop::+ 0 {*}[dict values $free_by_master]]
puts $report "free spares $free_count of [dict size $spares]"
lassign $share_band low high
verdict $report [expr { $share >= $low && $share <= $high }] \
  [format "spare area %.2f%% of the logic area (band %.1f%% to %.1f%%)" $share $low $high]

puts $report [expr { $failures == 0 ? "CHECK PASS" : "CHECK FAIL" }]
close $report
