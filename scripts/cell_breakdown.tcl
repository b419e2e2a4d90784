proc fail { message } {
  puts "CELL BREAKDOWN FAIL: $message"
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
# The reads are those of the sign-off command's power.tcl, with files of
# its run folder looked for under SIGNOFF_DIR.
set repo [file dirname [file dirname [file normalize [info script]]]]
set signoff [file normalize [setting SIGNOFF_DIR $repo/build/signoff/potoroo_dnr]]
set power_dir $signoff/power
if { ![file readable $power_dir/power.tcl] } {
  fail "no $power_dir/power.tcl (set SIGNOFF_DIR to a sign-off run folder)"
}
set script [read [open $power_dir/power.tcl]]
foreach name {here libs odb annotate} {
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
set annotate [moved $so(annotate)]
set out_dir [setting BREAKDOWN_DIR $repo/build/breakdown]

set missing {}
foreach file [concat $libs [list $odb $annotate $power_dir/mode.sdc]] {
  if { ![file readable $file] } {
    lappend missing $file
  }
}
if { [llength $missing] > 0 } {
  fail "missing [join $missing {, }]"
}

set period [dict create]
foreach {-> value port} [regexp -all -inline {create_clock [^\n]*-period (\S+) [^\n]*\[get_ports \{?([^\]\}]+)\}?\]} \
    [read [open $power_dir/mode.sdc]]] {
  dict set period $port $value
}
if { [dict size $period] == 0 } {
  fail "no create_clock on a port in $power_dir/mode.sdc"
}

foreach lib $libs {
  read_liberty $lib
}
read_db $odb
namespace eval ::so {}
source $annotate
set block [ord::get_db_block]

set registers [dict create]
foreach inst [all_registers -cells] {
  dict set registers [plain $inst] $inst
}

# CLOCK TREE
# Walked from each clock port through buffers, inverters and clock gates.
# A cell's level counts the cells from the port to it, itself included.
set tree [dict create]
set sinks [dict create]
set others 0
foreach port [dict keys $period] {
  set bterm [$block findBTerm $port]
  if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
    fail "clock port $port has no net in $odb"
  }
  set queue [list [list [get_nets [[$bterm getNet] getName]] 0 0 ""]]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue item]
    lassign $item net level gated driver
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set inst [$pin instance]
      set name [plain $inst]
      set cell [$inst liberty_cell]
      if { $cell == "NULL" || [dict exists $tree $name] } {
        continue
      }
      set is_clock [get_property [$pin liberty_port] is_clock]
      if { [string match ICG* [get_property $inst ref_name]] && $is_clock } {
        set type gate
        if { $driver != "" } {
          dict set tree $driver gate_load 1
        }
      } elseif { [get_property $cell is_buffer] || [get_property $cell is_inverter] } {
        set type buffer
      } elseif { $is_clock && ([dict exists $registers $name] || [get_property $cell is_memory]) } {
        dict set sinks $name [list $port $gated]
        if { $driver != "" } {
          dict set tree $driver sink 1
        }
        continue
      } else {
        incr others
        continue
      }
      dict set tree $name [dict create type $type port $port level [expr { $level + 1 }] \
        gated $gated master [get_property $inst ref_name] sink 0 gate_load 0]
      foreach output [get_pins -of_objects $inst -filter "direction == output"] {
        if { [$output net] != "NULL" } {
          lappend queue [list [$output net] [expr { $level + 1 }] \
            [expr { $gated || $type == "gate" }] $name]
        }
      }
    }
  }
}

set unreached {}
dict for {name inst} $registers {
  if { ![dict exists $sinks $name] } {
    lappend unreached $name
  }
}
if { [llength $unreached] > 0 } {
  fail "[llength $unreached] registers have a clock pin not reached from a clock port, first [lindex $unreached 0]"
}

# Tree-named cells that the walk missed would be counted nowhere
set missed 0
foreach inst [$block getInsts] {
  if { [string match clkbuf_* [$inst getName]] || [string match clkload* [$inst getName]] \
      || [string match delaybuf* [$inst getName]] } {
    if { ![dict exists $tree [string map {\\ {}} [$inst getName]]] } {
      incr missed
    }
  }
}
if { $missed > 0 } {
  fail "$missed cells named as the tree builder names them are not reached from a clock port"
}

# CLOCK BUFFER KINDS
set kinds {trunk leaf gated delay dummy repair sram}
set kind_label {
  trunk "trunk, above the gates"
  leaf "leaf, above the gates"
  gated "gated subtree"
  delay "delay buffers (delaybuf*)"
  dummy "dummy loads (clkload*)"
  repair "repair (other names)"
  sram "SRAM clock (clkbuf_sram*)"
}
set by_level [dict create]
set masters [dict create]
set gates_by_level [dict create]
set below_gate [dict create]
set gated_leaves 0
set gate_drivers 0
set buffer_count 0
dict for {name entry} $tree {
  set key [list [dict get $entry port] [dict get $entry level]]
  if { [dict get $entry type] == "gate" } {
    dict incr gates_by_level $key
    continue
  }
  incr buffer_count
  switch -glob -- $name {
    clkbuf_sram* { set kind sram }
    delaybuf* { set kind delay }
    clkload* { set kind dummy }
    clkbuf_* {
      if { [dict get $entry gated] } {
        set kind gated
        incr gated_leaves [dict get $entry sink]
      } elseif { [dict get $entry sink] } {
        set kind leaf
      } else {
        set kind trunk
      }
    }
    default { set kind repair }
  }
  dict update by_level $key counts {
    dict incr counts $kind
  }
  dict update masters $kind counts {
    dict incr counts [dict get $entry master]
  }
  dict update below_gate $kind counts {
    dict incr counts [dict get $entry master] [dict get $entry gated]
  }
  if { $kind == "trunk" && [dict get $entry gate_load] } {
    incr gate_drivers
  }
}

# HOLD BUFFERS
# Each hold buffer is followed through any further buffers to the first
# loads that are not buffers. Port buffers end the walk as ports.
set classes_of [dict create]
proc serves { inst } {
  global classes_of
  set name [plain $inst]
  if { [dict exists $classes_of $name] } {
    return [dict get $classes_of $name]
  }
  set classes {}
  foreach output [get_pins -of_objects $inst -filter "direction == output"] {
    set net [$output net]
    if { $net == "NULL" } {
      continue
    }
    if { [llength [get_ports -quiet -of_objects $net]] > 0 } {
      lappend classes port
    }
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set load [$pin instance]
      set cell [$load liberty_cell]
      set load_name [plain $load]
      if { $cell == "NULL" } {
        lappend classes other
      } elseif { [get_property $cell is_memory] } {
        lappend classes sram
      } elseif { [string match output* $load_name] || [string match *_port_buffer $load_name] } {
        lappend classes port
      } elseif { [get_property $cell is_buffer] } {
        lappend classes {*}[serves $load]
      } elseif { [string match SDFH* [get_property $load ref_name]] \
          && [get_property $pin lib_pin_name] == "SI" } {
        lappend classes scan
      } else {
        lappend classes other
      }
    }
  }
  set classes [lsort -unique $classes]
  dict set classes_of $name $classes
  return $classes
}

set hold_classes {sram scan port other}
set hold_label {
  sram "SRAM input (macro pin)"
  scan "scan link (SI of SDFH*)"
  port "port (output port or its buffer)"
  other "other functional path"
}
foreach class [concat $hold_classes none] {
  set served($class) 0
  set shared($class) 0
}
set hold_count 0
set single 0
set multiple 0
foreach inst [get_cells -quiet hold*] {
  incr hold_count
  set classes [serves $inst]
  if { [llength $classes] == 0 } {
    set classes none
  }
  if { [llength $classes] > 1 } {
    incr multiple
  } else {
    incr single
  }
  foreach class $classes {
    incr served($class)
    if { [llength $classes] > 1 } {
      incr shared($class)
    }
  }
}

# UNGATED REGISTERS
# Data activity is the toggle rate of the register output in the
# annotation, taken per cycle of the register's own clock.
set groups [dict create]
set ungated 0
dict for {name entry} $sinks {
  lassign $entry port gated
  if { $gated || ![dict exists $registers $name] } {
    continue
  }
  incr ungated
  set output [lindex [get_pins -of_objects [dict get $registers $name] -filter "direction == output"] 0]
  set activity [get_property $output activity]
  if { [lindex $activity 2] != "user" } {
    fail "no activity in the annotation for [plain $output]"
  }
  set toggles [expr { [lindex $activity 0] * [dict get $period $port] * 1e-9 }]
  regsub {\$.*$} $name {} register
  regsub {\[[0-9]+\]$} $register {} register
  dict lappend groups [list $register $port] $toggles
}

# REPORT
file mkdir $out_dir
set report [open $out_dir/cell_breakdown.txt w]
proc say { text } {
  upvar report report
  puts $report $text
  puts $text
}
say "sign-off run $signoff"
say "database $odb"

say ""
say "HOLD BUFFERS BY THE ENDPOINTS THEY SERVE"
say [format "%-34s %8s %8s" class buffers shared]
foreach class $hold_classes {
  say [format "%-34s %8d %8d" [dict get $hold_label $class] $served($class) $shared($class)]
}
if { $served(none) > 0 } {
  say [format "%-34s %8d %8s" "no load" $served(none) ""]
}
set alone 0
foreach class [concat $hold_classes none] {
  incr alone [expr { $served($class) - $shared($class) }]
}
say [format "%-34s %8d" "hold buffers" $hold_count]
say "shared: the buffer also serves another class; $multiple buffers serve more than one"
if { $alone != $single || $single + $multiple != $hold_count } {
  fail "hold buffers: $alone counted alone and $multiple shared, but there are $hold_count"
}

say ""
say "CLOCK BUFFERS BY LEVEL AND KIND"
say [format "%-9s %5s %6s %5s %6s %6s %6s %6s %5s %8s %6s" clock level trunk leaf gated delay dummy \
  repair sram buffers gates]
set kind_sum 0
foreach key [lsort -index 0 [lsort -index 1 -integer [lsort -unique [concat [dict keys $by_level] \
    [dict keys $gates_by_level]]]]] {
  set counts [expr { [dict exists $by_level $key] ? [dict get $by_level $key] : {} }]
  set row {}
  set buffers 0
  foreach kind $kinds {
    set count [expr { [dict exists $counts $kind] ? [dict get $counts $kind] : 0 }]
    lappend row $count
    incr buffers $count
  }
  incr kind_sum $buffers
  set gates [expr { [dict exists $gates_by_level $key] ? [dict get $gates_by_level $key] : 0 }]
  say [format "%-9s %5d %6d %5d %6d %6d %6d %6d %5d %8d %6d" {*}$key {*}$row $buffers $gates]
}
say [format "%-15s %6s %5s %6s %6s %6s %6s %5s %8d %6d" total "" "" "" "" "" "" "" $kind_sum \
  [tcl::mathop::+ 0 {*}[dict values $gates_by_level]]]
say "level 1 is driven by the clock port; $gate_drivers trunk buffers drive clock gates, and"
say "$gated_leaves gated-subtree buffers drive register or macro clock pins"
say "$others loads on clock nets are neither tree cells nor clock pins"
if { $kind_sum != $buffer_count } {
  fail "clock buffers: $kind_sum by level against $buffer_count reached"
}

say ""
say [format "%-28s %-24s %6s %11s" kind master count "below gates"]
set master_sum 0
foreach kind $kinds {
  if { ![dict exists $masters $kind] } {
    continue
  }
  set label [dict get $kind_label $kind]
  foreach {master count} [lsort -stride 2 -index 1 -integer -decreasing [dict get $masters $kind]] {
    say [format "%-28s %-24s %6d %11d" $label $master $count [dict get $below_gate $kind $master]]
    set label ""
    incr master_sum $count
  }
}
if { $master_sum != $buffer_count } {
  fail "clock buffers: $master_sum by master against $buffer_count reached"
}

say ""
say "REGISTERS NOT BEHIND A CLOCK GATE"
set rows {}
set width 8
dict for {key toggles} $groups {
  lappend rows [list {*}$key [llength $toggles] \
    [expr { [tcl::mathop::+ {*}$toggles] / [llength $toggles] }] [tcl::mathfunc::max {*}$toggles]]
  set width [expr { max($width, [string length [lindex $key 0]]) }]
}
say [format "%-${width}s %-9s %5s %9s %9s" register clock bits toggles toggles]
say [format "%-${width}s %-9s %5s %9s %9s" "" "" "" mean max]
set bit_sum 0
foreach row [lsort -index 2 -integer -decreasing [lsort -index 3 -real [lsort -index 0 $rows]]] {
  say [format "%-${width}s %-9s %5d %9.5f %9.5f" {*}$row]
  incr bit_sum [lindex $row 2]
}
say [format "%-${width}s %-9s %5d" total "" $bit_sum]
say "toggles: transitions of the register output per cycle of its clock in the workload's annotation"
say "[dict size $registers] registers, $ungated not behind a clock gate, in [dict size $groups] groups"
if { $bit_sum != $ungated } {
  fail "ungated registers: $bit_sum in groups against $ungated found"
}
say "CELL BREAKDOWN PASS"
close $report

} message] } {
  fail $message
}
