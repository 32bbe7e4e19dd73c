// Counts words since the last width-level crossing and raises the timeout event.
module tqa_timeout
  import tqa_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  input  logic                             in_width_upper,   // setting of the word entering C12
  input  logic [SLOTS-1:0]                 in_valid,
  input  logic [SLOTS-1:0][POS_BITS-1:0]   in_pos,
  input  logic [SLOTS-1:0]                 in_upper,
  input  logic                             in_priming,
  input  logic                             in_overflow,
  input  logic                             in_width_side,
  input  logic                             in_width_any,
  input  logic [2:0]                       in_width_first,
  input  logic [2:0]                       in_width_last,

  input  logic [MODE_BITS-1:0]             cfg_mode,         // setting of the word entering C13
  input  logic                             cfg_pos_en,
  input  logic                             cfg_neg_en,
  input  logic                             cfg_width_upper,
  input  logic [TIMEOUT_BITS-1:0]          cfg_timeout,

  output logic                             fire,
  output logic [POS_BITS-1:0]              fire_pos,
  output logic [KIND_BITS-1:0]             fire_kind,
  output logic [DURATION_BITS-1:0]         fire_value
);

  // C12 WIDTH CROSSINGS OF THE WORD
  logic                found;
  logic [POS_BITS-1:0] first_pos;
  logic [POS_BITS-1:0] last_pos;
  logic                cut_valid;
  logic [POS_BITS-1:0] cut_pos;
  logic                restart_valid;
  logic [POS_BITS-1:0] restart_pos;

  always_comb begin
    found = 1'b0;
    first_pos = '0;
    last_pos = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (in_valid[s] && in_upper[s] == in_width_upper) begin
        first_pos = in_pos[s];
      end
    end
    for (int s = 0; s < SLOTS; s++) begin
      if (in_valid[s] && in_upper[s] == in_width_upper) begin
        found = 1'b1;
        last_pos = in_pos[s];
      end
    end

    // Overflow words place the crossings by sample only, with no fraction
    if (in_priming) begin
      cut_valid = 1'b1;
      cut_pos = '0;
      restart_valid = 1'b1;
      restart_pos = '0;
    end else if (in_overflow) begin
      cut_valid = in_width_any;
      cut_pos = {in_width_first, {FRAC_BITS{1'b0}}};
      restart_valid = in_width_any;
      restart_pos = {in_width_last, {FRAC_BITS{1'b0}}};
    end else begin
      cut_valid = found;
      cut_pos = first_pos;
      restart_valid = found;
      restart_pos = last_pos;
    end
  end

  // C12 REGISTERS
  logic                c12_priming;
  logic                c12_cut_valid;
  logic [POS_BITS-1:0] c12_cut_pos;
  logic                c12_restart_valid;
  logic [POS_BITS-1:0] c12_restart_pos;
  logic                c12_width_side;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c12_priming <= 1'b0;
      c12_cut_valid <= 1'b0;
      c12_cut_pos <= '0;
      c12_restart_valid <= 1'b0;
      c12_restart_pos <= '0;
      c12_width_side <= 1'b0;
    end else begin
      c12_priming <= in_priming;
      c12_cut_valid <= cut_valid;
      c12_cut_pos <= cut_pos;
      c12_restart_valid <= restart_valid;
      c12_restart_pos <= restart_pos;
      c12_width_side <= in_width_side;
    end
  end

  // C13 COUNT
  logic                    armed_q;
  logic [TIMEOUT_BITS-1:0] count_q;                // words since the restart
  logic [POS_BITS-1:0]     restart_pos_q;
  logic [5:0]              restart_mode_q;         // MODE in force at the restart
  logic [5:0]              mode_now;
  logic [TIMEOUT_BITS-1:0] timeout_words;
  logic                    due;
  logic                    uncut;
  logic                    side_enabled;

  assign timeout_words = cfg_timeout == '0 ? TIMEOUT_BITS'(1) : cfg_timeout;
  // At least TIMEOUT words since the restart, so a commit that lowers TIMEOUT
  // below the words already counted gives its event in the first word under
  // the new setting. Under another MODE than the one in force at the restart
  // the timeout is never due: the priming word of the new MODE restarts it,
  // and a MODE that comes back before any valid word finds it still armed.
  assign mode_now = {cfg_width_upper, cfg_neg_en, cfg_pos_en, cfg_mode};
  assign due = armed_q & (mode_now == restart_mode_q) & (count_q >= timeout_words);

  // A crossing exactly at the timeout position still lets the timeout fire
  assign uncut = ~c12_priming & (~c12_cut_valid | (c12_cut_pos >= restart_pos_q));
  assign side_enabled = c12_width_side ? cfg_pos_en : cfg_neg_en;

  assign fire = due & uncut & side_enabled & (cfg_mode == MODE_TIMEOUT);
  assign fire_pos = restart_pos_q;
  assign fire_kind = {1'b1, c12_width_side, cfg_width_upper};

  always_comb begin
    if (timeout_words[TIMEOUT_BITS-1:DURATION_BITS-POS_BITS] != '0) begin
      fire_value = DURATION_MAX;
    end else begin
      fire_value = {timeout_words[DURATION_BITS-POS_BITS-1:0], {POS_BITS{1'b0}}};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed_q <= 1'b0;
      count_q <= '0;
      restart_pos_q <= '0;
      restart_mode_q <= '0;
    end else if (c12_restart_valid) begin
      armed_q <= 1'b1;
      count_q <= TIMEOUT_BITS'(1);
      restart_pos_q <= c12_restart_pos;
      restart_mode_q <= mode_now;
    end else begin
      // A saturated count stays at or above any TIMEOUT, so it stays armed
      if (due) begin
        armed_q <= 1'b0;
      end
      if (count_q != '1) begin
        count_q <= count_q + 1'b1;
      end
    end
  end

endmodule
