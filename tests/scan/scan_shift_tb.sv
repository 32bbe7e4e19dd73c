// Scan shift of a gate-level netlist, played from a vector file.
`timescale 1ns / 10ps

module scan_shift_tb;

  // The three clocks run in phase at the 40 ns shift period.
  logic       clk_core  = 1'b0;
  logic       clk_ro    = 1'b0;
  logic       clk_ring  = 1'b0;
  logic       test_mode = 1'b1;
  logic       scan_en   = 1'b1;
  logic [2:0] scan_in   = '0;
  wire  [2:0] scan_out;

  `include "dut.svh"

  // VECTORS AND RESULTS
  localparam int MAX_VECTORS = 1 << 17;

  logic [18:0] vectors [MAX_VECTORS];
  string       vector_file;
  int checked  [3][3];
  int wrong    [3][3];
  int unknown  [3][3];
  int first    [3][3];
  string segment_names [3] = '{"flush", "reset synchronizers held at 0",
                               "scan_out low without scan_en"};

  initial begin
    logic [18:0] word;
    int segment;
    int failures;
    int count;

    for (int k = 0; k < 3; k++) begin
      for (int s = 0; s < 3; s++) begin
        checked[k][s] = 0;
        wrong[k][s]   = 0;
        unknown[k][s] = 0;
        first[k][s]   = -1;
      end
    end
    if (!$value$plusargs("vectors=%s", vector_file))
      vector_file = "flush.hex";
    $readmemh(vector_file, vectors);
    count = 0;
    while (count < MAX_VECTORS && !$isunknown(vectors[count]))
      count++;
    if (count == 0) begin
      $display("SCAN FAIL %s is missing or empty", vector_file);
      $fatal(1);
    end

    // SHIFT
    // scan_out is compared 5 ns into the low phase, before the next input.
    for (int m = 0; m < count; m++) begin
      word = vectors[m];
      #5;
      for (int k = 0; k < 3; k++) begin
        if (word[6 + k]) begin
          segment = word[2 * k +: 2];
          checked[k][segment]++;
          if ($isunknown(scan_out[k]) || scan_out[k] !== word[9 + k]) begin
            if ($isunknown(scan_out[k]))
              unknown[k][segment]++;
            else
              wrong[k][segment]++;
            if (first[k][segment] < 0)
              first[k][segment] = m;
          end
        end
      end
      #5;
      scan_en = word[15];
      scan_in = word[14:12];
      #10;
      clk_core = word[16];
      clk_ro   = word[17];
      clk_ring = word[18];
      #20;
      clk_core = 1'b0;
      clk_ro   = 1'b0;
      clk_ring = 1'b0;
    end

    // REPORT
    failures = 0;
    for (int k = 0; k < 3; k++) begin
      if (checked[k][0] + checked[k][1] == 0) begin
        failures++;
        $display("SCAN FAIL chain %0d: no bit checked", k);
      end
      for (int s = 0; s < 3; s++) begin
        if (checked[k][s] == 0)
          continue;
        if (wrong[k][s] != 0 || unknown[k][s] != 0) begin
          failures++;
          $display("SCAN FAIL chain %0d %s: %0d wrong and %0d unknown of %0d bits, first at cycle %0d",
                   k, segment_names[s], wrong[k][s], unknown[k][s], checked[k][s], first[k][s]);
        end else begin
          $display("SCAN PASS chain %0d %s: %0d bits", k, segment_names[s], checked[k][s]);
        end
      end
    end
    if (failures != 0)
      $fatal(1, "SCAN FAIL %0d checks missed", failures);
    $finish;
  end

endmodule
