// ==============================================================================
// vsu_lane_add_norm.v: adder normalization, rounding, saturate and specials
// ==============================================================================

module vsu_lane_add_norm (
    input  wire [27:0] sum,
    input  wire        sticky,
    input  wire [7:0]  exponent,
    input  wire        sign,
    input  wire        zero_sign,
    input  wire        is_nan,
    input  wire        is_inf,
    input  wire        saturate,
    output wire [31:0] result
);

    // ==========================================================================
    // Leading one at bit 27, 26 or 25: at most one place of shift, rounded
    // ==========================================================================

    wire lead27 = sum[27];
    wire lead26 = ~sum[27] & sum[26];
    wire lead25 = ~sum[27] & ~sum[26] & sum[25];
    wire near   = sum[27] | sum[26] | sum[25];

    wire [22:0] near_fraction = lead27 ? sum[26:4] : lead26 ? sum[25:3] : sum[24:2];
    wire        guard         = lead27 ? sum[3] : lead26 ? sum[2] : sum[1];
    wire        rest          = lead27 ? |sum[2:0] : lead26 ? |sum[1:0] : sum[0];
    wire        round_up      = guard & (rest | sticky | near_fraction[0]);
    wire [23:0] near_up       = {1'b0, near_fraction} + 24'd1;
    wire [22:0] near_rounded  = round_up ? near_up[22:0] : near_fraction;
    wire        step          = round_up & near_up[23];

    // Exponent candidates from -1 to +2, with their checks, chosen late.
    // exponent is that of a normal operand here, 1 to 254.
    wire [7:0] exponent_down = exponent - 8'd1;
    wire [7:0] exponent_up   = exponent + 8'd1;
    wire [7:0] exponent_two  = exponent + 8'd2;

    wire raise_two = lead27 & step;
    wire raise_one = (lead27 & ~step) | (lead26 & step);
    wire lower_one = lead25 & ~step;

    wire [7:0] near_exponent  = raise_two ? exponent_two :
                                raise_one ? exponent_up :
                                lower_one ? exponent_down : exponent;
    wire       near_overflow  = (raise_two & (exponent >= 8'd253)) |
                                (raise_one & (exponent >= 8'd254));
    wire       near_underflow = lower_one & (exponent <= 8'd1);
    wire       near_unit      = raise_two ? (exponent >= 8'd125) :
                                raise_one ? (exponent >= 8'd126) :
                                lower_one ? (exponent >= 8'd128) : (exponent >= 8'd127);

    // ==========================================================================
    // Leading one at bit 24 or below: only after cancellation, which is exact
    // ==========================================================================

    function [4:0] leading_zeros;
        input [24:0] value;
        integer bit_index;
        begin
            leading_zeros = 5'd25;
            for (bit_index = 0; bit_index < 25; bit_index = bit_index + 1)
                if (value[bit_index])
                    leading_zeros = 5'd24 - bit_index[4:0];
        end
    endfunction

    wire [4:0]  zeros          = leading_zeros(sum[24:0]);
    wire [22:0] far_fraction   = sum[23:1] << zeros;
    wire [9:0]  far_exponent   = {2'b00, exponent} - 10'd2 - {5'd0, zeros};
    wire        far_underflow  = far_exponent[9] | (far_exponent[8:0] == 9'd0);
    wire        far_unit       = ~far_exponent[9] & (far_exponent[8:0] >= 9'd127);

    // ==========================================================================
    // Result
    // ==========================================================================

    wire [7:0]  result_exponent = near ? near_exponent : far_exponent[7:0];
    wire [22:0] fraction        = near ? near_rounded : far_fraction;
    wire        overflow        = near & near_overflow;
    wire        underflow       = near ? near_underflow : far_underflow;
    wire        unit            = near ? near_unit : far_unit;
    wire        exact_zero      = ~|sum;

    wire [31:0] plain = is_nan     ? 32'h7FC00000 :
                        is_inf     ? {sign, 8'hFF, 23'd0} :
                        exact_zero ? {zero_sign, 31'd0} :
                        overflow   ? {sign, 8'hFF, 23'd0} :
                        underflow  ? {sign, 31'd0} :
                        {sign, result_exponent, fraction};

    // Saturate from the flags rather than from the packed result
    wire to_zero = is_nan | (~is_inf & (exact_zero | underflow)) | sign;
    wire to_one  = is_inf | overflow | unit;

    assign result = ~saturate ? plain :
                    to_zero   ? 32'h00000000 :
                    to_one    ? 32'h3F800000 :
                    plain;

endmodule
