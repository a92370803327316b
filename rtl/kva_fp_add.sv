// FP32 adder lane

module kva_fp_add (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        in_valid,
    input  logic [31:0] in_sum,
    input  logic [15:0] in_value,
    output logic        out_valid,
    output logic [31:0] out_trunc,
    output logic        out_round_up
);

    // Split operands
    logic        sum_sign;
    logic [7:0]  sum_exponent;
    logic [22:0] sum_fraction;
    logic        value_sign;
    logic [7:0]  value_exponent;
    logic [22:0] value_fraction;

    assign sum_sign = in_sum[31];
    assign sum_exponent = in_sum[30:23];
    assign sum_fraction = in_sum[22:0];
    assign value_sign = in_value[15];
    assign value_exponent = in_value[14:7];
    assign value_fraction = {in_value[6:0], 16'h0000};

    // Classify operands
    logic sum_zero;
    logic sum_nan;
    logic sum_inf;
    logic value_zero;
    logic value_nan;
    logic value_inf;

    assign sum_zero = sum_exponent == 8'h00;
    assign sum_nan = sum_exponent == 8'hff && sum_fraction != 23'h0;
    assign sum_inf = sum_exponent == 8'hff && sum_fraction == 23'h0;
    assign value_zero = value_exponent == 8'h00;
    assign value_nan = value_exponent == 8'hff && value_fraction != 23'h0;
    assign value_inf = value_exponent == 8'hff && value_fraction == 23'h0;

    // Detect special results
    logic special_nan;
    logic special_inf;
    logic zero_sign;

    assign special_nan = sum_nan || value_nan || (sum_inf && value_inf && sum_sign != value_sign);
    assign special_inf = sum_inf || value_inf;
    assign zero_sign = sum_sign && value_sign;

    // Flush subnormals to zero
    logic [23:0] sum_significand;
    logic [23:0] value_significand;

    assign sum_significand = sum_zero ? 24'h0 : {1'b1, sum_fraction};
    assign value_significand = value_zero ? 24'h0 : {1'b1, value_fraction};

    // Order by magnitude
    logic       sum_larger;
    logic [7:0] sum_excess;
    logic [7:0] value_excess;

    assign sum_larger = {sum_exponent, sum_significand[22:0]} >= {value_exponent, value_significand[22:0]};
    assign sum_excess = sum_exponent - value_exponent;
    assign value_excess = value_exponent - sum_exponent;

    logic        large_sign;
    logic [7:0]  large_exponent;
    logic [23:0] large_significand;
    logic [23:0] small_significand;
    logic [7:0]  distance;

    assign large_sign = sum_larger ? sum_sign : value_sign;
    assign large_exponent = sum_larger ? sum_exponent : value_exponent;
    assign large_significand = sum_larger ? sum_significand : value_significand;
    assign small_significand = sum_larger ? value_significand : sum_significand;
    assign distance = sum_larger ? sum_excess : value_excess;

    // Align the smaller operand
    // A distance of 27 or more moves every bit into the sticky bit and is
    // clamped to 31.
    logic [4:0]  shift;
    logic [52:0] shifted;
    logic [26:0] aligned;

    assign shift = distance[7:5] != 3'b000 ? 5'd31 : distance[4:0];
    assign shifted = {small_significand, 29'h0} >> shift;
    assign aligned = {shifted[52:27], shifted[26:0] != 27'h0};

    // Register the align stage
    logic        align_clk;
    logic        align_valid;
    logic        align_nan;
    logic        align_inf;
    logic        align_zero_sign;
    logic        align_sign;
    logic        align_subtract;
    logic [7:0]  align_exponent;
    logic [23:0] align_large;
    logic [26:0] align_small;

    kva_clock_gate u_align_gate (
        .clk         (clk),
        .enable      (in_valid),
        .test_enable (scan_en),
        .gated_clk   (align_clk)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            align_valid <= 1'b0;
        end else begin
            align_valid <= in_valid;
        end
    end

    always_ff @(posedge align_clk) begin
        align_nan <= special_nan;
        align_inf <= special_inf;
        align_zero_sign <= zero_sign;
        align_sign <= large_sign;
        align_subtract <= sum_sign != value_sign;
        align_exponent <= large_exponent;
        align_large <= large_significand;
        align_small <= aligned;
    end

    // Add or subtract magnitudes
    // The larger magnitude is placed first, which keeps a difference positive.
    // Its carry out is dropped.
    logic [26:0] operand;
    logic [27:0] total;
    logic [27:0] magnitude;

    assign operand = align_small ^ {27{align_subtract}};
    assign total = {1'b0, align_large, 3'b000} + {1'b0, operand} + {27'h0, align_subtract};
    assign magnitude = {total[27] && !align_subtract, total[26:0]};

    // Register the add stage
    logic        add_clk;
    logic        add_valid;
    logic        add_nan;
    logic        add_inf;
    logic        add_zero_sign;
    logic        add_sign;
    logic [7:0]  add_exponent;
    logic [27:0] add_magnitude;

    kva_clock_gate u_add_gate (
        .clk         (clk),
        .enable      (align_valid),
        .test_enable (scan_en),
        .gated_clk   (add_clk)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            add_valid <= 1'b0;
        end else begin
            add_valid <= align_valid;
        end
    end

    always_ff @(posedge add_clk) begin
        add_nan <= align_nan;
        add_inf <= align_inf;
        add_zero_sign <= align_zero_sign;
        add_sign <= align_sign;
        add_exponent <= align_exponent;
        add_magnitude <= magnitude;
    end

    // Count leading zeros and shift left
    logic [31:0] step0;
    logic [31:0] step1;
    logic [31:0] step2;
    logic [31:0] step3;
    logic [31:0] step4;
    logic [31:0] normalized;
    logic [4:0]  leading_zeros;

    assign step0 = {add_magnitude[26:0], 5'b00000};
    assign leading_zeros[4] = step0[31:16] == 16'h0;
    assign step1 = leading_zeros[4] ? {step0[15:0], 16'h0} : step0;
    assign leading_zeros[3] = step1[31:24] == 8'h0;
    assign step2 = leading_zeros[3] ? {step1[23:0], 8'h0} : step1;
    assign leading_zeros[2] = step2[31:28] == 4'h0;
    assign step3 = leading_zeros[2] ? {step2[27:0], 4'h0} : step2;
    assign leading_zeros[1] = step3[31:30] == 2'b00;
    assign step4 = leading_zeros[1] ? {step3[29:0], 2'b00} : step3;
    assign leading_zeros[0] = !step4[31];
    assign normalized = leading_zeros[0] ? {step4[30:0], 1'b0} : step4;

    // Adjust the exponent
    // A result exponent of zero or below flushes to zero. Such a sum is exact,
    // because both operands are multiples of 2^-149.
    logic [8:0] shifted_exponent;
    logic       flush;

    assign shifted_exponent = {1'b0, add_exponent} - {4'h0, leading_zeros};
    assign flush = shifted_exponent[8] || shifted_exponent == 9'h0;

    // Handle a carry out
    logic [7:0] carry_exponent;
    logic       overflow;

    assign carry_exponent = add_exponent + 8'h01;
    assign overflow = add_exponent == 8'hfe;

    // Round to nearest even
    logic carry;
    logic carry_round_up;
    logic shift_round_up;
    logic exact_zero;

    assign carry = add_magnitude[27];
    assign carry_round_up = add_magnitude[3] && (add_magnitude[2:0] != 3'b000 || add_magnitude[4]);
    assign shift_round_up = normalized[7] && (normalized[6:5] != 2'b00 || normalized[8]);
    assign exact_zero = add_magnitude == 28'h0;

    // Select the result
    logic [31:0] result;
    logic        result_round_up;

    always_comb begin
        if (add_nan) begin
            result = 32'h7fc00000;
            result_round_up = 1'b0;
        end else if (add_inf) begin
            result = {add_sign, 8'hff, 23'h0};
            result_round_up = 1'b0;
        end else if (exact_zero) begin
            result = {add_zero_sign, 31'h0};
            result_round_up = 1'b0;
        end else if (carry && overflow) begin
            result = {add_sign, 8'hff, 23'h0};
            result_round_up = 1'b0;
        end else if (carry) begin
            result = {add_sign, carry_exponent, add_magnitude[26:4]};
            result_round_up = carry_round_up;
        end else if (flush) begin
            result = {add_sign, 31'h0};
            result_round_up = 1'b0;
        end else begin
            result = {add_sign, shifted_exponent[7:0], normalized[30:8]};
            result_round_up = shift_round_up;
        end
    end

    // Register the result
    logic normalize_clk;

    kva_clock_gate u_normalize_gate (
        .clk         (clk),
        .enable      (add_valid),
        .test_enable (scan_en),
        .gated_clk   (normalize_clk)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= add_valid;
        end
    end

    always_ff @(posedge normalize_clk) begin
        out_trunc <= result;
        out_round_up <= result_round_up;
    end

endmodule
