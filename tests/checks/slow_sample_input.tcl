# A copy of the channel's netlist in which the last buffer in front of the
# sample register u_input/out_samples[50] is a delay cell, as a hold fix by
# delay cells would leave it. The path has about 0.13 ns of setup slack at
# the slow corner.
read_db $::env(CHECK_SOURCE_ODB)
set block [ord::get_db_block]
set register [$block findInst {u_input/out_samples\[50\]$_DFF_P_}]
if {$register eq "NULL"} { error "slow_sample_input: no register u_input/out_samples\[50\]" }
set target [[[[$register findITerm D] getNet] getFirstOutput] getInst]
puts "slow_sample_input: [$target getName] ([[$target getMaster] getName]) becomes sg13g2_dlygate4sd3_1"
$target swapMaster [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]

source [file join [file dirname [info script]] logic_netlist.tcl]
