// Key-value aggregation engine

module kva_top #(
    parameter int DISPATCH_DEPTH = 2
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         reg_clk,
    input  logic         reg_rst_n,
    input  logic         pair0_valid,
    input  logic [127:0] pair0_data,
    output logic         pair0_ready,
    input  logic         pair1_valid,
    input  logic [127:0] pair1_data,
    output logic         pair1_ready,
    output logic         spill_valid,
    output logic [127:0] spill_data,
    input  logic         spill_ready,
    output logic         emit_valid,
    output logic [191:0] emit_data,
    input  logic         emit_ready,
    input  logic         reg_req,
    input  logic         reg_write,
    input  logic [5:0]   reg_addr,
    input  logic [31:0]  reg_wdata,
    output logic         reg_ack,
    output logic [31:0]  reg_rdata,
    input  logic         scan_en,
    // Top chains [23:16] are stitched in layout
    input  logic [23:0]  scan_in,
    output logic [23:0]  scan_out
);

    // Reset synchronizers
    logic core_rst_n;
    logic port_rst_n;
    logic port_core_rst_n;

    kva_reset_sync u_core_reset (
        .clk        (clk),
        .rst_n_async(rst_n),
        .rst_n      (core_rst_n)
    );

    kva_reset_sync u_port_reset (
        .clk        (reg_clk),
        .rst_n_async(reg_rst_n),
        .rst_n      (port_rst_n)
    );

    kva_reset_sync u_port_core_reset (
        .clk        (clk),
        .rst_n_async(reg_rst_n),
        .rst_n      (port_core_rst_n)
    );

    // Ingress streams
    logic         ingress_open;
    logic [31:0]  seed;
    logic [1:0]   accept;
    logic [1:0]   accepted;
    logic [1:0]   ready_held;
    logic [1:0]   skid_empty;
    logic [1:0]   head_valid;
    logic [127:0] head_data [2];
    logic [1:0]   head_bank [2];
    logic [7:0]   head_set [2];
    logic [1:0]   head_slot;
    logic [1:0]   write_slot;
    logic [11:0]  head_workers [2];
    logic [1:0]   second_valid;
    logic [1:0]   second_bank [2];
    logic [1:0]   head_taken;
    logic         stream_valid [2];
    logic [127:0] stream_data [2];
    logic         stream_ready [2];

    assign stream_valid[0] = pair0_valid;
    assign stream_valid[1] = pair1_valid;
    assign stream_data[0] = pair0_data;
    assign stream_data[1] = pair1_data;
    assign pair0_ready = stream_ready[0];
    assign pair1_ready = stream_ready[1];

    for (genvar s = 0; s < 2; s++) begin : g_ingress
        kva_ingress u_ingress (
            .clk            (clk),
            .rst_n          (core_rst_n),
            .scan_en        (scan_en),
            .open           (ingress_open),
            .seed           (seed),
            .pair_valid     (stream_valid[s]),
            .pair_data      (stream_data[s]),
            .pair_ready     (stream_ready[s]),
            .accept         (accept[s]),
            .accepted       (accepted[s]),
            .ready_held     (ready_held[s]),
            .empty          (skid_empty[s]),
            .head_valid     (head_valid[s]),
            .head_data      (head_data[s]),
            .head_bank      (head_bank[s]),
            .head_set       (head_set[s]),
            .head_slot      (head_slot[s]),
            .write_slot     (write_slot[s]),
            .second_valid   (second_valid[s]),
            .second_bank    (second_bank[s]),
            .head_taken     (head_taken[s])
        );
    end

    // Worker counts
    logic        table_write;
    logic [3:0]  table_job;
    logic [11:0] table_count;
    logic [11:0] table_read_count;

    kva_job_table u_job_table (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .lookup0_job  (head_data[0][115:112]),
        .lookup0_count(head_workers[0]),
        .lookup1_job  (head_data[1][115:112]),
        .lookup1_count(head_workers[1]),
        .read_job     (table_job),
        .read_count   (table_read_count),
        .write_enable (table_write),
        .write_job    (table_job),
        .write_count  (table_count)
    );

    // Dispatch to the banks
    logic         dispatch_busy;
    logic [3:0]   pair_valid;
    logic [127:0] pair_data [4];
    logic [7:0]   pair_set [4];
    logic [11:0]  pair_workers [4];
    logic [3:0]   pair_credit;

    kva_dispatch #(
        .DISPATCH_DEPTH(DISPATCH_DEPTH)
    ) u_dispatch (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .head_valid     (head_valid),
        .head_data      (head_data),
        .head_bank      (head_bank),
        .head_set       (head_set),
        .head_slot      (head_slot),
        .accept         (accept),
        .write_slot     (write_slot),
        .head_workers   (head_workers),
        .second_valid   (second_valid),
        .second_bank    (second_bank),
        .head_taken     (head_taken),
        .busy           (dispatch_busy),
        .pair_valid     (pair_valid),
        .pair_data      (pair_data),
        .pair_set       (pair_set),
        .pair_workers   (pair_workers),
        .pair_credit    (pair_credit)
    );

    // Bank partitions; 0 and 1 form the north row, 0 and 2 the west column
    logic [3:0]   result_valid;
    logic [3:0]   result_emit;
    logic [185:0] result_data [4];
    logic [3:0]   result_credit;
    logic         sweep_valid;
    logic [3:0]   sweep_job;
    logic [11:0]  sweep_workers;
    logic [3:0]   bank_idle;
    logic [3:0]   bank_table_empty;

    // Pick the bank partition of the build
`ifdef KVA_WIDE_ACCUMULATORS
`define KVA_BANK kva_bank_wide
`else
`define KVA_BANK kva_bank
`endif

    `KVA_BANK u_bank0 (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .pair_valid   (pair_valid[0]),
        .pair_data    (pair_data[0]),
        .pair_set     (pair_set[0]),
        .pair_workers (pair_workers[0]),
        .pair_credit  (pair_credit[0]),
        .result_valid (result_valid[0]),
        .result_emit  (result_emit[0]),
        .result_data  (result_data[0]),
        .result_credit(result_credit[0]),
        .sweep_valid  (sweep_valid),
        .sweep_job    (sweep_job),
        .sweep_workers(sweep_workers),
        .idle         (bank_idle[0]),
        .table_empty  (bank_table_empty[0]),
        .scan_en      (scan_en),
        .scan_in      (scan_in[3:0]),
        .scan_out     (scan_out[3:0])
    );

    `KVA_BANK u_bank1 (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .pair_valid   (pair_valid[1]),
        .pair_data    (pair_data[1]),
        .pair_set     (pair_set[1]),
        .pair_workers (pair_workers[1]),
        .pair_credit  (pair_credit[1]),
        .result_valid (result_valid[1]),
        .result_emit  (result_emit[1]),
        .result_data  (result_data[1]),
        .result_credit(result_credit[1]),
        .sweep_valid  (sweep_valid),
        .sweep_job    (sweep_job),
        .sweep_workers(sweep_workers),
        .idle         (bank_idle[1]),
        .table_empty  (bank_table_empty[1]),
        .scan_en      (scan_en),
        .scan_in      (scan_in[7:4]),
        .scan_out     (scan_out[7:4])
    );

    `KVA_BANK u_bank2 (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .pair_valid   (pair_valid[2]),
        .pair_data    (pair_data[2]),
        .pair_set     (pair_set[2]),
        .pair_workers (pair_workers[2]),
        .pair_credit  (pair_credit[2]),
        .result_valid (result_valid[2]),
        .result_emit  (result_emit[2]),
        .result_data  (result_data[2]),
        .result_credit(result_credit[2]),
        .sweep_valid  (sweep_valid),
        .sweep_job    (sweep_job),
        .sweep_workers(sweep_workers),
        .idle         (bank_idle[2]),
        .table_empty  (bank_table_empty[2]),
        .scan_en      (scan_en),
        .scan_in      (scan_in[11:8]),
        .scan_out     (scan_out[11:8])
    );

    `KVA_BANK u_bank3 (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .pair_valid   (pair_valid[3]),
        .pair_data    (pair_data[3]),
        .pair_set     (pair_set[3]),
        .pair_workers (pair_workers[3]),
        .pair_credit  (pair_credit[3]),
        .result_valid (result_valid[3]),
        .result_emit  (result_emit[3]),
        .result_data  (result_data[3]),
        .result_credit(result_credit[3]),
        .sweep_valid  (sweep_valid),
        .sweep_job    (sweep_job),
        .sweep_workers(sweep_workers),
        .idle         (bank_idle[3]),
        .table_empty  (bank_table_empty[3]),
        .scan_en      (scan_en),
        .scan_in      (scan_in[15:12]),
        .scan_out     (scan_out[15:12])
    );

`undef KVA_BANK

    // Top chains are stitched in layout
    assign scan_out[23:16] = '0;

    // Result merge under each column
    logic [1:0]   column_valid;
    logic [1:0]   column_emit;
    logic [1:0]   column_bank [2];
    logic [185:0] column_data [2];
    logic [1:0]   column_taken;
    logic [1:0]   column_pressure [2];
    logic [1:0]   merge_busy;

    for (genvar c = 0; c < 2; c++) begin : g_merge
        logic [185:0] bank_data [2];
        logic [1:0]   bank_credit;

        assign bank_data[0] = result_data[c];
        assign bank_data[1] = result_data[c + 2];
        assign result_credit[c] = bank_credit[0];
        assign result_credit[c + 2] = bank_credit[1];

        kva_result_merge #(
            .COLUMN(c)
        ) u_merge (
            .clk          (clk),
            .rst_n        (core_rst_n),
            .scan_en      (scan_en),
            .result_valid ({result_valid[c + 2], result_valid[c]}),
            .result_emit  ({result_emit[c + 2], result_emit[c]}),
            .result_data  (bank_data),
            .result_credit(bank_credit),
            .out_valid    (column_valid[c]),
            .out_emit     (column_emit[c]),
            .out_bank     (column_bank[c]),
            .out_data     (column_data[c]),
            .out_taken    (column_taken[c]),
            .pressure     (column_pressure[c]),
            .busy         (merge_busy[c])
        );
    end

    // Steer results to the output queues
    logic         spill_write;
    logic [127:0] spill_word;
    logic         spill_room;
    logic         emit_write;
    logic [191:0] emit_word;
    logic         emit_room;
    logic         arbiter_busy;

    kva_result_arbiter u_arbiter (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .column_valid(column_valid),
        .column_emit (column_emit),
        .column_bank (column_bank),
        .column_data (column_data),
        .column_pressure(column_pressure),
        .column_taken(column_taken),
        .spill_write (spill_write),
        .spill_word  (spill_word),
        .spill_room  (spill_room),
        .emit_write  (emit_write),
        .emit_word   (emit_word),
        .emit_room   (emit_room),
        .busy        (arbiter_busy)
    );

    // Output queues
    logic spilled;
    logic emitted;
    logic spill_busy;
    logic emit_busy;

    kva_spill_queue u_spill_queue (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .scan_en    (scan_en),
        .write_valid(spill_write),
        .write_data (spill_word),
        .write_room (spill_room),
        .spill_valid(spill_valid),
        .spill_data (spill_data),
        .spill_ready(spill_ready),
        .moved      (spilled),
        .busy       (spill_busy)
    );

    kva_emit_queue u_emit_queue (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .scan_en    (scan_en),
        .write_valid(emit_write),
        .write_data (emit_word),
        .write_room (emit_room),
        .emit_valid (emit_valid),
        .emit_data  (emit_data),
        .emit_ready (emit_ready),
        .moved      (emitted),
        .busy       (emit_busy)
    );

    // Register port crossing
    logic        request_level;
    logic        request_write;
    logic [5:0]  request_address;
    logic [31:0] request_data;
    logic        acknowledge_level;
    logic [31:0] core_read_data;

    kva_reg_port u_reg_port (
        .reg_clk          (reg_clk),
        .rst_n            (port_rst_n),
        .reg_req          (reg_req),
        .reg_write        (reg_write),
        .reg_addr         (reg_addr),
        .reg_wdata        (reg_wdata),
        .reg_ack          (reg_ack),
        .reg_rdata        (reg_rdata),
        .request_level    (request_level),
        .request_write    (request_write),
        .request_address  (request_address),
        .request_data     (request_data),
        .acknowledge_level(acknowledge_level),
        .core_read_data   (core_read_data)
    );

    // Registers, initialization and sweep
    logic init_busy;
    logic sweep_busy;
    logic engine_empty;
    logic sweep_start;
    logic ingress_idle;

    assign ingress_idle = ready_held == 2'b00 && skid_empty == 2'b11;

    kva_reg_core u_reg_core (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .reg_rst_n        (port_core_rst_n),
        .request_level    (request_level),
        .request_write    (request_write),
        .request_address  (request_address),
        .request_data     (request_data),
        .acknowledge_level(acknowledge_level),
        .read_data        (core_read_data),
        .table_write      (table_write),
        .table_job        (table_job),
        .table_count      (table_count),
        .table_read_count (table_read_count),
        .seed             (seed),
        .ingress_open     (ingress_open),
        .ingress_idle     (ingress_idle),
        .init_busy        (init_busy),
        .sweep_busy       (sweep_busy),
        .engine_empty     (engine_empty),
        .sweep_start      (sweep_start),
        .accepted         (accepted),
        .spilled          (spilled),
        .emitted          (emitted)
    );

    kva_sequencer u_sequencer (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .bank_idle          (bank_idle),
        .bank_table_empty   (bank_table_empty),
        .ingress_empty      (skid_empty == 2'b11),
        .dispatch_busy      (dispatch_busy),
        .result_busy        (merge_busy != 2'b00 || arbiter_busy || spill_busy || emit_busy),
        .sweep_start        (sweep_start),
        .sweep_start_job    (table_job),
        .sweep_start_workers(table_count),
        .init_busy          (init_busy),
        .sweep_busy         (sweep_busy),
        .engine_empty       (engine_empty),
        .sweep_valid        (sweep_valid),
        .sweep_job          (sweep_job),
        .sweep_workers      (sweep_workers)
    );

endmodule
