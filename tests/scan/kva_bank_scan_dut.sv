// Bank in scan shift

`timescale 1ns / 1ps

module scan_dut (
    input  logic        clk,
    input  logic        scan_en,
    input  logic [23:0] scan_in,
    output logic [23:0] scan_out
);

    // Hold every functional input at zero
`ifdef KVA_WIDE_ACCUMULATORS
    kva_bank_wide dut (
`else
    kva_bank dut (
`endif
        .clk           (clk),
        .rst_n         (1'b1),
        .pair_valid    (1'b0),
        .pair_data     (128'd0),
        .pair_set      (8'd0),
        .pair_workers  (12'd0),
        .pair_credit   (),
        .result_valid  (),
        .result_emit   (),
        .result_data   (),
        .result_credit (1'b0),
        .sweep_valid   (1'b0),
        .sweep_job     (4'd0),
        .sweep_workers (12'd0),
        .idle          (),
        .table_empty   (),
        .scan_en       (scan_en),
        .scan_in       (scan_in[3:0]),
        .scan_out      (scan_out[3:0])
    );

    assign scan_out[23:4] = '0;

endmodule
