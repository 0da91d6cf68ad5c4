// ==============================================================================
// vsu_lane_csa_level.v: one level of 3:2 row compression
// ==============================================================================

module vsu_lane_csa_level #(
    parameter ROWS  = 24,
    parameter WIDTH = 48
) (
    input  wire [WIDTH*ROWS-1:0]                rows_in,
    output wire [WIDTH*(2*(ROWS/3)+ROWS%3)-1:0] rows_out
);

    localparam GROUPS = ROWS / 3;

    genvar group;
    genvar row;

    // Full adders on each group of three rows
    generate
        for (group = 0; group < GROUPS; group = group + 1) begin : g_compress
            wire [WIDTH-1:0] x = rows_in[WIDTH*(3*group)   +: WIDTH];
            wire [WIDTH-1:0] y = rows_in[WIDTH*(3*group+1) +: WIDTH];
            wire [WIDTH-1:0] z = rows_in[WIDTH*(3*group+2) +: WIDTH];
            wire [WIDTH-2:0] majority = (x[WIDTH-2:0] & y[WIDTH-2:0]) |
                                        (x[WIDTH-2:0] & z[WIDTH-2:0]) |
                                        (y[WIDTH-2:0] & z[WIDTH-2:0]);

            assign rows_out[WIDTH*(2*group)   +: WIDTH] = x ^ y ^ z;
            assign rows_out[WIDTH*(2*group+1) +: WIDTH] = {majority, 1'b0};
        end
    endgenerate

    // Rows left over pass to the next level
    generate
        for (row = 3 * GROUPS; row < ROWS; row = row + 1) begin : g_pass
            assign rows_out[WIDTH*(row-GROUPS) +: WIDTH] = rows_in[WIDTH*row +: WIDTH];
        end
    endgenerate

endmodule
