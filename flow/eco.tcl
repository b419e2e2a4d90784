# ROUTED DATABASE
# The stage always starts from the router's own result, so it can be rerun.
# Its edits come from flow/eco_find.tcl, which ran on the same database.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_routed.odb 5_route.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Timing repair here works on the extraction that eco_find.tcl wrote. The
# incremental global route below leaves no global-route parasitics to
# estimate from (EST-0005).
read_spef -corner slow $::env(RESULTS_DIR)/5_eco_find.spef
read_spef -corner fast $::env(RESULTS_DIR)/5_eco_find.spef

source $::env(POTOROO_FLOW_DIR)/eco_constraints.tcl
set ::eco_repair_timing 0
set ::eco_buffers 0

# The finished trunk wires meet the kit's rules, but a router session of its
# own judges them again by the trunk's double-spacing rule and cannot mend
# them: over 160 markers in the first pass on the unchanged database with the
# rule kept, none with it taken off. The rule served the first route only.
foreach net [$block getNets] {
  if { [$net getNonDefaultRule] != "NULL" } {
    $net setNonDefaultRule NULL
  }
}

# REPAIR
# Only new and resized cells move: the rest is held while they are legalized.
source $::env(FASTROUTE_TCL)
remove_fillers
global_route -start_incremental
set fixed {}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
  if { [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
}

# CLOCK PAD
# The top level is balanced to release 1.0's mean core_clk arrival, which the
# tree stage's estimate cannot aim at closely enough. A buffer of
# ECO_CLOCK_PAD, sized on the routed block (plan, Clock tree sizes), goes
# between the port and the buffer beside it, whose input was the port net's
# only load. The port net is routed again to the pad.
set pads 0
if { $::env(ECO_CLOCK_PAD) != "" } {
  set port_net [[$block findBTerm core_clk] getNet]
  set loads [lmap iterm [$port_net getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
  if { [llength $loads] != 1 } {
    utl::error FLW 966 "The core_clk port net has [llength $loads] loads, expected one."
  }
  set root [[lindex $loads 0] getInst]
  lassign [$root getLocation] x y
  insert_buffer -load_pins [list "[$root getName]/A"] -buffer_cell $::env(ECO_CLOCK_PAD) \
    -location [list [expr { double($x) / [$block getDbUnitsPerMicron] }] [expr { double($y) / [$block getDbUnitsPerMicron] }]] \
    -buffer_name clkbuf_core_clk_eco_pad -net_name clknet_core_clk_eco_pad
  [[$root findITerm A] getNet] setSigType CLOCK
  if { [$port_net getWire] != "NULL" } {
    odb::dbWire_destroy [$port_net getWire]
  }
  set pads 1
}

source $::env(RESULTS_DIR)/5_eco_find_patch.tcl
if { $::eco_repair_timing } {
  source $::env(POTOROO_FLOW_DIR)/clock_hold.tcl
  set held [hold_clock_network]
  repair_timing -setup -setup_margin $::env(ECO_SETUP_TARGET_PS) -skip_last_gasp -verbose
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -verbose
  release_clock_network $held
}

# insert_buffer leaves some new cells unplaced, which legalization would skip.
# Cells that repair resized move too, and their nets are routed again below
# like those of new cells.
set new_cells {}
set resized {}
foreach inst [$block getInsts] {
  if { ![dict exists $before [$inst getName]] } {
    $inst setPlacementStatus PLACED
    lappend new_cells $inst
  } elseif { [dict get $before [$inst getName]] != [[$inst getMaster] getName] } {
    $inst setPlacementStatus PLACED
    lappend resized $inst
  }
}
utl::info FLW 961 "[llength $new_cells] cells added, [llength $resized] resized"
if { !$::eco_repair_timing && [llength $new_cells] != $::eco_buffers + $pads } {
  utl::error FLW 965 "The edits list $::eco_buffers buffers and $pads pads, but [llength $new_cells] cells were added."
}
# CONNECTIONS
# Every input of a new cell must be driven, and no net it touches may have
# two drivers.
foreach cell $new_cells {
  foreach iterm [$cell getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" } {
      utl::error FLW 967 "[$cell getName]/[[$iterm getMTerm] getName] is not connected."
    }
    set drivers [llength [lmap other [$net getITerms] { expr { [$other isOutputSignal] ? $other : [continue] } }]]
    incr drivers [llength [lmap bterm [$net getBTerms] { expr { [$bterm getIoType] == "INPUT" ? $bterm : [continue] } }]]
    if { $drivers != 1 } {
      utl::error FLW 967 "[$net getName] at [$cell getName] has $drivers drivers."
    }
  }
}

detailed_placement
check_placement -verbose
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}

# WIRES TO REDO
# The router keeps the old wires of untouched nets, and a pin next to a new
# cell can then lose its access point (DRT-1231). Every signal net of a new
# or resized cell or of a cell within 1 um of one loses its wires, and is
# routed again from its guide.
# Clock nets keep their wires, so that the tree's delays stay as built.
proc drop_wire { net } {
  if { $net == "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net getWire] == "NULL" } {
    return
  }
  if { [string match *_clk* [$net getName]] } {
    return
  }
  odb::dbWire_destroy [$net getWire]
}

set reach 1000
set dropped [dict create]
foreach cell [concat $new_cells $resized] {
  set box [$cell getBBox]
  foreach inst [$block getInsts] {
    set other [$inst getBBox]
    if { [$other xMax] + $reach < [$box xMin] || [$other xMin] - $reach > [$box xMax] ||
         [$other yMax] + $reach < [$box yMin] || [$other yMin] - $reach > [$box yMax] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![dict exists $dropped [$net getName]] } {
        dict set dropped [$net getName] 1
        drop_wire $net
      }
    }
  }
}
utl::info FLW 962 "[dict size $dropped] nets routed again"
global_route -end_incremental

# INCREMENTAL DETAILED ROUTE
# Should a pin still have no access point, every signal net is routed again
# from its guide, which costs about as long as the first detailed route.
set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1]
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
if { [catch { detailed_route {*}$route_args } message] } {
  if { ![string match *DRT-1231* $message] } {
    error $message
  }
  utl::warn FLW 963 "Detailed route stopped on a pin without access point (DRT-1231); every signal net is routed again."
  foreach net [$block getNets] {
    drop_wire $net
  }
  detailed_route {*}$route_args
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
