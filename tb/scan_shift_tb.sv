`timescale 1ns/1ps

module scan_shift_tb;

  parameter int CHAINS = 8;
  parameter int MAX_LENGTH = 300;                // flops per chain, from the specification
  parameter int SEARCH = 600;                    // deepest shift that is looked for
  localparam int CYCLES = SEARCH + 300;
  localparam real PERIOD = 10.0;                 // 100 MHz shift clock

  logic              clk;
  logic              rst_n;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  // The other inputs stay open: with scan_en high no flop takes its functional input.
  `SCAN_DUT dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  logic        stream   [CHAINS][CYCLES];
  logic        observed [CHAINS][CYCLES];
  logic [16:0] expected [CHAINS];               // inversion in bit 16, shift depth below
  logic [31:0] state    [CHAINS];

  initial begin
    string chain_file;
    int failures;
    int shortest;
    int longest;

    if (!$value$plusargs("chains=%s", chain_file)) begin
      $fatal(1, "no +chains=FILE with the traced chains");
    end
    for (int c = 0; c < CHAINS; c++) begin
      expected[c] = '1;
    end
    $readmemh(chain_file, expected);

    // SHIFT
    // Each chain gets its own xorshift stream, so that outputs that are swapped or joined do not match.
    for (int c = 0; c < CHAINS; c++) begin
      state[c] = 32'h9e37_79b9 ^ (32'(c + 1) * 32'h0101_0107);
    end
    clk = 1'b0;
    rst_n = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;
    for (int n = 0; n < CYCLES; n++) begin
      for (int c = 0; c < CHAINS; c++) begin
        state[c] = state[c] ^ (state[c] << 13);
        state[c] = state[c] ^ (state[c] >> 17);
        state[c] = state[c] ^ (state[c] << 5);
        stream[c][n] = state[c][0];
        scan_in[c] = state[c][0];
      end
      #(PERIOD / 2 - 1);
      for (int c = 0; c < CHAINS; c++) begin
        observed[c][n] = scan_out[c];
      end
      #1 clk = 1'b1;
      #(PERIOD / 2) clk = 1'b0;
    end

    // DEPTH AND INVERSION
    // The first cycles of each output show the flops' unknown start, so only the later ones are compared.
    failures = 0;
    shortest = SEARCH;
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      int depth;
      int inverted;
      depth = -1;
      inverted = 0;
      for (int d = 0; d <= SEARCH && depth < 0; d++) begin
        for (int p = 0; p < 2 && depth < 0; p++) begin
          bit match;
          match = 1'b1;
          for (int n = d; n < CYCLES && match; n++) begin
            if (observed[c][n] !== (stream[c][n - d] ^ p[0])) begin
              match = 1'b0;
            end
          end
          if (match) begin
            depth = d;
            inverted = p;
          end
        end
      end
      if (depth < 0) begin
        $display("chain %0d: no shifted copy of its input within %0d cycles", c, SEARCH);
        failures++;
        continue;
      end
      shortest = depth < shortest ? depth : shortest;
      longest = depth > longest ? depth : longest;
      $display("chain %0d: %0d flops, %s (traced %0d, %s)", c, depth, inverted ? "inverted" : "upright",
               expected[c][15:0], expected[c][16] ? "inverted" : "upright");
      if (depth != int'(expected[c][15:0]) || inverted != int'(expected[c][16])) begin
        $display("chain %0d: the shifted stream does not match the traced chain", c);
        failures++;
      end
      if (depth > MAX_LENGTH) begin
        $display("chain %0d: %0d flops, over %0d", c, depth, MAX_LENGTH);
        failures++;
      end
    end

    if (failures > 0) begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains failed, limit %0d flops", failures, CHAINS, MAX_LENGTH);
      $fatal(1, "scan shift failed");
    end
    $display("SCAN SHIFT PASS: %0d chains, %0d to %0d flops, limit %0d", CHAINS, shortest, longest, MAX_LENGTH);
    $finish;
  end

endmodule
