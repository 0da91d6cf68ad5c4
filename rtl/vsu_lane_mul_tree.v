// ==============================================================================
// vsu_lane_mul_tree.v: 24x24 partial products reduced to carry-save
// ==============================================================================

module vsu_lane_mul_tree (
    input  wire [23:0] multiplicand,
    input  wire [23:0] multiplier,
    output wire [47:0] sum,
    output wire [47:8] carry
);

    // Rows per level
    wire [48*24-1:0] level0;
    wire [48*16-1:0] level1;
    wire [48*11-1:0] level2;
    wire [48*8-1:0]  level3;
    wire [48*6-1:0]  level4;
    wire [48*4-1:0]  level5;
    wire [48*3-1:0]  level6;
    wire [48*2-1:0]  level7;

    genvar row;

    // Partial products
    generate
        for (row = 0; row < 24; row = row + 1) begin : g_partial
            wire [47:0] product_row = {24'd0, multiplicand & {24{multiplier[row]}}};
            assign level0[48*row +: 48] = product_row << row;
        end
    endgenerate

    // Carry-save levels
    vsu_lane_csa_level #(.ROWS(24)) u_level1 (.rows_in(level0), .rows_out(level1));
    vsu_lane_csa_level #(.ROWS(16)) u_level2 (.rows_in(level1), .rows_out(level2));
    vsu_lane_csa_level #(.ROWS(11)) u_level3 (.rows_in(level2), .rows_out(level3));
    vsu_lane_csa_level #(.ROWS(8))  u_level4 (.rows_in(level3), .rows_out(level4));
    vsu_lane_csa_level #(.ROWS(6))  u_level5 (.rows_in(level4), .rows_out(level5));
    vsu_lane_csa_level #(.ROWS(4))  u_level6 (.rows_in(level5), .rows_out(level6));
    vsu_lane_csa_level #(.ROWS(3))  u_level7 (.rows_in(level6), .rows_out(level7));

    // The low eight bits of the carry row are zero by construction
    wire [7:0] unused_carry = level7[55:48];

    assign sum   = level7[47:0];
    assign carry = level7[95:56];

endmodule
