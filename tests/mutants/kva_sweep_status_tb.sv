// Sweep status under a held emit stream
`timescale 1ns/1ps

module kva_sweep_status_tb;
  import kva_model_pkg::*;

  localparam bit [5:0] ADDR_STATUS = 6'h11;
  localparam bit [5:0] ADDR_ACCEPTED = 6'h12;
  localparam bit [5:0] ADDR_SPILLED = 6'h13;
  localparam bit [5:0] ADDR_EMITTED = 6'h14;

  localparam bit [3:0] FILL_JOB = 4'd1;
  localparam bit [3:0] SWEEP_JOB = 4'd2;
  localparam int SWEEP_ENTRIES = 96;

  // Pairs that a stalled path to bank 0 holds in front of the top's result path: the skid (2), the bank
  // queue (2 at the design's depth), the bank's input buffer (3) and its result buffer (4). The send
  // register is empty at a standstill, because the top's three credits are all spent on the input buffer.
  localparam int FRONT_HOLD = 11;

  // Clocks and resets
  real clk_period = 1.0;
  real reg_period = 4.0;
  logic clk = 0;
  logic reg_clk = 0;
  logic rst_n = 0;
  logic reg_rst_n = 0;
  longint cycle = 0;
  longint watchdog_cycles = 40000;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever begin
      #(clk_period / 2.0) clk = 1;
      #(clk_period / 2.0) clk = 0;
    end
  end

  initial begin
    #(0.7131);
    forever begin
      #(reg_period / 2.0) reg_clk = 1;
      #(reg_period / 2.0) reg_clk = 0;
    end
  end

  // Engine ports
  logic pair0_valid = 0;
  logic [127:0] pair0_data = 0;
  logic pair0_ready;
  logic pair1_ready;
  logic spill_valid;
  logic [127:0] spill_data;
  logic emit_valid;
  logic [191:0] emit_data;
  logic emit_ready = 0;
  logic reg_req = 0;
  logic reg_write = 0;
  logic [5:0] reg_addr = 0;
  logic [31:0] reg_wdata = 0;
  logic reg_ack;
  logic [31:0] reg_rdata;

  kva_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .pair0_valid(pair0_valid),
    .pair0_data (pair0_data),
    .pair0_ready(pair0_ready),
    .pair1_valid(1'b0),
    .pair1_data ('0),
    .pair1_ready(pair1_ready),
    .spill_valid(spill_valid),
    .spill_data (spill_data),
    .spill_ready(1'b1),
    .emit_valid (emit_valid),
    .emit_data  (emit_data),
    .emit_ready (emit_ready),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b0),
    .scan_in    ('0),
    .scan_out   ()
  );

  // Errors and progress
  string test_name = "sweep_status";
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 12)
      $display("ERROR at clk cycle %0d: %s", cycle, message);
  endfunction

  function automatic void note(string message);
    $display("kva_sweep_status_tb: cycle %0d: %s", cycle, message);
  endfunction

  // Pair words of bank 0 under the reset seed. Index bits [9:2] pick the set, and bits [1:0] repeated
  // at [11:10] cancel in the hash, so they give four keys of one set.
  function automatic bit [31:0] test_index(int set_bits, int key);
    return (32'(set_bits) << 2) | 32'(key) | (32'(key) << 10);
  endfunction

  function automatic pair_t make_test_pair(bit [3:0] job, bit [31:0] index, int number);
    bit [63:0] values;
    values = {16'h4100 + 16'(number % 64), 16'hC000 + 16'(number % 64), 16'h4000 + 16'(number % 64),
              16'h3F80 + 16'(number % 64)};
    return make_pair(index, job, values, 16'(number), 12'h000);
  endfunction

  // Fill pairs, one set each
  function automatic pair_t fill_pair(int number);
    return make_test_pair(FILL_JOB, test_index(number, 0), number);
  endfunction

  // Sweep pairs take all four ways of the top sets, which the sweep reads last
  int sweep_set_bits [$];

  function automatic pair_t sweep_pair(int number);
    int sets;
    sets = sweep_set_bits.size();
    return make_test_pair(SWEEP_JOB, test_index(sweep_set_bits[number % sets], number / sets), number);
  endfunction

  function automatic emit_t expected_emit(pair_t pair, bit [1:0] way);
    bit [9:0] place;
    bit [127:0] sums;
    place = hash(pair_index(pair), pair_job(pair), 32'h0);
    for (int lane = 0; lane < 4; lane++)
      sums[32 * lane +: 32] = bf16_to_fp32(pair_value(pair, lane));
    return make_emit(pair_index(pair), sums, 12'd1, pair_job(pair), place[1:0], place[9:2], way);
  endfunction

  // Output monitor
  emit_t emits [$];
  longint emits_seen = 0;
  longint spills_seen = 0;
  longint accepted_seen = 0;

  always @(posedge clk) begin
    cycle++;
    if (cycle > watchdog_cycles) begin
      $display("ERROR watchdog: run passed %0d clk cycles", watchdog_cycles);
      $display("BENCH FAIL");
      $finish;
    end
    if (rst_n && emit_valid && emit_ready) begin
      emits.push_back(emit_data);
      emits_seen++;
    end
    if (rst_n && spill_valid) begin
      spills_seen++;
      fail($sformatf("unexpected spill of index %h", spill_data[31:0]));
    end
    if (rst_n && pair0_valid && pair0_ready)
      accepted_seen++;
  end

  // Register transfer, driven a little after the reg_clk edge
  task automatic reg_access(input bit write, input bit [5:0] address, input bit [31:0] data,
                            output bit [31:0] read_data);
    int waited = 0;
    read_data = 0;
    @(posedge reg_clk);
    #(0.25);
    reg_req = 1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    forever begin
      @(posedge reg_clk);
      if (reg_ack) begin
        read_data = reg_rdata;
        #(0.25);
        reg_req = 0;
        return;
      end
      waited++;
      if (waited > 2000) begin
        fail($sformatf("register access to %h not answered", address));
        #(0.25);
        reg_req = 0;
        return;
      end
    end
  endtask

  task automatic read_reg(input bit [5:0] address, output bit [31:0] value);
    reg_access(0, address, 0, value);
  endtask

  task automatic write_reg(input bit [5:0] address, input bit [31:0] value);
    bit [31:0] unused;
    reg_access(1, address, value, unused);
  endtask

  task automatic check_reg(input bit [5:0] address, input bit [31:0] expected, input string what);
    bit [31:0] value;
    read_reg(address, value);
    if (value !== expected)
      fail($sformatf("%s: register %h read %h, expected %h", what, address, value, expected));
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // Present pairs on stream 0 from a falling edge. A stall limit stops the stream after that many
  // cycles without a move and leaves the waiting pair presented.
  task automatic send_pairs(input bit sweep, input int first, input int count, input int stall_limit,
                            output int moved);
    int stalled = 0;
    moved = 0;
    @(negedge clk);
    pair0_valid = 1;
    pair0_data = sweep ? sweep_pair(first) : fill_pair(first);
    forever begin
      if (pair0_ready) begin
        moved++;
        stalled = 0;
        @(negedge clk);
        if (moved == count) begin
          pair0_valid = 0;
          return;
        end
        pair0_data = sweep ? sweep_pair(first + moved) : fill_pair(first + moved);
      end else begin
        stalled++;
        if (stall_limit > 0 && stalled >= stall_limit)
          return;
        @(negedge clk);
      end
    end
  endtask

  task automatic wait_status(input bit [31:0] mask, input bit [31:0] expected, input string what);
    bit [31:0] status;
    int reads = 0;
    do begin
      read_reg(ADDR_STATUS, status);
      reads++;
    end while ((status & mask) !== expected && reads < 200);
    if ((status & mask) !== expected)
      fail($sformatf("%s: STATUS read %h, expected %h under mask %h", what, status, expected, mask));
  endtask

  // Run
  int fill_moved;
  int fill_total;
  int top_hold;
  int sweep_moved;
  int remaining;
  bit sweep_seen_ended;
  bit [31:0] status;
  emit_t word;
  emit_t expected_word [bit [31:0]];

  initial begin
    void'($value$plusargs("test=%s", test_name));
    if (test_name != "sweep_status")
      fail({"unknown test ", test_name});

    // Pick the set bits that give the top sets of bank 0 for the sweep job
    for (int set_bits = 0; set_bits < 256; set_bits++) begin
      bit [9:0] place;
      place = hash(test_index(set_bits, 0), SWEEP_JOB, 32'h0);
      if (place[9:2] >= 8'(256 - SWEEP_ENTRIES / 4))
        sweep_set_bits.push_back(set_bits);
    end

    // Check that every test pair lands where it should
    for (int number = 0; number < 256; number++) begin
      bit [9:0] place;
      place = hash(pair_index(fill_pair(number)), FILL_JOB, 32'h0);
      if (place[1:0] != 2'd0)
        fail($sformatf("fill pair %0d hashes to bank %0d", number, place[1:0]));
    end
    for (int number = 0; number < SWEEP_ENTRIES; number++) begin
      bit [9:0] place;
      place = hash(pair_index(sweep_pair(number)), SWEEP_JOB, 32'h0);
      if (place[1:0] != 2'd0 || place[9:2] < 8'(256 - SWEEP_ENTRIES / 4))
        fail($sformatf("sweep pair %0d hashes to bank %0d set %0d", number, place[1:0], place[9:2]));
    end

    // Reset both domains
    #(10 * clk_period + 0.3);
    reg_rst_n = 1;
    #(0.41);
    rst_n = 1;
    wait_status(32'h1, 32'h0, "initialization");
    note("initialized");

    // Fill the result path of bank 0 with emits while the emit stream is held
    write_reg(6'(FILL_JOB), 32'd1);
    send_pairs(0, 0, 1000, 300, fill_moved);
    top_hold = fill_moved - FRONT_HOLD;
    note($sformatf("held emit stream took %0d pairs, so the top holds %0d results of bank 0 beyond the bank",
                   fill_moved, top_hold));
    if (top_hold < 64 + 3)
      fail($sformatf("the top holds %0d results, fewer than its emit queue and merge buffer", top_hold));
    if (top_hold + 4 >= SWEEP_ENTRIES)
      fail($sformatf("the top holds %0d results, too many for %0d sweep entries to stall in the bank",
                     top_hold, SWEEP_ENTRIES));

    // Let the fill out, with the pair still presented
    @(negedge clk);
    emit_ready = 1;
    begin
      int last_moved;
      send_pairs(0, fill_moved, 1, 0, last_moved);
    end
    fill_total = fill_moved + 1;
    wait_cycles(200);
    if (emits.size() != fill_total)
      fail($sformatf("%0d fill emits seen, expected %0d", emits.size(), fill_total));
    for (int number = 0; number < fill_total && emits.size() > 0; number++) begin
      word = emits.pop_front();
      if (word !== expected_emit(fill_pair(number), 2'd0))
        fail($sformatf("fill emit %0d is %h, expected %h", number, word, expected_emit(fill_pair(number), 2'd0)));
    end
    emits.delete();
    wait_status(32'h6, 32'h4, "engine empty after the fill");
    note($sformatf("fill of %0d emits out, engine empty", fill_total));

    // Open the sweep job's entries, the ways of each set in turn
    write_reg(6'(SWEEP_JOB), 32'd100);
    send_pairs(1, 0, SWEEP_ENTRIES, 0, sweep_moved);
    wait_cycles(100);
    if (emits.size() != 0)
      fail("an entry of the sweep job was emitted before the sweep");
    for (int number = 0; number < SWEEP_ENTRIES; number++) begin
      pair_t pair;
      pair = sweep_pair(number);
      expected_word[pair_index(pair)] = expected_emit(pair, 2'(number / (SWEEP_ENTRIES / 4)));
    end

    // Close the job while the emit stream is held
    @(negedge clk);
    emit_ready = 0;
    write_reg(6'(SWEEP_JOB), 32'd0);
    note($sformatf("job %0d closed with %0d entries in bank 0, emit stream held", SWEEP_JOB, SWEEP_ENTRIES));
    wait_cycles(2000);

    // Let the sweep emits out one at a time. While more remain than the top can hold, some are still
    // in the bank, so STATUS[1] must read high.
    sweep_seen_ended = 0;
    for (int taken = 0; taken <= SWEEP_ENTRIES; taken++) begin
      remaining = SWEEP_ENTRIES - taken;
      read_reg(ADDR_STATUS, status);
      if (remaining > top_hold && !status[1])
        fail($sformatf("STATUS[1] low with %0d sweep emits still inside, more than the top holds (%0d)",
                       remaining, top_hold));
      if (!status[1] && !sweep_seen_ended) begin
        note($sformatf("STATUS[1] first read low with %0d sweep emits inside", remaining));
        sweep_seen_ended = 1;
      end
      if (remaining == 0)
        break;

      // Take exactly one word
      @(negedge clk);
      if (!emit_valid) begin
        fail($sformatf("no emit offered with %0d sweep emits inside", remaining));
        break;
      end
      emit_ready = 1;
      @(negedge clk);
      emit_ready = 0;
      wait_cycles(40);
    end

    // Check the sweep emits as one unordered group
    if (emits.size() != SWEEP_ENTRIES)
      fail($sformatf("%0d sweep emits seen, expected %0d", emits.size(), SWEEP_ENTRIES));
    while (emits.size() > 0) begin
      word = emits.pop_front();
      if (!expected_word.exists(word[31:0]))
        fail($sformatf("sweep emit %h is not an open entry of job %0d", word, SWEEP_JOB));
      else if (word !== expected_word[word[31:0]])
        fail($sformatf("sweep emit %h, expected %h", word, expected_word[word[31:0]]));
      else
        expected_word.delete(word[31:0]);
    end

    // Check the registers once everything has left
    check_reg(ADDR_STATUS, 32'h4, "STATUS after the sweep");
    check_reg(ADDR_ACCEPTED, 32'(fill_total + SWEEP_ENTRIES), "PAIRS_ACCEPTED");
    check_reg(ADDR_SPILLED, 32'd0, "PAIRS_SPILLED");
    check_reg(ADDR_EMITTED, 32'(fill_total + SWEEP_ENTRIES), "ENTRIES_EMITTED");
    if (accepted_seen != fill_total + SWEEP_ENTRIES)
      fail($sformatf("%0d pairs moved, expected %0d", accepted_seen, fill_total + SWEEP_ENTRIES));

    if (errors == 0) begin
      note("all checks passed");
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
