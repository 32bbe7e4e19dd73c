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
# With TRUNK_GUIDES_PIN_ENDS at 1 the cut goes round the end of each pin
# that faces the net's nearest other pin, not round the whole pin. Under a
# whole sg13g2_buf_16 output comb (7.4 um), the top's router ran 8 um of
# Metal3 along it to the next buffer of a delay chain, which abuts it
# (two-pin links of 10.0 to 12.3 um against 10 um of stub allowance, run
# r26). The channel's trunks pass with whole pins (run r24).
# With TRUNK_GUIDES_KEEP_RUNS at 1 every lower guide that spans more than
# one routing cell stays whole. A caller that sets ::trunk_guides_nets
# treats only those nets.
# Each Metal4 and Metal5 guide of a trunk is widened by one routing cell
# across its layer's direction. Over a pair of Metal5 straps the pads of the
# supply via stacks leave room for few wires under the trunk's rule, and
# where other trunks took it the detailed router left the guide on Metal3
# (the two failing channel trunks of runs r18 and r23).
set block [ord::get_db_block]
set reach [ord::microns_to_dbu 1.0]
set keep_runs [expr {[env_var_exists_and_non_empty TRUNK_GUIDES_KEEP_RUNS] && $::env(TRUNK_GUIDES_KEEP_RUNS)}]
set pin_ends [expr {[env_var_exists_and_non_empty TRUNK_GUIDES_PIN_ENDS] && $::env(TRUNK_GUIDES_PIN_ENDS)}]
set nets [expr {[info exists ::trunk_guides_nets] ? $::trunk_guides_nets : [$block getNets]}]
set grid_x [[$block getGCellGrid] getGridX]
set grid_y [[$block getGCellGrid] getGridY]
set cell_size [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set row_size [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]
set die [$block getDieArea]
set trunk_nets 0
set cut_guides 0
set wide_guides 0
foreach net $nets {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$rule getName] ne "clock_trunk"} continue
  incr trunk_nets
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set centres {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    lappend centres [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend centres [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  # Each pin's part within the reach of its point nearest to the closest
  # other pin of the net.
  set pins {}
  for {set i 0} {$i < [llength $boxes]} {incr i} {
    lassign [lindex $boxes $i] x0 y0 x1 y1
    set nearest {}
    set best {}
    for {set j 0} {$j < [llength $centres]} {incr j} {
      if {$j == $i} continue
      lassign [lindex $centres $j] cx cy
      set px [expr {min(max($cx, $x0), $x1)}]
      set py [expr {min(max($cy, $y0), $y1)}]
      set distance [expr {abs($cx - $px) + abs($cy - $py)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set nearest [list $px $py]
      }
    }
    if {$pin_ends && $nearest ne ""} {
      lassign $nearest px py
      set x0 [expr {max($x0, $px - $reach)}]
      set y0 [expr {max($y0, $py - $reach)}]
      set x1 [expr {min($x1, $px + $reach)}]
      set y1 [expr {min($y1, $py + $reach)}]
    }
    lappend pins [list $x0 $y0 $x1 $y1]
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
      lassign $pin px0 py0 px1 py1
      set x0 [expr {max([$box xMin], $px0 - $reach)}]
      set y0 [expr {max([$box yMin], $py0 - $reach)}]
      set x1 [expr {min([$box xMax], $px1 + $reach)}]
      set y1 [expr {min([$box yMax], $py1 + $reach)}]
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
