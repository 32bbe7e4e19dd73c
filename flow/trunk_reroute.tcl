# TRUNKS ROUTED AGAIN
# Sourced by flow/route_post.tcl after the detailed route and its
# antenna rounds. The detailed router joins trunk pins on Metal2 and Metal3
# wherever those are free, whatever the guides' layers (top of release 1.1:
# eleven of 612 trunk nets over the trunk report's stub allowance, up to 57
# um off Metal4 and Metal5; channel of release 1.5 before this step ran
# there: three of 312, up to 55.6 um). flow/trunk_blocks.py names the trunk nets
# over the allowance and the free Metal2 and Metal3 track stretches round
# them. Those nets lose their wires, the stretches are made routing
# blockages for one detailed route, which routes only the nets without wire
# and leaves the others as they are, and the blockages go again. At most two
# rounds.
# The router reads the design once a session, before its first route, and
# its later calls here take the changed wires but neither the blockages nor
# a changed layer range (run r45). Here the rounds are therefore routes of
# the same nets without blockages, which in release 1.2 (run r44) brought
# eleven nets to six by the changed order alone. A session of its own would
# read the blockages, but there the router marks the trunks' Metal5 jogs
# that it drew and reroutes them (trial r41: 83 trunk nets over the
# allowance after one round); in the session that drew them, a second
# detailed route finds no violation (run r41's second part).
# Where the blockages are read, the router counts a wire's spacing to one as
# a violation that it cannot always mend (trial r40: 62 stayed after nine of
# its rounds), and such markers go with the blockages: the route with
# blockages stops after five of its rounds, and a detailed route without
# them follows, which mends what remains between the nets.
set blocked_args {}
set skip 0
foreach arg $::all_args {
  if {$skip} {
    set skip 0
    continue
  }
  if {$arg eq "-droute_end_iter"} {
    set skip 1
    continue
  }
  lappend blocked_args $arg
}
lappend blocked_args -droute_end_iter 5
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set scratch $::env(RESULTS_DIR)/trunk_reroute.odb
set listing $::env(RESULTS_DIR)/trunk_reroute.txt
for {set round 1} {$round <= 3} {incr round} {
  write_db $scratch
  exec $::env(OPENROAD_EXE) -python -no_splash -exit $::env(TQA_ROOT)/flow/trunk_blocks.py \
    $scratch $listing >@ stdout 2>@ stdout
  file delete $scratch
  set nets {}
  set rects {}
  set file [open $listing]
  while {[gets $file line] >= 0} {
    set words [split $line]
    switch -- [lindex $words 0] {
      net {
        set net [$block findNet [lindex $words 1]]
        if {$net eq "NULL"} {
          error "trunk_reroute.tcl: no net [lindex $words 1]"
        }
        lappend nets $net
      }
      block {
        lappend rects [lrange $words 1 end]
      }
      default {
        error "trunk_reroute.tcl: cannot read '$line' in $listing"
      }
    }
  }
  close $file
  puts "trunk_reroute.tcl: round $round: [llength $nets] trunk nets, [llength $rects] blockages"
  if {[llength $nets] == 0} break
  if {$round > 2} {
    puts "trunk_reroute.tcl: [llength $nets] trunk nets still run on Metal2 or Metal3 after two rounds"
    break
  }
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set made {}
  foreach rect $rects {
    lassign $rect name x0 y0 x1 y1
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      error "trunk_reroute.tcl: no layer $name"
    }
    lappend made [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
  }
  detailed_route {*}$blocked_args
  foreach obstruction $made {
    odb::dbObstruction_destroy $obstruction
  }
  detailed_route {*}$::all_args
}
file delete $listing
