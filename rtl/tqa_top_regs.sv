// Top register file on the ring (node 0), with the core's working copy and status snapshot.
module tqa_top_regs
  import tqa_pkg::*;
(
  input  logic                               clk_ring,
  /* verilator lint_off SYNCASYNCNET */
  input  logic                               rst_ring_n,   // also sampled as data by the commit handshake
  /* verilator lint_on SYNCASYNCNET */
  input  logic                               clk_core,
  input  logic                               rst_core_n,

  input  logic [7:0]                         ring_in,
  input  logic                               ring_in_sync,
  output logic [7:0]                         ring_out,
  output logic                               ring_out_sync,

  output logic [1:0]                         cfg_seq,
  output logic [CHANNELS-1:0]                cfg_a_en,
  output logic [CHANNELS-1:0]                cfg_b_en,
  output logic [15:0]                        cfg_holdoff,
  output logic [CHANNELS-1:0][POS_BITS-1:0]  cfg_deskew,

  input  logic                               trig_taken,
  input  logic                               log_lost,

  input  logic                         test_mode   // holds the snapshot and handshake resets released
);

  // RING NODE
  logic [7:0] reg_addr;
  logic       reg_write;
  logic [7:0] reg_wdata;
  logic [7:0] reg_rdata;
  logic       reg_read_ok;
  logic       reg_write_ok;

  tqa_ring_node u_node (
    .clk_ring      (clk_ring),
    .rst_ring_n    (rst_ring_n),
    .node_id       (NODE_TOP[2:0]),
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

  assign commit = reg_write && reg_addr == TOP_ADDR_CTRL && reg_wdata[CTRL_COMMIT_BIT];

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
  localparam logic [7:0] TOP_ADDR_DESKEW_LAST = TOP_ADDR_DESKEW0 + 8'(CHANNELS - 1);
  localparam logic [7:0] TOP_ADDR_STATUS_LAST = TOP_ADDR_TRIG_COUNT + 8'd2;

  logic config_addr;
  logic status_addr;

  assign config_addr = reg_addr <= TOP_ADDR_DESKEW_LAST;
  assign status_addr = reg_addr >= TOP_ADDR_STATUS && reg_addr <= TOP_ADDR_STATUS_LAST;

  // Status reads wait for the snapshot, and the setting is held for the copy
  assign reg_read_ok  = !(status_addr && busy);
  assign reg_write_ok = !((config_addr || status_addr) && busy);

  // CONFIGURATION REGISTERS
  // No asynchronous reset: cfg_clear returns them to their reset values only
  // once a commit in flight has finished, so the copy never sees them move.
  logic [1:0]                        seq_q;
  logic [CHANNELS-1:0]               a_en_q;
  logic [CHANNELS-1:0]               b_en_q;
  logic [15:0]                       holdoff_q;
  logic [CHANNELS-1:0][POS_BITS-1:0] deskew_q;
  logic                              clear_q;    // clear the sticky bit at the copy

  always_ff @(posedge clk_ring) begin
    if (cfg_clear) begin
      seq_q     <= TOP_RESET_SEQ;
      a_en_q    <= TOP_RESET_A_EN;
      b_en_q    <= TOP_RESET_B_EN;
      holdoff_q <= TOP_RESET_HOLDOFF;
      deskew_q  <= {CHANNELS{TOP_RESET_DESKEW}};
      clear_q   <= 1'b0;
    end else if (reg_write) begin
      case (reg_addr)
        TOP_ADDR_CTRL: begin
          // The clear goes with a commit, bit 1 alone does nothing
          if (reg_wdata[CTRL_COMMIT_BIT]) begin
            clear_q <= reg_wdata[CTRL_CLEAR_BIT];
          end
        end
        TOP_ADDR_SEQ:            seq_q <= reg_wdata[1:0];
        TOP_ADDR_A_EN:           a_en_q <= reg_wdata[CHANNELS-1:0];
        TOP_ADDR_B_EN:           b_en_q <= reg_wdata[CHANNELS-1:0];
        TOP_ADDR_HOLDOFF:        holdoff_q[7:0] <= reg_wdata;
        TOP_ADDR_HOLDOFF + 8'd1: holdoff_q[15:8] <= reg_wdata;
        default: begin
          for (int c = 0; c < CHANNELS; c++) begin
            if (reg_addr == TOP_ADDR_DESKEW0 + 8'(c)) begin
              deskew_q[c] <= reg_wdata;
            end
          end
        end
      endcase
    end
  end

  // STATUS
  logic                       lost_sticky_q;
  logic [TRIG_COUNT_BITS-1:0] trig_count_q;
  logic                       sticky_clear;

  assign sticky_clear = copy && clear_q;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      lost_sticky_q <= 1'b0;
      trig_count_q  <= '0;
    end else begin
      lost_sticky_q <= (lost_sticky_q && !sticky_clear) || log_lost;
      if (trig_taken) begin
        trig_count_q <= trig_count_q + 1'b1;
      end
    end
  end

  // STATUS SNAPSHOT
  // The snapshot is cleared only when both resets are low. A core reset alone
  // leaves it alone, so the ring never sees it change outside a copy.
  logic                       rst_snapshot_n;
  logic                       rst_snapshot_sync_n;
  logic                       status_snap_q;
  logic [TRIG_COUNT_BITS-1:0] count_snap_q;

  assign rst_snapshot_n = rst_core_n || rst_ring_n;

  tqa_reset_sync u_snapshot_reset (
    .clk        (clk_core),
    .rst_n      (rst_snapshot_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_snapshot_sync_n)
  );

  always_ff @(posedge clk_core or negedge rst_snapshot_sync_n) begin
    if (!rst_snapshot_sync_n) begin
      status_snap_q <= 1'b0;
      count_snap_q  <= '0;
    end else if (copy) begin
      status_snap_q <= lost_sticky_q;
      count_snap_q  <= trig_count_q;
    end
  end

  // READ MUX
  always_comb begin
    reg_rdata = '0;
    case (reg_addr)
      TOP_ADDR_CTRL:               reg_rdata[CTRL_BUSY_BIT] = busy;
      TOP_ADDR_SEQ:                reg_rdata[1:0] = seq_q;
      TOP_ADDR_A_EN:               reg_rdata[CHANNELS-1:0] = a_en_q;
      TOP_ADDR_B_EN:               reg_rdata[CHANNELS-1:0] = b_en_q;
      TOP_ADDR_HOLDOFF:            reg_rdata = holdoff_q[7:0];
      TOP_ADDR_HOLDOFF + 8'd1:     reg_rdata = holdoff_q[15:8];
      TOP_ADDR_STATUS:             reg_rdata[TOP_STATUS_LOST_BIT] = status_snap_q;
      TOP_ADDR_TRIG_COUNT:         reg_rdata = count_snap_q[7:0];
      TOP_ADDR_TRIG_COUNT + 8'd1:  reg_rdata = count_snap_q[15:8];
      TOP_ADDR_TRIG_COUNT + 8'd2:  reg_rdata = count_snap_q[23:16];
      TOP_ADDR_ID:                 reg_rdata = TOP_ID;
      default: begin
        for (int c = 0; c < CHANNELS; c++) begin
          if (reg_addr == TOP_ADDR_DESKEW0 + 8'(c)) begin
            reg_rdata = deskew_q[c];
          end
        end
      end
    endcase
  end

  // WORKING COPY
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cfg_seq     <= TOP_RESET_SEQ;
      cfg_a_en    <= TOP_RESET_A_EN;
      cfg_b_en    <= TOP_RESET_B_EN;
      cfg_holdoff <= TOP_RESET_HOLDOFF;
      cfg_deskew  <= {CHANNELS{TOP_RESET_DESKEW}};
    end else if (copy) begin
      cfg_seq     <= seq_q;
      cfg_a_en    <= a_en_q;
      cfg_b_en    <= b_en_q;
      cfg_holdoff <= holdoff_q;
      cfg_deskew  <= deskew_q;
    end
  end

endmodule
