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
