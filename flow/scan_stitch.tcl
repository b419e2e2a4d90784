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

# STITCH
set scan_en [[$block findBTerm scan_en] getNet]
foreach flop $flops {
  [$flop findITerm SE] connect $scan_en
}

set listing [open $::env(RESULTS_DIR)/scan_chains.txt w]
set chain 0
foreach items $chains {
  set chain_flops [concat {*}$items]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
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
  $scan_out connect $net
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
  utl::info FLW 932 "Chain $chain: [llength $chain_flops] flops"
  incr chain
}
close $listing
