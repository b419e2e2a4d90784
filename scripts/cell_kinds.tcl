# Cells of a database by kind and by threshold voltage, for the run records.
set odb build/flow/results/asap7/potoroo_dnr/base/6_final.odb
if { [info exists ::env(ODB)] && $::env(ODB) != "" } {
  set odb $::env(ODB)
}
if { ![file readable $odb] } {
  puts "CELL KINDS FAIL: no database $odb"
  exit 1
}
read_db $odb
set block [ord::get_db_block]

# KIND BY NAME
# The tree builder names its buffers clkbuf_* and clkload*, hold repair
# hold*, and the other repairs their buffers by purpose.
proc kind { inst master } {
  set name [$inst getName]
  set cell [$master getName]
  switch -glob -- $cell {
    TAPCELL* { return tap }
    FILLER* { return fill }
    DECAP* { return decap }
    ICG* { return "clock gate" }
    SDF* - DFF* { return flop }
  }
  switch -glob -- $name {
    clkbuf_* - clkload* - *_clock_gate_* { return "clock buffer" }
    hold* { return "hold buffer" }
    input* - output* - *_port_buffer { return "port buffer" }
    rebuffer* - split* - wire* - load_slew* - max_cap* - max_length* - place* - repair* {
      return "repair buffer"
    }
  }
  return logic
}

set kinds [dict create]
set flavors [dict create RVT 0 LVT 0 SLVT 0]
set total 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    continue
  }
  set kind [kind $inst $master]
  dict incr kinds $kind
  if { $kind in {tap fill decap} } {
    continue
  }
  incr total
  switch -glob -- [$master getName] {
    *_ASAP7_75t_SL { dict incr flavors SLVT }
    *_ASAP7_75t_L { dict incr flavors LVT }
    *_ASAP7_75t_R { dict incr flavors RVT }
  }
}

puts "database $odb"
foreach kind {flop "clock gate" "clock buffer" "hold buffer" "repair buffer" "port buffer" logic tap fill decap} {
  puts [format "%-14s %7d" $kind [expr { [dict exists $kinds $kind] ? [dict get $kinds $kind] : 0 }]]
}
puts [format "%-14s %7d  (without taps, fill and decap)" cells $total]
dict for {flavor count} $flavors {
  puts [format "%-14s %7d  %5.2f%%" $flavor $count [expr { 100.0 * $count / $total }]]
}
