// Engine top-level testbench
`timescale 1ns/100fs

module kva_tb;
  import kva_model_pkg::*;

  localparam bit [5:0] ADDR_SEED = 6'h10;
  localparam bit [5:0] ADDR_STATUS = 6'h11;
  localparam bit [5:0] ADDR_ACCEPTED = 6'h12;
  localparam bit [5:0] ADDR_SPILLED = 6'h13;
  localparam bit [5:0] ADDR_EMITTED = 6'h14;

  localparam int GEN_NONE = 0;
  localparam int GEN_WORKLOAD = 1;
  localparam int GEN_RANDOM = 2;
  localparam int GEN_HOTSET = 3;
  localparam int GEN_ORDER = 4;

  // Run options
  string test_name = "workload";
  int unsigned run_seed = 1;
  real clk_period = 1.111;
  real reg_period = 4.0;
  real reg_phase = 0.7131;
  string reset_choice = "all";
  int phase_steps;
  longint watchdog_cycles = 60000;

  // Clocks, resets and ports
  logic clk = 0;
  logic reg_clk = 0;
  logic rst_n = 0;
  logic reg_rst_n = 0;

  logic pair0_valid;
  logic [127:0] pair0_data;
  logic pair0_ready;
  logic pair1_valid;
  logic [127:0] pair1_data;
  logic pair1_ready;
  logic spill_valid;
  logic [127:0] spill_data;
  logic spill_ready;
  logic emit_valid;
  logic [191:0] emit_data;
  logic emit_ready;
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
    .pair1_valid(pair1_valid),
    .pair1_data (pair1_data),
    .pair1_ready(pair1_ready),
    .spill_valid(spill_valid),
    .spill_data (spill_data),
    .spill_ready(spill_ready),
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

  kva_model model;

  // Random numbers, the same in every simulator
  bit [63:0] random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic bit [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // Errors and progress
  int errors = 0;
  bit verbose = 0;
  bit sweep_may_run = 0;
  longint cycle = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 12)
      $display("ERROR at clk cycle %0d (%0t): %s", cycle, $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("kva_tb %s: cycle %0d: %s", test_name, cycle, message);
  endfunction

  // Clock generation
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever begin
      #(clk_period / 2.0) clk = 1;
      #(clk_period / 2.0) clk = 0;
    end
  end

  initial begin
    #(reg_phase);
    forever begin
      #(reg_period / 2.0) reg_clk = 1;
      #(reg_period / 2.0) reg_clk = 0;
    end
  end

  // Bench control, written between clk edges
  pair_t feed [2][$];
  int valid_percent [2] = '{100, 100};
  int spill_ready_percent = 100;
  int emit_ready_percent = 100;
  bit spill_hold = 0;
  bit emit_hold = 0;
  int ready_run_length = 1;
  int generator = GEN_NONE;
  bit job_blocked [16];
  bit special_values = 0;

  // Stream state
  logic source_valid [2] = '{0, 0};
  pair_t source_data [2] = '{0, 0};
  int core_reset_edges = 0;
  longint reset_release_cycle = 0;
  bit release_seen = 0;
  bit spill_waiting = 0;
  bit emit_waiting = 0;
  logic [127:0] spill_waiting_data;
  logic [191:0] emit_waiting_data;
  int ready_hold_left = 0;
  longint accepted_total = 0;
  longint last_output_cycle = 0;
  int both_blocked_run = 0;
  int longest_both_blocked = 0;
  int stream1_blocked_while_stream0_moves = 0;
  bit window_open = 0;
  int window_stalls = 0;
  longint first_stall_cycle = 0;
  emit_t emit_log [$];
  pair_t spill_log [$];
  bit log_outputs = 0;

  // Sink readiness, with an optional flip between clock edges
  logic spill_ready_drive = 0;
  logic emit_ready_drive = 0;
  logic spill_ready_flip = 0;
  logic emit_ready_flip = 0;
  bit mid_cycle_checks = 0;

  assign spill_ready = spill_ready_drive ^ spill_ready_flip;
  assign emit_ready = emit_ready_drive ^ emit_ready_flip;
  assign pair0_valid = source_valid[0];
  assign pair0_data = source_data[0];
  assign pair1_valid = source_valid[1];
  assign pair1_data = source_data[1];

  function automatic bit stream_ready(int stream);
    return (stream == 0) ? pair0_ready : pair1_ready;
  endfunction

  // Clock edge: monitors, model, sources and sinks
  always @(posedge clk) begin
    bit moved [2];
    string message;

    cycle++;
    if (cycle > watchdog_cycles) begin
      $display("ERROR watchdog: run passed %0d clk cycles", watchdog_cycles);
      $display("BENCH FAIL");
      $finish;
    end

    if (!rst_n)
      core_reset_edges++;
    else
      core_reset_edges = 0;

    // Check ports inactive in reset, from the second reset on, since the state before the first is unknown
    if (core_reset_edges >= 2 && release_seen && (pair0_ready || pair1_ready || spill_valid || emit_valid))
      fail("a stream port is active while rst_n is low");
    if (rst_n && release_seen && cycle - reset_release_cycle < 256 && (pair0_ready || pair1_ready))
      fail($sformatf("pair ready high %0d cycles after rst_n rose, before the table can be cleared",
                     cycle - reset_release_cycle));
    if (rst_n && release_seen && cycle - reset_release_cycle > 2
        && $isunknown({pair0_ready, pair1_ready, spill_valid, emit_valid}))
      fail("a stream control output is unknown after reset");

    // Take accepted pairs, stream 0 first
    for (int s = 0; s < 2; s++)
      moved[s] = source_valid[s] && stream_ready(s);
    if (core_reset_edges == 0) begin
      for (int s = 0; s < 2; s++)
        if (moved[s]) begin
          model.accept(source_data[s]);
          accepted_total++;
          if (generator == GEN_HOTSET
              && model.place(pair_index(source_data[s]), pair_job(source_data[s])) == hot_place)
            hot_accepted++;
        end
      if (moved[0] && !pair1_ready && source_valid[1])
        stream1_blocked_while_stream0_moves++;
      if (window_open && (source_valid[0] && !pair0_ready || source_valid[1] && !pair1_ready)) begin
        if (window_stalls == 0)
          first_stall_cycle = cycle;
        window_stalls++;
      end
      if (!pair0_ready && !pair1_ready) begin
        both_blocked_run++;
        if (both_blocked_run > longest_both_blocked)
          longest_both_blocked = both_blocked_run;
      end else begin
        both_blocked_run = 0;
      end
    end

    // Check words held while not taken
    if (core_reset_edges == 0 && spill_waiting && !(spill_valid && spill_data == spill_waiting_data))
      fail($sformatf("spill word changed or dropped before it moved: held %h, now valid %b data %h",
                     spill_waiting_data, spill_valid, spill_data));
    if (core_reset_edges == 0 && emit_waiting && !(emit_valid && emit_data == emit_waiting_data))
      fail($sformatf("emit word changed or dropped before it moved: held %h, now valid %b data %h",
                     emit_waiting_data, emit_valid, emit_data));
    spill_waiting = core_reset_edges == 0 && spill_valid && !spill_ready;
    emit_waiting = core_reset_edges == 0 && emit_valid && !emit_ready;
    spill_waiting_data = spill_data;
    emit_waiting_data = emit_data;

    // Check words that moved
    if (core_reset_edges == 0 && spill_valid && spill_ready) begin
      message = model.check_spill(spill_data);
      if (message != "")
        fail(message);
      if (log_outputs)
        spill_log.push_back(spill_data);
      last_output_cycle = cycle;
    end
    if (core_reset_edges == 0 && emit_valid && emit_ready) begin
      message = model.check_emit(emit_data);
      if (message != "")
        fail(message);
      if (log_outputs)
        emit_log.push_back(emit_data);
      last_output_cycle = cycle;
    end

    // Present next pairs
    for (int s = 0; s < 2; s++)
      if (!source_valid[s] || moved[s]) begin
        if (feed[s].size() == 0 && generator != GEN_NONE)
          generate_pair(s);
        if (feed[s].size() != 0 && !job_blocked[pair_job(feed[s][0])] && chance(valid_percent[s])) begin
          source_valid[s] <= 1;
          source_data[s] <= feed[s].pop_front();
        end else begin
          source_valid[s] <= 0;
        end
      end

    // Drive sink readiness in runs of cycles
    if (ready_hold_left > 0) begin
      ready_hold_left--;
    end else begin
      ready_hold_left = random_below(ready_run_length);
      spill_ready_drive <= !spill_hold && chance(spill_ready_percent);
      emit_ready_drive <= !emit_hold && chance(emit_ready_percent);
    end
    if (spill_hold)
      spill_ready_drive <= 0;
    if (emit_hold)
      emit_ready_drive <= 0;
  end

  // Flip sink readiness between edges; output valids and pair readiness must not follow
  always @(negedge clk) begin
    logic [1:0] valid_before;
    logic [1:0] ready_before;
    #(0.1);
    valid_before = {spill_valid, emit_valid};
    ready_before = {pair1_ready, pair0_ready};
    if (mid_cycle_checks && rst_n && !spill_hold && !emit_hold) begin
      spill_ready_flip = random_word() % 2;
      emit_ready_flip = random_word() % 2;
    end else begin
      spill_ready_flip = 0;
      emit_ready_flip = 0;
    end
    #(0.1);
    if (mid_cycle_checks && rst_n && {spill_valid, emit_valid} != valid_before)
      fail("spill_valid or emit_valid changed between clock edges when ready changed");
    if (mid_cycle_checks && rst_n && {pair1_ready, pair0_ready} != ready_before)
      fail("a pair ready changed between clock edges");
  end

  initial begin
    foreach (job_blocked[j])
      job_blocked[j] = 0;
  end

  // Register port monitor
  int reg_reset_edges = 0;
  bit ack_before = 0;
  int acks_seen = 0;
  bit requester_reset = 0;

  always @(posedge reg_clk) begin
    if (!reg_rst_n)
      reg_reset_edges++;
    else
      reg_reset_edges = 0;
    if (reg_reset_edges >= 2 && release_seen && reg_ack)
      fail("reg_ack high while reg_rst_n is low");
    if (reg_reset_edges == 0 && reg_ack) begin
      if (!reg_req)
        fail("reg_ack high with no request pending");
      if (ack_before)
        fail("reg_ack high for two reg_clk cycles");
      acks_seen++;
    end
    ack_before = reg_reset_edges == 0 && reg_ack;
  end

  // The requester is reset with the register port.
  always @(negedge reg_rst_n) begin
    reg_req = 0;
    requester_reset = 1;
  end

  // Register transfer
  realtime drive_delay = 0.25;
  realtime request_time = 0;
  realtime answer_time = 0;
  bit request_started = 0;

  task automatic reg_access(input bit write, input bit [5:0] address, input bit [31:0] data,
                            output bit [31:0] read_data, output bit answered, input int limit = 4000);
    int waited = 0;
    answered = 0;
    read_data = 0;
    // Drive the port a little after the edge, as a flop would, so that no simulator sees a race
    @(posedge reg_clk);
    #(drive_delay);
    requester_reset = 0;
    reg_req = 1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    request_time = $realtime;
    request_started = 1;
    forever begin
      @(posedge reg_clk);
      if (requester_reset) begin
        request_started = 0;
        return;
      end
      if (reg_ack) begin
        read_data = reg_rdata;
        answered = 1;
        answer_time = $realtime;
        #(drive_delay);
        reg_req = 0;
        request_started = 0;
        return;
      end
      waited++;
      if (waited > limit) begin
        fail($sformatf("register %s of address %h not answered in %0d reg_clk cycles",
                       write ? "write" : "read", address, limit));
        #(drive_delay);
        reg_req = 0;
        request_started = 0;
        return;
      end
    end
  endtask

  task automatic read_reg(input bit [5:0] address, output bit [31:0] value);
    bit answered;
    reg_access(0, address, 0, value, answered);
  endtask

  task automatic write_reg(input bit [5:0] address, input bit [31:0] value);
    bit answered;
    bit [31:0] unused;
    reg_access(1, address, value, unused, answered);
  endtask

  task automatic check_reg(input bit [5:0] address, input bit [31:0] expected, input string what);
    bit [31:0] value;
    read_reg(address, value);
    if (value !== expected)
      fail($sformatf("%s: register %h read %h, expected %h", what, address, value, expected));
  endtask

  task automatic check_status_bits(input bit [31:0] mask, input bit [31:0] expected, input string what);
    bit [31:0] value;
    read_reg(ADDR_STATUS, value);
    if ((value & mask) !== expected)
      fail($sformatf("%s: STATUS read %h, expected %h under mask %h", what, value, expected, mask));
  endtask

  function automatic bit [31:0] expected_status();
    return {28'b0, model.seed_refused, model.engine_empty(), 2'b00};
  endfunction

  // Waits, on clk falling edges
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic bit presents_job(int job);
    for (int s = 0; s < 2; s++)
      if (source_valid[s] && pair_job(source_data[s]) == job)
        return 1;
    return 0;
  endfunction

  function automatic bit presents_blocked();
    for (int s = 0; s < 2; s++)
      if (source_valid[s] && job_blocked[pair_job(source_data[s])])
        return 1;
    return 0;
  endfunction

  // Count write. Pairs of the job are held back from request to answer, so that each pair's count is
  // known. A lowering write holds back every pair, because its sweep emits can leave before the
  // answer is seen, and the model must sweep at the request.
  task automatic set_workers(int job, bit [11:0] count);
    bit answered;
    bit [31:0] unused;
    bit lowering;
    int waited = 0;
    int swept = 0;
    @(negedge clk);
    lowering = count < model.workers[job];
    foreach (job_blocked[j])
      job_blocked[j] = lowering || j == job;
    while (presents_blocked() && waited < 20000) begin
      @(negedge clk);
      waited++;
    end
    if (presents_blocked())
      fail($sformatf("a held pair never moved before the JOB_WORKERS[%0d] write", job));
    fork
      reg_access(1, 6'(job), {20'b0, count}, unused, answered);
      begin
        wait (request_started);
        swept = model.write_workers(job, count);
      end
    join
    if (!answered)
      fail($sformatf("JOB_WORKERS[%0d] write not answered", job));
    if (lowering)
      sweep_may_run = 1;
    if (verbose)
      note($sformatf("JOB_WORKERS[%0d] = %0d, %0d entries to sweep", job, count, swept));
    @(negedge clk);
    foreach (job_blocked[j])
      job_blocked[j] = 0;
  endtask

  task automatic write_seed(bit [31:0] value, bit expect_refused);
    if (expect_refused != (!model.engine_empty() || sweep_may_run))
      fail("seed write case does not match the engine state");
    write_reg(ADDR_SEED, value);
    if (!expect_refused)
      model.set_seed(value);
    model.seed_refused = expect_refused;
    // Engine empty reads low while a sweep runs (interface specification, STATUS)
    check_reg(ADDR_STATUS, {28'b0, model.seed_refused, model.engine_empty() && !sweep_may_run, sweep_may_run, 1'b0},
              "STATUS after a seed write");
    check_reg(ADDR_SEED, model.seed, "HASH_SEED after a seed write");
  endtask

  task automatic wait_init(string what);
    bit [31:0] status;
    int reads = 0;
    do begin
      read_reg(ADDR_STATUS, status);
      reads++;
    end while (status[0] && reads < 300);
    if (status[0])
      fail({what, ": STATUS[0] never fell"});
  endtask

  // Let every expected word out
  task automatic drain(string what, int limit = 20000);
    int waited = 0;
    generator = GEN_NONE;
    spill_hold = 0;
    emit_hold = 0;
    spill_ready_percent = 100;
    emit_ready_percent = 100;
    ready_run_length = 1;
    valid_percent = '{100, 100};
    forever begin
      @(negedge clk);
      waited++;
      if (feed[0].size() == 0 && feed[1].size() == 0 && !source_valid[0] && !source_valid[1]
          && model.pending() == 0 && cycle - last_output_cycle > 40)
        break;
      if (waited > limit) begin
        fail($sformatf("%s: engine not drained after %0d cycles, still expected:%s", what, limit,
                       model.describe_pending()));
        return;
      end
    end

    // The last sweep emit can leave before the sweep has read every set
    if (sweep_may_run) begin
      bit [31:0] status;
      int reads = 0;
      do begin
        read_reg(ADDR_STATUS, status);
        reads++;
      end while (status[1] && reads < 100);
      if (status[1])
        fail({what, ": STATUS[1] stayed high after the sweep emits"});
      sweep_may_run = 0;
    end
    note($sformatf("%s drained, %0d pairs accepted, %0d spills, %0d emits", what, model.accepted,
                   model.spills_seen, model.emits_seen));
  endtask

  task automatic final_checks(string what);
    check_reg(ADDR_ACCEPTED, model.accepted, {what, ": PAIRS_ACCEPTED"});
    check_reg(ADDR_SPILLED, model.spills_seen, {what, ": PAIRS_SPILLED"});
    check_reg(ADDR_EMITTED, model.emits_seen, {what, ": ENTRIES_EMITTED"});
    check_reg(ADDR_STATUS, expected_status(), {what, ": STATUS"});
  endtask

  // Counter read while traffic runs lies between the counts at request and at answer
  task automatic check_counter_bounds();
    bit [31:0] low;
    bit [31:0] high;
    bit [31:0] value;
    low = model.accepted;
    read_reg(ADDR_ACCEPTED, value);
    high = model.accepted;
    if (value < low || value > high)
      fail($sformatf("PAIRS_ACCEPTED read %0d outside %0d to %0d", value, low, high));
    low = model.emits_seen;
    read_reg(ADDR_EMITTED, value);
    high = model.emits_seen;
    if (value < low || value > high)
      fail($sformatf("ENTRIES_EMITTED read %0d outside %0d to %0d", value, low, high));
  endtask

  // Pair values
  function automatic bit [15:0] random_value();
    bit [15:0] bits = 16'(random_word());
    int pick;
    if (!special_values)
      return {bits[15], 8'(120 + random_below(16)), bits[6:0]};
    pick = random_below(100);
    if (pick == 0)
      return {bits[15], 8'hFF, 7'b0};
    if (pick == 1)
      return {bits[15], 8'hFF, bits[6:0] | 7'h01};
    if (pick < 5)
      return {bits[15], 8'h00, (pick == 2) ? 7'b0 : bits[6:0]};
    if (pick < 8)
      return {bits[15], 8'(250 + random_below(5)), bits[6:0]};
    if (pick < 11)
      return {bits[15], 8'(1 + random_below(3)), bits[6:0]};
    return {bits[15], 8'(100 + random_below(50)), bits[6:0]};
  endfunction

  function automatic pair_t new_pair(bit [31:0] index, bit [3:0] job, bit [15:0] worker);
    bit [63:0] values;
    for (int lane = 0; lane < 4; lane++)
      values[16 * lane +: 16] = random_value();
    return make_pair(index, job, values, worker, 12'(random_word()));
  endfunction

  function automatic bit [31:0] index_in(bit [3:0] job, int bank, int set);
    bit [31:0] index = model.index_for(job, 2'(bank), 8'(set), random_word());
    if (model.place(index, job) != {8'(set), 2'(bank)})
      fail("no index found for a chosen bank and set");
    return index;
  endfunction

  // Workload keys: sixteen live keys per bank, taken in turn, so that no set repeats soon
  int pattern_bank [2][$];
  int pattern_slot = 0;
  bit [31:0] ring_index [4][16];
  bit [3:0] ring_job [4][16];
  bit [7:0] ring_set [4][16];
  int ring_left [4][16];
  int ring_worker [4][16];
  int ring_next [4];

  // Random keys
  bit [31:0] pool_index [$];
  bit [3:0] pool_job [$];
  int random_jobs [$];

  // Hot set keys
  bit [31:0] hot_index [$];
  bit [3:0] hot_job;
  bit [9:0] hot_place;
  longint hot_accepted = 0;

  // Order keys
  bit [31:0] order_index [$];
  bit [3:0] order_job [$];
  bit [31:0] order_hot_index;
  bit [3:0] order_hot_job;
  localparam bit [15:0] BF16_ONE = 16'h3F80;
  localparam bit [15:0] BF16_PLUS_2E24 = 16'h4B80;
  localparam bit [15:0] BF16_MINUS_2E24 = 16'hCB80;

  function automatic void generate_pair(int stream);
    case (generator)
      GEN_WORKLOAD: feed[stream].push_back(workload_pair(stream));
      GEN_RANDOM: feed[stream].push_back(random_pair());
      GEN_HOTSET: feed[stream].push_back(hotset_pair());
      GEN_ORDER: feed[stream].push_back(order_pair(stream));
      default: ;
    endcase
  endfunction

  function automatic pair_t workload_pair(int stream);
    int bank;
    int slot;
    if (pattern_bank[stream].size() == 0) begin
      int order [4];
      if ((pattern_slot / 1000) % 2 == 0) begin
        order = (pattern_slot % 2 == 0) ? '{0, 1, 2, 3} : '{2, 3, 0, 1};
      end else begin
        order = '{0, 1, 2, 3};
        for (int i = 3; i > 0; i--) begin
          int j = random_below(i + 1);
          int swap = order[i];
          order[i] = order[j];
          order[j] = swap;
        end
      end
      pattern_bank[0].push_back(order[0]);
      pattern_bank[1].push_back(order[1]);
      pattern_bank[0].push_back(order[2]);
      pattern_bank[1].push_back(order[3]);
      pattern_slot++;
    end
    bank = pattern_bank[stream].pop_front();
    slot = ring_next[bank];
    ring_next[bank] = (slot + 1) % 16;

    // Replace a finished key with one in a set no other live key of the bank uses
    if (ring_left[bank][slot] == 0) begin
      bit clash;
      int set;
      do begin
        set = random_below(256);
        clash = 0;
        for (int i = 0; i < 16; i++)
          if (i != slot && ring_set[bank][i] == set)
            clash = 1;
      end while (clash);
      ring_job[bank][slot] = 4'(random_below(8));
      ring_set[bank][slot] = 8'(set);
      ring_index[bank][slot] = index_in(ring_job[bank][slot], bank, set);
      ring_left[bank][slot] = model.workers[ring_job[bank][slot]];
      ring_worker[bank][slot] = 0;
    end
    ring_left[bank][slot]--;
    ring_worker[bank][slot]++;
    return new_pair(ring_index[bank][slot], ring_job[bank][slot], 16'(ring_worker[bank][slot]));
  endfunction

  function automatic pair_t random_pair();
    int pick;
    bit [31:0] index;
    bit [3:0] job;
    bit [15:0] worker;
    if (chance(85)) begin
      pick = random_below(pool_index.size());
      return new_pair(pool_index[pick], pool_job[pick], 16'(random_word()));
    end
    // Draw one value per statement, so that every simulator takes them in one order
    index = random_word();
    job = 4'(random_jobs[random_below(random_jobs.size())]);
    worker = 16'(random_word());
    return new_pair(index, job, worker);
  endfunction

  function automatic pair_t hotset_pair();
    int pick = random_below(100);
    int skewed;
    if (pick < 45)
      return new_pair(hot_index[0], hot_job, 16'(random_word()));
    if (pick < 65) begin
      skewed = 1 + random_below(hot_index.size() - 1);
      return new_pair(hot_index[skewed], hot_job, 16'(random_word()));
    end
    skewed = (random_below(64) * random_below(64)) / 64;
    return new_pair(pool_index[skewed], pool_job[skewed], 16'(random_word()));
  endfunction

  function automatic pair_t order_pair(int stream);
    bit [15:0] choices [3] = '{BF16_ONE, BF16_PLUS_2E24, BF16_MINUS_2E24};
    bit [63:0] values;
    int key;
    if (stream == 1 && chance(50))
      return new_pair(order_hot_index, order_hot_job, 16'(random_word()));
    if (stream == 0 && chance(15)) begin
      key = random_below(pool_index.size());
      return new_pair(pool_index[key], pool_job[0], 16'(random_word()));
    end
    for (int lane = 0; lane < 4; lane++)
      values[16 * lane +: 16] = choices[random_below(3)];
    key = random_below(order_index.size());
    return make_pair(order_index[key], order_job[key], values, 16'(stream), 12'(random_word()));
  endfunction

  // Traffic of a chosen pattern for a number of cycles
  task automatic run_traffic(int kind, int cycles);
    generator = kind;
    wait_cycles(cycles);
    generator = GEN_NONE;
  endtask

  task automatic send(int stream, pair_t pair);
    @(negedge clk);
    feed[stream].push_back(pair);
  endtask

  // Wait until the job's pairs have left the feed and the source
  task automatic wait_job_taken(int job);
    bit waiting;
    int waited = 0;
    do begin
      @(negedge clk);
      waited++;
      waiting = presents_job(job);
      for (int i = 0; i < feed[0].size(); i++)
        if (pair_job(feed[0][i]) == job)
          waiting = 1;
    end while (waiting && waited < 5000);
  endtask

  task automatic wait_feed_empty();
    int waited = 0;
    while ((feed[0].size() != 0 || feed[1].size() != 0 || source_valid[0] || source_valid[1]) && waited < 20000) begin
      @(negedge clk);
      waited++;
    end
  endtask

  // Resets at their minimum lengths, asserted between clock edges
  task automatic core_reset_pulse();
    rst_n = 0;
    model.reset();
    spill_waiting = 0;
    emit_waiting = 0;
    #(8 * clk_period);
    rst_n = 1;
    reset_release_cycle = cycle;
  endtask

  task automatic reg_reset_pulse();
    reg_rst_n = 0;
    #(4 * reg_period);
    reg_rst_n = 1;
  endtask

  task automatic both_reset_pulse();
    fork
      core_reset_pulse();
      reg_reset_pulse();
    join
  endtask

  // Job setups
  task automatic configure_random_jobs();
    random_jobs.delete();
    for (int j = 0; j < 8; j++) begin
      set_workers(j, 12'(1 + random_below(4)));
      random_jobs.push_back(j);
    end
    set_workers(8, 0);
    set_workers(9, 6);
    random_jobs.push_back(8);
    random_jobs.push_back(9);
    pool_index.delete();
    pool_job.delete();
    for (int i = 0; i < 400; i++) begin
      pool_index.push_back(random_word());
      pool_job.push_back(4'(random_jobs[random_below(random_jobs.size())]));
    end
  endtask

  // Tests
  task automatic test_workload();
    longint start_count;
    longint window_pairs;
    int figure;
    note("workload: jobs 0 to 7 with 2 to 4 workers, four banks in every two cycles");
    for (int j = 0; j < 8; j++)
      set_workers(j, 12'(2 + j % 3));
    foreach (ring_left[b, i]) begin
      ring_left[b][i] = 0;
      ring_set[b][i] = 8'(i);
    end
    foreach (ring_next[b])
      ring_next[b] = 0;
    generator = GEN_WORKLOAD;
    wait_cycles(300);
    start_count = accepted_total;
    window_open = 1;
    wait_cycles(10000);
    window_open = 0;
    window_pairs = accepted_total - start_count;
    generator = GEN_NONE;
    figure = int'(window_pairs / 10);
    note($sformatf("%0d pairs accepted in a window of 10000 cycles, %0d cycles with a stream waiting",
                   window_pairs, window_stalls));
    if (window_stalls != 0)
      note($sformatf("first wait at cycle %0d", first_stall_cycle));
    $display("FIGURE pairs_per_kcycle %0d", figure);
    if (figure < 2000)
      fail($sformatf("throughput %0d pairs per kcycle, below 2000", figure));
    if (model.spills_predicted != 0)
      fail("the workload traffic made spills, so it is not the defined workload");
    drain("workload");
    final_checks("workload");
  endtask

  task automatic test_random();
    longint start_count;
    longint window_pairs;
    note("random: random keys, jobs with 0 to 6 workers");
    configure_random_jobs();
    generator = GEN_RANDOM;
    wait_cycles(300);
    start_count = accepted_total;
    wait_cycles(2500);
    window_pairs = accepted_total - start_count;
    $display("FIGURE random_pairs_per_kcycle %0d", int'(window_pairs * 1000 / 2500));

    note("random: special values, random valid and ready, counter reads and count writes");
    special_values = 1;
    valid_percent = '{70, 85};
    spill_ready_percent = 80;
    emit_ready_percent = 75;
    for (int round = 0; round < 3; round++) begin
      wait_cycles(600);
      check_counter_bounds();
      set_workers(round, 12'(1 + random_below(4)));
    end
    set_workers(9, 3);
    wait_cycles(600);
    drain("random");

    note("random: exact zero sums of both signs in every bank and lane");
    check_zero_sums();
    final_checks("random");
  endtask

  // Two values per lane whose exact sum is zero, with the expected sign of the sum
  localparam int ZERO_CASES = 8;
  localparam bit [15:0] ZERO_FIRST [ZERO_CASES] = '{16'h8000, 16'h8000, 16'h8001, 16'h8045, 16'h8000, 16'h0000,
                                                    16'h8001, 16'hBF80};
  localparam bit [15:0] ZERO_SECOND [ZERO_CASES] = '{16'h8000, 16'h8001, 16'h8000, 16'h807F, 16'h0000, 16'h8000,
                                                     16'h0001, 16'h3F80};
  localparam bit [31:0] ZERO_SUM [ZERO_CASES] = '{32'h8000_0000, 32'h8000_0000, 32'h8000_0000, 32'h8000_0000,
                                                  32'h0000_0000, 32'h0000_0000, 32'h0000_0000, 32'h0000_0000};

  // Set of a bank with no open entry, left open by the traffic before
  function automatic int free_set(int bank);
    int set;
    bit used;
    do begin
      set = random_below(256);
      used = 0;
      for (int way = 0; way < 4; way++)
        used |= model.entry_count[bank][set][way] != 0;
    end while (used);
    return set;
  endfunction

  task automatic check_zero_sums();
    localparam bit [3:0] JOB = 12;
    bit [31:0] keys [4][ZERO_CASES];
    bit [63:0] first;
    bit [63:0] second;
    int found;

    set_workers(JOB, 2);
    emit_log.delete();
    log_outputs = 1;

    // Rotate the cases over the lanes, so that each bank sees every case in every lane
    for (int bank = 0; bank < 4; bank++)
      for (int key = 0; key < ZERO_CASES; key++) begin
        keys[bank][key] = index_in(JOB, bank, free_set(bank));
        for (int lane = 0; lane < 4; lane++) begin
          first[16 * lane +: 16] = ZERO_FIRST[(key + lane) % ZERO_CASES];
          second[16 * lane +: 16] = ZERO_SECOND[(key + lane) % ZERO_CASES];
        end
        send(0, make_pair(keys[bank][key], JOB, first, 16'(key), 12'(random_word())));
        send(1, make_pair(keys[bank][key], JOB, second, 16'(key), 12'(random_word())));
      end
    drain("zero sums");
    log_outputs = 0;

    // Check each sum against the table as well as the model
    found = 0;
    foreach (emit_log[i])
      for (int bank = 0; bank < 4; bank++)
        for (int key = 0; key < ZERO_CASES; key++)
          if (emit_log[i][31:0] == keys[bank][key] && emit_log[i][175:172] == JOB) begin
            found++;
            for (int lane = 0; lane < 4; lane++)
              if (emit_log[i][32 + 32 * lane +: 32] != ZERO_SUM[(key + lane) % ZERO_CASES])
                fail($sformatf("zero sum of %h and %h in bank %0d lane %0d is %h, expected %h",
                               ZERO_FIRST[(key + lane) % ZERO_CASES], ZERO_SECOND[(key + lane) % ZERO_CASES], bank,
                               lane, emit_log[i][32 + 32 * lane +: 32], ZERO_SUM[(key + lane) % ZERO_CASES]));
          end
    if (found != 4 * ZERO_CASES)
      fail($sformatf("%0d zero-sum entries emitted, expected %0d", found, 4 * ZERO_CASES));
  endtask

  task automatic test_hotset();
    bit [1:0] hot_bank;
    bit [7:0] hot_set;
    int window_cycles = 8000;
    longint start_count;
    longint start_hot;
    longint window_pairs;
    longint window_hot;
    int figure;
    note("hotset: one hot key and five more keys in its set, skewed keys elsewhere");
    hot_job = 3;
    set_workers(hot_job, 40);
    for (int j = 0; j < 3; j++)
      set_workers(j, 12'(2 + j));
    hot_bank = 2'(random_below(4));
    hot_set = 8'(random_below(256));
    hot_index.delete();
    for (int i = 0; i < 6; i++)
      hot_index.push_back(index_in(hot_job, hot_bank, hot_set));
    pool_index.delete();
    pool_job.delete();
    for (int i = 0; i < 64; i++) begin
      pool_index.push_back(random_word());
      pool_job.push_back(4'(random_below(3)));
    end
    hot_place = {hot_set, hot_bank};
    special_values = 1;
    emit_ready_percent = 90;
    spill_ready_percent = 90;
    generator = GEN_HOTSET;
    wait_cycles(300);

    // Count accepted pairs over a window with both streams always valid
    start_count = accepted_total;
    start_hot = hot_accepted;
    window_open = 1;
    wait_cycles(window_cycles);
    window_open = 0;
    window_pairs = accepted_total - start_count;
    window_hot = hot_accepted - start_hot;
    generator = GEN_NONE;
    figure = int'(window_pairs * 1000 / window_cycles);
    note($sformatf("%0d pairs accepted in a window of %0d cycles, %0d of them (%0d%%) for the hot set",
                   window_pairs, window_cycles, window_hot, window_hot * 100 / window_pairs));
    note($sformatf("hot set takes a pair every %0.2f cycles, %0d cycles with a stream waiting",
                   real'(window_cycles) / window_hot, window_stalls));
    $display("FIGURE hotset_pairs_per_kcycle %0d", figure);

    // Fail below 240, between the hot set taking a pair every six cycles (1000 / (6 x 0.65) = 256)
    // and every seven (220), because 65% of the offered pairs go to the hot set.
    if (figure < 240)
      fail($sformatf("hot-set throughput %0d pairs per kcycle, below 240", figure));
    drain("hotset");
    if (model.spills_predicted == 0)
      fail("the hot set never filled");
    final_checks("hotset");
  endtask

  task automatic test_spills();
    bit [31:0] keys [6];
    int spills_before;
    int emits_before;
    int bank;
    int set;

    note("spills: six keys into one set");
    set_workers(1, 8);
    bank = 2;
    set = 77;
    foreach (keys[i])
      keys[i] = index_in(1, bank, set);
    spills_before = model.spills_predicted;
    emits_before = model.emits_predicted;
    for (int i = 0; i < 6; i++)
      send(0, new_pair(keys[i], 1, 0));
    for (int n = 0; n < 7; n++)
      send(0, new_pair(keys[1], 1, 16'(n + 1)));
    send(0, new_pair(keys[5], 1, 9));
    send(0, new_pair(keys[4], 1, 9));
    wait_feed_empty();
    drain("full set");
    if (model.spills_predicted - spills_before != 3 || model.emits_predicted - emits_before != 1)
      fail("the full-set case did not spill exactly three pairs");

    note("spills: two misses for one set with one free way");
    set_workers(1, 2);
    spills_before = model.spills_predicted;
    emits_before = model.emits_predicted;
    send(0, new_pair(keys[5], 1, 1));
    drain("way 1 freed");
    @(negedge clk);
    feed[0].push_back(new_pair(keys[4], 1, 2));
    feed[1].push_back(new_pair(keys[1], 1, 2));
    drain("two keys for one way");
    send(0, new_pair(keys[0], 1, 1));
    drain("way 0 freed");
    @(negedge clk);
    feed[0].push_back(new_pair(keys[1], 1, 3));
    feed[1].push_back(new_pair(keys[1], 1, 4));
    drain("one key twice for one way");
    if (model.spills_predicted - spills_before != 1 || model.emits_predicted - emits_before != 3)
      fail("the one-free-way case did not give one spill and three emits");

    note("spills: a job with no workers spills every pair");
    set_workers(5, 0);
    spills_before = model.spills_predicted;
    for (int i = 0; i < 20; i++)
      send(i % 2, new_pair(random_word(), 5, 16'(i)));
    drain("closed job");
    if (model.spills_predicted - spills_before != 20)
      fail("a job with no workers did not spill every pair");

    note("spills: eight jobs on indices 0 to 255 with seed 0");
    set_workers(1, 0);
    for (int j = 0; j < 8; j++)
      set_workers(j, 2);
    spills_before = model.spills_predicted;
    for (int round = 0; round < 2; round++) begin
      @(negedge clk);
      for (int j = 0; j < 8; j++)
        for (int index = 0; index < 256; index++)
          feed[index % 2].push_back(new_pair(32'(index), 4'(j), 16'(round)));
      wait_feed_empty();
      if (round == 0 && model.open_entries != 2048)
        fail($sformatf("eight jobs on the same indices left %0d open entries, not 2048", model.open_entries));
    end
    drain("eight jobs");
    if (model.spills_predicted != spills_before)
      fail("eight jobs on the same indices spilled while the table had room");
    final_checks("spills");
  endtask

  task automatic test_backpressure();
    note("backpressure: random stalls, with readiness flipped between clock edges");
    configure_random_jobs();
    mid_cycle_checks = 1;
    generator = GEN_RANDOM;
    spill_ready_percent = 50;
    emit_ready_percent = 50;
    wait_cycles(1500);

    mid_cycle_checks = 0;
    note("backpressure: long stall of both outputs");
    spill_hold = 1;
    emit_hold = 1;
    longest_both_blocked = 0;
    wait_cycles(1500);
    if (longest_both_blocked < 200)
      fail($sformatf("a long output stall held both pair streams for only %0d cycles", longest_both_blocked));
    spill_hold = 0;
    emit_hold = 0;

    note("backpressure: bursts of ready and stall");
    ready_run_length = 40;
    spill_ready_percent = 60;
    emit_ready_percent = 60;
    valid_percent = '{80, 60};
    wait_cycles(1500);
    drain("backpressure");
    final_checks("backpressure");
  endtask

  // Emits that the top can hold beyond the banks (emit queue and merge buffers), with a margin
  localparam int SWEEP_BACKLOG = 90;

  function automatic int open_of_job(bit [3:0] job);
    int total = 0;
    foreach (model.entry_count[b, s, w])
      total += model.entry_count[b][s][w] != 0 && model.entry_job[b][s][w] == job;
    return total;
  endfunction

  task automatic test_registers();
    bit [31:0] value;
    bit [31:0] written [16];
    bit [31:0] keys [8];
    int hot_bank;
    int hot_set;
    bit [31:0] hot_key;
    int emits_before;

    note("registers: reset values and unmapped addresses");
    for (int a = 0; a < 64; a++)
      if (a != ADDR_STATUS)
        check_reg(6'(a), 0, "reset value");
    check_reg(ADDR_STATUS, 32'h4, "STATUS after initialization");

    note("registers: count raised mid-job");
    set_workers(1, 3);
    for (int i = 0; i < 2; i++)
      keys[i] = random_word();
    for (int n = 0; n < 2; n++) begin
      send(0, new_pair(keys[0], 1, 16'(n)));
      send(1, new_pair(keys[1], 1, 16'(n)));
    end
    drain("before raise");
    set_workers(1, 5);
    for (int n = 0; n < 2; n++)
      send(0, new_pair(keys[0], 1, 16'(n + 2)));
    drain("after raise");
    if (model.open_entries != 2)
      fail("a raised count did not keep its entries open");
    send(0, new_pair(keys[0], 1, 4));
    drain("raised count reached");

    note("registers: count lowered mid-job, then closed");
    set_workers(2, 5);
    for (int i = 2; i < 5; i++)
      keys[i] = random_word();
    for (int n = 0; n < 3; n++)
      send(0, new_pair(keys[2], 2, 16'(n)));
    for (int n = 0; n < 2; n++)
      send(1, new_pair(keys[3], 2, 16'(n)));
    for (int n = 0; n < 4; n++)
      send(0, new_pair(keys[4], 2, 16'(n)));
    drain("before lowering");
    emits_before = model.emits_predicted;
    set_workers(2, 3);
    drain("lowered count");
    if (model.emits_predicted - emits_before != 2)
      fail("lowering a count did not sweep two entries");
    set_workers(2, 0);
    for (int n = 0; n < 3; n++)
      send(n % 2, new_pair(keys[2 + n], 2, 16'(n)));
    drain("closed job");

    note("registers: job closed and reopened while its sweep runs");
    set_workers(4, 4);
    for (int i = 0; i < 60; i++)
      send(i % 2, new_pair(random_word(), 4, 16'(i)));
    drain("entries for the sweep");
    keys[5] = random_word();
    set_workers(4, 0);
    check_status_bits(32'h3, 32'h2, "right after a close");
    set_workers(4, 2);
    feed[0].push_back(new_pair(keys[5], 4, 1));
    check_status_bits(32'h3, 32'h0, "after the reopen");
    send(1, new_pair(keys[5], 4, 2));
    drain("reopened job");

    note("registers: counts written while pairs wait behind a blocked head");
    set_workers(6, 2);
    set_workers(7, 1000);
    hot_bank = 1;
    hot_set = 200;
    hot_key = index_in(7, hot_bank, hot_set);
    keys[6] = index_in(6, 3, 9);
    send(1, new_pair(keys[6], 6, 1));
    drain("first contribution");
    @(negedge clk);
    for (int i = 0; i < 30; i++)
      feed[0].push_back(new_pair(hot_key, 7, 16'(i)));
    feed[0].push_back(new_pair(keys[6], 6, 2));
    for (int i = 0; i < 30; i++)
      feed[0].push_back(new_pair(hot_key, 7, 16'(i)));
    wait_job_taken(6);
    if (pair0_ready)
      fail("stream 0 was not blocked behind the hot bank");
    set_workers(6, 3);
    drain("count raised behind a blocked head");

    keys[7] = index_in(6, 0, 19);
    send(1, new_pair(keys[7], 6, 1));
    drain("first contribution");
    @(negedge clk);
    for (int i = 0; i < 30; i++)
      feed[0].push_back(new_pair(hot_key, 7, 16'(i)));
    feed[0].push_back(new_pair(keys[7], 6, 2));
    for (int i = 0; i < 30; i++)
      feed[0].push_back(new_pair(hot_key, 7, 16'(i)));
    wait_job_taken(6);
    if (pair0_ready)
      fail("stream 0 was not blocked behind the hot bank");
    set_workers(6, 2);
    drain("count lowered behind a blocked head");

    note("registers: a threshold with bit 2 set, and a second lowering write behind a stalled sweep");
    set_workers(10, 9);
    set_workers(11, 200);
    for (int bank = 0; bank < 4; bank++)
      for (int count = 1; count <= 8; count++) begin
        keys[0] = index_in(10, bank, 100 + 8 * bank + count);
        for (int n = 0; n < count; n++)
          send(n % 2, new_pair(keys[0], 10, 16'(n)));
      end
    @(negedge clk);
    for (int set = 226; set < 256; set++)
      for (int way = 0; way < 4; way++)
        feed[way % 2].push_back(new_pair(index_in(11, 0, set), 11, 16'(way)));
    for (int way = 0; way < 4; way++)
      feed[way % 2].push_back(new_pair(index_in(11, 1, 255), 11, 16'(way)));
    drain("entries for two sweeps");

    // Hold the emit stream so that the sweep of job 11 backs up into bank 0, then let them out a few at a time
    emit_hold = 1;
    fork
      begin
        set_workers(11, 0);
        read_reg(ADDR_STATUS, value);
        if (model.pending() <= SWEEP_BACKLOG)
          fail($sformatf("only %0d sweep emits held back after the close, too few to keep bank 0 busy",
                         model.pending()));
        else if (value[2:1] != 2'b01)
          fail($sformatf("STATUS %h with %0d sweep emits held back, expected sweep busy and not empty", value,
                         model.pending()));
        set_workers(10, 5);
      end
      begin
        wait_cycles(3000);
        emit_hold = 0;
        emit_ready_percent = 3;
        wait_cycles(4000);
        emit_ready_percent = 100;
      end
    join
    drain("sweeps behind a held emit stream");
    if (open_of_job(10) != 16)
      fail($sformatf("the model holds %0d entries of job 10 after lowering its count to 5, so the setup is wrong",
                     open_of_job(10)));

    note("registers: write and read back");
    for (int j = 0; j < 16; j++) begin
      written[j] = random_word();
      set_workers(j, 12'(written[j]));
    end
    write_reg(6'(0), 32'hFFFF_FFFF);
    void'(model.write_workers(0, 12'hFFF));
    for (int j = 0; j < 16; j++)
      check_reg(6'(j), {20'b0, model.workers[j]}, "JOB_WORKERS read back");
    write_reg(ADDR_STATUS, 32'hFFFF_FFFF);
    write_reg(ADDR_ACCEPTED, 32'h1234_5678);
    write_reg(ADDR_SPILLED, 32'h1);
    write_reg(ADDR_EMITTED, 32'h2);
    write_reg(6'h15, 32'hFFFF_FFFF);
    write_reg(6'h20, 32'h5A5A_5A5A);
    write_reg(6'h3F, 32'hFFFF_FFFF);
    for (int a = 0; a < 64; a++)
      if (a < 16)
        check_reg(6'(a), {20'b0, model.workers[a]}, "JOB_WORKERS after writes elsewhere");
      else if (a == ADDR_STATUS)
        check_reg(6'(a), expected_status(), "STATUS after writes elsewhere");
      else if (a == ADDR_ACCEPTED)
        check_reg(6'(a), model.accepted, "PAIRS_ACCEPTED after writes to it");
      else if (a == ADDR_SPILLED)
        check_reg(6'(a), model.spills_seen, "PAIRS_SPILLED after writes to it");
      else if (a == ADDR_EMITTED)
        check_reg(6'(a), model.emits_seen, "ENTRIES_EMITTED after writes to it");
      else
        check_reg(6'(a), 0, "register after writes elsewhere");
    final_checks("registers");
  endtask

  task automatic test_seed();
    bit [31:0] key;
    bit [31:0] seed_value;
    bit [31:0] pair_a;
    bit [31:0] pair_b;

    note("seed: refused while an entry is open");
    set_workers(1, 2);
    key = random_word();
    send(0, new_pair(key, 1, 1));
    drain("one open entry");
    write_seed(32'h1234_5678, 1);
    send(1, new_pair(key, 1, 2));
    drain("entry closed");

    note("seed: refused while spills wait in the queue");
    set_workers(2, 0);
    spill_hold = 1;
    for (int i = 0; i < 3; i++)
      send(0, new_pair(random_word(), 2, 16'(i)));
    wait_cycles(60);
    write_seed(32'h1234_5678, 1);
    drain("spills held");

    note("seed: refused while a sweep runs on an empty table");
    set_workers(6, 3);
    set_workers(6, 1);
    write_seed(32'h1234_5678, 1);
    drain("sweep of an empty table");

    note("seed: indices k and k^0x401 share a set under seed 0 and part under another");
    set_workers(3, 2);
    pair_a = random_word();
    pair_b = pair_a ^ 32'h401;
    if (model.place(pair_a, 3) != model.place(pair_b, 3))
      fail("the two indices do not collide under seed 0");
    do
      seed_value = random_word();
    while (hash(pair_a, 3, seed_value) == hash(pair_b, 3, seed_value));
    emit_log.delete();
    log_outputs = 1;
    send(0, new_pair(pair_a, 3, 1));
    send(1, new_pair(pair_b, 3, 1));
    drain("colliding pair");
    set_workers(3, 0);
    drain("colliding pair swept");
    if (emit_log.size() != 2 || emit_log[0][185:176] != emit_log[1][185:176])
      fail("the two indices did not come out of one bank and set under seed 0");
    write_seed(seed_value, 0);
    emit_log.delete();
    set_workers(3, 2);
    send(0, new_pair(pair_a, 3, 1));
    send(1, new_pair(pair_b, 3, 1));
    drain("separated pair");
    set_workers(3, 0);
    drain("separated pair swept");
    if (emit_log.size() != 2 || emit_log[0][185:176] == emit_log[1][185:176])
      fail("the two indices still share a bank and set under the new seed");
    log_outputs = 0;

    note($sformatf("seed: random traffic under seed %h", seed_value));
    configure_random_jobs();
    run_traffic(GEN_RANDOM, 2000);
    drain("traffic under the new seed");

    // Invert the seed, so that every mask bit is also used with its other seed bit
    note("seed: all jobs closed, then random traffic under the inverted seed");
    for (int j = 0; j < 10; j++)
      set_workers(j, 0);
    drain("jobs closed");
    write_seed(~seed_value, 0);
    configure_random_jobs();
    run_traffic(GEN_RANDOM, 2000);
    drain("traffic under the inverted seed");
    final_checks("seed");
  endtask

  task automatic test_order();
    int hot_bank;
    note("order: a hot bank blocks stream 1 while one key's cancelling values arrive on both streams");
    order_hot_job = 7;
    set_workers(order_hot_job, 4000);
    set_workers(0, 3);
    set_workers(1, 4);
    set_workers(2, 5);
    hot_bank = 3;
    order_hot_index = index_in(order_hot_job, hot_bank, 5);
    order_index.delete();
    order_job.delete();
    for (int i = 0; i < 3; i++) begin
      order_job.push_back(4'(i));
      order_index.push_back(index_in(4'(i), i, 40 + i));
    end
    pool_index.delete();
    pool_job.delete();
    for (int i = 0; i < 32; i++) begin
      int bank = random_below(3);
      int set = random_below(256);
      pool_index.push_back(index_in(2, bank, set));
    end
    pool_job.push_back(2);
    stream1_blocked_while_stream0_moves = 0;
    run_traffic(GEN_ORDER, 4000);
    drain("order");
    note($sformatf("stream 1 blocked while stream 0 moved in %0d cycles", stream1_blocked_while_stream0_moves));
    if (stream1_blocked_while_stream0_moves < 100)
      fail("the hot bank did not block stream 1 alone");
    final_checks("order");
  endtask

  task automatic test_reset_core();
    bit [31:0] status;
    note("reset_core: rst_n alone in mid-traffic");
    configure_random_jobs();
    generator = GEN_RANDOM;
    spill_ready_percent = 70;
    emit_ready_percent = 70;
    wait_cycles(1200);
    #(0.3);
    core_reset_pulse();
    note("rst_n released with pairs presented; a register read follows at once");
    read_reg(ADDR_STATUS, status);
    if (status[0] != 1 || status[1] != 0 || status[3] != 0)
      fail($sformatf("STATUS read at once after rst_n is %h, expected init busy", status));
    set_workers(15, 3);
    if (cycle - reset_release_cycle < 256)
      fail($sformatf("a write was answered %0d cycles after rst_n rose, during initialization",
                     cycle - reset_release_cycle));
    wait_init("after rst_n");
    generator = GEN_NONE;
    configure_random_jobs();
    generator = GEN_RANDOM;
    wait_cycles(1000);

    note("reset_core: reg_rst_n alone in mid-traffic");
    #(0.7);
    reg_reset_pulse();
    check_reg(6'd0, {20'b0, model.workers[0]}, "first read after reg_rst_n");
    check_counter_bounds();
    wait_cycles(600);

    note("reset_core: rst_n alone with the output queues stalled");
    spill_hold = 1;
    emit_hold = 1;
    wait_cycles(400);
    @(posedge clk);
    #(0.05);
    core_reset_pulse();
    spill_hold = 0;
    emit_hold = 0;
    wait_init("after the second rst_n");
    configure_random_jobs();
    generator = GEN_RANDOM;
    wait_cycles(800);
    drain("reset_core");
    final_checks("reset_core");
  endtask

  task automatic test_reset_xfer();
    int transfer_cycles;
    longint start_cycle;
    bit [31:0] unused;
    bit answered;
    bit [31:0] value;
    string kinds [3] = '{"rst_n", "reg_rst_n", "both"};
    int outcome_effect;
    int outcome_answered;

    note("reset_xfer: timing an undisturbed write");
    start_cycle = cycle;
    reg_access(1, 6'd15, 32'hABC, unused, answered);
    void'(model.write_workers(15, 12'hABC));
    transfer_cycles = int'(cycle - start_cycle) + 2;
    note($sformatf("a write takes up to %0d clk cycles with the request wait", transfer_cycles));

    for (int kind = 0; kind < 3; kind++) begin
      if (reset_choice != "all" && reset_choice != kinds[kind])
        continue;
      note($sformatf("reset_xfer: %s asserted in each cycle of a JOB_WORKERS write", kinds[kind]));
      outcome_effect = 0;
      outcome_answered = 0;
      for (int step = 0; step <= transfer_cycles; step++) begin
        int job = 10 + (step % 5);
        bit [11:0] old_count = model.workers[job];
        bit [11:0] new_count = old_count + 12'(1 + random_below(100));
        realtime assert_time;
        realtime release_time;
        realtime answered_at;
        int acks_before;
        int acks_in_transfer;

        acks_before = acks_seen;
        fork
          reg_access(1, 6'(job), {20'b0, new_count}, unused, answered);
          begin
            wait (request_started);
            #(step * clk_period + 0.25);
            assert_time = $realtime;
            case (kind)
              0: core_reset_pulse();
              1: reg_reset_pulse();
              default: both_reset_pulse();
            endcase
            release_time = $realtime;
          end
        join
        answered_at = answer_time;
        acks_in_transfer = acks_seen - acks_before;

        // Check the outcome
        if (kind == 1) begin
          read_reg(6'(job), value);
          if (value != old_count && value != new_count)
            fail($sformatf("%s at step %0d: JOB_WORKERS[%0d] is %h, neither old %h nor new %h",
                           kinds[kind], step, job, value, old_count, new_count));
          if (answered && value != new_count)
            fail($sformatf("%s at step %0d: an answered write has no effect", kinds[kind], step));
          if (acks_in_transfer > 1)
            fail($sformatf("%s at step %0d: %0d acknowledges for one request", kinds[kind], step,
                           acks_in_transfer));
          model.workers[job] = 12'(value);
          outcome_effect += value == new_count;
          outcome_answered += answered;
          check_reg(6'(job), value, "second read after reg_rst_n");
        end else begin
          if (kind == 0 && (!answered || acks_in_transfer != 1))
            fail($sformatf("rst_n at step %0d: %0d acknowledges for the held request", step,
                           acks_in_transfer));
          if (kind == 2 && answered && answered_at > assert_time)
            fail($sformatf("both resets at step %0d: reg_ack came after the resets", step));
          wait_init({kinds[kind], " in a transfer"});
          read_reg(6'(job), value);
          if (kind == 0 && answered && answered_at > release_time + 256 * clk_period) begin
            if (value != new_count)
              fail($sformatf("rst_n at step %0d: write served after the reset has no effect", step));
          end else if (value != 0) begin
            fail($sformatf("%s at step %0d: JOB_WORKERS[%0d] is %h after a core reset, expected 0",
                           kinds[kind], step, job, value));
          end
          model.workers[job] = 12'(value);
          outcome_effect += value == new_count;
          outcome_answered += answered;
          write_reg(6'd15, 32'hABC);
          void'(model.write_workers(15, 12'hABC));
        end
        check_reg(6'd15, 32'hABC, "JOB_WORKERS[15] after a cut transfer");
        check_reg(ADDR_SEED, 0, "HASH_SEED after a cut transfer");
        check_reg(ADDR_STATUS, expected_status(), "STATUS after a cut transfer");
      end
      note($sformatf("%s: %0d transfers, %0d answered, %0d left the new count", kinds[kind], transfer_cycles + 1,
                     outcome_answered, outcome_effect));
    end

    note("reset_xfer: traffic after the resets");
    configure_random_jobs();
    run_traffic(GEN_RANDOM, 600);
    drain("reset_xfer");
    final_checks("reset_xfer");
  endtask

  // Run
  initial begin
    model = new();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", run_seed));
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("reset=%s", reset_choice));
    random_state ^= 64'(run_seed) * 64'h9E37_79B9_7F4A_7C15;
    if (random_state == 0)
      random_state = 1;
    // Keep reg_clk edges off the 0.5 ps grid of clk edges, so that no two edges coincide
    if (run_seed != 1) begin
      phase_steps = 1317 + 4123 * (run_seed % 9);
      if (phase_steps % 5 == 0)
        phase_steps++;
      reg_phase = phase_steps * 0.0001;
    end

    // Power-on reset
    #(10 * clk_period + 0.3);
    reg_rst_n = 1;
    #(0.41);
    rst_n = 1;
    reset_release_cycle = cycle;
    release_seen = 1;
    wait_init("power-on");
    check_reg(ADDR_STATUS, 32'h4, "STATUS after power-on initialization");

    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "hotset": test_hotset();
      "spills": test_spills();
      "backpressure": test_backpressure();
      "registers": test_registers();
      "seed": test_seed();
      "order": test_order();
      "reset_core": test_reset_core();
      "reset_xfer": test_reset_xfer();
      default: fail({"unknown test ", test_name});
    endcase

    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      note("all checks passed");
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
