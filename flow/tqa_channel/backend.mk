TQA_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
include $(TQA_ROOT)/flow/tqa_channel/config.mk

# The stages after placement read this file in place of config.mk, so that
# their settings leave the synthesized and placed results current.

# CLOCK TREE
# Liberty's fanout limit of 8 binds the clock nets too, so the leaf clusters
# hold at most 8 sinks and the root is buffered every 100 um.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
# CTS_ARGS replaces the flow's own arguments, so it repeats the two above.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels \
	-sink_clustering_size $(CTS_CLUSTER_SIZE) -distance_between_buffers $(CTS_BUF_DISTANCE)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TQA_ROOT)/flow/post_cts.tcl
export TQA_SDC = $(TQA_ROOT)/constraints/tqa_channel.flow.sdc

# REPORTS
# The stock metrics took about 15 of the 17 minutes of global route. Slack
# is read from the tree report, the repair logs and sign-off instead.
export SKIP_REPORT_METRICS = 1

# TIMING REPAIR
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.05

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(TQA_ROOT)/flow/pre_global_route.tcl

# FILL
# Plain fill cells only. Decap cells break M1.b on this kit.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
