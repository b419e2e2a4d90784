# RELEASE 1.2 DATABASE
# The revision changes wires only. Every cell keeps its master and place, the
# fill stays, and the new logic is made of release 1.2's spare cells.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_base.odb 6_0_base.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 }] [expr { ([$box yMin] + [$box yMax]) / 2.0 }]]
}

proc signal_iterms { net direction } {
  set found {}
  foreach iterm [$net getITerms] {
    if { ($direction == "input" && [$iterm isInputSignal]) ||
         ($direction == "output" && [$iterm isOutputSignal]) } {
      lappend found $iterm
    }
  }
  return $found
}

# REGISTERS BY RTL NAME
# Flip-flop names carry Yosys's cell suffix ($_DFFE_PP_ and the like) and
# escaped brackets, which are dropped here.
set registers [dict create]
foreach inst [$block getInsts] {
  if { [$inst findITerm QN] == "NULL" } {
    continue
  }
  set name [string map [list "\\" ""] [$inst getName]]
  regsub {\$_[A-Z0-9_]+$} $name {} name
  dict set registers $name $inst
}

proc register { name } {
  if { ![dict exists $::registers $name] } {
    utl::error FLW 980 "No flip-flop for register $name."
  }
  return [dict get $::registers $name]
}

# PATCH NETLIST
# One pin a line: cell master pin direction net (eco/patch_table.py).
set gates [dict create]
set gate_pins [dict create]
set handle [open $::env(ECO_PATCH) r]
while { [gets $handle line] >= 0 } {
  if { [string index $line 0] == "#" || [string trim $line] == "" } {
    continue
  }
  set fields [split $line "\t"]
  if { [llength $fields] != 5 } {
    utl::error FLW 981 "Unreadable patch line: $line"
  }
  lassign $fields gate master pin direction net
  dict set gates $gate master $master
  dict lappend gate_pins $gate [list $pin $direction $net]
}
close $handle
utl::info FLW 982 "[dict size $gates] gates in the patch"

# SPARE FLIP-FLOP
# The access_error register is the ring_clk spare flip-flop nearest to the
# ring node's registers. Its clock and scan pins stay, so it stays on its
# chain; only D is rewired.
set node_x 0.0
set node_y 0.0
set node_count 0
dict for {name inst} $registers {
  if { [string match u_ring_node.* $name] } {
    lassign [center $inst] x y
    set node_x [expr { $node_x + $x }]
    set node_y [expr { $node_y + $y }]
    incr node_count
  }
}
set node_x [expr { $node_x / $node_count }]
set node_y [expr { $node_y / $node_count }]

set flop NULL
set best 0
foreach inst [$block getInsts] {
  if { ![string match spare_g*_flop [$inst getName]] } {
    continue
  }
  if { ![string match *ring_clk* [[[$inst findITerm CLK] getNet] getName]] } {
    continue
  }
  lassign [center $inst] x y
  set distance [expr { abs($x - $node_x) + abs($y - $node_y) }]
  if { $flop == "NULL" || $distance < $best } {
    set flop $inst
    set best $distance
  }
}
if { $flop == "NULL" } {
  utl::error FLW 983 "No ring_clk spare flip-flop."
}
utl::info FLW 984 "access_error register: [$flop getName]"

# PATCH PORTS
# Inputs are the QN nets of the node's registers, the buffered ring_in_valid
# net and the old next state of ring_out_data bits 4 and 5. The outputs are
# new nets into D of the spare flip-flop and of those two bits.
set port_nets [dict create]
for { set bit 0 } { $bit < 8 } { incr bit } {
  dict set port_nets "reg_address_qn\[$bit\]" [[[register "u_ring_node.reg_address\[$bit\]"] findITerm QN] getNet]
}
foreach {port name} {
  read_packet_qn     u_ring_node.read_packet
  write_packet_qn    u_ring_node.write_packet
  ring_out_valid_qn  u_ring_node.ring_out_valid
  expect_data_qn     u_ring_node.expect_data
  ring_out_data_5_qn u_ring_node.ring_out_data[5]
  ring_reset_qn      u_ring_reset_sync.reset
} {
  dict set port_nets $port [[[register $name] findITerm QN] getNet]
}
dict set port_nets access_error_qn [[$flop findITerm QN] getNet]

# The port's net runs through single buffers (input and hold) to the net
# that feeds the node's logic, which the patch joins.
set net [[$block findBTerm ring_in_valid] getNet]
while { [llength [signal_iterms $net input]] == 1 } {
  set buffer [[lindex [signal_iterms $net input] 0] getInst]
  if { ![string match BUF* [[$buffer getMaster] getName]] } {
    break
  }
  set net [[$buffer findITerm Y] getNet]
}
dict set port_nets ring_in_valid $net

set cut_pins [dict create \
  data_4_d [[register "u_ring_node.ring_out_data\[4\]"] findITerm D] \
  data_5_d [[register "u_ring_node.ring_out_data\[5\]"] findITerm D] \
  access_error_d [$flop findITerm D]]
dict set port_nets next_data_4 [[dict get $cut_pins data_4_d] getNet]
dict set port_nets next_data_5 [[dict get $cut_pins data_5_d] getNet]

# ANCHORS
# Each port net is placed at the cell that the patch meets there.
set anchors [dict create]
dict for {port net} $port_nets {
  if { $port == "ring_in_valid" } {
    set points [lmap iterm [signal_iterms $net input] { center [$iterm getInst] }]
  } elseif { [string match next_data_* $port] } {
    set points [list [center [[dict get $cut_pins data_[string index $port end]_d] getInst]]]
  } else {
    set points [list [center [[lindex [signal_iterms $net output] 0] getInst]]]
  }
  set x [expr { [tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points] }]
  set y [expr { [tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points] }]
  dict set anchors $port [list $x $y]
}
dict for {port pin} $cut_pins {
  dict set anchors $port [center [$pin getInst]]
}

# TARGET PLACES
# Each gate is drawn to the mean of the pins that it shares a net with,
# fixed ones at their anchors, until the places settle.
set net_gates [dict create]
dict for {gate info} $gates {
  foreach pin [dict get $gate_pins $gate] {
    dict lappend net_gates [lindex $pin 2] $gate
  }
}
set place [dict create]
set mean_x [expr { [tcl::mathop::+ {*}[lmap {port point} $anchors { lindex $point 0 }]] / [dict size $anchors] }]
set mean_y [expr { [tcl::mathop::+ {*}[lmap {port point} $anchors { lindex $point 1 }]] / [dict size $anchors] }]
dict for {gate info} $gates {
  dict set place $gate [list $mean_x $mean_y]
}

proc net_points { net skip } {
  set points {}
  if { [dict exists $::anchors $net] } {
    lappend points [dict get $::anchors $net]
  }
  foreach other [dict get $::net_gates $net] {
    if { $other != $skip } {
      lappend points [dict get $::place $other]
    }
  }
  return $points
}

for { set round 0 } { $round < 50 } { incr round } {
  dict for {gate info} $gates {
    set points {}
    foreach pin [dict get $gate_pins $gate] {
      lappend points {*}[net_points [lindex $pin 2] $gate]
    }
    set x [expr { [tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points] }]
    set y [expr { [tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points] }]
    dict set place $gate [list $x $y]
  }
}

# SPARE ASSIGNMENT
# Nearest free spare of the gate's master, then moves and swaps while they
# shorten the patch's wiring (half perimeter of each net's box).
# Spares in eco/spares_excluded.tsv are not used: the router could not
# reach their pins cleanly in this routed block.
set excluded [dict create]
if { [info exists ::env(ECO_SPARE_EXCLUDE)] } {
  set handle [open $::env(ECO_SPARE_EXCLUDE) r]
  while { [gets $handle line] >= 0 } {
    if { [string index $line 0] != "#" && [string trim $line] != "" } {
      dict set excluded [lindex [split $line "\t"] 0] 1
    }
  }
  close $handle
}
set free [dict create]
foreach inst [$block getInsts] {
  if { [regexp {^spare_g\d+_(inv|nand|nor|aoi22|oai22|xor|buf)\d?$} [$inst getName]]
       && ![dict exists $excluded [$inst getName]] } {
    dict lappend free [[$inst getMaster] getName] $inst
  }
}

proc net_length { net } {
  set xs {}
  set ys {}
  if { [dict exists $::anchors $net] } {
    lassign [dict get $::anchors $net] x y
    lappend xs $x
    lappend ys $y
  }
  foreach gate [dict get $::net_gates $net] {
    lassign [dict get $::place $gate] x y
    lappend xs $x
    lappend ys $y
  }
  return [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                 [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
}

proc gate_length { gate } {
  set total 0.0
  foreach pin [dict get $::gate_pins $gate] {
    set total [expr { $total + [net_length [lindex $pin 2]] }]
  }
  return $total
}

set spare_of [dict create]
set taken [dict create]
dict for {gate info} $gates {
  set master [dict get $info master]
  lassign [dict get $place $gate] x y
  set choice NULL
  foreach inst [dict get $free $master] {
    if { [dict exists $taken [$inst getName]] } {
      continue
    }
    lassign [center $inst] sx sy
    set distance [expr { abs($sx - $x) + abs($sy - $y) }]
    if { $choice == "NULL" || $distance < $best } {
      set choice $inst
      set best $distance
    }
  }
  if { $choice == "NULL" } {
    utl::error FLW 985 "No free spare of $master for gate $gate."
  }
  dict set spare_of $gate $choice
  dict set taken [$choice getName] $gate
}
dict for {gate inst} $spare_of {
  dict set place $gate [center $inst]
}

for { set round 0 } { $round < 20 } { incr round } {
  set improved 0
  dict for {gate info} $gates {
    set master [dict get $info master]
    foreach inst [dict get $free $master] {
      set current [dict get $spare_of $gate]
      if { $inst == $current } {
        continue
      }
      set other [expr { [dict exists $taken [$inst getName]] ? [dict get $taken [$inst getName]] : "" }]
      set before [expr { [gate_length $gate] + ($other != "" ? [gate_length $other] : 0) }]
      dict set place $gate [center $inst]
      if { $other != "" } {
        dict set place $other [center $current]
      }
      set after [expr { [gate_length $gate] + ($other != "" ? [gate_length $other] : 0) }]
      if { $after < $before - 1 } {
        dict set spare_of $gate $inst
        dict unset taken [$current getName]
        dict set taken [$inst getName] $gate
        if { $other != "" } {
          dict set spare_of $other $current
          dict set taken [$current getName] $other
        }
        set improved 1
      } else {
        dict set place $gate [center $current]
        if { $other != "" } {
          dict set place $other [center $inst]
        }
      }
    }
  }
  if { !$improved } {
    break
  }
}
set total 0.0
foreach net [dict keys $net_gates] {
  set total [expr { $total + [net_length $net] }]
}
utl::info FLW 986 [format "patch wiring estimate %.1f um" [expr { $total / $dbu }]]

# REWIRING
# dont_touch is cleared only on the spares used and the nets whose pins
# change, and set again afterwards (ODB-0368 refuses both otherwise).
set touched [dict create]
set held_nets {}
proc touch { net } {
  if { $net == "NULL" } {
    return
  }
  dict set ::touched [$net getName] $net
  if { [$net isDoNotTouch] } {
    $net setDoNotTouch 0
    lappend ::held_nets $net
  }
}

proc patch_net { name } {
  if { [dict exists $::port_nets $name] } {
    return [dict get $::port_nets $name]
  }
  set db_name "m1_$name"
  set net [$::block findNet $db_name]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $::block $db_name]
    dict set ::port_nets $name $net
  }
  return $net
}

proc rewire { iterm net } {
  touch [$iterm getNet]
  touch $net
  if { [$iterm getNet] != "NULL" } {
    $iterm disconnect
  }
  $iterm connect $net
}

dict for {port pin} $cut_pins {
  set net [odb::dbNet_create $block "m1_$port"]
  dict set port_nets $port $net
  rewire $pin $net
}

dict for {gate info} $gates {
  set inst [dict get $spare_of $gate]
  $inst setDoNotTouch 0
  foreach pin [dict get $gate_pins $gate] {
    lassign $pin name direction net
    set iterm [$inst findITerm $name]
    if { $iterm == "NULL" } {
      utl::error FLW 987 "[$inst getName] has no pin $name."
    }
    rewire $iterm [patch_net $net]
  }
  $inst setDoNotTouch 1
}
foreach net $held_nets {
  $net setDoNotTouch 1
}

proc nearest_free { master point } {
  lassign $point x y
  set choice NULL
  set best 0
  foreach inst [dict get $::free $master] {
    if { [dict exists $::taken [$inst getName]] || [dict exists $::excluded [$inst getName]] } {
      continue
    }
    lassign [center $inst] sx sy
    set distance [expr { abs($sx - $x) + abs($sy - $y) }]
    if { $choice == "NULL" || $distance < $best } {
      set choice $inst
      set best $distance
    }
  }
  if { $choice == "NULL" } {
    utl::error FLW 996 "No free spare of $master left."
  }
  return $choice
}

proc drop_wire { net } {
  if { $net != "NULL" && [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}

proc occupy_spare { gate inst } {
  $inst setDoNotTouch 0
  foreach pin [dict get $::gate_pins $gate] {
    lassign $pin name direction net
    set iterm [$inst findITerm $name]
    set old [$iterm getNet]
    set new [patch_net $net]
    rewire $iterm $new
    drop_wire $new
    drop_wire $old
  }
  $inst setDoNotTouch 1
  dict set ::spare_of $gate $inst
  dict set ::taken [$inst getName] $gate
}

# SLEW
# An old driver keeps its own loads beside it, and a spare gate is an x1
# cell, so a patch net that runs far can break the slew limit at SS (run 18:
# expect_data's QN at 375 ps against 320). Where the placement estimate
# gives a pin of a patch net more than ECO_SLEW_PS, the patch's loads on
# that net move behind a free spare BUFx4 next to its driver.
estimate_parasitics -placement
set slew_limit [expr { $::env(ECO_SLEW_PS) }]

proc worst_slew { net } {
  set worst 0
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if { $pin == "" } {
      continue
    }
    foreach property {slew_max_rise slew_max_fall} {
      set worst [expr { max($worst, [get_property $pin $property]) }]
    }
  }
  return $worst
}

set buffer_loads [dict create]
foreach port [lsort [dict keys $port_nets]] {
  set net [dict get $port_nets $port]
  set slew [worst_slew $net]
  if { $slew <= $slew_limit || [llength [signal_iterms $net output]] != 1 } {
    continue
  }
  set loads {}
  dict for {gate pins} $gate_pins {
    foreach pin $pins {
      if { [lindex $pin 1] == "input" && [lindex $pin 2] == $port } {
        lappend loads [list $gate [lindex $pin 0]]
      }
    }
  }
  if { [llength $loads] == 0 } {
    continue
  }
  set driver [[lindex [signal_iterms $net output] 0] getInst]
  set label "buffer_[string map {[ _ ] {}} $port]"
  set buffered "${label}_out"
  dict set gates $label master BUFx4_ASAP7_75t_L
  dict set gate_pins $label [list [list A input $port] [list Y output $buffered]]
  foreach load $loads {
    lassign $load gate name
    set updated {}
    foreach pin [dict get $gate_pins $gate] {
      if { [lindex $pin 0] == $name } {
        set pin [list $name input $buffered]
      }
      lappend updated $pin
    }
    dict set gate_pins $gate $updated
  }
  set buffer [nearest_free BUFx4_ASAP7_75t_L [center $driver]]
  occupy_spare $label $buffer
  foreach load $loads {
    lassign $load gate name
    set inst [dict get $spare_of $gate]
    $inst setDoNotTouch 0
    rewire [$inst findITerm $name] [patch_net $buffered]
    $inst setDoNotTouch 1
  }
  dict set buffer_loads $label [lsort -unique [lmap load $loads { lindex $load 0 }]]
  utl::info FLW 998 [format "%s: %.0f ps at SS, %d patch loads behind %s" [$net getName] $slew \
    [llength $loads] [$buffer getName]]
}
foreach net $held_nets {
  $net setDoNotTouch 1
}
estimate_parasitics -placement
set worst 0
dict for {name net} $touched {
  set worst [expr { max($worst, [worst_slew $net]) }]
}
utl::info FLW 999 [format "worst slew on the touched nets %.0f ps at SS (placement estimate)" $worst]

# CONNECTIONS
# Every net that the patch touched has one driver, and every new net a load.
dict for {name net} $touched {
  set drivers [llength [signal_iterms $net output]]
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "INPUT" } {
      incr drivers
    }
  }
  if { $drivers != 1 } {
    utl::error FLW 988 "$name has $drivers drivers."
  }
  if { [llength [signal_iterms $net input]] == 0 && [llength [$net getBTerms]] == 0
       && ![string match spare_g*_tie_lo $name] } {
    utl::error FLW 988 "$name has no load."
  }
}

# USED SPARES
# Function of each gate: the patch outputs that it feeds.
set feeds [dict create]
foreach {output label} {access_error_d access_error data_4_d "read data bit 4" data_5_d "read data bit 5"} {
  set front [list $output]
  set seen [dict create]
  while { [llength $front] > 0 } {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    foreach gate [dict get $net_gates $net] {
      set driven 0
      foreach pin [dict get $gate_pins $gate] {
        if { [lindex $pin 1] == "output" && [lindex $pin 2] == $net } {
          set driven 1
        }
      }
      if { !$driven || [dict exists $seen $gate] } {
        continue
      }
      dict set seen $gate 1
      dict lappend feeds $gate $label
      foreach pin [dict get $gate_pins $gate] {
        if { [lindex $pin 1] == "input" && [dict exists $net_gates [lindex $pin 2]] } {
          lappend front [lindex $pin 2]
        }
      }
    }
  }
}

dict for {label loads} $buffer_loads {
  dict set feeds $label [lsort -unique [concat {*}[lmap gate $loads { dict get $feeds $gate }]]]
}

proc pin_list { inst } {
  set pins {}
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    lappend pins "[[$iterm getMTerm] getName]=[expr { $net == "NULL" ? "-" : [$net getName] }]"
  }
  return [join $pins " "]
}

proc write_lists {} {
  global flop spare_of gates feeds touched
  set listing [open $::env(RESULTS_DIR)/used_spares.tsv w]
  puts $listing "# instance, master, group, function, connections; written by flow/metal_eco.tcl"
  regexp {^(spare_g\d+)_} [$flop getName] -> group
  puts $listing [join [list [$flop getName] [[$flop getMaster] getName] [string range $group 6 end] \
    "access_error register" [pin_list $flop]] "\t"]
  foreach gate [lsort [dict keys $spare_of]] {
    set inst [dict get $spare_of $gate]
    regexp {^spare_(g\d+)_} [$inst getName] -> group
    set function "[string map {_ASAP7_75t_L {}} [dict get $gates $gate master]] for [join [lsort -unique [dict get $feeds $gate]] {, }]"
    puts $listing [join [list [$inst getName] [[$inst getMaster] getName] $group $function [pin_list $inst]] "\t"]
  }
  close $listing

  set touched_list [open $::env(REPORTS_DIR)/6_0_eco_nets.txt w]
  foreach name [lsort [dict keys $touched]] {
    puts $touched_list $name
  }
  close $touched_list
}
write_lists
utl::info FLW 989 "[dict size $spare_of] spare gates and [$flop getName] used, [dict size $touched] nets touched"

# The rewired database, before any routing, serves the checks of function.
orfs_write_db $::env(RESULTS_DIR)/6_0_rewired.odb
if { [env_var_equals ECO_STOP rewired] } {
  exit
}

# NEW PATHS
# Placement estimates only, before routing: sign-off judges the result.
estimate_parasitics -placement
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay min_max -through [get_nets m1_*] \
    -group_path_count 3 -format end
}

# PATCHED DATABASE
# The nets whose pins changed lose their wires; every other net keeps
# release 1.2's. flow/eco_held_route.tcl routes the touched nets from the
# DEF with every other wire held, and flow/eco_splice.tcl puts their wiring
# into this database.
set routed_list [open $::env(RESULTS_DIR)/6_0_routed_nets.tsv w]
puts $routed_list "# net, reason; written by flow/metal_eco.tcl"
foreach name [lsort [dict keys $touched]] {
  drop_wire [dict get $touched $name]
  puts $routed_list "$name\tpins changed by the revision"
}
close $routed_list
orfs_write_db $::env(RESULTS_DIR)/6_0_patched.odb
write_def $::env(RESULTS_DIR)/6_0_patched.def
