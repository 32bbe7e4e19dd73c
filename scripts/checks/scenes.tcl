# SCENES
# Runs the calling script once for each corner and mode, each in an sta
# session of its own with CHECK_SCENE set, and prints the lines and verdicts
# of every session. A session that gives no verdict fails.
proc run_scenes {check level corners modes script} {
  set failed 0
  foreach {corner name} $corners {
    foreach mode $modes {
      set ::env(CHECK_SCENE) "$corner $mode"
      set status [catch {exec sta -no_init -exit $script 2>@1} output]
      set verdicts [regexp -all -line "^$check \\S+ \\S+ \\S+: (PASS|FAIL)\$" $output]
      foreach line [split $output \n] {
        if {[regexp "^(PASS|FAIL|$check) " $line]} { puts $line }
      }
      if {$status || $verdicts != 1} {
        if {$verdicts == 0} {
          puts "FAIL $corner $mode: the sta session gave no verdict"
          foreach line [lsearch -all -inline -regexp [split $output \n] {^Error}] { puts $line }
        }
        set failed 1
      }
    }
  }
  puts "$check $level: [expr {$failed ? "FAIL" : "PASS"}]"
  exit $failed
}
