# REPEATERS OF THE FENCE
# Repair puts repeaters and tie cells on the nets of the fence and of u_ch2
# over u_ch2 and u_ch3, where the fence holds the only rows within the
# legaliser's reach. They join the fence's group, found by a walk from its
# cells and u_ch2 through repeaters that belong to no group. The walk goes on
# across the vertical channel and the spine, but only cells west of the
# vertical channel and south of u_ch3's middle join. Repeaters of the reset
# and scan enable trees that serve the spine stay there. In run r15 such
# repeaters had been pulled into the fence, and 101 nets joined the spine to
# the gap round u_ch3.
set block [ord::get_db_block]
set group [$block findGroup channel2_gap]
if {$group eq "NULL"} {
  error "fence.tcl: no group channel2_gap"
}
set west_column_east [ord::microns_to_dbu [lindex $::env(TQA_BUS_CHANNEL) 2]]
set u_ch3_box [[$block findInst u_ch3] getBBox]
set gap_side_north [expr {([$u_ch3_box yMin] + [$u_ch3_box yMax]) / 2}]

set front [concat [$group getInsts] [$block findInst u_ch2]]
set seen [dict create]
foreach inst $front { dict set seen [$inst getName] 1 }
set joined 0
while {[llength $front] > 0} {
  set next {}
  foreach inst $front {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        set repeater [$other getInst]
        if {[dict exists $seen [$repeater getName]]} continue
        dict set seen [$repeater getName] 1
        if {![regexp {^sg13g2_(buf|inv|tie)} [[$repeater getMaster] getName]]} continue
        if {[$repeater getGroup] ne "NULL"} continue
        lappend next $repeater
        lassign [$repeater getLocation] x y
        if {$x < $west_column_east && $y < $gap_side_north} {
          $group addInst $repeater
          incr joined
        }
      }
    }
  }
  set front $next
}
puts "fence.tcl: $joined repeaters and tie cells joined channel2_gap"
