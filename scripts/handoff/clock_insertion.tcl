# CLOCK INSERTION, FLAT
# Run as 'sta -no_init -exit scripts/handoff/clock_insertion.tcl' with
# CHECK_DIR, the hand-off folder, and CHECK_CORNER, slow or fast. It reads
# the top's and the channel's netlists with their extractions flat, at the
# corner's flow-platform Liberty without derate, as the timing views are
# written, and gives each clock's insertion over every register clock pin,
# the channels' registers with their own trees among them, over rise and
# fall. CHECK_BUDGETS, as "clock=ns ...", names the latest insertion that the
# integration notes budget for a clock at this corner; a clock over its
# budget fails, and so does a budget on a clock that the design lacks.
set corners {slow slow_1p08V_125C fast fast_1p32V_m40C}
set corner $::env(CHECK_CORNER)
set name [dict get $corners $corner]
set root [pwd]
source [file join [file dirname [file normalize [info script]]] .. checks scenes.tcl]
read_liberty [scene_liberty platform $name]
read_liberty [glob $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_${corner}_*.lib]

cd $::env(CHECK_DIR)
set copies [read_flat dwarka_tqa netlist/dwarka_tqa.v spef/dwarka_tqa_$name.spef \
  netlist/tqa_channel.v spef/tqa_channel_$name.spef]
set ::clock_tree_built 1
read_sdc constraints/dwarka_tqa.func.sdc
cd $root
unset_timing_derate
set_propagated_clock [all_clocks]

set budgets [dict create]
foreach item [split [string trim [expr {[info exists ::env(CHECK_BUDGETS)] ? $::env(CHECK_BUDGETS) : ""}]]] {
  if {$item eq ""} continue
  if {![regexp {^([A-Za-z_0-9]+)=([0-9.]+)$} $item -> clock ns]} {
    puts "FAIL cannot read budget '$item'"
    exit 1
  }
  dict set budgets $clock $ns
}

set failed [expr {[llength $copies] == 0}]
if {$failed} {
  puts "FAIL dwarka_tqa holds no tqa_channel instance"
}
foreach clock [lsort [lmap object [all_clocks] {get_name $object}]] {
  sta::redirect_string_begin
  report_clock_latency -clock [get_clocks $clock] -digits 3
  set text [sta::redirect_string_end]
  set ranges {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*([0-9.]+)\s+([0-9.]+) latency$} $line -> low high]} {
      lappend ranges $low $high
    }
  }
  # One range for rising and one for falling edges.
  if {[llength $ranges] != 4} {
    puts "FAIL $clock $corner: cannot read the latency report:\n$text"
    set failed 1
    continue
  }
  set low [tcl::mathfunc::min {*}[lmap {a b} $ranges {set a}]]
  set high [tcl::mathfunc::max {*}[lmap {a b} $ranges {set b}]]
  set verdict INFO
  set against ""
  if {[dict exists $budgets $clock]} {
    set budget [dict get $budgets $clock]
    set verdict [expr {$high > $budget ? "FAIL" : "PASS"}]
    set against [format " (budget %.3f ns)" $budget]
    if {$high > $budget} { set failed 1 }
    dict unset budgets $clock
  }
  puts [format "%s %s %s: insertion %.3f to %.3f ns%s" $verdict $clock $corner $low $high $against]
}
dict for {clock budget} $budgets {
  puts "FAIL budget for $clock, which the design lacks"
  set failed 1
}
puts "clock_insertion dwarka_tqa $corner: [expr {$failed ? "FAIL" : "PASS"}]"
exit $failed
