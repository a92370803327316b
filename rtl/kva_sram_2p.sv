// Two-port register file

module kva_sram_2p #(
    parameter int WORDS = 128,
    parameter int BITS = 64
) (
    input  logic                     clk,
    input  logic                     write_enable,
    input  logic [$clog2(WORDS)-1:0] write_address,
    input  logic [BITS-1:0]          write_data,
    input  logic                     read_enable,
    input  logic [$clog2(WORDS)-1:0] read_address,
    output logic [BITS-1:0]          read_data
);

    // Pick the macro by size
    if (WORDS == 128 && BITS == 64) begin : g_128x64
        fakeregfile_128x64 u_macro (
            .rclk      (clk),
            .wclk      (clk),
            .wen_in    (write_enable),
            .waddr_in  (write_address),
            .wdata_in  (write_data),
            .wmask_in  ({64{1'b1}}),
            .ren_in    (read_enable),
            .raddr_in  (read_address),
            .rdata_out (read_data)
        );
    end else if (WORDS == 64 && BITS == 64) begin : g_64x64
        fakeregfile_64x64 u_macro (
            .rclk      (clk),
            .wclk      (clk),
            .wen_in    (write_enable),
            .waddr_in  (write_address),
            .wdata_in  (write_data),
            .wmask_in  ({64{1'b1}}),
            .ren_in    (read_enable),
            .raddr_in  (read_address),
            .rdata_out (read_data)
        );
    end else begin : g_unsupported
        $error("kva_sram_2p: no macro for %0d words of %0d bits", WORDS, BITS);
    end

endmodule
