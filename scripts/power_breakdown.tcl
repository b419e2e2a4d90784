proc fail { message } {
  puts "POWER BREAKDOWN FAIL: $message"
  exit 1
}

proc plain { object } {
  string map {\\ {}} [get_full_name $object]
}

proc setting { name default } {
  if { [info exists ::env($name)] && $::env($name) != "" } {
    return $::env($name)
  }
  return $default
}

if { [catch {

# INPUTS
# The sign-off command's power.tcl names the reads. Files that it took from
# its own run folder are looked for under SIGNOFF_DIR instead, so a copy of
# that folder can be measured after the next run has overwritten the build.
set repo [file dirname [file dirname [file normalize [info script]]]]
set signoff [file normalize [setting SIGNOFF_DIR $repo/build/signoff/potoroo_dnr]]
set power_dir $signoff/power
if { ![file readable $power_dir/power.tcl] } {
  fail "no $power_dir/power.tcl (set SIGNOFF_DIR to a sign-off run folder)"
}
set script [read [open $power_dir/power.tcl]]
foreach name {here libs odb spef annotate} {
  if { ![regexp "\\nset ::so::$name (\[^\\n\]*)" $script -> value] } {
    fail "power.tcl sets no ::so::$name"
  }
  set so($name) [lindex [eval list $value] 0]
}
set run_dir [file dirname $so(here)]
proc moved { path } {
  upvar run_dir run_dir signoff signoff
  if { [string first $run_dir/ $path] == 0 } {
    return $signoff/[string range $path [string length $run_dir/] end]
  }
  return $path
}
set libs [lmap lib $so(libs) { moved $lib }]
set odb [setting ODB [moved $so(odb)]]
set spef [moved $so(spef)]
set annotate [moved $so(annotate)]
set limits [setting LIMITS $repo/signoff/potoroo_dnr.limits.toml]
set out_dir [setting BREAKDOWN_DIR $repo/build/breakdown]

set missing {}
foreach file [concat $libs [list $odb $spef $annotate $limits $power_dir/ports.sdc \
    $power_dir/mode.sdc $power_dir/instances.tsv $signoff/report.json]] {
  if { ![file readable $file] } {
    lappend missing $file
  }
}
if { [llength $missing] > 0 } {
  fail "missing [join $missing {, }]"
}

# SIGN-OFF FIGURES
set text [read [open $signoff/report.json]]
if { ![regexp {"power_mw": ([-0-9.eE+]+)} $text -> signoff_mw] } {
  fail "no power_mw in $signoff/report.json"
}
set signoff_groups {}
foreach group {clock sequential combinational macro} {
  if { [regexp "\"${group}_power_mw\": (\[-0-9.eE+\]+)" $text -> value] } {
    lappend signoff_groups [format "%s %.2f" $group $value]
  }
}

# Fixed power that the sign-off adds for each macro master
set macro_mw [dict create]
set section ""
foreach line [split [read [open $limits]] \n] {
  regexp {^\s*\[([^\]]*)\]} $line -> section
  if { $section == "power" && [regexp {^\s*macro_mw\.(\S+)\s*=\s*([0-9.eE+-]+)} $line -> master value] } {
    dict set macro_mw $master $value
  }
}

set clock_ports {}
foreach {-> port} [regexp -all -inline {create_clock [^\n]*\[get_ports \{?([^\]\}]+)\}?\]} \
    [read [open $power_dir/mode.sdc]]] {
  lappend clock_ports $port
}
if { [llength $clock_ports] == 0 } {
  fail "no create_clock on a port in $power_dir/mode.sdc"
}

# SIGN-OFF TABLE
set table [open $power_dir/instances.tsv]
if { [gets $table] != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w" } {
  fail "instances.tsv has an unknown header"
}
set listed [dict create]
set line_number 1
while { [gets $table line] >= 0 } {
  incr line_number
  set fields [split $line \t]
  if { [llength $fields] != 6 || ![string is double -strict [lindex $fields 5]] } {
    fail "instances.tsv line $line_number cannot be read: $line"
  }
  dict set listed [lindex $fields 0] [lrange $fields 2 4]
}
close $table

# READS OF power.tcl
foreach lib $libs {
  read_liberty $lib
}
read_db $odb
set divider ""
set header [open $spef]
for { set count 0 } { $count < 200 && [gets $header line] >= 0 } { incr count } {
  if { [regexp {^\*DIVIDER\s+(\S)} $line -> divider] } {
    break
  }
}
close $header
if { $divider == "" } {
  fail "no *DIVIDER in the header of $spef"
}
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $power_dir/ports.sdc
namespace eval ::so {}
source $annotate
set scene [sta::cmd_scene]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master_area [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict set master_area [$master getName] \
    [expr { [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
}

# CLOCK NETWORK
# Every cell reached from a clock port through buffers, inverters and
# clock gates drives a clock net. Dummy loads are reached too, though their
# outputs are left open.
set clock_cells [dict create]
set clock_nets {}
set queue {}
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
    fail "clock port $port has no net in $odb"
  }
  lappend queue [get_nets [[$bterm getNet] getName]]
}
while { [llength $queue] > 0 } {
  set queue [lassign $queue net]
  foreach pin [get_pins -of_objects $net] {
    if { [get_property $pin direction] != "input" } {
      continue
    }
    set inst [$pin instance]
    set name [plain $inst]
    set cell [$inst liberty_cell]
    if { $cell == "NULL" || [dict exists $clock_cells $name] } {
      continue
    }
    if { [string match ICG* [get_property $inst ref_name]] } {
      if { ![get_property [$pin liberty_port] is_clock] } {
        continue
      }
      dict set clock_cells $name gate
    } elseif { [get_property $cell is_buffer] || [get_property $cell is_inverter] } {
      dict set clock_cells $name buffer
    } else {
      continue
    }
    foreach output [get_pins -of_objects $inst -filter "direction == output"] {
      if { [$output net] != "NULL" } {
        lappend queue [$output net]
        lappend clock_nets [$output net]
      }
    }
  }
}

# Wire share of each clock net's capacitance, by driver
set wire_share [dict create]
foreach net $clock_nets {
  set total [$net capacitance $scene max]
  set share [expr { $total > 0 ? [$net wire_capacitance $scene max] / $total : 0.0 }]
  foreach pin [get_pins -of_objects $net -filter "direction == output"] {
    dict set wire_share [plain [$pin instance]] $share
  }
}

# GROUPS
set registers [dict create]
foreach inst [all_registers -cells] {
  dict set registers [plain $inst] 1
}
set group_of [dict create]
set clocked [dict create]
set own_power [dict create]
set own_mw 0.0
foreach inst [sta::network_leaf_instances] {
  set name [plain $inst]
  set cell [$inst liberty_cell]
  set master [get_property $inst ref_name]
  if { [dict exists $clock_cells $name] } {
    set group [expr { [dict get $clock_cells $name] == "gate" ? "clock_gates" : "clock_buffers" }]
  } elseif { [string match spare* $name] } {
    set group spares
  } elseif { $cell != "NULL" && [get_property $cell is_memory] } {
    set group macros
  } elseif { [dict exists $registers $name] } {
    set group flops
  } elseif { $cell == "NULL" || [string match TAPCELL* $master] || [string match DECAP* $master] } {
    set group physical
  } else {
    switch -glob -- $name {
      hold* { set group hold }
      input* - output* - *_port_buffer { set group port }
      place* - wire* - load_slew* - rebuffer* - split* - max_cap* - max_length* - repair* - eco_* {
        set group repair
      }
      default { set group logic }
    }
  }
  dict set group_of $name [list $group $master]
  if { $group in {flops macros} || ($group == "spares" && [dict exists $registers $name]) } {
    dict set clocked $name $inst
  }
  set power [sta::instance_power $inst $scene]
  dict set own_power $name [lindex $power 0]
  set own_mw [expr { $own_mw + 1e3 * [lindex $power 3] }]
}

# CLOCK PINS OF REGISTERS AND MACROS
# The internal power of a flop or macro is computed again with every pin
# but the clock pin at zero activity, and what is left is the clock pin's
# share. Each pin keeps its duty, because the clock pin's tables depend on
# the state of D, SE, SI and QN through their when conditions.

# Read every duty before the first change, because a read after a change
# propagates the activities of the whole design again.
set quiet {}
dict for {name inst} $clocked {
  foreach pin [get_pins -of_objects $inst] {
    if { [$pin is_pwr_gnd] || [get_property [$pin liberty_port] is_clock] } {
      continue
    }
    lappend quiet $pin [lindex [get_property $pin activity] 1]
  }
}
foreach {pin duty} $quiet {
  set_power_activity -pins $pin -density 0 -duty $duty
}
set clock_pin [dict create]
dict for {name inst} $clocked {
  dict set clock_pin $name [lindex [sta::instance_power $inst $scene] 0]
}

# SUMS
set rows {
  macros "macros"
  macro_fixed "macros, fixed power.macro_mw"
  clock_buffers "clock buffers and inverters"
  clock_gates "clock gates (ICG)"
  flop_clock "flip-flop clock pins"
  macro_clock "macro clock pins"
  clock_wires "clock wires"
  flops "flip-flops without clock pins"
  logic "combinational logic"
  hold "hold buffers"
  port "port buffers"
  repair "other repair buffers"
  physical "taps and fill"
  spares "spare cells without clock pins"
  spare_clock "spare flip-flop clock pins"
}
foreach {row label} $rows {
  foreach column {cells area internal switching leakage fixed} {
    set sum($row,$column) 0.0
  }
}
proc add { row column value } {
  upvar sum sum
  set sum($row,$column) [expr { $sum($row,$column) + $value }]
}

set unlisted {}
set listed_mw 0.0
dict for {name entry} $group_of {
  lassign $entry group master
  if { ![dict exists $listed $name] } {
    lappend unlisted $name
    continue
  }
  lassign [dict get $listed $name] internal switching leakage
  set listed_mw [expr { $listed_mw + 1e3 * ($internal + $switching + $leakage) }]
  add $group cells 1
  add $group area [dict get $master_area $master]
  add $group leakage [expr { 1e3 * $leakage }]
  if { [dict exists $clocked $name] } {
    set pin_part [expr { 1e3 * [dict get $clock_pin $name] }]
    add [dict get {flops flop_clock macros macro_clock spares spare_clock} $group] internal $pin_part
    add $group internal [expr { 1e3 * $internal - $pin_part }]
  } else {
    add $group internal [expr { 1e3 * $internal }]
  }
  if { [dict exists $wire_share $name] } {
    set wire_part [expr { 1e3 * $switching * [dict get $wire_share $name] }]
    add clock_wires switching $wire_part
    add $group switching [expr { 1e3 * $switching - $wire_part }]
  } else {
    add $group switching [expr { 1e3 * $switching }]
  }
  if { $group == "macros" } {
    if { ![dict exists $macro_mw $master] } {
      fail "no power.macro_mw for $master in $limits"
    }
    add macro_fixed fixed [dict get $macro_mw $master]
  }
}
if { [llength $unlisted] > 0 } {
  fail "[llength $unlisted] instances of the database are not in instances.tsv, first [lindex $unlisted 0]"
}
if { [dict size $listed] != [dict size $group_of] } {
  fail "instances.tsv lists [dict size $listed] instances, the database has [dict size $group_of]"
}

# REPORT
file mkdir $out_dir
set report [open $out_dir/power_breakdown.txt w]
proc say { text } {
  upvar report report
  puts $report $text
  puts $text
}
set total 0.0
foreach {row label} $rows {
  set sum($row,total) [expr { $sum($row,internal) + $sum($row,switching) + $sum($row,leakage) + $sum($row,fixed) }]
  set total [expr { $total + $sum($row,total) }]
}
say "sign-off run $signoff"
say "database $odb"
say "parasitics $spef"
say ""
say [format "%-31s %7s %10s %9s %9s %9s %9s %6s" group cells area_um2 internal switching leakage total share]
say [format "%-31s %7s %10s %9s %9s %9s %9s %6s" "" "" "" mW mW mW mW %]
set cell_sum 0
set area_sum 0.0
foreach {row label} $rows {
  set cells ""
  set area ""
  set parts [list [format %.3f $sum($row,internal)] [format %.3f $sum($row,switching)] \
    [format %.3f $sum($row,leakage)]]
  if { $row == "macro_fixed" } {
    set parts {"" "" ""}
  } elseif { $row ni {flop_clock macro_clock clock_wires spare_clock} } {
    set cells [format %d [expr { int($sum($row,cells)) }]]
    set area [format %.1f $sum($row,area)]
    incr cell_sum [expr { int($sum($row,cells)) }]
    set area_sum [expr { $area_sum + $sum($row,area) }]
  }
  say [format "%-31s %7s %10s %9s %9s %9s %9.3f %6.2f" $label $cells $area {*}$parts \
    $sum($row,total) [expr { 100.0 * $sum($row,total) / $total }]]
}
foreach column {internal switching leakage} {
  set column_sum($column) 0.0
  foreach {row label} $rows {
    set column_sum($column) [expr { $column_sum($column) + $sum($row,$column) }]
  }
}
say [format "%-31s %7d %10.1f %9.3f %9.3f %9.3f %9.3f %6.2f" total $cell_sum $area_sum $column_sum(internal) \
  $column_sum(switching) $column_sum(leakage) $total 100.0]

set clock_mw 0.0
foreach row {clock_buffers clock_gates flop_clock macro_clock spare_clock clock_wires} {
  set clock_mw [expr { $clock_mw + $sum($row,total) }]
}
say ""
say "clock pins: internal power of the flops and macros with every other pin at"
say "  zero activity, each pin keeping its duty; the rest stays with the cell"
say "clock wires: switching power of the clock nets times the wire share of each"
say "  net's capacitance; the pin share stays with the driving buffer or gate, and"
say "  the clock ports' own nets have no driving cell, so no power in any total"
say "fixed macro power: power.macro_mw of the limits file, added by the sign-off"
say "  for each macro and not split by pin"
say ""
say [format "clock network (buffers, gates, flop and macro clock pins, wires): %.3f mW, %.2f%%" \
  $clock_mw [expr { 100.0 * $clock_mw / $total }]]
say [format "macros with their clock pins and fixed power: %.3f mW" \
  [expr { $sum(macros,total) + $sum(macro_clock,total) + $sum(macro_fixed,total) }]]
say "the sign-off's own groups, mW: [join $signoff_groups {, }]"
say "clock ports [join $clock_ports {, }], [llength $clock_nets] clock nets below them"

# Leaves of the spare flip-flops, with whatever else they clock
set spare_flops 0
set spare_leaves [dict create]
dict for {name inst} $clocked {
  if { [lindex [dict get $group_of $name] 0] != "spares" } {
    continue
  }
  incr spare_flops
  foreach pin [get_pins -of_objects $inst] {
    if { ![$pin is_pwr_gnd] && [get_property [$pin liberty_port] is_clock] && [$pin net] != "NULL" } {
      foreach driver [get_pins -of_objects [$pin net] -filter "direction == output"] {
        dict set spare_leaves [plain [$driver instance]] [$pin net]
      }
    }
  }
}
set leaf_mw 0.0
set leaf_sinks 0
dict for {driver net} $spare_leaves {
  if { [dict exists $listed $driver] } {
    lassign [dict get $listed $driver] internal switching leakage
    set leaf_mw [expr { $leaf_mw + 1e3 * ($internal + $switching + $leakage) }]
  }
  incr leaf_sinks [expr { [llength [get_pins -of_objects $net -filter "direction == input"]] }]
}
say [format "spare flip-flops: %d clock pins, %.3f mW; their %d leaf drivers %.3f mW with wires, shared by %d sinks" \
  $spare_flops $sum(spare_clock,total) [dict size $spare_leaves] $leaf_mw $leaf_sinks]

set fixed_mw $sum(macro_fixed,total)
set difference [expr { 100.0 * ($total - $signoff_mw) / $signoff_mw }]
say ""
say [format "this run's own power of the same reads: %.3f mW, instances.tsv %.3f mW" $own_mw $listed_mw]
say [format "groups %.3f mW against the sign-off total %.3f mW: %+.4f%% (limit 0.1%%)" \
  $total $signoff_mw $difference]
set own_difference [expr { 100.0 * ($own_mw + $fixed_mw - $signoff_mw) / $signoff_mw }]
if { abs($difference) > 0.1 || abs($own_difference) > 0.1 } {
  say [format "POWER BREAKDOWN FAIL: the groups differ by %+.4f%% and the reads by %+.4f%% from the sign-off total" \
    $difference $own_difference]
  close $report
  exit 1
}
say "POWER BREAKDOWN PASS"
close $report

} message] } {
  fail $message
}
