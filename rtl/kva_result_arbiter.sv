// Spill and emit arbiter

module kva_result_arbiter (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic [1:0]   column_valid,
    input  logic [1:0]   column_emit,
    input  logic [1:0]   column_bank [2],
    input  logic [185:0] column_data [2],
    input  logic [1:0]   column_pressure [2],
    output logic [1:0]   column_taken,
    output logic         spill_write,
    output logic [127:0] spill_word,
    input  logic         spill_room,
    output logic         emit_write,
    output logic [191:0] emit_word,
    input  logic         emit_room,
    output logic         busy
);

    logic [1:0] spill_request;
    logic [1:0] emit_request;
    logic [1:0] spill_grant;
    logic [1:0] emit_grant;
    logic       spill_free;
    logic       emit_free;
    logic       spill_priority;
    logic       emit_priority;
    logic       spill_valid;
    logic       emit_valid;

    // Sort the column words by kind
    assign spill_request = column_valid & ~column_emit;
    assign emit_request = column_valid & column_emit;

    // Registers free up as they write their queue
    assign spill_free = !spill_valid || spill_room;
    assign emit_free = !emit_valid || emit_room;

    // Alternate between the columns on a conflict
    always_comb begin
        spill_grant = 2'b00;
        if (spill_free) begin
            if (spill_request == 2'b11) begin
                spill_grant = spill_priority ? 2'b10 : 2'b01;
            end else begin
                spill_grant = spill_request;
            end
        end
    end

    // Give two emits to the column with the fuller bank buffer
    // Both columns' buffers then absorb a burst above one emit per cycle.
    // Equal columns alternate.
    always_comb begin
        emit_grant = 2'b00;
        if (emit_free) begin
            if (emit_request == 2'b11 && column_pressure[0] != column_pressure[1]) begin
                emit_grant = column_pressure[1] > column_pressure[0] ? 2'b10 : 2'b01;
            end else if (emit_request == 2'b11) begin
                emit_grant = emit_priority ? 2'b10 : 2'b01;
            end else begin
                emit_grant = emit_request;
            end
        end
    end

    assign column_taken = spill_grant | emit_grant;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            spill_valid <= 1'b0;
            emit_valid <= 1'b0;
            spill_priority <= 1'b0;
            emit_priority <= 1'b0;
        end else begin
            if (spill_free) begin
                spill_valid <= spill_grant != 2'b00;
            end
            if (emit_free) begin
                emit_valid <= emit_grant != 2'b00;
            end
            if (spill_grant != 2'b00) begin
                spill_priority <= spill_grant[0];
            end
            if (emit_grant != 2'b00) begin
                emit_priority <= emit_grant[0];
            end
        end
    end

    // Spill register
    logic spill_clk;

    kva_clock_gate u_spill_gate (
        .clk        (clk),
        .enable     (spill_grant != 2'b00),
        .test_enable(scan_en),
        .gated_clk  (spill_clk)
    );

    always_ff @(posedge spill_clk) begin
        spill_word <= spill_grant[1] ? column_data[1][127:0] : column_data[0][127:0];
    end

    // Emit register, with the bank put into the word
    logic       emit_clk;
    logic [1:0] emit_bank;
    logic [185:0] emit_data;

    kva_clock_gate u_emit_gate (
        .clk        (clk),
        .enable     (emit_grant != 2'b00),
        .test_enable(scan_en),
        .gated_clk  (emit_clk)
    );

    always_ff @(posedge emit_clk) begin
        emit_data <= emit_grant[1] ? column_data[1] : column_data[0];
        emit_bank <= emit_grant[1] ? column_bank[1] : column_bank[0];
    end

    assign emit_word = {4'b0000, emit_data[185:176], emit_bank, emit_data[175:0]};
    assign spill_write = spill_valid;
    assign emit_write = emit_valid;
    assign busy = spill_valid || emit_valid;

endmodule
