export DESIGN_NAME = dwarka_tqa
export DESIGN_NICKNAME = dwarka_tqa
TQA_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)

# PARTITION
# The channel is read as a macro from its routed abstract, and its GDS is
# merged four times. The Liberty views are written one corner per session,
# the typical one for sign-off's power and clock checks.
CHANNEL_VIEWS ?= $(TQA_ROOT)/build/flow/tqa_channel/results/ihp-sg13g2/tqa_channel/base/routed
CHANNEL_GDS ?= $(TQA_ROOT)/build/flow/tqa_channel/results/ihp-sg13g2/tqa_channel/base/6_final.gds
BLOCK_GDS = $(CHANNEL_GDS)
BLOCK_LEFS = $(CHANNEL_VIEWS)/tqa_channel.lef
BLOCK_SLOW_LIB_FILES = $(CHANNEL_VIEWS)/tqa_channel_slow.lib
BLOCK_TYP_LIB_FILES = $(CHANNEL_VIEWS)/tqa_channel_typ.lib
BLOCK_FAST_LIB_FILES = $(CHANNEL_VIEWS)/tqa_channel_fast.lib

include $(TQA_ROOT)/flow/common.mk

# SYNTHESIS
# The partition's own top module is left out, so that the frontend takes
# tqa_channel from its Liberty view as a black box without parameters.
export VERILOG_FILES ?= $(filter-out %/tqa_channel.sv,$(shell $(TQA_ROOT)/flow/rtl_files.py dwarka_tqa))
export SDC_FILE = $(TQA_ROOT)/constraints/dwarka_tqa.flow.sdc

# FLOORPLAN
# DIE_AREA, CORE_AREA and the L's columns, rows, notch, bus channel and log
# SRAM edge come from size.tcl.
-include $(WORK_HOME)/floorplan.mk
export FOOTPRINT_TCL = $(TQA_ROOT)/flow/dwarka_tqa/pins.tcl
export MACRO_PLACEMENT_TCL = $(TQA_ROOT)/flow/dwarka_tqa/macros.tcl
export TAPCELL_TCL = $(TQA_ROOT)/flow/dwarka_tqa/rows.tcl
export PDN_TCL = $(TQA_ROOT)/flow/dwarka_tqa/pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.50
export PRE_GLOBAL_PLACE_TCL = $(TQA_ROOT)/flow/dwarka_tqa/place_scan_held.tcl
export PRE_DETAIL_PLACE_TCL = $(TQA_ROOT)/flow/dwarka_tqa/fence.tcl
