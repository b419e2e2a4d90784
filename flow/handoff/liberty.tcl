set corner $::env(HANDOFF_CORNER)
set sdc_mode $::env(HANDOFF_MODE)
set name [expr { $sdc_mode == "func" ? "potoroo_dnr_$corner" : "potoroo_dnr_${sdc_mode}_$corner" }]
set folder $::env(HANDOFF_DIR)/lib

foreach lib $::env(HANDOFF_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/potoroo_dnr_views.sdc

# write_timing_model counts a driving cell at the clock port into every arc
# (25 ps here), and a port load into the tables, so the session must have
# neither when the model is written.
file mkdir $::env(HANDOFF_DIR)/work
set session_sdc $::env(HANDOFF_DIR)/work/views_$name.sdc
write_sdc -no_timestamp $session_sdc
set file [open $session_sdc]
set session_text [read $file]
close $file
set boundary [regexp -all -inline -line {^\s*(set_driving_cell|set_drive|set_load|set_input_transition)\M.*$} $session_text]
if { [llength $boundary] } {
  error "the views' SDC sets a port driver or load: [lindex $boundary 0]"
}

write_timing_model -library_name $name -cell_name potoroo_dnr $folder/$name.lib

# OUTPUT TABLES
# write_timing_model loses the output nets' parasitics and writes only the
# late clock to output delay, which hides hold at the parent. These tables are
# measured instead, the latest for this model and the earliest for an early
# one that the parent reads with read_liberty -min.
set file [open $folder/$name.lib]
set text [read $file]
close $file

set loads {}
foreach {match index} [regexp -all -inline {index_1\("([^"]*)"\)} $text] {
  lappend loads {*}[split [string map {" " ""} $index] ,]
}
set loads [lsort -real -unique $loads]

# Like the written arcs, these carry no derates. A load set once the design
# has been timed loses its net's parasitics, so the SPEF is read again.
unset_timing_derate
set times [dict create]
foreach load $loads {
  set_load $load [all_outputs]
  read_spef $::env(HANDOFF_SPEF)
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  foreach port [all_outputs] {
    set pin [sta::get_port_pin_error port $port]
    set vertex [lindex [$pin vertices] 0]
    foreach side { min max } {
      foreach edge { rise fall } {
        set paths [$vertex path_iterator $edge $side]
        while { [$paths has_next] } {
          set path [$paths next]
          regexp {^\S+ \S+ \S+ (\S+)} [$path tag] -> clock
          set key [list [get_full_name $port] $clock $edge $side [format %.5f $load]]
          set arrival [sta::time_sta_ui [$path arrival]]
          if { [dict exists $times $key] } {
            set arrival [tcl::mathfunc::$side $arrival [lindex [dict get $times $key] 0]]
          }
          dict set times $key [list $arrival [get_property $pin slew_${side}_$edge]]
        }
        $paths finish
      }
    }
  }
}

# CONSTRAINT TABLES
# write_timing_model drops the derates and writes each setup and hold value
# for ideal edges at the data and clock ports. Both are measured again on
# the derated block, in a session of their own (constraint_arcs.tcl), over a
# range of data transitions with an ideal clock edge and a range of clock
# transitions with an ideal data edge, and the tables take the first plus
# the change from the second. The delay and clock-tree arcs stay underated,
# since the parent derates those itself. The underated measure at ideal
# edges must repeat the written value, except where the resets' crossing
# bound ends the path: the model then carries the bound, which
# write_timing_model leaves out.
set measured [dict create]
set data_transitions {}
set clock_transitions {}
set file [open $::env(HANDOFF_DIR)/work/constraints_$name.tsv]
foreach line [split [string trim [read $file]] \n] {
  lassign [split $line \t] port clock kind edge derate data_transition clock_transition value end
  dict set measured [list $port $clock $kind $edge $derate $data_transition $clock_transition] $value
  dict set measured [list $port $clock $kind $edge end] $end
  if { $derate == "derated" && $clock_transition == 0 && $data_transition ni $data_transitions } {
    lappend data_transitions $data_transition
  }
  if { $derate == "derated" && $data_transition == 0 && $clock_transition ni $clock_transitions } {
    lappend clock_transitions $clock_transition
  }
}
close $file
set data_transitions [lsort -real $data_transitions]
set clock_transitions [lsort -real $clock_transitions]
set data_index [join [lmap transition $data_transitions { format %.5f $transition }] ", "]
set clock_index [join [lmap transition $clock_transitions { format %.5f $transition }] ", "]

proc measured_value { key derate data_transition clock_transition } {
  set entry [list {*}$key $derate $data_transition $clock_transition]
  if { ![dict exists $::measured $entry] } {
    error "no measured value for the [join $key { }] table at $data_transition ps data and $clock_transition ps clock transition"
  }
  return [dict get $::measured $entry]
}

set constraints [dict create]
set bounded 0
set largest 0.0
lassign {} pin_name related type table
foreach line [split $text \n] {
  regexp {pin\("([^"]+)"\)} $line -> pin_name
  regexp {related_pin : "([^"]+)";} $line -> related
  regexp {timing_type : (\w+);} $line -> type
  regexp {^\s*(\w+)\([^)]*\)\s*\{} $line -> table
  if { $type ni {setup_rising hold_rising} || $table ni {rise_constraint fall_constraint}
       || ![regexp {^\s*values\("([^"]+)"\)} $line -> written] } {
    continue
  }
  set key [list $pin_name $related [string map {_rising ""} $type] [string map {_constraint ""} $table]]
  set underated [measured_value $key underated 0 0]
  if { [dict get $measured [list {*}$key end]] == "bound" } {
    incr bounded
  } elseif { abs($underated - $written) > 0.05 } {
    error "[join $key { }]: written $written ps, measured $underated ps without derate"
  }
  set ideal [measured_value $key derated 0 0]
  set rows {}
  foreach data_transition $data_transitions {
    set base [measured_value $key derated $data_transition 0]
    lappend rows [join [lmap clock_transition $clock_transitions {
      format %.5f [expr { $base + [measured_value $key derated 0 $clock_transition] - $ideal }]
    }] ", "]
  }
  dict set constraints $key $rows
  set largest [expr { max($largest, $ideal - $underated) }]
}
set measured_tables [llength [lsearch -all -exact -index 4 [dict keys $measured] underated]]
if { [dict size $constraints] != $measured_tables } {
  error "$measured_tables measured constraint values, [dict size $constraints] constraint tables in $name.lib"
}
puts "constraint tables: [dict size $constraints] derated, $bounded with the crossing bound,\
  largest derate shift [format %.1f $largest] ps at ideal edges"

# INPUT CAPACITANCE
# write_timing_model gives each input the largest capacitance of its net.
# The early model takes the smallest, so that a driver at the parent sees on
# early paths the load it sees in the block's own timing. The supply pins
# keep theirs.
set early_caps [dict create]
foreach port [all_inputs] {
  sta::redirect_string_begin
  report_net -digits 4 [get_full_name $port]
  set net_report [sta::redirect_string_end]
  if { ![regexp {Total capacitance: ([0-9.]+)} $net_report -> smallest] } {
    error "no total capacitance of [get_full_name $port] in: $net_report"
  }
  dict set early_caps [get_full_name $port] $smallest
}

# Each model is the written one with its constraint and clock to output
# values replaced.
# Output pins get no capacitance, since the tables count from the load
# outside the block and the output net itself is in them.
set note "[string toupper $corner][expr { $sdc_mode == "func" ? "" : " $sdc_mode mode" }] estimate: the fakeram macros are timed from their only (typical)\
  view. Setup and hold arcs carry the block's OCV derates. Delay and clock-tree arcs are without OCV\
  derates, port drivers and port loads, which the parent adds."
foreach {side model} [list max $name min ${name}_early] {
  set lines {}
  lassign {} pin_name direction related type table index
  foreach line [split $text \n] {
    regexp {pin\("([^"]+)"\)} $line -> pin_name
    regexp {direction : (\w+);} $line -> direction
    regexp {related_pin : "([^"]+)";} $line -> related
    regexp {timing_type : (\w+);} $line -> type
    regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\(} $line -> table
    regexp {index_1\("([^"]*)"\)} $line -> index
    if { [regexp {^\s*library \(} $line] } {
      set line "library ($model) \{"
    } elseif { [regexp {^\s*comment\s*:} $line] } {
      set line "  comment : \"$note[expr { $side == "min" ? " Early model: read it with read_liberty -min." : "" }]\";"
    } elseif { [regexp {^(\s*)lu_table_template\(template_1\)} $line -> indent] } {
      lappend lines "${indent}lu_table_template(constraint_transition) \{" \
        "${indent}  variable_1 : constrained_pin_transition;" "${indent}  variable_2 : related_pin_transition;" \
        "${indent}  index_1(\"$data_index\");" "${indent}  index_2(\"$clock_index\");" "${indent}\}"
    } elseif { $type in {setup_rising hold_rising} && [regexp {^(\s*)(rise|fall)_constraint\(scalar\)} $line -> indent] } {
      set line "${indent}[lindex [split [string trim $line] (] 0](constraint_transition) \{"
    } elseif { $type in {setup_rising hold_rising} && [string match *_constraint $table]
               && [regexp {^(\s*)values\(} $line -> indent] } {
      set key [list $pin_name $related [string map {_rising ""} $type] [string map {_constraint ""} $table]]
      lappend lines "${indent}index_1(\"$data_index\");" "${indent}index_2(\"$clock_index\");"
      set line "${indent}values(\"[join [dict get $constraints $key] {", "}]\");"
    } elseif { $direction == "output" && [regexp {^(\s*)capacitance :} $line -> indent] } {
      set line "${indent}capacitance : 0.0;"
    } elseif { $side == "min" && $direction == "input" && [dict exists $early_caps $pin_name]
               && [regexp {^(\s*)capacitance :} $line -> indent] } {
      set line "${indent}capacitance : [format %.4f [dict get $early_caps $pin_name]];"
    } elseif { $direction == "output" && $type == "rising_edge" && [regexp {^(\s*)values\(} $line -> indent] } {
      set edge [expr { [string match *rise* $table] ? "rise" : "fall" }]
      set item [expr { [string match cell_* $table] ? 0 : 1 }]
      set values {}
      foreach load [split [string map {" " ""} $index] ,] {
        set key [list $pin_name $related $edge $side [format %.5f $load]]
        if { ![dict exists $times $key] } {
          error "$pin_name has no $side $edge time from $related at $load fF"
        }
        lappend values [format %.5f [lindex [dict get $times $key] $item]]
      }
      set line "${indent}values(\"[join $values ,]\");"
    }
    lappend lines $line
  }
  set file [open $folder/$model.lib w]
  puts -nonewline $file [join $lines \n]
  close $file
}
