// ==============================================================================
// vsu_lane.v: one FP32 component lane of the shader ALU
// ==============================================================================

module vsu_lane (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire         scan_in,
    output wire         scan_out,
    input  wire         op_valid,
    input  wire [3:0]   op_code,
    input  wire [127:0] op_a,
    input  wire [127:0] op_b,
    input  wire [127:0] op_c,
    input  wire [1:0]   op_sel_a,
    input  wire [1:0]   op_sel_b,
    input  wire [1:0]   op_sel_c,
    input  wire [2:0]   op_neg,
    input  wire [2:0]   op_abs,
    input  wire         op_sat,
    input  wire         op_wmask,
    output reg  [31:0]  prod,
    output reg  [31:0]  res,
    output reg          res_wmask
);

    // ==========================================================================
    // Operation codes
    // ==========================================================================

    localparam [3:0] OP_PASS = 4'd0;
    localparam [3:0] OP_MOV  = 4'd1;
    localparam [3:0] OP_ADD  = 4'd2;
    localparam [3:0] OP_MUL  = 4'd3;
    localparam [3:0] OP_MAD  = 4'd4;
    localparam [3:0] OP_MIN  = 4'd5;
    localparam [3:0] OP_MAX  = 4'd6;
    localparam [3:0] OP_SLT  = 4'd7;
    localparam [3:0] OP_SGE  = 4'd8;
    localparam [3:0] OP_FLR  = 4'd9;
    localparam [3:0] OP_FRC  = 4'd10;

    localparam [31:0] CANONICAL_NAN = 32'h7FC00000;
    localparam [31:0] ONE           = 32'h3F800000;

    // Scan chain is inserted and stitched after synthesis
    assign scan_out = 1'b0;

    wire unused_scan = scan_in ^ test_mode;

    // ==========================================================================
    // Valid and write-mask pipeline
    // ==========================================================================

    reg valid3;
    reg valid4;
    reg write3;
    reg write4;
    reg write5;
    reg write6;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid3    <= 1'b0;
            valid4    <= 1'b0;
            write3    <= 1'b0;
            write4    <= 1'b0;
            write5    <= 1'b0;
            write6    <= 1'b0;
            res_wmask <= 1'b0;
        end else begin
            valid3    <= op_valid;
            valid4    <= valid3;
            write3    <= op_valid & op_wmask;
            write4    <= write3;
            write5    <= write4;
            write6    <= write5;
            res_wmask <= write6;
        end
    end

    // ==========================================================================
    // Stage clocks
    // ==========================================================================

    wire clk_product3;
    wire clk_result3;
    wire clk_product4;
    wire clk_result4;
    wire clk_product5;
    wire clk_result5;
    wire clk_result6;
    wire clk_result7;

    vsu_clock_gate u_gate_product3 (.clk(clk), .enable(op_valid),            .scan_en(scan_en), .gated_clk(clk_product3));
    vsu_clock_gate u_gate_result3  (.clk(clk), .enable(op_valid & op_wmask), .scan_en(scan_en), .gated_clk(clk_result3));
    vsu_clock_gate u_gate_product4 (.clk(clk), .enable(valid3),              .scan_en(scan_en), .gated_clk(clk_product4));
    vsu_clock_gate u_gate_result4  (.clk(clk), .enable(write3),              .scan_en(scan_en), .gated_clk(clk_result4));
    vsu_clock_gate u_gate_product5 (.clk(clk), .enable(valid4),              .scan_en(scan_en), .gated_clk(clk_product5));
    vsu_clock_gate u_gate_result5  (.clk(clk), .enable(write4),              .scan_en(scan_en), .gated_clk(clk_result5));
    vsu_clock_gate u_gate_result6  (.clk(clk), .enable(write5),              .scan_en(scan_en), .gated_clk(clk_result6));
    vsu_clock_gate u_gate_result7  (.clk(clk), .enable(write6),              .scan_en(scan_en), .gated_clk(clk_result7));

    // ==========================================================================
    // Edge 3: selected and modified sources
    // ==========================================================================

    wire [31:0] a_raw;
    wire [31:0] a_value;
    wire [31:0] b_value;
    wire [31:0] c_value;
    wire [31:0] unused_b_raw;
    wire [31:0] unused_c_raw;

    vsu_lane_operand u_operand_a (
        .vector   (op_a),
        .select   (op_sel_a),
        .negate   (op_neg[0]),
        .absolute (op_abs[0]),
        .raw      (a_raw),
        .value    (a_value)
    );

    vsu_lane_operand u_operand_b (
        .vector   (op_b),
        .select   (op_sel_b),
        .negate   (op_neg[1]),
        .absolute (op_abs[1]),
        .raw      (unused_b_raw),
        .value    (b_value)
    );

    vsu_lane_operand u_operand_c (
        .vector   (op_c),
        .select   (op_sel_c),
        .negate   (op_neg[2]),
        .absolute (op_abs[2]),
        .raw      (unused_c_raw),
        .value    (c_value)
    );

    reg [31:0] a3;
    reg [31:0] b3;
    reg        a3_hidden;
    reg        b3_hidden;
    reg [31:0] c3;
    reg [3:0]  code3;
    reg        sat3;

    always @(posedge clk_product3) begin
        a3        <= a_value;
        b3        <= b_value;
        a3_hidden <= |a_value[30:23];
        b3_hidden <= |b_value[30:23];
    end

    // PASS has no use for c, so its register carries the unmodified a
    always @(posedge clk_result3) begin
        c3    <= (op_code == OP_PASS) ? a_raw : c_value;
        code3 <= op_code;
        sat3  <= op_sat;
    end

    // ==========================================================================
    // Edge 4: product in carry-save form
    // ==========================================================================

    wire [47:0] tree_sum;
    wire [47:8] tree_carry;

    vsu_lane_mul_tree u_mul_tree (
        .multiplicand ({a3_hidden, a3[22:0]}),
        .multiplier   ({b3_hidden, b3[22:0]}),
        .sum          (tree_sum),
        .carry        (tree_carry)
    );

    wire a3_max   = &a3[30:23];
    wire b3_max   = &b3[30:23];
    wire a3_nan   = a3_max & |a3[22:0];
    wire b3_nan   = b3_max & |b3[22:0];
    wire a3_inf   = a3_max & ~|a3[22:0];
    wire b3_inf   = b3_max & ~|b3[22:0];
    wire any_inf  = a3_inf | b3_inf;
    wire any_zero = ~a3_hidden | ~b3_hidden;

    reg [47:0] sum4;
    reg [47:8] carry4;
    reg [9:0]  exponent4;
    reg        sign4;
    reg        nan4;
    reg        inf4;
    reg        zero4;

    always @(posedge clk_product4) begin
        sum4      <= tree_sum;
        carry4    <= tree_carry;
        exponent4 <= {2'b00, a3[30:23]} + {2'b00, b3[30:23]} - 10'd127;
        sign4     <= a3[31] ^ b3[31];
        nan4      <= a3_nan | b3_nan | (any_inf & any_zero);
        inf4      <= any_inf;
        zero4     <= any_zero;
    end

    reg [31:0] a4;
    reg [31:0] b4;
    reg [31:0] c4;
    reg [3:0]  code4;
    reg        sat4;

    always @(posedge clk_result4) begin
        a4    <= a3;
        b4    <= b3;
        c4    <= c3;
        code4 <= code3;
        sat4  <= sat3;
    end

    // ==========================================================================
    // Edge 5: rounded product, compare and floor
    // ==========================================================================

    wire [31:0] product;

    vsu_lane_mul_round u_mul_round (
        .sum      (sum4),
        .carry    ({carry4, 8'd0}),
        .exponent (exponent4),
        .sign     (sign4),
        .is_nan   (nan4),
        .is_inf   (inf4),
        .is_zero  (zero4),
        .product  (product)
    );

    always @(posedge clk_product5) begin
        prod <= product;
    end

    wire        unordered;
    wire        less;
    wire [31:0] minimum;
    wire [31:0] maximum;
    wire [31:0] floor_a;

    vsu_lane_compare u_compare (
        .a         (a4),
        .b         (b4),
        .unordered (unordered),
        .less      (less),
        .minimum   (minimum),
        .maximum   (maximum),
        .floor_a   (floor_a)
    );

    wire a4_nan = &a4[30:23] & |a4[22:0];

    reg [31:0] other;

    always @(*) begin
        case (code4)
            OP_PASS: other = c4;
            OP_MOV:  other = a4_nan ? CANONICAL_NAN : a4;
            OP_MIN:  other = minimum;
            OP_MAX:  other = maximum;
            OP_SLT:  other = (~unordered & less) ? ONE : 32'd0;
            OP_SGE:  other = (~unordered & ~less) ? ONE : 32'd0;
            OP_FLR:  other = floor_a;
            default: other = 32'd0;
        endcase
    end

    reg [31:0] x5;
    reg [31:0] y5;
    reg [31:0] other5;
    reg        pass5;
    reg        mul5;
    reg        mad5;
    reg        adder5;
    reg        sat5;

    always @(posedge clk_result5) begin
        x5     <= a4;
        y5     <= (code4 == OP_FRC) ? {~floor_a[31], floor_a[30:0]} :
                  (code4 == OP_MAD) ? c4 : b4;
        other5 <= other;
        pass5  <= code4 == OP_PASS;
        mul5   <= code4 == OP_MUL;
        mad5   <= code4 == OP_MAD;
        adder5 <= (code4 == OP_ADD) | (code4 == OP_MAD) | (code4 == OP_FRC);
        sat5   <= sat4;
    end

    // ==========================================================================
    // Edge 6: addend aligned and added
    // ==========================================================================

    wire [27:0] aligned_sum;
    wire        aligned_sticky;
    wire [7:0]  aligned_exponent;
    wire        aligned_sign;
    wire        aligned_zero_sign;
    wire        aligned_nan;
    wire        aligned_inf;

    vsu_lane_add_align u_add_align (
        .x         (mad5 ? prod : x5),
        .y         (y5),
        .sum       (aligned_sum),
        .sticky    (aligned_sticky),
        .exponent  (aligned_exponent),
        .sign      (aligned_sign),
        .zero_sign (aligned_zero_sign),
        .is_nan    (aligned_nan),
        .is_inf    (aligned_inf)
    );

    wire [31:0] other_saturated;

    vsu_lane_saturate u_saturate_other (
        .enable (sat5 & ~pass5),
        .value  (mul5 ? prod : other5),
        .result (other_saturated)
    );

    reg [27:0] sum6;
    reg        sticky6;
    reg [7:0]  exponent6;
    reg        sign6;
    reg        zero_sign6;
    reg        nan6;
    reg        inf6;
    reg [31:0] other6;
    reg        adder6;
    reg        sat6;

    always @(posedge clk_result6) begin
        sum6       <= aligned_sum;
        sticky6    <= aligned_sticky;
        exponent6  <= aligned_exponent;
        sign6      <= aligned_sign;
        zero_sign6 <= aligned_zero_sign;
        nan6       <= aligned_nan;
        inf6       <= aligned_inf;
        other6     <= other_saturated;
        adder6     <= adder5;
        sat6       <= sat5;
    end

    // ==========================================================================
    // Edge 7: normalized, rounded and saturated result
    // ==========================================================================

    wire [31:0] sum_result;

    vsu_lane_add_norm u_add_norm (
        .sum       (sum6),
        .sticky    (sticky6),
        .exponent  (exponent6),
        .sign      (sign6),
        .zero_sign (zero_sign6),
        .is_nan    (nan6),
        .is_inf    (inf6),
        .saturate  (sat6),
        .result    (sum_result)
    );

    always @(posedge clk_result7) begin
        res <= adder6 ? sum_result : other6;
    end

endmodule
