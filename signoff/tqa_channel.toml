include = "signoff/tqa_channel.limits.toml"
design = "designs/tqa_channel.json"
patience = 2

[[mode]]
name = "func"
sdc = ["constraints/tqa_channel.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tqa_channel.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[vars]
RESULTS = "build/flow/tqa_channel/results/ihp-sg13g2/tqa_channel/base"
# The released layout is the hold ECO's variant of the routed channel.
FINAL = "build/flow/tqa_channel/results/ihp-sg13g2/tqa_channel/eco"

[files]
synth = "$RESULTS/1_2_yosys.v"
odb = "$FINAL/6_final.odb"
gds = "$FINAL/6_final.gds"

# SCAN
# Scan flops replace plain flops at the floorplan and the chains are stitched
# after the first global placement.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains, lockup latches and scan output gates are added after synthesis"

# PORT BUDGETS
# The channel's ports face the top's own flops. The boundary stage gives the
# top 4.4 ns and the channel 0.9 ns, with 0.25 ns for skew between the trees.
[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 5.6]

[[timing.port]]
name = ["qual_*"]
modes = ["func"]
output_ns = [0.0, 5.6]

[[timing.port]]
name = ["evt_data*", "evt_valid"]
modes = ["func"]
output_ns = [0.0, 7.0]

[[timing.port]]
name = ["evt_ready"]
modes = ["func"]
input_ns = [0.0, 7.0]

[[timing.port]]
name = ["rst_core_n", "rst_ring_n"]
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["rst_ro_n"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["ring_in*", "chan_id*"]
modes = ["func"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = ["ring_out*"]
modes = ["func"]
output_ns = [0.0, 16.0]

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

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.wr_gray_q", "u_ring.rd_gray_q"]
reason = "ring write and read pointers, Gray-coded, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_handshake.request_q", "u_regs.u_handshake.ack_q", "u_regs.u_handshake.fresh_q"]
reason = "four-phase commit handshake, each level through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_ring.u_core_alive.sync_stage1_q", "u_regs.u_handshake.u_ring_reset.sync_stage1_q",
      "u_regs.u_handshake.u_ring_reset.sync_stage2_q", "u_regs.u_handshake.u_core_up.sync_stage1_q"]
modes = ["func"]
reason = "the core reset reaches the ring and the handshake through two-flop synchronizers"

[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
to = ["u_regs.u_handshake.u_core_reset.sync_stage1_q", "u_regs.u_handshake.u_core_reset.sync_stage2_q",
      "u_regs.u_snapshot_reset.sync_stage1_q", "u_regs.u_snapshot_reset.sync_stage2_q",
      "u_regs.u_handshake.u_ring_up.sync_stage1_q"]
modes = ["func"]
reason = "the ring reset reaches the core side of the handshake and the snapshot through two-flop synchronizers"

[[crossing]]
scheme = "reset"
from = ["rst_ro_n"]
to = ["u_ring.u_ro_alive.sync_stage1_q"]
modes = ["func"]
reason = "the readout reset reaches the ring's core side through a two-flop synchronizer"

# Naming a reset above makes it asynchronous everywhere, so its own domain's
# registers need an entry too.
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_ring_n", "rst_ro_n"]
modes = ["func"]
reason = "each reset is released by the top's retiming flop on its own clock and is timed as an input of that clock (3.0 or 4.0 ns)"

[[crossing]]
scheme = "qualified"
from = ["u_regs.mode_q", "u_regs.level_lo_q", "u_regs.level_hi_q", "u_regs.hyst_q",
        "u_regs.limit_min_q", "u_regs.limit_max_q", "u_regs.timeout_q", "u_regs.clear_q"]
reason = "configuration held at the ring while a commit is in flight; the core loads it on copy, which follows the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.status_snap_q", "u_regs.qual_snap_q", "u_regs.lost_snap_q"]
reason = "status snapshot taken on copy and read at the ring only once busy has fallen, which follows the synchronized acknowledge"

# SCAN LOCKUPS
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each scan chain ends in a lockup latch, so that the next segment on another clock tree meets hold"
