set block [ord::get_db_block]

source $::env(POTOROO_FLOW_DIR)/clock_domain.tcl

set flops {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    lappend flops $inst
  }
}

set domain_flops [dict create core_clk {} ring_clk {}]
foreach flop $flops {
  set port [clock_port [$flop findITerm CLK]]
  if { ![dict exists $domain_flops $port] } {
    utl::error FLW 930 "[$flop getName] is clocked from '$port', not core_clk or ring_clk."
  }
  dict lappend domain_flops $port $flop
}

# LINKS THAT MUST STAY TOGETHER
# A synchronizer's first stage is followed in its chain by its own second
# stage, so that no chain ends on it and its output reaches only that flop.
proc chain_items { flops } {
  set by_name [dict create]
  foreach flop $flops {
    dict set by_name [$flop getName] $flop
  }
  set items {}
  set taken [dict create]
  foreach flop $flops {
    set name [$flop getName]
    set cut [string first first_stage $name]
    if { $cut < 0 } {
      continue
    }
    set prefix [string range $name 0 [expr { $cut - 1 }]]
    set partners {}
    dict for {other inst} $by_name {
      if { [string first $prefix $other] == 0 && [string first first_stage $other] < 0 } {
        lappend partners $inst
      }
    }
    if { [llength $partners] != 1 } {
      utl::error FLW 931 "$name has [llength $partners] second stages, expected one."
    }
    lappend items [list $flop [lindex $partners 0]]
    dict set taken $name 1
    dict set taken [[lindex $partners 0] getName] 1
  }
  foreach flop $flops {
    if { ![dict exists $taken [$flop getName]] } {
      lappend items [list $flop]
    }
  }
  return $items
}

proc item_x { item } {
  return [lindex [[lindex $item 0] getLocation] 0]
}

proc item_y { item } {
  return [lindex [[lindex $item 0] getLocation] 1]
}

# Items of one strip run north on its west half and back south on its east
# half, so the chain starts and ends at the south edge.
proc serpentine { items } {
  set by_x [lsort -command { apply {{a b} { expr { [item_x $a] - [item_x $b] } }} } $items]
  set half [expr { [llength $by_x] / 2 }]
  set west [lrange $by_x 0 [expr { $half - 1 }]]
  set east [lrange $by_x $half end]
  set up [lsort -command { apply {{a b} { expr { [item_y $a] - [item_y $b] } }} } $west]
  set down [lsort -command { apply {{a b} { expr { [item_y $b] - [item_y $a] } }} } $east]
  return [concat $up $down]
}

# CHAIN ORDER
# The flops of each clock are cut west to east into strips, one for each of
# its chains in the chain table, whose lengths differ by one at most. A
# synchronizer pair that would overfill a strip waits for the next one, and
# the next single flop takes its place.
proc split_strips { items count } {
  set total 0
  foreach item $items {
    incr total [llength $item]
  }
  set strips {}
  for { set strip_index 0 } { $strip_index < $count } { incr strip_index } {
    set goal [expr { ($total * ($strip_index + 1)) / $count - ($total * $strip_index) / $count }]
    set strip {}
    set length 0
    while { $length < $goal && [llength $items] } {
      set pick 0
      if { $length + [llength [lindex $items 0]] > $goal } {
        set pick [lsearch [lmap item $items { llength $item }] 1]
        if { $pick < 0 } {
          set pick 0
        }
      }
      set item [lindex $items $pick]
      set items [lreplace $items $pick $pick]
      lappend strip $item
      incr length [llength $item]
    }
    lappend strips [serpentine $strip]
  }
  if { [llength $items] } {
    utl::error FLW 948 "[llength $items] scan items left over after $count strips."
  }
  return $strips
}

source $::env(PROJECT_DIR)/constraints/scan_chains.tcl
set chain_clocks [scan_chain_clocks]
set chains [lrepeat [llength $chain_clocks] {}]
foreach clock {core_clk ring_clk} {
  set indices [lsearch -all -exact $chain_clocks $clock]
  if { [llength $indices] == 0 } {
    utl::error FLW 949 "The chain table gives $clock no chain."
  }
  set items [lsort -command { apply {{a b} { expr { [item_x $a] - [item_x $b] } }} } \
    [chain_items [dict get $domain_flops $clock]]]
  foreach chain $indices strip [split_strips $items [llength $indices]] {
    lset chains $chain $strip
  }
}

# PORT BUFFERS
# Placement buffered the ports before the chains were joined to them, so the
# scan ports get their buffers here: every switching port then drives or
# loads one buffer, and a chain's end no longer shares a net with the logic.
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

proc place_port_buffer { buffer bterm } {
  set core [[ord::get_db_block] getCoreArea]
  set pin [$bterm getBBox]
  set x [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
  set x [expr { min(max($x, [$core xMin]), [$core xMax] - 1000) }]
  $buffer setLocation $x [$core yMin]
  $buffer setPlacementStatus PLACED
}

# Returns the net behind an input port's buffer, adding the buffer if needed.
proc buffered_input { bterm master } {
  set block [ord::get_db_block]
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block [$bterm getName]]
    $bterm connect $net
  }
  set loads [$net getITerms]
  if { [llength $loads] == 1 } {
    set load_inst [[lindex $loads 0] getInst]
    if { [string match BUF* [[$load_inst getMaster] getName]] } {
      return [[$load_inst findITerm Y] getNet]
    }
  }
  set base [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block $master "${base}_port_buffer"]
  set inner [odb::dbNet_create $block "${base}_buffered"]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $inner
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inner
  place_port_buffer $buffer $bterm
  return $inner
}

proc buffer_output { bterm net master } {
  set block [ord::get_db_block]
  set base [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block $master "${base}_port_buffer"]
  set outer [odb::dbNet_create $block "${base}_port"]
  $bterm disconnect
  $bterm connect $outer
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $outer
  place_port_buffer $buffer $bterm
}

# STITCH
set scan_en [buffered_input [$block findBTerm scan_en] $port_buffer]
foreach flop $flops {
  [$flop findITerm SE] connect $scan_en
}

set listing [open $::env(RESULTS_DIR)/scan_chains.txt w]
set chain 0
foreach items $chains {
  set chain_flops [concat {*}$items]
  set net [buffered_input [$block findBTerm "scan_in\[$chain\]"] $port_buffer]
  foreach flop $chain_flops {
    [$flop findITerm SI] connect $net
    set qn [$flop findITerm QN]
    set net [$qn getNet]
    if { $net == "NULL" } {
      set net [odb::dbNet_create $block "[$flop getName]_scan_qn"]
      $qn connect $net
    }
    puts $listing "$chain [$flop getName]"
  }

  # scan_out was tied low in the RTL; its tie cell goes once unloaded.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  if { $tie_net != "NULL" && [llength [$tie_net getBTerms]] == 0 } {
    set loads 0
    foreach iterm [$tie_net getITerms] {
      if { [$iterm isInputSignal] } {
        incr loads
      }
    }
    if { $loads == 0 } {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }
  buffer_output $scan_out $net $port_buffer
  utl::info FLW 932 "Chain $chain: [llength $chain_flops] flops"
  incr chain
}
close $listing

