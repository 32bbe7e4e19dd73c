# PLACED DESIGN
# The mode's committed SDC is read alone on the placed database, so that a
# name which matches nothing shows as a warning.
set mode $::env(CHECK_MODE)
set sdc_file constraints/$::env(DESIGN_NAME).$mode.sdc
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
sta::redirect_string_begin
read_sdc $sdc_file
set sdc_log [sta::redirect_string_end]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set failures {}
set report [open $::env(REPORTS_DIR)/check_place_$mode.txt w]
puts $report $sdc_log

# CONSTRAINTS
foreach line [split $sdc_log "\n"] {
  if {[regexp {not found|no valid objects} $line]} {
    lappend failures "constraint matches nothing: $line"
  }
}

# Every crossing bound must cover some path.
set sdc_text [read [open $sdc_file]]
foreach {match from to} [regexp -all -inline \
    {set_max_delay [^\n]*-from \[get_clocks (\S+)\] -to \[get_clocks (\S+)\]} $sdc_text] {
  if {[llength [find_timing_paths -from [get_clocks $from] -to [get_clocks $to]]] == 0} {
    lappend failures "constraint matches nothing: no path from $from to $to"
  }
}

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -loops
set setup_log [sta::redirect_string_end]
puts $report $setup_log
# Every endpoint needs a constraint, the stitched scan inputs too.
set unconstrained {}
foreach line [split $setup_log "\n"] {
  if {[regexp {^  (\S+)$} $line -> pin_name]} {
    lappend unconstrained $pin_name
  }
}
foreach pin_name $unconstrained {
  lappend failures "unconstrained endpoint $pin_name"
}
if {[regexp {(\d+) register/latch pins? with no clock} $setup_log -> count]} {
  lappend failures "$count registers without a clock"
}
if {[regexp {combinational loop} $setup_log]} {
  lappend failures "combinational loops"
}

# MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
}
if {[catch {check_placement -verbose} message]} {
  lappend failures "illegal placement: $message"
}

# SUPPLIES
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "supply $net is not connected to its grid: $message"
  }
}

# PLACED TIMING
foreach scene {slow fast} {
  foreach {check delay} {setup max hold min} {
    set worst ""
    set total 0.0
    foreach path [find_timing_paths -scenes $scene -path_delay $delay \
        -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
      set slack [$path slack]
      if {$worst eq "" || $slack < $worst} { set worst $slack }
      if {$slack < 0} { set total [expr {$total + $slack}] }
    }
    puts $report [format "%s %s: worst slack %.3f ns, TNS %.3f ns" $scene $check \
      [sta::time_sta_ui $worst] [sta::time_sta_ui $total]]
  }
}
close $report
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
  -sort_by_slack -format end > $::env(REPORTS_DIR)/check_place_${mode}_endpoints.txt
report_checks -path_delay max -scenes slow -group_path_count 3 -sort_by_slack \
  -fields {fanout cap slew} -digits 3 > $::env(REPORTS_DIR)/check_place_${mode}_paths.txt

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  error "check_place: [llength $failures] failures in $mode"
}
puts "check_place: constraints, macros and supplies hold in $mode"
