source $::env(TQA_ROOT)/flow/pre_global_route.tcl

# VERTICAL CAPACITY
# North-south routes pass only through the vertical channel and the gap
# between the channels' SRAMs, since the SRAM bands block Metal2 to Metal4
# across each channel. Metal4 and Metal5 keep 85% of their tracks for the
# global router; the first top run overflowed vertically there at 70%.
set_global_routing_layer_adjustment Metal4-Metal5 0.15
