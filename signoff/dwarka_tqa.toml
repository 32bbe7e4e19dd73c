include = "signoff/dwarka_tqa.limits.toml"
design = "designs/dwarka_tqa.json"
patience = 4

[[mode]]
name = "func"
sdc = ["constraints/dwarka_tqa.func.sdc", "constraints/dwarka_tqa.func_views.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dwarka_tqa.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The top's release is its timing ECO's variant; the channel is read as its
# routed abstract and GDS.
[vars]
RESULTS = "build/flow/dwarka_tqa/results/ihp-sg13g2/dwarka_tqa/base"
FINAL = "build/flow/dwarka_tqa/results/ihp-sg13g2/dwarka_tqa/eco"
BLOCK = "build/flow/tqa_channel/results/ihp-sg13g2/tqa_channel/eco"

[files]
synth = "$RESULTS/1_2_yosys.v"
odb = "$FINAL/6_final.odb"
gds = "$FINAL/6_final.gds"

[[macro]]
name = "tqa_channel"
lef = "$BLOCK/routed/tqa_channel.lef"
gds = "$BLOCK/6_final.gds"
lib = { slow = "$BLOCK/routed/tqa_channel_slow.lib", typical = "$BLOCK/routed/tqa_channel_typ.lib", fast = "$BLOCK/routed/tqa_channel_fast.lib" }

# SCAN
# Scan flops replace plain flops at the floorplan and the chains are stitched
# after the first global placement, from u_ch3's scan outputs through the
# top's own flops.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops, chains, lockup latches and scan output gates are added after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each scan chain ends in a lockup latch, so that the next segment on another clock tree meets hold"

# SCAN PORTS IN FUNC
# Each chain's ports are budgeted against its own clock in func too. The
# paths from the scan inputs are false in that mode, as the func constraints
# say with the proof that they cite.
[[timing.port]]
name = ["scan_in[0]"]
modes = ["func"]
input_ns = [0.0, 3.6]

[[timing.port]]
name = ["scan_out[0]"]
modes = ["func"]
output_ns = [0.0, 3.6]

[[timing.port]]
name = ["scan_in[1]"]
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_out[1]"]
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_in[2]"]
modes = ["func"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = ["scan_out[2]"]
modes = ["func"]
output_ns = [0.0, 20.0]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_log.wr_gray_q", "u_log.rd_gray_q"]
reason = "trigger log write and read pointers, Gray-coded, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_handshake.request_q", "u_regs.u_handshake.ack_q", "u_regs.u_handshake.fresh_q"]
reason = "four-phase commit handshake, each level through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n", "rst_ro_n"]
to = ["u_reset.g_domain[*].u_sync.sync_stage1_q", "u_reset.g_domain[*].u_sync.sync_stage2_q",
      "u_reset.g_domain[*].retime_stage1_q", "u_reset.g_domain[*].retime_stage2_q"]
modes = ["func"]
reason = "each reset input asserts its domain's reset synchronizer and retiming flops asynchronously and is released through them"

[[crossing]]
scheme = "reset"
from = ["u_reset.g_domain[*].retime_stage2_q"]
to = ["u_log.u_core_alive.sync_stage1_q", "u_log.u_ro_alive.sync_stage1_q"]
modes = ["func"]
reason = "the retimed core and readout resets reach the trigger log's other side through two-flop synchronizers"

[[crossing]]
scheme = "other"
from = ["u_reset.g_domain[*].retime_stage2_q"]
to = ["u_ch*.rst_core_n", "u_ch*.rst_ro_n", "u_ch*.rst_ring_n"]
modes = ["func"]
reason = "each retimed reset reaches the channels as an input timed against its own clock (3.0 or 4.0 ns); the channels synchronize it where it crosses"

[[crossing]]
scheme = "reset"
from = ["u_reset.g_domain[*].retime_stage2_q"]
modes = ["func"]
reason = "each retimed reset clears the top's own registers of its domain and is released on that domain's clock"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_ch0.scan_in"]
modes = ["func"]
reason = "the scan inputs, false in func, reach only scan data pins that scan_en = 0 leaves unselected; tests/scan/func_scan_in.sh proves that none reaches a register, macro or output"

[[crossing]]
scheme = "qualified"
from = ["u_regs.seq_q", "u_regs.a_en_q", "u_regs.b_en_q", "u_regs.holdoff_q", "u_regs.deskew_q", "u_regs.clear_q"]
reason = "configuration held at the ring while a commit is in flight; the core loads it on copy, which follows the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.status_snap_q", "u_regs.count_snap_q"]
reason = "status snapshot taken on copy and read at the ring only once busy has fallen, which follows the synchronized acknowledge"
