read_db $::env(FAULT_ODB)
set block [ord::get_db_block]

# Deliberate test bug: the first input of the first free combinational
# spare is moved from its tie net onto the scan enable net of its group's
# flip-flop, as an ECO that picked the wrong spare would do. A spare counts
# as free when every input is on its tie net and its output is open.
set names {}
foreach inst [$block getInsts] {
  if { [regexp {^spare_g\d+_(inv|nand|nor|aoi|oai|xor|buf)} [$inst getName]] } {
    lappend names [$inst getName]
  }
}

set spare ""
foreach name [lsort $names] {
  regexp {^(spare_g\d+)_} $name -> prefix
  set tie_net [$block findNet ${prefix}_tie_lo]
  set inst [$block findInst $name]
  set free [expr { $tie_net != "NULL" }]
  set pin ""
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
      continue
    }
    if { [$iterm isInputSignal] } {
      set free [expr { $free && [$iterm getNet] == $tie_net }]
      if { $pin == "" } {
        set pin $iterm
      }
    } elseif { [$iterm getNet] != "NULL" } {
      set free 0
    }
  }
  if { $free } {
    set spare $inst
    break
  }
}
if { $spare == "" } {
  error "No free combinational spare in the database."
}
set flop [$block findInst ${prefix}_flop]
set target [expr { $flop == "NULL" ? "NULL" : [[$flop findITerm SE] getNet] }]
if { $target == "NULL" } {
  error "${prefix}_flop has no scan enable net."
}

# Both the spare and its tie net are dont_touch.
set hold [$spare isDoNotTouch]
set net_hold [$tie_net isDoNotTouch]
$spare setDoNotTouch 0
$tie_net setDoNotTouch 0
$pin disconnect
$pin connect $target
$spare setDoNotTouch $hold
$tie_net setDoNotTouch $net_hold
puts "[$spare getName]/[[$pin getMTerm] getName] moved from [$tie_net getName] to [$target getName]"

write_db $::env(FAULT_ODB)
