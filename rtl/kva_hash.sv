// Bank and set hash

module kva_hash (
    input  logic [31:0] seed,
    input  logic [31:0] index,
    input  logic [3:0]  job,
    output logic [1:0]  bank,
    output logic [7:0]  set
);

    // Fixed part of each mask, before the seed is applied
    function automatic logic base_bit(int bit_index, int position);
        if (position < 32) begin
            return (position % 10) == bit_index;
        end
        return bit_index >= 6 && (position - 32) == (bit_index - 6);
    endfunction

    logic [35:0] word;
    logic [9:0]  hash;

    assign word = {job, index};

    // Parity of the word under each mask
    for (genvar i = 0; i < 10; i++) begin : g_bit
        logic [35:0] mask;
        for (genvar k = 0; k < 36; k++) begin : g_mask
            localparam logic BASE = base_bit(i, k);
            assign mask[k] = BASE ^ seed[(k + 3 * i) % 32];
        end
        assign hash[i] = ^(word & mask);
    end

    assign bank = hash[1:0];
    assign set = hash[9:2];

endmodule
