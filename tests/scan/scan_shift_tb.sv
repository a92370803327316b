// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

    // Shift clock
    logic clk = 1'b0;

    always #5 clk = ~clk;

    logic        scan_en = 1'b1;
    logic [23:0] scan_in = '0;
    logic [23:0] scan_out;

    scan_dut dut (
        .clk      (clk),
        .scan_en  (scan_en),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

    // Expected chains
    int chain_count = 0;
    int expected_length [24];
    int expected_parity [24];
    bit listed [24];
    int longest = 0;
    int misses = 0;

    task automatic miss(string text);
        misses++;
        $display("MISS: %s", text);
    endtask

    task automatic read_expected();
        string file_name;
        int    channel;
        int    index;
        int    length;
        int    parity;

        if (!$value$plusargs("chains=%s", file_name) || !$value$plusargs("chain_count=%d", chain_count)) begin
            $fatal(1, "scan_shift_tb: +chains=FILE and +chain_count=N are required");
        end
        channel = $fopen(file_name, "r");
        if (channel == 0) begin
            $fatal(1, "scan_shift_tb: cannot open %s", file_name);
        end
        while ($fscanf(channel, "%d %d %d\n", index, length, parity) == 3) begin
            if (index < 0 || index >= chain_count || listed[index]) begin
                $fatal(1, "scan_shift_tb: chain %0d in %s is out of range or listed twice", index, file_name);
            end
            listed[index] = 1'b1;
            expected_length[index] = length;
            expected_parity[index] = parity;
            longest = length > longest ? length : longest;
        end
        $fclose(channel);
        for (int chain = 0; chain < chain_count; chain++) begin
            if (!listed[chain]) begin
                $fatal(1, "scan_shift_tb: chain %0d is missing from %s", chain, file_name);
            end
        end
        $display("scan_shift_tb: %0d chains, the longest %0d flops", chain_count, longest);
    endtask

    // Shift history, one word per clock edge
    logic [23:0] shifted [$];
    logic [23:0] seen [$];

    // Drive the next bit at the falling edge, then sample
    // A sample taken after the drive tells a wire through from one flop.
    task automatic shift(logic [23:0] value);
        @(negedge clk);
        scan_in = value;
        shifted.push_back(value);
        #1;
        seen.push_back(scan_out);
    endtask

    initial begin
        int flush;
        int measured_length [24];
        int measured_parity [24];
        int checked [24];
        int wrong [24];

        read_expected();
        flush = 2 * longest + 16;

        // Flush every chain with zeros
        for (int step = 0; step < flush; step++) begin
            shift('0);
        end

        // Send a one, then a random pattern
        shift('1);
        for (int step = 1; step < flush; step++) begin
            shift(24'($urandom()));
        end
        shift('0);
        $display("scan_shift_tb: %0d shift cycles", shifted.size());

        // Read the output parity after the flush
        for (int chain = 0; chain < chain_count; chain++) begin
            logic bit_out;
            bit_out = seen[flush - 1][chain];
            if ($isunknown(bit_out)) begin
                miss($sformatf("chain %0d: scan_out is unknown after %0d zeros", chain, flush));
                measured_parity[chain] = -1;
                measured_length[chain] = -1;
                continue;
            end
            measured_parity[chain] = int'(bit_out);

            // Count edges until the one arrives
            measured_length[chain] = -1;
            for (int step = flush; step < seen.size(); step++) begin
                if (seen[step][chain] !== bit_out) begin
                    measured_length[chain] = step - flush;
                    break;
                end
            end
        end

        // Compare every bit that left each chain
        for (int chain = 0; chain < chain_count; chain++) begin
            int length;
            length = measured_length[chain];
            checked[chain] = 0;
            wrong[chain] = 0;
            if (length < 0) begin
                continue;
            end
            for (int step = flush + length; step < seen.size(); step++) begin
                checked[chain]++;
                if (seen[step][chain] !== (shifted[step - length][chain] ^ 1'(measured_parity[chain]))) begin
                    wrong[chain]++;
                end
            end
        end

        // Report each chain
        for (int chain = 0; chain < chain_count; chain++) begin
            $display("chain %0d: length %0d (expected %0d), parity %0d (expected %0d), %0d of %0d bits wrong",
                     chain, measured_length[chain], expected_length[chain], measured_parity[chain],
                     expected_parity[chain], wrong[chain], checked[chain]);
            if (measured_parity[chain] < 0) begin
                continue;
            end
            if (measured_length[chain] < 0) begin
                miss($sformatf("chain %0d: the one never reached scan_out", chain));
            end else if (measured_length[chain] != expected_length[chain]) begin
                miss($sformatf("chain %0d: %0d flops, expected %0d", chain, measured_length[chain], expected_length[chain]));
            end
            if (measured_parity[chain] != expected_parity[chain]) begin
                miss($sformatf("chain %0d: parity %0d, expected %0d", chain, measured_parity[chain], expected_parity[chain]));
            end
            if (checked[chain] < longest || wrong[chain] != 0) begin
                miss($sformatf("chain %0d: %0d of %0d bits wrong", chain, wrong[chain], checked[chain]));
            end
        end

        // Verdict
        if (misses != 0) begin
            $display("SCAN SHIFT FAIL: %0d misses", misses);
            $error("scan shift failed");
        end else begin
            $display("SCAN SHIFT PASS: %0d chains", chain_count);
        end
        $finish;
    end

endmodule
