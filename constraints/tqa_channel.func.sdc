# CLOCKS
create_clock -name clk_core -period 7.272 [get_ports clk_core]
create_clock -name clk_ro -period 10.0 [get_ports clk_ro]
create_clock -name clk_ring -period 40.0 [get_ports clk_ring]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# The flow's own constraints leave both ports free (tqa_scan_free), so that
# scan_en is buffered and the scan paths get hold repair.
if {![info exists ::tqa_scan_free]} {
  set_case_analysis 0 [get_ports test_mode] ;# functional mode: reset bypass off, clock gates free
  set_case_analysis 0 [get_ports scan_en] ;# functional mode: no shift
}

# GRADE
source flow/grade.tcl

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# CLK_CORE INTERFACE
# The boundary stage has about 5.3 ns of underated logic. The top takes 4.4 ns
# of it (wire and repeaters from T2, deskew adder to T3), the channel 0.9 ns,
# and 0.25 ns is kept for skew between the top's tree and this one. That puts
# both delays at 5.6 ns.
set core_outside [at_mean_arrival clk_core]
set_input_delay {*}$core_outside -max 5.6 [get_ports {smp_data[*] smp_valid}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {smp_data[*] smp_valid}]
set_output_delay {*}$core_outside -max 5.6 [get_ports {qual_*}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {qual_*}]

# The released reset comes from a retiming flop at the top, so the channel's
# own reset tree gets what the top's wire leaves.
set_input_delay {*}$core_outside -max 3.0 [get_ports rst_core_n]
set_input_delay {*}$core_outside -min 0.0 [get_ports rst_core_n]

# CLK_RO INTERFACE
# The event stream runs between skid buffers on both sides of the boundary,
# so each side holds only a flop, its wire and the ready logic.
set ro_outside [at_mean_arrival clk_ro]
set_output_delay {*}$ro_outside -max 7.0 [get_ports {evt_data[*] evt_valid}]
set_output_delay {*}$ro_outside -min 0.0 [get_ports {evt_data[*] evt_valid}]
set_input_delay {*}$ro_outside -max 7.0 [get_ports evt_ready]
set_input_delay {*}$ro_outside -min 0.0 [get_ports evt_ready]
set_input_delay {*}$ro_outside -max 4.0 [get_ports rst_ro_n]
set_input_delay {*}$ro_outside -min 0.0 [get_ports rst_ro_n]

# CLK_RING INTERFACE
# The channel number is tied off at the top. It is timed as a ring input so
# that the node address compare stays constrained.
set ring_outside [at_mean_arrival clk_ring]
set_input_delay {*}$ring_outside -max 16.0 [get_ports {ring_in[*] ring_in_sync chan_id[*]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {ring_in[*] ring_in_sync chan_id[*]}]

# The ring reset also clears the core side of the commit handshake, so it
# crosses into clk_core and gets a short delay like the other resets.
set_input_delay {*}$ring_outside -max 3.0 [get_ports rst_ring_n]
set_input_delay {*}$ring_outside -min 0.0 [get_ports rst_ring_n]
set_output_delay {*}$ring_outside -max 16.0 [get_ports {ring_out[*] ring_out_sync}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {ring_out[*] ring_out_sync}]

# SCAN PORTS
# Chain 0 is clocked by clk_core, chain 1 by clk_ro and chain 2 by clk_ring.
# The scan inputs still reach the flops' scan pins in this mode, so they get
# half a period on each side.
set_input_delay {*}$core_outside -max 3.6 [get_ports {scan_in[0]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in[0]}]
set_output_delay {*}$core_outside -max 3.6 [get_ports {scan_out[0]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[0]}]
set_input_delay {*}$ro_outside -max 5.0 [get_ports {scan_in[1]}]
set_input_delay {*}$ro_outside -min 0.0 [get_ports {scan_in[1]}]
set_output_delay {*}$ro_outside -max 5.0 [get_ports {scan_out[1]}]
set_output_delay {*}$ro_outside -min 0.0 [get_ports {scan_out[1]}]
set_input_delay {*}$ring_outside -max 20.0 [get_ports {scan_in[2]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {scan_in[2]}]
set_output_delay {*}$ring_outside -max 20.0 [get_ports {scan_out[2]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[2]}]

# CROSSINGS
# Every crossing goes through a two-flop synchronizer, a Gray-coded pointer or
# a handshake whose data are held. The bound of one period of the faster clock
# keeps Gray bits and held data within one capture cycle.
set_max_delay 7.272 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ro] ;# ring write pointer
set_max_delay 7.272 -ignore_clock_latency -from [get_clocks clk_ro] -to [get_clocks clk_core] ;# ring read pointer
set_max_delay 7.272 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring] ;# acknowledge and status snapshot
set_max_delay 7.272 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core] ;# request and held configuration
# Hold has no meaning between asynchronous clocks, whose edges drift.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks {clk_ro clk_ring}] ;# asynchronous clocks
set_false_path -hold -from [get_clocks clk_ro] -to [get_clocks {clk_core clk_ring}] ;# asynchronous clocks
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks {clk_core clk_ro}] ;# asynchronous clocks
