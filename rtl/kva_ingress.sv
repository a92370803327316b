// Ingress skid buffer

module kva_ingress (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         open,
    input  logic [31:0]  seed,
    input  logic         pair_valid,
    input  logic [127:0] pair_data,
    output logic         pair_ready,
    output logic         accept,
    output logic         accepted,
    output logic         ready_held,
    output logic         empty,
    output logic         head_valid,
    output logic [127:0] head_data,
    output logic [1:0]   head_bank,
    output logic [7:0]   head_set,
    output logic         head_slot,
    output logic         write_slot,
    output logic         second_valid,
    output logic [1:0]   second_bank,
    input  logic         head_taken
);

    logic         ready;
    logic         write_pointer;
    logic         read_pointer;
    logic [1:0]   slot_valid;
    logic [127:0] slot_data [2];
    logic [1:0]   slot_bank [2];
    logic [7:0]   slot_set [2];
    logic [1:0]   count_next;

    // Hold the port while the core is in reset
    assign pair_ready = ready & rst_n;
    assign accept = pair_valid & pair_ready;
    assign ready_held = ready;

    // Slots load straight from the port
    for (genvar k = 0; k < 2; k++) begin : g_slot
        logic slot_clk;

        kva_clock_gate u_gate (
            .clk        (clk),
            .enable     (ready && write_pointer == 1'(k)),
            .test_enable(scan_en),
            .gated_clk  (slot_clk)
        );

        logic [127:0] data;

        always_ff @(posedge slot_clk) begin
            data <= pair_data;
        end

        assign slot_data[k] = data;

        kva_hash u_hash (
            .seed (seed),
            .index(slot_data[k][31:0]),
            .job  (slot_data[k][115:112]),
            .bank (slot_bank[k]),
            .set  (slot_set[k])
        );
    end

    // Track occupancy and pointers
    assign count_next = 2'(slot_valid[0]) + 2'(slot_valid[1]) + 2'(accept) - 2'(head_taken);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ready <= 1'b0;
            write_pointer <= 1'b0;
            read_pointer <= 1'b0;
            slot_valid <= '0;
            accepted <= 1'b0;
        end else begin
            ready <= open && count_next < 2'd2;
            accepted <= accept;
            if (accept) begin
                write_pointer <= !write_pointer;
            end
            if (head_taken) begin
                read_pointer <= !read_pointer;
            end
            for (int k = 0; k < 2; k++) begin
                if (accept && write_pointer == 1'(k)) begin
                    slot_valid[k] <= 1'b1;
                end else if (head_taken && read_pointer == 1'(k)) begin
                    slot_valid[k] <= 1'b0;
                end
            end
        end
    end

    // Present the head and the entry behind it
    assign empty = slot_valid == 2'b00;
    assign head_valid = slot_valid[read_pointer];
    assign head_data = slot_data[read_pointer];
    assign head_bank = slot_bank[read_pointer];
    assign head_set = slot_set[read_pointer];
    assign head_slot = read_pointer;
    assign write_slot = write_pointer;
    assign second_valid = slot_valid[!read_pointer];
    assign second_bank = slot_bank[!read_pointer];

endmodule
