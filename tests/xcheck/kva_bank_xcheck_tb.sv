// Bank unknown-output check

`timescale 1ns / 1ps

module kva_bank_xcheck_tb;

    // Clock
    logic clk = 1'b0;

    always #0.5555 clk = ~clk;

    // Ports, unknown but for the reset
    logic         rst_n = 1'b0;
    logic         pair_valid = 1'bx;
    logic [127:0] pair_data = 'x;
    logic [7:0]   pair_set = 'x;
    logic [11:0]  pair_workers = 'x;
    logic         pair_credit;
    logic         result_valid;
    logic         result_emit;
    logic [185:0] result_data;
    logic         result_credit = 1'bx;
    logic         sweep_valid = 1'bx;
    logic [3:0]   sweep_job = 'x;
    logic [11:0]  sweep_workers = 'x;
    logic         idle;
    logic         table_empty;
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
        .scan_en       (1'b0),
        .scan_in       (4'd0),
        .scan_out      (scan_out)
    );

    // Counts
    int cycle = 0;
    int checks = 0;
    int misses = 0;
    int sent = 0;
    int results = 0;
    int emits = 0;
    int sweeps = 0;
    bit checked = 1'b0;
    bit traffic_on = 1'b0;
    bit sending = 1'b0;

    task automatic miss(string text);
        misses++;
        if (misses <= 20) begin
            $display("MISS at cycle %0d: %s", cycle, text);
        end
    endtask

    // Check the controls at every edge after the reset
    always @(posedge clk) begin
        cycle++;
        if (checked) begin
            checks++;
            if ($isunknown({pair_credit, result_valid, result_emit, idle, table_empty})) begin
                miss($sformatf("pair_credit %b result_valid %b result_emit %b idle %b table_empty %b",
                               pair_credit, result_valid, result_emit, idle, table_empty));
            end
        end
    end

    // Top side of both credit loops
    // A credit may be used in the cycle in which it is captured.
    int pair_credits = 3;
    int results_held = 0;

    always @(negedge clk) begin
        if (traffic_on) begin
            pair_credits += pair_credit === 1'b1;
            if (sending && pair_credits > 0 && $urandom_range(99) < 50) begin
                pair_valid = 1'b1;
                pair_data = {$urandom(), $urandom(), $urandom(), $urandom()};
                pair_data[31:0] = 32'($urandom_range(31));
                pair_data[115:112] = 4'($urandom_range(3));
                pair_set = 8'($urandom_range(7));
                pair_workers = 12'($urandom_range(3));
                pair_credits--;
                sent++;
            end else begin
                pair_valid = 1'b0;
            end
            if (result_valid === 1'b1) begin
                results_held++;
                results++;
                emits += result_emit === 1'b1;
            end
            result_credit = results_held > 0 && $urandom_range(99) < 60;
            results_held -= result_credit;
        end
    end

    initial begin
        // Hold the reset for its minimum length from time zero
        repeat (3) @(negedge clk);
        pair_valid = 1'b0;
        result_credit = 1'b0;
        sweep_valid = 1'b0;
        sweep_job = '0;
        sweep_workers = '0;
        repeat (5) @(negedge clk);
        rst_n = 1'b1;
        checked = 1'b1;
        $display("kva_bank_xcheck_tb: reset released at cycle %0d", cycle);

        // Wait for the table clear
        while (idle !== 1'b1 && cycle < 600) begin
            @(negedge clk);
        end
        $display("kva_bank_xcheck_tb: idle at cycle %0d", cycle);

        // Pairs with results and credits on both sides
        traffic_on = 1'b1;
        sending = 1'b1;
        repeat (300) @(negedge clk);
        sending = 1'b0;

        // Close job 1 with a sweep once the bank is idle
        while (idle !== 1'b1 && cycle < 2000) begin
            @(negedge clk);
        end
        sweep_valid = 1'b1;
        sweep_job = 4'd1;
        sweep_workers = '0;
        sweeps++;
        @(negedge clk);
        sweep_valid = 1'b0;
        repeat (4) @(negedge clk);
        while (idle !== 1'b1 && cycle < 5000) begin
            @(negedge clk);
        end

        // Pairs again after the sweep
        sending = 1'b1;
        repeat (200) @(negedge clk);
        sending = 1'b0;
        repeat (50) @(negedge clk);

        // Verdict
        $display("kva_bank_xcheck_tb: %0d cycles, %0d checks, %0d pairs sent, %0d results (%0d emits), %0d sweeps",
                 cycle, checks, sent, results, emits, sweeps);
        if (sent == 0 || emits == 0 || results == emits) begin
            miss("the traffic did not reach the outputs");
        end
        if (misses != 0) begin
            $display("XCHECK FAIL: %0d misses", misses);
            $error("unknown control output");
        end else begin
            $display("XCHECK PASS");
        end
        $finish;
    end

    // Stop a run that hangs
    initial begin
        #30000;
        $display("XCHECK FAIL: time-out at cycle %0d", cycle);
        $error("time-out");
        $finish;
    end

endmodule
