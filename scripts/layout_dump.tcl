# Usage: openroad -no_splash -exit scripts/layout_dump.tcl, with ODB and TSV in the environment.
read_db $::env(ODB)
set block [ord::get_db_block]
set out [open $::env(TSV) w]

set die [$block getDieArea]
puts $out "die\t[$die xMin]\t[$die yMin]\t[$die xMax]\t[$die yMax]\t-"

foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set master [[$inst getMaster] getName]
  puts $out "[$inst getName]\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]\t$master"
}
close $out
