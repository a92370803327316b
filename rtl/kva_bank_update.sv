// Bank entry update

module kva_bank_update (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         rst_n_async,
    input  logic         scan_en,
    input  logic         tag_valid,
    input  logic         tag_sweep,
    input  logic         tag_allocate,
    input  logic         tag_spill,
    input  logic         tag_sweep_match,
    input  logic [1:0]   tag_way,
    input  logic [7:0]   tag_set,
    input  logic [127:0] tag_pair,
    input  logic [11:0]  tag_workers,
    input  logic [127:0] tag_sums,
    input  logic [11:0]  tag_count,
    input  logic [127:0] tag_key_word,
    input  logic [63:0]  tag_meta_word,
`ifdef KVA_WIDE_ACCUMULATORS
    input  logic [127:0] tag_partner,
`endif
    output logic [2:0]   stage_valid,
    output logic [7:0]   stage_set [3],
    output logic [3:0]   stage_result,
    output logic         write_slot,
    output logic [7:0]   write_set,
    output logic [3:0]   accumulator_write,
`ifdef KVA_WIDE_ACCUMULATORS
    output logic [255:0] accumulator_data,
`else
    output logic [127:0] accumulator_data,
`endif
    output logic         meta_write,
    output logic [63:0]  meta_data,
    output logic         key_write,
    output logic [127:0] key_data,
    output logic         result_push,
    output logic         result_emit,
    output logic [185:0] result_data,
    output logic         entry_opened,
    output logic         entry_closed
);

    // Add the four lanes
    // An allocation adds to -0, which leaves each value as it is.
    logic [3:0]  lane_valid;
    logic [31:0] lane_trunc [4];
    logic [3:0]  lane_round_up;
    logic [31:0] lane_sum [4];

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
        kva_fp_add u_add (
            .clk          (clk),
            .rst_n        (rst_n),
            .scan_en      (scan_en),
            .in_valid     (tag_valid),
            .in_sum       (tag_sums[32 * lane +: 32] | {tag_allocate, 31'h0000_0000}),
            .in_value     (tag_pair[32 + 16 * lane +: 16]),
            .out_valid    (lane_valid[lane]),
            .out_trunc    (lane_trunc[lane]),
            .out_round_up (lane_round_up[lane])
        );

        kva_fp_round u_round (
            .trunc    (lane_trunc[lane]),
            .round_up (lane_round_up[lane]),
            .sum      (lane_sum[lane])
        );
    end

    // Count the contribution
    logic [11:0] next_count;
    logic        pair_done;
    logic        sweep_done;

    assign next_count = tag_count + 12'h001;
    assign pair_done = !tag_spill && next_count >= tag_workers;
    assign sweep_done = tag_sweep_match && tag_count >= tag_workers;

    // Register the count stage
    logic         count_valid;
    logic         count_sweep;
    logic         count_allocate;
    logic         count_spill;
    logic         count_emit;
    logic [1:0]   count_way;
    logic [7:0]   count_set;
    logic [127:0] count_pair;
    logic [11:0]  count_value;
    logic [127:0] count_key_word;
    logic [63:0]  count_meta_word;
    logic         count_clk;

    kva_clock_gate u_count_gate (
        .clk         (clk),
        .enable      (tag_valid),
        .test_enable (scan_en),
        .gated_clk   (count_clk)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            count_valid <= 1'b0;
        end else begin
            count_valid <= tag_valid;
        end
    end

    always_ff @(posedge count_clk) begin
        count_sweep <= tag_sweep;
        count_allocate <= tag_allocate;
        count_spill <= tag_spill;
        count_emit <= tag_sweep ? sweep_done : pair_done;
        count_way <= tag_way;
        count_set <= tag_set;
        count_pair <= tag_pair;
        count_value <= tag_sweep ? tag_count : next_count;
        count_key_word <= tag_key_word;
        count_meta_word <= tag_meta_word;
    end

`ifdef KVA_WIDE_ACCUMULATORS
    // Carry the partner's sums to the write
    logic [127:0] count_partner;
    logic [127:0] word_partner;
    logic [127:0] write_partner;

    always_ff @(posedge count_clk) begin
        count_partner <= tag_partner;
    end
`endif

    // Build the write words
    // The whole meta and key words are written back, so the other ways are
    // carried from the read. No other pair can write this set in between.
    logic [31:0]  index;
    logic [3:0]   job;
    logic [15:0]  meta_field;
    logic [63:0]  next_meta_word;
    logic [127:0] next_key_word;
    logic [31:0]  emit_index;
    logic [185:0] frame;

    assign index = count_pair[31:0];
    assign job = count_pair[115:112];
    assign meta_field = {job, count_emit ? 12'h000 : count_value};

    // Replace the fields of the chosen way
    // Each way takes its field at a fixed offset. Yosys writes a store at a
    // variable offset as a select at a negative offset, which Verilator
    // evaluates wrongly.
    for (genvar way = 0; way < 4; way++) begin : g_field
        assign next_meta_word[16 * way +: 16] = count_way == 2'(way) ? meta_field : count_meta_word[16 * way +: 16];
        assign next_key_word[32 * way +: 32] = count_way == 2'(way) ? index : count_key_word[32 * way +: 32];
    end

    assign emit_index = count_sweep ? count_key_word[32 * count_way +: 32] : index;

    // The sums are filled in at the write, after rounding.
    assign frame = count_emit ? {count_way, count_set, job, count_value, 128'h0, emit_index} : {58'h0, count_pair};

    // Register the word stage
    logic         word_valid;
    logic         word_accumulator_write;
    logic         word_meta_write;
    logic         word_key_write;
    logic         word_result;
    logic         word_emit;
    logic         word_opened;
    logic         word_closed;
    logic [1:0]   word_way;
    logic [7:0]   word_set;
    logic [63:0]  word_meta;
    logic [127:0] word_key;
    logic [185:0] word_frame;
    logic         word_clk;

    kva_clock_gate u_word_gate (
        .clk         (clk),
        .enable      (count_valid),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            word_valid <= 1'b0;
        end else begin
            word_valid <= count_valid;
        end
    end

    always_ff @(posedge word_clk) begin
        word_accumulator_write <= !count_sweep && !count_spill;
        word_meta_write <= !count_spill && (!count_sweep || count_emit);
        word_key_write <= count_allocate;
        word_result <= count_spill || count_emit;
        word_emit <= count_emit;
        word_opened <= count_allocate && !count_emit;
        word_closed <= count_emit && !count_allocate;
        word_way <= count_way;
        word_set <= count_set;
        word_meta <= next_meta_word;
        word_key <= next_key_word;
        word_frame <= frame;
    end

`ifdef KVA_WIDE_ACCUMULATORS
    always_ff @(posedge word_clk) begin
        word_partner <= count_partner;
    end
`endif

    // Register the write stage
    logic         write_valid;
    logic         write_accumulator;
    logic         write_meta;
    logic         write_key;
    logic         write_result;
    logic         write_emit;
    logic         write_opened;
    logic         write_closed;
    logic [1:0]   write_way;
    logic [63:0]  write_meta_word;
    logic [127:0] write_key_word;
    logic [185:0] write_frame;
    logic         write_clk;

    kva_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (word_valid),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
        end else begin
            write_valid <= word_valid;
        end
    end

    always_ff @(posedge write_clk) begin
        write_accumulator <= word_accumulator_write;
        write_meta <= word_meta_write;
        write_key <= word_key_write;
        write_result <= word_result;
        write_emit <= word_emit;
        write_opened <= word_opened;
        write_closed <= word_closed;
        write_way <= word_way;
        write_set <= word_set;
        write_meta_word <= word_meta;
        write_key_word <= word_key;
        write_frame <= word_frame;
    end

`ifdef KVA_WIDE_ACCUMULATORS
    always_ff @(posedge write_clk) begin
        write_partner <= word_partner;
    end
`endif

    // Drive the writes
    logic [127:0] sums;

    assign sums = {lane_sum[3], lane_sum[2], lane_sum[1], lane_sum[0]};

    for (genvar way = 0; way < 4; way++) begin : g_write
        assign accumulator_write[way] = write_valid && write_accumulator && write_way == 2'(way);
    end

    assign write_slot = write_valid;
`ifdef KVA_WIDE_ACCUMULATORS
    // Put the new sums in the way's half and the partner's in the other
    assign accumulator_data = write_way[0] ? {sums, write_partner} : {write_partner, sums};
`else
    assign accumulator_data = sums;
`endif
    assign meta_write = write_valid && write_meta;
    assign meta_data = write_meta_word;
    assign key_write = write_valid && write_key;
    assign key_data = write_key_word;

    // Pass the result on
    assign result_push = write_valid && write_result;
    assign result_emit = write_emit;
    assign result_data = write_emit ? {write_frame[185:160], sums, write_frame[31:0]} : write_frame;
    assign entry_opened = write_valid && write_opened;
    assign entry_closed = write_valid && write_closed;

    // Report stages for the hazard check
    assign stage_valid = {write_valid, word_valid, count_valid};
    assign stage_set[0] = count_set;
    assign stage_set[1] = word_set;
    assign stage_set[2] = write_set;

    // Report the stages that will push a result
    assign stage_result[0] = tag_valid && (tag_spill || (tag_sweep ? sweep_done : pair_done));
    assign stage_result[1] = count_valid && (count_spill || count_emit);
    assign stage_result[2] = word_valid && word_result;
    assign stage_result[3] = write_valid && write_result;

    // Check that the adders keep pace
    lanes_in_step: assert property (@(posedge clk) disable iff (!rst_n || !rst_n_async) lane_valid == {4{write_valid}});

endmodule
