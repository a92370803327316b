// Top in scan shift

`timescale 1ns / 1ps

module scan_dut (
    input  logic        clk,
    input  logic        scan_en,
    input  logic [23:0] scan_in,
    output logic [23:0] scan_out
);

    // Run both clocks from the shift clock and hold the rest at zero
    kva_top dut (
        .clk         (clk),
        .rst_n       (1'b1),
        .reg_clk     (clk),
        .reg_rst_n   (1'b1),
        .pair0_valid (1'b0),
        .pair0_data  (128'd0),
        .pair0_ready (),
        .pair1_valid (1'b0),
        .pair1_data  (128'd0),
        .pair1_ready (),
        .spill_valid (),
        .spill_data  (),
        .spill_ready (1'b0),
        .emit_valid  (),
        .emit_data   (),
        .emit_ready  (1'b0),
        .reg_req     (1'b0),
        .reg_write   (1'b0),
        .reg_addr    (6'd0),
        .reg_wdata   (32'd0),
        .reg_ack     (),
        .reg_rdata   (),
        .scan_en     (scan_en),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

endmodule
