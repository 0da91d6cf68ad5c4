// ==============================================================================
// vsu_scalar.v: RCP, RSQ, EX2 and LG2 scalar slot
// ==============================================================================

module vsu_scalar (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        in_valid,
    input  wire [2:0]  in_op,
    input  wire        in_sat,
    input  wire [31:0] in_operand,
    output wire [31:0] out_result
);

    localparam [2:0] OP_RCP = 3'd1;
    localparam [2:0] OP_RSQ = 3'd2;
    localparam [2:0] OP_EX2 = 3'd3;
    localparam [2:0] OP_LG2 = 3'd4;

    // ==========================================================================
    // Valid pipeline and clock gates
    // ==========================================================================

    reg  valid_1;
    reg  valid_2;
    reg  valid_3;
    reg  valid_4;
    wire clk_1;
    wire clk_2;
    wire clk_3;
    wire clk_4;
    wire clk_5;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_1 <= 1'b0;
            valid_2 <= 1'b0;
            valid_3 <= 1'b0;
            valid_4 <= 1'b0;
        end else begin
            valid_1 <= in_valid;
            valid_2 <= valid_1;
            valid_3 <= valid_2;
            valid_4 <= valid_3;
        end
    end

    vsu_clock_gate u_gate_1 (
        .clk       (clk),
        .enable    (in_valid),
        .scan_en   (scan_en),
        .gated_clk (clk_1)
    );

    vsu_clock_gate u_gate_2 (
        .clk       (clk),
        .enable    (valid_1),
        .scan_en   (scan_en),
        .gated_clk (clk_2)
    );

    vsu_clock_gate u_gate_3 (
        .clk       (clk),
        .enable    (valid_2),
        .scan_en   (scan_en),
        .gated_clk (clk_3)
    );

    vsu_clock_gate u_gate_4 (
        .clk       (clk),
        .enable    (valid_3),
        .scan_en   (scan_en),
        .gated_clk (clk_4)
    );

    vsu_clock_gate u_gate_5 (
        .clk       (clk),
        .enable    (valid_4),
        .scan_en   (scan_en),
        .gated_clk (clk_5)
    );

    // ==========================================================================
    // Stage 1: operand classes, EX2 fixed point, table index
    // ==========================================================================

    wire        operand_sign     = in_operand[31];
    wire [7:0]  operand_exponent = in_operand[30:23];
    wire [22:0] operand_fraction = in_operand[22:0];

    wire is_zero     = ~(|operand_exponent);
    wire is_top      = &operand_exponent;
    wire is_nan      = is_top & (|operand_fraction);
    wire is_infinity = is_top & ~(|operand_fraction);
    wire is_large    = operand_exponent >= 8'd134;
    wire is_tiny     = operand_exponent < 8'd102;

    // EX2 fixed point X = floor(s * 2^23), for exponents up to 133. A negative
    // s shifts M - 1 with ones filled in below and is then inverted, which
    // gives the floor without an incrementer after the shift.
    wire [23:0] significand      = {1'b1, operand_fraction};
    wire [23:0] significand_less = significand - 24'd1;
    wire [23:0] shift_source     = operand_sign ? significand_less : significand;
    wire [29:0] shift_field      = {shift_source, {6{operand_sign}}};
    wire [4:0]  shift_amount     = 5'd5 - operand_exponent[4:0];
    wire [29:0] shifted          = is_tiny ? 30'd0 : (shift_field >> shift_amount);
    wire [31:0] fixed            = {2'b00, shifted} ^ {32{operand_sign}};

    // RSQ exponent 126 - q, which is 190 - e / 2 rounded up for either parity
    wire [7:0] root_exponent = 8'd190 - ({1'b0, operand_exponent[7:1]} + {7'd0, operand_exponent[0]});

    // Index, step and exponent of each operation. A 17-bit step is doubled,
    // so that every product is shifted down by 18.
    reg [5:0]  index;
    reg [17:0] step;
    reg [9:0]  scale;
    reg        result_sign;

    always @(*) begin
        case (in_op)
            OP_RSQ: begin
                index       = {~operand_exponent[0], operand_fraction[22:18]};
                step        = operand_fraction[17:0];
                scale       = {2'b00, root_exponent};
                result_sign = 1'b0;
            end
            OP_EX2: begin
                index       = fixed[22:17];
                step        = {fixed[16:0], 1'b0};
                scale       = {fixed[31], fixed[31:23]} + 10'd127;
                result_sign = 1'b0;
            end
            OP_LG2: begin
                index       = operand_fraction[22:17];
                step        = {operand_fraction[16:0], 1'b0};
                scale       = {2'b00, operand_exponent} - 10'd127;
                result_sign = 1'b0;
            end
            default: begin
                index       = operand_fraction[22:17];
                step        = {operand_fraction[16:0], 1'b0};
                scale       = 10'd253 - {2'b00, operand_exponent};
                result_sign = operand_sign;
            end
        endcase
    end

    // Special operands. A special result is NaN, an infinity, 1.0 or a zero,
    // with the sign given.
    reg special;
    reg special_nan;
    reg special_infinity;
    reg special_one;
    reg special_sign;

    always @(*) begin
        case (in_op)
            OP_RCP: begin
                special          = is_zero | is_top;
                special_nan      = is_nan;
                special_infinity = is_zero;
                special_one      = 1'b0;
                special_sign     = operand_sign;
            end
            OP_RSQ: begin
                special          = is_zero | is_top | operand_sign;
                special_nan      = is_nan | (operand_sign & ~is_zero);
                special_infinity = is_zero;
                special_one      = 1'b0;
                special_sign     = operand_sign & is_zero;
            end
            OP_EX2: begin
                special          = is_zero | is_large;
                special_nan      = is_nan;
                special_infinity = is_large & ~operand_sign & ~is_nan;
                special_one      = is_zero;
                special_sign     = 1'b0;
            end
            OP_LG2: begin
                special          = is_zero | is_top | operand_sign;
                special_nan      = is_nan | (operand_sign & ~is_zero);
                special_infinity = is_zero | (is_infinity & ~operand_sign);
                special_one      = 1'b0;
                special_sign     = is_zero;
            end
            default: begin
                special          = 1'b1;
                special_nan      = 1'b0;
                special_infinity = 1'b0;
                special_one      = 1'b0;
                special_sign     = 1'b0;
            end
        endcase
    end

    // Stage 1 registers
    reg [1:0]  table_1;
    reg        logarithm_1;
    reg [5:0]  index_1;
    reg [17:0] step_1;
    reg [9:0]  scale_1;
    reg        sign_1;
    reg [4:0]  special_1;
    reg        sat_1;

    always @(posedge clk_1) begin
        table_1     <= in_op[1:0];
        logarithm_1 <= in_op == OP_LG2;
        index_1     <= index;
        step_1      <= step;
        scale_1     <= scale;
        sign_1      <= result_sign;
        special_1   <= {special, special_nan, special_infinity, special_one, special_sign};
        sat_1       <= in_sat;
    end

    // ==========================================================================
    // Stage 2: table read, difference and base term
    // ==========================================================================

    wire [23:0] rcp_entry;
    wire [23:0] rcp_next;
    wire [23:0] rsq_entry;
    wire [23:0] rsq_next;
    wire [23:0] ex2_entry;
    wire [23:0] ex2_next;
    wire [23:0] lg2_entry;
    wire [23:0] lg2_next;

    vsu_scalar_table_rcp u_table_rcp (
        .index      (index_1),
        .entry      (rcp_entry),
        .next_entry (rcp_next)
    );

    vsu_scalar_table_rsq u_table_rsq (
        .index      (index_1),
        .entry      (rsq_entry),
        .next_entry (rsq_next)
    );

    vsu_scalar_table_ex2 u_table_ex2 (
        .index      (index_1),
        .entry      (ex2_entry),
        .next_entry (ex2_next)
    );

    vsu_scalar_table_lg2 u_table_lg2 (
        .index      (index_1),
        .entry      (lg2_entry),
        .next_entry (lg2_next)
    );

    // Table choice, in_op[1:0] of RCP, RSQ, EX2 and LG2
    reg [23:0] entry;
    reg [23:0] next_entry;

    always @(*) begin
        case (table_1)
            2'd1: begin
                entry      = rcp_entry;
                next_entry = rcp_next;
            end
            2'd2: begin
                entry      = rsq_entry;
                next_entry = rsq_next;
            end
            2'd3: begin
                entry      = ex2_entry;
                next_entry = ex2_next;
            end
            default: begin
                entry      = lg2_entry;
                next_entry = lg2_next;
            end
        endcase
    end

    // Neighbouring entries differ by less than 2^18, so the low 19 bits hold
    // the difference exactly.
    wire [4:0]  difference_high_unused;
    wire [18:0] difference;

    assign {difference_high_unused, difference} = next_entry - entry;

    // Base term at weight 2^18: T[i] with its 2^23 offset restored, or for
    // LG2 the sum (e - 127) * 2^23 + T[i]. The constant 1 - 2^18 balances the
    // inverted sign bits of the product rows.
    wire [31:0] base_value = logarithm_1 ? {scale_1[8:0], entry[22:0]} : {7'd0, entry[23], ~entry[23], entry[22:0]};
    wire [31:0] base       = base_value + 32'hFFFC_0001;

    // Stage 2 registers
    reg [18:0] difference_2;
    reg [17:0] step_2;
    reg [31:0] base_2;
    reg        logarithm_2;
    reg [9:0]  scale_2;
    reg        sign_2;
    reg [4:0]  special_2;
    reg        sat_2;

    always @(posedge clk_2) begin
        difference_2 <= difference;
        step_2       <= step_1;
        base_2       <= base;
        logarithm_2  <= logarithm_1;
        scale_2      <= scale_1;
        sign_2       <= sign_1;
        special_2    <= special_1;
        sat_2        <= sat_1;
    end

    // ==========================================================================
    // Stage 3: interpolation product, carry-save
    // ==========================================================================

    wire [49:0] product_sum;
    wire [49:0] product_carry;

    vsu_scalar_product u_product (
        .difference (difference_2),
        .step       (step_2),
        .base       (base_2),
        .sum        (product_sum),
        .carry      (product_carry)
    );

    // Stage 3 registers
    reg [49:0] sum_3;
    reg [49:0] carry_3;
    reg        logarithm_3;
    reg [9:0]  scale_3;
    reg        sign_3;
    reg [4:0]  special_3;
    reg        sat_3;

    always @(posedge clk_3) begin
        sum_3       <= product_sum;
        carry_3     <= product_carry;
        logarithm_3 <= logarithm_2;
        scale_3     <= scale_2;
        sign_3      <= sign_2;
        special_3   <= special_2;
        sat_3       <= sat_2;
    end

    // ==========================================================================
    // Stage 4: interpolated value r, or V and its leading zeros for LG2
    // ==========================================================================

    wire [17:0] total_low_unused;
    wire [31:0] value;

    assign {value, total_low_unused} = sum_3 + carry_3;

    // |V| is below 2^30
    wire        value_negative  = value[31];
    wire [30:0] value_magnitude = value_negative ? (~value[30:0] + 31'd1) : value[30:0];

    wire [4:0] leading;
    wire       value_zero;

    vsu_scalar_zeros u_zeros (
        .value ({1'b0, value_magnitude}),
        .count (leading),
        .zero  (value_zero)
    );

    // Stage 4 registers
    reg [30:0] mantissa_4;
    reg [4:0]  leading_4;
    reg        zero_4;
    reg        logarithm_4;
    reg [9:0]  scale_4;
    reg        sign_4;
    reg [4:0]  special_4;
    reg        sat_4;

    always @(posedge clk_4) begin
        mantissa_4  <= logarithm_3 ? value_magnitude : {6'd0, value[24:0]};
        leading_4   <= leading;
        zero_4      <= value_zero;
        logarithm_4 <= logarithm_3;
        scale_4     <= scale_3;
        sign_4      <= logarithm_3 ? value_negative : sign_3;
        special_4   <= special_3;
        sat_4       <= sat_3;
    end

    // ==========================================================================
    // Stage 5: normalization, rounding, specials, saturation
    // ==========================================================================

    // LG2: V / 2^23 rounded to nearest even
    wire [30:0] normalized   = mantissa_4 << leading_4;
    wire        round_up     = normalized[7] & ((|normalized[6:0]) | normalized[8]);
    wire        round_carry  = round_up & (&normalized[30:8]);
    wire [22:0] log_fraction = normalized[30:8] + {22'd0, round_up};
    wire [7:0]  log_exponent = 8'd135 - {3'd0, leading_4} + {7'd0, round_carry};

    // RCP, RSQ and EX2: r in [2^23, 2^24], one more in the exponent at 2^24
    wire [9:0] table_exponent = scale_4 + {9'd0, mantissa_4[24]};
    wire       underflow      = table_exponent[9] | (table_exponent == 10'd0);
    wire       overflow       = ~table_exponent[9] & (table_exponent[8:0] >= 9'd255);

    wire special_4_any      = special_4[4];
    wire special_4_nan      = special_4[3];
    wire special_4_infinity = special_4[2];
    wire special_4_one      = special_4[1];
    wire special_4_sign     = special_4[0];

    reg [31:0] result;

    always @(*) begin
        if (special_4_any) begin
            if (special_4_nan) begin
                result = 32'h7FC0_0000;
            end else if (special_4_infinity) begin
                result = {special_4_sign, 8'hFF, 23'd0};
            end else if (special_4_one) begin
                result = 32'h3F80_0000;
            end else begin
                result = {special_4_sign, 31'd0};
            end
        end else if (logarithm_4) begin
            if (zero_4) begin
                result = 32'h0000_0000;
            end else begin
                result = {sign_4, log_exponent, log_fraction};
            end
        end else if (underflow) begin
            result = {sign_4, 31'd0};
        end else if (overflow) begin
            result = {sign_4, 8'hFF, 23'd0};
        end else begin
            result = {sign_4, table_exponent[7:0], mantissa_4[22:0]};
        end
    end

    // Saturation: NaN and every value at or below zero give +0
    wire        saturate_zero = (special_4_any & special_4_nan) | result[31];
    wire        saturate_one  = result[30:23] >= 8'd127;
    wire [31:0] saturated     = saturate_zero ? 32'h0000_0000 : (saturate_one ? 32'h3F80_0000 : result);

    // Stage 5 register
    reg [31:0] result_5;

    always @(posedge clk_5) begin
        result_5 <= sat_4 ? saturated : result;
    end

    assign out_result = result_5;

endmodule
