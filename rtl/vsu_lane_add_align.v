// ==============================================================================
// vsu_lane_add_align.v: adder operand order, alignment and addition
// ==============================================================================

module vsu_lane_add_align (
    input  wire [31:0] x,
    input  wire [31:0] y,
    output wire [27:0] sum,
    output wire        sticky,
    output wire [7:0]  exponent,
    output wire        sign,
    output wire        zero_sign,
    output wire        is_nan,
    output wire        is_inf
);

    // Operand classes
    wire x_max = &x[30:23];
    wire y_max = &y[30:23];
    wire x_inf = x_max & ~|x[22:0];
    wire y_inf = y_max & ~|y[22:0];
    wire x_nan = x_max & |x[22:0];
    wire y_nan = y_max & |y[22:0];

    wire subtract = x[31] ^ y[31];

    assign is_nan    = x_nan | y_nan | (x_inf & y_inf & subtract);
    assign is_inf    = (x_inf | y_inf) & ~is_nan;
    assign zero_sign = x[31] & y[31];

    // The exponents alone steer the shifter. The full magnitude order only
    // picks the operands when the exponents are equal and nothing is shifted,
    // so that a difference is never negative.
    wire [8:0]  x_minus_y = {1'b0, x[30:23]} - {1'b0, y[30:23]};
    wire [7:0]  y_minus_x = y[30:23] - x[30:23];
    wire        x_below   = x_minus_y[8];
    wire        level     = x[30:23] == y[30:23];
    wire [7:0]  distance  = x_below ? y_minus_x : x_minus_y[7:0];
    wire        x_first   = x[30:0] >= y[30:0];

    assign sign     = x_first ? x[31] : y[31];
    assign exponent = x_below ? y[30:23] : x[30:23];

    // Significands with three bits below the last place
    wire [26:0] x_significand = {|x[30:23], x[22:0], 3'b000};
    wire [26:0] y_significand = {|y[30:23], y[22:0], 3'b000};
    wire [26:0] greater       = x_first ? x_significand : y_significand;
    wire [26:0] lower         = x_below ? x_significand : y_significand;

    // Alignment, with the bits shifted out kept as sticky
    wire        far     = |distance[7:5];
    wire [4:0]  shift   = distance[4:0];
    wire [26:0] shifted = far ? 27'd0 : (lower >> shift);
    wire [26:0] lost    = far ? {27{1'b1}} : ~({27{1'b1}} << shift);
    wire [26:0] aligned = (level & ~x_first) ? x_significand : shifted;

    assign sticky = |(lower & lost);

    // Sum. A difference with sticky bits set drops its carry-in, so the sum
    // is the floor of the exact result and the sticky bit stays separate.
    wire [27:0] addend = subtract ? {1'b1, ~aligned} : {1'b0, aligned};
    wire        carry  = subtract & ~sticky;

    assign sum = {1'b0, greater} + addend + {27'd0, carry};

endmodule
