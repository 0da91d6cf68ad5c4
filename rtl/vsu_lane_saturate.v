// ==============================================================================
// vsu_lane_saturate.v: optional clamp of a result to [0, 1]
// ==============================================================================

module vsu_lane_saturate (
    input  wire        enable,
    input  wire [31:0] value,
    output wire [31:0] result
);

    wire is_nan      = &value[30:23] & |value[22:0];
    wire not_above   = value[31] | ~|value[30:23];
    wire one_or_more = value[30:23] >= 8'd127;

    assign result = ~enable              ? value :
                    (is_nan | not_above) ? 32'h00000000 :
                    one_or_more          ? 32'h3F800000 :
                    value;

endmodule
