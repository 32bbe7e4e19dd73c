# KIT
export PLATFORM = ihp-sg13g2
KIT_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM = RM_IHPSG13_2P_256x32_c2_bm_bist

# Timing uses the kit's own Liberty (standard cells at revision 0.1.4).
# Sign-off's timing reads the flow platform's copy of the standard cells
# (0.1.3), whose tables differ: one channel hold path read 38 ps apart (run
# r13). Each corner is picked by its name, as the kit's files end.
SLOW_CORNER = slow_1p08V_125C
TYP_CORNER = typ_1p20V_25C
FAST_CORNER = fast_1p32V_m40C
export SLOW_LIB_FILES = $(wildcard $(KIT_LIBS)/sg13g2_stdcell/lib/*_$(SLOW_CORNER).lib) \
                        $(wildcard $(KIT_LIBS)/sg13g2_sram/lib/$(SRAM)_slow_*.lib) \
                        $(BLOCK_SLOW_LIB_FILES)
export FAST_LIB_FILES = $(wildcard $(KIT_LIBS)/sg13g2_stdcell/lib/*_$(FAST_CORNER).lib) \
                        $(wildcard $(KIT_LIBS)/sg13g2_sram/lib/$(SRAM)_fast_*.lib) \
                        $(BLOCK_FAST_LIB_FILES)
export TYP_LIB_FILES = $(wildcard $(KIT_LIBS)/sg13g2_stdcell/lib/*_$(TYP_CORNER).lib) \
                       $(wildcard $(KIT_LIBS)/sg13g2_sram/lib/$(SRAM)_typ_*.lib) \
                       $(BLOCK_TYP_LIB_FILES)
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)
export ADDITIONAL_LIBS = $(wildcard $(KIT_LIBS)/sg13g2_sram/lib/$(SRAM)_slow_*.lib) \
                         $(BLOCK_SLOW_LIB_FILES)
export ADDITIONAL_LEFS = $(KIT_LIBS)/sg13g2_sram/lef/$(SRAM).lef $(BLOCK_LEFS)
export ADDITIONAL_GDS = $(KIT_LIBS)/sg13g2_sram/gds/$(SRAM).gds $(BLOCK_GDS)

# SYNTHESIS
# ABC's area script, which maps for delay, gives the faster logic on this
# kit. The buffers it leaves are removed at the floorplan, and repair puts
# back only those that placement needs.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7272
export REMOVE_ABC_BUFFERS = 1

# FLOORPLAN
# Each level places its pins in its own FOOTPRINT_TCL. The platform takes that
# variable for a pad ring and would load the pad views, so they are kept out.
export LOAD_ADDITIONAL_FILES = 0
export MAKE_TRACKS = $(TQA_ROOT)/flow/tracks.tcl
export FASTROUTE_TCL = $(TQA_ROOT)/flow/fastroute.tcl
export TAPCELL_TCL = $(TQA_ROOT)/flow/rows.tcl
export POST_FLOORPLAN_TCL = $(TQA_ROOT)/flow/scan_replace.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# PLACEMENT
# The chains are stitched by location after the first global placement.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TQA_ROOT)/flow/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(TQA_ROOT)/flow/global_connect.tcl

# REPAIR
# Repair aims 30% under the limits, since the extracted loads of long nets
# to the SRAMs came out above the placement and global-route estimates.
export SLEW_MARGIN = 30
export CAP_MARGIN = 30
