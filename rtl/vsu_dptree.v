// ==============================================================================
// vsu_dptree.v: DP3 and DP4 sum of the lane products
// ==============================================================================

module vsu_dptree (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        in_valid,
    input  wire        in_dp4,
    input  wire        in_sat,
    input  wire [31:0] in_prod0,
    input  wire [31:0] in_prod1,
    input  wire [31:0] in_prod2,
    input  wire [31:0] in_prod3,
    output wire [31:0] out_result
);

    // ==========================================================================
    // Stage A: largest exponent, alignment, compression
    // ==========================================================================

    wire [31:0]  prod3_used = in_dp4 ? in_prod3 : 32'h0000_0000;
    wire [127:0] products   = {prod3_used, in_prod2, in_prod1, in_prod0};

    wire [3:0]   sign;
    wire [31:0]  exponent;
    wire [95:0]  significand;
    wire [3:0]   nan;
    wire [3:0]   infinite;

    genvar i;
    genvar j;

    // Term fields
    generate
        for (i = 0; i < 4; i = i + 1) begin : term
            wire [7:0]  field    = products[32*i+30:32*i+23];
            wire [22:0] fraction = products[32*i+22:32*i];
            wire        normal   = |field;

            assign sign[i]                   = products[32*i+31];
            assign exponent[8*i+7:8*i]       = field;
            assign significand[24*i+23:24*i] = {normal, normal ? fraction : 23'd0};
            assign nan[i]                    = (&field) & (|fraction);
            assign infinite[i]               = (&field) & ~(|fraction);
        end
    endgenerate

    // Pairwise exponent differences
    wire [8:0] difference [0:15];

    generate
        for (i = 0; i < 4; i = i + 1) begin : row
            for (j = 0; j < 4; j = j + 1) begin : column
                assign difference[4*i+j] = {1'b0, exponent[8*i+7:8*i]} - {1'b0, exponent[8*j+7:8*j]};
            end
        end
    endgenerate

    // Largest exponent, the lowest index winning a tie
    wire [3:0] largest;

    assign largest[0] = ~difference[1][8] & ~difference[2][8] & ~difference[3][8];
    assign largest[1] = difference[1][8] & ~difference[6][8] & ~difference[7][8];
    assign largest[2] = difference[2][8] & difference[6][8] & ~difference[11][8];
    assign largest[3] = difference[3][8] & difference[7][8] & difference[11][8];

    wire [7:0] largest_exponent = ({8{largest[0]}} & exponent[7:0])
                                | ({8{largest[1]}} & exponent[15:8])
                                | ({8{largest[2]}} & exponent[23:16])
                                | ({8{largest[3]}} & exponent[31:24]);

    // With three or four negative terms the sum is negated as a whole and its
    // sign restored in stage B. At most two terms then need the +1 of their
    // two's complement.
    wire flip = (sign[0] & sign[1] & sign[2])
              | (sign[0] & sign[1] & sign[3])
              | (sign[0] & sign[2] & sign[3])
              | (sign[1] & sign[2] & sign[3]);

    wire [3:0] negate = sign ^ {4{flip}};

    wire negate_any = |negate;
    wire negate_two = (negate[0] & (negate[1] | negate[2] | negate[3]))
                    | (negate[1] & (negate[2] | negate[3]))
                    | (negate[2] & negate[3]);

    // Alignment into the window, bits below it dropped. A negative term is
    // inverted before the shift and filled with ones from the top, which keeps
    // the inversion off the path from the exponent compare.
    wire [211:0] operand;

    generate
        for (i = 0; i < 4; i = i + 1) begin : align
            wire [7:0]   distance = ({8{largest[0]}} & difference[i][7:0])
                                  | ({8{largest[1]}} & difference[4+i][7:0])
                                  | ({8{largest[2]}} & difference[8+i][7:0])
                                  | ({8{largest[3]}} & difference[12+i][7:0]);
            wire [52:0]  window   = {3'b000, significand[24*i+23:24*i], 26'd0} ^ {53{negate[i]}};
            wire [52:0]  fill     = {53{negate[i]}} & ~({53{1'b1}} >> distance[5:0]);
            wire [52:0]  shifted  = (window >> distance[5:0]) | fill;
            wire         beyond   = |distance[7:6];

            assign operand[53*i+52:53*i] = beyond ? {53{negate[i]}} : shifted;
        end
    endgenerate

    // 4:2 compression. The two +1 corrections take the free carry-in of bit 0
    // and the free bit 0 of the carry word.
    wire [52:0] operand0 = operand[52:0];
    wire [52:0] operand1 = operand[105:53];
    wire [52:0] operand2 = operand[158:106];
    wire [52:0] operand3 = operand[211:159];

    wire [52:0] pair_odd  = operand0 ^ operand1;
    wire [52:0] three_odd = pair_odd ^ operand2;
    wire [52:0] four_odd  = three_odd ^ operand3;
    wire [51:0] carry_out = (pair_odd[51:0] & operand2[51:0]) | (~pair_odd[51:0] & operand0[51:0]);
    wire [52:0] carry_in  = {carry_out, negate_any};

    wire [52:0] compressed_sum   = four_odd ^ carry_in;
    wire [51:0] compressed_major = (four_odd[51:0] & carry_in[51:0]) | (~four_odd[51:0] & operand3[51:0]);
    wire [52:0] compressed_carry = {compressed_major, negate_two};

    // Special products
    wire positive_infinity = |(infinite & ~sign);
    wire negative_infinity = |(infinite & sign);
    wire special_nan       = (|nan) | (positive_infinity & negative_infinity);
    wire special_infinity  = positive_infinity | negative_infinity;

    // Stage A registers
    reg         valid_a;
    reg  [52:0] sum_a;
    reg  [52:0] carry_a;
    reg  [7:0]  exponent_a;
    reg         flip_a;
    reg         nan_a;
    reg         infinity_a;
    reg         infinity_sign_a;
    reg         sat_a;
    wire        clk_a;

    vsu_clock_gate u_gate_a (
        .clk       (clk),
        .enable    (in_valid),
        .scan_en   (scan_en),
        .gated_clk (clk_a)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_a <= 1'b0;
        end else begin
            valid_a <= in_valid;
        end
    end

    always @(posedge clk_a) begin
        sum_a           <= compressed_sum;
        carry_a         <= compressed_carry;
        exponent_a      <= largest_exponent;
        flip_a          <= flip;
        nan_a           <= special_nan;
        infinity_a      <= special_infinity;
        infinity_sign_a <= negative_infinity;
        sat_a           <= in_sat;
    end

    // ==========================================================================
    // Stage B: addition, normalization, rounding
    // ==========================================================================

    // Sum and its negation side by side, -S = ~X + ~Y + 2
    wire [52:0] total = sum_a + carry_a;

    wire [51:0] negated_sum   = sum_a[51:0] ^ carry_a[51:0] ^ 52'd2;
    wire [51:0] negated_carry = {~sum_a[50:2] & ~carry_a[50:2], ~sum_a[1] | ~carry_a[1], ~sum_a[0] & ~carry_a[0], 1'b0};
    wire [51:0] negated       = negated_sum + negated_carry;

    wire        total_negative = total[52];
    wire [50:0] magnitude      = total_negative ? negated[50:0] : total[50:0];

    // Leading zeros of both, chosen by the sign afterwards
    wire [5:0] positive_leading;
    wire [5:0] negative_leading;
    wire       positive_zero;
    wire       negative_zero;

    vsu_dptree_zeros u_positive_zeros (
        .value ({total[51:0], 12'd0}),
        .count (positive_leading),
        .zero  (positive_zero)
    );

    vsu_dptree_zeros u_negative_zeros (
        .value ({negated, 12'd0}),
        .count (negative_leading),
        .zero  (negative_zero)
    );

    wire [5:0] leading    = total_negative ? negative_leading : positive_leading;
    wire       total_zero = total_negative ? negative_zero : positive_zero;

    // Normalization, the hidden bit dropped because it is always 1
    wire [50:0] normalized = magnitude << leading;

    // Rounding to nearest even
    wire        guard       = normalized[27];
    wire        sticky      = |normalized[26:0];
    wire        round_up    = guard & (sticky | normalized[28]);
    wire        round_carry = round_up & (&normalized[50:28]);
    wire [22:0] fraction    = normalized[50:28] + {22'd0, round_up};

    // Biased exponent E + 2 - leading, and one more on a rounding carry
    wire [9:0] exponent_plain = {2'b00, exponent_a} + 10'd2 - {4'b0000, leading};
    wire [7:0] exponent_next  = exponent_plain[7:0] + 8'd1;

    wire underflow_plain = exponent_plain[9] | (exponent_plain == 10'd0);
    wire underflow_next  = exponent_plain[9];
    wire overflow_plain  = ~exponent_plain[9] & (exponent_plain[8:0] >= 9'd255);
    wire overflow_next   = ~exponent_plain[9] & (exponent_plain[8:0] >= 9'd254);
    wire unit_plain      = ~exponent_plain[9] & (exponent_plain[8:0] >= 9'd127);
    wire unit_next       = ~exponent_plain[9] & (exponent_plain[8:0] >= 9'd126);

    wire       underflow      = round_carry ? underflow_next : underflow_plain;
    wire       overflow       = round_carry ? overflow_next : overflow_plain;
    wire       at_least_one   = round_carry ? unit_next : unit_plain;
    wire [7:0] exponent_final = round_carry ? exponent_next : exponent_plain[7:0];
    wire       result_sign    = total_negative ^ flip_a;

    // Result selection
    reg [31:0] result;

    always @(*) begin
        if (nan_a) begin
            result = 32'h7FC0_0000;
        end else if (infinity_a) begin
            result = {infinity_sign_a, 8'hFF, 23'd0};
        end else if (total_zero) begin
            result = 32'h0000_0000;
        end else if (underflow) begin
            result = {result_sign, 31'd0};
        end else if (overflow) begin
            result = {result_sign, 8'hFF, 23'd0};
        end else begin
            result = {result_sign, exponent_final, fraction};
        end
    end

    // Saturation beside the selection
    wire saturated_zero = nan_a | (infinity_a ? infinity_sign_a : (total_zero | underflow | result_sign));
    wire saturated_one  = infinity_a | overflow | at_least_one;

    reg [31:0] saturated;

    always @(*) begin
        if (saturated_zero) begin
            saturated = 32'h0000_0000;
        end else if (saturated_one) begin
            saturated = 32'h3F80_0000;
        end else begin
            saturated = {1'b0, exponent_final, fraction};
        end
    end

    // Stage B register
    reg  [31:0] result_b;
    wire        clk_b;

    vsu_clock_gate u_gate_b (
        .clk       (clk),
        .enable    (valid_a),
        .scan_en   (scan_en),
        .gated_clk (clk_b)
    );

    always @(posedge clk_b) begin
        result_b <= sat_a ? saturated : result;
    end

    assign out_result = result_b;

endmodule
