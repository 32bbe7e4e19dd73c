# CONSTRAINTS ON THE TREE
# The port delays count from the registers' mean clock arrival, which exists
# only once the tree is built, so the SDC is read again. The flow has dropped
# SDC_FILE by now and passes the path as TQA_SDC.
set ::clock_tree_built 1
source $::env(TQA_SDC)

# CLOCK FANOUT
# The tree builder can leave a buffer with 16 loads under a clock gate,
# against Liberty's fanout limit of 8. Such a buffer gets a twin on the same
# input net, which takes the half of the loads on its side, so that every
# sink keeps its depth in the tree.
set block [ord::get_db_block]
set clock_twins 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads [list [lindex [$iterm getAvgXY] 1] $iterm]
    }
  }
  if {[llength $loads] <= 8 || $driver eq ""} continue
  set buffer [$driver getInst]
  set master [$buffer getMaster]
  if {![string match sg13g2_buf_* [$master getName]]} {
    error "clock net [$net getName] has [llength $loads] loads behind [$master getName]"
  }

  set twin [odb::dbInst_create $block $master [$buffer getName]_twin]
  set twin_net [odb::dbNet_create $block [$net getName]_twin]
  $twin_net setSigType CLOCK
  [$twin findITerm A] connect [[$buffer findITerm A] getNet]
  [$twin findITerm X] connect $twin_net
  set moved [lrange [lsort -real -index 0 $loads] [expr {[llength $loads] / 2}] end]
  set x 0
  set y 0
  foreach load $moved {
    set iterm [lindex $load 1]
    $iterm disconnect
    $iterm connect $twin_net
    lassign [$iterm getAvgXY] found load_x load_y
    incr x $load_x
    incr y $load_y
  }
  $twin setLocation [expr {$x / [llength $moved]}] [expr {$y / [llength $moved]}]
  $twin setPlacementStatus PLACED
  incr clock_twins
}
puts "Clock buffers split by fanout: $clock_twins"

# SRAM CLOCK SLEW
# A long macro branch can leave an SRAM clock pin above the plan's 0.15 ns of
# slew. Such a pin gets a strong buffer of its own beside it.
estimate_parasitics -placement
set sram_clock_buffers 0
foreach pin [get_pins -quiet -hierarchical */?_CLK] {
  if {[get_property $pin slew_max] <= 0.15} continue
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pin -buffer_name sram_clock_$sram_clock_buffers \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  incr sram_clock_buffers
}
puts "Buffers at SRAM clock pins: $sram_clock_buffers"
global_connect
estimate_parasitics -placement

# TIMING REPAIR
repair_timing_helper -setup
repair_timing_helper -hold

# SAMPLE INPUT HOLD
# Hold repair refuses every buffer while any setup path in the block fails,
# and buffers it puts on a port net also delay the input stage's clock gate
# enable. The sample registers sit behind that gate, about 0.25 ns (fast) and
# 0.4 ns (slow) later than the mean clock arrival, so their inputs from ports
# get a chain of small buffers at each D pin. A delay cell is too coarse a
# step for the room there, at 0.08 ns (fast) against 0.36 ns (slow), where a
# small buffer takes 0.04 and 0.16 ns. A chain stops at 0.03 ns of hold
# slack, which routing took back in the first pass, or where less than 0.2 ns
# of setup slack is left.
proc hold_port_endpoints {margin} {
  set endpoints {}
  foreach scene {slow fast} {
    foreach path [find_timing_paths -scenes $scene -path_delay min -slack_max $margin \
        -group_path_count 1000 -endpoint_path_count 1] {
      if {[[get_property $path startpoint] is_top_level_port]} {
        dict set endpoints [get_full_name [$path pin]] 1
      }
    }
  }
  return [dict keys $endpoints]
}

set hold_cells 0
for {set pass 0} {$pass < 8} {incr pass} {
  set added 0
  foreach name [hold_port_endpoints 0.03] {
    set pin [get_pins $name]
    if {[get_property $pin slack_max] < 0.2} continue
    insert_buffer -buffer_cell sg13g2_buf_1 -load_pins $pin -buffer_name hold_port_$hold_cells
    incr hold_cells
    incr added
  }
  if {$added == 0} break
  estimate_parasitics -placement
}
puts "Buffers at port-held D pins: $hold_cells"

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# CLOCK TRUNKS
# Every clock net that feeds only other tree buffers (the tree builder's dummy
# loads aside) is a trunk. Trunks take Metal4 and Metal5 (set at global
# route) at 0.40 um width and 0.42 um spacing, which lowers their resistance
# and keeps neighbours off them.
create_ndr -name clock_trunk -width {Metal4 0.40 Metal5 0.40} -spacing {Metal4 0.42 Metal5 0.42}
set trunks 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
  set loads 0
  set leaf 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    set master [[$iterm getInst] getMaster]
    if {[string match clkload* [[$iterm getInst] getName]]} continue
    if {[$master isBlock] || ![string match sg13g2_buf_* [$master getName]]} {
      set leaf 1
      break
    }
  }
  if {$leaf || $loads == 0} continue
  assign_ndr -ndr clock_trunk -net [$net getName]
  incr trunks
}

# TREE REPORT
set report [open $::env(REPORTS_DIR)/4_cts_tree.txt w]
puts $report "clock trunks under clock_trunk: $trunks"

set cell_area 0.0
set hold_area 0.0
set hold_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [file tail [$inst getName]]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_buffers
  }
}
puts $report [format "hold buffers: %d, %.0f um2, %.2f%% of %.0f um2 cell area" \
  $hold_buffers $hold_area [expr {100.0 * $hold_area / $cell_area}] $cell_area]

foreach pin [get_pins -hierarchical */?_CLK] {
  puts $report [format "SRAM clock slew %s: %.3f ns" [get_full_name $pin] [get_property $pin slew_max]]
}
foreach scene {slow fast} {
  foreach {check delay} {setup max hold min} {
    set path [lindex [find_timing_paths -scenes $scene -path_delay $delay -sort_by_slack] 0]
    puts $report [format "%s %s: worst slack %.3f ns at %s" $scene $check \
      [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]]
  }
}
close $report
puts [exec cat $::env(REPORTS_DIR)/4_cts_tree.txt]
