// FP32 adder lane testbench

module tb_fp_add;

    // Generate clock and reset
    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic scan_en = 1'b0;

    always #0.5 clk = ~clk;

    // Instantiate the lane and round stage
    logic        in_valid = 1'b0;
    logic [31:0] in_sum = 32'h0;
    logic [15:0] in_value = 16'h0;
    logic        out_valid;
    logic [31:0] out_trunc;
    logic        out_round_up;
    logic [31:0] rounded;

    kva_fp_add u_lane (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .in_valid     (in_valid),
        .in_sum       (in_sum),
        .in_value     (in_value),
        .out_valid    (out_valid),
        .out_trunc    (out_trunc),
        .out_round_up (out_round_up)
    );

    kva_fp_round u_round (
        .trunc    (out_trunc),
        .round_up (out_round_up),
        .sum      (rounded)
    );

    // Compute the reference sum
    // Operands become exact integers in units of 2^-149, the weight of the
    // last bit at the smallest normal exponent. The integer sum is exact and
    // is rounded afterwards.
    function automatic logic [31:0] reference_add(input logic [31:0] sum, input logic [15:0] value);
        logic [31:0]  other;
        logic [299:0] left;
        logic [299:0] right;
        logic [299:0] total;
        logic [299:0] remainder;
        logic [299:0] half;
        logic [24:0]  significand;
        logic         left_nan;
        logic         right_nan;
        logic         left_inf;
        logic         right_inf;
        logic         sign;
        int           top;
        int           drop;
        int           exponent;

        other = {value, 16'h0000};
        left_nan = sum[30:23] == 8'hff && sum[22:0] != 0;
        right_nan = other[30:23] == 8'hff && other[22:0] != 0;
        left_inf = sum[30:23] == 8'hff && sum[22:0] == 0;
        right_inf = other[30:23] == 8'hff && other[22:0] == 0;

        if (left_nan || right_nan) begin
            return 32'h7fc00000;
        end
        if (left_inf && right_inf) begin
            return sum[31] == other[31] ? sum : 32'h7fc00000;
        end
        if (left_inf) begin
            return sum;
        end
        if (right_inf) begin
            return other;
        end

        left = 0;
        right = 0;
        if (sum[30:23] != 0) begin
            left = 300'({1'b1, sum[22:0]}) << (sum[30:23] - 1);
        end
        if (other[30:23] != 0) begin
            right = 300'({1'b1, other[22:0]}) << (other[30:23] - 1);
        end

        if (sum[31] == other[31]) begin
            total = left + right;
            sign = sum[31];
        end else if (left >= right) begin
            total = left - right;
            sign = sum[31];
        end else begin
            total = right - left;
            sign = other[31];
        end

        if (total == 0) begin
            return {sum[31] & other[31], 31'h0};
        end

        top = 0;
        for (int bit_index = 0; bit_index < 300; bit_index++) begin
            if (total[bit_index]) begin
                top = bit_index;
            end
        end
        if (top < 23) begin
            return {sign, 31'h0};
        end

        drop = top - 23;
        exponent = top - 22;
        significand = 25'(total >> drop);
        remainder = total - (300'(significand) << drop);
        half = drop == 0 ? 300'h0 : 300'h1 << (drop - 1);
        if (drop > 0 && (remainder > half || (remainder == half && significand[0]))) begin
            significand = significand + 1;
        end
        if (significand[24]) begin
            significand = significand >> 1;
            exponent = exponent + 1;
        end
        if (exponent >= 255) begin
            return {sign, 8'hff, 23'h0};
        end
        return {sign, 8'(exponent), significand[22:0]};
    endfunction

    // Describe one item
    typedef struct packed {
        logic        valid;
        logic [31:0] sum;
        logic [15:0] value;
        logic [31:0] expected;
        logic        directed;
        logic [31:0] hand;
    } item_t;

    item_t stage[1:3];
    item_t next_item;

    int checked = 0;
    int missed = 0;
    int reference_missed = 0;
    int valid_missed = 0;
    int hold_missed = 0;
    int gate_missed = 0;
    int directed_count = 0;

    // Model the valid pipeline
    always @(posedge clk) begin
        if (!rst_n) begin
            stage[1].valid <= 1'b0;
            stage[2].valid <= 1'b0;
            stage[3].valid <= 1'b0;
        end else begin
            stage[1] <= next_item;
            stage[2] <= stage[1];
            stage[3] <= stage[2];
        end
    end

    // Check that idle outputs hold
    // The edge that applies a reset may still load the data registers,
    // because only the valid bits are reset.
    logic [32:0] held;
    logic        reset_edge;

    always @(posedge clk) begin
        reset_edge <= !rst_n;
    end

    always @(negedge clk) begin
        if (out_valid === 1'b0 && stage[3].valid === 1'b0 && reset_edge === 1'b0 && !scan_en) begin
            if (held !== {out_trunc, out_round_up}) begin
                hold_missed++;
                if (hold_missed <= 10) begin
                    $display("MISS hold: output changed from %09h to %09h while idle at %0t", held, {out_trunc, out_round_up}, $time);
                end
            end
        end
        held = {out_trunc, out_round_up};
    end

    // Count gated clock edges per cycle
    // Each stage clock must pulse exactly when that stage loads a valid
    // item or scan is enabled.
    int       align_edges = 0;
    int       add_edges = 0;
    int       normalize_edges = 0;
    logic [2:0] gate_expected = 3'b000;
    logic       gate_checked = 1'b0;

    always @(posedge u_lane.align_clk) align_edges++;
    always @(posedge u_lane.add_clk) add_edges++;
    always @(posedge u_lane.normalize_clk) normalize_edges++;

    always @(posedge clk) begin
        gate_expected = {in_valid, stage[1].valid, stage[2].valid} | {3{scan_en}};
        gate_checked = rst_n === 1'b1 && reset_edge === 1'b0 && !$isunknown(gate_expected);
    end

    always @(negedge clk) begin
        if (gate_checked && {align_edges, add_edges, normalize_edges} !== {int'(gate_expected[2]), int'(gate_expected[1]), int'(gate_expected[0])}) begin
            gate_missed++;
            if (gate_missed <= 10) begin
                $display("MISS gate: edges %0d %0d %0d, enables %b at %0t", align_edges, add_edges, normalize_edges, gate_expected, $time);
            end
        end
        align_edges = 0;
        add_edges = 0;
        normalize_edges = 0;
    end

    // Compare at each falling edge
    always @(negedge clk) begin
        if (!$isunknown(stage[3].valid)) begin
            if (out_valid !== stage[3].valid) begin
                valid_missed++;
                if (valid_missed <= 10) begin
                    $display("MISS valid: out_valid %b, expected %b at %0t", out_valid, stage[3].valid, $time);
                end
            end
        end
        if (stage[3].valid === 1'b1 && out_valid === 1'b1) begin
            checked++;
            if (rounded !== stage[3].expected) begin
                missed++;
                if (missed <= 20) begin
                    $display("MISS %08h + %04h: got %08h (trunc %08h, round up %b), expected %08h",
                             stage[3].sum, stage[3].value, rounded, out_trunc, out_round_up, stage[3].expected);
                end
            end
        end
    end

    // Drive one item
    task automatic drive(input logic valid, input logic [31:0] sum, input logic [15:0] value,
                         input logic directed, input logic [31:0] hand);
        next_item.valid = valid;
        next_item.sum = sum;
        next_item.value = value;
        next_item.expected = reference_add(sum, value);
        next_item.directed = directed;
        next_item.hand = hand;
        if (directed && next_item.expected !== hand) begin
            reference_missed++;
            $display("MISS reference %08h + %04h: reference %08h, worked value %08h", sum, value, next_item.expected, hand);
        end
        in_valid = valid;
        in_sum = valid ? sum : $urandom();
        in_value = valid ? value : 16'($urandom());
        @(negedge clk);
    endtask

    // Draw random operands
    function automatic logic [31:0] random_sum(input int mode, input logic [15:0] value);
        logic [31:0] word;
        int          exponent;

        word = $urandom();
        case (mode)
            0: begin
                // any pattern
            end
            1: begin
                // close exponents
                exponent = int'(value[14:7]) + int'($urandom_range(0, 8)) - 4;
                if ($urandom_range(0, 9) == 0) begin
                    exponent = int'(value[14:7]) + int'($urandom_range(0, 60)) - 30;
                end
                if (exponent < 0) begin
                    exponent = 0;
                end
                if (exponent > 255) begin
                    exponent = 255;
                end
                word[30:23] = 8'(exponent);
            end
            2: begin
                // cancellation against the value
                word[31:16] = value ^ 16'h8000;
                if ($urandom_range(0, 3) == 0) begin
                    word[22:16] = word[22:16] + 7'($urandom_range(0, 2)) - 7'd1;
                end
            end
            default: begin
                // both operands at the edges of the range
                word[30:23] = $urandom_range(0, 1) ? 8'($urandom_range(0, 4)) : 8'($urandom_range(250, 255));
            end
        endcase
        return word;
    endfunction

    function automatic logic [15:0] random_value(input int mode);
        logic [15:0] value;

        value = 16'($urandom());
        if (mode == 3) begin
            value[14:7] = $urandom_range(0, 1) ? 8'($urandom_range(0, 4)) : 8'($urandom_range(250, 255));
        end else if (mode != 0 && value[14:7] == 8'hff && $urandom_range(0, 7) != 0) begin
            value[14:7] = 8'($urandom_range(1, 254));
        end
        return value;
    endfunction

    // Run the test
    logic [31:0] sweep_sums[4] = '{32'h3f800000, 32'hc0a00123, 32'h00800000, 32'h7f7fffff};
    string       cases_path;
    string       line;
    int          cases_file;
    int          random_count;
    int          seed_value;

    initial begin
        next_item = '0;
        if (!$value$plusargs("cases=%s", cases_path)) begin
            $fatal(1, "no +cases= file given");
        end
        if (!$value$plusargs("random=%d", random_count)) begin
            random_count = 200000;
        end
        if ($value$plusargs("seed=%d", seed_value)) begin
            void'($urandom(seed_value));
        end

        // Hold reset for four cycles
        repeat (4) @(negedge clk);
        rst_n = 1'b1;

        // Run corner cases back to back
        cases_file = $fopen(cases_path, "r");
        if (cases_file == 0) begin
            $fatal(1, "cannot open %s", cases_path);
        end
        $display("fp_add: corner cases from %s", cases_path);
        while ($fgets(line, cases_file) > 0) begin
            logic [31:0] sum;
            logic [15:0] value;
            logic [31:0] hand;

            if (line.len() < 2 || line[0] == "#" || line[0] == "\n") begin
                continue;
            end
            if ($sscanf(line, "%h %h %h", sum, value, hand) != 3) begin
                $fatal(1, "unparsed line in %s: %s", cases_path, line);
            end
            directed_count++;
            drive(1'b1, sum, value, 1'b1, hand);
        end
        $fclose(cases_file);
        if (directed_count == 0) begin
            $fatal(1, "no corner cases read from %s", cases_path);
        end
        $display("fp_add: %0d corner cases driven, %0d reference errors so far", directed_count, reference_missed);

        // Sweep every value against a few sums
        foreach (sweep_sums[index]) begin
            for (int value = 0; value < 65536; value++) begin
                drive(1'b1, sweep_sums[index], 16'(value), 1'b0, 32'h0);
            end
            $display("fp_add: swept all values against %08h, %0d checked, %0d missed", sweep_sums[index], checked, missed);
        end

        // Drive random pairs with gaps, scan enable and one reset
        for (int count = 0; count < random_count; count++) begin
            int          mode;
            logic [15:0] value;

            mode = $urandom_range(0, 9);
            mode = mode < 3 ? 0 : mode < 7 ? 1 : mode < 9 ? 2 : 3;
            value = random_value(mode);
            if ($urandom_range(0, 4) == 0) begin
                drive(1'b0, 32'h0, 16'h0, 1'b0, 32'h0);
            end
            scan_en = count >= random_count / 2 && count < random_count / 2 + 1000;
            if (count == random_count / 4) begin
                rst_n = 1'b0;
                drive(1'b1, random_sum(mode, value), value, 1'b0, 32'h0);
                rst_n = 1'b1;
            end
            drive(1'b1, random_sum(mode, value), value, 1'b0, 32'h0);
            if ((count + 1) % 50000 == 0) begin
                $display("fp_add: %0d random pairs, %0d checked, %0d missed", count + 1, checked, missed);
            end
        end

        // Drain the pipeline
        repeat (4) drive(1'b0, 32'h0, 16'h0, 1'b0, 32'h0);

        $display("fp_add: %0d results checked, %0d wrong sums, %0d valid errors, %0d hold errors, %0d gate errors, %0d reference errors",
                 checked, missed, valid_missed, hold_missed, gate_missed, reference_missed);
        if (missed + valid_missed + hold_missed + gate_missed + reference_missed == 0 && checked > 0) begin
            $display("PASS");
            $display("fp_add: %0d passed, 0 failed", checked);
        end else begin
            $display("FAIL");
            $display("fp_add: %0d passed, %0d failed", checked - missed, missed + valid_missed + hold_missed + gate_missed + reference_missed);
            $fatal(1, "fp_add: misses found");
        end
        $finish;
    end

endmodule
