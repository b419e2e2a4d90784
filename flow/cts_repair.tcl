set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Late and early mean of the rising core_clk arrival at the slow corner, in ps
proc slow_arrival { pin_name } {
  set arrival [pin_slow_arrival [sta::get_port_pin_error pin $pin_name]]
  if { $arrival == "" } {
    utl::error FLW 952 "$pin_name has no core_clk arrival."
  }
  return $arrival
}

proc pin_slow_arrival { pin } {
  sta::worst_slack_cmd max
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while { [$paths has_next] } {
      set path [$paths next]
      if { [regexp {^\S+ slow \S+ core_clk \^} [$path tag]] } {
        lappend times [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
  }
  if { [llength $times] == 0 } {
    return ""
  }
  return [expr { ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0 }]
}

proc iterm_center { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# LEAF BUFFERS BESIDE THEIR REGISTERS
# Some gated registers lie on both sides of the SRAM rows, and the builder
# legalizes their leaf buffers into the macro channels, up to 75 um away,
# which gave 107 ps of clock slew at TT. A leaf buffer whose registers see
# over 45 ps at the slow corner is moved to the middle of them, and
# detailed placement below puts it on a site.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set slow_leaves {}
foreach pin [all_registers -clock_pins] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if { $net == "NULL" || [get_property $pin slew_max] <= 45.0 } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver != "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]] } {
    lappend slow_leaves [$driver getInst]
  }
}
foreach buffer [lsort -unique $slow_leaves] {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [iterm_center $iterm] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  $buffer setLocation [expr { $sum_x / $count }] [expr { $sum_y / $count }]
}
utl::info FLW 956 "[llength [lsort -unique $slow_leaves]] leaf buffers moved beside their registers."

# ROOT BUFFER AT THE PIN
# The SDC drives core_clk with a BUFx2, which is slow on the long wire from
# the south-east pin to the tree's root (over 100 ps at SS). A strong buffer
# beside the pin takes that wire.
set clock_pin [lindex [[$block findBTerm core_clk] getBPins] 0]
set pin_box [$clock_pin getBBox]
set root_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu }]
set root_y [expr { [[$block getCoreArea] yMin] / double($dbu) + 0.5 }]
insert_buffer -net core_clk -buffer_cell BUFx16f_ASAP7_75t_$::env(CLOCK_VT) \
  -location [list $root_x $root_y] -buffer_name clkbuf_root_core_clk -net_name clknet_root_core_clk

# EARLY CLOCK GATES
# The builder balances most gated branches within a few ps, but left one
# gate 45 ps ahead of the registers' mean. Such a gate gets a BUFx4 on its
# clock input, one a round, until its registers are within GATE_BALANCE_PS
# of the mean.
proc gate_of { net } {
  for { set depth 0 } { $depth < 32 } { incr depth } {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "NULL" } {
      return ""
    }
    set master [[$driver getMaster] getName]
    if { [string match ICG* $master] } {
      return $driver
    }
    if { ![regexp {^(BUF|INV|CKINV)} $master] } {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
source /opt/signoff/sdc.tcl
set gate_pins [dict create]
foreach pin [all_registers -clock_pins] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if { $net == "NULL" } {
    continue
  }
  set gate [gate_of $net]
  if { $gate != "" && [pin_slow_arrival $pin] != "" } {
    dict lappend gate_pins [$gate getName] $pin
  }
}
set pad_master BUFx4_ASAP7_75t_$::env(CLOCK_VT)
set padded 0
for { set round 0 } { $round < 3 } { incr round } {
  set mean [mean_clock_arrival core_clk slow]
  set early {}
  dict for {gate pins} $gate_pins {
    set sum 0.0
    foreach pin $pins {
      set sum [expr { $sum + [pin_slow_arrival $pin] }]
    }
    if { $sum / [llength $pins] < $mean - $::env(GATE_BALANCE_PS) } {
      lappend early $gate
    }
  }
  if { [llength $early] == 0 } {
    break
  }
  foreach gate $early {
    set inst [$block findInst $gate]
    lassign [$inst getLocation] x y
    insert_buffer -load_pins [list $gate/CLK] -buffer_cell $pad_master \
      -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
      -buffer_name clkbuf_gate_pad_$padded -net_name clknet_gate_pad_$padded
    [[$inst findITerm CLK] getNet] setSigType CLOCK
    incr padded
  }
  estimate_parasitics -placement
}
utl::info FLW 958 "$padded buffers put ahead of early clock gates."

# UNGATED TREE
# Outputs of the buffers between the core_clk port and the clock gates.
set tree_outputs {}
set queue [list [[$block findBTerm core_clk] getNet]]
while { [llength $queue] } {
  set next {}
  foreach net $queue {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]] } {
        continue
      }
      # The tree builder's dummy loads have no output net.
      set output [$inst findITerm Y]
      if { [$output getNet] != "NULL" } {
        lappend tree_outputs $output
        lappend next [$output getNet]
      }
    }
  }
  set queue $next
}

# SRAM CLOCK PINS ON THE TREE
# Each SRAM gets its own buffer beside its clock pin, fed from the tree
# output whose arrival plus the buffer's delay is nearest the registers'
# mean. A far tap is charged 0.2 ps/um, for its wire and its extra load.
set mean [mean_clock_arrival core_clk slow]
set target [expr { $mean - $::env(SRAM_CLOCK_ADVANCE_PS) }]
utl::info FLW 953 [format "Mean register arrival %.1f ps at the slow corner, SRAM target %.1f ps." \
  $mean $target]

set buffer_master [$db findMaster BUFx6f_ASAP7_75t_$::env(CLOCK_VT)]
set hung {}
foreach entry $::sram_clock_pins {
  lassign $entry inst_name
  regexp {u_sram_(\w+)\.} $inst_name -> slot
  set sram [$block findInst $inst_name]
  set clock_pin [$sram findITerm clk]
  lassign [iterm_center $clock_pin] pin_x pin_y

  # The pins face east, so the buffer goes 1 um into the channel.
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_sram_$slot]
  $buffer setLocation [expr { $pin_x + $dbu }] $pin_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_sram_$slot]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $clock_pin connect $net
  lappend hung [list $slot $buffer $clock_pin]
}

# Delay from the feeding net to the SRAM pin, first tried on the nearest tap
foreach item $hung {
  lassign $item slot buffer clock_pin
  lassign [iterm_center $clock_pin] pin_x pin_y
  set best ""
  foreach output $tree_outputs {
    lassign [iterm_center $output] x y
    set distance [expr { hypot($x - $pin_x, $y - $pin_y) / $dbu }]
    if { $best == "" || $distance < [lindex $best 1] } {
      set best [list $output $distance]
    }
  }
  [$buffer findITerm A] connect [[lindex $best 0] getNet]
}
estimate_parasitics -placement

foreach item $hung {
  lassign $item slot buffer clock_pin
  lassign [iterm_center $clock_pin] pin_x pin_y
  set input [$buffer findITerm A]
  set feed [lindex [[$input getNet] getITerms] 0]
  foreach iterm [[$input getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      set feed $iterm
    }
  }
  set sram_pin [[$clock_pin getInst] getName]/clk
  set feed_pin [[$feed getInst] getName]/Y
  set delay [expr { [slow_arrival $sram_pin] - [slow_arrival $feed_pin] }]

  set best ""
  foreach output $tree_outputs {
    lassign [iterm_center $output] x y
    set distance [expr { hypot($x - $pin_x, $y - $pin_y) / $dbu }]
    set pin_name [[$output getInst] getName]/Y
    set cost [expr { abs([slow_arrival $pin_name] + $delay - $target) + 0.2 * $distance }]
    if { $best == "" || $cost < [lindex $best 1] } {
      set best [list $output $cost]
    }
  }
  $input disconnect
  $input connect [[lindex $best 0] getNet]
}
estimate_parasitics -placement

foreach item $hung {
  lassign $item slot buffer clock_pin
  set arrival [slow_arrival [[$clock_pin getInst] getName]/clk]
  utl::info FLW 954 [format "SRAM %s clock at %.1f ps, %+.1f ps from the mean." \
    $slot $arrival [expr { $arrival - $mean }]]
}

# SCAN CHAIN ORDER
source $::env(POTOROO_FLOW_DIR)/scan_reorder.tcl

# CONSTRAINTS ON THE BUILT TREE
# Port delays count from the mean clock arrival at the registers, which
# exists only now, so the flow SDC is read again before any repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(POTOROO_FLOW_DIR)/hold_margin.tcl
set_hold_classes $::env(HOLD_SLACK_MARGIN)
estimate_parasitics -placement

# TIMING REPAIR
# The tree is held as built. Left free, setup repair once sized a trunk
# buffer up and put a BUFx2 into the trunk, which made two gated branches
# 25 ps late and the skew 93 ps.
source $::env(POTOROO_FLOW_DIR)/clock_hold.tcl
set held [hold_clock_network]
repair_timing_helper
release_clock_network $held

# POWER RECOVERY
# Cells with setup slack to spare are sized down here, before routing,
# because the ECO stage reroutes only the nets of the cells that it adds.
# The clock tree's buffers, gates and dummy loads are held as built.
set held [hold_clock_network]

# The cells between the data ports and the first or last register, and
# those registers, are held too: recovery would swap the port buffers to
# RVT, and the block's port arcs must stay those of its earlier release.
proc port_register { inst } {
  set master [$inst getMaster]
  return [expr { [$master isBlock] || [regexp {^(SDFH|DFF|ICG)} [$master getName]] }]
}
set queue {}
foreach bterm [$block getBTerms] {
  if { [$bterm getNet] != "NULL" && [$bterm getName] ni {core_clk ring_clk scan_en} } {
    lappend queue [list [$bterm getNet] [$bterm getIoType]]
  }
}
set port_cells [dict create]
while { [llength $queue] } {
  set queue [lassign $queue entry]
  lassign $entry net direction
  set reached {}
  foreach iterm [$net getITerms] {
    if { ($direction == "INPUT" && [$iterm isInputSignal]) || ($direction == "OUTPUT" && [$iterm isOutputSignal]) } {
      lappend reached [$iterm getInst]
    }
  }
  foreach inst $reached {
    if { [dict exists $port_cells [$inst getName]] } {
      continue
    }
    dict set port_cells [$inst getName] $inst
    if { [port_register $inst] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set next [$iterm getNet]
      if { $next == "NULL" || [$next getSigType] in {POWER GROUND} } {
        continue
      }
      if { ($direction == "INPUT" && [$iterm isOutputSignal]) || ($direction == "OUTPUT" && [$iterm isInputSignal]) } {
        lappend queue [list $next $direction]
      }
    }
  }
}
dict for {name inst} $port_cells {
  if { ![$inst isDoNotTouch] } {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
repair_timing -recover_power 100 -setup_margin $::env(POWER_RECOVERY_MARGIN_PS)
release_clock_network $held
utl::info FLW 957 "Power recovery held [llength $held] clock and port cells and clock nets."
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# ROOT PAD
# The block must stay a drop-in for its earlier release, to whose mean
# register arrivals the top level is balanced. Buffers are put ahead of each
# tree while one of them brings the mean at the slow corner nearer its
# target. Each round tries three sizes and keeps the best. A pad moves every
# register and SRAM alike, so the repaired timing inside the block stands.

# remove_buffers strips every buffer when its argument matches nothing, so
# the name is checked first.
proc remove_pad { buffer } {
  set name [$buffer getName]
  if { [[ord::get_db_block] findInst $name] == "NULL" } {
    utl::error FLW 959 "No pad $name to remove."
  }
  remove_buffers $name
  estimate_parasitics -placement
}

proc insert_pad { net master name } {
  set loads {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      lassign [iterm_center $iterm] x y
      incr sum_x $x
      incr sum_y $y
      set load $iterm
    }
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  insert_buffer -load_pins $loads -buffer_cell $master \
    -location [list [expr { double($sum_x) / [llength $loads] / $dbu }] \
      [expr { double($sum_y) / [llength $loads] / $dbu }]] \
    -buffer_name $name -net_name clknet_$name
  estimate_parasitics -placement
  # insert_buffer may add a number to the names it is given.
  return [[[$load getNet] getFirstOutput] getInst]
}

# The pads go between the port and the tree's first buffer, the only load
# of the port's net, so that every branch sees the same added delay.
foreach {clock target} [list core_clk $::env(CLOCK_MEAN_TARGET_PS) ring_clk $::env(RING_CLOCK_MEAN_TARGET_PS)] {
  set root_net [[$block findBTerm $clock] getNet]
  set mean [mean_clock_arrival $clock slow]
  set pads 0
  while { $pads < 2 } {
    set best ""
    foreach size { 4 6f 12 } {
      set master BUFx${size}_ASAP7_75t_$::env(CLOCK_VT)
      set pad [insert_pad $root_net $master clkbuf_${clock}_pad_$pads]
      set padded_mean [mean_clock_arrival $clock slow]
      if { abs($padded_mean - $target) < abs($mean - $target)
           && ($best == "" || abs($padded_mean - $target) < abs([lindex $best 1] - $target)) } {
        set best [list $master $padded_mean]
      }
      remove_pad $pad
    }
    if { $best == "" } {
      break
    }
    set pad [insert_pad $root_net [lindex $best 0] clkbuf_${clock}_pad_$pads]
    set mean [mean_clock_arrival $clock slow]
    set root_net [[$pad findITerm Y] getNet]
    $root_net setSigType CLOCK
    if { $clock == "core_clk" } {
      lappend tree_outputs [$pad findITerm Y]
    }
    utl::info FLW 959 [format "%s ahead of the %s tree, mean register arrival %.1f ps at the slow corner." \
      [lindex $best 0] $clock $mean]
    incr pads
  }
}
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# TRUNK RULE
# Nets of the ungated tree that drive only buffers and clock gates get
# double spacing. Double width was tried and left 236 RECTONLY markers on
# M2 to M5 at the jogs of the wide wires after five router iterations, so
# the width stays single. The rule is assigned after repair, which can stop
# on rules set by the tree builder (ODB-0445).
create_ndr -name clock_trunk -spacing {M2:M7 *2}
set trunk_nets [list [[$block findBTerm core_clk] getNet]]
foreach output $tree_outputs {
  lappend trunk_nets [$output getNet]
}
set trunk 0
foreach net [lsort -unique $trunk_nets] {
  set leaf 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { [$iterm isInputSignal] && ![regexp {^(BUF|ICG)} [$master getName]] } {
      set leaf 1
    }
  }
  if { !$leaf } {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk
  }
}
utl::info FLW 955 "Trunk rule on $trunk core_clk nets."

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_clock_skew
