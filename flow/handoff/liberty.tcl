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

# Each model is the written one with its clock to output values replaced.
# Output pins get no capacitance, since the tables count from the load
# outside the block and the output net itself is in them.
set note "[string toupper $corner][expr { $sdc_mode == "func" ? "" : " $sdc_mode mode" }] estimate: the fakeram macros are timed from their only (typical)\
  view. Arcs are without OCV derates, port drivers and port loads, which the parent adds."
foreach {side model} [list max $name min ${name}_early] {
  set lines {}
  lassign {} pin_name direction related type table index
  foreach line [split $text \n] {
    regexp {pin\("([^"]+)"\)} $line -> pin_name
    regexp {direction : (\w+);} $line -> direction
    regexp {related_pin : "([^"]+)";} $line -> related
    regexp {timing_type : (\w+);} $line -> type
    regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table
    regexp {index_1\("([^"]*)"\)} $line -> index
    if { [regexp {^\s*library \(} $line] } {
      set line "library ($model) \{"
    } elseif { [regexp {^\s*comment\s*:} $line] } {
      set line "  comment : \"$note[expr { $side == "min" ? " Early model: read it with read_liberty -min." : "" }]\";"
    } elseif { $direction == "output" && [regexp {^(\s*)capacitance :} $line -> indent] } {
      set line "${indent}capacitance : 0.0;"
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
