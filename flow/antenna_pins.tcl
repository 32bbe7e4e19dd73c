# ANTENNA DIODES AT GATE PINS
# The router's antenna model leaves out the metal inside a cell or macro pin
# and a port's own shape, which the kit's deck counts. A gate pin whose
# router ratio plus that metal reaches 90% of the layer's limit gets a diode
# beside it, and the design is routed again, for at most three rounds.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
if {$diode_master eq "NULL"} {
  error "antenna_pins.tcl: no master sg13g2_antennanp"
}
set margin 0.9 ;# of each layer's limit without diffusion

# PIN FIGURES FROM THE LEF
# ANTENNAMAXAREACAR holds the pin's own cumulative ratio inside the cell or
# macro. Most standard-cell pins give neither it nor ANTENNAPARTIALMETALAREA,
# so their port shapes stand in for the metal inside.
set gate_area [dict create]
set partial_area [dict create]
set inside_ratio [dict create]
set lefs $::env(SC_LEF)
if {[env_var_exists_and_non_empty ADDITIONAL_LEFS]} {
  lappend lefs {*}$::env(ADDITIONAL_LEFS)
}
foreach lef $lefs {
  set file [open $lef]
  set macro ""
  set pin ""
  while {[gets $file line] >= 0} {
    set words [regexp -all -inline {[^\s;]+} $line]
    switch -- [lindex $words 0] {
      MACRO {
        set macro [lindex $words 1]
      }
      PIN {
        set pin $macro/[lindex $words 1]
      }
      END {
        if {$pin eq "$macro/[lindex $words 1]"} {
          set pin ""
        }
      }
      ANTENNAGATEAREA - ANTENNAPARTIALMETALAREA - ANTENNAMAXAREACAR {
        set value [lindex $words 1]
        if {$pin eq "" || ![string is double -strict $value]} {
          error "antenna_pins.tcl: cannot read '$line' in $lef"
        }
        switch -- [lindex $words 0] {
          ANTENNAGATEAREA {
            if {![dict exists $gate_area $pin] || $value > [dict get $gate_area $pin]} {
              dict set gate_area $pin $value
            }
          }
          ANTENNAPARTIALMETALAREA {
            if {[dict exists $partial_area $pin]} {
              set value [expr {$value + [dict get $partial_area $pin]}]
            }
            dict set partial_area $pin $value
          }
          ANTENNAMAXAREACAR {
            if {![dict exists $inside_ratio $pin] || $value > [dict get $inside_ratio $pin]} {
              dict set inside_ratio $pin $value
            }
          }
        }
      }
    }
  }
  close $file
}

# Layer limits without diffusion
set plain_limit [dict create]
foreach layer [$tech getLayers] {
  if {[$layer getRoutingLevel] > 0 && [$layer hasDefaultAntennaRule]} {
    dict set plain_limit [$layer getName] [[$layer getDefaultAntennaRule] getCAR]
  }
}
set lowest_layer [[$tech findRoutingLayer 1] getName]

# TRUNKS AFTER THE FLOW'S ANTENNA REPAIR
# The flow's repair after the detailed route routes each net that it gives a
# diode from a fresh global route, whose guides undo a trunk's cut lower
# guides (clk_ro ran 36 um on Metal2 and Metal3 in run r26). A trunk whose
# Metal4 or Metal5 guides are again one routing cell wide gets its guides
# cut anew and is routed again.
set grid_x [[$block getGCellGrid] getGridX]
set grid_y [[$block getGCellGrid] getGridY]
set cell_size [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set row_size [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]
set fresh {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$rule getName] ne "clock_trunk"} continue
  foreach guide [$net getGuides] {
    set layer [$guide getLayer]
    if {[$layer getName] ni {Metal4 Metal5}} continue
    set box [$guide getBox]
    set across [expr {[$layer getDirection] eq "HORIZONTAL" ? [$box dy] : [$box dx]}]
    if {$across <= [expr {[$layer getDirection] eq "HORIZONTAL" ? $row_size : $cell_size}]} {
      lappend fresh $net
      break
    }
  }
}
if {[llength $fresh] > 0} {
  set ::trunk_guides_nets $fresh
  source $::env(TQA_ROOT)/flow/trunk_guides.tcl
  unset ::trunk_guides_nets
  foreach net $fresh {
    puts "antenna_pins.tcl: trunk [$net getName] routed again on cut guides"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route {*}$::all_args
}

# A DIODE UNDER THE RUN
# A gate pin whose net holds one of these diodes already and is still over
# the margin had it joined above the Metal2 run that loads the gate: beside
# the gate, in its own row, the router reaches a diode by a horizontal Metal3
# wire (u_regs/_670_/A1 of trial r48 kept 186 to 188 on Metal2 after five
# diodes). The next diode goes where the run itself passes over a free place
# in a row, so that a Via1 from the run joins it. The run is the Metal2 wire
# that touches the gate pin and what touches that on Metal2. Returns the
# diode's origin and orientation nearest to the pin, or nothing where the
# net holds no such diode yet or no place under the run is free.
proc under_run {iterm block diode_master} {
  set net [$iterm getNet]
  set earlier 0
  foreach other [$net getITerms] {
    if {[[[$other getInst] getMaster] getName] eq [$diode_master getName]
        && [string match antenna_pin_* [[$other getInst] getName]]} {
      incr earlier
    }
  }
  if {$earlier == 0 || [$net getWire] eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
    return ""
  }

  # The net's Metal2 rectangles, and the run among them
  set rects {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "Metal2"} {
        lappend rects [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  odb::delete_dbWirePathShape $path_shape
  set pin [$iterm getBBox]
  set run [list [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]]
  set grown 1
  while {$grown} {
    set grown 0
    set left {}
    foreach rect $rects {
      lassign $rect x0 y0 x1 y1
      set touches 0
      foreach part $run {
        lassign $part a0 b0 a1 b1
        if {$x0 <= $a1 && $a0 <= $x1 && $y0 <= $b1 && $b0 <= $y1} {
          set touches 1
          break
        }
      }
      if {$touches} {
        lappend run $rect
        set grown 1
      } else {
        lappend left $rect
      }
    }
    set rects $left
  }

  # The diode's pin offset from its origin
  set anode [$diode_master findMTerm A]
  set offset [expr {([[$anode getBBox] xMin] + [[$anode getBBox] xMax]) / 2}]
  set width [$diode_master getWidth]
  set height [$diode_master getHeight]

  # Free places: each row that an upright piece of the run crosses, at the
  # site under the piece's centre line.
  set gate_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set gate_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set run_x0 [tcl::mathfunc::min {*}[lmap rect $run {lindex $rect 0}]]
  set run_x1 [tcl::mathfunc::max {*}[lmap rect $run {lindex $rect 2}]]
  set near {}
  foreach inst [$block getInsts] {
    set ibox [$inst getBBox]
    if {[$ibox xMax] > $run_x0 - $width && [$ibox xMin] < $run_x1 + $width} {
      lappend near [list [$ibox xMin] [$ibox yMin] [$ibox xMax] [$ibox yMax]]
    }
  }
  set best ""
  foreach rect [lrange $run 1 end] {
    lassign $rect x0 y0 x1 y1
    if {$y1 - $y0 < $x1 - $x0} continue
    set x [expr {($x0 + $x1) / 2}]
    foreach row [$block getRows] {
      set rbox [$row getBBox]
      if {[$rbox yMax] <= $y0 || [$rbox yMin] >= $y1 || [$rbox yMax] - [$rbox yMin] != $height} continue
      set site [[$row getSite] getWidth]
      set origin [expr {[$rbox xMin] + (($x - $offset - [$rbox xMin]) / $site) * $site}]
      foreach left [list $origin [expr {$origin + $site}]] {
        set right [expr {$left + $width}]
        if {$left < [$rbox xMin] || $right > [$rbox xMax]} continue
        if {$left + [[$anode getBBox] xMin] > $x || $left + [[$anode getBBox] xMax] < $x} continue
        set free 1
        foreach ibox $near {
          lassign $ibox i0 j0 i1 j1
          if {$i0 < $right && $i1 > $left && $j0 < [$rbox yMax] && $j1 > [$rbox yMin]} {
            set free 0
            break
          }
        }
        if {!$free} continue
        set distance [expr {abs($x - $gate_x) + abs(([$rbox yMin] + [$rbox yMax]) / 2 - $gate_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $left [$rbox yMin] [$row getOrient]]
        }
      }
    }
  }
  if {$best eq ""} {
    return ""
  }
  return [lrange $best 1 end]
}

# ROUNDS
# Each round reads the router's ratio of every gate pin on each metal layer
# from the checker's full report. A layer whose required ratio is above the
# plain limit has diffusion joined at or below it, which the strict check
# also counts, so only the plain layers are read.
set report $::env(OBJECTS_DIR)/antenna_pins.rpt
set pin_ratios [dict create]
set diodes 0
set names 0
for {set round 1} {1} {incr round} {
  # Router ratios
  check_antennas -verbose -report_file $report
  set worst [dict create]
  set file [open $report]
  while {[gets $file line] >= 0} {
    switch -glob -- $line {
      "" - "Net: *" - "      Partial area ratio: *" {}
      "  Pin: *" {
        if {![regexp {^  Pin: +(\S+) \((\S+)\)$} $line -> pin master]} {
          error "antenna_pins.tcl: cannot read '$line' in $report"
        }
        dict set worst $pin [list 0.0 none $master]
      }
      "    Layer: *" {
        set layer [string range $line 11 end]
      }
      "      Cumulative area ratio: *" {
        if {[scan $line " Cumulative area ratio: %f" value] != 1} {
          error "antenna_pins.tcl: cannot read '$line' in $report"
        }
      }
      "      Required ratio: *(Cumulative area)*" {
        if {[scan $line " Required ratio: %f" required] != 1} {
          error "antenna_pins.tcl: cannot read '$line' in $report"
        }
        if {[dict exists $plain_limit $layer] && $required <= [dict get $plain_limit $layer]
            && $value > [lindex [dict get $worst $pin] 0]} {
          dict set worst $pin [list $value $layer $master]
        }
      }
      "      Required ratio: *" {}
      default {
        error "antenna_pins.tcl: cannot read '$line' in $report"
      }
    }
  }
  close $file
  file delete $report
  if {[dict size $worst] == 0} {
    error "antenna_pins.tcl: the checker's report lists no gate pin"
  }

  # Pins over the margin
  set found {}
  dict for {pin entry} $worst {
    lassign $entry value layer master
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
      error "antenna_pins.tcl: no pin $pin in the design"
    }
    set key $master/[[$iterm getMTerm] getName]
    if {![dict exists $pin_ratios $key]} {
      if {![dict exists $gate_area $key]} {
        error "antenna_pins.tcl: the checker reads $pin, whose LEF gives no gate area"
      }
      if {![dict exists $partial_area $key]} {
        set area 0.0
        foreach mpin [[$iterm getMTerm] getMPins] {
          foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getType] eq "ROUTING"} {
              set area [expr {$area + [ord::dbu_to_microns [$box getDX]] * [ord::dbu_to_microns [$box getDY]]}]
            }
          }
        }
        dict set partial_area $key $area
      }
      set ratio [expr {[dict get $partial_area $key] / [dict get $gate_area $key]}]
      if {[dict exists $inside_ratio $key]} {
        set ratio [expr {max($ratio, [dict get $inside_ratio $key])}]
      }
      dict set pin_ratios $key $ratio
    }
    set ratio [dict get $pin_ratios $key]

    # A port's own shape is metal outside the router's model too.
    set port_area 0.0
    foreach bterm [[$iterm getNet] getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          set port_area [expr {$port_area + [ord::dbu_to_microns [$box getDX]] * [ord::dbu_to_microns [$box getDY]]}]
        }
      }
    }
    if {$port_area > 0} {
      set gates 0.0
      foreach other [[$iterm getNet] getITerms] {
        set other_key [[[$other getInst] getMaster] getName]/[[$other getMTerm] getName]
        if {[dict exists $gate_area $other_key]} {
          set gates [expr {$gates + [dict get $gate_area $other_key]}]
        }
      }
      set ratio [expr {$ratio + $port_area / $gates}]
    }
    set limit [dict get $plain_limit [expr {$layer eq "none" ? $lowest_layer : $layer}]]
    if {$value + $ratio >= $margin * $limit} {
      lappend found [list $pin $iterm $value $ratio $layer]
    }
  }
  puts "antenna_pins.tcl: round $round read [dict size $worst] gate pins, [llength $found] at or over [expr {round(100 * $margin)}]% of the limit"
  if {[llength $found] == 0} break
  if {$round > 3} {
    error "antenna_pins.tcl: [llength $found] gate pins still at or over the margin after three rounds"
  }

  # DIODES
  # Other cells held
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  set added {}
  foreach entry $found {
    lassign $entry pin iterm value ratio layer
    while {[$block findInst antenna_pin_[incr names]] ne "NULL"} {}
    set diode [odb::dbInst_create $block $diode_master antenna_pin_$names]
    set box [$iterm getBBox]
    set row [lindex [[$iterm getInst] getLocation] 1]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set row [$box yMin]
    }
    $diode setLocation [expr {([$box xMin] + [$box xMax] - [$diode_master getWidth]) / 2}] $row
    set spot [under_run $iterm $block $diode_master]
    if {$spot ne ""} {
      lassign $spot x y orient
      $diode setOrient $orient
      $diode setLocation $x $y
      puts [format "antenna_pins.tcl: %s goes under the gate's Metal2 run at (%.2f, %.2f)" \
        [$diode getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect [$iterm getNet]
    lappend added $diode $iterm
    incr diodes
    puts [format "antenna_pins.tcl: diode %s at %s (net %s), router ratio %.1f, pin ratio %.1f, %s" \
      [$diode getName] $pin [[$iterm getNet] getName] $value $ratio $layer]
  }
  global_connect
  detailed_placement
  check_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  # Guides to each diode
  # An incremental global route writes new guides for the clock trunks too,
  # whose lower guides the ECO cut to their pins, and the detailed router
  # then stopped on them (DRT-0218). Each diode instead gets Metal1 and
  # Metal2 guides over the routing cells from its gate pin to it. The net's
  # wire goes, since the router leaves a routed net as it is.
  set grid [$block getGCellGrid]
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  foreach {diode iterm} $added {
    set box [$iterm getBBox]
    set cell [$diode getBBox]
    set x0 [expr {min([$box xMin], [$cell xMin])}]
    set y0 [expr {min([$box yMin], [$cell yMin])}]
    set x1 [expr {max([$box xMax], [$cell xMax])}]
    set y1 [expr {max([$box yMax], [$cell yMax])}]
    set x0 [lindex $grid_x [expr {max(0, [lsearch -integer -bisect $grid_x $x0])}]]
    set y0 [lindex $grid_y [expr {max(0, [lsearch -integer -bisect $grid_y $y0])}]]
    set index [expr {[lsearch -integer -bisect $grid_x [expr {$x1 - 1}]] + 1}]
    set x1 [expr {$index < [llength $grid_x] ? [lindex $grid_x $index] : [[$block getDieArea] xMax]}]
    set index [expr {[lsearch -integer -bisect $grid_y [expr {$y1 - 1}]] + 1}]
    set y1 [expr {$index < [llength $grid_y] ? [lindex $grid_y $index] : [[$block getDieArea] yMax]}]
    foreach name {Metal1 Metal2} {
      odb::dbGuide_create [$iterm getNet] [$tech findLayer $name] [$tech findLayer Metal2] \
        [odb::new_Rect $x0 $y0 $x1 $y1] 0
    }
    set wire [[$iterm getNet] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }

  detailed_route {*}$::all_args
}
puts "antenna_pins.tcl: $diodes diodes in [expr {$round - 1}] rounds"
