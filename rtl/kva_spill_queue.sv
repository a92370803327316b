// Spill queue

module kva_spill_queue (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         write_valid,
    input  logic [127:0] write_data,
    output logic         write_room,
    output logic         spill_valid,
    output logic [127:0] spill_data,
    input  logic         spill_ready,
    output logic         moved,
    output logic         busy
);

    logic [6:0]   write_pointer;
    logic [6:0]   read_pointer;
    logic [7:0]   stored;
    logic         write_enable;
    logic         read_enable;
    logic         in_flight;
    logic [127:0] read_data;
    logic         out_valid;
    logic         spare_valid;
    logic [127:0] spare_data;
    logic [1:0]   held;
    logic         pop;
    logic         out_open;
    logic         out_load;
    logic         spare_load;

    // Two memories side by side
    for (genvar m = 0; m < 2; m++) begin : g_memory
        kva_sram_2p #(
            .WORDS(128),
            .BITS (64)
        ) u_memory (
            .clk          (clk),
            .write_enable (write_enable),
            .write_address(write_pointer),
            .write_data   (write_data[64*m +: 64]),
            .read_enable  (read_enable),
            .read_address (read_pointer),
            .read_data    (read_data[64*m +: 64])
        );
    end

    // Write side
    assign write_room = stored != 8'd128;
    assign write_enable = write_valid && write_room;

    // Hold the stream while the core is in reset
    assign spill_valid = out_valid & rst_n;
    assign pop = spill_valid && spill_ready;

    // Read only when the skid can take the word even without a pop
    assign held = 2'(out_valid) + 2'(spare_valid) + 2'(in_flight);
    assign read_enable = stored != 8'd0 && (held <= 2'd1 || (held == 2'd2 && pop));

    // Skid moves
    assign out_open = !out_valid || pop;
    assign out_load = out_open && (spare_valid || in_flight);
    assign spare_load = in_flight && (!out_open || spare_valid);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer <= '0;
            stored <= '0;
            in_flight <= 1'b0;
            out_valid <= 1'b0;
            spare_valid <= 1'b0;
            moved <= 1'b0;
        end else begin
            if (write_enable) begin
                write_pointer <= write_pointer + 7'd1;
            end
            if (read_enable) begin
                read_pointer <= read_pointer + 7'd1;
            end
            stored <= stored + 8'(write_enable) - 8'(read_enable);
            in_flight <= read_enable;
            if (out_open) begin
                out_valid <= spare_valid || in_flight;
            end
            if (spare_load) begin
                spare_valid <= 1'b1;
            end else if (out_open) begin
                spare_valid <= 1'b0;
            end
            moved <= pop;
        end
    end

    // Output and spare registers
    logic out_clk;
    logic spare_clk;

    kva_clock_gate u_out_gate (
        .clk        (clk),
        .enable     (out_load),
        .test_enable(scan_en),
        .gated_clk  (out_clk)
    );

    kva_clock_gate u_spare_gate (
        .clk        (clk),
        .enable     (spare_load),
        .test_enable(scan_en),
        .gated_clk  (spare_clk)
    );

    always_ff @(posedge out_clk) begin
        spill_data <= spare_valid ? spare_data : read_data;
    end

    always_ff @(posedge spare_clk) begin
        spare_data <= read_data;
    end

    assign busy = stored != 8'd0 || in_flight || out_valid || spare_valid;

endmodule
