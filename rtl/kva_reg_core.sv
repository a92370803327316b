// Register core, clk side

module kva_reg_core (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        reg_rst_n,
    input  logic        request_level,
    input  logic        request_write,
    input  logic [5:0]  request_address,
    input  logic [31:0] request_data,
    output logic        acknowledge_level,
    output logic [31:0] read_data,
    output logic        table_write,
    output logic [3:0]  table_job,
    output logic [11:0] table_count,
    input  logic [11:0] table_read_count,
    output logic [31:0] seed,
    output logic        ingress_open,
    input  logic        ingress_idle,
    input  logic        init_busy,
    input  logic        sweep_busy,
    input  logic        engine_empty,
    output logic        sweep_start,
    input  logic [1:0]  accepted,
    input  logic        spilled,
    input  logic        emitted
);

    localparam logic [5:0] ADDRESS_SEED = 6'h10;
    localparam logic [5:0] ADDRESS_STATUS = 6'h11;
    localparam logic [5:0] ADDRESS_ACCEPTED = 6'h12;
    localparam logic [5:0] ADDRESS_SPILLED = 6'h13;
    localparam logic [5:0] ADDRESS_EMITTED = 6'h14;

    typedef enum logic [1:0] {
        CORE_IDLE,
        CORE_READ,
        CORE_WRITE
    } core_state_t;

    core_state_t state;
    logic        request_seen;
    logic        seen_low;
    logic        serve;
    logic        perform;
    logic        address_job;
    logic        address_seed;
    logic        write_blocked;
    logic        seed_refused;
    logic [5:0]  address;
    logic [31:0] data;
    logic [31:0] pairs_accepted;
    logic [31:0] pairs_spilled;
    logic [31:0] entries_emitted;
    logic [31:0] read_value;

    // Request level into clk; cleared only by the register-port reset
    kva_sync #(
        .WIDTH(1)
    ) u_request_sync (
        .clk  (clk),
        .rst_n(reg_rst_n),
        .d    (request_level),
        .q    (request_seen)
    );

    // A held request is served again only after it has been seen low
    always_ff @(posedge clk) begin
        if (!reg_rst_n) begin
            seen_low <= 1'b0;
        end else if (!request_seen) begin
            seen_low <= 1'b1;
        end
    end

    assign serve = state == CORE_IDLE && request_seen && !acknowledge_level && seen_low;

    // Sample the holding registers once the level is seen
    always_ff @(posedge clk) begin
        if (serve) begin
            address <= request_address;
            data <= request_data;
        end
    end

    assign address_job = address[5:4] == 2'b00;
    assign address_seed = address == ADDRESS_SEED;

    // Writes wait for initialization, and count writes for a running sweep
    assign write_blocked = init_busy || (address_job && sweep_busy);
    assign perform = rst_n && reg_rst_n && state == CORE_WRITE && !write_blocked && (ingress_idle || !(address_job || address_seed));

    // Serve sequence; either reset abandons a request not yet served
    always_ff @(posedge clk) begin
        if (!rst_n || !reg_rst_n) begin
            state <= CORE_IDLE;
        end else begin
            case (state)
                CORE_IDLE: begin
                    if (serve) begin
                        state <= request_write ? CORE_WRITE : CORE_READ;
                    end
                end
                CORE_READ: begin
                    state <= CORE_IDLE;
                end
                CORE_WRITE: begin
                    if (perform) begin
                        state <= CORE_IDLE;
                    end
                end
                default: begin
                    state <= CORE_IDLE;
                end
            endcase
        end
    end

    // Acknowledge level and read data belong to the register-port reset
    always_ff @(posedge clk) begin
        if (!reg_rst_n) begin
            acknowledge_level <= 1'b0;
            read_data <= '0;
        end else begin
            if ((rst_n && state == CORE_READ) || perform) begin
                acknowledge_level <= 1'b1;
            end else if (!request_seen) begin
                acknowledge_level <= 1'b0;
            end
            if (rst_n && state == CORE_READ) begin
                read_data <= read_value;
            end
        end
    end

    // Pause the ingress for count and seed writes
    assign ingress_open = !init_busy && !sweep_busy && !(state == CORE_WRITE && (address_job || address_seed));

    // Count write, with a sweep when the count drops
    assign table_write = perform && address_job;
    assign table_job = address[3:0];
    assign table_count = data[11:0];
    assign sweep_start = table_write && data[11:0] < table_read_count;

    // Seed write, refused unless the engine is empty
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            seed <= '0;
            seed_refused <= 1'b0;
        end else if (perform && address_seed) begin
            if (engine_empty && !sweep_busy) begin
                seed <= data;
                seed_refused <= 1'b0;
            end else begin
                seed_refused <= 1'b1;
            end
        end
    end

    // Traffic counters
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pairs_accepted <= '0;
            pairs_spilled <= '0;
            entries_emitted <= '0;
        end else begin
            pairs_accepted <= pairs_accepted + 32'(accepted[0]) + 32'(accepted[1]);
            pairs_spilled <= pairs_spilled + 32'(spilled);
            entries_emitted <= entries_emitted + 32'(emitted);
        end
    end

    // Read multiplexer
    always_comb begin
        read_value = '0;
        if (address_job) begin
            read_value = {20'd0, table_read_count};
        end else begin
            case (address)
                ADDRESS_SEED: read_value = seed;
                ADDRESS_STATUS: read_value = {28'd0, seed_refused, engine_empty, sweep_busy, init_busy};
                ADDRESS_ACCEPTED: read_value = pairs_accepted;
                ADDRESS_SPILLED: read_value = pairs_spilled;
                ADDRESS_EMITTED: read_value = entries_emitted;
                default: read_value = '0;
            endcase
        end
    end

endmodule
