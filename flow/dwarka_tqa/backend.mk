TQA_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
include $(TQA_ROOT)/flow/dwarka_tqa/config.mk

# The stages after placement read this file in place of config.mk, so that
# their settings leave the synthesized and placed results current.

# CLOCK TREE
# The channels' clock pins are sinks whose insertion delay their views give.
# Liberty's fanout limit of 8 binds the clock nets, as in the channel.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels \
	-sink_clustering_size $(CTS_CLUSTER_SIZE) -distance_between_buffers $(CTS_BUF_DISTANCE)
export PRE_CTS_TCL = $(TQA_ROOT)/flow/dwarka_tqa/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TQA_ROOT)/flow/post_cts.tcl
export TQA_SDC = $(TQA_ROOT)/constraints/dwarka_tqa.flow.sdc

# REPORTS
export SKIP_REPORT_METRICS = 1

# TIMING REPAIR
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.05

# GLOBAL ROUTE
# About 130 nets join the logic gap under u_ch3 to the spine above it, and
# the router finds their way round u_ch3 only over many rounds (1,297
# overflows after 5, 15 after 30 in the second top run). It gets 100 rounds,
# and a rest of overflow is left to the detailed router.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 10 -allow_congestion -verbose
export PRE_GLOBAL_ROUTE_TCL = $(TQA_ROOT)/flow/dwarka_tqa/pre_global_route.tcl

# FILL
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
