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

# SAMPLES AND TRIGGER
set core_outside [at_mean_arrival clk_core]
set samples [get_ports {smp*}]
set_input_delay {*}$core_outside -max 2.6 $samples
set_input_delay {*}$core_outside -min 0.0 $samples
set_output_delay {*}$core_outside -max 3.3 [get_ports {trig_*}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {trig_*}]

# READOUT
set ro_outside [at_mean_arrival clk_ro]
set_input_delay {*}$ro_outside -max 5.0 [get_ports ro_ready]
set_input_delay {*}$ro_outside -min 0.0 [get_ports ro_ready]
set_output_delay {*}$ro_outside -max 5.0 [get_ports {ro_data[*] ro_src[*] ro_valid}]
set_output_delay {*}$ro_outside -min 0.0 [get_ports {ro_data[*] ro_src[*] ro_valid}]

# REGISTER RING
set ring_outside [at_mean_arrival clk_ring]
set_input_delay {*}$ring_outside -max 16.0 [get_ports {ring_in[*] ring_in_sync}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {ring_in[*] ring_in_sync}]
set_output_delay {*}$ring_outside -max 16.0 [get_ports {ring_out[*] ring_out_sync}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {ring_out[*] ring_out_sync}]

# SCAN PORTS
# Chain 0 is clocked by clk_core, chain 1 by clk_ro and chain 2 by clk_ring,
# and each chain's ports get half a period on each side. In this mode the
# scan inputs reach only scan data pins that scan_en = 0 leaves unselected,
# and lockup latches that feed nothing else: tests/scan/func_scan_in.sh
# proves on both levels' netlists that no scan input reaches a register, a
# macro or an output while scan_en and test_mode are 0, so the paths from
# them are false here. The flow's own constraints leave scan_en free and keep
# these paths for hold repair.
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
if {![info exists ::tqa_scan_free]} {
  set_false_path -from [get_ports {scan_in[*]}] ;# unobservable with scan_en = 0 and test_mode = 0 (tests/scan/func_scan_in.sh)
}

# RESETS
# The resets are asynchronous at the pins and pass a reset synchronizer in
# their own domain before use. Assertion is bounded to one period of the
# domain's clock, and release is timed from the synchronizer on.
set_max_delay 7.272 -ignore_clock_latency -from [get_ports rst_core_n] ;# asynchronous reset pin
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_ro_n] ;# asynchronous reset pin
set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_ring_n] ;# asynchronous reset pin
set_false_path -hold -from [get_ports {rst_core_n rst_ro_n rst_ring_n}] ;# asynchronous reset pins

# CROSSINGS
# Every crossing goes through a two-flop synchronizer, a Gray-coded pointer or
# a handshake whose data are held. The bound of one period of the faster clock
# keeps Gray bits and held data within one capture cycle.
set_max_delay 7.272 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ro] ;# ring write pointers
set_max_delay 7.272 -ignore_clock_latency -from [get_clocks clk_ro] -to [get_clocks clk_core] ;# ring read pointers
set_max_delay 7.272 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring] ;# acknowledge and status snapshot
set_max_delay 7.272 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core] ;# request and held configuration
# Hold has no meaning between asynchronous clocks, whose edges drift.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks {clk_ro clk_ring}] ;# asynchronous clocks
set_false_path -hold -from [get_clocks clk_ro] -to [get_clocks {clk_core clk_ring}] ;# asynchronous clocks
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks {clk_core clk_ro}] ;# asynchronous clocks
