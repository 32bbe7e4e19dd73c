source $::env(TQA_ROOT)/flow/pre_global_route.tcl

# VERTICAL CAPACITY
# North-south routes pass only through the vertical channel and the gap
# between the channels' SRAMs, since the SRAM bands block Metal2 to Metal4
# across each channel. Metal4 and Metal5 keep 85% of their tracks for the
# global router; the first top run overflowed vertically there at 70%.
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# REPEATERS OVER THE CHANNELS
# The repair after global routing puts long-wire buffers on the nets' routes,
# which at the top run over the channels and the notch. The legaliser
# searches 500 sites and 100 rows around a cell, less than half a channel,
# and failed on one such buffer in the third top run (DPL-0036). Before each
# legalisation here, a placed cell that stands on no row moves to the nearest
# point of a row, and the legaliser takes it from there.
proc tqa_move_onto_rows {} {
  set block [ord::get_db_block]
  set rows {}
  set spans [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set y0 [$box yMin]
    set on_row 0
    if {[dict exists $spans $y0]} {
      foreach span [dict get $spans $y0] {
        if {$x0 >= [lindex $span 0] && $x1 <= [lindex $span 1]} {
          set on_row 1
          break
        }
      }
    }
    if {$on_row} continue
    set width [expr {$x1 - $x0}]
    set best {}
    set best_distance {}
    foreach row $rows {
      lassign $row rx0 ry0 rx1 ry1
      if {$rx1 - $rx0 < $width} continue
      set x [expr {min(max($x0, $rx0), $rx1 - $width)}]
      set distance [expr {abs($x - $x0) + abs($ry0 - $y0)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best_distance $distance
        set best [list $x $ry0]
      }
    }
    if {$best eq ""} {
      error "tqa_move_onto_rows: no row holds [$inst getName]"
    }
    # Rows that only graze the cell's own y count too; only a real move is
    # reported.
    if {$best_distance > 0} {
      $inst setLocation {*}$best
      incr moved
      if {$best_distance > 100 * [$block getDbUnitsPerMicron]} {
        puts "tqa_move_onto_rows: [$inst getName] moved [expr {double($best_distance) / [$block getDbUnitsPerMicron]}] um"
      }
    }
  }
  puts "tqa_move_onto_rows: $moved cells moved onto rows"
}

if {[info commands tqa_detailed_placement_core] eq ""} {
  rename detailed_placement tqa_detailed_placement_core
  proc ::detailed_placement {args} {
    tqa_move_onto_rows
    tqa_detailed_placement_core {*}$args
  }
}

# INCREMENTAL ROUTES
# The first global route leaves a rest of overflow to the detailed router
# (GLOBAL_ROUTE_ARGS in backend.mk). The flow's incremental routes after its
# repairs, and the ECO's, pass no such flag, and in the release build of run
# r32 the incremental route after the flow's timing repair stopped the top
# with GRT-0116, where the first route had ended with no overflow. Each
# incremental route gets the same allowance; what overflow it leaves stands
# in its congestion report, which the run's record reads.
if {[info commands tqa_global_route_core] eq ""} {
  rename global_route tqa_global_route_core
  proc ::global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    tqa_global_route_core {*}$args
  }
}
