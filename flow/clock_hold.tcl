# Sets dont_touch on every clock gate, dummy load and cell driving a clock
# net, and on the clock nets, and returns what it set so that the caller
# can release it. Cells that were already dont_touch (the spares) are left.
proc hold_clock_network {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    set output [$inst findITerm Y]
    if { [string match ICG* [[$inst getMaster] getName]] || [string match clkload* [$inst getName]]
         || ($output != "NULL" && [$output getNet] != "NULL" && [[$output getNet] getSigType] == "CLOCK") } {
      if { ![$inst isDoNotTouch] } {
        $inst setDoNotTouch 1
        lappend held $inst
      }
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] == "CLOCK" && ![$net isDoNotTouch] } {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  return $held
}

proc release_clock_network { held } {
  foreach object $held {
    $object setDoNotTouch 0
  }
}
