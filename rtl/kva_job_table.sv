// Job worker counts

module kva_job_table (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [3:0]  lookup0_job,
    output logic [11:0] lookup0_count,
    input  logic [3:0]  lookup1_job,
    output logic [11:0] lookup1_count,
    input  logic [3:0]  read_job,
    output logic [11:0] read_count,
    input  logic        write_enable,
    input  logic [3:0]  write_job,
    input  logic [11:0] write_count
);

    logic [11:0] counts [16];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int j = 0; j < 16; j++) begin
                counts[j] <= '0;
            end
        end else if (write_enable) begin
            counts[write_job] <= write_count;
        end
    end

    assign lookup0_count = counts[lookup0_job];
    assign lookup1_count = counts[lookup1_job];
    assign read_count = counts[read_job];

endmodule
