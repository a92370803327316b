// Register port, reg_clk side

module kva_reg_port (
    input  logic        reg_clk,
    input  logic        rst_n,
    input  logic        reg_req,
    input  logic        reg_write,
    input  logic [5:0]  reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,
    output logic        request_level,
    output logic        request_write,
    output logic [5:0]  request_address,
    output logic [31:0] request_data,
    input  logic        acknowledge_level,
    input  logic [31:0] core_read_data
);

    logic acknowledge_seen;
    logic ack_pulse;
    logic start;
    logic finish;

    kva_sync #(
        .WIDTH(1)
    ) u_acknowledge_sync (
        .clk  (reg_clk),
        .rst_n(rst_n),
        .d    (acknowledge_level),
        .q    (acknowledge_seen)
    );

    // Take a request only after the previous handshake has closed
    assign start = reg_req && !request_level && !acknowledge_seen && !ack_pulse;
    assign finish = request_level && acknowledge_seen;

    always_ff @(posedge reg_clk) begin
        if (!rst_n) begin
            request_level <= 1'b0;
            ack_pulse <= 1'b0;
        end else begin
            ack_pulse <= finish;
            if (start) begin
                request_level <= 1'b1;
            end else if (finish) begin
                request_level <= 1'b0;
            end
        end
    end

    // Holding registers, stable while the request level is high
    always_ff @(posedge reg_clk) begin
        if (start) begin
            request_write <= reg_write;
            request_address <= reg_addr;
            request_data <= reg_wdata;
        end
    end

    // Read data is stable while the core holds its acknowledge
    always_ff @(posedge reg_clk) begin
        if (finish) begin
            reg_rdata <= core_read_data;
        end
    end

    assign reg_ack = ack_pulse & rst_n;

endmodule
