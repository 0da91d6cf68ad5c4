// ==============================================================================
// vsu_lane_compare.v: min, max, set-on-compare and floor
// ==============================================================================

module vsu_lane_compare (
    input  wire [31:0] a,
    input  wire [31:0] b,
    output wire        unordered,
    output wire        less,
    output wire [31:0] minimum,
    output wire [31:0] maximum,
    output wire [31:0] floor_a
);

    // Operand classes
    wire a_max  = &a[30:23];
    wire b_max  = &b[30:23];
    wire a_nan  = a_max & |a[22:0];
    wire b_nan  = b_max & |b[22:0];
    wire a_zero = ~|a[30:23];
    wire b_zero = ~|b[30:23];

    assign unordered = a_nan | b_nan;

    // Order keys, -0 below +0
    wire [31:0] a_key = a[31] ? {1'b0, ~a[30:0]} : {1'b1, a[30:0]};
    wire [31:0] b_key = b[31] ? {1'b0, ~b[30:0]} : {1'b1, b[30:0]};
    wire        key_less = a_key < b_key;

    assign minimum = unordered ? 32'h7FC00000 : (key_less ? a : b);
    assign maximum = unordered ? 32'h7FC00000 : (key_less ? b : a);

    // Numeric order, where the two zeros are equal
    assign less = key_less & ~(a_zero & b_zero);

    // Floor. drop is the count of fraction bits below the binary point less
    // one, taken modulo 32 so that no subtractor wider than five bits is needed.
    wire [7:0]  exponent  = a[30:23];
    wire        integral  = a_zero | a_max | (exponent >= 8'd150);
    wire        below_one = exponent < 8'd127;
    wire [4:0]  drop      = 5'd21 - exponent[4:0];
    wire [22:0] mask      = ~(23'h7FFFFE << drop);
    wire        inexact   = |(a[22:0] & mask);
    wire [30:0] truncated = {exponent, a[22:0] & ~mask};
    wire [30:0] unit      = {7'd0, 24'd2 << drop};
    wire [30:0] stepped   = truncated + ((a[31] & inexact) ? unit : 31'd0);

    assign floor_a = a_nan     ? 32'h7FC00000 :
                     integral  ? a :
                     below_one ? (a[31] ? 32'hBF800000 : 32'h00000000) :
                     {a[31], stepped};

endmodule
