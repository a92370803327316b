// Bank dispatch queue

module kva_dispatch_queue #(
    parameter int DEPTH = 3
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         write_first,
    input  logic [147:0] first_word,
    input  logic         write_second,
    input  logic [147:0] second_word,
    output logic         room_one,
    output logic         room_two,
    output logic         busy,
    output logic         pair_valid,
    output logic [127:0] pair_data,
    output logic [7:0]   pair_set,
    output logic [11:0]  pair_workers,
    input  logic         pair_credit
);

    localparam int PW = $clog2(DEPTH);
    localparam int CW = $clog2(DEPTH + 1);

    logic [147:0]   entry [DEPTH];
    logic [PW-1:0]  read_pointer;
    logic [PW-1:0]  write_pointer;
    logic [PW-1:0]  write_pointer_next;
    logic [CW-1:0]  count;
    logic           credit_pulse;
    logic [1:0]     credits;
    logic           credit_free;
    logic           load;
    logic [147:0]   head_word;
    logic [147:0]   send_word;
    logic [147:0]   send_register;
    logic [2:0]     recent;

    // Step a pointer around the ring
    function automatic logic [PW-1:0] advance(logic [PW-1:0] pointer);
        if (pointer == PW'(DEPTH - 1)) begin
            return '0;
        end
        return pointer + 1'b1;
    endfunction

    assign write_pointer_next = advance(write_pointer);

    // Room is judged before this cycle's send to keep it off the hash path
    assign room_one = count < CW'(DEPTH);
    assign room_two = count < CW'(DEPTH - 1);

    // Queue entries
    for (genvar k = 0; k < DEPTH; k++) begin : g_entry
        logic entry_clk;
        logic take_first;
        logic take_second;

        assign take_first = write_first && write_pointer == PW'(k);
        assign take_second = write_second && write_pointer_next == PW'(k);

        kva_clock_gate u_gate (
            .clk        (clk),
            .enable     (take_first || take_second),
            .test_enable(scan_en),
            .gated_clk  (entry_clk)
        );

        logic [147:0] stored;

        always_ff @(posedge entry_clk) begin
            stored <= take_first ? first_word : second_word;
        end

        assign entry[k] = stored;
    end

    // Send one pair per cycle against a credit
    assign credit_free = credits != 2'd0 || credit_pulse;
    assign load = credit_free && (count != '0 || write_first);

    // Select the head; pointer values past the depth read entry 0, so the word is always defined
    always_comb begin
        head_word = entry[0];
        for (int k = 1; k < DEPTH; k++) begin
            if (read_pointer == PW'(k)) begin
                head_word = entry[k];
            end
        end
    end

    // Bypass an empty queue straight into the send register
    assign send_word = count != '0 ? head_word : first_word;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_pointer <= '0;
            write_pointer <= '0;
            count <= '0;
            credit_pulse <= 1'b0;
            credits <= 2'd3;
            pair_valid <= 1'b0;
            recent <= '0;
        end else begin
            credit_pulse <= pair_credit;
            credits <= credits + 2'(credit_pulse) - 2'(load);
            count <= count + CW'(write_first) + CW'(write_second) - CW'(load);
            if (write_second) begin
                write_pointer <= advance(write_pointer_next);
            end else if (write_first) begin
                write_pointer <= write_pointer_next;
            end
            if (load) begin
                read_pointer <= advance(read_pointer);
            end
            pair_valid <= load;
            recent <= {recent[1:0], pair_valid};
        end
    end

    // Send register
    logic send_clk;

    kva_clock_gate u_send_gate (
        .clk        (clk),
        .enable     (load),
        .test_enable(scan_en),
        .gated_clk  (send_clk)
    );

    always_ff @(posedge send_clk) begin
        send_register <= send_word;
    end

    assign pair_data = send_register[127:0];
    assign pair_set = send_register[135:128];
    assign pair_workers = send_register[147:136];

    // A sent pair shows in the bank's idle only a few cycles later
    assign busy = count != '0 || pair_valid || recent != '0;

endmodule
