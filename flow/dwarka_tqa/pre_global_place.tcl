# HELD NETS IN GLOBAL PLACEMENT
# Timing-driven placement stops in rebuffering (RSZ-2008) on the top's free
# scan_en and test_mode nets, so this step holds them at their functional
# values. The resizer step after it buffers both nets. It stopped in the same
# way on the core reset tree's root once the ring node had moved to the
# spine's east end (run r53), so the three top reset roots are held inactive
# too.
set_case_analysis 0 [get_ports {test_mode scan_en}]
set block [ord::get_db_block]
foreach reset {top_rst_core_n top_rst_ro_n top_rst_ring_n} {
  set driver [[$block findNet $reset] getFirstOutput]
  set_case_analysis 1 [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
}
