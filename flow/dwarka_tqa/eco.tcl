# TIMING ECO ON THE ROUTED TOP
# The flow's last repair reads global-route parasitics, the kit's Liberty and
# the flow's constraints, in which scan_en is free. On the routed top,
# sign-off read setup and hold misses that the flow had not seen (run r16).
# This stage repairs them on the base variant's routed database as sign-off
# times it: the functional constraints, sign-off's extraction (ECO_SPEF_DIR)
# and both revisions of the standard-cell Liberty as corners of one session
# (slow and fast the kit's 0.1.4, slow_platform and fast_platform the
# platform's 0.1.3, which sign-off reads), as the Makefile passes them.
source $::env(SCRIPTS_DIR)/load.tcl
load_design ../base/6_final.odb ../base/6_final.sdc
set ::clock_tree_built 1
read_sdc $::env(TQA_ROOT)/constraints/dwarka_tqa.func.sdc

foreach scene $::env(CORNERS) {
  set extraction [lindex [split $scene _] 0]
  set spef [glob -nocomplain $::env(ECO_SPEF_DIR)/${extraction}_*.spef]
  if {[llength $spef] != 1} {
    error "eco.tcl: not one sign-off extraction for $scene in $::env(ECO_SPEF_DIR)"
  }
  read_spef -corner $scene [lindex $spef 0]
}

# LAYER RC
# The repair at global route below reads the routes by the platform's wire
# figures, which give Metal5 less than half the capacitance that sign-off's
# extraction reads there, Metal2 five times its resistance and a via a tenth.
# In run r32 that estimate read every slow setup path at +0.259 ns or more
# with the kit's Liberty, where flat timing read one at -0.100 ns on the
# extraction, with up to twice the capacitance on its nets, and the slew
# repair below read a repeater's 1.047 ns as under 0.6 ns (trial r35). Each
# scene's layers take the figures that fit sign-off's extraction of the base
# (flow/layer_rc.py); with them, trial r36 passed sign-off's slew and flat
# timing at both revisions.
set layer_rc $::env(RESULTS_DIR)/layer_rc.tcl
exec $::env(OPENROAD_EXE) -python -no_splash -exit $::env(TQA_ROOT)/flow/layer_rc.py \
  $::env(RESULTS_DIR)/../base/6_final.odb $::env(ECO_SPEF_DIR) $layer_rc {*}$::env(CORNERS) \
  >@ stdout 2>@ stdout
set figures [open $layer_rc]
puts [read $figures]
close $figures
source $layer_rc

if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

proc eco_slack {label} {
  foreach {scene delay} {slow max slow_platform max fast max fast_platform max
      slow min slow_platform min fast min fast_platform min} {
    set path [lindex [find_timing_paths -scenes $scene -path_delay $delay -sort_by_slack] 0]
    puts [format "eco.tcl: %s, %s %s: %.3f ns at %s" $label $scene $delay \
      [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
  report_check_types -max_slew -violators
}
eco_slack "before"

# FIXED CELLS
# Everything the flow placed stays where it is, but for the ordinary cells
# that make room for short trunk links (below). New and resized cells are
# released for the legaliser afterwards.
set block [ord::get_db_block]
remove_fillers
set masters [dict create]
set held {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}

# OUTPUT PORT BUFFERS
# Scan stitching joins each chain's output gate straight to its scan_out
# port, after the flow has buffered the ports. Each output port that a gate
# drives gets a buffer beside the port, kept from repair while this stage
# repairs. A kept cell also keeps global_connect off its supply pins, which
# the first ECO left unconnected.
set port_buffers {}
foreach port [get_ports -quiet * -filter "direction == output"] {
  set bterm [$block findBTerm [get_full_name $port]]
  set net [$bterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
  lassign [$bterm getFirstPinLocation] found x y
  set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name port_buffer]
  lappend port_buffers $buffer
  puts "eco.tcl: buffer at output port [get_full_name $port]"
}
global_connect
foreach buffer $port_buffers {
  set_dont_touch $buffer
}

# CLOCK PIN SLEW
# A region with fewer than eight sinks leaves them on the clock's own net,
# which can run far: sign-off read 189 ps of typical slew (limit 150 ps) at
# scan_lockup_2/GATE_N, 1.4 mm from its driver (run r16). Each clock net's
# sinks over 0.15 ns of slow slew get a buffer of their own beside them. Up
# to run r56 the bar was 0.2 ns: there two flops of g_deskew[0].u_deskew,
# 730 um from the sg13g2_buf_16 of clknet_3_7_0_clk_core_spine13327_regs,
# read 0.171 ns on the base's extraction, kept no buffer, and after this
# stage's routing read 0.213 ns slow and 168.8 ps typical at sign-off (limit
# 150 ps). The inputs of tree buffers and clock gates are left alone, since
# a buffer there would delay a whole subtree, and so are the channels' clock
# pins, whose latency the channels' views give and the top's tree balances
# (0.178 to 0.187 ns slow on r56's base, 0.14 ns or less typical at sign-off).
set clock_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
  set far {}
  set x 0
  set y 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
    if {[regexp {^sg13g2_(buf|inv|slgcp|lgcp)} [[[$iterm getInst] getMaster] getName]]} continue
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {[get_property $pin slew_max] <= 0.15} continue
    lappend far $pin
    lassign [$iterm getAvgXY] found pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  if {[llength $far] == 0} continue
  set location [list [ord::dbu_to_microns [expr {$x / [llength $far]}]] \
    [ord::dbu_to_microns [expr {$y / [llength $far]}]]]
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $far -location $location \
    -buffer_name clock_slew_buffer
  puts "eco.tcl: clock buffer for [llength $far] pins of [$net getName] at $location"
  incr clock_buffers
}
puts "eco.tcl: $clock_buffers clock buffers"

# CLOCK GATE OUTPUTS
# The tree builder puts a gated subtree's root buffer at the centre of the
# subtree's sinks, however far that is from the clock gate, whose
# sg13g2_slgcp_1 then drives the whole distance. The release of run r16 had
# 512 um of wire on g_deskew[1].u_deskew/t3_clk and 0.574 ns of slow slew at
# its root buffer, over the 0.5 ns limit of the requirements' clock slew.
# Where a gate's output has over 0.4 ns of slow slew and drives only tree
# buffers, those buffers move beside the gate, so that the sixteen-fold
# buffer drives the long wire. The legaliser then finds them a site.
set moved_roots 0
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_s?lgcp} [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set slew [get_property [get_pins "[$inst getName]/GCLK"] slew_max]
  if {$slew <= 0.4} continue
  set roots {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      error "eco.tcl: clock gate [$inst getName] drives [[$iterm getInst] getName], no tree buffer, at $slew ns"
    }
    lappend roots [$iterm getInst]
  }
  lassign [$inst getLocation] x y
  foreach root $roots {
    $root setPlacementStatus PLACED
    $root setLocation $x $y
    puts [format "eco.tcl: %s moves beside clock gate %s (%.3f ns of slow slew)" \
      [$root getName] [$inst getName] $slew]
    incr moved_roots
  }
}
puts "eco.tcl: $moved_roots gated tree roots moved"

# CLOCK TRUNKS
# The nets that the flow's tree step gave the rule clock_trunk.
proc trunk_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
      lappend nets $net
    }
  }
  return $nets
}

# FREE SITES
# The rows' site segments and the cells in each row, by the row's lower
# edge. free_spot finds the place on a free run of sites, within a window
# round a target point, that brings the given pin of a cell nearest that
# point, in the row's own orientation: {cost x y orientation}, or an empty
# string where the window has no free run wide enough. The place may mirror
# the cell about its vertical axis (MY in an R0 row, R180 in an MX row),
# which the cells' symmetry allows, where that brings the pin nearer. The
# cost is the distance between the pin and the point. (Up to run r47 a step
# across the rows counted four times and no cell was mirrored: in trial r31,
# which counted both alike, seven buffers went to the row beside their
# drivers' outputs at 10.1 to 12.7 um of Metal2 and Metal3, since their
# input pins lie 6.4 um from their drivers' outputs in the cells' own
# orientation; in r47 the weight put buffers in their drivers' rows 18.4 um
# from those outputs, and the router ran one such link 18.7 um on Metal3.)
# put_cell puts the cell there and locks it, so that the legaliser moves
# the new cells round it rather than it.
set site_rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend site_rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set row_cells [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set mirrored [dict create R0 MY MX R180]
proc free_spot {inst pin_name target_x target_y reach_x reach_y {room 0}} {
  global site_rows row_cells movable mirrored
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set pin_box [[$master findMTerm $pin_name] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set name [$inst getName]
  set best ""
  dict for {y segments} $site_rows {
    if {abs($y - $target_y) > $reach_y} continue
    set taken {}
    if {[dict exists $row_cells $y]} {
      foreach cell [dict get $row_cells $y] {
        if {[lindex $cell 2] ne $name && !($room && [dict exists $movable [lindex $cell 2]])} {
          lappend taken [lrange $cell 0 1]
        }
      }
    }
    set taken [lsort -integer -index 0 $taken]
    foreach segment $segments {
      lassign $segment row_x0 row_x1 row_orient site
      set y_pin [expr {$row_orient eq "MX" ? $y + $height - $pin_y : $y + $pin_y}]
      set x0 [expr {max($row_x0, $target_x - $reach_x)}]
      set x1 [expr {min($row_x1, $target_x + $reach_x)}]
      set gaps {}
      set cursor $x0
      foreach span $taken {
        lassign $span a b
        if {$b <= $cursor} continue
        if {$a >= $x1} break
        if {$a > $cursor} { lappend gaps [list $cursor $a] }
        set cursor $b
      }
      if {$cursor < $x1} { lappend gaps [list $cursor $x1] }
      foreach gap $gaps {
        lassign $gap a b
        # Sites are counted from the row's start.
        set first [expr {$row_x0 + (($a - $row_x0 + $site - 1) / $site) * $site}]
        set last [expr {$row_x0 + (($b - $width - $row_x0) / $site) * $site}]
        if {$last < $first} continue
        foreach orient [list $row_orient [dict get $mirrored $row_orient]] {
          set offset [expr {$orient eq $row_orient ? $pin_x : $width - $pin_x}]
          set x [expr {$row_x0 + round(double($target_x - $offset - $row_x0) / $site) * $site}]
          set x [expr {min(max($x, $first), $last)}]
          set cost [expr {abs($x + $offset - $target_x) + abs($y_pin - $target_y)}]
          if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $x $y $orient]
          }
        }
      }
    }
  }
  return $best
}
proc put_cell {inst spot} {
  global row_cells movable
  lassign $spot cost x y orient
  set name [$inst getName]
  if {[$inst isPlaced]} {
    set old [[$inst getBBox] yMin]
    set kept {}
    foreach cell [dict get $row_cells $old] {
      if {[lindex $cell 2] ne $name} { lappend kept $cell }
    }
    dict set row_cells $old $kept
    $inst setPlacementStatus PLACED
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus LOCKED
  dict lappend row_cells $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] $name]
  dict unset movable $name
}

# SHORT TRUNK LINKS
# The tree builder strings delay buffers and single-load tree buffers
# diagonally across neighbouring rows. Such a two-pin link of a few
# micrometres is routed on Metal2 and Metal3 only, and ten of them took 10.0
# to 12.3 um there (run r27), over the trunk report's stub allowance of 5 um
# a pin. In run r30 the legaliser put two such buffers, moved beside their
# drivers, four rows and 16 um away (16.2 and 24.9 um below Metal4), and a
# link of 35 um took 43.5 um of Metal2 and Metal3. Each buffer that a
# two-pin trunk within 50 um feeds goes to the free sites nearest its
# driver's output, within 40 um and six rows, if they bring its input
# nearer; chains in order from their heads.
set dbu [$block getDbUnitsPerMicron]

# A link's pins within 7.5 um of each other pass: on release 1.2's top (run
# r44), every two-pin buffer link under 7.9 um between its pins took at
# most 8.2 um of Metal2 and Metal3, and the five links that failed stood 8.4
# to 10.4 um apart, the buffers diagonal in neighbouring rows. Where the free
# sites leave a link longer (27 links of 8 to 12.5 um on release 1.2's
# base), the nearest spot within two rows that brings its pins within 7.5 um
# is taken even where ordinary cells stand, or buffers of links not placed
# yet: they are released to the legaliser, which puts them elsewhere, and
# such a buffer takes a place of its own when its turn comes. A cell that
# drives a clock net or stands on a trunk already placed, and a kept one, is
# never released; a flop's clock pin on a leaf net does not hold it. In run
# r47 this left two of 612 trunks over the allowance, both in the clk_ring
# delay chain that the tree builder stacked at the west end of its rows,
# where no place beside a driver was free. link_length is the distance
# between the load's pin on a spot and the driver's pin.
set link_reach [expr {round(7.5 * $dbu)}]
set trunk [dict create]
foreach net [trunk_nets $block] {
  dict set trunk [$net getName] 1
}
set movable [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$inst isDoNotTouch] || [$inst getPlacementStatus] ne "LOCKED"} continue
  set clocked 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && ([$iterm isOutputSignal] || [dict exists $trunk [$net getName]])} {
      set clocked 1
      break
    }
  }
  if {!$clocked} {
    dict set movable [$inst getName] 1
  }
}
proc link_length {inst pin_name spot target_x target_y} {
  lassign $spot cost x y orient
  set master [$inst getMaster]
  set box [[$master findMTerm $pin_name] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set pin_x [expr {$orient in {MY R180} ? [$master getWidth] - $pin_x : $pin_x}]
  set pin_y [expr {$orient in {MX R180} ? $y + [$master getHeight] - $pin_y : $y + $pin_y}]
  return [expr {abs($x + $pin_x - $target_x) + abs($pin_y - $target_y)}]
}
proc make_room {inst spot} {
  global row_cells movable
  lassign $spot cost x y orient
  set x1 [expr {$x + [[$inst getMaster] getWidth]}]
  set kept {}
  set released 0
  foreach cell [dict get $row_cells $y] {
    lassign $cell a b name
    if {$a < $x1 && $b > $x && [dict exists $movable $name]} {
      [[ord::get_db_block] findInst $name] setPlacementStatus PLACED
      dict unset movable $name
      incr released
    } else {
      lappend kept $cell
    }
  }
  dict set row_cells $y $kept
  return $released
}
set links [dict create]
foreach net [trunk_nets $block] {
  if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} continue
  set driver ""
  set load ""
  foreach iterm [$net getITerms] {
    if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} continue
    if {[$iterm isOutputSignal]} { set driver $iterm }
    if {[$iterm isInputSignal]} { set load $iterm }
  }
  if {$driver eq "" || $load eq ""} continue
  lassign [$driver getAvgXY] found x0 y0
  lassign [$load getAvgXY] found x1 y1
  if {abs($x1 - $x0) + abs($y1 - $y0) > 50 * $dbu} continue
  dict set links [[$load getInst] getName] [list $load $driver]
}
dict for {name link} $links {
  dict set movable $name 1
}
set moved_links 0
set roomed_links 0
set released 0
set kept_links 0
while {[dict size $links] > 0} {
  set placed_now 0
  dict for {name link} $links {
    lassign $link load driver
    if {[dict exists $links [[$driver getInst] getName]]} continue
    lassign [$driver getAvgXY] found x0 y0
    lassign [$load getAvgXY] found x1 y1
    set now [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set inst [$load getInst]
    set pin [[$load getMTerm] getName]
    set spot [free_spot $inst $pin $x0 $y0 [expr {40 * $dbu}] [expr {6 * $row_height}]]
    if {$spot eq "" || [lindex $spot 0] >= $now} {
      set spot ""
    }
    set reach [expr {$spot eq "" ? abs($x1 - $x0) + abs($y1 - $y0) : [link_length $inst $pin $spot $x0 $y0]}]
    if {$reach > $link_reach} {
      set room [free_spot $inst $pin $x0 $y0 [expr {40 * $dbu}] [expr {2 * $row_height}] 1]
      if {$room ne "" && [link_length $inst $pin $room $x0 $y0] <= $link_reach} {
        set spot $room
        incr released [make_room $inst $room]
        incr roomed_links
      }
    }
    if {$spot ne ""} {
      put_cell $inst $spot
      incr moved_links
    } else {
      incr kept_links
    }
    dict unset links $name
    dict unset movable $name
    incr placed_now
  }
  if {$placed_now == 0} {
    error "eco.tcl: short trunk links form a loop"
  }
}
puts "eco.tcl: $moved_links buffers moved beside their drivers on short trunk links ($roomed_links where $released cells made room), $kept_links left"
# CLOCK PORT DIODES
# A clock port's net joins its tree's first gate only through the port, so
# only a diode protects that gate while the lower metals are etched. In run
# r30 the router's antenna repair after detailed routing gave clk_ro's root
# buffer, 1,185 um of trunk from its port, two diodes; the nearest free
# sites lay 1 and 57 um from the buffer, and their joints took 55.5 um of
# Metal2 and Metal3. Each gate on a trunk that an input port drives from over
# 500 um gets two sg13g2_antennanp on the free sites nearest its pin here,
# where the trunk is still unrouted.
set port_diodes 0
foreach net [trunk_nets $block] {
  set bterms [$net getBTerms]
  if {[llength $bterms] != 1 || [[lindex $bterms 0] getIoType] ne "INPUT"} continue
  lassign [[lindex $bterms 0] getFirstPinLocation] found port_x port_y
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $port_x) + abs($y - $port_y) <= 500 * $dbu} continue
    foreach side {1 2} {
      set diode [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] \
        port_diode_[incr port_diodes]]
      [$diode findITerm A] connect $net
      set spot [free_spot $diode A $x $y [expr {40 * $dbu}] [expr {6 * $row_height}]]
      if {$spot eq ""} {
        error "eco.tcl: no free site for a diode at [[$iterm getInst] getName]"
      }
      put_cell $diode $spot
      dict set masters [$diode getName] sg13g2_antennanp
      lappend held $diode
      lassign [$diode getLocation] diode_x diode_y
      puts [format "eco.tcl: diode %s for %s at %s, %.1f um from its pin" [$diode getName] \
        [$net getName] [[$iterm getInst] getName] \
        [expr {double(abs($diode_x - $x) + abs($diode_y - $y)) / $dbu}]]
    }
  }
}
puts "eco.tcl: $port_diodes diodes at gates behind clock ports"
if {$port_diodes == 0} {
  error "eco.tcl: no clock port gate found for diodes"
}

# PARTITION PINS
# The signal pins of every channel copy in one direction, each with its net
# on the top's side.
proc partition_pins {block direction} {
  set pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "tqa_channel"} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] ne $direction} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      lappend pins $iterm $net
    }
  }
  return $pins
}

proc antenna_diode {block net x y} {
  set diode [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] \
    antenna_diode_[incr ::antenna_diodes]]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
}
set ::antenna_diodes 0

# PARTITION PIN BUFFERS
# A channel output drives the top's wire from the channel's own cell, which
# the top's repair does not size and reads through the channel's timing view.
# In the second and third forms of r17 such a net, evt_data[67] from
# u_ch1/evt_data[3] to two gates 310 um away, was routed with 412 um of wire
# and sign-off read 1.002 to 1.013 ns of slew (limit 1 ns) at its pins,
# which the router's estimate had passed. The channel's views are written
# with ideal input edges, so a slow edge at a channel input goes unseen as
# well: r17's top delivered 0.277 ns to u_ch0/scan_in[0] from a buffer
# driving 0.51 pF, the channel's own delay cell behind that pin then took
# 1.41 ns, and flat timing read -0.124 ns of setup at the scan flop that it
# feeds where sign-off read the view's constant. Each signal net at a
# channel pin whose pins span over 250 um gets a buffer beside that pin,
# which drives the net's loads at an output and only the pin at an input.
# The output buffers are kept from repair while this stage repairs. An input
# buffer is not: repair may have to buffer the long net into it, which it
# refuses before a kept cell (RSZ-3006, first try of run r20).
set partition_buffers {}
set input_buffers 0
foreach direction {OUTPUT INPUT} {
  foreach {iterm net} [partition_pins $block $direction] {
    set xs {}
    set ys {}
    foreach pin [$net getITerms] {
      lassign [$pin getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found x y
      lappend xs $x
      lappend ys $y
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span <= 250 * [$block getDbUnitsPerMicron]} continue
    lassign [$iterm getAvgXY] found x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    if {$direction eq "OUTPUT"} {
      set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] \
        -location $location -buffer_name partition_out_buffer]
      lappend partition_buffers $buffer
    } else {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] \
        -load_pins $pin -location $location -buffer_name partition_in_buffer]
      incr input_buffers
    }
  }
}
puts "eco.tcl: [llength $partition_buffers] buffers at partition outputs, $input_buffers at inputs"
global_connect
foreach buffer $partition_buffers {
  set_dont_touch $buffer
}
lappend port_buffers {*}$partition_buffers

# PARTITION OUTPUT DIODES
# A top gate fed from a channel output joins its driver only through the
# channel's Metal4 pin, so while the lower metals are etched only a diode
# protects it. The kit's antenna deck, made stricter so that only a diode
# protects a gate, read ratios of 202.5 to 210.3 (limit 200) at three such
# gates of r17's top, the deskew and skid inputs behind qual_kind,
# qual_valid and evt_data, which the router's model passes because it
# counts the driver. Each top gate on a channel output net that lies over
# 20 um from the channel's pin gets an sg13g2_antennanp beside it, and so
# does each partition output buffer above, wherever it stands: it is placed
# on the pin here and finds its site only in the legaliser, which in release
# 1.5 (run r55) put partition_out_buffer14301 25.4 um from its pin, with no
# diode, and the strict deck read 220.9 at its input.
set reach [expr {20 * [$block getDbUnitsPerMicron]}]
set first_diode $::antenna_diodes
set pin_buffers {}
foreach buffer $partition_buffers {
  dict set pin_buffers [get_full_name $buffer] 1
}
foreach {iterm net} [partition_pins $block OUTPUT] {
  lassign [$iterm getAvgXY] found pin_x pin_y
  foreach load [$net getITerms] {
    set master [[$load getInst] getMaster]
    if {![$load isInputSignal] || [$master isBlock] || [$master getName] eq "sg13g2_antennanp"} continue
    lassign [$load getAvgXY] found x y
    if {abs($x - $pin_x) + abs($y - $pin_y) <= $reach && \
        ![dict exists $pin_buffers [[$load getInst] getName]]} continue
    antenna_diode $block $net $x $y
  }
}
puts "eco.tcl: [expr {$::antenna_diodes - $first_diode}] diodes at gates behind partition outputs"

# PARTITION INPUT DIODES
# The channel's LEF gives its pins no antenna figures, so the router's
# antenna repair cannot see the channel's input gates behind a top wire. The
# strict deck read cumulative ratios up to 396 (limit 200) at twelve such
# gates of r17's top, input buffers and hold cells behind scan_in, smp_data
# and ring_in. Each signal net into a channel input gets an sg13g2_antennanp
# beside the pin, on the top's side; the legaliser finds it a site.
set first_diode $::antenna_diodes
foreach {iterm net} [partition_pins $block INPUT] {
  lassign [$iterm getAvgXY] found x y
  antenna_diode $block $net $x $y
}
puts "eco.tcl: [expr {$::antenna_diodes - $first_diode}] diodes at partition inputs"
if {$::antenna_diodes == $first_diode} {
  error "eco.tcl: no partition input found for diodes"
}
global_connect

# REPAIR
# A net that repair makes or splits here has no extracted parasitics and
# reads as an ideal wire. In the first ECO a setup path repaired to +0.055
# ns through new buffers came back at -0.313 ns after routing (run r16), so
# setup is repaired first, while every net has its extraction, and by sizing
# and pin swaps alone, which keep the nets, to 0.3 ns. Rerouting moves hold
# by some tens of picoseconds, so hold is repaired to 0.08 ns.
repair_timing -setup -setup_margin 0.3 -repair_tns 100 -skip_buffering -skip_buffer_removal \
  -skip_gate_cloning -verbose
repair_design -slew_margin 20 -cap_margin 20 -verbose
repair_timing -hold -hold_margin 0.08 -setup_margin 0 -verbose
eco_slack "after repair"

set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} continue
  incr changed
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
puts "eco.tcl: $changed new or resized cells"
if {$changed == 0} {
  error "eco.tcl: the repair changed no cell"
}
detailed_placement
foreach inst $held {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement

# TREE HELD
# The cells on the clock trunks stay where they are from here on. In runs
# r26 and r27 a tree buffer of the vertical channel moved by 8 um in a later
# legalisation, and the incremental route that followed gave its trunk a
# 137 um run on Metal2.
set tree_held {}
foreach net [trunk_nets $block] {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend tree_held $inst
    }
  }
}
puts "eco.tcl: [llength $tree_held] cells on clock trunks held"
if {[llength $tree_held] == 0} {
  error "eco.tcl: no cell on a clock trunk"
}

# EDGE BLOCKAGES OVER THE CHANNELS
# The top's Metal2 and Metal3 stay off the track beside a channel wire at
# the edge of the channel's obstructions (flow/dwarka_tqa/edge_blocks.py,
# which reads the channel's routed database).
set edge_blocks $::env(RESULTS_DIR)/edge_blocks.tcl
exec $::env(OPENROAD_EXE) -python -no_splash -exit $::env(TQA_ROOT)/flow/dwarka_tqa/edge_blocks.py \
  $::env(RESULTS_DIR)/../base/6_final.odb [file join $::env(TQA_ROOT) $::env(ECO_CHANNEL_ODB)] \
  $edge_blocks >@ stdout 2>@ stdout
set tech [ord::get_db_tech]
source $edge_blocks

# GLOBAL ROUTE AGAIN
# As in the channel's ECO, every signal wire goes and the top is routed again
# from global route with the flow's settings, so that no trunk loses its rule
# to the detailed router's repairs around new cells.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing
eco_slack "at global route"

# ANTENNAS
# Every wire was routed again, so the base's antenna repair no longer
# holds, and the router's repair runs as in the flow's global route step.
# It runs ahead of the repair at global route, which then times the routes
# that it leaves. The router's antenna model read 8.7% or more under the
# kit's deck: in r17's second form the strict deck found five top gates at
# ratios of 200.8 to 219.1 that the router had passed. It repairs here to
# 20% under the limit.
repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT) -ratio_margin 20
check_placement
# The antenna repair leaves nets whose parasitics the estimator holds as
# invalid, and the repair below then stops (EST-0104). A fresh estimate from
# placement, then from the global routes, clears that state.
estimate_parasitics -placement
estimate_parasitics -global_routing

# REPAIR AT GLOBAL ROUTE
# Nets that the repair above made or changed have no extracted parasitics,
# so it read them as ideal wires. In the first ECO a long-wire buffer then
# drove 346 fF at 2.26 ns of slew, and a setup path repaired to +0.055 ns
# came back at -0.313 ns (run r16). The routed estimate of every net is
# repaired once more, as the flow does after global route. That estimate
# read the base's worst setup path (-0.447 ns in sign-off) as met, so setup
# is repaired to 0.5 ns here, and slew and load to 40% under their limits:
# at 20% a long-wire buffer still drove 8 pins to 1.113 ns (run r16).
global_route -start_incremental
repair_design -slew_margin 40 -cap_margin 40 -verbose
repair_timing -setup -setup_margin 0.5 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.08 -setup_margin 0 -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_repair.rpt
estimate_parasitics -global_routing
eco_slack "after repair at global route"

# SLEW ON THE LEGALISED PLACES
# The repair above puts long-wire repeaters on the nets' routes, which run
# over the partitions, and the legaliser moves each onto the nearest row, up
# to 690 um away. In run r29 the buffer ahead of such a move drove 696 um at
# 1.198 ns of slew in sign-off (limit 1 ns), and in run r32 an sg13g2_buf_1
# of that repair's drove 690 um at 1.023 ns. A second repair_design on the
# legalised places read the moved cells' nets by their old routes and
# changed nothing on them (trial r33), and a repair on the new routes put
# new repeaters over the partitions each round and did not converge (trial
# r34). Here, on the legalised places and their new global routes, the
# driver of each signal net with a pin over 40% under the grade's limit is
# sized up by one drive step a round, and no cell is added.
set slew_target [expr {0.6 * 1.0}]
proc larger_master {master} {
  if {![regexp {^(.*)_([0-9]+)$} $master -> family drive]} {
    return ""
  }
  set best ""
  foreach cell [get_lib_cells -quiet */${family}_*] {
    set name [get_name $cell]
    if {![regexp "^${family}_(\[0-9\]+)\$" $name -> step] || $step <= $drive} continue
    if {[lsearch -exact $::env(DONT_USE_CELLS) $name] >= 0} continue
    if {$best eq "" || $step < $best_step} {
      set best $name
      set best_step $step
    }
  }
  return $best
}
proc slow_drivers {block target} {
  set drivers [dict create]
  set fixed 0
  foreach pin [get_pins -hierarchical *] {
    set slew [get_property $pin slew_max]
    if {$slew <= $target} continue
    set sta_net [get_nets -quiet -of_objects $pin]
    if {$sta_net eq ""} continue
    set net [$block findNet [get_full_name $sta_net]]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] isBlock] || [$driver isDoNotTouch]
        || [$driver getPlacementStatus] ne "PLACED"
        || [larger_master [[$driver getMaster] getName]] eq ""} {
      incr fixed
      continue
    }
    set name [$driver getName]
    if {![dict exists $drivers $name] || [dict get $drivers $name] < $slew} {
      dict set drivers $name $slew
    }
  }
  return [list $drivers $fixed]
}
for {set round 1} {$round <= 4} {incr round} {
  lassign [slow_drivers $block $slew_target] drivers fixed
  puts "eco.tcl: slew round $round: [dict size $drivers] drivers to size,\
    $fixed pins over [format %.2f $slew_target] ns behind a driver that cannot grow"
  if {[dict size $drivers] == 0} break
  global_route -start_incremental
  dict for {name slew} $drivers {
    set inst [$block findInst $name]
    set from [[$inst getMaster] getName]
    set to [larger_master $from]
    replace_cell [get_cells $name] $to
    puts [format "eco.tcl: %s %s -> %s (%.3f ns)" $name $from $to $slew]
  }
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_slew.rpt
  estimate_parasitics -global_routing
}
eco_slack "after sizing for slew"

# Nets that the repair made get the router's antenna repair too.
repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT) -ratio_margin 20
check_placement
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
foreach buffer $port_buffers {
  unset_dont_touch $buffer
}
global_connect
check_placement

# TRUNK GUIDES
# The top's global route runs some trunks below Metal4 over several routing
# cells round the gaps. Cut at their pins, one of them lost its joint and
# the detailed router stopped (DRT-0218, third ECO of run r20), so the top
# keeps such guides whole (TRUNK_GUIDES_KEEP_RUNS in the Makefile).
source $::env(TQA_ROOT)/flow/trunk_guides.tcl
foreach inst $tree_held {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
# CONSTRAINTS
# The repair above read the functional mode, which holds scan_en and
# test_mode at 0. The release's SDC feeds the later steps and the hand-off
# timing views, which serve both modes, so it is the base's flow SDC, in
# which both are free. The ECO adds no port and removes no register.
file copy -force $::env(RESULTS_DIR)/../base/6_final.sdc $::env(RESULTS_DIR)/5_1_grt.sdc
