# A copy of a level's netlist in which the buffer that drives the clock net
# of the widest span is swapped for the smallest one, sg13g2_buf_1.
read_db $::env(CHECK_SOURCE_ODB)
set block [ord::get_db_block]

set longest 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
  set x0 [set y0 1e12]
  set x1 [set y1 -1e12]
  foreach iterm [$net getITerms] {
    set pin [$iterm getBBox]
    set x0 [expr {min($x0, [$pin xMin])}]
    set y0 [expr {min($y0, [$pin yMin])}]
    set x1 [expr {max($x1, [$pin xMax])}]
    set y1 [expr {max($y1, [$pin yMax])}]
  }
  set length [expr {$x1 - $x0 + $y1 - $y0}]
  if {$length > $longest} {
    set longest $length
    set target [$driver getInst]
  }
}
puts "weak_trunk_driver: [$target getName] ([[$target getMaster] getName]) spans [ord::dbu_to_microns $longest] um"
$target swapMaster [[ord::get_db] findMaster sg13g2_buf_1]

source [file join [file dirname [info script]] logic_netlist.tcl]
