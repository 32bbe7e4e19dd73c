# HOLD ECO ON THE ROUTED CHANNEL
# Runs in the flow variant "eco" on the base variant's routed database, with
# the parasitics that sign-off extracted from it (ECO_SPEF_DIR, one SPEF a
# corner). The block ships on the kit's standard-cell Liberty (revision
# 0.1.4) and is signed off on the flow platform's copy (0.1.3), so hold is
# repaired against both at once: the corners slow and fast read the kit's
# files, slow_platform and fast_platform the platform's (the Makefile passes
# the lists). The margin is 0.04 ns, since the channel's flat timing read hold
# up to 24 ps worse than sign-off on the same extraction (run r11) and the
# route after the ECO moves a few ps more (run r13). Only new and resized
# cells move. The result is written as this variant's 5_1_grt.odb, from which
# the flow's detailed route, fill, final report and GDS steps go on.
source $::env(SCRIPTS_DIR)/load.tcl
load_design ../base/6_final.odb ../base/6_final.sdc

proc read_extraction {scenes} {
  foreach scene $scenes {
    set extraction [lindex [split $scene _] 0]
    set spef [glob -nocomplain $::env(ECO_SPEF_DIR)/${extraction}_*.spef]
    if {[llength $spef] != 1} {
      error "eco_hold.tcl: not one sign-off extraction for $scene in $::env(ECO_SPEF_DIR)"
    }
    read_spef -corner $scene [lindex $spef 0]
  }
}
set scenes $::env(CORNERS)
read_extraction $scenes

# PORT BUDGETS ON THE EXTRACTION
# The flow's written SDC keeps as the ports' reference pin the register that
# stood at the mean clock arrival in the flow's estimate. The flow's SDC,
# read again on the built tree and the extraction, takes the mean arrival as
# sign-off does (0.085 ns later at clk_core in run r54), and the extraction
# is read once more for the loads that the SDC sets.
set ::clock_tree_built 1
read_sdc $::env(TQA_ROOT)/constraints/tqa_channel.flow.sdc
read_extraction $scenes
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set hold_margin 0.04

set block [ord::get_db_block]
proc tqa_cells {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [[$inst getMaster] getName]
  }
  return $cells
}

proc tqa_report_worst {} {
  foreach {delay scene} {min fast min fast_platform min slow min slow_platform max slow max slow_platform} {
    set worst {}
    foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set end [get_full_name [get_property $path endpoint]]
      }
    }
    puts [format "eco_hold.tcl: worst %s at %s: %.3f ns at %s" $delay $scene $worst $end]
  }
}
puts "eco_hold.tcl: slack before the ECO"
tqa_report_worst
foreach scene {fast fast_platform} {
  report_checks -path_delay min -scenes $scene -group_path_count 40 -slack_max $hold_margin -format end
}

remove_fillers
set before [tqa_cells $block]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# SAMPLE PORTS SHORT OF SETUP
# The base flow's hold buffers on a sample port's path can leave its flop
# with little setup, and the route after this stage moves such a path by
# about 0.1 ns (u_input/out_samples[7]: 0.06 ns on the base's extraction,
# -0.007 ns in sign-off, run r54). Where such a flop has under 0.2 ns of
# setup and over 0.1 ns of hold, the hold buffer that drives it goes, which
# gives back about 0.1 ns of setup and takes about 0.05 ns of hold at the
# fast corner.
set short {}
foreach path [find_timing_paths -path_delay max -from [get_ports {smp_data[*] smp_valid}] -slack_max 0.2 \
    -group_path_count 1000 -endpoint_path_count 1] {
  lappend short [get_full_name [get_property $path endpoint]]
}
# The extraction is read again after the removals, since the next timing
# query crashed the timer on the removed buffers' nets.
set unbuffered 0
foreach name $short {
  set pin [get_pins $name]
  if {[get_property $pin slack_min] <= 0.1} continue
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  set cell [get_cells -of_objects $driver]
  if {![string match *hold* [get_full_name $cell]]} continue
  puts [format "eco_hold.tcl: %s goes before %s, setup %.3f ns, hold %.3f ns" [get_full_name $cell] \
    $name [get_property $pin slack_max] [get_property $pin slack_min]]
  remove_buffers $cell
  incr unbuffered
}
if {$unbuffered > 0} {
  read_extraction $scenes
}
puts "eco_hold.tcl: $unbuffered buffers removed on sample port paths"

repair_timing -hold -hold_margin $hold_margin -setup_margin 0 \
  -match_cell_footprint -verbose

# LEFTOVER HOLD ENDPOINTS
# The repair leaves a flop fed straight from a sample port short (RSZ-0064,
# u_input/out_samples[18] in run r13), although its setup has 0.5 ns to
# spare. Each endpoint still under the margin in any scene, with 0.2 ns of
# setup, gets a delay cell at its pin. The delay cell takes about 0.33 ns at
# the slow corner (u_input/out_samples[41] fell to -0.043 ns in sign-off
# with it, run r54), so where setup falls under 0.2 ns with it, a plain
# buffer takes its place.
set leftovers {}
foreach scene $scenes {
  foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max $hold_margin \
      -group_path_count 100 -endpoint_path_count 1] {
    set pin [get_full_name [get_property $path endpoint]]
    if {[lsearch -exact $leftovers $pin] < 0} {
      lappend leftovers $pin
    }
  }
}
if {[llength $leftovers] > 20} {
  error "eco_hold.tcl: [llength $leftovers] hold endpoints left under the margin"
}
set delay_cells 0
foreach pin $leftovers {
  set setup [get_property [get_pins $pin] slack_max]
  if {$setup < 0.2} {
    puts "eco_hold.tcl: $pin left, setup slack $setup ns"
    continue
  }
  lassign [sta::sta_to_db_pin [get_pins $pin]] iterm
  set box [$iterm getBBox]
  insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -net [get_nets -of_objects [get_pins $pin]] \
    -load_pins [get_pins $pin] -buffer_name hold_leftover \
    -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  set driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]
  set cell [get_cells -of_objects $driver]
  set after [get_property [get_pins $pin] slack_max]
  if {$after < 0.2} {
    replace_cell $cell sg13g2_buf_1
    set after [get_property [get_pins $pin] slack_max]
  }
  incr delay_cells
  puts [format "eco_hold.tcl: %s at %s, setup slack %.3f ns before, %.3f ns after" \
    [get_property $cell ref_name] $pin $setup $after]
}

# SRAM INPUT SLEW
# The hold repair can put a delay cell far from the SRAM pin that it feeds,
# and its new net has no extracted parasitics here: this stage read 0.374 ns
# at a log SRAM's A_DIN[19] 236 um from such a cell (run r30), where sign-off
# read 0.5962 ns after the route, against the SRAM's limit of 0.5952 ns (run
# r29). repair_design cannot run on this database (RSZ-0074). Each SRAM
# input that a delay cell drives from over 100 um away, or whose slew is
# over 90% of the limit in any scene, gets a buffer beside it. The limit is
# the smallest max_transition of the SRAM's slow Liberty.
set sram_limit {}
foreach lib $::env(SLOW_LIB_FILES) {
  if {![string match *RM_IHPSG13_* [file tail $lib]]} continue
  set file [open $lib]
  foreach value [regexp -all -inline {max_transition\s*:\s*"?([0-9.]+)} [read $file]] {
    if {[string is double -strict $value] && ($sram_limit eq "" || $value < $sram_limit)} {
      set sram_limit $value
    }
  }
  close $file
}
if {$sram_limit eq ""} {
  error "eco_hold.tcl: no max_transition in the SRAM's slow Liberty"
}
set sram_buffers 0
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set slew [get_property $pin slew_max]
    set driver [[$iterm getNet] getFirstOutput]
    set far_delay_cell 0
    if {$driver ne "NULL" && [string match sg13g2_dlygate* [[[$driver getInst] getMaster] getName]]} {
      lassign [$iterm getAvgXY] found x y
      lassign [$driver getAvgXY] found driver_x driver_y
      set far_delay_cell [expr {abs($x - $driver_x) + abs($y - $driver_y) > 100 * [$block getDbUnitsPerMicron]}]
    }
    if {!$far_delay_cell && $slew <= 0.9 * $sram_limit} continue
    set box [$iterm getBBox]
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $pin] -load_pins $pin \
      -buffer_name sram_input \
      -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMax]]]
    incr sram_buffers
    puts [format "eco_hold.tcl: buffer at %s, slew %.4f ns (limit %.4f)" [get_full_name $pin] $slew $sram_limit]
  }
}
puts "eco_hold.tcl: $sram_buffers buffers at SRAM inputs"

# New and resized cells are the ones the legaliser may move.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
}
puts "eco_hold.tcl: [llength $changed] new or resized cells"
if {[llength $changed] == 0} {
  error "eco_hold.tcl: the repair changed no cell"
}
detailed_placement
# Only the cells locked here are released; the SRAMs keep their own status.
foreach inst $locked {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# ROUTING AGAIN
# Rerouting only the new cells' nets left 40 clock nets open in sign-off's
# extraction: the detailed router's repairs around them rerouted trunks
# under their rule. So every signal wire is removed and the channel is
# routed globally again with the flow's settings; the flow's own detailed
# route, fill and final steps follow in this variant. Placement stays as
# the base flow left it, but for the new cells.
set nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr nets
  }
}
puts "eco_hold.tcl: wires of $nets nets removed"
source $::env(FASTROUTE_TCL)
source $::env(TQA_ROOT)/flow/pre_global_route.tcl
set route_args {-congestion_iterations 30 -congestion_report_iter_step 5 -verbose}
if {[env_var_exists_and_non_empty GLOBAL_ROUTE_ARGS]} {
  set route_args $::env(GLOBAL_ROUTE_ARGS)
}
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt {*}$route_args

# TIMING AT GLOBAL ROUTE
# The repairs above see the new cells' nets without parasitics and the old
# nets with the base's. A buffer at one SRAM's input takes that load off the
# net that still feeds the other SRAM's pin, which then switches earlier: in
# run r54 the repairs found no hold miss after the SRAM buffers, but on the
# global route u_ram_hi/B_ADDR[1] read -0.007 ns of hold at the kit's fast
# corner, and -0.020 ns in the flat timing on sign-off's extraction. So
# timing is read here on the global route, setup (below) and hold are
# repaired once more, hold with the same margins, and the new and resized
# cells are legalised alone and their nets routed incrementally, before the
# trunk guides are cut.
estimate_parasitics -global_routing
puts "eco_hold.tcl: slack at global route, before its repairs"
tqa_report_worst
set before_grt [tqa_cells $block]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_route -start_incremental
# Setup on the kit's slow corner: the route after this stage lengthens some
# paths, and in run r54 the path to u_former/wr_data[32] went from 0.079 ns
# of setup at the kit's slow corner on the base's extraction to -0.061 ns on
# sign-off's extraction of the release (0.148 ns more arrival over its 30
# stages). The global route shows the new wires, so cells on paths under
# 0.15 ns of setup in any scene are sized up here within their footprints,
# in the functional mode: test_mode and scan_en are held at 0 as in
# sign-off's func constraints, since with the scan ports free the flow's SDC
# reads about -1 ns at scan_out[0], which sign-off does not. Only sizing:
# before the global route, the sizing crashed in the router's callback
# (GlobalRouter::addDirtyNet) and buffer removal in
# GlobalRouter::getPinGridPositions.
set_case_analysis 0 [get_ports {test_mode scan_en}]
repair_timing -setup -setup_margin 0.15 -match_cell_footprint -skip_buffering \
  -skip_buffer_removal -skip_gate_cloning -skip_size_down -verbose
unset_case_analysis [get_ports {test_mode scan_en}]
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 \
  -match_cell_footprint -verbose
set changed_grt 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_grt $name] || [dict get $before_grt $name] ne [[$inst getMaster] getName]} {
    incr changed_grt
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
}
detailed_placement
foreach inst $locked {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_hold.rpt
puts "eco_hold.tcl: $changed_grt new or resized cells at global route"
source $::env(TQA_ROOT)/flow/trunk_guides.tcl

puts "eco_hold.tcl: slack after the ECO at global route"
estimate_parasitics -global_routing
tqa_report_worst

orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
