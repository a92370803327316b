// Top unknown-output check

`timescale 1ns / 1ps

module kva_top_xcheck_tb;

    // Clocks
    logic clk = 1'b0;
    logic reg_clk = 1'b0;

    always #0.5555 clk = ~clk;

    initial begin
        #0.37;
        forever #2.0 reg_clk = ~reg_clk;
    end

    // Ports, unknown but for the resets
    logic         rst_n = 1'b0;
    logic         reg_rst_n = 1'b0;
    logic         pair0_valid = 1'bx;
    logic [127:0] pair0_data = 'x;
    logic         pair0_ready;
    logic         pair1_valid = 1'bx;
    logic [127:0] pair1_data = 'x;
    logic         pair1_ready;
    logic         spill_valid;
    logic [127:0] spill_data;
    logic         spill_ready = 1'bx;
    logic         emit_valid;
    logic [191:0] emit_data;
    logic         emit_ready = 1'bx;
    logic         reg_req = 1'bx;
    logic         reg_write = 1'bx;
    logic [5:0]   reg_addr = 'x;
    logic [31:0]  reg_wdata = 'x;
    logic         reg_ack;
    logic [31:0]  reg_rdata;
    logic [23:0]  scan_out;

    kva_top dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .reg_clk     (reg_clk),
        .reg_rst_n   (reg_rst_n),
        .pair0_valid (pair0_valid),
        .pair0_data  (pair0_data),
        .pair0_ready (pair0_ready),
        .pair1_valid (pair1_valid),
        .pair1_data  (pair1_data),
        .pair1_ready (pair1_ready),
        .spill_valid (spill_valid),
        .spill_data  (spill_data),
        .spill_ready (spill_ready),
        .emit_valid  (emit_valid),
        .emit_data   (emit_data),
        .emit_ready  (emit_ready),
        .reg_req     (reg_req),
        .reg_write   (reg_write),
        .reg_addr    (reg_addr),
        .reg_wdata   (reg_wdata),
        .reg_ack     (reg_ack),
        .reg_rdata   (reg_rdata),
        .scan_en     (1'b0),
        .scan_in     (24'd0),
        .scan_out    (scan_out)
    );

    // Counts
    int  cycle = 0;
    int  checks = 0;
    int  misses = 0;
    int  accepted = 0;
    int  spills = 0;
    int  emits = 0;
    int  acks = 0;
    bit  core_checked = 1'b0;
    bit  port_checked = 1'b0;
    bit  traffic_on = 1'b0;
    bit  done = 1'b0;

    task automatic miss(string text);
        misses++;
        if (misses <= 20) begin
            $display("MISS at cycle %0d: %s", cycle, text);
        end
    endtask

    // Check the core controls at every clk edge after the reset
    always @(posedge clk) begin
        cycle++;
        if (core_checked) begin
            checks++;
            if ($isunknown({pair0_ready, pair1_ready, spill_valid, emit_valid})) begin
                miss($sformatf("pair0_ready %b pair1_ready %b spill_valid %b emit_valid %b",
                               pair0_ready, pair1_ready, spill_valid, emit_valid));
            end
            accepted += (pair0_valid && pair0_ready) + (pair1_valid && pair1_ready);
            spills += spill_valid && spill_ready;
            emits += emit_valid && emit_ready;
        end
    end

    // Check reg_ack at every reg_clk edge after the reset
    always @(posedge reg_clk) begin
        if (port_checked) begin
            checks++;
            if ($isunknown(reg_ack)) begin
                miss($sformatf("reg_ack %b", reg_ack));
            end
        end
    end

    // Hold each pair until it moves
    logic moved0 = 1'b0;
    logic moved1 = 1'b0;

    always @(posedge clk) begin
        moved0 <= pair0_valid === 1'b1 && pair0_ready === 1'b1;
        moved1 <= pair1_valid === 1'b1 && pair1_ready === 1'b1;
    end

    function automatic logic [127:0] random_pair();
        logic [127:0] pair;
        pair = {$urandom(), $urandom(), $urandom(), $urandom()};
        pair[31:0] = 32'($urandom_range(63));
        pair[115:112] = 4'($urandom_range(3));
        return pair;
    endfunction

    always @(negedge clk) begin
        if (traffic_on) begin
            if (pair0_valid !== 1'b1 || moved0) begin
                pair0_valid = $urandom_range(99) < 70;
                pair0_data = random_pair();
            end
            if (pair1_valid !== 1'b1 || moved1) begin
                pair1_valid = $urandom_range(99) < 70;
                pair1_data = random_pair();
            end
            spill_ready = $urandom_range(99) < 60;
            emit_ready = $urandom_range(99) < 60;
        end
    end

    // One register transfer
    task automatic register_access(bit write, logic [5:0] address, logic [31:0] data);
        @(negedge reg_clk);
        reg_req = 1'b1;
        reg_write = write;
        reg_addr = address;
        reg_wdata = data;
        do begin
            @(posedge reg_clk);
        end while (reg_ack !== 1'b1);
        acks++;
        @(negedge reg_clk);
        reg_req = 1'b0;
        reg_write = 1'b0;
    endtask

    initial begin
        // Assert both resets for their minimum length, with unknown inputs at first
        // Each length counts from time zero, where every register is unknown.
        fork
            begin
                repeat (8) @(negedge clk);
                rst_n = 1'b1;
                core_checked = 1'b1;
            end
            begin
                repeat (4) @(negedge reg_clk);
                reg_rst_n = 1'b1;
                port_checked = 1'b1;
            end
        join_none
        repeat (3) @(negedge clk);
        pair0_valid = 1'b0;
        pair1_valid = 1'b0;
        spill_ready = 1'b0;
        emit_ready = 1'b0;
        reg_req = 1'b0;
        reg_write = 1'b0;
        reg_addr = '0;
        reg_wdata = '0;
        wait (core_checked && port_checked);
        $display("kva_top_xcheck_tb: resets released at cycle %0d", cycle);

        // Traffic with worker counts, reads and one sweep
        traffic_on = 1'b1;
        register_access(1'b0, 6'h11, '0);
        for (int job = 0; job < 4; job++) begin
            register_access(1'b1, 6'(job), 32'(job + 1));
        end
        register_access(1'b0, 6'h12, '0);
        repeat (200) @(negedge clk);
        register_access(1'b1, 6'h01, 32'd1);
        register_access(1'b0, 6'h13, '0);
        register_access(1'b0, 6'h14, '0);
        repeat (400) @(negedge clk);

        // Verdict
        $display("kva_top_xcheck_tb: %0d cycles, %0d checks, %0d pairs accepted, %0d spills, %0d emits, %0d register transfers",
                 cycle, checks, accepted, spills, emits, acks);
        if (accepted == 0 || emits == 0 || acks != 9) begin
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
        #20000;
        $display("XCHECK FAIL: time-out at cycle %0d", cycle);
        $error("time-out");
        $finish;
    end

endmodule
