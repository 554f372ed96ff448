`timescale 1ns/1ps

module reset_x_tb;

  parameter int RESET_CYCLES = 4;
  parameter int IDLE_CYCLES = 300;
  parameter int READY_CYCLES = 8;                // reset reaches the tiles within this many cycles
  localparam real PERIOD = 1.25;
  localparam logic [3:0] STATUS_READ = 4'h7;
  localparam logic [7:0] TAG = 8'h5a;

  logic         clk;
  logic         rst_n;
  logic         te_req_valid;
  wire          te_req_ready;
  logic [7:0]   te_req_row;
  logic [1:0]   te_req_pair;
  logic         te_req_bank;
  logic         te_req_block_last;
  logic         te_req_first;
  logic         te_req_last;
  logic [63:0]  te_req_score;
  logic [63:0]  te_req_dprob;
  wire          te_ds_valid;
  wire  [31:0]  te_ds_data;
  logic         fab_in_valid;
  wire          fab_in_ready;
  logic         fab_in_first;
  logic         fab_in_last;
  logic [255:0] fab_in_data;
  wire          fab_out_valid;
  logic         fab_out_ready;
  wire          fab_out_last;
  wire  [255:0] fab_out_data;
  wire  [75:0]  scan_out;

  atb_top dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .te_req_valid      (te_req_valid),
    .te_req_ready      (te_req_ready),
    .te_req_row        (te_req_row),
    .te_req_pair       (te_req_pair),
    .te_req_bank       (te_req_bank),
    .te_req_block_last (te_req_block_last),
    .te_req_first      (te_req_first),
    .te_req_last       (te_req_last),
    .te_req_score      (te_req_score),
    .te_req_dprob      (te_req_dprob),
    .te_ds_valid       (te_ds_valid),
    .te_ds_data        (te_ds_data),
    .fab_in_valid      (fab_in_valid),
    .fab_in_ready      (fab_in_ready),
    .fab_in_first      (fab_in_first),
    .fab_in_last       (fab_in_last),
    .fab_in_data       (fab_in_data),
    .fab_out_valid     (fab_out_valid),
    .fab_out_ready     (fab_out_ready),
    .fab_out_last      (fab_out_last),
    .fab_out_data      (fab_out_data),
    .scan_en           (1'b0),
    .scan_in           (76'd0),
    .scan_out          (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2) clk = ~clk;
  end

  int cycle;
  int failures;
  int unknown_cycles;

  task automatic fail(input string message);
    if (failures < 20) begin
      $display("cycle %0d: %s", cycle, message);
    end
    failures++;
  endtask

  // Outputs are read in the middle of the low phase, after the inputs of that cycle are set.
  task automatic next_cycle();
    @(posedge clk);
    cycle++;
    @(negedge clk);
  endtask

  task automatic check_known();
    logic [4:0] controls;
    controls = {te_req_ready, te_ds_valid, fab_in_ready, fab_out_valid, fab_out_last};
    if ($isunknown(controls)) begin
      unknown_cycles++;
      fail($sformatf({"unknown control output: te_req_ready %b te_ds_valid %b fab_in_ready %b ",
                      "fab_out_valid %b fab_out_last %b"},
                     te_req_ready, te_ds_valid, fab_in_ready, fab_out_valid, fab_out_last));
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      next_cycle();
      #0.1;
      check_known();
    end
  endtask

  initial begin
    logic [31:0] status;
    int waited;

    cycle = 0;
    failures = 0;
    unknown_cycles = 0;

    // IDLE INPUTS
    rst_n = 1'b0;
    te_req_valid = 1'b0;
    te_req_row = '0;
    te_req_pair = '0;
    te_req_bank = 1'b0;
    te_req_block_last = 1'b0;
    te_req_first = 1'b0;
    te_req_last = 1'b0;
    te_req_score = '0;
    te_req_dprob = '0;
    fab_in_valid = 1'b0;
    fab_in_first = 1'b0;
    fab_in_last = 1'b0;
    fab_in_data = '0;
    fab_out_ready = 1'b1;

    // A simulator that starts its registers at zero would make this check pass without proving anything.
    #0.1;
    if (!$isunknown({te_ds_valid, fab_out_valid, fab_out_last})) begin
      fail("the outputs are known before any clock edge, so the run did not start from X");
    end

    // RESET
    // The handshakes come from registers, so they are low from the cycle after the first edge that samples
    // the reset.
    @(negedge clk);
    next_cycle();
    repeat (RESET_CYCLES - 1) begin
      #0.1;
      check_known();
      if (te_req_ready !== 1'b0 || fab_in_ready !== 1'b0 || te_ds_valid !== 1'b0 || fab_out_valid !== 1'b0) begin
        fail("a handshake output is not low during reset");
      end
      next_cycle();
    end
    rst_n = 1'b1;

    // RELEASE
    waited = 0;
    do begin
      next_cycle();
      #0.1;
      check_known();
      waited++;
    end while (te_req_ready !== 1'b1 && waited <= READY_CYCLES + 1);
    if (te_req_ready !== 1'b1) begin
      fail($sformatf("te_req_ready is not high %0d cycles after the reset ends", READY_CYCLES + 1));
    end
    idle(IDLE_CYCLES / 2);

    // STATUS READ
    fab_in_valid = 1'b1;
    fab_in_first = 1'b1;
    fab_in_last = 1'b1;
    fab_in_data = '0;
    fab_in_data[3:0] = STATUS_READ;
    fab_in_data[15:8] = TAG;
    waited = 0;
    #0.1;
    while (fab_in_ready !== 1'b1 && waited < 50) begin
      check_known();
      next_cycle();
      #0.1;
      waited++;
    end
    if (fab_in_ready !== 1'b1) begin
      fail("STATUS_READ is not accepted");
    end
    next_cycle();
    fab_in_valid = 1'b0;
    fab_in_first = 1'b0;
    fab_in_last = 1'b0;
    fab_in_data = '0;
    #0.1;

    waited = 0;
    while (fab_out_valid !== 1'b1 && waited < 50) begin
      check_known();
      next_cycle();
      #0.1;
      waited++;
    end
    if (fab_out_valid !== 1'b1 || fab_out_data[3:0] !== STATUS_READ || fab_out_data[15:8] !== TAG
        || fab_out_data[16] !== 1'b0 || fab_out_last !== 1'b0) begin
      fail($sformatf("no STATUS_READ response header: valid %b last %b header %h", fab_out_valid, fab_out_last,
                     fab_out_data[31:0]));
    end
    waited = 0;
    do begin
      next_cycle();
      #0.1;
      check_known();
      waited++;
    end while (fab_out_valid !== 1'b1 && waited < 50);
    status = fab_out_data[31:0];
    if (fab_out_valid !== 1'b1 || fab_out_last !== 1'b1) begin
      fail($sformatf("no STATUS_READ data beat: valid %b last %b", fab_out_valid, fab_out_last));
    end
    $display("status word after reset: %b", status);

    // STATUS FLAGS
    // Reset clears the sticky bits and the loaded flags and holds both banks, and the stream discards until a
    // first beat.
    if ($isunknown({status[25:16], status[5:0]})) begin
      fail($sformatf("unknown status flags: %b", status));
    end else begin
      if (status[5:0] !== 6'd0) fail($sformatf("sticky bits %b after reset", status[5:0]));
      if (status[17:16] !== 2'd2 || status[19:18] !== 2'd2) fail("a bank is not held after reset");
      if (status[23:20] !== 4'd0) fail("a slot is loaded after reset");
      if (status[24] !== 1'b0) fail("drain_busy after reset");
      if (status[25] !== 1'b1) fail("stream_discard is not set after reset");
    end
    idle(IDLE_CYCLES / 2);

    if (failures > 0) begin
      $display("RESET X FAIL: %0d failures, %0d cycles with an unknown control output", failures, unknown_cycles);
      $fatal(1, "reset check failed");
    end
    $display("RESET X PASS: control outputs known through %0d cycles, status %h after reset", cycle, status);
    $finish;
  end

endmodule
