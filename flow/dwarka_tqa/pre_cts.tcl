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
