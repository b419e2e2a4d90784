# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, while the tree runs on M5
# at 19 ohm/um. The stock figure would build the tree for far longer delays.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set db [ord::get_db]

# CLOCK GATES
# Every register but a few sits behind a gate, so the gates take the flavor
# of the tree's buffers (CLOCK_VT). The footprints are the same.
set swapped 0
foreach inst [$block getInsts] {
  if { [regexp {^(ICG\w+)_ASAP7_75t_R$} [[$inst getMaster] getName] -> cell] } {
    $inst swapMaster [$db findMaster ${cell}_ASAP7_75t_$::env(CLOCK_VT)]
    incr swapped
  }
}
utl::info FLW 950 "$swapped clock gates swapped to the $::env(CLOCK_VT) flavor."

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the registers. Their clock pins leave core_clk here and are hung
# on the register tree in POST_CTS_TCL. The hook runs inside a proc, so the
# list is global.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set iterm [$inst findITerm clk]
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
utl::info FLW 951 "[llength $::sram_clock_pins] SRAM clock pins taken off the tree."
