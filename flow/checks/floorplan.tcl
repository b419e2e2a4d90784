set db_file [expr { [info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::env(RESULTS_DIR)/$::env(CHECK_STAGE).odb" }]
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
  return [expr { $value / 1000.0 }]
}

set core [$block getCoreArea]
set die [$block getDieArea]
puts $report "database $db_file"

# DIE AND UTILIZATION
# Each variant's outline, fixed from its own netlist with a 2.16 um core
# margin: die width and height, then the core, in nm.
set outlines {
  base {168480 112320 2160 2160 166320 110160}
  m1   {168480 112320 2160 2160 166320 110160}
  t9   {181440 120960 2160 2160 179280 118800}
}
set variant [file tail $::env(RESULTS_DIR)]
if { [dict exists $outlines $variant] } {
  lassign [dict get $outlines $variant] die_x die_y core_x0 core_y0 core_x1 core_y1
} else {
  verdict $report 0 "variant $variant has no outline"
  lassign {-1 -1 -1 -1 -1 -1} die_x die_y core_x0 core_y0 core_x1 core_y1
}
set aspect [expr { double([$die dx]) / [$die dy] }]
verdict $report [expr { [$die xMin] == 0 && [$die yMin] == 0 && [$die xMax] == $die_x && [$die yMax] == $die_y }] \
  [format "die %.2f x %.2f um (fixed outline %.2f x %.2f um)" [um [$die dx]] [um [$die dy]] [um $die_x] [um $die_y]]
verdict $report [expr { abs($aspect - 1.5) < 0.001 }] [format "die aspect %.4f (3:2)" $aspect]
verdict $report [expr { [$core xMin] == $core_x0 && [$core yMin] == $core_y0 && [$core xMax] == $core_x1 && [$core yMax] == $core_y1 }] \
  [format "core %.2f %.2f %.2f %.2f um (2.16 um margin)" [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]

set swap_file $::env(REPORTS_DIR)/2_scan_swap.rpt
set utilization ""
if { [file exists $swap_file] } {
  set handle [open $swap_file r]
  foreach line [split [read $handle] "\n"] {
    if { [lindex $line 0] == "utilization_pct" } {
      set utilization [lindex $line 1]
    }
  }
  close $handle
}
verdict $report [expr { $utilization != "" && abs($utilization - 54.0) <= 2.0 }] \
  "utilization after the scan swap $utilization% (band 52% to 56%)"

# MACROS
# Slot, row and required orientation of each SRAM.
set slots {
  f0_even north R180  f0_odd north R180  dist_even north R180
  f1_even south MY    f1_odd south MY    dist_odd south MY
}
set halo 2000
set channel 10000
set macros {}
foreach {slot row orient} $slots {
  set inst [$block findInst u_line_buffer.u_sram_$slot.u_macro]
  if { $inst == "NULL" } {
    verdict $report 0 "macro $slot missing"
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  verdict $report [expr { [$inst getOrient] == $orient }] "$slot orientation [$inst getOrient] (want $orient)"
  verdict $report [expr { [$inst getPlacementStatus] in {FIRM LOCKED} }] "$slot status [$inst getPlacementStatus]"
  if { $row == "north" } {
    # The north row may stand up to one M4 pitch below the edge, to put its
    # pins on the M4 tracks.
    set gap [expr { [$core yMax] - [$box yMax] }]
    verdict $report [expr { $gap >= 0 && $gap < 48 }] "$slot flush with the north core edge ($gap nm below)"
  } else {
    verdict $report [expr { [$box yMin] == [$core yMin] }] "$slot flush with the south core edge"
  }
  verdict $report [expr { [$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] }] "$slot inside the core"
  # A pin is 24 nm high, centered on an M4 track at 12 nm + k x 48 nm.
  set clock_pin_y [[[$inst findITerm clk] getBBox] yMin]
  verdict $report [expr { $clock_pin_y % 48 == 0 }] "$slot pins on the M4 tracks"

  # Signal pins must face east: their mean x lies in the east half.
  set pin_x 0
  set pins 0
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} } {
      continue
    }
    set pin_box [$iterm getBBox]
    incr pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
    incr pins
  }
  set east [expr { $pins > 0 && $pin_x / $pins > ([$box xMin] + [$box xMax]) / 2 }]
  verdict $report $east "$slot pins face east"
}

foreach inst $macros {
  set box [$inst getBBox]
  set reach_x [expr { [$box xMax] + $channel }]
  foreach other $macros {
    if { $other == $inst } {
      continue
    }
    set other_box [$other getBBox]
    set same_band [expr { [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin] }]
    set blocks [expr { $same_band && [$other_box xMin] < $reach_x && [$other_box xMax] > [$box xMin] }]
    if { $blocks } {
      verdict $report 0 "[$other getName] lies in the pin channel of [$inst getName]"
    }
  }
  set near 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { [$row_box xMin] < [$box xMax] + $halo && [$row_box xMax] > [$box xMin] - $halo &&
         [$row_box yMin] < [$box yMax] + $halo && [$row_box yMax] > [$box yMin] - $halo } {
      incr near
    }
  }
  verdict $report [expr { $near == 0 }] "[$inst getName]: $near rows inside its [um $halo] um halo"
}

# PINS
proc bus { name width } {
  set bits {}
  for { set i 0 } { $i < $width } { incr i } {
    lappend bits "$name\[$i\]"
  }
  return $bits
}
set sides [dict create]
foreach name [concat [bus s_axis_tdata 64] s_axis_tuser s_axis_tlast s_axis_tvalid s_axis_tready] {
  dict set sides $name west
}
foreach name [concat [bus m_axis_tdata 48] m_axis_tuser m_axis_tlast m_axis_tvalid m_axis_tready] {
  dict set sides $name east
}
foreach name [concat core_rst_n ring_rst_n ring_clk ring_in_valid [bus ring_in_data 16] \
    ring_out_valid [bus ring_out_data 16]] {
  dict set sides $name north
}
foreach name [concat core_clk scan_en [bus scan_in 16] [bus scan_out 16]] {
  dict set sides $name south
}

set wrong 0
set clock_x 0
set scan_east 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set pin [lindex [$bterm getBPins] 0]
  if { $pin == "" } {
    verdict $report 0 "$name has no pin"
    continue
  }
  set box [$pin getBBox]
  set layer [[[lindex [$pin getBoxes] 0] getTechLayer] getName]
  if { [$box xMin] <= [$die xMin] } {
    set side west
  } elseif { [$box xMax] >= [$die xMax] } {
    set side east
  } elseif { [$box yMin] <= [$die yMin] } {
    set side south
  } else {
    set side north
  }
  set want [expr { [dict exists $sides $name] ? [dict get $sides $name] : "none" }]
  set want_layer [expr { $side in {west east} ? "M4" : "M5" }]
  if { $side != $want || $layer != $want_layer } {
    puts $report "FAIL $name on the $side edge in $layer (want $want in $want_layer)"
    incr wrong
  }
  if { $name == "core_clk" } {
    set clock_x [$box xMin]
  }
  if { [string match scan_* $name] } {
    set scan_east [expr { max($scan_east, [$box xMax]) }]
  }
}
verdict $report [expr { $wrong == 0 }] "$wrong pins off their edge or layer"
verdict $report [expr { [$die xMax] - $clock_x < 10000 }] \
  [format "core_clk %.2f um from the south-east corner" [um [expr { [$die xMax] - $clock_x }]]]
verdict $report [expr { $scan_east < $clock_x }] "scan pins west of core_clk"

# LAYERS
verdict $report [expr { $::env(MAX_ROUTING_LAYER) == "M7" }] "signal routing up to $::env(MAX_ROUTING_LAYER)"
set supply_layers {}
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { ![$wire isVia] } {
        set name [[$wire getTechLayer] getName]
        if { $name ni $supply_layers } {
          lappend supply_layers $name
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        verdict $report [expr { [[$box getTechLayer] getName] in {M8 M9} }] \
          "[$net getName] pin on [[$box getTechLayer] getName]"
      }
    }
  }
}
verdict $report [expr { "M8" in $supply_layers && "M9" in $supply_layers }] \
  "supply straps on [lsort $supply_layers]"

# SCAN CHAINS
# Chains are followed from scan_in through buffers to the next SI pin.
proc clock_port { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $net != "NULL" && $depth < 64 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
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
        if { [$iterm getMTerm] != "NULL" && [[$iterm getMTerm] getName] == "SI" } {
          return [list flop [$iterm getInst]]
        }
      }
      foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if { [$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [$master getName]] } {
          set out [[$iterm getInst] findITerm Y]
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

# Clock of every scan flop
set all_flops 0
set flop_clocks [dict create]
set clock_flops [dict create]
set spares [dict create]
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    incr all_flops
    set clock [clock_port [$inst findITerm CLK]]
    dict set flop_clocks [$inst getName] $clock
    dict incr clock_flops $clock
    if { [string match spare* [$inst getName]] } {
      dict incr spares $clock
    }
  }
}

# CHAIN TABLE
# SCAN_CHAIN_TABLE names another table, for a database stitched to an older map.
source $::env(PROJECT_DIR)/constraints/scan_chains.tcl
set table [expr { [info exists ::env(SCAN_CHAIN_TABLE)] ? $::env(SCAN_CHAIN_TABLE) : "" }]
set table_name [expr { $table == "" ? "constraints/scan_chains.tsv" : $table }]
set chain_clocks {}
if { [catch { scan_chain_clocks $table } message] } {
  verdict $report 0 "chain table unreadable: $message"
} else {
  set chain_clocks $message
}
set scan_ports 0
while { [$block findBTerm "scan_in\[$scan_ports\]"] != "NULL" } {
  incr scan_ports
}
verdict $report [expr { [llength $chain_clocks] == $scan_ports && $scan_ports > 0 }] \
  "chain table $table_name: [llength $chain_clocks] chains for $scan_ports scan_in ports"

set unclocked 0
dict for {clock count} $clock_flops {
  if { $clock ni {core_clk ring_clk} } {
    incr unclocked $count
  }
}
verdict $report [expr { $unclocked == 0 }] "$unclocked scan flops clocked from neither core_clk nor ring_clk"

set first_in [$block findBTerm "scan_in\[0\]"]
set stitched [expr { $first_in != "NULL" && [$first_in getNet] != "NULL" && [llength [[$first_in getNet] getITerms]] > 0 }]
if { !$stitched } {
  puts $report "note: chains not stitched yet in this database"
} elseif { [llength $chain_clocks] == $scan_ports } {
  set lengths [dict create core_clk {} ring_clk {}]
  set members [dict create core_clk {} ring_clk {}]
  set seen [dict create]
  for { set chain 0 } { $chain < [llength $chain_clocks] } { incr chain } {
    set want [lindex $chain_clocks $chain]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last ""
    set end ""
    set crossed 0
    while { 1 } {
      set link [next_link $net]
      if { [lindex $link 0] != "flop" } {
        set end [lindex $link 1]
        break
      }
      set flop [lindex $link 1]
      set last [$flop getName]
      if { [dict exists $seen $last] && [dict get $seen $last] == $chain } {
        break
      }
      dict set seen $last $chain
      incr length
      if { ![dict exists $flop_clocks $last] } {
        dict set flop_clocks $last [clock_port [$flop findITerm CLK]]
      }
      if { [dict get $flop_clocks $last] != $want } {
        incr crossed
      }
      set net [[$flop findITerm QN] getNet]
    }
    verdict $report [expr { $end == "scan_out\[$chain\]" }] "chain $chain: $length flops, ends at '$end'"
    verdict $report [expr { $crossed == 0 }] "chain $chain: $crossed flops outside $want"
    verdict $report [expr { $last != "" && [string first first_stage $last] < 0 }] "chain $chain: last flop $last"
    dict lappend lengths $want $length
    dict lappend members $want $chain
  }

  # BALANCE
  # The core chains are cut into strips of equal count, and the ring chains
  # into two halves by location.
  set core_flops [expr { [dict exists $clock_flops core_clk] ? [dict get $clock_flops core_clk] : 0 }]
  set core_spares [expr { [dict exists $spares core_clk] ? [dict get $spares core_clk] : 0 }]
  set core_lengths [dict get $lengths core_clk]
  set core_chains [llength $core_lengths]
  if { $core_chains == 0 } {
    verdict $report [expr { $core_flops == 0 }] "no core_clk chains for $core_flops core_clk flops"
  } else {
    set limit [expr { ($core_flops + $core_chains - 1) / $core_chains }]
    set longest [tcl::mathfunc::max {*}$core_lengths]
    verdict $report [expr { $longest <= $limit }] \
      "core_clk chains [dict get $members core_clk]: longest $longest flops (at most $limit, $core_flops flops with $core_spares spares on $core_chains chains)"
  }

  set ring_flops [expr { [dict exists $clock_flops ring_clk] ? [dict get $clock_flops ring_clk] : 0 }]
  set ring_spares [expr { [dict exists $spares ring_clk] ? [dict get $spares ring_clk] : 0 }]
  set ring_lengths [dict get $lengths ring_clk]
  if { [llength $ring_lengths] == 0 } {
    verdict $report [expr { $ring_flops == 0 }] "no ring_clk chains for $ring_flops ring_clk flops"
  } else {
    set spread [expr { [tcl::mathfunc::max {*}$ring_lengths] - [tcl::mathfunc::min {*}$ring_lengths] }]
    verdict $report [expr { $spread <= 1 }] \
      "ring_clk chains [dict get $members ring_clk]: [join $ring_lengths { and }] flops, $spread apart (at most 1, $ring_flops flops with $ring_spares spares)"
  }

  verdict $report [expr { [dict size $seen] == $all_flops }] "[dict size $seen] of $all_flops scan flops on chains"
}

close $report
set report [open $::env(CHECK_REPORT) a]
puts $report [expr { $failures == 0 ? "CHECK PASS" : "CHECK FAIL" }]
close $report
