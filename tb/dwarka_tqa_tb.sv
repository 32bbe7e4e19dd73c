// Self-checking top-level testbench of Dwarka-TQA, driven by the generated cases in tests/cases.
`timescale 1ns/1ps

module dwarka_tqa_tb;

  // SIZES
  localparam int STIM_DEPTH = 16384;
  localparam int OP_DEPTH = 4096;
  localparam int TRIG_DEPTH = 8192;
  localparam int EVT_DEPTH = 32768;
  localparam int SEGMENTS = 256;
  localparam int SOURCES = 5;
  localparam int ZONES = 256;
  localparam int MAX_PRINTED = 25;
  localparam int SLOTS = 4;
  localparam int RESET_GRACE = 3;
  localparam int RING_DELAY = 6;
  localparam int LIVE_COMMITS = 8;
  localparam int PAR_DEPTH = 5 + 7 * LIVE_COMMITS;

  // OP CODES
  localparam int OP_END = 8'h00;
  localparam int OP_FRAME = 8'h01;
  localparam int OP_WAIT_CORE = 8'h02;
  localparam int OP_RESET = 8'h04;
  localparam int OP_RO_MODE = 8'h05;
  localparam int OP_RAW = 8'h06;
  localparam int OP_MARK = 8'h07;
  localparam int OP_FIGURE = 8'h08;
  localparam int OP_WAIT_RO_TRANSFER = 8'h09;

  localparam int DOMAIN_CORE = 1;
  localparam int DOMAIN_RO = 2;
  localparam int DOMAIN_RING = 4;

  // CLOCKS AND RESETS
  real core_period = 7.272;
  real ro_period = 10.0;
  real ring_period = 40.0;
  logic clk_core = 1'b0;
  logic clk_ro = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ro_n = 1'b0;
  logic rst_ring_n = 1'b0;

  // DUT PORTS
  logic [63:0] smp_data [4];
  logic [3:0] smp_valid;
  logic trig_valid;
  logic [7:0] trig_pos;
  logic [1:0] trig_chan;
  logic [63:0] ro_data;
  logic [2:0] ro_src;
  logic ro_valid;
  logic ro_ready = 1'b0;
  logic [7:0] ring_in = 8'h00;
  logic ring_in_sync = 1'b0;
  logic [7:0] ring_out;
  logic ring_out_sync;
  logic [2:0] scan_out;

  dwarka_tqa dut (
    .clk_core(clk_core),
    .clk_ro(clk_ro),
    .clk_ring(clk_ring),
    .rst_core_n(rst_core_n),
    .rst_ro_n(rst_ro_n),
    .rst_ring_n(rst_ring_n),
    .smp0_data(smp_data[0]),
    .smp0_valid(smp_valid[0]),
    .smp1_data(smp_data[1]),
    .smp1_valid(smp_valid[1]),
    .smp2_data(smp_data[2]),
    .smp2_valid(smp_valid[2]),
    .smp3_data(smp_data[3]),
    .smp3_valid(smp_valid[3]),
    .trig_valid(trig_valid),
    .trig_pos(trig_pos),
    .trig_chan(trig_chan),
    .ro_data(ro_data),
    .ro_src(ro_src),
    .ro_valid(ro_valid),
    .ro_ready(ro_ready),
    .ring_in(ring_in),
    .ring_in_sync(ring_in_sync),
    .ring_out(ring_out),
    .ring_out_sync(ring_out_sync),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(3'b000),
    .scan_out(scan_out)
  );

  // CASE FILES
  logic [279:0] stim_mem [STIM_DEPTH];
  logic [127:0] op_mem [OP_DEPTH];
  logic [63:0] trig_mem [TRIG_DEPTH];
  logic [127:0] evt_mem [EVT_DEPTH];
  logic [63:0] par_mem [PAR_DEPTH];
  string test_name;

  int segment_start [SEGMENTS];
  int segment_count;
  int trig_first [SEGMENTS];
  int trig_end [SEGMENTS];
  int trig_seen_n [TRIG_DEPTH];
  int evt_first [SOURCES][SEGMENTS];
  int evt_end [SOURCES][SEGMENTS];
  int alt_trig_first [LIVE_COMMITS];
  int alt_trig_end [LIVE_COMMITS];
  int alt_evt_first [LIVE_COMMITS];
  int alt_evt_end [LIVE_COMMITS];

  // RANDOM NUMBERS
  int unsigned random_state = 32'h2545F491;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic real random_fraction(real low, real high);
    return low + (high - low) * real'(next_random() % 10000) / 10000.0;
  endfunction

  // ERRORS
  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= MAX_PRINTED)
      $display("ERROR at %0t ns: %s", $realtime, text);
  endfunction

  // SETUP
  bit lossy;
  int live_commits;
  int alt_segment [LIVE_COMMITS];
  int alt_n_low [LIVE_COMMITS];
  int alt_n_high [LIVE_COMMITS];
  int alt_source [LIVE_COMMITS];
  int alt_word_low [LIVE_COMMITS];
  int alt_word_high [LIVE_COMMITS];
  int alt_count [LIVE_COMMITS];
  real watchdog_us;

  initial begin
    int seed;
    string path;
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("ERROR: no +test=NAME given");
      $display("BENCH FAIL");
      $finish;
    end
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 7.272;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h2545F491 ^ (seed * 32'h9E3779B9);
    foreach (test_name[i])
      random_state = random_state * 33 + test_name[i];
    if (random_state == 0)
      random_state = 1;
    repeat (4)
      void'(next_random());

    for (int i = 0; i < STIM_DEPTH; i++)
      stim_mem[i] = {16'h0000, 8'hFF, 256'h0};
    for (int i = 0; i < OP_DEPTH; i++)
      op_mem[i] = '0;
    for (int i = 0; i < TRIG_DEPTH; i++)
      trig_mem[i] = {4'hF, 60'h0};
    for (int i = 0; i < EVT_DEPTH; i++)
      evt_mem[i] = {4'hF, 124'h0};
    for (int i = 0; i < PAR_DEPTH; i++)
      par_mem[i] = '0;
    path = {"tests/cases/", test_name};
    $readmemh({path, ".stim"}, stim_mem);
    $readmemh({path, ".ring"}, op_mem);
    $readmemh({path, ".trig"}, trig_mem);
    $readmemh({path, ".evt"}, evt_mem);
    $readmemh({path, ".par"}, par_mem);
    if (par_mem[0] != 64'h7A0) begin
      $display("ERROR: tests/cases/%s.par is missing or not a case file", test_name);
      $display("BENCH FAIL");
      $finish;
    end
    index_cases();
    $display("INFO test %s seed %0d core period %0.3f ns, %0d segments", test_name, seed, core_period, segment_count);
  end

  task automatic index_cases();
    int line;
    int source;
    int segment;
    int live;
    segment_count = 0;
    for (line = 0; line < STIM_DEPTH; line++) begin
      if (stim_mem[line][279:264] == 16'h0) begin
        if (stim_mem[line][263:256] == 8'hFF)
          break;
        if (segment_count == SEGMENTS)
          $fatal(1, "case %s holds more than %0d segments", test_name, SEGMENTS);
        segment_start[segment_count] = line + 1;
        segment_count++;
      end
    end
    watchdog_us = real'(par_mem[1]);
    lossy = par_mem[2][0];
    live_commits = int'(par_mem[4]);
    if (live_commits > LIVE_COMMITS)
      $fatal(1, "case %s holds %0d live commits, more than %0d", test_name, live_commits, LIVE_COMMITS);
    for (int alt = 0; alt < LIVE_COMMITS; alt++) begin
      alt_segment[alt] = int'(par_mem[5 + 7 * alt]);
      alt_n_low[alt] = int'(par_mem[6 + 7 * alt]);
      alt_n_high[alt] = int'(par_mem[7 + 7 * alt]);
      alt_source[alt] = int'(par_mem[8 + 7 * alt]);
      alt_word_low[alt] = int'(par_mem[9 + 7 * alt]);
      alt_word_high[alt] = int'(par_mem[10 + 7 * alt]);
      alt_count[alt] = int'(par_mem[11 + 7 * alt]);
      alt_trig_first[alt] = -1;
      alt_trig_end[alt] = -1;
      alt_evt_first[alt] = -1;
      alt_evt_end[alt] = -1;
    end

    for (segment = 0; segment < SEGMENTS; segment++) begin
      trig_first[segment] = 0;
      trig_end[segment] = 0;
      for (source = 0; source < SOURCES; source++) begin
        evt_first[source][segment] = 0;
        evt_end[source][segment] = 0;
      end
    end
    for (line = 0; line < TRIG_DEPTH; line++) begin
      trig_seen_n[line] = -1;
      if (trig_mem[line][63:60] == 4'hF)
        break;
      segment = int'(trig_mem[line][59:52]);
      if (trig_mem[line][63:60] == 4'h1) begin
        if (trig_end[segment] == 0)
          trig_first[segment] = line;
        trig_end[segment] = line + 1;
      end else begin
        live = int'(trig_mem[line][7:0]);
        if (alt_trig_first[live] < 0)
          alt_trig_first[live] = line;
        alt_trig_end[live] = line + 1;
      end
    end
    for (line = 0; line < EVT_DEPTH; line++) begin
      if (evt_mem[line][127:124] == 4'hF)
        break;
      source = int'(evt_mem[line][123:120]);
      segment = int'(evt_mem[line][119:112]);
      if (evt_mem[line][127:124] == 4'h1) begin
        if (evt_end[source][segment] == 0)
          evt_first[source][segment] = line;
        evt_end[source][segment] = line + 1;
      end else begin
        live = int'(evt_mem[line][71:64]);
        if (alt_evt_first[live] < 0)
          alt_evt_first[live] = line;
        alt_evt_end[live] = line + 1;
      end
    end
  endtask

  // CLOCK GENERATION
  initial begin
    #0.001;
    #(random_fraction(0.0, 1.0) * core_period);
    forever begin
      #(core_period / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    #0.001;
    #(random_fraction(0.0, 1.0) * ro_period);
    forever begin
      #(ro_period / 2.0);
      clk_ro = ~clk_ro;
    end
  end

  initial begin
    #0.001;
    #(random_fraction(0.0, 1.0) * ring_period);
    forever begin
      #(ring_period / 2.0);
      clk_ring = ~clk_ring;
    end
  end

  // WATCHDOG
  initial begin
    #1;
    #((watchdog_us > 0.0 ? watchdog_us : 300.0) * 1000.0);
    fail($sformatf("watchdog: the run did not finish; the script is at ring op %0d, segment %0d edge %0d",
                   script_op, core_segment, core_n));
    $display("BENCH FAIL");
    $finish;
  end

  // CORE TIMELINE
  // core_n counts clk_core edges since the last core reset release; the word
  // driven for edge n comes from line n of that release's segment.
  int core_segment = -1;
  int core_n = 0;
  bit core_in_reset = 1'b1;
  int core_assert_n = 0;
  int stim_line = 0;
  int stim_left = 0;
  logic [279:0] stim_now;
  bit stim_done = 1'b1;
  bit mcps_counting = 1'b0;
  longint mcps_words = 0;

  always @(posedge clk_core) begin
    if (core_segment >= 0) begin
      core_n++;
      check_trigger();
      if (mcps_counting && smp_valid == 4'hF)
        mcps_words++;
    end
  end

  always @(negedge clk_core) begin
    if (core_segment < 0) begin
      for (int channel = 0; channel < 4; channel++)
        smp_data[channel] = {next_random(), next_random()};
      smp_valid = 4'(next_random());
    end else begin
      if (stim_left == 0 && !stim_done) begin
        stim_now = stim_mem[stim_line];
        if (stim_now[279:264] == 16'h0) begin
          stim_done = 1'b1;
        end else begin
          stim_left = int'(stim_now[279:264]);
          stim_line++;
        end
      end
      if (stim_done) begin
        for (int channel = 0; channel < 4; channel++)
          smp_data[channel] = {8{8'h00, 8'hFF}} >> (8 * (channel & 1));
        smp_valid = 4'h0;
      end else begin
        for (int channel = 0; channel < 4; channel++)
          smp_data[channel] = stim_now[64 * channel +: 64];
        smp_valid = stim_now[259:256];
        stim_left--;
      end
    end
  end

  // TRIGGER CHECK
  int trig_pointer [SEGMENTS];
  int triggers_seen = 0;
  int alt_seen_count [LIVE_COMMITS] = '{default: 0};
  int alt_seen_n [LIVE_COMMITS][256];
  int alt_seen_pos [LIVE_COMMITS][256];
  int alt_seen_chan [LIVE_COMMITS][256];

  initial
    for (int segment = 0; segment < SEGMENTS; segment++)
      trig_pointer[segment] = -1;

  function automatic void check_trigger();
    int segment;
    int pointer;
    int expected_n;
    segment = core_segment;
    if (trig_pointer[segment] < 0)
      trig_pointer[segment] = trig_first[segment];
    pointer = trig_pointer[segment];
    if (core_in_reset && core_n >= core_assert_n) begin
      if (core_n >= core_assert_n + RESET_GRACE && trig_valid === 1'b1)
        fail($sformatf("trig_valid while the core is in reset (segment %0d edge %0d)", segment, core_n));
      return;
    end
    for (int alt = 0; alt < live_commits; alt++)
      if (segment == alt_segment[alt] && core_n >= alt_n_low[alt] && core_n < alt_n_high[alt]) begin
        if (trig_valid === 1'b1 && alt_seen_count[alt] < 256) begin
          alt_seen_n[alt][alt_seen_count[alt]] = core_n;
          alt_seen_pos[alt][alt_seen_count[alt]] = int'(trig_pos);
          alt_seen_chan[alt][alt_seen_count[alt]] = int'(trig_chan);
          alt_seen_count[alt]++;
        end
        return;
      end
    expected_n = pointer < trig_end[segment] ? int'(trig_mem[pointer][43:20]) : -1;
    if (expected_n == core_n) begin
      if (trig_valid !== 1'b1)
        fail($sformatf("missing trigger at segment %0d edge %0d (pos %0d chan %0d)", segment, core_n,
                       trig_mem[pointer][19:12], trig_mem[pointer][11:10]));
      else if (trig_pos !== trig_mem[pointer][19:12] || trig_chan !== trig_mem[pointer][11:10])
        fail($sformatf("trigger at segment %0d edge %0d: pos %0d chan %0d, expected pos %0d chan %0d", segment,
                       core_n, trig_pos, trig_chan, trig_mem[pointer][19:12], trig_mem[pointer][11:10]));
      else begin
        trig_seen_n[pointer] = core_n;
        triggers_seen++;
      end
      trig_pointer[segment] = pointer + 1;
    end else if (trig_valid !== 1'b0 && !(core_segment >= 0 && core_n < 3)) begin
      fail($sformatf("unexpected trigger at segment %0d edge %0d: trig_valid %b pos %0d chan %0d", segment, core_n,
                     trig_valid, trig_pos, trig_chan));
    end
  endfunction

  // READOUT
  int ro_mode = 0;
  int ro_probability = 0;
  bit ro_in_reset = 1'b1;
  int ro_edges_since_assert = 0;
  int ro_edges_since_release = 0;
  bit ro_previous_valid = 1'b0;
  bit ro_previous_transfer = 1'b0;
  logic [63:0] ro_previous_data;
  logic [2:0] ro_previous_src;
  bit rr_check = 1'b0;
  int rr_previous = -1;
  int transfers = 0;
  int source_words [SOURCES];
  event ro_transfer;

  always @(negedge clk_ro) begin
    case (ro_mode)
      0: ro_ready = 1'b1;
      1: ro_ready = (next_random() % 256) < ro_probability;
      default: ro_ready = 1'b0;
    endcase
  end

  always @(posedge clk_ro) begin
    ro_edges_since_assert++;
    ro_edges_since_release++;
    if (ro_in_reset) begin
      if (ro_edges_since_assert >= RESET_GRACE && ro_valid === 1'b1)
        fail("ro_valid while the readout is in reset");
      ro_previous_valid = 1'b0;
    end else if (ro_edges_since_release <= 4) begin
      if (ro_valid === 1'b1 && ro_ready)
        fail($sformatf("readout transfer at edge %0d after rst_ro_n rose", ro_edges_since_release));
      ro_previous_valid = 1'b0;
    end else begin
      if (ro_previous_valid && !ro_previous_transfer) begin
        if (ro_valid !== 1'b1 || ro_data !== ro_previous_data || ro_src !== ro_previous_src)
          fail($sformatf("readout word changed before its transfer: src %0d %h became valid %b src %0d %h",
                         ro_previous_src, ro_previous_data, ro_valid, ro_src, ro_data));
      end
      ro_previous_valid = ro_valid === 1'b1;
      ro_previous_transfer = ro_valid === 1'b1 && ro_ready;
      ro_previous_data = ro_data;
      ro_previous_src = ro_src;
      if (ro_valid === 1'b1 && ro_ready) begin
        transfers++;
        if (rr_check && rr_previous >= 0 && int'(ro_src) != (rr_previous + 1) % SOURCES)
          fail($sformatf("round robin: source %0d followed source %0d while every ring had words", ro_src,
                         rr_previous));
        rr_previous = int'(ro_src);
        deliver(int'(ro_src), ro_data);
        ->ro_transfer;
      end
    end
  end

  // READOUT STREAM CHECK
  // Each source's words must come in the order of the model's stream. A word may
  // be missing only where the stream is lossy or a reset emptied the rings. Its
  // lost field counts what the ring could not take since the last written word,
  // and the other qualified slots of its own word.
  int source_index [SOURCES];
  int source_segment [SOURCES];
  bit source_relaxed [SOURCES];
  int zone_count = 0;
  int zone_segment [ZONES];
  int zone_low [ZONES];
  int zone_high [ZONES];
  int alt_evt_seen_count [LIVE_COMMITS] = '{default: 0};
  logic [63:0] alt_evt_seen [LIVE_COMMITS][256];
  int alt_evt_seen_source [LIVE_COMMITS][256];
  int latency_max = -1;
  int latency_count = 0;

  initial
    for (int source = 0; source < SOURCES; source++) begin
      source_index[source] = -1;
      source_segment[source] = 0;
      source_relaxed[source] = 1'b0;
      source_words[source] = 0;
    end

  function automatic bit exempt(int segment, int word);
    for (int zone = 0; zone < zone_count; zone++)
      if (zone_segment[zone] == segment && word >= zone_low[zone] && word <= zone_high[zone])
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void add_zone(int segment, int low, int high);
    if (zone_count < ZONES) begin
      zone_segment[zone_count] = segment;
      zone_low[zone_count] = low;
      zone_high[zone_count] = high;
      zone_count++;
    end
  endfunction

  function automatic logic [63:0] stream_key(int source, logic [63:0] data);
    return source == 4 ? {data[63:4], 4'h0} : {data[63:5], 5'h0};
  endfunction

  function automatic void skip(int source, int line, int segment, bit counted, inout int lost_sum);
    int word;
    word = int'(evt_mem[line][63:40]);
    if (!evt_mem[line][88] && !exempt(segment, word))
      fail($sformatf("source %0d: word %h (segment %0d) was never delivered", source, evt_mem[line][63:0], segment));
    if (counted)
      lost_sum += int'(evt_mem[line][111:104]);
  endfunction

  function automatic void deliver(int source, logic [63:0] data);
    logic [63:0] key;
    int lost;
    int lost_max;
    int word;
    int found;
    int found_segment;
    int line;
    int first;
    int lost_sum;
    bit relaxed;
    if (source >= SOURCES) begin
      fail($sformatf("ro_src %0d is no source", source));
      return;
    end
    source_words[source]++;
    key = stream_key(source, data);
    lost = source == 4 ? int'(data[3:0]) : int'(data[4:0]);
    lost_max = source == 4 ? 15 : 31;
    word = int'(data[63:40]);
    for (int alt = 0; alt < live_commits; alt++)
      if ((source == alt_source[alt] || source == 4) && core_segment == alt_segment[alt] && word >= alt_word_low[alt]
          && word <= alt_word_high[alt]) begin
        if (alt_evt_seen_count[alt] < 256) begin
          alt_evt_seen[alt][alt_evt_seen_count[alt]] = data;
          alt_evt_seen_source[alt][alt_evt_seen_count[alt]] = source;
        end
        alt_evt_seen_count[alt]++;
        return;
      end
    if (source_index[source] < 0)
      source_index[source] = evt_first[source][0];

    found = -1;
    found_segment = -1;
    for (int segment = source_segment[source]; segment <= core_segment && found < 0; segment++) begin
      first = segment == source_segment[source] ? source_index[source] : evt_first[source][segment];
      for (line = first; line < evt_end[source][segment]; line++) begin
        if (stream_key(source, evt_mem[line][63:0]) == key) begin
          found = line;
          found_segment = segment;
          break;
        end
        if (int'(evt_mem[line][63:40]) > word)
          break;
      end
    end
    if (found < 0) begin
      fail($sformatf("source %0d: word %h matches nothing the model expects (segment %0d, after line %0d)", source,
                     data, source_segment[source], source_index[source]));
      return;
    end

    lost_sum = 0;
    relaxed = source_relaxed[source] || found_segment != source_segment[source];
    for (int segment = source_segment[source]; segment <= found_segment; segment++) begin
      first = segment == source_segment[source] ? source_index[source] : evt_first[source][segment];
      for (line = first; line < (segment == found_segment ? found : evt_end[source][segment]); line++)
        skip(source, line, segment, segment == found_segment, lost_sum);
    end
    lost_sum += int'(evt_mem[found][103:96]);
    if (lost_sum > lost_max)
      lost_sum = lost_max;
    if (relaxed && lost > lost_sum)
      fail($sformatf("source %0d: word %h has lost %0d, expected at most %0d", source, data, lost, lost_sum));
    else if (!relaxed && lost != lost_sum)
      fail($sformatf("source %0d: word %h has lost %0d, expected %0d", source, data, lost, lost_sum));
    if (source == 4)
      measure_latency(found, found_segment, word);
    source_index[source] = found + 1;
    source_segment[source] = found_segment;
    source_relaxed[source] = 1'b0;
  endfunction

  // The trigger log's word field names the deskewed word of the trigger edge,
  // so the latency is taken from the DUT's own account of the edge.
  function automatic void measure_latency(int line, int segment, int word);
    int order;
    int trigger;
    int latency;
    if (live_commits > 0)
      return;
    order = line - evt_first[4][segment];
    trigger = trig_first[segment] + order;
    if (trigger >= trig_end[segment] || trig_end[segment] == 0 || trig_seen_n[trigger] < 0)
      return;
    latency = trig_seen_n[trigger] - (word + 5);
    latency_count++;
    if (latency > latency_max)
      latency_max = latency;
    if (latency > 22)
      fail($sformatf("trigger latency %0d core clocks", latency));
  endfunction

  function automatic int pending_words();
    int count;
    int first;
    count = 0;
    for (int source = 0; source < SOURCES; source++)
      for (int segment = source_segment[source]; segment < segment_count; segment++) begin
        first = segment == source_segment[source] && source_index[source] >= 0 ? source_index[source]
                : evt_first[source][segment];
        for (int line = first; line < evt_end[source][segment]; line++)
          if (!evt_mem[line][88] && !exempt(segment, int'(evt_mem[line][63:40])))
            count++;
      end
    return count;
  endfunction

  // REGISTER RING
  // Bytes wait in a queue and leave one per clk_ring cycle. What each byte must
  // look like at ring_out six edges later is kept per edge.
  typedef struct packed {
    logic sync;
    logic [7:0] data;
    logic [7:0] expect_data;
    logic [7:0] expect_mask;
    logic [15:0] capture;
    logic [15:0] op;
    logic last;
  } ring_byte_t;

  ring_byte_t ring_queue [$];
  ring_byte_t ring_expect [64];
  bit ring_expect_valid [64];
  int ring_edge = 0;
  bit ring_in_reset = 1'b1;
  int ring_edges_since_assert = 0;
  int ring_responses_pending = 0;
  int ring_capture [64];
  int ring_frame_edge = 0;

  initial
    for (int slot = 0; slot < 64; slot++)
      ring_expect_valid[slot] = 1'b0;

  always @(negedge clk_ring) begin
    ring_byte_t item;
    if (!ring_in_reset && ring_queue.size() > 0) begin
      item = ring_queue.pop_front();
      ring_in = item.data;
      ring_in_sync = item.sync;
      if (item.sync)
        ring_frame_edge = ring_edge + 1;
      ring_expect[(ring_edge + 1 + RING_DELAY) % 64] = item;
      ring_expect_valid[(ring_edge + 1 + RING_DELAY) % 64] = 1'b1;
    end else begin
      ring_in = 8'h00;
      ring_in_sync = 1'b0;
    end
  end

  always @(posedge clk_ring) begin
    int slot;
    ring_byte_t item;
    ring_edge++;
    ring_edges_since_assert++;
    slot = ring_edge % 64;
    if (ring_in_reset) begin
      if (ring_edges_since_assert >= RESET_GRACE && ring_out_sync === 1'b1)
        fail("ring_out_sync while the ring is in reset");
    end else if (ring_expect_valid[slot]) begin
      item = ring_expect[slot];
      ring_expect_valid[slot] = 1'b0;
      if (ring_out_sync !== item.sync || (ring_out & item.expect_mask) !== (item.expect_data & item.expect_mask))
        fail($sformatf("ring op %0d: byte %h sync %b came out as %h sync %b (expected %h mask %h)", item.op,
                       item.data, item.sync, ring_out, ring_out_sync, item.expect_data, item.expect_mask));
      if (item.capture != 16'hFFFF)
        ring_capture[item.capture % 64] = int'(ring_out);
      if (item.last)
        ring_responses_pending--;
    end else if (ring_out_sync === 1'b1) begin
      fail($sformatf("ring_out_sync with no frame sent six cycles before (edge %0d)", ring_edge));
    end
  end

  task automatic push_frame(int op_index, logic [127:0] op);
    ring_byte_t item;
    item = '0;
    item.op = 16'(op_index);
    item.capture = 16'hFFFF;
    item.expect_mask = 8'hFF;
    item.sync = 1'b1;
    item.data = op[119:112];
    item.expect_data = op[119:112];
    ring_queue.push_back(item);
    item.sync = 1'b0;
    item.data = op[111:104];
    item.expect_data = op[111:104];
    ring_queue.push_back(item);
    item.data = op[103:96];
    item.expect_data = op[95:88];
    item.expect_mask = op[87:80];
    item.capture = op[63:48];
    ring_queue.push_back(item);
    item.capture = 16'hFFFF;
    item.data = 8'h00;
    item.expect_data = op[79:72];
    item.expect_mask = op[71:64];
    item.last = 1'b1;
    ring_queue.push_back(item);
    ring_responses_pending++;
  endtask

  task automatic push_raw(int op_index, logic [127:0] op);
    ring_byte_t item;
    item = '0;
    item.op = 16'(op_index);
    item.capture = 16'hFFFF;
    item.expect_mask = 8'hFF;
    item.sync = op[112];
    item.data = op[103:96];
    item.expect_data = op[103:96];
    ring_queue.push_back(item);
  endtask

  task automatic ring_idle();
    while (ring_queue.size() > 0)
      @(posedge clk_ring);
  endtask

  task automatic ring_drain();
    ring_idle();
    while (ring_responses_pending > 0)
      @(posedge clk_ring);
  endtask

  // RESETS
  task automatic core_tick();
    @(posedge clk_core);
    #0.01;
  endtask

  task automatic release_core();
    rst_core_n = 1'b1;
    core_in_reset = 1'b0;
    core_segment++;
    core_n = 0;
    if (core_segment < segment_count) begin
      stim_line = segment_start[core_segment];
      stim_left = 0;
      stim_done = 1'b0;
    end else begin
      stim_done = 1'b1;
    end
  endtask

  task automatic assert_core();
    if (core_segment >= 0)
      add_zone(core_segment, core_n - 5 - 64, 32'h7FFFFFFF);
    rst_core_n = 1'b0;
    core_in_reset = 1'b1;
    core_assert_n = core_n + 1;
    for (int source = 0; source < SOURCES; source++)
      source_relaxed[source] = 1'b1;
  endtask

  int ro_zone_start;

  task automatic assert_ro();
    rst_ro_n = 1'b0;
    ro_in_reset = 1'b1;
    ro_edges_since_assert = 0;
    ro_zone_start = core_n - 5 - 64;
    for (int source = 0; source < SOURCES; source++)
      source_relaxed[source] = 1'b1;
  endtask

  task automatic release_ro();
    rst_ro_n = 1'b1;
    ro_in_reset = 1'b0;
    ro_edges_since_release = 0;
    add_zone(core_segment, ro_zone_start, core_n - 5 + 40);
  endtask

  // Frames still in the ring when it is reset are lost, and so is their check.
  task automatic assert_ring();
    rst_ring_n = 1'b0;
    ring_in_reset = 1'b1;
    ring_edges_since_assert = 0;
    for (int slot = 0; slot < 64; slot++)
      ring_expect_valid[slot] = 1'b0;
    ring_queue.delete();
    ring_responses_pending = 0;
  endtask

  // Frames queued behind a detached reset go out from the fifth edge after the release.
  task automatic release_ring();
    rst_ring_n = 1'b1;
    repeat (4)
      @(posedge clk_ring);
    ring_in_reset = 1'b0;
  endtask

  task automatic do_reset(int op_index, logic [127:0] op);
    int domains;
    int core_length;
    int ro_length;
    int ring_length;
    int assert_n;
    int delay;
    bit drain;
    bit detached;
    domains = int'(op[2:0]);
    drain = !op[3];
    detached = op[4];
    delay = int'(op[15:8]);
    core_length = int'(op[31:24]);
    ro_length = int'(op[39:32]);
    ring_length = int'(op[47:40]);
    assert_n = int'(op[63:48]);
    // The resets are low from time zero; each is held for at least its minimum length.
    if (op[104]) begin
      if (domains & DOMAIN_RING) begin
        #(random_fraction(16.5, 19.0) * ring_period);
        release_ring();
      end
      if (domains & DOMAIN_RO) begin
        #(random_fraction(0.5, 3.0) * ro_period);
        release_ro();
      end
      if (domains & DOMAIN_CORE) begin
        repeat (1 + next_random() % 4)
          @(posedge clk_core);
        #(random_fraction(0.1, 0.4) * core_period);
        release_core();
      end
      return;
    end
    if ((domains & DOMAIN_RING) && drain)
      ring_drain();
    if (domains & DOMAIN_CORE) begin
      repeat (delay)
        @(posedge clk_core);
      if (assert_n != 16'hFFFF && assert_n != 0) begin
        if (core_n > assert_n - 1)
          fail($sformatf("ring op %0d: core reset due at edge %0d, script reached it at edge %0d", op_index, assert_n,
                         core_n));
        while (core_n < assert_n - 1)
          core_tick();
        #(random_fraction(0.1, 0.4) * core_period - 0.01);
      end else begin
        @(posedge clk_core);
        #(random_fraction(0.1, 0.4) * core_period);
      end
    end else if (domains & DOMAIN_RO) begin
      repeat (1 + delay)
        @(posedge clk_ro);
      #(random_fraction(0.05, 0.95) * ro_period);
    end else if (!drain) begin
      // counted from the edge that takes the header of the last frame sent
      while (ring_queue.size() > 0 || ring_edge < ring_frame_edge + delay)
        @(posedge clk_ring);
      #(random_fraction(0.05, 0.95) * ring_period);
    end else begin
      repeat (1 + delay)
        @(posedge clk_ring);
      #(random_fraction(0.05, 0.95) * ring_period);
    end
    $display("INFO ring op %0d: reset %0d asserted at segment %0d edge %0d", op_index, domains, core_segment, core_n);
    if (domains & DOMAIN_CORE)
      assert_core();
    if (domains & DOMAIN_RO)
      assert_ro();
    if (domains & DOMAIN_RING)
      assert_ring();
    if (detached)
      fork
        release_after(domains, core_length, ro_length, ring_length);
      join_none
    else
      release_after(domains, core_length, ro_length, ring_length);
  endtask

  // A detached reset lets the script go on, so frames can queue for the ring's release.
  task automatic release_after(int domains, int core_length, int ro_length, int ring_length);
    fork
      if (domains & DOMAIN_CORE) begin
        #(core_length * core_period);
        release_core();
      end
      if (domains & DOMAIN_RO) begin
        #(ro_length * ro_period);
        release_ro();
      end
      if (domains & DOMAIN_RING) begin
        #(ring_length * ring_period);
        release_ring();
      end
    join
  endtask

  // SCRIPT
  bit script_done = 1'b0;
  int script_op = 0;

  initial begin
    logic [127:0] op;
    int code;
    int argument;
    int argument2;
    int segment;
    #0.5;
    for (int index = 0; index < OP_DEPTH; index++) begin
      op = op_mem[index];
      script_op = index;
      code = int'(op[127:120]);
      argument = int'(op[23:0]);
      argument2 = int'(op[47:24]);
      if (code == OP_END)
        break;
      case (code)
        OP_FRAME: push_frame(index, op);
        OP_RAW: push_raw(index, op);
        OP_WAIT_CORE: begin
          segment = int'(op[111:104]);
          ring_idle();
          if (argument2 != 24'hFFFF && (core_segment > segment || (core_segment == segment
              && core_n > argument + argument2)))
            fail($sformatf("ring op %0d: the script reached segment %0d edge %0d at segment %0d edge %0d", index,
                           segment, argument, core_segment, core_n));
          while (core_segment < segment || (core_segment == segment && core_n < argument))
            core_tick();
        end
        OP_RESET: do_reset(index, op);
        OP_RO_MODE: begin
          ro_mode = argument;
          ro_probability = argument2;
        end
        OP_MARK: begin
          case (argument)
            1: begin
              mcps_counting = 1'b1;
              mcps_words = 0;
            end
            2: mcps_counting = 1'b0;
            3: begin
              rr_check = 1'b1;
              rr_previous = -1;
            end
            default: rr_check = 1'b0;
          endcase
        end
        OP_FIGURE: begin
          ring_drain();
          print_mcps();
        end
        OP_WAIT_RO_TRANSFER: begin
          fork : wait_transfer
            @(ro_transfer);
            begin
              #5000;
              fail($sformatf("ring op %0d: no readout transfer came", index));
            end
          join_any
          disable wait_transfer;
        end
        default: fail($sformatf("ring op %0d has the unknown code %0d", index, code));
      endcase
    end
    ring_drain();
    script_done = 1'b1;
  end

  // FIGURES
  function automatic void print_mcps();
    real lowest;
    real rate;
    int count_before;
    int count_after;
    int delta;
    lowest = -1.0;
    for (int channel = 0; channel < 4; channel++) begin
      count_before = ring_capture[3 * channel] | ring_capture[3 * channel + 1] << 8 | ring_capture[3 * channel + 2] << 16;
      count_after = ring_capture[12 + 3 * channel] | ring_capture[12 + 3 * channel + 1] << 8
              | ring_capture[12 + 3 * channel + 2] << 16;
      delta = (count_after - count_before) & 24'hFFFFFF;
      rate = mcps_words > 0 ? 1000.0 * real'(delta) / (real'(SLOTS) * real'(mcps_words) * core_period) : 0.0;
      $display("INFO channel %0d: %0d qualified crossings over %0d full words, %0.3f million per second per slot",
               channel, delta, mcps_words, rate);
      if (lowest < 0.0 || rate < lowest)
        lowest = rate;
    end
    $display("FIGURE slot_mcps %0.3f", lowest);
  endfunction

  // ALTERNATIVES
  // A commit during traffic may land in any of several words. The model lists
  // the outcome of each, and the run must show one of them exactly within that
  // commit's own region of triggers and readout words.
  function automatic void check_alternatives(int live);
    bit matched;
    int count;
    int line;
    int alt;
    int index;
    bit same;
    matched = 1'b0;
    for (alt = 0; alt < alt_count[live] && !matched; alt++) begin
      same = 1'b1;
      count = 0;
      for (line = alt_trig_first[live]; line >= 0 && line < alt_trig_end[live]; line++)
        if (int'(trig_mem[line][7:0]) == live && int'(trig_mem[line][51:44]) == alt) begin
          if (count >= alt_seen_count[live] || alt_seen_n[live][count] != int'(trig_mem[line][43:20])
              || alt_seen_pos[live][count] != int'(trig_mem[line][19:12])
              || alt_seen_chan[live][count] != int'(trig_mem[line][11:10]))
            same = 1'b0;
          count++;
        end
      if (count != alt_seen_count[live])
        same = 1'b0;
      for (int source = 0; source < SOURCES; source++) begin
        count = 0;
        index = 0;
        for (line = alt_evt_first[live]; line >= 0 && line < alt_evt_end[live]; line++)
          if (int'(evt_mem[line][71:64]) == live && int'(evt_mem[line][87:80]) == alt
              && int'(evt_mem[line][123:120]) == source) begin
            while (index < alt_evt_seen_count[live] && alt_evt_seen_source[live][index] != source)
              index++;
            if (index >= alt_evt_seen_count[live] || stream_key(source, alt_evt_seen[live][index]) != evt_mem[line][63:0])
              same = 1'b0;
            index++;
            count++;
          end
        for (int seen = 0; seen < alt_evt_seen_count[live]; seen++)
          if (alt_evt_seen_source[live][seen] == source)
            count--;
        if (count != 0)
          same = 1'b0;
      end
      if (same) begin
        matched = 1'b1;
        $display("INFO live commit %0d matched outcome %0d of %0d", live, alt, alt_count[live]);
      end
    end
    if (!matched) begin
      fail($sformatf("live commit %0d matched none of %0d outcomes: %0d triggers and %0d words seen", live,
                     alt_count[live], alt_seen_count[live], alt_evt_seen_count[live]));
      for (index = 0; index < alt_seen_count[live] && index < 16; index++)
        $display("INFO seen trigger edge %0d pos %0d chan %0d", alt_seen_n[live][index], alt_seen_pos[live][index],
                 alt_seen_chan[live][index]);
      for (index = 0; index < alt_evt_seen_count[live] && index < 16; index++)
        $display("INFO seen word %h", alt_evt_seen[live][index]);
    end
  endfunction

  // END OF RUN
  initial begin
    real waited;
    #1;
    wait (script_done);
    waited = 0.0;
    if (!lossy)
      while (pending_words() > 0 && waited < 40000.0) begin
        #100;
        waited += 100.0;
      end
    repeat (8)
      @(posedge clk_ro);
    final_checks();
    $display("INFO %0d core edges in the last segment, %0d triggers seen, %0d readout words (%0d %0d %0d %0d %0d)",
             core_n, triggers_seen, transfers, source_words[0], source_words[1], source_words[2], source_words[3],
             source_words[4]);
    if (latency_count > 0)
      $display("FIGURE latency_cycles %0d", latency_max);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  function automatic void final_checks();
    int first;
    int dummy;
    for (int segment = 0; segment < segment_count; segment++) begin
      if (trig_pointer[segment] < 0)
        trig_pointer[segment] = trig_first[segment];
      if (segment == core_segment && !core_in_reset && trig_pointer[segment] < trig_end[segment])
        fail($sformatf("%0d expected triggers of segment %0d never came (first at edge %0d)",
                       trig_end[segment] - trig_pointer[segment], segment, trig_mem[trig_pointer[segment]][43:20]));
    end
    for (int source = 0; source < SOURCES; source++)
      for (int segment = source_segment[source]; segment < segment_count; segment++) begin
        first = segment == source_segment[source] && source_index[source] >= 0 ? source_index[source]
                : evt_first[source][segment];
        dummy = 0;
        for (int line = first; line < evt_end[source][segment]; line++)
          skip(source, line, segment, 1'b0, dummy);
      end
    for (int live = 0; live < live_commits; live++)
      check_alternatives(live);
    if (ring_queue.size() > 0 || ring_responses_pending > 0)
      fail("ring frames still in flight at the end");
  endfunction

endmodule
