// Channel register file on the ring, with the core's working copy and status snapshot.
module tqa_chan_regs
  import tqa_pkg::*;
(
  input  logic                         clk_ring,
  input  logic                         rst_ring_n,
  input  logic                         clk_core,
  input  logic                         rst_core_n,
  input  logic [1:0]                   chan_id,

  input  logic [7:0]                   ring_in,
  input  logic                         ring_in_sync,
  output logic [7:0]                   ring_out,
  output logic                         ring_out_sync,

  output logic                         cfg_changed,      // working copy loaded at the last edge
  output logic [5:0]                   cfg_mode,
  output logic [SAMPLE_BITS-1:0]       cfg_level_lo,
  output logic [SAMPLE_BITS-1:0]       cfg_level_hi,
  output logic [SAMPLE_BITS-1:0]       cfg_hyst,
  output logic [DURATION_BITS-1:0]     cfg_limit_min,
  output logic [DURATION_BITS-1:0]     cfg_limit_max,
  output logic [TIMEOUT_BITS-1:0]      cfg_timeout,

  output logic                         sticky_clear,
  input  logic                         status_overflow,
  input  logic                         status_lost,
  input  logic [QUAL_COUNT_BITS-1:0]   qual_count,
  input  logic [LOST_COUNT_BITS-1:0]   lost_count,

  input  logic                         test_mode   // holds the snapshot and handshake resets released
);

  // RING NODE
  logic [7:0] reg_addr;
  logic       reg_write;
  logic [7:0] reg_wdata;
  logic [7:0] reg_rdata;
  logic       reg_read_ok;
  logic       reg_write_ok;
  logic [2:0] node_id;

  assign node_id = NODE_CHANNEL_BASE + 3'(chan_id);

  tqa_ring_node u_node (
    .clk_ring      (clk_ring),
    .rst_ring_n    (rst_ring_n),
    .node_id       (node_id),
    .ring_in       (ring_in),
    .ring_in_sync  (ring_in_sync),
    .ring_out      (ring_out),
    .ring_out_sync (ring_out_sync),
    .reg_addr      (reg_addr),
    .reg_write     (reg_write),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .reg_read_ok   (reg_read_ok),
    .reg_write_ok  (reg_write_ok)
  );

  // COMMIT HANDSHAKE
  logic commit;
  logic busy;
  logic cfg_clear;
  logic copy;

  assign commit = reg_write && reg_addr == CH_ADDR_CTRL && reg_wdata[CTRL_COMMIT_BIT];

  tqa_cfg_handshake u_handshake (
    .clk_ring   (clk_ring),
    .rst_ring_n (rst_ring_n),
    .commit     (commit),
    .busy       (busy),
    .cfg_clear  (cfg_clear),
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .copy       (copy),
    .test_mode  (test_mode)
  );

  // ADDRESS DECODE
  logic config_addr;
  logic status_addr;

  assign config_addr = reg_addr <= CH_ADDR_TIMEOUT + 8'd1;
  assign status_addr = reg_addr >= CH_ADDR_STATUS && reg_addr <= CH_ADDR_LOST_COUNT + 8'd1;

  // Status reads wait for the snapshot, and the setting is held for the copy
  assign reg_read_ok = ~(status_addr & busy);
  assign reg_write_ok = ~((config_addr | status_addr) & busy);

  // CONFIGURATION REGISTERS

  // No asynchronous reset: cfg_clear returns them to their reset values only
  // once a commit in flight has finished, so the copy never sees them move.
  logic [5:0]                 mode_q;
  logic [SAMPLE_BITS-1:0]     level_lo_q;
  logic [SAMPLE_BITS-1:0]     level_hi_q;
  logic [SAMPLE_BITS-1:0]     hyst_q;
  logic [DURATION_BITS-1:0]   limit_min_q;
  logic [DURATION_BITS-1:0]   limit_max_q;
  logic [TIMEOUT_BITS-1:0]    timeout_q;

  always_ff @(posedge clk_ring) begin
    if (cfg_clear) begin
      mode_q <= CH_RESET_MODE;
      level_lo_q <= CH_RESET_LEVEL_LO;
      level_hi_q <= CH_RESET_LEVEL_HI;
      hyst_q <= CH_RESET_HYST;
      limit_min_q <= CH_RESET_LIMIT_MIN;
      limit_max_q <= CH_RESET_LIMIT_MAX;
      timeout_q <= CH_RESET_TIMEOUT;
    end else if (reg_write) begin
      case (reg_addr)
        CH_ADDR_MODE:            mode_q <= reg_wdata[5:0];
        CH_ADDR_LEVEL_LO:        level_lo_q <= reg_wdata;
        CH_ADDR_LEVEL_HI:        level_hi_q <= reg_wdata;
        CH_ADDR_HYST:            hyst_q <= reg_wdata;
        CH_ADDR_LIMIT_MIN:       limit_min_q[7:0] <= reg_wdata;
        CH_ADDR_LIMIT_MIN + 8'd1: limit_min_q[15:8] <= reg_wdata;
        CH_ADDR_LIMIT_MIN + 8'd2: limit_min_q[19:16] <= reg_wdata[3:0];
        CH_ADDR_LIMIT_MAX:       limit_max_q[7:0] <= reg_wdata;
        CH_ADDR_LIMIT_MAX + 8'd1: limit_max_q[15:8] <= reg_wdata;
        CH_ADDR_LIMIT_MAX + 8'd2: limit_max_q[19:16] <= reg_wdata[3:0];
        CH_ADDR_TIMEOUT:         timeout_q[7:0] <= reg_wdata;
        CH_ADDR_TIMEOUT + 8'd1:  timeout_q[15:8] <= reg_wdata;
        default:                 ;
      endcase
    end
  end

  // STICKY CLEAR REQUEST

  // Bit 1 counts only in the write that commits, and only for that commit,
  // so the copy after a core reset never clears the sticky bits.
  logic clear_q;
  logic busy_q;

  always_ff @(posedge clk_ring) begin
    busy_q <= busy;
    if (cfg_clear) begin
      clear_q <= 1'b0;
    end else if (commit) begin
      clear_q <= reg_wdata[CTRL_CLEAR_BIT];
    end else if (busy_q && !busy) begin
      clear_q <= 1'b0;
    end
  end

  // STATUS SNAPSHOT

  // The snapshot is cleared only when both resets are low. A core reset alone
  // leaves it alone, so the ring never sees it change outside a copy.
  logic                        rst_snapshot_n;
  logic                        rst_snapshot_sync_n;
  logic [1:0]                  status_snap_q;
  logic [QUAL_COUNT_BITS-1:0]  qual_snap_q;
  logic [LOST_COUNT_BITS-1:0]  lost_snap_q;

  assign rst_snapshot_n = rst_core_n | rst_ring_n;

  tqa_reset_sync u_snapshot_reset (
    .clk        (clk_core),
    .rst_n      (rst_snapshot_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_snapshot_sync_n)
  );

  always_ff @(posedge clk_core or negedge rst_snapshot_sync_n) begin
    if (!rst_snapshot_sync_n) begin
      status_snap_q <= '0;
      qual_snap_q <= '0;
      lost_snap_q <= '0;
    end else if (copy) begin
      status_snap_q <= {status_lost, status_overflow};
      qual_snap_q <= qual_count;
      lost_snap_q <= lost_count;
    end
  end

  // READ MUX
  always_comb begin
    case (reg_addr)
      CH_ADDR_CTRL:               reg_rdata = {7'b0, busy};
      CH_ADDR_MODE:               reg_rdata = {2'b0, mode_q};
      CH_ADDR_LEVEL_LO:           reg_rdata = level_lo_q;
      CH_ADDR_LEVEL_HI:           reg_rdata = level_hi_q;
      CH_ADDR_HYST:               reg_rdata = hyst_q;
      CH_ADDR_LIMIT_MIN:          reg_rdata = limit_min_q[7:0];
      CH_ADDR_LIMIT_MIN + 8'd1:   reg_rdata = limit_min_q[15:8];
      CH_ADDR_LIMIT_MIN + 8'd2:   reg_rdata = {4'b0, limit_min_q[19:16]};
      CH_ADDR_LIMIT_MAX:          reg_rdata = limit_max_q[7:0];
      CH_ADDR_LIMIT_MAX + 8'd1:   reg_rdata = limit_max_q[15:8];
      CH_ADDR_LIMIT_MAX + 8'd2:   reg_rdata = {4'b0, limit_max_q[19:16]};
      CH_ADDR_TIMEOUT:            reg_rdata = timeout_q[7:0];
      CH_ADDR_TIMEOUT + 8'd1:     reg_rdata = timeout_q[15:8];
      CH_ADDR_STATUS:             reg_rdata = {6'b0, status_snap_q};
      CH_ADDR_QUAL_COUNT:         reg_rdata = qual_snap_q[7:0];
      CH_ADDR_QUAL_COUNT + 8'd1:  reg_rdata = qual_snap_q[15:8];
      CH_ADDR_QUAL_COUNT + 8'd2:  reg_rdata = qual_snap_q[23:16];
      CH_ADDR_LOST_COUNT:         reg_rdata = lost_snap_q[7:0];
      CH_ADDR_LOST_COUNT + 8'd1:  reg_rdata = lost_snap_q[15:8];
      CH_ADDR_ID:                 reg_rdata = CH_ID_BASE + 8'(chan_id);
      default:                    reg_rdata = '0;
    endcase
  end

  // WORKING COPY
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cfg_changed <= 1'b0;
      cfg_mode <= CH_RESET_MODE;
      cfg_level_lo <= CH_RESET_LEVEL_LO;
      cfg_level_hi <= CH_RESET_LEVEL_HI;
      cfg_hyst <= CH_RESET_HYST;
      cfg_limit_min <= CH_RESET_LIMIT_MIN;
      cfg_limit_max <= CH_RESET_LIMIT_MAX;
      cfg_timeout <= CH_RESET_TIMEOUT;
    end else begin
      cfg_changed <= copy;
      if (copy) begin
        cfg_mode <= mode_q;
        cfg_level_lo <= level_lo_q;
        cfg_level_hi <= level_hi_q;
        cfg_hyst <= hyst_q;
        cfg_limit_min <= limit_min_q;
        cfg_limit_max <= limit_max_q;
        cfg_timeout <= timeout_q;
      end
    end
  end

  assign sticky_clear = copy & clear_q;

endmodule
