# Returns the clock of each scan chain, indexed by chain, from the table
# beside this file. Every user of the chain map reads it through here.
proc scan_chain_clocks { { table "" } } {
  if { $table == "" } {
    set table [file join $::scan_chain_dir scan_chains.tsv]
  }
  set channel [open $table r]
  set clocks {}
  foreach line [split [read $channel] "\n"] {
    if { [string trim $line] == "" || [string index $line 0] == "#" } {
      continue
    }
    if { [llength $line] != 2 || ![string is integer -strict [lindex $line 0]]
         || [lindex $line 1] ni {core_clk ring_clk} || [lindex $line 0] != [llength $clocks] } {
      close $channel
      error "$table: cannot read line '$line'"
    }
    lappend clocks [lindex $line 1]
  }
  close $channel
  return $clocks
}

# Scan port names of the chains clocked by one clock.
proc scan_chain_ports { direction clock } {
  set ports {}
  set chain 0
  foreach chain_clock [scan_chain_clocks] {
    if { $chain_clock == $clock } {
      lappend ports "scan_${direction}\[$chain\]"
    }
    incr chain
  }
  return $ports
}

set ::scan_chain_dir [file dirname [file normalize [info script]]]
