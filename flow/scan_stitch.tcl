set block [ord::get_db_block]

# CLOCK DOMAIN OF EACH FLOP
# Walk from the clock pin through clock gates and buffers up to the port.
proc clock_port { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $net != "NULL" && $depth < 32 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if { $next == "NULL" } {
      set next [$inst findITerm A]
    }
    if { $next == "NULL" } {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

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
set chains {}
set core_items [lsort -command { apply {{a b} { expr { [item_x $a] - [item_x $b] } }} } \
  [chain_items [dict get $domain_flops core_clk]]]
set core_count [llength [dict get $domain_flops core_clk]]
set core_chains 15
set start 0
set placed 0
for { set chain 0 } { $chain < $core_chains } { incr chain } {
  set goal [expr { round(double($core_count) * ($chain + 1) / $core_chains) }]
  set strip {}
  while { $start < [llength $core_items] && $placed < $goal } {
    set item [lindex $core_items $start]
    lappend strip $item
    incr placed [llength $item]
    incr start
  }
  lappend chains [serpentine $strip]
}
lappend chains [serpentine [chain_items [dict get $domain_flops ring_clk]]]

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

