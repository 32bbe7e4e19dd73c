export DESIGN_NAME = tqa_channel
export DESIGN_NICKNAME = tqa_channel
TQA_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
include $(TQA_ROOT)/flow/common.mk

# SYNTHESIS
export VERILOG_FILES ?= $(shell $(TQA_ROOT)/flow/rtl_files.py tqa_channel)
export SDC_FILE = $(TQA_ROOT)/constraints/tqa_channel.flow.sdc

# FLOORPLAN
# DIE_AREA and CORE_AREA come from size.tcl, which runs on the synthesized
# netlist.
-include $(WORK_HOME)/floorplan.mk
export FOOTPRINT_TCL = $(TQA_ROOT)/flow/tqa_channel/pins.tcl
export MACRO_PLACEMENT_TCL = $(TQA_ROOT)/flow/tqa_channel/macros.tcl
export PDN_TCL = $(TQA_ROOT)/flow/tqa_channel/pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.62
