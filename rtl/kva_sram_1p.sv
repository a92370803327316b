// Single-port SRAM

module kva_sram_1p #(
    parameter int WORDS = 256,
    parameter int BITS = 128
) (
    input  logic                     clk,
    input  logic                     enable,
    input  logic                     write,
    input  logic [$clog2(WORDS)-1:0] address,
    input  logic [BITS-1:0]          write_data,
    output logic [BITS-1:0]          read_data
);

    // Pick the macro by size
    if (WORDS == 256 && BITS == 128) begin : g_256x128
        fakeram_256x128 u_macro (
            .clk     (clk),
            .ce_in   (enable),
            .we_in   (write),
            .addr_in (address),
            .wd_in   (write_data),
            .rd_out  (read_data)
        );
    end else if (WORDS == 256 && BITS == 64) begin : g_256x64
        fakeram_256x64 u_macro (
            .clk     (clk),
            .ce_in   (enable),
            .we_in   (write),
            .addr_in (address),
            .wd_in   (write_data),
            .rd_out  (read_data)
        );
    end else if (WORDS == 256 && BITS == 256) begin : g_256x256
        fakeram7_256x256 u_macro (
            .clk     (clk),
            .ce_in   (enable),
            .we_in   (write),
            .addr_in (address),
            .wd_in   (write_data),
            .rd_out  (read_data)
        );
    end else begin : g_unsupported
        $error("kva_sram_1p: no macro for %0d words of %0d bits", WORDS, BITS);
    end

endmodule
