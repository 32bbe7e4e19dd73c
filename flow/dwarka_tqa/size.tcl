source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_synth.odb 1_synth.sdc

# TOP LOGIC
# Counted as in the channel: a tie cell for each flop without a reset, no ABC
# buffers, every flop as its scan twin.
foreach tie [list $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
  lassign $tie cell port
  set library [get_name [get_property [lindex [get_lib_cell $cell] 0] library]]
  repair_tie_fanout -separation $::env(TIE_SEPARATION) $library/$cell/$port
}
remove_buffers
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set logic_area 0.0
set partition NULL
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "tqa_channel"} {
    set partition $master
  }
  if {[$master isBlock]} continue
  if {[string match sg13g2_df* [$master getName]]} {
    set twin [$db findMaster "sg13g2_s[string range [$master getName] 7 end]"]
    if {$twin ne "NULL"} { set master $twin }
  }
  incr cells
  set logic_area [expr {$logic_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
if {$partition eq "NULL"} {
  error "size.tcl: no tqa_channel partition in the netlist"
}
set channel_width [expr {double([$partition getWidth]) / $dbu}]
set channel_height [expr {double([$partition getHeight]) / $dbu}]

# L OUTLINE
# Five cells tile the L: the notch and u_ch0 in the north row, u_ch3 and u_ch1
# in the middle row, u_ch2 and the top core in the south row. The vertical
# channel between the columns and the spine between the north and middle rows
# carry the top's logic and buses. The gap between u_ch2 and u_ch3 is a logic
# channel for channel 2, since all of u_ch2's pins face it. Its 214 wires run
# east in it to channel 2's deskew and event skid, which rows.tcl fences in
# the gap. The gap between u_ch1 and the log SRAMs is a plain channel of
# eight rows, which the 15 um row halos leave empty. The top core takes the
# gap's extra height. Margins stay on the site and row grid.
#
# The vertical channel is 200 um wide, not 140, because at 140 um the first
# global route on the placed top sent the deskew and event buses between the
# spine and the top core across u_ch1 (11,918 overflows; 1,556 at 200 um).
# At 30 um the gap overflowed across the east ends of u_ch2 and u_ch3
# (4,423 overflows). At 75.6 um, with the routed channel's obstructions, the
# gap's mouth on the vertical channel overflowed (run r15), and the fence
# had to stretch 1,100 um west, so channel 2's event skid missed setup
# inside itself on clk_ro. At 113.4 um (30 rows) the fence is 650 um long
# at the same density, and global routing ends without overflow (run r16).
set margin_x 9.60
set margin_y 7.56
set vertical_channel 199.68
set spine 139.86
set bus_channel 113.40
set plain 30.24

set x_west $margin_x
set x_east [expr {$margin_x + $channel_width + $vertical_channel}]
set y_south $margin_y
set y_middle [expr {$y_south + $channel_height + $bus_channel}]
set y_north [expr {$y_middle + $channel_height + $spine}]
set die_width [expr {$x_east + $channel_width + $margin_x}]
set die_height [expr {$y_north + $channel_height + $margin_y}]

# The notch is the west column's north cell with the margins around it.
set notch [list 0.0 $y_north [expr {$x_west + $channel_width}] $die_height]

# The gap reaches from the core's west edge to the vertical channel.
set bus [list $margin_x [expr {$y_south + $channel_height}] [expr {$x_west + $channel_width}] $y_middle]

set out [open $::env(WORK_HOME)/floorplan.mk w]
puts $out [format "export DIE_AREA = 0 0 %.2f %.2f" $die_width $die_height]
puts $out [format "export CORE_AREA = %.2f %.2f %.2f %.2f" $margin_x $margin_y \
  [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
puts $out [format "export TQA_COLUMNS = %.2f %.2f" $x_west $x_east]
puts $out [format "export TQA_ROWS = %.2f %.2f %.2f" $y_south $y_middle $y_north]
puts $out [format "export TQA_LOG_NORTH = %.2f" [expr {$y_middle - $plain}]]
puts $out [format "export TQA_BUS_CHANNEL = %.2f %.2f %.2f %.2f" {*}$bus]
puts $out [format "export TQA_NOTCH = %.2f %.2f %.2f %.2f" {*}$notch]
close $out

set out [open $::env(REPORTS_DIR)/size.txt w]
puts $out [format "cells %d" $cells]
puts $out [format "logic_area_um2 %.0f" $logic_area]
puts $out [format "partition_um %.2f %.2f" $channel_width $channel_height]
puts $out [format "die_um %.2f %.2f" $die_width $die_height]
puts $out [format "notch_um %.2f %.2f" [expr {[lindex $notch 2] - [lindex $notch 0]}] \
  [expr {[lindex $notch 3] - [lindex $notch 1]}]]
close $out
puts [exec cat $::env(REPORTS_DIR)/size.txt]
