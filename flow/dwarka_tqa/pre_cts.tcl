# FENCE AFTER PLACEMENT
# The fence has placed channel 2's top stages in the gap under u_ch3. The
# tree builder puts their clock buffers there too, which the legaliser
# refuses to cells outside the group, so the fence is lifted here and its
# cells stay where placement put them.
set block [ord::get_db_block]
set group [$block findGroup channel2_gap]
if {$group eq "NULL"} {
  error "pre_cts.tcl: no group channel2_gap"
}
foreach inst [$group getInsts] {
  $group removeInst $inst
}
odb::dbGroup_destroy $group
odb::dbRegion_destroy [$block findRegion channel2_gap]

# CLOCK REGIONS
# The tree builder clusters a clock's sinks by straight distance over the
# whole L and puts its branch points over the partitions. In run r15 the
# gap's clk_ro leaves hung on nets of up to 1 mm from the vertical channel,
# and six clk_ro nets joined the top core to the spine over u_ch1. Each
# clock's register and clock gate sinks are therefore split by region (the
# spine, the gap, the vertical channel beside u_ch3 and u_ch1, and the top
# core), and each region's sinks get a buffer at their centre. The tree
# builder gives each such buffer's net a tree of its own, which stays inside
# its region. The partitions' and SRAMs' clock pins join the region that
# they face, a pin on a partition's north edge counting to the spine. Left on
# the clock's own net, the clk_ro branch to u_ch1 and the log SRAMs ran from
# the top core to u_ch1's north edge across u_ch1 (first build of run r16).
# A region's sinks that are fewer than a leaf buffer's eight stay on the
# clock's own net. The tree builder skips a net that holds one of its own
# buffers placed by repair (CTS-0105), so the region buffers are marked as
# netlist cells.
set west_middle [[$block findInst u_ch3] getBBox]
set east_middle [[$block findInst u_ch1] getBBox]

proc clock_region {x y west east} {
  if {$y >= [$east yMax] - 1000} {
    return spine
  }
  if {$x < [$west xMax] && $y < [$west yMin]} {
    return gap
  }
  if {$x < [$east xMin] && $y >= [$east yMin]} {
    return vertical
  }
  return core
}

set region_buffers 0
foreach clock {clk_core clk_ro clk_ring} {
  set net [$block findNet $clock]
  set groups [dict create]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    dict lappend groups [clock_region $x $y $west_middle $east_middle] $iterm
  }
  foreach region [dict keys $groups] {
    set iterms [dict get $groups $region]
    if {[llength $iterms] < 8} continue
    set x 0
    set y 0
    set pins {}
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found pin_x pin_y
      incr x $pin_x
      incr y $pin_y
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    set location [list [ord::dbu_to_microns [expr {$x / [llength $iterms]}]] \
      [ord::dbu_to_microns [expr {$y / [llength $iterms]}]]]
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins -location $location \
      -buffer_name clock_${region}_$clock -net_name ${clock}_$region
    set buffer [[[[lindex $iterms 0] getNet] getFirstOutput] getInst]
    $buffer setSourceType NETLIST
    puts "Clock region $region of $clock: [llength $pins] sinks, buffer at $location"
    incr region_buffers
  }
}
puts "Clock region buffers: $region_buffers"
