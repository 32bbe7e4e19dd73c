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

# STAGE FENCES
# A fence holds top logic beside the pins that it serves, with its tie
# cells and those of the partitions that face it. A box keeps 15 um clear of
# the partitions above and below it.
proc fence_cells {name box prefixes partitions} {
  set block [ord::get_db_block]
  set halo [ord::microns_to_dbu 15.0]
  lassign $box x0 y0 x1 y1
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $x0 [expr {$y0 + $halo}] $x1 [expr {$y1 - $halo}]
  set group [odb::dbGroup_create $region $name]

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
    error "rows.tcl: no cell of $prefixes found"
  }

  # Tie cells go with the flops they serve, and with the partitions' inputs.
  foreach partition $partitions {
    dict set members $partition 1
  }
  foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    if {[$inst getGroup] ne "NULL"} continue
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
    foreach load $loads {
      if {![dict exists $members $load]} { set inside 0 }
    }
    if {$inside} { $group addInst $inst }
  }
  puts "rows.tcl: fence $name holds [llength [$group getInsts]] cells"
}

# PLAIN GAP
# The gap between u_ch2 and u_ch3 keeps no rows, like the plain channel
# under u_ch1.
lassign $::env(TQA_BUS_CHANNEL) gap_x0 gap_y0 gap_x1 gap_y1
cut_rows_west [ord::microns_to_dbu $gap_y0] [ord::microns_to_dbu $gap_y1] [ord::microns_to_dbu $gap_x1]

# CHANNEL 2 STAGES
# u_ch2's pins lie on the gap's east 355 um. Channel 2's deskew (T3 and T4)
# and event skid take the vertical channel beside the gap's mouth, over 300
# um south of it and up to u_ch3, so that u_ch2's buses are registered as
# soon as they leave the gap.
set block [ord::get_db_block]
set column_east [[[$block findInst u_ch1] getBBox] xMin]
fence_cells column_stages [list [ord::microns_to_dbu $gap_x1] \
  [ord::microns_to_dbu [expr {$gap_y0 - 300.0}]] $column_east [[[$block findInst u_ch3] getBBox] yMin]] \
  [list {g_deskew\[2\].u_deskew/} {g_evt\[2\].u_skid/}] {u_ch2}

# RING NODE
# The ring and test pins enter on the east edge at the spine, and the ring's
# first node with the top's registers and the ring output register take the
# spine's east end beside them. The spine is then a logic channel over its
# whole length.
set spine_south [[[$block findInst u_ch1] getBBox] yMax]
set spine_north [[[$block findInst u_ch0] getBBox] yMin]
set spine_east [[[$block findInst u_ch0] getBBox] xMax]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set ring_x0 [expr {($spine_east - [ord::microns_to_dbu 400.0]) / $site_width * $site_width}]
fence_cells ring_node [list $ring_x0 $spine_south $spine_east $spine_north] \
  [list u_regs/ ring_out] {}
