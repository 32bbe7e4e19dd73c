# ROWS
source $::env(TQA_ROOT)/flow/rows.tcl

# Rows that overlap the band from y_low to y_high and start west of x_start
# are cut back to start there.
proc cut_rows_west {y_low y_high x_start} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y_low || [$box yMin] >= $y_high || [$box xMin] >= $x_start} continue
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orientation [$row getOrient]
    set y [$box yMin]
    set x_end [$box xMax]
    odb::dbRow_destroy $row
    set x_first [expr {int(ceil(double($x_start) / $site_width)) * $site_width}]
    set sites [expr {($x_end - $x_first) / $site_width}]
    if {$sites > 0} {
      odb::dbRow_create $block $name $site $x_first $y $orientation HORIZONTAL $sites $site_width
    }
  }
}

# NOTCH
# Rows that reach into the notch are cut back to 2.4 um east of its edge, so
# that no cell and no rail lies in it. The row just below the notch goes too,
# since its upper rail would lie on the notch's edge.
lassign $::env(TQA_NOTCH) notch_x0 notch_y0 notch_x1 notch_y1
set row_height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
cut_rows_west [expr {[ord::microns_to_dbu $notch_y0] - $row_height}] \
  [ord::microns_to_dbu $notch_y1] [ord::microns_to_dbu [expr {$notch_x1 + 2.4}]]

# CHANNEL 2 GAP
# The gap between u_ch2 and u_ch3 is a logic channel for channel 2 alone. A
# fence holds g_deskew[2] (T3 and T4) and the event skid g_evt[2], with their
# tie cells and those of u_ch2, so that u_ch2's buses are registered beside
# its pins, which lie on the gap's east 345 um. The fence and the gap's rows
# take the gap's east 650 um, which fills them to 58% after placement (67%
# after global routing) and keeps the stages within 650 um of the vertical
# channel. West of the fence the gap keeps no rows, since rows open to every
# cell drew the top's logic along the whole gap.
#
# The fence covers only the rows, 15 um clear of both partitions.
lassign $::env(TQA_BUS_CHANNEL) gap_x0 gap_y0 gap_x1 gap_y1
set fence_length 650.0
set halo 15.0
set site_width [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
set fence_x0 [expr {int(ceil(double([ord::microns_to_dbu [expr {$gap_x1 - $fence_length}]]) / $site_width)) * $site_width}]
cut_rows_west [ord::microns_to_dbu $gap_y0] [ord::microns_to_dbu $gap_y1] $fence_x0

set block [ord::get_db_block]
set region [odb::dbRegion_create $block channel2_gap]
odb::dbBox_create $region \
  $fence_x0 [ord::microns_to_dbu [expr {$gap_y0 + $halo}]] \
  [ord::microns_to_dbu $gap_x1] [ord::microns_to_dbu [expr {$gap_y1 - $halo}]]
set group [odb::dbGroup_create $region channel2_gap]

set prefixes [list {g_deskew\[2\].u_deskew/} {g_evt\[2\].u_skid/}]
set members {}
foreach inst [$block getInsts] {
  foreach prefix $prefixes {
    if {[string first $prefix [$inst getName]] == 0} {
      $group addInst $inst
      dict set members [$inst getName] 1
      break
    }
  }
}
if {[dict size $members] == 0} {
  error "rows.tcl: no instance of channel 2's deskew or event skid found"
}

# Tie cells go with the flops they serve, and with u_ch2's inputs.
dict set members u_ch2 1
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
  set loads {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend loads [[$other getInst] getName]
      }
    }
  }
  if {[llength $loads] == 0} continue
  set inside 1
  foreach name $loads {
    if {![dict exists $members $name]} { set inside 0 }
  }
  if {$inside} { $group addInst $inst }
}
puts "rows.tcl: fence channel2_gap holds [llength [$group getInsts]] cells"
