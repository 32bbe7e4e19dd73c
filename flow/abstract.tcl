source $::env(SCRIPTS_DIR)/load.tcl

# The placed channel gives the views that the top starts from, the routed
# channel the views that it is finished with.
set stage $::env(ABSTRACT_STAGE)
set views $::env(RESULTS_DIR)
if {$stage eq "6_final"} {
  set views $::env(RESULTS_DIR)/routed
}
file mkdir $views

# CONSTRAINTS
# The constraints are read without driving cells, which the timing model
# would otherwise count into every arc.
set constraints [read [open $::env(RESULTS_DIR)/$stage.sdc]]
set out [open $::env(RESULTS_DIR)/${stage}_abstract.sdc w]
foreach line [split $constraints "\n"] {
  if {![string match set_driving_cell* $line]} {
    puts $out $line
  }
}
close $out
load_design $stage.odb ${stage}_abstract.sdc

# PARASITICS
if {$stage eq "6_final"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  estimate_parasitics -placement
}

# TIMING VIEW
# One corner a session, because with both loaded the fast view takes the slow
# clock-to-output.
set corner $::env(CORNERS)
set design $::env(DESIGN_NAME)
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner -library_name ${design}_$corner -cell_name $design \
  $views/${design}_$corner.lib

# PHYSICAL VIEW
# The top routes over the channel on its free Metal4 and Metal5 tracks, so
# the LEF obstructs those layers with the channel's own shapes, bloated by a
# minimum width and merged. Metal1 to Metal3 stay whole obstructions.
write_abstract_lef -bloat_occupied_layers $views/${design}_occupied.lef
write_abstract_lef -bloat_factor 1 $views/${design}_shapes.lef
puts [exec python3 $::env(TQA_ROOT)/flow/abstract_lef.py $views/${design}_occupied.lef \
  $views/${design}_shapes.lef $views/$design.lef]
file delete $views/${design}_occupied.lef $views/${design}_shapes.lef
