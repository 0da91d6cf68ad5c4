// ==============================================================================
// vsu_lane_operand.v: component select and source modifiers
// ==============================================================================

module vsu_lane_operand (
    input  wire [127:0] vector,
    input  wire [1:0]   select,
    input  wire         negate,
    input  wire         absolute,
    output reg  [31:0]  raw,
    output wire [31:0]  value
);

    // Component select
    always @(*) begin
        case (select)
            2'd0:    raw = vector[31:0];
            2'd1:    raw = vector[63:32];
            2'd2:    raw = vector[95:64];
            default: raw = vector[127:96];
        endcase
    end

    // Zero exponents are found on all four components, beside the select
    wire [3:0] zero_each     = {~|vector[126:119], ~|vector[94:87], ~|vector[62:55], ~|vector[30:23]};
    wire       exponent_zero = zero_each[select];

    // Flush, absolute value, negation
    wire        sign     = (raw[31] & ~absolute) ^ negate;
    wire [22:0] fraction = exponent_zero ? 23'd0 : raw[22:0];

    assign value = {sign, raw[30:23], fraction};

endmodule
