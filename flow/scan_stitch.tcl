# SCAN CHAINS
# Chain k holds the flops of clock k. At the top it starts from u_ch3's
# scan_out[k], so that the channels and the top form one chain per clock.
set block [ord::get_db_block]
set scan_clocks {clk_core clk_ro clk_ring}
set scan_enable [[$block findBTerm scan_en] getNet]

proc scan_clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set input NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match sg13g2_*lgcp_* $master]} {
        set input [[$iterm getInst] findITerm CLK]
      } elseif {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} $master]} {
        set input [[$iterm getInst] findITerm A]
      }
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc scan_center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# LEVEL AND HEADS
set channel_tail ""
foreach name {u_ch0 u_ch1 u_ch2 u_ch3} {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] eq "tqa_channel"} {
    set channel_tail $inst
  }
}
foreach k {0 1 2} {
  if {$channel_tail eq ""} {
    set head [$block findBTerm "scan_in\[$k\]"]
  } else {
    set head [$channel_tail findITerm "scan_out\[$k\]"]
    if {[$head getNet] eq "NULL"} {
      $head connect [odb::dbNet_create $block scan_link_channel_$k]
    }
  }
  set head_net($k) [$head getNet]
  set head_xy($k) [scan_center $head]
  set flops($k) {}
}

# CLOCK DOMAINS
# The flow skips this step's placement when every pin is fixed, which leaves
# the cells unplaced. They are placed here, so that the order follows the
# layout.
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}
if {[llength $scan_flops] && ![[lindex $scan_flops 0] isPlaced]} {
  global_placement -skip_io -density $::env(PLACE_DENSITY) \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}
foreach inst $scan_flops {
  set clock [scan_clock_root [[$inst findITerm CLK] getNet]]
  set k [lsearch -exact $scan_clocks $clock]
  if {$k < 0} {
    error "scan_stitch: clock of [$inst getName] does not trace to clk_core, clk_ro or clk_ring"
  }
  lappend flops($k) [list $inst {*}[scan_center $inst]]
}

# ORDER AND STITCH
# Nearest neighbour from the head. A chain never ends on a synchronizer's
# first stage, so such a tail is swapped for the last other flop.
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set master_latch [[ord::get_db] findMaster sg13g2_dllrq_1]
set master_and [[ord::get_db] findMaster sg13g2_and2_1]
set master_tie [[ord::get_db] findMaster sg13g2_tiehi]
foreach k {0 1 2} {
  lassign $head_xy($k) x y
  set left $flops($k)
  set order {}
  while {[llength $left]} {
    set best 0
    set best_distance inf
    set index 0
    foreach item $left {
      set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $left $best] inst x y
    lappend order $inst
    set left [lreplace $left $best $best]
  }
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    if {![string match *sync_stage1_q* [[lindex $order $index] getName]]} {
      break
    }
  }
  if {$index < 0 && [llength $order]} {
    error "scan_stitch: chain $k holds only synchronizer first stages"
  }
  set order [concat [lreplace $order $index $index] [lrange $order $index $index]]

  puts $report "chain $k clock [lindex $scan_clocks $k] flops [llength $order]"
  puts $report "head [$head_net($k) getName]"
  set previous $head_net($k)
  foreach inst $order {
    [$inst findITerm SCD] connect $previous
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
      $q connect [odb::dbNet_create $block scan_link_[$inst getId]]
    }
    set previous [$q getNet]
    puts $report "flop [$inst getName]"
  }

  # Lockup latch and output gate
  # The latch is open while its clock is low and holds the last bit for half
  # a period, so the next segment on another clock tree meets hold.
  if {[llength $order]} {
    set clock_net [[[lindex $order end] findITerm CLK] getNet]
    set place_at [[lindex $order end] getLocation]
  } else {
    set clock_net [[$block findBTerm [lindex $scan_clocks $k]] getNet]
    set place_at {}
  }
  set latch [odb::dbInst_create $block $master_latch scan_lockup_$k]
  set tie [odb::dbInst_create $block $master_tie scan_tie_$k]
  set gate [odb::dbInst_create $block $master_and scan_out_gate_$k]
  [$latch findITerm D] connect $previous
  [$latch findITerm GATE_N] connect $clock_net
  set net [odb::dbNet_create $block scan_tie_high_$k]
  [$tie findITerm L_HI] connect $net
  [$latch findITerm RESET_B] connect $net
  set net [odb::dbNet_create $block scan_link_lockup_$k]
  [$latch findITerm Q] connect $net
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $scan_enable
  set out_net [[$block findBTerm "scan_out\[$k\]"] getNet]
  foreach iterm [$out_net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    if {![string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      error "scan_stitch: scan_out\[$k\] is driven by [[$iterm getInst] getName], not a tie cell"
    }
    odb::dbInst_destroy [$iterm getInst]
  }
  [$gate findITerm X] connect $out_net
  if {[llength $place_at]} {
    foreach inst [list $latch $tie $gate] {
      $inst setLocation {*}$place_at
      $inst setPlacementStatus PLACED
    }
  }
  puts $report "lockup [$latch getName]"
  puts "Scan chain $k ([lindex $scan_clocks $k]): [llength $order] flops"
}
close $report

# CHECK
# Walk each chain through the netlist from its head to its latch.
foreach k {0 1 2} {
  set net $head_net($k)
  set count 0
  while {$count <= [llength $flops($k)]} {
    set scan_loads {}
    foreach iterm [$net getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD" || ($pin eq "D" && [[$iterm getInst] getName] eq "scan_lockup_$k")} {
        lappend scan_loads $iterm
      }
    }
    if {[llength $scan_loads] != 1} {
      error "scan_stitch: chain $k forks or breaks at net [$net getName]"
    }
    set inst [[lindex $scan_loads 0] getInst]
    if {[$inst getName] eq "scan_lockup_$k"} {
      break
    }
    if {[scan_clock_root [[$inst findITerm CLK] getNet]] ne [lindex $scan_clocks $k]} {
      error "scan_stitch: chain $k reaches [$inst getName] of another clock"
    }
    incr count
    set net [[$inst findITerm Q] getNet]
  }
  if {$count != [llength $flops($k)]} {
    error "scan_stitch: chain $k holds $count of its [llength $flops($k)] flops"
  }
}
foreach inst $scan_flops {
  if {[[$inst findITerm SCD] getNet] eq "NULL"} {
    error "scan_stitch: [$inst getName] has an open scan input"
  }
}
