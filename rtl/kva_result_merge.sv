// Column result merge

module kva_result_merge #(
    parameter int COLUMN = 0
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic [1:0]   result_valid,
    input  logic [1:0]   result_emit,
    input  logic [185:0] result_data [2],
    output logic [1:0]   result_credit,
    output logic         out_valid,
    output logic         out_emit,
    output logic [1:0]   out_bank,
    output logic [185:0] out_data,
    input  logic         out_taken,
    output logic [1:0]   pressure,
    output logic         busy
);

    logic [186:0] head_word [2];
    logic [1:0]   buffer_valid;
    logic [1:0]   grant;
    logic         out_load;
    logic         priority_south;
    logic         out_row;
    logic [186:0] out_word;
    logic [1:0]   depth [2];

    // Three-entry buffer per bank, filled against the bank's credits
    for (genvar r = 0; r < 2; r++) begin : g_buffer
        logic [186:0] entry [3];
        logic [1:0]   write_pointer;
        logic [1:0]   read_pointer;
        logic [1:0]   count;

        for (genvar k = 0; k < 3; k++) begin : g_entry
            logic entry_clk;

            kva_clock_gate u_gate (
                .clk        (clk),
                .enable     (result_valid[r] && write_pointer == 2'(k)),
                .test_enable(scan_en),
                .gated_clk  (entry_clk)
            );

            logic [186:0] stored;

            always_ff @(posedge entry_clk) begin
                stored <= {result_emit[r], result_data[r]};
            end

            assign entry[k] = stored;
        end

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                write_pointer <= '0;
                read_pointer <= '0;
                count <= '0;
                result_credit[r] <= 1'b0;
            end else begin
                if (result_valid[r]) begin
                    write_pointer <= write_pointer == 2'd2 ? 2'd0 : write_pointer + 2'd1;
                end
                if (grant[r]) begin
                    read_pointer <= read_pointer == 2'd2 ? 2'd0 : read_pointer + 2'd1;
                end
                count <= count + 2'(result_valid[r]) - 2'(grant[r]);
                result_credit[r] <= grant[r];
            end
        end

        assign buffer_valid[r] = count != 2'd0;
        assign depth[r] = count;
        // Select the head; the unused pointer value 3 reads entry 0, so the word is always defined
        always_comb begin
            head_word[r] = entry[0];
            for (int k = 1; k < 3; k++) begin
                if (read_pointer == 2'(k)) begin
                    head_word[r] = entry[k];
                end
            end
        end
    end

    // Serve the fuller bank buffer first, round robin on a tie
    // A burst from one bank then drains before its credits run out.
    assign out_load = (!out_valid || out_taken) && buffer_valid != 2'b00;

    always_comb begin
        grant = 2'b00;
        if (out_load) begin
            if (buffer_valid == 2'b11 && depth[0] != depth[1]) begin
                grant = depth[1] > depth[0] ? 2'b10 : 2'b01;
            end else if (buffer_valid == 2'b11) begin
                grant = priority_south ? 2'b10 : 2'b01;
            end else begin
                grant = buffer_valid;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            priority_south <= 1'b0;
        end else begin
            if (out_load) begin
                out_valid <= 1'b1;
                priority_south <= grant[0];
            end else if (out_taken) begin
                out_valid <= 1'b0;
            end
        end
    end

    // Output register with the bank number
    logic out_clk;

    kva_clock_gate u_out_gate (
        .clk        (clk),
        .enable     (out_load),
        .test_enable(scan_en),
        .gated_clk  (out_clk)
    );

    always_ff @(posedge out_clk) begin
        out_word <= grant[1] ? head_word[1] : head_word[0];
        out_row <= grant[1];
    end

    assign out_emit = out_word[186];
    assign out_data = out_word[185:0];
    assign out_bank = {out_row, 1'(COLUMN)};

    // Report the fuller bank buffer
    assign pressure = depth[1] > depth[0] ? depth[1] : depth[0];

    assign busy = buffer_valid != 2'b00 || out_valid;

endmodule
