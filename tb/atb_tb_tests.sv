  // WAITS ON THE STREAM
  task automatic wait_closes(input int count, input int limit, input string what);
    int start;

    start = cycle;
    while (closes < count) begin
      if (cycle - start > limit) begin
        fail($sformatf("timeout: %s (%0d of %0d passes closed)", what, closes, count));
        finish_run();
      end
      tick();
    end
  endtask

  task automatic wait_responses(input int count, input int limit, input string what);
    int start;

    start = cycle;
    while (responses < count) begin
      if (cycle - start > limit) begin
        fail($sformatf("timeout: %s (%0d of %0d responses)", what, responses, count));
        finish_run();
      end
      tick();
    end
  endtask

  task automatic set_up(input int rows);
    traffic.clear_banks();
    traffic.load_rows(0, rows);
    for (int p = 0; p < 4; p++) traffic.send_table(p);
    wait_fabric(20 * rows + 4000, "the set-up");
  endtask

  // SUSTAINED WORKLOAD
  // Three key blocks of four 256-row passes over held rows, banks alternating. The next block's table and the
  // read-out of the previous block go over the fabric while the passes run.
  task automatic test_workload();
    real pass_cycles;

    garbage = 1'b0;
    set_up(256);

    measure = 1'b1;
    for (int block = 0; block < 3; block++) begin
      for (int p = 0; p < 4; p++) traffic.push_pass(p, block % 2, p == 3, 256, 0, 256, 1'b1, 0);
    end
    for (int p = 0; p < 4; p++) traffic.send_table(p);
    traffic.bank_read_clear(0);
    for (int p = 0; p < 4; p++) traffic.send_table(p);
    traffic.bank_read_clear(1);
    traffic.bank_read_clear(0);

    wait_stream(8000, "the workload");
    measure = 1'b0;
    wait_quiet(8000, "the workload read-out");
    check_quiet_status("the workload");
    if (measure_passes != 12) fail($sformatf("workload closed %0d passes, expected 12", measure_passes));
    pass_cycles = real'(measure_last - measure_first + 1) / real'(measure_passes);
    $display("workload: %0d passes in %0d cycles", measure_passes, measure_last - measure_first + 1);
    $display("FIGURE pass_cycles %0.2f", pass_cycles);
  endtask

  // RESET IN MID-TRAFFIC
  // Both ports offer a transfer from the first cycle after the reset, and must take it once the reset has
  // reached the tiles.
  task automatic expect_ports_after_reset(input bit stream, input bit fabric, input string what);
    int start;

    start = cycle;
    while ((stream && te_taken_after_reset < 0) || (fabric && fab_taken_after_reset < 0)) begin
      if (cycle - start > 100) begin
        fail($sformatf("a port took nothing within 100 cycles of %s", what));
        return;
      end
      tick();
    end
    if (stream) begin
      if (te_taken_after_reset - reset_release > RESET_READY_CYCLES + 1) fail("late first beat after a reset");
      note($sformatf("the first beat after %s was taken %0d cycles after the release", what,
                     te_taken_after_reset - reset_release));
    end
    if (fabric) begin
      if (fab_taken_after_reset - reset_release > RESET_READY_CYCLES + 1) begin
        fail("late first request beat after a reset");
      end
      note($sformatf("the first request beat after %s was taken %0d cycles after the release", what,
                     fab_taken_after_reset - reset_release));
    end
  endtask

  task automatic test_reset();
    logic [15:0] values [64];

    set_up(128);

    // bank-1 pass at beat 100 while a ROW_QUERY_WRITE has two data beats left
    traffic.push_pass(0, 1, 1'b0, 60, 0, 128, 1'b1, 0);
    traffic.push_pass(1, 1, 1'b1, 256, 0, 128, 1'b1, 0);
    wait_accepted(te_accepted + 60 + 98, 2000, "the pass before the reset");
    for (int d = 0; d < 64; d++) values[d] = source.query();
    traffic.push_fab(header(OP_ROW_QUERY_WRITE, traffic.new_tag(), 8'd120, '0), 1'b1, 1'b0, 0);
    traffic.push_fab({16{values[0]}}, 1'b0, 1'b0, 0);
    traffic.push_fab({16{values[1]}}, 1'b0, 1'b0, 0);
    traffic.push_fab({16{values[2]}}, 1'b0, 1'b0, 1);
    traffic.push_fab({16{values[3]}}, 1'b0, 1'b1, 0);
    while (!(rx_in_packet && rx_beats == 2)) tick();
    if (pass_beats < 99 || pass_beats > 102) fail($sformatf("reset came at pass beat %0d, not 100", pass_beats));
    note($sformatf("reset at pass beat %0d, with a drain busy until cycle %0d", pass_beats, drain_until));
    apply_reset(1);
    expect_ports_after_reset(1'b1, 1'b1, "the first reset");

    // the stray data beats set frame_error, the stream discards, both banks are held and no slot is loaded
    wait_stream(2000, "the rest of the cut pass");
    check_quiet_status("the first reset");
    expect_model(F_FRAME_ERROR, 1, "after the cut packet");
    expect_model(F_STREAM_DISCARD, 1, "after the reset");
    expect_model(F_BANK1, BANK_HELD, "after the reset");

    // a discarded last beat must not drain: the slot it named is loaded again and a real pass must use it
    traffic.clear_banks();
    traffic.status_clear(16'hFFFF);
    traffic.send_row(120);
    for (int p = 0; p < 4; p++) traffic.send_table(p);
    traffic.push_pass(1, 1, 1'b0, 90, 5, 128, 1'b1, 0);
    traffic.push_pass(0, 0, 1'b1, 30, 40, 128, 1'b1, 0);
    traffic.push_pass(2, 1, 1'b1, 120, 0, 128, 1'b1, 0);
    traffic.bank_read_clear(0);
    traffic.bank_read_clear(1);
    check_quiet_status("the passes after the first reset");

    // reset while a response waits, a table write is held and a last beat waits for a drain
    for (int p = 0; p < 2; p++) traffic.send_table(p);
    wait_fabric(2000, "tables");
    traffic.push_pass(0, 0, 1'b0, 20, 0, 128, 1'b1, 0);
    traffic.push_pass(1, 0, 1'b1, 1, 3, 128, 1'b1, 0);
    traffic.push_pass(3, 1, 1'b0, 200, 7, 128, 1'b1, 0);
    wait_accepted(te_accepted + 20, 2000, "the pass before the second reset");
    fab_out_hold = 1'b1;
    status_read(1'b0);
    traffic.send_table(1);
    wait_cycles(30);
    if (!(te_busy && te_current.beat.last)) fail("bench: the last beat is not waiting at the second reset");
    apply_reset(3);
    fab_out_hold = 1'b0;
    expect_ports_after_reset(1'b0, 1'b1, "the second reset");
    traffic.clear_banks();
    for (int p = 0; p < 4; p++) traffic.send_table(p);
    wait_stream(4000, "the passes held by the second reset");
    traffic.bank_read_clear(0);
    check_quiet_status("the second reset");

    // long reset in a pass with gaps on the stream
    traffic.te_gap_percent = 30;
    traffic.te_gap_max = 4;
    traffic.push_pass(2, 0, 1'b0, 180, 9, 128, 1'b1, 0);
    wait_accepted(te_accepted + 70, 2000, "the pass before the third reset");
    apply_reset(20);
    expect_ports_after_reset(1'b1, 1'b0, "the third reset");
    wait_stream(2000, "the pass cut by the third reset");
    traffic.clear_banks();
    for (int p = 0; p < 4; p++) traffic.send_table(p);
    traffic.push_pass(2, 0, 1'b1, 64, 11, 128, 1'b1, 0);
    traffic.push_pass(3, 1, 1'b1, 64, 50, 128, 1'b1, 0);
    traffic.bank_read_clear(0);
    traffic.bank_read_clear(1);
    check_quiet_status("the third reset");
  endtask

  // BACK-TO-BACK PASSES
  task automatic test_back_to_back();
    int lengths [18] = '{1, 1, 1, 2, 2, 17, 17, 139, 1, 2, 1, 139, 154, 1, 153, 17, 256, 1};

    set_up(40);
    for (int i = 0; i < 18; i++) begin
      traffic.push_pass(i % 4, i < 9 ? 0 : 1, i == 8 || i == 17, lengths[i], 3 * i, 40, 1'b1, 0);
    end
    for (int i = 4; i < 18; i++) begin
      traffic.send_table(i % 4);
      if (i == 8) traffic.bank_read_clear(0);
    end
    traffic.bank_read_clear(1);
    wait_stream(20000, "the back-to-back passes");
    check_quiet_status("the back-to-back passes");
    $display("FIGURE drain_cycles %0d", drain_cycles_max);
  endtask

  // BANK READS AGAINST THE DRAIN
  task automatic test_bank_order();
    int closes_before;
    int responses_before;

    set_up(64);

    // read and clear bank 0 just after its block's last pass is accepted, while bank 1 streams
    closes_before = closes;
    traffic.push_pass(0, 0, 1'b0, 100, 0, 64, 1'b1, 0);
    traffic.push_pass(1, 0, 1'b1, 100, 13, 64, 1'b1, 0);
    traffic.push_pass(2, 1, 1'b0, 200, 7, 64, 1'b1, 0);
    traffic.push_pass(3, 1, 1'b1, 200, 21, 64, 1'b1, 0);
    wait_closes(closes_before + 2, 2000, "block on bank 0");
    traffic.bank_read(0);
    traffic.bank_clear(0);
    traffic.bank_read(0);
    wait_quiet(4000, "the first block pair");

    // a new block offered on held bank 1 waits through a long read stall until the bank is cleared
    for (int p = 0; p < 4; p++) traffic.send_table(p);
    wait_fabric(2000, "tables");
    responses_before = responses;
    traffic.bank_read(1);
    for (int p = 0; p < 4; p++) begin
      traffic.push_pass(p, 1, p == 3, 60, 5 * p, 64, 1'b1, p == 0 ? 0 : source.range(150, 300));
    end
    while (resp_beat < 20) tick();
    fab_out_hold = 1'b1;
    wait_cycles(500);
    fab_out_hold = 1'b0;
    wait_responses(responses_before + 1, 2000, "the stalled read");
    traffic.bank_clear(1);

    // read-clear of bank 1 while its block fills with pauses between passes, a status read queued behind it
    closes_before = closes;
    while (!(pass_open && pass_bank == 1'b1) && closes == closes_before) tick();
    traffic.bank_read_clear(1);
    status_read(1'b0);
    traffic.bank_read(1);
    wait_quiet(6000, "the paused block");
    check_quiet_status("the bank order test");
  endtask

  // ROW WRITES, QUEUED REQUESTS AND OVERWRITES
  task automatic test_rows();
    logic [15:0] values [64];
    logic [31:0] entries [64];

    set_up(32);

    // rows rewritten while passes read them
    traffic.te_gap_percent = 10;
    traffic.te_gap_max = 3;
    for (int p = 0; p < 4; p++) traffic.push_pass(p, 0, p == 3, 200, 7 * p, 32, 1'b1, 0);
    for (int i = 0; i < 30; i++) begin
      wait_cycles(source.range(1, 40));
      if (source.chance(40)) begin
        for (int d = 0; d < 64; d++) values[d] = source.query();
        traffic.send_row_query(source.below(32), values);
      end else begin
        traffic.send_row_stat(source.below(32), source.lse(), source.dsub());
      end
    end
    for (int p = 0; p < 4; p++) traffic.send_table(p);
    wait_stream(4000, "passes with row writes");

    // a status read and a row write queued behind a table write that waits for its slot
    traffic.push_pass(0, 1, 1'b0, 120, 3, 32, 1'b1, 0);
    wait_accepted(te_accepted + 10, 1000, "the pass on slot 0");
    traffic.send_table(0);
    status_read(1'b0);
    traffic.send_row_stat(5, source.lse(), source.dsub());
    status_read(1'b0);

    // a status read and a row write queued behind a read of a filling bank
    traffic.push_pass(1, 1, 1'b0, 60, 9, 32, 1'b1, 40);
    traffic.push_pass(2, 1, 1'b1, 90, 1, 32, 1'b1, 30);
    wait_accepted(te_accepted + 130, 1000, "the passes on bank 1");
    traffic.bank_read(1);
    status_read(1'b0);
    traffic.send_row_stat(6, source.lse(), source.dsub());
    traffic.bank_clear(1);
    traffic.bank_read_clear(0);
    wait_quiet(6000, "queued requests");
    check_quiet_status("queued requests");

    // write-over of rows, table entries and partial sums, and read-back of a cleared bank
    traffic.te_gap_percent = 0;
    for (int d = 0; d < 64; d++) values[d] = 16'hBF7F ^ 16'(d);
    traffic.send_row_query(30, values);
    traffic.send_row_stat(30, 32'h4EFF_FFFF, 32'hBFFF_FFFF);
    for (int d = 0; d < 64; d++) values[d] = 16'h3E80 + 16'(d);
    traffic.send_row_query(30, values);
    traffic.send_row_stat(30, 32'h4000_0000, 32'h3D00_0000);
    for (int e = 0; e < 64; e++) entries[e] = 32'hBF7F_BF7F;
    traffic.send_table_values(1, entries);
    traffic.push_pass(1, 0, 1'b0, 16, 30, 32, 1'b1, 0);
    for (int e = 0; e < 64; e++) entries[e] = {16'h3E00 + 16'(e), 16'h3F00};
    traffic.send_table_values(1, entries);
    traffic.push_pass(1, 0, 1'b0, 16, 30, 32, 1'b1, 0);
    traffic.send_table(1);
    traffic.push_pass(1, 0, 1'b1, 5, 30, 32, 1'b1, 0);
    traffic.bank_read(0);
    traffic.bank_clear(0);
    traffic.bank_read(0);
    wait_quiet(4000, "the overwrite passes");
    traffic.push_pass(3, 0, 1'b1, 50, 28, 32, 1'b1, 0);
    traffic.bank_read_clear(0);
    check_quiet_status("the overwrite test");
  endtask

  // FLOATING-POINT CORNERS
  task automatic corner_pass(input int pair, input int bank);
    wait_stream(4000, "a corner pass");
    wait_quiet(4000, "a corner pass");
  endtask

  task automatic test_corners();
    ds_result_t check;
    logic [15:0] values [64];
    logic [15:0] beyond [4] = '{16'h4000, 16'hC080, 16'h4200, 16'h3F80};
    logic [31:0] zero_dprob [4] = '{32'h0000_0000, 32'h8000_0000, 32'h0000_0001, 32'h807F_FFFF};
    int halfway_rows [3] = '{27, 28, 30};

    garbage = 1'b1;
    traffic.clear_banks();

    // rows: the double-rounding vector, unit operands, specials in LSE and D, the largest values
    traffic.corner_row(0, 16'h3E80, 32'h3F80_0000, 32'hB080_0000);
    traffic.corner_row(1, 16'h3E80, 32'h0000_0000, 32'h0000_0000);
    traffic.corner_row(2, 16'h3F80, 32'h7F80_0000, 32'h3F00_0000);
    traffic.corner_row(3, 16'hBF80, 32'h3F80_0000, 32'h7FC0_0000);
    traffic.corner_row(4, 16'h7F7F, 32'h0000_0000, 32'h0000_0000);
    traffic.corner_row(5, 16'h3F80, 32'h0000_0000, 32'h0000_0000);
    traffic.corner_row(6, 16'h0040, 32'h0040_0000, 32'h8000_0001);
    traffic.corner_row(7, 16'h3FC0, 32'hFF80_0000, 32'hFF7F_FFFF);
    traffic.angle_table(0, 16'h3F80, 16'h0000);
    traffic.angle_table(1, 16'h3F00, 16'h3F40);
    traffic.angle_table(2, 16'h7F80, 16'h3F80);
    traffic.angle_table(3, 16'h3F80, 16'hFFC0);
    wait_fabric(4000, "corner rows");

    // the R4 vector on its own: p = 1.0 and dP - D rounded once gives dS = 0x3F81
    check = model_ds(32'h3F80_0000, 32'h3F80_8000, 32'h3F80_0000, 32'hB080_0000);
    if (check.ds != 16'h3F81 || check.special) fail($sformatf("model gives dS %04h for the R4 vector", check.ds));
    traffic.corner_beat(0, 0, 0, 1'b1, 1'b0, 32'h3F80_0000, 32'h3F80_8000);
    traffic.corner_beat(0, 0, 0, 1'b0, 1'b0, 32'h3F80_0000, 32'hBF80_8000);
    traffic.corner_beat(0, 0, 0, 1'b0, 1'b0, 32'h3F80_0000, 32'h3F80_8000);
    traffic.corner_beat(5, 0, 0, 1'b0, 1'b0, 32'h0000_0001, 32'h4000_0000);
    traffic.corner_beat(6, 0, 0, 1'b0, 1'b1, 32'h8020_0000, 32'h0000_0007);
    corner_pass(0, 0);
    check_quiet_status("finite corners");
    expect_model(F_PROB_SPECIAL, 0, "finite corners");
    expect_model(F_POST_SPECIAL, 0, "finite corners");

    // dP - D = 3.4028e38 rounds to an infinite dS; the lane takes it as special
    traffic.corner_beat(1, 1, 0, 1'b1, 1'b0, 32'h0000_0000, 32'h7F7F_FFFF);
    traffic.corner_beat(5, 1, 0, 1'b0, 1'b1, 32'h3F80_0000, 32'h3F80_0000);
    corner_pass(1, 0);
    check_quiet_status("an infinite dS");
    expect_model(F_PROB_SPECIAL, 1, "an infinite dS");
    expect_model(F_DRAIN_SPECIAL, 1, "an infinite dS");
    traffic.status_clear(16'h0001);
    check_quiet_status("a partial status clear");
    traffic.status_clear(16'h003F);

    // infinite LSE and NaN D, S at or beyond the exp range, NaN score
    traffic.corner_beat(2, 3, 1, 1'b1, 1'b0, 32'h3F80_0000, 32'h3F80_0000);
    traffic.corner_beat(3, 3, 1, 1'b0, 1'b0, 32'h3F80_0000, 32'h3F80_0000);
    traffic.corner_beat(5, 3, 1, 1'b0, 1'b0, 32'h4380_0000, 32'h3F80_0000);
    traffic.corner_beat(5, 3, 1, 1'b0, 1'b0, 32'hC380_0000, 32'h3F80_0000);
    traffic.corner_beat(5, 3, 1, 1'b0, 1'b0, 32'h437F_FFFF, 32'h3F80_0000);
    traffic.corner_beat(5, 3, 1, 1'b0, 1'b0, 32'h7FC0_0000, 32'h3F80_0000);
    traffic.corner_beat(7, 3, 1, 1'b0, 1'b1, 32'hFF80_0000, 32'h7F80_0000);
    corner_pass(3, 1);
    check_quiet_status("special row statistics");
    traffic.status_clear(16'h003F);

    // products beyond the range in the lane, and three finite products that overflow at conversion
    traffic.angle_table(3, 16'h3F80, 16'h0000);
    traffic.angle_table(0, 16'h3F80, 16'h3F80);
    wait_fabric(2000, "tables");
    traffic.corner_beat(4, 2, 1, 1'b1, 1'b1, 32'h42B0_0000, 32'h3F80_0000);
    corner_pass(2, 1);
    traffic.corner_beat(5, 3, 1, 1'b1, 1'b0, 32'h42B0_0000, 32'h3F80_0000);
    traffic.corner_beat(5, 3, 1, 1'b0, 1'b0, 32'h42B0_0000, 32'h3F80_0000);
    traffic.corner_beat(5, 3, 1, 1'b0, 1'b1, 32'h42B0_0000, 32'h3F80_0000);
    corner_pass(3, 1);
    check_quiet_status("lane overflow");
    expect_model(F_DRAIN_SPECIAL, 1, "lane overflow");
    traffic.status_clear(16'h003F);

    // cancellation in a lane, then in the partial sums of bank 1, then partial sums that overflow
    traffic.corner_beat(5, 0, 0, 1'b1, 1'b0, 32'h3F00_0000, 32'h4040_0000);
    traffic.corner_beat(5, 0, 0, 1'b0, 1'b1, 32'h3F00_0000, 32'hC040_0000);
    corner_pass(0, 0);
    traffic.angle_table(0, 16'h3F80, 16'h3F80);
    wait_fabric(2000, "tables");
    traffic.corner_beat(1, 0, 1, 1'b1, 1'b1, 32'h3F00_0000, 32'h4040_0000);
    corner_pass(0, 1);
    traffic.angle_table(0, 16'h3F80, 16'h3F80);
    wait_fabric(2000, "tables");
    traffic.corner_beat(1, 0, 1, 1'b1, 1'b1, 32'h3F00_0000, 32'hC040_0000);
    corner_pass(0, 1);
    traffic.angle_table(1, 16'h3F80, 16'h3F80);
    wait_fabric(2000, "tables");
    traffic.corner_beat(5, 1, 1, 1'b1, 1'b0, 32'h42B0_0000, 32'h3F80_0000);
    traffic.corner_beat(5, 1, 1, 1'b0, 1'b1, 32'h42B0_0000, 32'h3F80_0000);
    corner_pass(1, 1);
    traffic.angle_table(1, 16'h3F80, 16'h3F80);
    wait_fabric(2000, "tables");
    traffic.corner_beat(5, 1, 1, 1'b1, 1'b0, 32'h42B0_0000, 32'h3F80_0000);
    traffic.corner_beat(5, 1, 1, 1'b0, 1'b1, 32'h42B0_0000, 32'h3F80_0000);
    corner_pass(1, 1);
    check_quiet_status("partial-sum overflow");
    expect_model(F_POST_SPECIAL, 1, "partial-sum overflow");
    traffic.status_clear(16'h003F);

    // a lane that cancels to a value below the FP32 range converts to a zero of its sign
    traffic.angle_table(2, 16'h3F80, 16'h3F80);
    wait_fabric(2000, "tables");
    traffic.corner_beat(1, 2, 1, 1'b1, 1'b0, 32'h0000_0000, 32'h0380_0000);
    traffic.corner_beat(1, 2, 1, 1'b0, 1'b1, 32'h0000_0000, 32'h8381_0000);
    corner_pass(2, 1);
    check_quiet_status("conversion underflow");

    // long runs of equal products fill the lane accumulators to near 2^31, of either sign, into sums that the
    // specials below leave alone
    traffic.corner_row(24, 16'h3FFF, 32'h0000_0000, 32'h0000_0000);
    traffic.corner_row(25, 16'h3F80, 32'h4120_0000, 32'h0000_0000);
    traffic.corner_row(26, 16'h3F80, 32'hC2C8_0000, 32'h3F00_0000);
    traffic.angle_table(0, 16'h3F00, 16'h3E80);
    wait_fabric(4000, "rows for long runs");
    for (int i = 0; i < 200; i++) begin
      traffic.corner_beat(24, 0, 1, i == 0, 1'b0, 32'h0000_0000, 32'hBFFF_0000);
    end
    for (int i = 0; i < 40; i++) begin
      traffic.corner_beat(24, 0, 1, 1'b0, i == 39, 32'h0000_0000, 32'h3FFF_0000);
    end
    corner_pass(0, 1);
    traffic.angle_table(0, 16'h3F00, 16'h3E80);
    wait_fabric(2000, "tables");
    for (int i = 0; i < 180; i++) begin
      traffic.corner_beat(24, 0, 1, i == 0, i == 179, 32'h0000_0000, 32'hBFFE_0000);
    end
    corner_pass(0, 1);
    traffic.angle_table(0, 16'h3F00, 16'h3E80);
    wait_fabric(2000, "tables");
    for (int i = 0; i < 230; i++) begin
      traffic.corner_beat(24, 0, 1, i == 0, i == 229, 32'h0000_0000, 32'h3FFF_0000);
    end
    corner_pass(0, 1);

    // S within one unit in the last place of LSE, so that S - LSE cancels to its last bit
    traffic.angle_table(0, 16'h3F80, 16'h3F00);
    wait_fabric(2000, "tables");
    traffic.corner_beat(25, 0, 1, 1'b1, 1'b0, 32'h4120_0001, 32'h3F80_0000);
    traffic.corner_beat(25, 0, 1, 1'b0, 1'b0, 32'h411F_FFFF, 32'h3F80_0000);
    traffic.corner_beat(25, 0, 1, 1'b0, 1'b0, 32'h4120_0000, 32'h3F80_0000);
    traffic.corner_beat(26, 0, 1, 1'b0, 1'b0, 32'hC2C8_0001, 32'h3F80_0000);
    traffic.corner_beat(26, 0, 1, 1'b0, 1'b0, 32'hC2C7_FFFF, 32'h3F80_0000);
    traffic.corner_beat(5, 0, 1, 1'b0, 1'b0, 32'h0080_0001, 32'h3F80_0000);
    traffic.corner_beat(1, 0, 1, 1'b0, 1'b1, 32'h8080_0000, 32'h3F80_0000);
    corner_pass(0, 1);
    check_quiet_status("long runs and near cancellation");

    // random specials through the whole path
    source.special_percent = 6;
    for (int row = 8; row < 24; row++) traffic.send_row(row);
    traffic.angle_table(2, 16'h3F80, 16'h7FC0);
    traffic.send_table(3);
    wait_fabric(4000, "rows with specials");
    traffic.push_pass(2, 0, 1'b1, 40, 8, 24, 1'b1, 0);
    traffic.push_pass(3, 1, 1'b1, 40, 12, 24, 1'b1, 0);
    traffic.bank_read_clear(0);
    traffic.bank_read_clear(1);
    check_quiet_status("random specials");
    traffic.status_clear(16'h003F);

    // dP of either zero sign or subnormal against a D that lies halfway between two BF16 values, so that the
    // rounding of dP - D sees no sticky bit from dP
    traffic.corner_row(27, 16'h3F80, 32'h0000_0000, 32'h3F81_8000);
    traffic.corner_row(28, 16'h3F80, 32'h0000_0000, 32'h3F80_8000);
    traffic.corner_row(30, 16'h3F80, 32'h0000_0000, 32'hC101_8000);
    traffic.angle_table(2, 16'h3F80, 16'h3F00);
    traffic.angle_table(0, 16'h3F00, 16'h3E80);
    traffic.angle_table(1, 16'h3F00, 16'h3E80);
    wait_fabric(4000, "rows with halfway D");
    check = model_ds(32'h0000_0000, 32'h8000_0000, 32'h0000_0000, 32'h3F80_8000);
    if (check.ds != 16'hBF80) fail($sformatf("model gives dS %04h for -0 against a halfway D", check.ds));
    for (int r = 0; r < 3; r++) begin
      for (int k = 0; k < 4; k++) begin
        traffic.key_beat(halfway_rows[r], 2, 0, 1'b0, r == 0 && k == 0, r == 2 && k == 3, '0,
                         {zero_dprob[3 - k], zero_dprob[k]});
      end
    end

    // lane sums with the leading one at bit 28 of the accumulator, 33 and 64 products of either sign
    for (int i = 0; i < 33; i++) begin
      traffic.key_beat(24, 0, 0, 1'b0, i == 0, i == 32, '0, {32'hBFFF_0000, 32'h3FFF_0000});
    end
    for (int i = 0; i < 64; i++) begin
      traffic.key_beat(24, 1, 0, 1'b1, i == 0, i == 63, '0, {32'h3FFF_0000, 32'hBFFF_0000});
    end
    traffic.bank_read_clear(0);
    check_quiet_status("halfway D and sums at bit 28");
    expect_model(F_PROB_SPECIAL, 0, "halfway D and sums at bit 28");
    expect_model(F_DRAIN_SPECIAL, 0, "halfway D and sums at bit 28");

    // dS of +/-2^127 times q of +/-0.5 to 32: products up to ep 254 stay finite and those above are infinities,
    // first in the even lanes of each pair and then in the odd ones
    for (int d = 0; d < 64; d++) values[d] = d % 2 == 0 ? beyond[(d / 2) % 4] : 16'h3F00;
    traffic.send_row_query(29, values);
    traffic.send_row_stat(29, 32'h0000_0000, 32'h0000_0000);
    for (int d = 0; d < 64; d++) values[d] = d % 2 == 1 ? beyond[(d / 2) % 4] : 16'h3F00;
    traffic.send_row_query(31, values);
    traffic.send_row_stat(31, 32'h0000_0000, 32'h0000_0000);
    traffic.angle_table(2, 16'h3F80, 16'h0000);
    traffic.angle_table(3, 16'h3F80, 16'h0000);
    wait_fabric(4000, "rows for products beyond the range");
    traffic.key_beat(29, 2, 1, 1'b0, 1'b1, 1'b1, '0, {32'hFF00_0000, 32'h7F00_0000});
    traffic.key_beat(31, 3, 1, 1'b1, 1'b1, 1'b1, '0, {32'h7F00_0000, 32'hFF00_0000});
    traffic.bank_read_clear(1);
    check_quiet_status("products beyond the range");
    expect_model(F_PROB_SPECIAL, 0, "products beyond the range");
    expect_model(F_DRAIN_SPECIAL, 1, "products beyond the range");
  endtask

  // MALFORMED PACKETS
  task automatic test_malformed();
    logic [15:0] values [64];
    logic [255:0] data;

    fab_out_ready_percent = 70;
    traffic.fab_gap_percent = 20;
    traffic.fab_gap_max = 3;
    set_up(16);

    // a stray beat, then a status read and a clear of frame_error
    traffic.push_fab({8{source.next32()}}, 1'b0, 1'b1, 0);
    check_quiet_status("a stray beat");
    expect_model(F_FRAME_ERROR, 1, "a stray beat");
    traffic.status_clear(16'h0020);
    check_quiet_status("frame_error cleared");
    expect_model(F_FRAME_ERROR, 0, "frame_error cleared");

    // unknown opcodes, alone and with beats to drop
    traffic.push_fab(header(4'h0, traffic.new_tag(), 8'd1, '0), 1'b1, 1'b1, 0);
    traffic.push_fab(header(4'h9, traffic.new_tag(), 8'd2, '0), 1'b1, 1'b0, 0);
    traffic.push_fab({8{source.next32()}}, 1'b0, 1'b0, 0);
    traffic.push_fab({8{source.next32()}}, 1'b0, 1'b0, 1);
    traffic.push_fab({8{source.next32()}}, 1'b0, 1'b1, 0);
    traffic.push_fab(header(4'hF, traffic.new_tag(), 8'd3, 16'hFFFF), 1'b1, 1'b0, 0);
    traffic.push_fab({8{source.next32()}}, 1'b0, 1'b1, 0);
    status_read(1'b0);

    // short packets: a statistics write cut at its header, a query write cut after two data beats
    traffic.push_fab(header(OP_ROW_STAT_WRITE, traffic.new_tag(), 8'd4, '0), 1'b1, 1'b1, 0);
    for (int d = 0; d < 64; d++) values[d] = source.query();
    traffic.push_fab(header(OP_ROW_QUERY_WRITE, traffic.new_tag(), 8'd5, '0), 1'b1, 1'b0, 0);
    for (int j = 0; j < 16; j++) data[16 * j +: 16] = values[j];
    traffic.push_fab(data, 1'b0, 1'b0, 0);
    for (int j = 0; j < 16; j++) data[16 * j +: 16] = values[16 + j];
    traffic.push_fab(data, 1'b0, 1'b1, 0);

    // a statistics write with two beats too many
    data = {source.next32(), source.next32(), source.next32(), source.next32(), source.next32(), source.next32(),
            source.dsub(), source.lse()};
    traffic.push_fab(header(OP_ROW_STAT_WRITE, traffic.new_tag(), 8'd6, '0), 1'b1, 1'b0, 0);
    traffic.push_fab(data, 1'b0, 1'b0, 0);
    traffic.push_fab({8{source.next32()}}, 1'b0, 1'b0, 0);
    traffic.push_fab({8{source.next32()}}, 1'b0, 1'b1, 0);

    // a header that cuts a query write after one data beat
    traffic.push_fab(header(OP_ROW_QUERY_WRITE, traffic.new_tag(), 8'd7, '0), 1'b1, 1'b0, 0);
    for (int j = 0; j < 16; j++) data[16 * j +: 16] = source.query();
    traffic.push_fab(data, 1'b0, 1'b0, 0);
    traffic.push_fab(header(OP_STATUS_READ, traffic.new_tag(), 8'd0, '0), 1'b1, 1'b1, 0);

    // stray beats between well-formed requests
    traffic.push_fab({8{source.next32()}}, 1'b0, 1'b0, 0);
    traffic.send_row_stat(8, source.lse(), source.dsub());
    traffic.push_fab({8{source.next32()}}, 1'b0, 1'b1, 2);
    traffic.push_fab({8{source.next32()}}, 1'b0, 1'b0, 0);
    status_read(1'b0);
    wait_fabric(4000, "malformed packets");

    // the rows that the packets touched, through dS and the partial sums
    traffic.push_pass(0, 0, 1'b1, 48, 0, 16, 1'b1, 0);
    traffic.bank_read_clear(0);
    check_quiet_status("malformed packets");
    expect_model(F_FRAME_ERROR, 1, "malformed packets");

    // a table write cut after three data beats leaves its slot unloaded
    traffic.push_fab(header(OP_TABLE_WRITE, traffic.new_tag(), 8'd0, '0), 1'b1, 1'b0, 0);
    for (int b = 0; b < 3; b++) traffic.push_fab({8{source.next32()}}, 1'b0, b == 2, 0);
    check_quiet_status("a cut table write");
    expect_model(F_LOADED0, 0, "a cut table write");
    traffic.status_clear(16'h0020);
    check_quiet_status("the end of the malformed test");
  endtask

  // OVERRUN AND UNCLOSED PASSES
  task automatic test_errors();
    set_up(32);

    // unclosed pass on bank 0: the open pass is lost and the next one drains alone
    traffic.push_pass(0, 0, 1'b1, 30, 0, 32, 1'b0, 0);
    traffic.push_pass(0, 0, 1'b1, 40, 4, 32, 1'b1, 0);
    traffic.bank_read(0);
    check_quiet_status("an unclosed pass");
    expect_model(F_PASS_UNCLOSED, 1, "an unclosed pass");
    expect_model(F_LOADED0 + 0, 0, "an unclosed pass");
    traffic.status_clear(16'h0010);

    // a lost block-last pass leaves bank 1 filling until another block-last pass drains
    traffic.push_pass(1, 1, 1'b1, 20, 2, 32, 1'b0, 0);
    traffic.push_pass(2, 1, 1'b0, 25, 9, 32, 1'b1, 0);
    wait_closes(closes + 1, 2000, "the pass after the lost one");
    traffic.bank_read(1);
    status_read(1'b0);
    wait_cycles(400);
    traffic.push_pass(3, 1, 1'b1, 30, 1, 32, 1'b1, 0);
    check_quiet_status("a lost block-last pass");
    expect_model(F_BANK1, BANK_HELD, "a lost block-last pass");

    // overrun while the previous drain waits for its table: the 257th beat waits too
    traffic.bank_clear(0);
    traffic.bank_clear(1);
    traffic.status_clear(16'h003F);
    traffic.send_table(2);
    wait_fabric(2000, "set-up");
    traffic.push_pass(3, 0, 1'b0, 10, 0, 32, 1'b1, 0);
    traffic.push_pass(2, 0, 1'b0, 257, 3, 32, 1'b0, 0);
    wait_accepted(te_accepted + 10 + 256, 2000, "the overrun pass");
    wait_cycles(100);
    if (!(pass_open && pass_beats == 256)) fail("bench: the 257th beat was not held back");
    traffic.send_table(3);
    traffic.push_beat(traffic.make_beat(4, 0, 0, 1'b0, 1'b0, 1'b0), 0);
    traffic.push_beat(traffic.make_beat(5, 0, 0, 1'b1, 1'b0, 1'b0), 3);
    traffic.push_beat(traffic.make_beat(6, 0, 0, 1'b0, 1'b0, 1'b1), 0);
    wait_stream(2000, "the overrun pass");
    check_quiet_status("an overrun");
    expect_model(F_PASS_OVERRUN, 1, "an overrun");
    expect_model(F_STREAM_DISCARD, 1, "an overrun");

    // a first beat ends the discard and starts a pass
    traffic.push_pass(1, 0, 1'b1, 80, 7, 32, 1'b1, 0);
    wait_accepted(te_accepted + 40, 1000, "the pass after the overrun");
    expect_model(F_STREAM_DISCARD, 0, "in the pass after an overrun");
    status_read(1'b1);
    traffic.bank_read_clear(0);
    check_quiet_status("after an overrun");

    // a 256-beat pass without a last beat, then a first beat: unclosed, not an overrun
    traffic.status_clear(16'h003F);
    traffic.send_table(0);
    traffic.push_pass(1, 1, 1'b0, 256, 0, 32, 1'b0, 0);
    traffic.push_pass(0, 1, 1'b1, 8, 0, 32, 1'b1, 0);
    traffic.bank_read_clear(1);
    check_quiet_status("a full unclosed pass");
    expect_model(F_PASS_UNCLOSED, 1, "a full unclosed pass");
    expect_model(F_PASS_OVERRUN, 0, "a full unclosed pass");
  endtask

  // LATE TABLE AND SHORT KEY BLOCK
  task automatic test_late_table();
    set_up(64);

    // block on bank 0 with every slot loaded in time
    for (int p = 0; p < 4; p++) traffic.push_pass(p, 0, p == 3, 80, 3 * p, 64, 1'b1, 0);
    traffic.send_table(0);
    traffic.send_table(1);
    wait_stream(4000, "the first block");

    // block on bank 1 whose slot 2 table comes late: its drain waits and the next last beat is refused
    traffic.push_pass(0, 1, 1'b0, 70, 1, 64, 1'b1, 0);
    traffic.push_pass(1, 1, 1'b0, 70, 2, 64, 1'b1, 0);
    traffic.push_pass(2, 1, 1'b0, 70, 3, 64, 1'b1, 0);
    traffic.push_pass(3, 1, 1'b1, 40, 4, 64, 1'b1, 0);
    traffic.send_table(3);
    wait_closes(closes + 3, 4000, "the pass with the late table");
    wait_cycles(400);
    if (!drain_waiting) fail("bench: the drain of the late slot did not wait");
    if (traffic.te_queue.size() != 0 || !te_busy) fail("the stream went past a last beat while a drain waited");
    traffic.send_table(2);
    traffic.bank_read_clear(0);
    traffic.bank_read_clear(1);
    wait_quiet(4000, "the late table");

    // short key block on bank 0 with two slots, then a full block whose four loads must not hang
    for (int p = 0; p < 2; p++) traffic.send_table(p);
    traffic.push_pass(0, 0, 1'b0, 90, 10, 64, 1'b1, 0);
    traffic.push_pass(1, 0, 1'b1, 90, 20, 64, 1'b1, 0);
    wait_stream(2000, "the short block");
    for (int p = 0; p < 4; p++) traffic.send_table(p);
    for (int p = 0; p < 4; p++) traffic.push_pass(p, 1, p == 3, 60, 30 + p, 64, 1'b1, 0);
    traffic.bank_read_clear(0);
    traffic.bank_read_clear(1);
    check_quiet_status("the short block");
    $display("FIGURE late_drain_cycles %0d", late_drain_cycles_max);
  endtask

  // RANDOM TRAFFIC
  task automatic test_random();
    int bank;
    int passes;
    int length;
    int pair;

    traffic.te_gap_percent = 20;
    traffic.te_gap_max = 6;
    traffic.fab_gap_percent = 20;
    traffic.fab_gap_max = 4;
    fab_out_ready_percent = 60;
    traffic.te_garbage_fields = 1;
    source.special_percent = seed % 3;
    set_up(64);

    for (int block = 0; block < 8; block++) begin
      bank = block % 2;
      passes = source.range(1, 4);
      for (int i = 0; i < passes; i++) begin
        pair = source.below(4);
        case (source.below(5))
          0: length = source.range(1, 8);
          1, 2: length = source.range(9, 120);
          3: length = source.range(121, 200);
          default: length = source.range(201, 256);
        endcase
        traffic.push_pass(pair, bank, i == passes - 1, length, source.below(64), 64, 1'b1,
                  source.chance(30) ? source.range(1, 200) : 0);
        traffic.send_table(pair);
        if (source.chance(25)) traffic.send_row(source.below(64));
        if (source.chance(30)) status_read(1'b0);
      end
      if (source.chance(50)) begin
        traffic.bank_read_clear(bank);
      end else begin
        traffic.bank_read(bank);
        traffic.bank_clear(bank);
      end
    end
    wait_stream(30000, "random traffic");
    check_quiet_status("random traffic");
  endtask
