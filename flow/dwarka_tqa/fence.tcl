# REPEATERS OF THE FENCES
# Repair puts repeaters and tie cells on the nets of a fence and of the
# partitions that face it over those partitions, where the fence holds the
# only rows within the legaliser's reach. They join the fence's group, found
# by a walk from its cells and partitions through repeaters that belong to
# no group. The walk goes on across the vertical channel and the spine, but
# only cells inside the given area join. Repeaters of the reset and scan
# enable trees that serve the spine stay there. In run r15 such repeaters had
# been pulled into the gap's fence, and 101 nets joined the spine to the gap
# round u_ch3.
proc join_repeaters {name partitions x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set group [$block findGroup $name]
  if {$group eq "NULL"} {
    error "fence.tcl: no group $name"
  }
  set front [$group getInsts]
  foreach partition $partitions {
    lappend front [$block findInst $partition]
  }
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
          if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            $group addInst $repeater
            incr joined
          }
        }
      }
    }
    set front $next
  }
  puts "fence.tcl: $joined repeaters and tie cells joined $name"
}

# CHANNEL 2 STAGES
# West of u_ch1 and south of u_ch3's middle.
set block [ord::get_db_block]
set u_ch3_box [[$block findInst u_ch3] getBBox]
join_repeaters column_stages {u_ch2} 0 0 [[[$block findInst u_ch1] getBBox] xMin] \
  [expr {([$u_ch3_box yMin] + [$u_ch3_box yMax]) / 2}]

# RING NODE
# East of the fence's west end, between the middles of u_ch1 and u_ch0.
set u_ch1_box [[$block findInst u_ch1] getBBox]
set u_ch0_box [[$block findInst u_ch0] getBBox]
set ring_fence [[$block findRegion ring_node] getBoundaries]
join_repeaters ring_node {} [[lindex $ring_fence 0] xMin] \
  [expr {([$u_ch1_box yMin] + [$u_ch1_box yMax]) / 2}] [[$block getDieArea] xMax] \
  [expr {([$u_ch0_box yMin] + [$u_ch0_box yMax]) / 2}]

# CELLS INSIDE THE FENCES
# Scan stitching adds its lockups and output gates after the fences are
# made, and global placement put those of the east edge's scan ports inside
# the ring node's fence, which only members may take (DPL-0036 in run r53).
# Any cell that stands inside a fence and belongs to no group joins it.
foreach name {column_stages ring_node} {
  set region [$block findRegion $name]
  set group [$block findGroup $name]
  set joined 0
  foreach box [$region getBoundaries] {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL" || ![$inst isPlaced]} continue
      lassign [$inst getLocation] x y
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $group addInst $inst
        incr joined
      }
    }
  }
  puts "fence.tcl: $joined other cells inside $name joined it"
}
