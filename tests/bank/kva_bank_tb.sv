// Bank partition testbench

`timescale 1ns / 1ps

module kva_bank_tb;

    // Clock and reset
    real  period_ns = 1.111;
    logic clk = 1'b0;
    logic rst_n = 1'b1;
    int   cycle = 0;

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        forever #(period_ns / 2.0) clk = ~clk;
    end

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // Bank ports
    logic         pair_valid = 1'b0;
    logic [127:0] pair_data = '0;
    logic [7:0]   pair_set = '0;
    logic [11:0]  pair_workers = '0;
    logic         pair_credit;
    logic         result_valid;
    logic         result_emit;
    logic [185:0] result_data;
    logic         result_credit = 1'b0;
    logic         sweep_valid = 1'b0;
    logic [3:0]   sweep_job = '0;
    logic [11:0]  sweep_workers = '0;
    logic         idle;
    logic         table_empty;
    logic         scan_en = 1'b0;
    logic [3:0]   scan_in = '0;
    logic [3:0]   scan_out;

`ifdef KVA_WIDE_ACCUMULATORS
    kva_bank_wide dut (
`else
    kva_bank dut (
`endif
        .clk           (clk),
        .rst_n         (rst_n),
        .pair_valid    (pair_valid),
        .pair_data     (pair_data),
        .pair_set      (pair_set),
        .pair_workers  (pair_workers),
        .pair_credit   (pair_credit),
        .result_valid  (result_valid),
        .result_emit   (result_emit),
        .result_data   (result_data),
        .result_credit (result_credit),
        .sweep_valid   (sweep_valid),
        .sweep_job     (sweep_job),
        .sweep_workers (sweep_workers),
        .idle          (idle),
        .table_empty   (table_empty),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // Count checks and misses
    int checks = 0;
    int misses = 0;

    function automatic void check(bit condition, string what);
        checks++;
        if (!condition) begin
            misses++;
            $display("MISS at cycle %0d: %s", cycle, what);
        end
    endfunction

    // FP32 reference
    // The sum is formed in double precision and rounded once to FP32. Double
    // rounding is harmless here, because 53 >= 2 * 24 + 2.
    function automatic real fp32_to_real(bit [31:0] x);
        bit [10:0] exponent;
        if (x[30:23] == 8'h00) begin
            return $bitstoreal({x[31], 63'h0});
        end
        exponent = 11'(int'(x[30:23]) - 127 + 1023);
        return $bitstoreal({x[31], exponent, x[22:0], 29'h0});
    endfunction

    function automatic bit [31:0] real_to_fp32(real value);
        bit [63:0] bits;
        int        exponent;
        bit [30:0] magnitude;
        bit        round_up;
        bits = $realtobits(value);
        if (bits[62:52] == 11'h000) begin
            return {bits[63], 31'h0};
        end
        exponent = int'(bits[62:52]) - 1023 + 127;
        if (exponent < 1) begin
            return {bits[63], 31'h0};
        end
        if (exponent > 254) begin
            return {bits[63], 8'hff, 23'h0};
        end
        round_up = bits[28] && (bits[27:0] != 28'h0 || bits[29]);
        magnitude = {exponent[7:0], bits[51:29]} + {30'h0, round_up};
        if (magnitude[30:23] == 8'hff) begin
            return {bits[63], 8'hff, 23'h0};
        end
        return {bits[63], magnitude};
    endfunction

    function automatic bit [31:0] fp_add(bit [31:0] sum, bit [15:0] value);
        bit [31:0] other;
        bit        sum_nan;
        bit        sum_inf;
        bit        other_nan;
        bit        other_inf;
        other = {value, 16'h0000};
        sum_nan = sum[30:23] == 8'hff && sum[22:0] != 0;
        sum_inf = sum[30:23] == 8'hff && sum[22:0] == 0;
        other_nan = other[30:23] == 8'hff && other[22:0] != 0;
        other_inf = other[30:23] == 8'hff && other[22:0] == 0;
        // The revisions with release 4.1's NaN patch set the sign of the NaN sum
        if (sum_nan || other_nan || (sum_inf && other_inf && sum[31] != other[31])) begin
`ifdef KVA_NAN_SIGN_SET
            return 32'hffc0_0000;
`else
            return 32'h7fc0_0000;
`endif
        end
        if (sum_inf) begin
            return sum;
        end
        if (other_inf) begin
            return other;
        end
        return real_to_fp32(fp32_to_real(sum) + fp32_to_real(other));
    endfunction

    // Table model
    bit [31:0]  model_key [256][4];
    bit [3:0]   model_job [256][4];
    int         model_count [256][4];
    bit [127:0] model_sums [256][4];
    bit [11:0]  job_workers [16];

    // Expected results in order, and sweep results as a set
    bit [186:0] expected_queue [$];
    int         sweep_expected [bit [186:0]];
    bit         sweep_phase = 1'b0;
    int         results_seen = 0;
    int         emits_seen = 0;
    int         spills_seen = 0;

    function automatic bit [186:0] emit_word(int way, int set, int job, int count, bit [127:0] sums, bit [31:0] index);
        return {1'b1, 2'(way), 8'(set), 4'(job), 12'(count), sums, index};
    endfunction

    // Apply a pair to the model, and say whether it writes the table
    function automatic bit model_apply(bit [127:0] pair, int set, bit [11:0] workers);
        bit [31:0]  index;
        bit [3:0]   job;
        int         way;
        bit [127:0] sums;
        index = pair[31:0];
        job = pair[115:112];
        way = -1;
        if (workers == 0) begin
            expected_queue.push_back({1'b0, 58'h0, pair});
            return 1'b0;
        end
        for (int w = 0; w < 4; w++) begin
            if (way < 0 && model_count[set][w] != 0 && model_key[set][w] == index && model_job[set][w] == job) begin
                way = w;
            end
        end
        if (way < 0) begin
            for (int w = 0; w < 4; w++) begin
                if (way < 0 && model_count[set][w] == 0) begin
                    way = w;
                    model_key[set][w] = index;
                    model_job[set][w] = job;
                    model_sums[set][w] = {4{32'h8000_0000}};
                end
            end
        end
        if (way < 0) begin
            expected_queue.push_back({1'b0, 58'h0, pair});
            return 1'b0;
        end
        for (int lane = 0; lane < 4; lane++) begin
            sums[32 * lane +: 32] = fp_add(model_sums[set][way][32 * lane +: 32], pair[32 + 16 * lane +: 16]);
        end
        model_sums[set][way] = sums;
        model_count[set][way]++;
        if (model_count[set][way] >= int'(workers)) begin
            expected_queue.push_back(emit_word(way, set, job, model_count[set][way], sums, index));
            model_count[set][way] = 0;
        end
        return 1'b1;
    endfunction

    // Expect the emits of a sweep
    function automatic void model_sweep(bit [3:0] job, bit [11:0] threshold);
        for (int way = 0; way < 4; way++) begin
            for (int set = 0; set < 256; set++) begin
                if (model_count[set][way] != 0 && model_job[set][way] == job && model_count[set][way] >= int'(threshold)) begin
                    sweep_expected[emit_word(way, set, job, model_count[set][way], model_sums[set][way], model_key[set][way])]++;
                    model_count[set][way] = 0;
                end
            end
        end
    endfunction

    function automatic int model_open();
        int open = 0;
        for (int set = 0; set < 256; set++) begin
            for (int way = 0; way < 4; way++) begin
                open += model_count[set][way] != 0 ? 1 : 0;
            end
        end
        return open;
    endfunction

    // Top side of the pair port
    // A credit seen at one falling edge is used two edges later, as the top
    // captures it in a flop and then sends from its queue flop.
    typedef struct packed {
        bit [11:0]  workers;
        bit [7:0]   set;
        bit [127:0] pair;
    } pair_item_t;

    pair_item_t send_queue [$];
    int         credits = 3;
    bit [1:0]   credit_pipe = 2'b00;
    bit         send_enable = 1'b1;
    int         send_gap = 1;
    int         last_send = -100;
    int         write_queue [$];
    int         sent_pairs = 0;

    // Top side of the result port
    int result_arrival [$];
    bit credit_hold = 1'b0;
    int credit_rate = 100;
    int merge_peak = 0;

    // Probe figures
    bit strict_latency = 1'b0;
    int latency_min = 1000;
    int latency_max = 0;
    int latency_count = 0;
    bit hot_phase = 1'b0;
    int hot_reads = 0;
    int hot_last_read = -1;
    int hot_gap_min = 1000;
    int hot_gap_max = 0;
    bit rate_phase = 1'b0;
    int rate_reads = 0;
    int rate_first = -1;
    int rate_last = -1;
    int rate_gap_max = 0;
    int last_read [256];
    int read_set_at [8];
    bit read_at [8];
    int reads_total = 0;

    initial begin
        for (int set = 0; set < 256; set++) begin
            last_read[set] = -100;
        end
    end

    always @(negedge clk) begin
        int         available;
        pair_item_t item;
        bit         writes;

        // Send a pair against a credit
        available = credits + (credit_pipe[1] ? 1 : 0);
        credit_pipe = {credit_pipe[0], pair_credit};
        if (rst_n && send_enable && send_queue.size() > 0 && available > 0 && cycle - last_send >= send_gap) begin
            item = send_queue.pop_front();
            last_send = cycle;
            pair_valid = 1'b1;
            pair_data = item.pair;
            pair_set = item.set;
            pair_workers = item.workers;
            available--;
            sent_pairs++;
            if (model_apply(item.pair, int'(item.set), item.workers)) begin
                write_queue.push_back(cycle);
            end
        end else begin
            pair_valid = 1'b0;
            pair_data = {4{32'hdead_beef}};
            pair_set = 8'hxx;
            pair_workers = 12'hxxx;
        end
        credits = available;
        if (rst_n) begin
            check(credits <= 3, "pair credits above three");
            check(scan_out == 4'h0, "scan_out not tied low");
            check(!$isunknown({pair_credit, result_valid, result_emit, idle, table_empty}), "control output unknown after reset");
        end

        // Take a result into the merge model and check it
        if (rst_n && result_valid) begin
            bit [186:0] word;
            word = {result_emit, result_data};
            results_seen++;
            if (result_emit) begin
                emits_seen++;
            end else begin
                spills_seen++;
            end
            result_arrival.push_back(cycle);
            check(result_arrival.size() <= 3, "result sent without a credit");
            check(!idle, "idle while a result leaves");
            if (sweep_phase) begin
                check(result_emit && sweep_expected.exists(word), $sformatf("unexpected sweep result %h", word));
                if (sweep_expected.exists(word)) begin
                    sweep_expected[word]--;
                    if (sweep_expected[word] == 0) begin
                        sweep_expected.delete(word);
                    end
                end
            end else if (expected_queue.size() == 0) begin
                check(1'b0, $sformatf("result with none expected %h", word));
            end else begin
                bit [186:0] expected;
                expected = expected_queue.pop_front();
                check(word == expected, $sformatf("result %h, expected %h", word, expected));
            end
        end
        if (result_arrival.size() > merge_peak) begin
            merge_peak = result_arrival.size();
        end

        // Return a result credit two edges after arrival at the earliest
        if (rst_n && !credit_hold && result_arrival.size() > 0 && result_arrival[0] <= cycle - 2 && $urandom_range(99) < credit_rate) begin
            void'(result_arrival.pop_front());
            result_credit = 1'b1;
        end else begin
            result_credit = 1'b0;
        end

`ifdef BANK_PROBES
        // Check read spacing for one set
        if (rst_n && dut.read_enable) begin
            int set;
            set = int'(dut.read_set);
            reads_total++;
            check(cycle - last_read[set] >= 6, $sformatf("set %0d read %0d cycles after its last read", set, cycle - last_read[set]));
            last_read[set] = cycle;
            if (hot_phase) begin
                if (hot_last_read >= 0) begin
                    hot_gap_min = cycle - hot_last_read < hot_gap_min ? cycle - hot_last_read : hot_gap_min;
                    hot_gap_max = cycle - hot_last_read > hot_gap_max ? cycle - hot_last_read : hot_gap_max;
                end
                hot_last_read = cycle;
                hot_reads++;
            end
            if (rate_phase) begin
                if (rate_last >= 0 && cycle - rate_last > rate_gap_max) begin
                    rate_gap_max = cycle - rate_last;
                end
                if (rate_first < 0) begin
                    rate_first = cycle;
                end
                rate_last = cycle;
                rate_reads++;
            end
        end

        // Check that every write lands five cycles after its read
        writes = |dut.accumulator_write || dut.meta_write || dut.key_write;
        if (rst_n && writes) begin
            check(read_at[(cycle - 5) % 8] && read_set_at[(cycle - 5) % 8] == int'(dut.write_set), "write without a read five cycles before");
        end
        read_at[cycle % 8] = rst_n && dut.read_enable;
        read_set_at[cycle % 8] = int'(dut.read_set);

        // Measure port to accumulator write latency
        if (rst_n && |dut.accumulator_write) begin
            int latency;
            check(write_queue.size() > 0, "accumulator write with no pair");
            if (write_queue.size() > 0) begin
                latency = cycle - write_queue.pop_front();
                latency_count++;
                latency_min = latency < latency_min ? latency : latency_min;
                latency_max = latency > latency_max ? latency : latency_max;
                if (strict_latency) begin
                    check(latency == 6, $sformatf("port to write latency %0d, expected 6", latency));
                end else begin
                    check(latency >= 6, $sformatf("port to write latency %0d below 6", latency));
                end
            end
        end
`endif
    end

    // Stimulus tasks
    task automatic wait_cycles(int count);
        repeat (count) @(negedge clk);
    endtask

    task automatic send(bit [31:0] index, int job, bit [63:0] values, int set);
        pair_item_t item;
        item.pair = {12'(index[11:0] ^ 12'h5a5), 4'(job), 16'(index[15:0] + 16'h1234), values, index};
        item.set = 8'(set);
        item.workers = job_workers[job];
        send_queue.push_back(item);
    endtask

    task automatic wait_idle(int limit, string what);
        int waited = 0;
        int quiet = 0;

        // A pair sent in the last two cycles does not show in idle yet.
        while (quiet < 4 && waited < limit) begin
            @(negedge clk);
            waited++;
            quiet = send_queue.size() > 0 || !idle || result_arrival.size() > 0 ? 0 : quiet + 1;
        end
        check(waited < limit, $sformatf("%s: no idle within %0d cycles", what, limit));
        check(expected_queue.size() == 0, $sformatf("%s: %0d results missing", what, expected_queue.size()));
        check(idle, $sformatf("%s: idle low at rest", what));
        check(credits == 3 && credit_pipe == 2'b00, $sformatf("%s: %0d pair credits back at rest", what, credits));
        check(table_empty == (model_open() == 0), $sformatf("%s: table_empty %0d with %0d open entries", what, table_empty, model_open()));
    endtask

    task automatic run_sweep(int job, int threshold, string what);
        int start;
        int fall = -1;
        int waited = 0;
        model_sweep(4'(job), 12'(threshold));
        $display("%s: sweep of job %0d at %0d, %0d emits expected", what, job, threshold, sweep_expected.size());
        sweep_phase = 1'b1;
        sweep_valid = 1'b1;
        sweep_job = 4'(job);
        sweep_workers = 12'(threshold);
        start = cycle;
        @(negedge clk);
        sweep_valid = 1'b0;
        sweep_job = 4'hx;
        sweep_workers = 12'hxxx;
        while (fall < 0 && waited < 10) begin
            if (!idle) begin
                fall = cycle;
            end else begin
                @(negedge clk);
                waited++;
            end
        end
        check(fall >= 0 && fall - start <= 3, $sformatf("%s: idle fell %0d cycles after sweep_valid", what, fall - start));
        waited = 0;
        while (!idle && waited < 6000) begin
            @(negedge clk);
            waited++;
        end
        check(idle, $sformatf("%s: sweep did not end", what));
        check(sweep_expected.size() == 0, $sformatf("%s: %0d sweep emits missing when idle rose", what, sweep_expected.size()));
        wait_cycles(4);
        sweep_phase = 1'b0;
        sweep_expected.delete();
        $display("%s: sweep took %0d cycles", what, cycle - start);
        wait_idle(100, what);
    endtask

    function automatic bit [15:0] bf16(real value);
        bit [31:0] bits;
        bits = real_to_fp32(value);
        return bits[31:16];
    endfunction

    function automatic bit [15:0] random_bf16();
        int pick;
        pick = $urandom_range(99);
        if (pick < 2) begin
            return {1'($urandom_range(1)), 8'hff, 7'h00};
        end
        if (pick < 3) begin
            return {1'($urandom_range(1)), 8'hff, 7'($urandom_range(1, 127))};
        end
        if (pick < 6) begin
            return {1'($urandom_range(1)), 8'h00, 7'($urandom_range(127))};
        end
        if (pick < 8) begin
            return {1'($urandom_range(1)), 8'($urandom_range(250, 254)), 7'($urandom_range(127))};
        end
        return {1'($urandom_range(1)), 8'($urandom_range(118, 136)), 7'($urandom_range(127))};
    endfunction

    function automatic bit [63:0] random_values();
        return {random_bf16(), random_bf16(), random_bf16(), random_bf16()};
    endfunction

    // Watchdog
    initial begin
        #(period_ns * 400000.0);
        $display("MISS: watchdog expired at cycle %0d", cycle);
        $display("BENCH FAIL");
        $finish;
    end

    // Test sequence
    int seed = 1;

    initial begin
        int reset_end;
        int idle_cycle;

        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        $display("kva_bank_tb: seed %0d", seed);
        for (int job = 0; job < 16; job++) begin
            job_workers[job] = 12'd2;
        end

        // Reset and table clear
        // Give the reset a falling edge, because a random start can leave the
        // synchronizer released.
        #(period_ns / 5.0);
        rst_n = 1'b0;
        wait_cycles(8);
        rst_n = 1'b1;
        reset_end = cycle;
        idle_cycle = -1;
        for (int waited = 0; waited < 400 && idle_cycle < 0; waited++) begin
            @(negedge clk);
            if (idle) begin
                idle_cycle = cycle;
            end
        end
        check(idle_cycle >= 0, "idle never rose after reset");
        check(idle_cycle - reset_end >= 256, $sformatf("idle rose %0d cycles after reset, before the clear", idle_cycle - reset_end));
        check(table_empty, "table not empty after the clear");
        $display("reset: idle %0d cycles after reset release", idle_cycle - reset_end);

        // Isolated pairs: latency and accumulation
        strict_latency = 1'b1;
        job_workers[1] = 12'd3;
        send(32'h0000_1001, 1, {bf16(1.0), bf16(2.0), bf16(-3.5), bf16(0.0)}, 17);
        wait_cycles(14);
        check(!table_empty, "table_empty with an open entry");
        send(32'h0000_1001, 1, {bf16(0.5), bf16(-2.0), bf16(3.5), bf16(-0.0)}, 17);
        wait_cycles(14);
        send(32'h0000_1001, 1, {bf16(0.25), bf16(1.0), bf16(1.0), bf16(-0.0)}, 17);
        wait_cycles(14);
        wait_idle(100, "accumulate");
        $display("accumulate: latency %0d to %0d cycles over %0d writes", latency_min, latency_max, latency_count);

        // Allocation order and spill on a full set
        job_workers[2] = 12'd4;
        job_workers[0] = 12'd0;
        for (int key = 0; key < 4; key++) begin
            send(32'h0002_0000 + key, 2, {bf16(key), bf16(-key), bf16(1.0), bf16(2.0)}, 40);
            wait_cycles(10);
        end
        send(32'h0002_0004, 2, 64'h1111_2222_3333_4444, 40);
        wait_cycles(10);
        send(32'h0002_0002, 0, 64'h5555_6666_7777_8888, 40);
        wait_cycles(10);
        send(32'h0002_0001, 3, 64'h3f80_3f80_3f80_3f80, 40);
        wait_cycles(10);
        for (int round = 0; round < 3; round++) begin
            for (int key = 0; key < 4; key++) begin
                send(32'h0002_0000 + key, 2, {bf16(0.5), bf16(0.5), bf16(0.5), bf16(0.5)}, 40);
                wait_cycles(10);
            end
        end
        job_workers[1] = 12'd1;
        send(32'h0009_9999, 1, {bf16(7.0), bf16(-0.0), bf16(1.0e30), bf16(-1.0e-30)}, 41);
        wait_idle(200, "spill");
        strict_latency = 1'b0;

        // Hot set, with values whose sum depends on the order
        job_workers[4] = 12'd6;
        hot_phase = 1'b1;
        for (int step = 0; step < 12; step++) begin
            case (step % 3)
                0: send(32'h0004_0044, 4, {bf16(1.0), bf16(16777216.0), bf16(-1.0), bf16(3.0)}, 99);
                1: send(32'h0004_0044, 4, {bf16(16777216.0), bf16(1.0), bf16(-16777216.0), bf16(0.125)}, 99);
                default: send(32'h0004_0045, 4, {bf16(-16777216.0), bf16(-16777216.0), bf16(16777216.0), bf16(-3.0)}, 99);
            endcase
        end
        wait_idle(300, "hot set");
        hot_phase = 1'b0;
        check(hot_reads == 12, $sformatf("hot set: %0d reads, expected 12", hot_reads));
        check(hot_gap_min == 6 && hot_gap_max == 6, $sformatf("hot set: reads %0d to %0d cycles apart, expected 6", hot_gap_min, hot_gap_max));
        $display("hot set: %0d reads, %0d to %0d cycles apart", hot_reads, hot_gap_min, hot_gap_max);

        // Sustained rate with sets that do not repeat within six cycles
        // The first run keeps the top queue full, the second sends one pair
        // every two cycles, so that no pair waits and every latency is 6.
        job_workers[5] = 12'd2;
        for (int paced = 0; paced < 2; paced++) begin
            latency_min = 1000;
            latency_max = 0;
            rate_reads = 0;
            rate_first = -1;
            rate_last = -1;
            rate_gap_max = 0;
            send_gap = paced != 0 ? 2 : 1;
            for (int step = 0; step < 600; step++) begin
                int key;
                key = step % 200;
                send(32'h0005_0000 + key + 256 * paced, 5, random_values(), (key * 37) % 256);
            end
            strict_latency = paced != 0;
            rate_phase = 1'b1;
            wait_cycles(1300);
            rate_phase = 1'b0;
            strict_latency = 1'b0;
            wait_idle(300, "rate");
            check(rate_reads == 600, $sformatf("rate: %0d reads, expected 600", rate_reads));
            check(rate_gap_max == 2, $sformatf("rate: reads up to %0d cycles apart", rate_gap_max));
            if (paced != 0) begin
                check(latency_min == 6 && latency_max == 6, $sformatf("rate: latency %0d to %0d", latency_min, latency_max));
            end
            $display("rate (%s): %0d reads in %0d cycles, largest gap %0d, latency %0d to %0d", paced != 0 ? "paced" : "full queue", rate_reads, rate_last - rate_first + 1, rate_gap_max, latency_min, latency_max);
        end
        send_gap = 1;

        // Result back-pressure
        job_workers[6] = 12'd1;
        credit_hold = 1'b1;
        for (int step = 0; step < 40; step++) begin
            send(32'h0006_0000 + step, 6, random_values(), step);
        end
        wait_cycles(200);
        check(results_seen > 0, "no results before the hold");
        check(send_queue.size() > 0, "back-pressure did not reach the pair port");
        $display("back-pressure: %0d pairs still queued at the top after 200 held cycles", send_queue.size());
        credit_hold = 1'b0;
        credit_rate = 30;
        wait_idle(2000, "back-pressure");
        credit_rate = 100;

        // Sweeps: a lowered count, then a close
        job_workers[7] = 12'd9;
        job_workers[8] = 12'd9;
        for (int key = 0; key < 24; key++) begin
            for (int copy = 0; copy <= key % 4; copy++) begin
                send(32'h0007_0000 + key, 7, random_values(), (key * 11) % 256);
                send(32'h0008_0000 + key, 8, random_values(), (key * 11) % 256);
            end
        end
        wait_idle(1000, "sweep fill");
        run_sweep(7, 3, "sweep");
        run_sweep(8, 0, "close");
        for (int key = 0; key < 24; key++) begin
            send(32'h0007_0000 + key, 7, random_values(), (key * 11) % 256);
        end
        wait_idle(500, "after sweep");
        run_sweep(7, 0, "close again");
        run_sweep(4, 0, "close hot set");
        run_sweep(5, 0, "close rate");
        check(table_empty, "table not empty after closing every job");

        // Random traffic
        for (int job = 9; job < 16; job++) begin
            job_workers[job] = 12'($urandom_range(0, 4));
        end
        for (int step = 0; step < 3000; step++) begin
            int key;
            int job;
            key = $urandom_range(0, 39);
            job = $urandom_range(9, 15);
            send(32'h000a_0000 + key, job, random_values(), key % 6);
            if ($urandom_range(99) < 3) begin
                credit_rate = $urandom_range(10, 100);
            end
        end
        wait_idle(30000, "random");
        credit_rate = 100;
        for (int job = 9; job < 16; job++) begin
            run_sweep(job, 0, "random close");
        end
        check(table_empty, "table not empty at the end");

        // Report
        $display("pairs sent %0d, results %0d (emits %0d, spills %0d), reads %0d, merge peak %0d", sent_pairs, results_seen, emits_seen, spills_seen, reads_total, merge_peak);
        $display("checks: %0d passed, %0d failed", checks - misses, misses);
        if (misses == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
