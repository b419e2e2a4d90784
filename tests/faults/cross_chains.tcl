read_db $::env(FAULT_ODB)
set block [ord::get_db_block]
lassign $::env(FAULT_CHAINS) first second

# CHAIN LISTING
set chains [dict create]
set listing [open [file dirname $::env(FAULT_ODB)]/scan_chains.txt r]
while { [gets $listing line] >= 0 } {
  if { [regexp {^(\d+) (\S+)$} $line -> chain name] } {
    dict lappend chains $chain $name
  }
}
close $listing

# CHAIN CLOCKS
# Both chains must be on one clock, so that the fault shows as a crossed
# link and not as a clock crossing. SCAN_CHAIN_TABLE names another table.
source [file dirname [file dirname [file dirname [file normalize [info script]]]]]/constraints/scan_chains.tcl
set chain_clocks [scan_chain_clocks [expr { [info exists ::env(SCAN_CHAIN_TABLE)] ? $::env(SCAN_CHAIN_TABLE) : "" }]]
foreach chain [list $first $second] {
  if { ![string is integer -strict $chain] || $chain < 0 || $chain >= [llength $chain_clocks] } {
    error "Chain $chain is not in the chain table."
  }
}
if { [lindex $chain_clocks $first] != [lindex $chain_clocks $second] } {
  error "Chain $first is on [lindex $chain_clocks $first] and chain $second on [lindex $chain_clocks $second]."
}
puts "chains $first and $second on [lindex $chain_clocks $first]"

# CROSSED LINK
# Deliberate test bug: the middle flops of the two chains trade their scan
# inputs, so each chain runs on into the tail of the other.
set pins {}
foreach chain [list $first $second] {
  if { ![dict exists $chains $chain] } {
    error "Chain $chain is not in the listing."
  }
  set names [dict get $chains $chain]
  set name [lindex $names [expr { [llength $names] / 2 }]]
  set flop [$block findInst $name]
  if { $flop == "NULL" } {
    error "$name is not in the database."
  }
  lappend pins [$flop findITerm SI]
  puts "chain $chain: scan input of $name"
}
lassign $pins first_pin second_pin
set first_net [$first_pin getNet]
set second_net [$second_pin getNet]
$first_pin disconnect
$second_pin disconnect
$first_pin connect $second_net
$second_pin connect $first_net

write_db $::env(FAULT_ODB)
