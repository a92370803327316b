// Bank partition

`ifdef KVA_WIDE_ACCUMULATORS
module kva_bank_wide (
`else
module kva_bank (
`endif
    input  logic         clk,
    input  logic         rst_n,
    input  logic         pair_valid,
    input  logic [127:0] pair_data,
    input  logic [7:0]   pair_set,
    input  logic [11:0]  pair_workers,
    output logic         pair_credit,
    output logic         result_valid,
    output logic         result_emit,
    output logic [185:0] result_data,
    input  logic         result_credit,
    input  logic         sweep_valid,
    input  logic [3:0]   sweep_job,
    input  logic [11:0]  sweep_workers,
    output logic         idle,
    output logic         table_empty,
    input  logic         scan_en,
    input  logic [3:0]   scan_in,
    output logic [3:0]   scan_out
);

    // Synchronize the reset
    // The units' assertions are also held off by the reset pin itself. From a
    // random start the synchronized reset can read high until the first edge,
    // before the state that the assertions check has been cleared.
    logic reset_n;

    kva_reset_sync u_reset_sync (
        .clk         (clk),
        .rst_n_async (rst_n),
        .rst_n       (reset_n)
    );

    // Tie off the scan outputs
    // The chains are stitched in layout.
    assign scan_out = 4'h0;

    // Buffer the incoming pairs
    logic         head_valid;
    logic [127:0] head_data;
    logic [7:0]   head_set;
    logic [11:0]  head_workers;
    logic         head_take;
    logic         input_empty;

    kva_bank_input u_input (
        .clk          (clk),
        .rst_n        (reset_n),
        .rst_n_async  (rst_n),
        .scan_en      (scan_en),
        .pair_valid   (pair_valid),
        .pair_data    (pair_data),
        .pair_set     (pair_set),
        .pair_workers (pair_workers),
        .pair_credit  (pair_credit),
        .head_valid   (head_valid),
        .head_data    (head_data),
        .head_set     (head_set),
        .head_workers (head_workers),
        .head_take    (head_take),
        .empty        (input_empty)
    );

    // Clear the table and run sweeps
    logic        initialized;
    logic        clear_write;
    logic [7:0]  clear_set;
    logic        operation_valid;
    logic [7:0]  operation_set;
    logic [1:0]  operation_way;
    logic [3:0]  operation_job;
    logic [11:0] operation_threshold;
    logic        operation_take;
    logic        pipeline_empty;
    logic        result_empty;
    logic        entry_opened;
    logic        entry_closed;

    kva_bank_sweep u_sweep (
        .clk                 (clk),
        .rst_n               (reset_n),
        .rst_n_async         (rst_n),
        .sweep_valid         (sweep_valid),
        .sweep_job           (sweep_job),
        .sweep_workers       (sweep_workers),
        .initialized         (initialized),
        .clear_write         (clear_write),
        .clear_set           (clear_set),
        .operation_valid     (operation_valid),
        .operation_set       (operation_set),
        .operation_way       (operation_way),
        .operation_job       (operation_job),
        .operation_threshold (operation_threshold),
        .operation_take      (operation_take),
        .input_empty         (input_empty),
        .pipeline_empty      (pipeline_empty),
        .result_empty        (result_empty),
        .entry_opened        (entry_opened),
        .entry_closed        (entry_closed),
        .idle                (idle),
        .table_empty         (table_empty)
    );

    // Issue reads
    logic [3:0]   later_valid;
    logic [7:0]   later_set [4];
    logic [3:0]   later_result;
    logic [2:0]   result_count;
    logic         result_send;
    logic         read_enable;
    logic [7:0]   read_set;
    logic         read_valid;
    logic         read_sweep;
    logic [1:0]   read_way;
    logic [7:0]   read_stage_set;
    logic [127:0] read_pair;
    logic [11:0]  read_workers;

    kva_bank_issue u_issue (
        .clk             (clk),
        .rst_n           (reset_n),
        .rst_n_async     (rst_n),
        .scan_en         (scan_en),
        .initialized     (initialized),
        .head_valid      (head_valid),
        .head_data       (head_data),
        .head_set        (head_set),
        .head_workers    (head_workers),
        .head_take       (head_take),
        .sweep_valid     (operation_valid),
        .sweep_set       (operation_set),
        .sweep_way       (operation_way),
        .sweep_job       (operation_job),
        .sweep_threshold (operation_threshold),
        .sweep_take      (operation_take),
        .later_valid     (later_valid),
        .later_set       (later_set),
        .later_result    (later_result),
        .result_count    (result_count),
        .result_send     (result_send),
        .read_enable     (read_enable),
        .read_set        (read_set),
        .read_valid      (read_valid),
        .read_sweep      (read_sweep),
        .read_way        (read_way),
        .read_stage_set  (read_stage_set),
        .read_pair       (read_pair),
        .read_workers    (read_workers)
    );

    // Share one address between reads and writes
    // Reads and writes fall in cycles of opposite parity, and the clear runs
    // before any read, so the three never meet.
    logic         write_slot;
    logic [7:0]   write_set;
    logic [7:0]   address;

    assign address = clear_write ? clear_set : (write_slot ? write_set : read_set);

    // Instantiate the table memories
    logic [3:0]   accumulator_write;
`ifdef KVA_WIDE_ACCUMULATORS
    logic [255:0] accumulator_data;
`else
    logic [127:0] accumulator_data;
`endif
    logic [127:0] accumulator_word [4];
    logic         meta_write;
    logic [63:0]  meta_data;
    logic [63:0]  meta_word;
    logic         key_write;
    logic [127:0] key_data;
    logic [127:0] key_word;

    kva_sram_1p #(
        .WORDS (256),
        .BITS  (128)
    ) u_key (
        .clk        (clk),
        .enable     (read_enable || key_write),
        .write      (key_write),
        .address    (address),
        .write_data (key_data),
        .read_data  (key_word)
    );

    kva_sram_1p #(
        .WORDS (256),
        .BITS  (64)
    ) u_meta (
        .clk        (clk),
        .enable     (read_enable || meta_write || clear_write),
        .write      (meta_write || clear_write),
        .address    (address),
        .write_data (clear_write ? 64'h0 : meta_data),
        .read_data  (meta_word)
    );

`ifdef KVA_WIDE_ACCUMULATORS
    // Keep two ways to a word, the lower way in the low half
    // The memories have no bit write enable, so each write carries the
    // partner way's sums from the read.
    for (genvar pair = 0; pair < 2; pair++) begin : g_accumulator
        kva_sram_1p #(
            .WORDS (256),
            .BITS  (256)
        ) u_accumulator (
            .clk        (clk),
            .enable     (read_enable || accumulator_write[2 * pair] || accumulator_write[2 * pair + 1]),
            .write      (accumulator_write[2 * pair] || accumulator_write[2 * pair + 1]),
            .address    (address),
            .write_data (accumulator_data),
            .read_data  ({accumulator_word[2 * pair + 1], accumulator_word[2 * pair]})
        );
    end
`else
    for (genvar way = 0; way < 4; way++) begin : g_accumulator
        kva_sram_1p #(
            .WORDS (256),
            .BITS  (128)
        ) u_accumulator (
            .clk        (clk),
            .enable     (read_enable || accumulator_write[way]),
            .write      (accumulator_write[way]),
            .address    (address),
            .write_data (accumulator_data),
            .read_data  (accumulator_word[way])
        );
    end
`endif

    // Compare tags
    logic         tag_valid;
    logic         tag_sweep;
    logic         tag_allocate;
    logic         tag_spill;
    logic         tag_sweep_match;
    logic [1:0]   tag_way;
    logic [7:0]   tag_set;
    logic [127:0] tag_pair;
    logic [11:0]  tag_workers;
    logic [127:0] tag_sums;
    logic [11:0]  tag_count;
    logic [127:0] tag_key_word;
    logic [63:0]  tag_meta_word;
`ifdef KVA_WIDE_ACCUMULATORS
    logic [127:0] tag_partner;
`endif

    kva_bank_tag u_tag (
        .clk              (clk),
        .rst_n            (reset_n),
        .scan_en          (scan_en),
        .read_valid       (read_valid),
        .read_sweep       (read_sweep),
        .read_way         (read_way),
        .read_set         (read_stage_set),
        .read_pair        (read_pair),
        .read_workers     (read_workers),
        .key_word         (key_word),
        .meta_word        (meta_word),
        .accumulator_word (accumulator_word),
        .tag_valid        (tag_valid),
        .tag_sweep        (tag_sweep),
        .tag_allocate     (tag_allocate),
        .tag_spill        (tag_spill),
        .tag_sweep_match  (tag_sweep_match),
        .tag_way          (tag_way),
        .tag_set          (tag_set),
        .tag_pair         (tag_pair),
        .tag_workers      (tag_workers),
        .tag_sums         (tag_sums),
        .tag_count        (tag_count),
        .tag_key_word     (tag_key_word),
`ifdef KVA_WIDE_ACCUMULATORS
        .tag_meta_word    (tag_meta_word),
        .tag_partner      (tag_partner)
`else
        .tag_meta_word    (tag_meta_word)
`endif
    );

    // Add, count and write back
    logic [2:0]   update_valid;
    logic [7:0]   update_set [3];
    logic         result_push;
    logic         result_push_emit;
    logic [185:0] result_push_data;

    kva_bank_update u_update (
        .clk               (clk),
        .rst_n             (reset_n),
        .rst_n_async       (rst_n),
        .scan_en           (scan_en),
        .tag_valid         (tag_valid),
        .tag_sweep         (tag_sweep),
        .tag_allocate      (tag_allocate),
        .tag_spill         (tag_spill),
        .tag_sweep_match   (tag_sweep_match),
        .tag_way           (tag_way),
        .tag_set           (tag_set),
        .tag_pair          (tag_pair),
        .tag_workers       (tag_workers),
        .tag_sums          (tag_sums),
        .tag_count         (tag_count),
        .tag_key_word      (tag_key_word),
        .tag_meta_word     (tag_meta_word),
`ifdef KVA_WIDE_ACCUMULATORS
        .tag_partner       (tag_partner),
`endif
        .stage_valid       (update_valid),
        .stage_set         (update_set),
        .stage_result      (later_result),
        .write_slot        (write_slot),
        .write_set         (write_set),
        .accumulator_write (accumulator_write),
        .accumulator_data  (accumulator_data),
        .meta_write        (meta_write),
        .meta_data         (meta_data),
        .key_write         (key_write),
        .key_data          (key_data),
        .result_push       (result_push),
        .result_emit       (result_push_emit),
        .result_data       (result_push_data),
        .entry_opened      (entry_opened),
        .entry_closed      (entry_closed)
    );

    assign later_valid = {update_valid, tag_valid};
    assign later_set[0] = tag_set;
    assign later_set[1] = update_set[0];
    assign later_set[2] = update_set[1];
    assign later_set[3] = update_set[2];
    assign pipeline_empty = !read_valid && later_valid == 4'h0;

    // Send results against credits
    kva_bank_result u_result (
        .clk           (clk),
        .rst_n         (reset_n),
        .rst_n_async   (rst_n),
        .scan_en       (scan_en),
        .push          (result_push),
        .push_emit     (result_push_emit),
        .push_data     (result_push_data),
        .count         (result_count),
        .send          (result_send),
        .empty         (result_empty),
        .result_credit (result_credit),
        .result_valid  (result_valid),
        .result_emit   (result_emit),
        .result_data   (result_data)
    );

    // Check that a read never meets a write
    read_write_apart: assert property (@(posedge clk) disable iff (!reset_n || !rst_n) !(read_enable && (write_slot || clear_write)));

endmodule
