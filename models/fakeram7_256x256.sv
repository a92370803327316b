// 256x256 single-port SRAM model

module fakeram7_256x256 (
    input  logic         clk,
    input  logic         ce_in,
    input  logic         we_in,
    input  logic [7:0]   addr_in,
    input  logic [255:0] wd_in,
    output logic [255:0] rd_out
);

    logic [255:0] memory [0:255];

    // Write, read or corrupt
    // Unknown controls spoil every word they might have written, to avoid a
    // silent pass on a bad enable.
    always @(posedge clk) begin
        if (ce_in === 1'b1 && we_in === 1'b0 && !$isunknown(addr_in)) begin
            rd_out <= memory[addr_in];
        end else if (ce_in === 1'b1 && we_in === 1'b1 && !$isunknown(addr_in)) begin
            memory[addr_in] <= wd_in;
            rd_out <= 'x;
        end else if (ce_in === 1'b0) begin
            rd_out <= 'x;
        end else begin
            rd_out <= 'x;
            if (we_in !== 1'b0) begin
                if ($isunknown(addr_in)) begin
                    for (int word = 0; word < 256; word++) begin
                        memory[word] <= 'x;
                    end
                end else begin
                    memory[addr_in] <= 'x;
                end
            end
        end
    end

endmodule
