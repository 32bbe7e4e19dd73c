# TRUNK GUIDES
# The global router gives each pin of a trunk a guide on every layer from the
# pin's up to the trunk's, over the pin's whole routing cell. Where two pins
# lie in neighbouring cells, those guides touch, and the detailed router
# joins the pins on Metal2 and Metal3 (14 of 285 channel trunks in run r13).
# Below Metal4, a trunk's guides that hold a pin are therefore cut down to
# 1 um round their pins, which leaves the router the via stack at each pin.
# A lower guide that holds no pin is the global route's own way off the
# trunk layers and stays: removed, it left the trunk's upper guides without
# a joint and the detailed router stopped (DRT-0229, first ECO of run r20).
# A caller that sets ::trunk_guides_keep_runs also keeps every lower guide
# that spans more than one routing cell whole.
# Each Metal4 and Metal5 guide of a trunk is widened by one routing cell
# across its layer's direction. Over a pair of Metal5 straps the pads of the
# supply via stacks leave room for few wires under the trunk's rule, and
# where other trunks took it the detailed router left the guide on Metal3
# (the two failing channel trunks of runs r18 and r23).
set block [ord::get_db_block]
set reach [ord::microns_to_dbu 1.0]
set keep_runs [expr {[info exists ::trunk_guides_keep_runs] && $::trunk_guides_keep_runs}]
set grid_x [[$block getGCellGrid] getGridX]
set grid_y [[$block getGCellGrid] getGridY]
set cell_size [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set row_size [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]
set die [$block getDieArea]
set trunk_nets 0
set cut_guides 0
set wide_guides 0
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$rule getName] ne "clock_trunk"} continue
  incr trunk_nets
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [$iterm getBBox]
  }
  foreach guide [$net getGuides] {
    set layer [$guide getLayer]
    set box [$guide getBox]
    if {[$layer getName] in {Metal4 Metal5}} {
      if {[$layer getDirection] eq "HORIZONTAL"} {
        set wide [odb::new_Rect [$box xMin] [expr {max([$die yMin], [$box yMin] - $row_size)}] \
          [$box xMax] [expr {min([$die yMax], [$box yMax] + $row_size)}]]
      } else {
        set wide [odb::new_Rect [expr {max([$die xMin], [$box xMin] - $cell_size)}] [$box yMin] \
          [expr {min([$die xMax], [$box xMax] + $cell_size)}] [$box yMax]]
      }
      odb::dbGuide_create $net $layer [$guide getViaLayer] $wide [$guide isCongested]
      odb::dbGuide_destroy $guide
      incr wide_guides
      continue
    }
    if {[$layer getName] ni {Metal2 Metal3}} continue
    if {$keep_runs && ([$box dx] > $cell_size || [$box dy] > $cell_size)} continue
    set cuts {}
    foreach pin $pins {
      set x0 [expr {max([$box xMin], [$pin xMin] - $reach)}]
      set y0 [expr {max([$box yMin], [$pin yMin] - $reach)}]
      set x1 [expr {min([$box xMax], [$pin xMax] + $reach)}]
      set y1 [expr {min([$box yMax], [$pin yMax] + $reach)}]
      if {$x0 < $x1 && $y0 < $y1} {
        lappend cuts [list $x0 $y0 $x1 $y1]
      }
    }
    if {[llength $cuts] == 0} continue
    foreach cut $cuts {
      odb::dbGuide_create $net $layer [$guide getViaLayer] [odb::new_Rect {*}$cut] [$guide isCongested]
    }
    odb::dbGuide_destroy $guide
    incr cut_guides
  }
}
puts "trunk_guides.tcl: $cut_guides Metal2 and Metal3 guides of $trunk_nets trunk nets cut to their pins"
puts "trunk_guides.tcl: $wide_guides Metal4 and Metal5 guides widened by a routing cell"
if {$trunk_nets == 0} {
  error "trunk_guides.tcl: no net under the rule clock_trunk"
}
