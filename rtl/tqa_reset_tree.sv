// Reset synchronizers and retiming flops of the three clock domains.
module tqa_reset_tree
  import tqa_pkg::*;
(
  input  logic                clk_core,
  input  logic                clk_ro,
  input  logic                clk_ring,
  input  logic                rst_core_n,
  input  logic                rst_ro_n,
  input  logic                rst_ring_n,
  input  logic                test_mode,
  output logic [CHANNELS-1:0] chan_rst_core_n,
  output logic [CHANNELS-1:0] chan_rst_ro_n,
  output logic [CHANNELS-1:0] chan_rst_ring_n,
  output logic                top_rst_core_n,
  output logic                top_rst_ro_n,
  output logic                top_rst_ring_n
);

  // Domains in the order core, readout, ring. The last retiming flop is
  // repeated for each user, CHANNELS channels and then the top, so every copy
  // can sit beside the logic that it resets.
  localparam int DOMAINS = 3;
  localparam int USERS = CHANNELS + 1;

  logic [DOMAINS-1:0]            domain_clk;
  logic [DOMAINS-1:0]            domain_rst_n;
  logic [DOMAINS-1:0][USERS-1:0] retimed_n;

  assign domain_clk   = {clk_ring, clk_ro, clk_core};
  assign domain_rst_n = {rst_ring_n, rst_ro_n, rst_core_n};

  for (genvar d = 0; d < DOMAINS; d++) begin : g_domain

    logic             released_n;
    logic             retime_stage1_q;
    logic [USERS-1:0] retime_stage2_q;

    tqa_reset_sync u_sync (
      .clk        (domain_clk[d]),
      .rst_n      (domain_rst_n[d]),
      .test_mode  (1'b0),             // bypassed after the retiming flops
      .rst_sync_n (released_n)
    );

    always_ff @(posedge domain_clk[d] or negedge domain_rst_n[d]) begin
      if (!domain_rst_n[d]) begin
        retime_stage1_q <= 1'b0;
        retime_stage2_q <= '0;
      end else begin
        retime_stage1_q <= released_n;
        retime_stage2_q <= {USERS{retime_stage1_q}};
      end
    end

    assign retimed_n[d] = retime_stage2_q;

  end

  // CHANNEL RESETS
  // Each channel applies the test_mode bypass at its own reset inputs.
  assign chan_rst_core_n = retimed_n[0][CHANNELS-1:0];
  assign chan_rst_ro_n   = retimed_n[1][CHANNELS-1:0];
  assign chan_rst_ring_n = retimed_n[2][CHANNELS-1:0];

  // TOP RESETS
  // Bypassed after the last retiming flop, so shifting through the scanned
  // synchronizer and retiming flops never resets the logic behind them.
  assign top_rst_core_n = retimed_n[0][CHANNELS] | test_mode;
  assign top_rst_ro_n   = retimed_n[1][CHANNELS] | test_mode;
  assign top_rst_ring_n = retimed_n[2][CHANNELS] | test_mode;

endmodule
