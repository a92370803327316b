// FP32 round increment

module kva_fp_round (
    input  logic [31:0] trunc,
    input  logic        round_up,
    output logic [31:0] sum
);

    // Increment through the exponent
    // A carry out of the fraction raises the exponent. From 254 it gives the
    // infinity of the same sign.
    assign sum = {trunc[31], trunc[30:0] + {30'h0, round_up}};

endmodule
