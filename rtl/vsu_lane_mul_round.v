// ==============================================================================
// vsu_lane_mul_round.v: product final add, rounding and special cases
// ==============================================================================

module vsu_lane_mul_round (
    input  wire [47:0] sum,
    input  wire [47:0] carry,
    input  wire [9:0]  exponent,
    input  wire        sign,
    input  wire        is_nan,
    input  wire        is_inf,
    input  wire        is_zero,
    output wire [31:0] product
);

    // Rounding is injected into the final add: half a place at bit 23 for a
    // product below 2, at bit 24 for one of 2 or more. Bit 47 of the first sum
    // picks the case, and so sends a product that rounds up to 2 to the second.
    wire        high;
    wire        unused_hidden_low;
    wire [22:0] fraction_low;
    wire [22:0] unused_low;
    wire        unused_hidden_high;
    wire [22:0] fraction_high;
    wire [23:0] unused_high;

    assign {high, unused_hidden_low, fraction_low, unused_low} = sum + carry + 48'h0000_0040_0000;
    assign {unused_hidden_high, fraction_high, unused_high}    = sum + carry + 48'h0000_0080_0000;

    // Ties go to even: the last place of a rounded tie is cleared
    wire [1:0]  guards;
    wire [21:0] unused_exact;

    assign {guards, unused_exact} = sum[23:0] + carry[23:0];

    wire sticky_low  = |(sum[21:0] | carry[21:0]);
    wire sticky_high = sticky_low | guards[0];
    wire tie_low     = guards[0] & ~sticky_low;
    wire tie_high    = guards[1] & ~sticky_high;

    wire [22:0] fraction = high ? {fraction_high[22:1], fraction_high[0] & ~tie_high} :
                                  {fraction_low[22:1], fraction_low[0] & ~tie_low};

    // Exponent, one higher for a product of 2 or more. (2^24 - 1)^2 plus half
    // a place at bit 24 stays below 2^48, so no rounding steps it twice.
    wire [9:0] exponent_one = exponent + 10'd1;

    wire overflow_zero  = ~exponent[9] & (exponent[8:0] >= 9'd255);
    wire overflow_one   = ~exponent_one[9] & (exponent_one[8:0] >= 9'd255);
    wire underflow_zero = exponent[9] | (exponent[8:0] == 9'd0);
    wire underflow_one  = exponent_one[9] | (exponent_one[8:0] == 9'd0);

    wire [7:0] result_exponent = high ? exponent_one[7:0] : exponent[7:0];
    wire       overflow        = high ? overflow_one : overflow_zero;
    wire       underflow       = high ? underflow_one : underflow_zero;

    // Special cases first
    assign product = is_nan    ? 32'h7FC00000 :
                     is_inf    ? {sign, 8'hFF, 23'd0} :
                     is_zero   ? {sign, 31'd0} :
                     overflow  ? {sign, 8'hFF, 23'd0} :
                     underflow ? {sign, 31'd0} :
                     {sign, result_exponent, fraction};

endmodule
