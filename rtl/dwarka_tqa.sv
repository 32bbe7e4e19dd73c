// Top level of Dwarka-TQA, the four-channel trigger qualifier.
module dwarka_tqa
  import tqa_pkg::*;
(
  input  logic                        clk_core,
  input  logic                        clk_ro,
  input  logic                        clk_ring,
  input  logic                        rst_core_n,
  input  logic                        rst_ro_n,
  input  logic                        rst_ring_n,

  input  logic [SAMPLE_WORD_BITS-1:0] smp0_data,
  input  logic                        smp0_valid,
  input  logic [SAMPLE_WORD_BITS-1:0] smp1_data,
  input  logic                        smp1_valid,
  input  logic [SAMPLE_WORD_BITS-1:0] smp2_data,
  input  logic                        smp2_valid,
  input  logic [SAMPLE_WORD_BITS-1:0] smp3_data,
  input  logic                        smp3_valid,

  output logic                        trig_valid,
  output logic [POS_BITS-1:0]         trig_pos,
  output logic [1:0]                  trig_chan,

  output logic [EVENT_BITS-1:0]       ro_data,
  output logic [SOURCE_BITS-1:0]      ro_src,
  output logic                        ro_valid,
  input  logic                        ro_ready,

  input  logic [7:0]                  ring_in,
  input  logic                        ring_in_sync,
  output logic [7:0]                  ring_out,
  output logic                        ring_out_sync,

  input  logic                        test_mode,
  input  logic                        scan_en,
  input  logic [2:0]                  scan_in,
  output logic [2:0]                  scan_out
);

  // RESETS
  logic [CHANNELS-1:0] chan_rst_core_n;
  logic [CHANNELS-1:0] chan_rst_ro_n;
  logic [CHANNELS-1:0] chan_rst_ring_n;
  logic                top_rst_core_n;
  logic                top_rst_ro_n;
  logic                top_rst_ring_n;

  tqa_reset_tree u_reset (
    .clk_core        (clk_core),
    .clk_ro          (clk_ro),
    .clk_ring        (clk_ring),
    .rst_core_n      (rst_core_n),
    .rst_ro_n        (rst_ro_n),
    .rst_ring_n      (rst_ring_n),
    .test_mode       (test_mode),
    .chan_rst_core_n (chan_rst_core_n),
    .chan_rst_ro_n   (chan_rst_ro_n),
    .chan_rst_ring_n (chan_rst_ring_n),
    .top_rst_core_n  (top_rst_core_n),
    .top_rst_ro_n    (top_rst_ro_n),
    .top_rst_ring_n  (top_rst_ring_n)
  );

  // T1 AND T2 SAMPLE PORTS
  logic [CHANNELS-1:0][SAMPLE_WORD_BITS-1:0] chan_smp_data;
  logic [CHANNELS-1:0]                       chan_smp_valid;

  tqa_sample_port u_smp0 (
    .clk_core   (clk_core),
    .rst_core_n (top_rst_core_n),
    .test_mode  (test_mode),
    .in_data    (smp0_data),
    .in_valid   (smp0_valid),
    .out_data   (chan_smp_data[0]),
    .out_valid  (chan_smp_valid[0])
  );

  tqa_sample_port u_smp1 (
    .clk_core   (clk_core),
    .rst_core_n (top_rst_core_n),
    .test_mode  (test_mode),
    .in_data    (smp1_data),
    .in_valid   (smp1_valid),
    .out_data   (chan_smp_data[1]),
    .out_valid  (chan_smp_valid[1])
  );

  tqa_sample_port u_smp2 (
    .clk_core   (clk_core),
    .rst_core_n (top_rst_core_n),
    .test_mode  (test_mode),
    .in_data    (smp2_data),
    .in_valid   (smp2_valid),
    .out_data   (chan_smp_data[2]),
    .out_valid  (chan_smp_valid[2])
  );

  tqa_sample_port u_smp3 (
    .clk_core   (clk_core),
    .rst_core_n (top_rst_core_n),
    .test_mode  (test_mode),
    .in_data    (smp3_data),
    .in_valid   (smp3_valid),
    .out_data   (chan_smp_data[3]),
    .out_valid  (chan_smp_valid[3])
  );

  // CHANNELS
  logic [CHANNELS-1:0][SLOTS-1:0]           qual_valid;
  logic [CHANNELS-1:0][POS_BITS*SLOTS-1:0]  qual_pos;
  logic [CHANNELS-1:0][KIND_BITS*SLOTS-1:0] qual_kind;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [CHANNELS-1:0]                      qual_overflow;   // reported by each channel's own ring
  /* verilator lint_on UNUSEDSIGNAL */
  logic [CHANNELS-1:0][EVENT_BITS-1:0]      evt_data;
  logic [CHANNELS-1:0]                      evt_valid;
  logic [CHANNELS-1:0]                      evt_ready;
  logic [CHANNELS:0][7:0]                   ring_byte;
  logic [CHANNELS:0]                        ring_sync;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [CHANNELS-1:0][2:0]                 chan_scan;
  /* verilator lint_on UNUSEDSIGNAL */

  tqa_channel u_ch0 (
    .clk_core      (clk_core),
    .clk_ro        (clk_ro),
    .clk_ring      (clk_ring),
    .rst_core_n    (chan_rst_core_n[0]),
    .rst_ro_n      (chan_rst_ro_n[0]),
    .rst_ring_n    (chan_rst_ring_n[0]),
    .chan_id       (2'd0),
    .smp_data      (chan_smp_data[0]),
    .smp_valid     (chan_smp_valid[0]),
    .qual_valid    (qual_valid[0]),
    .qual_pos      (qual_pos[0]),
    .qual_kind     (qual_kind[0]),
    .qual_overflow (qual_overflow[0]),
    .evt_data      (evt_data[0]),
    .evt_valid     (evt_valid[0]),
    .evt_ready     (evt_ready[0]),
    .ring_in       (ring_byte[0]),
    .ring_in_sync  (ring_sync[0]),
    .ring_out      (ring_byte[1]),
    .ring_out_sync (ring_sync[1]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (chan_scan[0])
  );

  tqa_channel u_ch1 (
    .clk_core      (clk_core),
    .clk_ro        (clk_ro),
    .clk_ring      (clk_ring),
    .rst_core_n    (chan_rst_core_n[1]),
    .rst_ro_n      (chan_rst_ro_n[1]),
    .rst_ring_n    (chan_rst_ring_n[1]),
    .chan_id       (2'd1),
    .smp_data      (chan_smp_data[1]),
    .smp_valid     (chan_smp_valid[1]),
    .qual_valid    (qual_valid[1]),
    .qual_pos      (qual_pos[1]),
    .qual_kind     (qual_kind[1]),
    .qual_overflow (qual_overflow[1]),
    .evt_data      (evt_data[1]),
    .evt_valid     (evt_valid[1]),
    .evt_ready     (evt_ready[1]),
    .ring_in       (ring_byte[1]),
    .ring_in_sync  (ring_sync[1]),
    .ring_out      (ring_byte[2]),
    .ring_out_sync (ring_sync[2]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (chan_scan[0]),
    .scan_out      (chan_scan[1])
  );

  tqa_channel u_ch2 (
    .clk_core      (clk_core),
    .clk_ro        (clk_ro),
    .clk_ring      (clk_ring),
    .rst_core_n    (chan_rst_core_n[2]),
    .rst_ro_n      (chan_rst_ro_n[2]),
    .rst_ring_n    (chan_rst_ring_n[2]),
    .chan_id       (2'd2),
    .smp_data      (chan_smp_data[2]),
    .smp_valid     (chan_smp_valid[2]),
    .qual_valid    (qual_valid[2]),
    .qual_pos      (qual_pos[2]),
    .qual_kind     (qual_kind[2]),
    .qual_overflow (qual_overflow[2]),
    .evt_data      (evt_data[2]),
    .evt_valid     (evt_valid[2]),
    .evt_ready     (evt_ready[2]),
    .ring_in       (ring_byte[2]),
    .ring_in_sync  (ring_sync[2]),
    .ring_out      (ring_byte[3]),
    .ring_out_sync (ring_sync[3]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (chan_scan[1]),
    .scan_out      (chan_scan[2])
  );

  tqa_channel u_ch3 (
    .clk_core      (clk_core),
    .clk_ro        (clk_ro),
    .clk_ring      (clk_ring),
    .rst_core_n    (chan_rst_core_n[3]),
    .rst_ro_n      (chan_rst_ro_n[3]),
    .rst_ring_n    (chan_rst_ring_n[3]),
    .chan_id       (2'd3),
    .smp_data      (chan_smp_data[3]),
    .smp_valid     (chan_smp_valid[3]),
    .qual_valid    (qual_valid[3]),
    .qual_pos      (qual_pos[3]),
    .qual_kind     (qual_kind[3]),
    .qual_overflow (qual_overflow[3]),
    .evt_data      (evt_data[3]),
    .evt_valid     (evt_valid[3]),
    .evt_ready     (evt_ready[3]),
    .ring_in       (ring_byte[3]),
    .ring_in_sync  (ring_sync[3]),
    .ring_out      (ring_byte[4]),
    .ring_out_sync (ring_sync[4]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (chan_scan[2]),
    .scan_out      (chan_scan[3])
  );

  // SCAN
  // The chains are stitched by the flow, which replaces this tie-off.
  assign scan_out = '0;

  // REGISTERS
  logic [1:0]                        cfg_seq;
  logic [CHANNELS-1:0]               cfg_a_en;
  logic [CHANNELS-1:0]               cfg_b_en;
  logic [15:0]                       cfg_holdoff;
  logic [CHANNELS-1:0][POS_BITS-1:0] cfg_deskew;
  logic                              log_lost;

  tqa_top_regs u_regs (
    .clk_ring      (clk_ring),
    .rst_ring_n    (top_rst_ring_n),
    .clk_core      (clk_core),
    .rst_core_n    (top_rst_core_n),
    .ring_in       (ring_in),
    .ring_in_sync  (ring_in_sync),
    .ring_out      (ring_byte[0]),
    .ring_out_sync (ring_sync[0]),
    .cfg_seq       (cfg_seq),
    .cfg_a_en      (cfg_a_en),
    .cfg_b_en      (cfg_b_en),
    .cfg_holdoff   (cfg_holdoff),
    .cfg_deskew    (cfg_deskew),
    .trig_taken    (trig_valid),
    .log_lost      (log_lost),
    .test_mode     (test_mode)
  );

  // RING OUTPUT REGISTER
  logic [7:0] ring_out_q;
  logic       ring_out_sync_q;

  always_ff @(posedge clk_ring or negedge top_rst_ring_n) begin
    if (!top_rst_ring_n) begin
      ring_out_q      <= '0;
      ring_out_sync_q <= 1'b0;
    end else begin
      ring_out_q      <= ring_byte[CHANNELS];
      ring_out_sync_q <= ring_sync[CHANNELS];
    end
  end

  assign ring_out      = ring_out_q;
  assign ring_out_sync = ring_out_sync_q;

  // SETTINGS PER WORD
  // Captured with the word at T3 and moved along with it, so each word meets
  // the enables at T5 and the sequencer settings at T7 under one setting.
  logic [CHANNELS-1:0] t3_a_en_q;
  logic [CHANNELS-1:0] t3_b_en_q;
  logic [1:0]          t3_seq_q;
  logic [15:0]         t3_holdoff_q;
  logic [CHANNELS-1:0] t4_a_en_q;
  logic [CHANNELS-1:0] t4_b_en_q;
  logic [1:0]          t4_seq_q;
  logic [15:0]         t4_holdoff_q;
  logic [1:0]          t5_seq_q;
  logic [15:0]         t5_holdoff_q;
  logic [1:0]          t6_seq_q;
  logic [15:0]         t6_holdoff_q;

  always_ff @(posedge clk_core or negedge top_rst_core_n) begin
    if (!top_rst_core_n) begin
      t3_a_en_q    <= TOP_RESET_A_EN;
      t3_b_en_q    <= TOP_RESET_B_EN;
      t3_seq_q     <= TOP_RESET_SEQ;
      t3_holdoff_q <= TOP_RESET_HOLDOFF;
      t4_a_en_q    <= TOP_RESET_A_EN;
      t4_b_en_q    <= TOP_RESET_B_EN;
      t4_seq_q     <= TOP_RESET_SEQ;
      t4_holdoff_q <= TOP_RESET_HOLDOFF;
      t5_seq_q     <= TOP_RESET_SEQ;
      t5_holdoff_q <= TOP_RESET_HOLDOFF;
      t6_seq_q     <= TOP_RESET_SEQ;
      t6_holdoff_q <= TOP_RESET_HOLDOFF;
    end else begin
      t3_a_en_q    <= cfg_a_en;
      t3_b_en_q    <= cfg_b_en;
      t3_seq_q     <= cfg_seq;
      t3_holdoff_q <= cfg_holdoff;
      t4_a_en_q    <= t3_a_en_q;
      t4_b_en_q    <= t3_b_en_q;
      t4_seq_q     <= t3_seq_q;
      t4_holdoff_q <= t3_holdoff_q;
      t5_seq_q     <= t4_seq_q;
      t5_holdoff_q <= t4_holdoff_q;
      t6_seq_q     <= t5_seq_q;
      t6_holdoff_q <= t5_holdoff_q;
    end
  end

  // T3 AND T4 DESKEW
  logic [CHANNELS-1:0][2*SLOTS-1:0]                edge_valid;
  logic [CHANNELS-1:0][2*SLOTS-1:0][POS_BITS-1:0]  edge_pos;
  logic [CHANNELS-1:0][2*SLOTS-1:0][KIND_BITS-1:0] edge_kind;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_deskew
    tqa_deskew u_deskew (
      .clk_core   (clk_core),
      .rst_core_n (top_rst_core_n),
      .test_mode  (test_mode),
      .deskew     (cfg_deskew[c]),
      .qual_valid (qual_valid[c]),
      .qual_pos   (qual_pos[c]),
      .qual_kind  (qual_kind[c]),
      .edge_valid (edge_valid[c]),
      .edge_pos   (edge_pos[c]),
      .edge_kind  (edge_kind[c])
    );
  end

  // T5 AND T6 EARLIEST EDGES
  logic [CHANNELS-1:0]               cut_all;
  logic [CHANNELS-1:0]               cut_before;
  logic [CHANNELS-1:0][POS_BITS-1:0] cut_pos;
  logic                 a_valid;
  logic [POS_BITS-1:0]  a_pos;
  logic [1:0]           a_chan;
  logic [KIND_BITS-1:0] a_kind;
  logic                 after_valid;
  logic [POS_BITS-1:0]  after_pos;
  logic [1:0]           after_chan;
  logic [KIND_BITS-1:0] after_kind;
  logic                 first_valid;
  logic [POS_BITS-1:0]  first_pos;
  logic [1:0]           first_chan;
  logic [KIND_BITS-1:0] first_kind;

  tqa_earliest u_earliest (
    .clk_core    (clk_core),
    .rst_core_n  (top_rst_core_n),
    .test_mode   (test_mode),
    .a_enable    (t4_a_en_q),
    .b_enable    (t4_b_en_q),
    .cut_all     (cut_all),
    .cut_before  (cut_before),
    .cut_pos     (cut_pos),
    .edge_valid  (edge_valid),
    .edge_pos    (edge_pos),
    .edge_kind   (edge_kind),
    .a_valid     (a_valid),
    .a_pos       (a_pos),
    .a_chan      (a_chan),
    .a_kind      (a_kind),
    .after_valid (after_valid),
    .after_pos   (after_pos),
    .after_chan  (after_chan),
    .after_kind  (after_kind),
    .first_valid (first_valid),
    .first_pos   (first_pos),
    .first_chan  (first_chan),
    .first_kind  (first_kind)
  );

  // WORD NUMBER
  // The counter holds the number of the word leaving T6. It leaves reset on
  // the same edge as the sample ports, and the word taken there at edge n is
  // in T6 after edge n + 18, so the count starts 19 below zero.
  localparam logic [WORD_NUM_BITS-1:0] WORD_COUNT_RESET = WORD_NUM_BITS'(-19);

  logic [WORD_NUM_BITS-1:0] word_count_q;

  always_ff @(posedge clk_core or negedge top_rst_core_n) begin
    if (!top_rst_core_n) begin
      word_count_q <= WORD_COUNT_RESET;
    end else begin
      word_count_q <= word_count_q + 1'b1;
    end
  end

  // T7 SEQUENCER
  logic                     seq_valid;
  logic [WORD_NUM_BITS-1:0] seq_word;
  logic [POS_BITS-1:0]      seq_pos;
  logic [1:0]               seq_chan;
  logic [KIND_BITS-1:0]     seq_kind;
  logic                     seq_completed;
  logic [1:0]               seq_a_chan;
  logic [POS_BITS-1:0]      seq_a_pos;
  logic [11:0]              seq_a_age;

  tqa_sequencer u_sequencer (
    .clk_core    (clk_core),
    .rst_core_n  (top_rst_core_n),
    .cfg_seq     (t6_seq_q),
    .cfg_holdoff (t6_holdoff_q),
    .word        (word_count_q),
    .a_valid     (a_valid),
    .a_pos       (a_pos),
    .a_chan      (a_chan),
    .a_kind      (a_kind),
    .after_valid (after_valid),
    .after_pos   (after_pos),
    .after_chan  (after_chan),
    .after_kind  (after_kind),
    .first_valid (first_valid),
    .first_pos   (first_pos),
    .first_chan  (first_chan),
    .first_kind  (first_kind),
    .cut_all     (cut_all),
    .cut_before  (cut_before),
    .cut_pos     (cut_pos),
    .trig_valid  (seq_valid),
    .trig_word   (seq_word),
    .trig_pos    (seq_pos),
    .trig_chan   (seq_chan),
    .trig_kind   (seq_kind),
    .trig_seq    (seq_completed),
    .trig_a_chan (seq_a_chan),
    .trig_a_pos  (seq_a_pos),
    .trig_a_age  (seq_a_age)
  );

  // T8 TRIGGER OUTPUT AND LOG WORD
  logic                  log_valid;
  logic [EVENT_BITS-1:0] log_data;
  logic                  log_full;

  tqa_trigger_out u_trigger_out (
    .clk_core   (clk_core),
    .rst_core_n (top_rst_core_n),
    .test_mode  (test_mode),
    .in_valid   (seq_valid),
    .in_word    (seq_word),
    .in_pos     (seq_pos),
    .in_chan    (seq_chan),
    .in_kind    (seq_kind),
    .in_seq     (seq_completed),
    .in_a_chan  (seq_a_chan),
    .in_a_pos   (seq_a_pos),
    .in_a_age   (seq_a_age),
    .trig_valid (trig_valid),
    .trig_pos   (trig_pos),
    .trig_chan  (trig_chan),
    .log_valid  (log_valid),
    .log_data   (log_data),
    .log_full   (log_full),
    .log_lost   (log_lost)
  );

  // TRIGGER LOG
  logic [SOURCES-1:0]                 src_valid;
  logic [SOURCES-1:0][EVENT_BITS-1:0] src_data;
  logic [SOURCES-1:0]                 src_ready;

  tqa_event_ring u_log (
    .clk_core   (clk_core),
    .rst_core_n (top_rst_core_n),
    .wr_valid   (log_valid),
    .wr_data    (log_data),
    .wr_full    (log_full),
    .clk_ro     (clk_ro),
    .rst_ro_n   (top_rst_ro_n),
    .rd_valid   (src_valid[SOURCE_LOG]),
    .rd_data    (src_data[SOURCE_LOG]),
    .rd_ready   (src_ready[SOURCE_LOG])
  );

  // EVENT STREAM SKID BUFFERS
  for (genvar c = 0; c < CHANNELS; c++) begin : g_evt
    tqa_skid #(.WIDTH(EVENT_BITS)) u_skid (
      .clk       (clk_ro),
      .rst_n     (top_rst_ro_n),
      .in_valid  (evt_valid[c]),
      .in_ready  (evt_ready[c]),
      .in_data   (evt_data[c]),
      .out_valid (src_valid[c]),
      .out_ready (src_ready[c]),
      .out_data  (src_data[c])
    );
  end

  // READOUT ARBITER AND PORT
  logic                   arb_valid;
  logic [EVENT_BITS-1:0]  arb_data;
  logic [SOURCE_BITS-1:0] arb_src;
  logic                   arb_ready;

  tqa_ro_arbiter u_arbiter (
    .clk_ro    (clk_ro),
    .rst_ro_n  (top_rst_ro_n),
    .src_valid (src_valid),
    .src_data  (src_data),
    .src_ready (src_ready),
    .out_valid (arb_valid),
    .out_data  (arb_data),
    .out_src   (arb_src),
    .out_ready (arb_ready)
  );

  // The port skid takes ro_ready into flops only, so the 5 ns input budget
  // never reaches the arbiter or the ring read logic.
  tqa_skid #(.WIDTH(SOURCE_BITS + EVENT_BITS)) u_ro_port (
    .clk       (clk_ro),
    .rst_n     (top_rst_ro_n),
    .in_valid  (arb_valid),
    .in_ready  (arb_ready),
    .in_data   ({arb_src, arb_data}),
    .out_valid (ro_valid),
    .out_ready (ro_ready),
    .out_data  ({ro_src, ro_data})
  );

endmodule
