# SCAN PORTS IN GLOBAL PLACEMENT
# Timing-driven placement stops in rebuffering (RSZ-2008) on the top's free
# scan_en and test_mode nets, so this step holds them at their functional
# values. The resizer step after it buffers both nets.
set_case_analysis 0 [get_ports {test_mode scan_en}]
