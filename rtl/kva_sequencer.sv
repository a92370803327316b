// Initialization and sweep sequencer

module kva_sequencer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [3:0]  bank_idle,
    input  logic [3:0]  bank_table_empty,
    input  logic        ingress_empty,
    input  logic        dispatch_busy,
    input  logic        result_busy,
    input  logic        sweep_start,
    input  logic [3:0]  sweep_start_job,
    input  logic [11:0] sweep_start_workers,
    output logic        init_busy,
    output logic        sweep_busy,
    output logic        engine_empty,
    output logic        sweep_valid,
    output logic [3:0]  sweep_job,
    output logic [11:0] sweep_workers
);

    typedef enum logic [1:0] {
        SWEEP_IDLE,
        SWEEP_DRAIN,
        SWEEP_HOLD,
        SWEEP_WAIT
    } sweep_state_t;

    sweep_state_t state;
    logic [3:0]   idle;
    logic [3:0]   table_empty;
    logic [3:0]   seen_idle;
    logic [2:0]   hold_count;
    logic         drained;

    // Capture the bank status ports
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            idle <= '0;
            table_empty <= '0;
        end else begin
            idle <= bank_idle;
            table_empty <= bank_table_empty;
        end
    end

    // Initialization ends once every bank has been idle
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            seen_idle <= '0;
            init_busy <= 1'b1;
        end else begin
            seen_idle <= seen_idle | idle;
            init_busy <= (seen_idle | idle) != 4'b1111;
        end
    end

    // Empty engine, one cycle behind
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            engine_empty <= 1'b0;
        end else begin
            engine_empty <= ingress_empty && !dispatch_busy && !result_busy && idle == 4'b1111 && table_empty == 4'b1111;
        end
    end

    // Sweep after the engine has drained
    assign drained = ingress_empty && !dispatch_busy && idle == 4'b1111;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state <= SWEEP_IDLE;
            sweep_valid <= 1'b0;
            hold_count <= '0;
        end else begin
            sweep_valid <= 1'b0;
            case (state)
                SWEEP_IDLE: begin
                    if (sweep_start) begin
                        state <= SWEEP_DRAIN;
                    end
                end
                SWEEP_DRAIN: begin
                    if (drained) begin
                        state <= SWEEP_HOLD;
                        sweep_valid <= 1'b1;
                        hold_count <= '0;
                    end
                end
                // Banks drop idle up to three cycles after the start, and the capture adds one
                SWEEP_HOLD: begin
                    hold_count <= hold_count + 3'd1;
                    if (hold_count == 3'd4) begin
                        state <= SWEEP_WAIT;
                    end
                end
                SWEEP_WAIT: begin
                    if (idle == 4'b1111) begin
                        state <= SWEEP_IDLE;
                    end
                end
                default: begin
                    state <= SWEEP_IDLE;
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (sweep_start) begin
            sweep_job <= sweep_start_job;
            sweep_workers <= sweep_start_workers;
        end
    end

    assign sweep_busy = state != SWEEP_IDLE;

endmodule
