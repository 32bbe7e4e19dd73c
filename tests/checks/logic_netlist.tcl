# LOGIC NETLIST
# Writes the database's netlist to CHECK_TARGET_NETLIST. Cells without signal
# pins (fill, taps) stay out of it.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach pin [$master getMTerms] { incr signals [expr {[$pin getSigType] ni {POWER GROUND}}] }
    if {!$signals} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $::env(CHECK_TARGET_NETLIST)
