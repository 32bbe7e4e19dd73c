# AFTER THE DETAILED ROUTE OF AN ECO
# The route step of each level's ECO runs this: the diodes at gate pins
# first (flow/antenna_pins.tcl), then the clock trunks that run below Metal4
# beyond the trunk report's allowance are routed again
# (flow/trunk_reroute.tcl).
source $::env(TQA_ROOT)/flow/antenna_pins.tcl
source $::env(TQA_ROOT)/flow/trunk_reroute.tcl
