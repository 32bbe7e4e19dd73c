# PIN ROWS
# Pins on a vertical edge are on Metal3 and stand 1.26 um apart (three
# tracks), pins on a horizontal edge are on Metal4 and stand 1.44 um apart.
proc place_pin_row {patterns layer x y step_x step_y size force} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach port [get_ports $pattern] {
      lappend group [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary $group]
  }
  foreach name $names {
    if {$force} {
      place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size \
        -force_to_die_boundary
    } else {
      place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
    }
    set x [expr {$x + $step_x}]
    set y [expr {$y + $step_y}]
  }
  return [llength $names]
}

set die [ord::get_die_area]
lassign $::env(TQA_COLUMNS) x_west x_east
lassign $::env(TQA_ROWS) y_south y_middle y_north
lassign $::env(TQA_NOTCH) notch_x0 notch_y0 notch_x1 notch_y1
set placed 0

# NOTCH EDGES
# The ADC capture block delivers the samples on the notch's inner edges, so
# these pins stand inside the die outline, at the notch. clk_core enters at
# the inner corner and feeds T1 first. smp1 and smp0 rise along the east edge
# from the corner, smp2 and smp3 run west along the south edge from it, each
# pair with the channel whose bus is longer nearer the corner.
incr placed [place_pin_row {clk_core rst_core_n smp1_valid smp1_data[*] smp0_valid smp0_data[*]} \
  Metal3 [expr {$notch_x1 + 0.5}] [expr {$notch_y0 + 5.04}] 0 1.26 {1.0 0.2} 0]
incr placed [place_pin_row {smp2_valid smp2_data[*] smp3_valid smp3_data[*]} \
  Metal4 [expr {$notch_x1 - 5.28}] [expr {$notch_y0 - 0.5}] -1.44 0 {0.2 1.0} 0]

# SOUTH EDGE
# Trigger and readout leave under the top core toward the acquisition
# controller.
incr placed [place_pin_row {trig_valid trig_chan[*] trig_pos[*] clk_ro rst_ro_n ro_valid ro_ready ro_src[*] ro_data[*]} \
  Metal4 [expr {$x_east + 300.0}] [expr {[lindex $die 1] + 0.5}] 1.44 0 {0.2 1.0} 1]

# EAST EDGE
# The register ring and the test controls enter beside the top core, where
# the ring's first node sits.
incr placed [place_pin_row {clk_ring rst_ring_n ring_in_sync ring_in[*] ring_out_sync ring_out[*] test_mode scan_en scan_in[*] scan_out[*]} \
  Metal3 [expr {[lindex $die 2] - 0.5}] [expr {$y_south + 200.0}] 0 1.26 {1.0 0.2} 1]

# Stop when a port is left without a place, for example after an RTL change.
set ports [llength [get_ports *]]
if {$placed != $ports} {
  error "pins.tcl: placed $placed of $ports ports"
}
