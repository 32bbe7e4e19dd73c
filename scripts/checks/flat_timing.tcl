# FLAT TIMING
# Run as 'sta -no_init -exit scripts/checks/flat_timing.tcl' from the
# project's root with CHECK_LEVEL, CHECK_NETLIST and CHECK_SPEF of the level.
# At the top, CHECK_CHANNEL_NETLIST and CHECK_CHANNEL_SPEF give the routed
# channel, which every tqa_channel instance takes. %CORNER% in a SPEF path
# stands for the corner's Liberty name, so that each corner reads its own
# extraction. Each corner, mode and standard-cell Liberty revision gets its
# own sta session, with one corner loaded.
set corners {slow slow_1p08V_125C fast fast_1p32V_m40C}
set modes {func shift}
set level $::env(CHECK_LEVEL)

source [file join [file dirname [info script]] scenes.tcl]
if {![info exists ::env(CHECK_SCENE)]} {
  run_scenes flat_timing $level $corners $modes [info script]
}

# ONE SCENE
lassign $::env(CHECK_SCENE) corner mode revision
set name [dict get $corners $corner]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty [scene_liberty $revision $name]
read_liberty [glob $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_${corner}_*.lib]

set channel [info exists ::env(CHECK_CHANNEL_NETLIST)]
set blocks [expr {$channel ? [list $::env(CHECK_CHANNEL_NETLIST) \
  [string map [list %CORNER% $name] $::env(CHECK_CHANNEL_SPEF)]] : {}}]
set copies [read_flat $level $::env(CHECK_NETLIST) [string map [list %CORNER% $name] $::env(CHECK_SPEF)] {*}$blocks]
if {$channel && [llength $copies] == 0} {
  puts "FAIL $corner $mode $revision: $level holds no tqa_channel instance"
  puts "flat_timing $level $corner $mode $revision: FAIL"
  exit 1
}

# The grade's derates come with on-chip variation analysis, which removes the
# pessimism of the launch and capture clocks' common path. It is set ahead of
# the SDC, whose port budgets count from the built tree's mean arrival.
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
set ::clock_tree_built 1
read_sdc constraints/$level.$mode.sdc
set_propagated_clock [all_clocks]

set failed 0
foreach {check delay} {setup max hold min} {
  set path [lindex [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1] 0]
  if {$path eq ""} {
    puts "FAIL $corner $mode $revision $check: no timed path"
    set failed 1
    continue
  }
  set slack [sta::time_sta_ui [$path slack]]
  set endpoint [get_full_name [$path pin]]

  # A later search frees the paths of the earlier one, so the worst path is
  # read out first.
  set tns 0.0
  foreach violation [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
    set tns [expr {$tns + [sta::time_sta_ui [$violation slack]]}]
  }
  set verdict [expr {$slack < 0 ? "FAIL" : "PASS"}]
  if {$slack < 0} { set failed 1 }
  puts [format "%s %s %s %s %s: WNS %.3f ns, TNS %.3f ns, worst at %s" \
    $verdict $corner $mode $revision $check $slack $tns $endpoint]
}
puts "flat_timing $level $corner $mode $revision: [expr {$failed ? "FAIL" : "PASS"}]"
exit $failed
