// Channel partition: detection, placement, qualification and the event ring of one channel.
module tqa_channel
  import tqa_pkg::*;
(
  input  logic                         clk_core,
  input  logic                         clk_ro,
  input  logic                         clk_ring,
  input  logic                         rst_core_n,
  input  logic                         rst_ro_n,
  input  logic                         rst_ring_n,
  input  logic [1:0]                   chan_id,

  input  logic [SAMPLE_WORD_BITS-1:0]  smp_data,
  input  logic                         smp_valid,

  output logic [SLOTS-1:0]             qual_valid,
  output logic [POS_BITS*SLOTS-1:0]    qual_pos,
  output logic [KIND_BITS*SLOTS-1:0]   qual_kind,
  output logic                         qual_overflow,

  output logic [EVENT_BITS-1:0]        evt_data,
  output logic                         evt_valid,
  input  logic                         evt_ready,

  input  logic [7:0]                   ring_in,
  input  logic                         ring_in_sync,
  output logic [7:0]                   ring_out,
  output logic                         ring_out_sync,

  input  logic                         test_mode,
  input  logic                         scan_en,
  input  logic [2:0]                   scan_in,
  output logic [2:0]                   scan_out
);

  // RESET BYPASS
  logic rst_core_use_n;
  logic rst_ro_use_n;
  /* verilator lint_off SYNCASYNCNET */
  logic rst_ring_use_n;                        // also sampled as data by the commit handshake
  /* verilator lint_on SYNCASYNCNET */

  assign rst_core_use_n = rst_core_n | test_mode;
  assign rst_ro_use_n = rst_ro_n | test_mode;
  assign rst_ring_use_n = rst_ring_n | test_mode;

  // SCAN

  // The chains are stitched by the flow, which replaces this tie-off.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] scan_unused;
  assign scan_unused = {scan_en, scan_in};
  /* verilator lint_on UNUSEDSIGNAL */
  assign scan_out = '0;

  // WORD NUMBER

  // The counter holds the number of the word entering C13. Its reset is
  // released together with the sample port's, and the word that port takes
  // at edge n enters C13 after edge n + 13, so the count starts at -14.
  localparam logic [WORD_NUM_BITS-1:0] WORD_COUNT_RESET = WORD_NUM_BITS'(-14);

  logic [WORD_NUM_BITS-1:0] word_count_q;
  logic [AGE_WORD_BITS-1:0] word_count_c11;
  logic [AGE_WORD_BITS-1:0] word_count_c12;

  always_ff @(posedge clk_core or negedge rst_core_use_n) begin
    if (!rst_core_use_n) begin
      word_count_q <= WORD_COUNT_RESET;
    end else begin
      word_count_q <= word_count_q + 1'b1;
    end
  end

  assign word_count_c11 = word_count_q[AGE_WORD_BITS-1:0] + AGE_WORD_BITS'(2);
  assign word_count_c12 = word_count_q[AGE_WORD_BITS-1:0] + AGE_WORD_BITS'(1);

  // REGISTERS
  logic                        cfg_changed;
  logic [5:0]                  cfg_mode;
  logic [SAMPLE_BITS-1:0]      cfg_level_lo;
  logic [SAMPLE_BITS-1:0]      cfg_level_hi;
  logic [SAMPLE_BITS-1:0]      cfg_hyst;
  logic [DURATION_BITS-1:0]    cfg_limit_min;
  logic [DURATION_BITS-1:0]    cfg_limit_max;
  logic [TIMEOUT_BITS-1:0]     cfg_timeout;
  logic                        sticky_clear;
  logic                        status_overflow;
  logic                        status_lost;
  logic [QUAL_COUNT_BITS-1:0]  qual_count;
  logic [LOST_COUNT_BITS-1:0]  lost_count;

  tqa_chan_regs u_regs (
    .clk_ring        (clk_ring),
    .rst_ring_n      (rst_ring_use_n),
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_use_n),
    .chan_id         (chan_id),
    .ring_in         (ring_in),
    .ring_in_sync    (ring_in_sync),
    .ring_out        (ring_out),
    .ring_out_sync   (ring_out_sync),
    .cfg_changed     (cfg_changed),
    .cfg_mode        (cfg_mode),
    .cfg_level_lo    (cfg_level_lo),
    .cfg_level_hi    (cfg_level_hi),
    .cfg_hyst        (cfg_hyst),
    .cfg_limit_min   (cfg_limit_min),
    .cfg_limit_max   (cfg_limit_max),
    .cfg_timeout     (cfg_timeout),
    .sticky_clear    (sticky_clear),
    .status_overflow (status_overflow),
    .status_lost     (status_lost),
    .qual_count      (qual_count),
    .lost_count      (lost_count),
    .test_mode       (test_mode)
  );

  // SETTING PER WORD

  // Stage 0 is the setting captured with the word at C2, stage 8 enters C11
  // and stage 10 enters C13.
  localparam int SETTING_BITS = 6 + 2 * DURATION_BITS + TIMEOUT_BITS;
  localparam int SETTING_DEPTH = 11;
  localparam int STAGE_C2 = 0;
  localparam int STAGE_C10 = 8;
  localparam int STAGE_C11 = 9;
  localparam int STAGE_C12 = 10;
  localparam logic [SETTING_BITS-1:0] SETTING_RESET =
    {CH_RESET_TIMEOUT, CH_RESET_LIMIT_MAX, CH_RESET_LIMIT_MIN, CH_RESET_MODE};

  logic [SETTING_DEPTH-1:0][SETTING_BITS-1:0] setting;

  tqa_cfg_pipe #(
    .WIDTH       (SETTING_BITS),
    .DEPTH       (SETTING_DEPTH),
    .RESET_VALUE (SETTING_RESET)
  ) u_setting (
    .clk        (clk_core),
    .rst_n      (rst_core_use_n),
    .test_mode  (test_mode),
    .in_changed (cfg_changed),
    .in_data    ({cfg_timeout, cfg_limit_max, cfg_limit_min, cfg_mode}),
    .stage_data (setting)
  );

  logic [SETTING_BITS-1:0] setting_c2;
  logic [SETTING_BITS-1:0] setting_c10;
  logic [SETTING_BITS-1:0] setting_c11;
  logic [SETTING_BITS-1:0] setting_c12;

  assign setting_c2 = setting[STAGE_C2];
  assign setting_c10 = setting[STAGE_C10];
  assign setting_c11 = setting[STAGE_C11];
  assign setting_c12 = setting[STAGE_C12];

  // C1 INPUT
  logic                                 c1_valid;
  logic [SAMPLES-1:0][SAMPLE_BITS-1:0]  c1_samples;
  logic [SAMPLE_BITS-1:0]               c1_prev;

  tqa_chan_input u_input (
    .clk         (clk_core),
    .rst_n       (rst_core_use_n),
    .test_mode   (test_mode),
    .smp_data    (smp_data),
    .smp_valid   (smp_valid),
    .out_valid   (c1_valid),
    .out_samples (c1_samples),
    .out_prev    (c1_prev)
  );

  // C2 AND C3 DETECTION
  logic                                 c3_valid;
  logic [CANDIDATES-1:0]                c3_cand;
  logic [CANDIDATES-1:0]                c3_rising;
  logic [SAMPLES-1:0][SAMPLE_BITS-1:0]  c3_samples;
  logic [SAMPLE_BITS-1:0]               c3_prev;
  logic [LEVELS-1:0][SAMPLE_BITS-1:0]   c3_rise;
  logic [LEVELS-1:0][SAMPLE_BITS-1:0]   c3_fall;
  logic                                 c3_priming;
  logic [LEVELS-1:0]                    c3_end_side;
  logic                                 c3_width_any;
  logic [2:0]                           c3_width_first;
  logic [2:0]                           c3_width_last;

  tqa_detector u_detector (
    .clk             (clk_core),
    .rst_n           (rst_core_use_n),
    .test_mode       (test_mode),
    .cfg_level_lo    (cfg_level_lo),
    .cfg_level_hi    (cfg_level_hi),
    .cfg_hyst        (cfg_hyst),
    .cfg_mode        (cfg_mode),
    .cfg_width_upper (setting_c2[MODE_WIDTH_LEVEL_BIT]),
    .in_valid        (c1_valid),
    .in_samples      (c1_samples),
    .in_prev         (c1_prev),
    .out_valid       (c3_valid),
    .out_cand        (c3_cand),
    .out_rising      (c3_rising),
    .out_samples     (c3_samples),
    .out_prev        (c3_prev),
    .out_rise        (c3_rise),
    .out_fall        (c3_fall),
    .out_priming     (c3_priming),
    .out_end_side    (c3_end_side),
    .out_width_any   (c3_width_any),
    .out_width_first (c3_width_first),
    .out_width_last  (c3_width_last)
  );

  // C4 AND C5 COMPACTION
  logic [SLOTS-1:0]                    c5_valid;
  logic [SLOTS-1:0][2:0]               c5_sample;
  logic [SLOTS-1:0]                    c5_upper;
  logic [SLOTS-1:0]                    c5_rising;
  logic [SLOTS-1:0][SAMPLE_BITS-1:0]   c5_num;
  logic [SLOTS-1:0][SAMPLE_BITS-1:0]   c5_den;
  logic                                c5_overflow;

  tqa_compactor u_compactor (
    .clk           (clk_core),
    .rst_n         (rst_core_use_n),
    .test_mode     (test_mode),
    .in_valid      (c3_valid),
    .in_cand       (c3_cand),
    .in_rising     (c3_rising),
    .in_samples    (c3_samples),
    .in_prev       (c3_prev),
    .in_rise       (c3_rise),
    .in_fall       (c3_fall),
    .slot_valid    (c5_valid),
    .slot_sample   (c5_sample),
    .slot_upper    (c5_upper),
    .slot_rising   (c5_rising),
    .slot_num      (c5_num),
    .slot_den      (c5_den),
    .word_overflow (c5_overflow)
  );

  // WORD FLAGS ALONGSIDE
  logic                   c10_priming;
  logic [LEVELS-1:0]      c10_end_side;
  logic                   c10_overflow;
  logic                   c11_width_any;
  logic [2:0]             c11_width_first;
  logic [2:0]             c11_width_last;

  tqa_delay #(
    .WIDTH (1 + LEVELS),
    .DEPTH (7)
  ) u_side_delay (
    .clk      (clk_core),
    .rst_n    (rst_core_use_n),
    .in_data  ({c3_priming, c3_end_side}),
    .out_data ({c10_priming, c10_end_side})
  );

  tqa_delay #(
    .WIDTH (7),
    .DEPTH (8)
  ) u_width_delay (
    .clk      (clk_core),
    .rst_n    (rst_core_use_n),
    .in_data  ({c3_width_any, c3_width_first, c3_width_last}),
    .out_data ({c11_width_any, c11_width_first, c11_width_last})
  );

  tqa_delay #(
    .WIDTH (1),
    .DEPTH (5)
  ) u_overflow_delay (
    .clk      (clk_core),
    .rst_n    (rst_core_use_n),
    .in_data  (c5_overflow),
    .out_data (c10_overflow)
  );

  // C6 TO C8 DIVISION
  logic [SLOTS-1:0]                 c8_valid;
  logic [SLOTS-1:0][POS_BITS-1:0]   c8_pos;
  logic [SLOTS-1:0]                 c8_upper;
  logic [SLOTS-1:0]                 c8_rising;

  for (genvar s = 0; s < SLOTS; s++) begin : g_div
    tqa_interp_div u_div (
      .clk        (clk_core),
      .rst_n      (rst_core_use_n),
      .test_mode  (test_mode),
      .in_valid   (c5_valid[s]),
      .in_sample  (c5_sample[s]),
      .in_upper   (c5_upper[s]),
      .in_rising  (c5_rising[s]),
      .in_num     (c5_num[s]),
      .in_den     (c5_den[s]),
      .out_valid  (c8_valid[s]),
      .out_pos    (c8_pos[s]),
      .out_upper  (c8_upper[s]),
      .out_rising (c8_rising[s])
    );
  end

  // C9 AND C10 SORT
  logic [SLOTS-1:0]                 c10_valid;
  logic [SLOTS-1:0][POS_BITS-1:0]   c10_pos;
  logic [SLOTS-1:0]                 c10_upper;
  logic [SLOTS-1:0]                 c10_rising;

  tqa_sorter u_sorter (
    .clk        (clk_core),
    .rst_n      (rst_core_use_n),
    .test_mode  (test_mode),
    .in_valid   (c8_valid),
    .in_pos     (c8_pos),
    .in_upper   (c8_upper),
    .in_rising  (c8_rising),
    .out_valid  (c10_valid),
    .out_pos    (c10_pos),
    .out_upper  (c10_upper),
    .out_rising (c10_rising)
  );

  // C11 QUALIFIER LOOP
  logic [SLOTS-1:0]                     c11_valid;
  logic [SLOTS-1:0][POS_BITS-1:0]       c11_pos;
  logic [SLOTS-1:0]                     c11_upper;
  logic [SLOTS-1:0]                     c11_rising;
  logic [SLOTS-1:0]                     c11_edge_hit;
  logic [SLOTS-1:0]                     c11_measure_hit;
  logic [SLOTS-1:0][AGE_WORD_BITS-1:0]  c11_start_word;
  logic [SLOTS-1:0][POS_BITS-1:0]       c11_start_pos;
  logic [SLOTS-1:0]                     c11_start_stale;
  logic                                 c11_priming;
  logic                                 c11_overflow;
  logic                                 c11_width_side;

  tqa_qualifier u_qualifier (
    .clk             (clk_core),
    .rst_n           (rst_core_use_n),
    .test_mode       (test_mode),
    .word_number     (word_count_c11),
    .cfg_mode        (setting_c10[MODE_BITS-1:0]),
    .cfg_pos_en      (setting_c10[MODE_POS_EN_BIT]),
    .cfg_neg_en      (setting_c10[MODE_NEG_EN_BIT]),
    .cfg_width_upper (setting_c10[MODE_WIDTH_LEVEL_BIT]),
    .in_valid        (c10_valid),
    .in_pos          (c10_pos),
    .in_upper        (c10_upper),
    .in_rising       (c10_rising),
    .in_priming      (c10_priming),
    .in_overflow     (c10_overflow),
    .in_end_side     (c10_end_side),
    .out_valid       (c11_valid),
    .out_pos         (c11_pos),
    .out_upper       (c11_upper),
    .out_rising      (c11_rising),
    .out_edge_hit    (c11_edge_hit),
    .out_measure_hit (c11_measure_hit),
    .out_start_word  (c11_start_word),
    .out_start_pos   (c11_start_pos),
    .out_start_stale (c11_start_stale),
    .out_priming     (c11_priming),
    .out_overflow    (c11_overflow),
    .out_width_side  (c11_width_side)
  );

  // C12 AND C13 MEASUREMENT
  logic [DURATION_BITS-1:0]             c12_limit_min;
  logic [DURATION_BITS-1:0]             c12_limit_max;
  logic [TIMEOUT_BITS-1:0]              c12_timeout;
  logic [SLOTS-1:0]                     slot_qualified;
  logic [SLOTS-1:0][POS_BITS-1:0]       slot_pos;
  logic [SLOTS-1:0][KIND_BITS-1:0]      slot_kind;
  logic [SLOTS-1:0][DURATION_BITS-1:0]  slot_value;
  logic                                 c12_overflow;

  assign c12_limit_min = setting_c12[6 +: DURATION_BITS];
  assign c12_limit_max = setting_c12[6 + DURATION_BITS +: DURATION_BITS];
  assign c12_timeout = setting_c12[6 + 2 * DURATION_BITS +: TIMEOUT_BITS];

  tqa_measure u_measure (
    .clk             (clk_core),
    .rst_n           (rst_core_use_n),
    .test_mode       (test_mode),
    .word_number     (word_count_c12),
    .cfg_mode        (setting_c12[MODE_BITS-1:0]),
    .cfg_limit_min   (c12_limit_min),
    .cfg_limit_max   (c12_limit_max),
    .in_valid        (c11_valid),
    .in_pos          (c11_pos),
    .in_upper        (c11_upper),
    .in_rising       (c11_rising),
    .in_edge_hit     (c11_edge_hit),
    .in_measure_hit  (c11_measure_hit),
    .in_start_word   (c11_start_word),
    .in_start_pos    (c11_start_pos),
    .in_start_stale  (c11_start_stale),
    .in_overflow     (c11_overflow),
    .slot_qualified  (slot_qualified),
    .slot_pos        (slot_pos),
    .slot_kind       (slot_kind),
    .slot_value      (slot_value),
    .word_overflow   (c12_overflow)
  );

  // C12 AND C13 TIMEOUT
  logic                       timeout_fire;
  logic [POS_BITS-1:0]        timeout_pos;
  logic [KIND_BITS-1:0]       timeout_kind;
  logic [DURATION_BITS-1:0]   timeout_value;

  tqa_timeout u_timeout (
    .clk             (clk_core),
    .rst_n           (rst_core_use_n),
    .in_width_upper  (setting_c11[MODE_WIDTH_LEVEL_BIT]),
    .in_valid        (c11_valid),
    .in_pos          (c11_pos),
    .in_upper        (c11_upper),
    .in_priming      (c11_priming),
    .in_overflow     (c11_overflow),
    .in_width_side   (c11_width_side),
    .in_width_any    (c11_width_any),
    .in_width_first  (c11_width_first),
    .in_width_last   (c11_width_last),
    .cfg_mode        (setting_c12[MODE_BITS-1:0]),
    .cfg_pos_en      (setting_c12[MODE_POS_EN_BIT]),
    .cfg_neg_en      (setting_c12[MODE_NEG_EN_BIT]),
    .cfg_width_upper (setting_c12[MODE_WIDTH_LEVEL_BIT]),
    .cfg_timeout     (c12_timeout),
    .fire            (timeout_fire),
    .fire_pos        (timeout_pos),
    .fire_kind       (timeout_kind),
    .fire_value      (timeout_value)
  );

  // C13 QUAL OUTPUTS AND EVENT WORD
  logic                    wr_valid;
  logic [EVENT_BITS-1:0]   wr_data;
  logic                    wr_full;

  tqa_event_former u_former (
    .clk             (clk_core),
    .rst_n           (rst_core_use_n),
    .test_mode       (test_mode),
    .word_number     (word_count_q),
    .cfg_mode        (setting_c12[MODE_BITS-1:0]),
    .slot_qualified  (slot_qualified),
    .slot_pos        (slot_pos),
    .slot_kind       (slot_kind),
    .slot_value      (slot_value),
    .word_overflow   (c12_overflow),
    .timeout_fire    (timeout_fire),
    .timeout_pos     (timeout_pos),
    .timeout_kind    (timeout_kind),
    .timeout_value   (timeout_value),
    .qual_valid      (qual_valid),
    .qual_pos        (qual_pos),
    .qual_kind       (qual_kind),
    .qual_overflow   (qual_overflow),
    .wr_valid        (wr_valid),
    .wr_data         (wr_data),
    .wr_full         (wr_full),
    .sticky_clear    (sticky_clear),
    .status_overflow (status_overflow),
    .status_lost     (status_lost),
    .qual_count      (qual_count),
    .lost_count      (lost_count)
  );

  // EVENT RING
  logic                    rd_valid;
  logic [EVENT_BITS-1:0]   rd_data;
  logic                    rd_ready;

  tqa_event_ring u_ring (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_use_n),
    .wr_valid   (wr_valid),
    .wr_data    (wr_data),
    .wr_full    (wr_full),
    .clk_ro     (clk_ro),
    .rst_ro_n   (rst_ro_use_n),
    .rd_valid   (rd_valid),
    .rd_data    (rd_data),
    .rd_ready   (rd_ready)
  );

  tqa_skid #(
    .WIDTH (EVENT_BITS)
  ) u_evt_skid (
    .clk       (clk_ro),
    .rst_n     (rst_ro_use_n),
    .in_valid  (rd_valid),
    .in_ready  (rd_ready),
    .in_data   (rd_data),
    .out_valid (evt_valid),
    .out_ready (evt_ready),
    .out_data  (evt_data)
  );

endmodule
