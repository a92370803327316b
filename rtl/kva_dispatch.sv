// Dispatch into the bank queues

module kva_dispatch #(
    parameter int DISPATCH_DEPTH = 3
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic [1:0]   head_valid,
    input  logic [127:0] head_data [2],
    input  logic [1:0]   head_bank [2],
    input  logic [7:0]   head_set [2],
    input  logic [1:0]   head_slot,
    input  logic [1:0]   accept,
    input  logic [1:0]   write_slot,
    input  logic [11:0]  head_workers [2],
    input  logic [1:0]   second_valid,
    input  logic [1:0]   second_bank [2],
    output logic [1:0]   head_taken,
    output logic         busy,
    output logic [3:0]   pair_valid,
    output logic [127:0] pair_data [4],
    output logic [7:0]   pair_set [4],
    output logic [11:0]  pair_workers [4],
    input  logic [3:0]   pair_credit
);

    logic [3:0]   room_one;
    logic [3:0]   room_two;
    logic [3:0]   queue_busy;
    logic         zero_first;
    logic [1:0]   old_bank;
    logic [1:0]   young_bank;
    logic         old_valid;
    logic         young_valid;
    logic         young_blocked;
    logic         old_enter;
    logic         young_enter;
    logic [147:0] old_word;
    logic [147:0] young_word;
    logic [147:0] stream_word [2];
    logic [1:0]   zero_older [2];

    // Age between the skid slots of the two streams
    // A stream can take any number of pairs while the other one waits, so
    // numbering pairs in a short counter would wrap. Each bit instead says
    // whether slot i of stream 0 holds an older pair than slot j of stream 1.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            zero_older[0] <= '0;
            zero_older[1] <= '0;
        end else begin
            for (int i = 0; i < 2; i++) begin
                for (int j = 0; j < 2; j++) begin
                    if (accept[1] && write_slot[1] == 1'(j)) begin
                        zero_older[i][j] <= 1'b1;
                    end else if (accept[0] && write_slot[0] == 1'(i)) begin
                        zero_older[i][j] <= 1'b0;
                    end
                end
            end
        end
    end

    // Pick the older head
    assign zero_first = head_valid[0] && (!head_valid[1] || zero_older[head_slot[0]][head_slot[1]]);
    assign old_valid = zero_first ? head_valid[0] : head_valid[1];
    assign young_valid = zero_first ? head_valid[1] : head_valid[0];
    assign old_bank = zero_first ? head_bank[0] : head_bank[1];
    assign young_bank = zero_first ? head_bank[1] : head_bank[0];

    // Younger head waits behind an older pair for its bank in the other skid
    assign young_blocked = zero_first
            ? second_valid[0] && second_bank[0] == young_bank && zero_older[!head_slot[0]][head_slot[1]]
            : second_valid[1] && second_bank[1] == young_bank && !zero_older[head_slot[0]][!head_slot[1]];

    // Enter the queues, older first
    assign old_enter = old_valid && room_one[old_bank];

    always_comb begin
        young_enter = 1'b0;
        if (young_valid && !young_blocked) begin
            if (old_valid && old_bank == young_bank) begin
                young_enter = old_enter && room_two[young_bank];
            end else begin
                young_enter = room_one[young_bank];
            end
        end
    end

    assign head_taken[0] = zero_first ? old_enter : young_enter;
    assign head_taken[1] = zero_first ? young_enter : old_enter;

    // Queue words carry the set and the worker count
    for (genvar s = 0; s < 2; s++) begin : g_word
        assign stream_word[s] = {head_workers[s], head_set[s], head_data[s]};
    end

    assign old_word = zero_first ? stream_word[0] : stream_word[1];
    assign young_word = zero_first ? stream_word[1] : stream_word[0];

    // Bank queues
    for (genvar b = 0; b < 4; b++) begin : g_queue
        logic old_here;
        logic young_here;

        assign old_here = old_enter && old_bank == 2'(b);
        assign young_here = young_enter && young_bank == 2'(b);

        kva_dispatch_queue #(
            .DEPTH(DISPATCH_DEPTH)
        ) u_queue (
            .clk         (clk),
            .rst_n       (rst_n),
            .scan_en     (scan_en),
            .write_first (old_here || young_here),
            .first_word  (old_here ? old_word : young_word),
            .write_second(old_here && young_here),
            .second_word (young_word),
            .room_one    (room_one[b]),
            .room_two    (room_two[b]),
            .busy        (queue_busy[b]),
            .pair_valid  (pair_valid[b]),
            .pair_data   (pair_data[b]),
            .pair_set    (pair_set[b]),
            .pair_workers(pair_workers[b]),
            .pair_credit (pair_credit[b])
        );
    end

    assign busy = queue_busy != '0;

endmodule
