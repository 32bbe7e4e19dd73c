# SCENES
# Runs the calling script once for each corner, mode and standard-cell
# Liberty revision, each in an sta session of its own with CHECK_SCENE set,
# and prints the lines and verdicts of every session. A session that gives no
# verdict fails. The revisions are the kit's own files (0.1.4), on which the
# block ships, and the flow platform's copy (0.1.3), which sign-off reads.
proc run_scenes {check level corners modes script {revisions {kit platform}}} {
  set failed 0
  foreach {corner name} $corners {
    foreach mode $modes {
      foreach revision $revisions {
        set ::env(CHECK_SCENE) "$corner $mode $revision"
        set status [catch {exec sta -no_init -exit $script 2>@1} output]
        set verdicts [regexp -all -line "^$check \\S+ $corner $mode $revision: (PASS|FAIL)\$" $output]
        foreach line [split $output \n] {
          if {[regexp "^(PASS|FAIL|Liberty|$check) " $line]} { puts $line }
        }
        if {$status || $verdicts != 1} {
          if {$verdicts == 0} {
            puts "FAIL $corner $mode $revision: the sta session gave no verdict"
            foreach line [lsearch -all -inline -regexp [split $output \n] {^Error}] { puts $line }
          }
          set failed 1
        }
      }
    }
  }
  puts "$check $level: [expr {$failed ? "FAIL" : "PASS"}]"
  exit $failed
}

# The standard-cell Liberty of a revision and corner, named in the log.
proc scene_liberty {revision name} {
  switch $revision {
    kit { set path $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_$name.lib }
    platform { set path $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$name.lib }
    default { error "scenes.tcl: unknown Liberty revision $revision" }
  }
  if {![file exists $path]} {
    error "scenes.tcl: no Liberty file $path"
  }
  set revision_line [exec grep -m1 -i "revision" $path]
  puts "Liberty $revision: $path ([string trim $revision_line])"
  return $path
}

# FLAT READ
# Reads a level's netlist and its extraction. At the top, the channel's
# netlist is read first, so that the top's partitions link to it as
# modules, and its extraction goes into every tqa_channel copy. Returns the
# copies.
proc read_flat {level netlist spef {channel_netlist ""} {channel_spef ""}} {
  if {$channel_netlist ne ""} {
    read_verilog $channel_netlist
  }
  read_verilog $netlist
  link_design $level
  read_spef $spef
  set copies {}
  if {$channel_netlist ne ""} {
    set copies [get_cells -quiet -filter "ref_name == tqa_channel" *]
    foreach copy $copies {
      read_spef -path [get_full_name $copy] $channel_spef
    }
  }
  return $copies
}
