// Four-phase request and acknowledge that copies the configuration into clk_core.
module tqa_cfg_handshake (
  input  logic clk_ring,
  input  logic rst_ring_n,
  input  logic commit,
  output logic busy,
  output logic cfg_clear,
  input  logic clk_core,
  /* verilator lint_off SYNCASYNCNET */
  input  logic rst_core_n,                 // also sampled as data on clk_core
  /* verilator lint_on SYNCASYNCNET */
  output logic copy,
  input  logic test_mode
);

  logic both_reset_n;
  logic hs_ring_rst_n;
  logic hs_core_rst_n;
  logic request_q;
  logic ack_seen;
  logic fresh_seen;                        // core asks for a copy after its reset
  logic ring_up;                           // ring reset released, seen as data
  logic idle;
  logic request_seen;
  logic core_up;                           // core reset released, seen as data
  logic ack_q;
  logic copy_q;
  logic fresh_q;

  // HANDSHAKE RESETS
  // The request and acknowledge are cleared only when both domains are in
  // reset, so a reset of one side alone lets a copy in flight finish.
  assign both_reset_n = rst_ring_n || rst_core_n;

  tqa_reset_sync u_ring_reset (
    .clk        (clk_ring),
    .rst_n      (both_reset_n),
    .test_mode  (test_mode),
    .rst_sync_n (hs_ring_rst_n)
  );

  tqa_reset_sync u_core_reset (
    .clk        (clk_core),
    .rst_n      (both_reset_n),
    .test_mode  (test_mode),
    .rst_sync_n (hs_core_rst_n)
  );

  // RING SIDE (clk_ring)

  tqa_sync u_ack (
    .clk   (clk_ring),
    .rst_n (hs_ring_rst_n),
    .d     (ack_q),
    .q     (ack_seen)
  );

  tqa_sync u_fresh (
    .clk   (clk_ring),
    .rst_n (hs_ring_rst_n),
    .d     (fresh_q),
    .q     (fresh_seen)
  );

  tqa_sync u_ring_up (
    .clk   (clk_ring),
    .rst_n (hs_ring_rst_n),
    .d     (rst_ring_n),
    .q     (ring_up)
  );

  assign idle = !request_q && !ack_seen;

  always_ff @(posedge clk_ring or negedge hs_ring_rst_n) begin
    if (!hs_ring_rst_n) begin
      request_q <= 1'b0;
    end else if (idle) begin
      request_q <= commit || fresh_seen;
    end else if (ack_seen) begin
      request_q <= 1'b0;
    end
  end

  assign busy      = !idle;
  assign cfg_clear = !ring_up && idle;

  // CORE SIDE (clk_core)

  tqa_sync u_request (
    .clk   (clk_core),
    .rst_n (hs_core_rst_n),
    .d     (request_q),
    .q     (request_seen)
  );

  tqa_sync u_core_up (
    .clk   (clk_core),
    .rst_n (hs_core_rst_n),
    .d     (rst_core_n),
    .q     (core_up)
  );

  // The core answers only out of reset, so a commit waits for the release
  always_ff @(posedge clk_core or negedge hs_core_rst_n) begin
    if (!hs_core_rst_n) begin
      ack_q  <= 1'b0;
      copy_q <= 1'b0;
    end else if (core_up) begin
      ack_q  <= request_seen;
      copy_q <= request_seen && !ack_q;
    end else begin
      copy_q <= 1'b0;
    end
  end

  // Set by every core reset, cleared by the copy that answers it
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      fresh_q <= 1'b1;
    end else if (copy_q) begin
      fresh_q <= 1'b0;
    end
  end

  assign copy = copy_q;

endmodule
