// Bank tag compare and way select

module kva_bank_tag (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         read_valid,
    input  logic         read_sweep,
    input  logic [1:0]   read_way,
    input  logic [7:0]   read_set,
    input  logic [127:0] read_pair,
    input  logic [11:0]  read_workers,
    input  logic [127:0] key_word,
    input  logic [63:0]  meta_word,
    input  logic [127:0] accumulator_word [4],
    output logic         tag_valid,
    output logic         tag_sweep,
    output logic         tag_allocate,
    output logic         tag_spill,
    output logic         tag_sweep_match,
    output logic [1:0]   tag_way,
    output logic [7:0]   tag_set,
    output logic [127:0] tag_pair,
    output logic [11:0]  tag_workers,
    output logic [127:0] tag_sums,
    output logic [11:0]  tag_count,
    output logic [127:0] tag_key_word,
`ifdef KVA_WIDE_ACCUMULATORS
    output logic [63:0]  tag_meta_word,
    output logic [127:0] tag_partner
`else
    output logic [63:0]  tag_meta_word
`endif
);

    // Compare the four ways
    logic [31:0] index;
    logic [3:0]  job;
    logic [11:0] way_count [4];
    logic [3:0]  occupied;
    logic [3:0]  job_match;
    logic [3:0]  hit_way;

    assign index = read_pair[31:0];
    assign job = read_pair[115:112];

    for (genvar way = 0; way < 4; way++) begin : g_compare
        assign way_count[way] = meta_word[16 * way +: 12];
        assign occupied[way] = way_count[way] != 12'h000;
        assign job_match[way] = meta_word[16 * way + 12 +: 4] == job;
        assign hit_way[way] = occupied[way] && job_match[way] && key_word[32 * way +: 32] == index;
    end

    // Choose the way
    logic [3:0] sweep_way;
    logic [3:0] select;
    logic       any_hit;
    logic [1:0] hit_number;
    logic [1:0] free_number;

    for (genvar way = 0; way < 4; way++) begin : g_select
        assign sweep_way[way] = read_way == 2'(way);
        assign select[way] = read_sweep ? sweep_way[way] : hit_way[way];
    end

    assign any_hit = |hit_way;
    assign hit_number = {hit_way[2] || hit_way[3], hit_way[1] || hit_way[3]};

    always_comb begin
        casez (occupied)
            4'b???0: free_number = 2'd0;
            4'b??01: free_number = 2'd1;
            4'b?011: free_number = 2'd2;
            default: free_number = 2'd3;
        endcase
    end

    // Decide allocation or spill
    logic no_workers;
    logic set_full;
    logic allocate;
    logic spill;
    logic sweep_match;

    assign no_workers = read_workers == 12'h000;
    assign set_full = &occupied;
    assign spill = !read_sweep && (no_workers || (!any_hit && set_full));
    assign allocate = !read_sweep && !no_workers && !any_hit && !set_full;
    assign sweep_match = read_sweep && |(sweep_way & occupied & job_match);

    // Select the sums and count of the chosen way
    // The select is an AND-OR of one-hot terms, so an allocation reads zero.
    logic [127:0] sums;
    logic [11:0]  count;

    always_comb begin
        sums = 128'h0;
        count = 12'h000;
        for (int way = 0; way < 4; way++) begin
            sums = sums | (accumulator_word[way] & {128{select[way]}});
            count = count | (way_count[way] & {12{select[way]}});
        end
    end

`ifdef KVA_WIDE_ACCUMULATORS
    // Select the sums of the chosen way's partner
    // The partner shares the chosen way's memory word, and its sums go back
    // unchanged in the other half of the write.
    logic [1:0]   chosen_way;
    logic [1:0]   partner_way;
    logic [127:0] partner;

    assign chosen_way = read_sweep ? read_way : (any_hit ? hit_number : free_number);
    assign partner_way = chosen_way ^ 2'd1;
    assign partner = accumulator_word[partner_way];
`endif

    // Register the tag stage
    logic tag_clk;

    kva_clock_gate u_gate (
        .clk         (clk),
        .enable      (read_valid),
        .test_enable (scan_en),
        .gated_clk   (tag_clk)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tag_valid <= 1'b0;
        end else begin
            tag_valid <= read_valid;
        end
    end

    always_ff @(posedge tag_clk) begin
        tag_sweep <= read_sweep;
        tag_allocate <= allocate;
        tag_spill <= spill;
        tag_sweep_match <= sweep_match;
        tag_way <= read_sweep ? read_way : (any_hit ? hit_number : free_number);
        tag_set <= read_set;
        tag_pair <= read_pair;
        tag_workers <= read_workers;
        tag_sums <= sums;
        tag_count <= count;
        tag_key_word <= key_word;
        tag_meta_word <= meta_word;
`ifdef KVA_WIDE_ACCUMULATORS
        tag_partner <= partner;
`endif
    end

endmodule
