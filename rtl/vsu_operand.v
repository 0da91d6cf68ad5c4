// ==============================================================================
// vsu_operand.v: operand read, capture and lane broadcast
// ==============================================================================

module vsu_operand (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         choice_cycle,

    // Injection for the slot in decode
    input  wire         inject_load,
    input  wire         inject_const,
    input  wire [31:0]  inject_data,
    input  wire [127:0] load_attr,

    // Source a read at edge 0
    input  wire         read_a_enable,
    input  wire [8:0]   read_a_addr,

    // Slot record, edge 0 to edge 2
    input  wire         issue_valid,
    input  wire         issue_instr,
    input  wire         issue_load,
    input  wire         issue_cacc,
    input  wire         issue_write,
    input  wire [2:0]   issue_thread,
    input  wire [1:0]   issue_component,
    input  wire [3:0]   issue_vector,
    input  wire [2:0]   issue_scalar,
    input  wire [3:0]   issue_wmask,
    input  wire         issue_sat,
    input  wire [9:0]   issue_a_mod,
    input  wire [4:0]   issue_b_reg,
    input  wire [9:0]   issue_b_mod,
    input  wire [3:0]   issue_c_reg,
    input  wire [9:0]   issue_c_mod,

    // Register memories
    output wire         rf_p1_enable,
    output wire [8:0]   rf_p1_addr,
    input  wire [127:0] rf_p1_rdata,
    output wire         read_c_enable,
    output wire [8:0]   read_c_addr,
    input  wire [127:0] rf_p0_rdata,

    // Lane broadcast
    output reg  [3:0]   op_valid,
    output reg  [3:0]   op_code,
    output reg  [127:0] op_a,
    output reg  [127:0] op_b,
    output reg  [127:0] op_c,
    output reg  [7:0]   op_sel_a,
    output reg  [7:0]   op_sel_b,
    output reg  [7:0]   op_sel_c,
    output reg  [2:0]   op_neg,
    output reg  [2:0]   op_abs,
    output reg          op_sat,
    output reg  [3:0]   op_wmask,

    // Scalar slot
    output reg          scalar_valid,
    output reg  [2:0]   scalar_op,
    output reg          scalar_sat,
    output reg  [31:0]  scalar_operand
);

    localparam [3:0] V_MOV = 4'd1;
    localparam [3:0] V_ADD = 4'd2;
    localparam [3:0] V_MUL = 4'd3;
    localparam [3:0] V_MAD = 4'd4;
    localparam [3:0] V_DP3 = 4'd5;
    localparam [3:0] V_DP4 = 4'd6;
    localparam [3:0] V_MIN = 4'd7;
    localparam [3:0] V_MAX = 4'd8;
    localparam [3:0] V_SLT = 4'd9;
    localparam [3:0] V_SGE = 4'd10;
    localparam [3:0] V_FLR = 4'd11;
    localparam [3:0] V_FRC = 4'd12;

    localparam [3:0] LANE_PASS = 4'd0;
    localparam [3:0] LANE_MOV  = 4'd1;
    localparam [3:0] LANE_ADD  = 4'd2;
    localparam [3:0] LANE_MUL  = 4'd3;
    localparam [3:0] LANE_MAD  = 4'd4;
    localparam [3:0] LANE_MIN  = 4'd5;
    localparam [3:0] LANE_MAX  = 4'd6;
    localparam [3:0] LANE_SLT  = 4'd7;
    localparam [3:0] LANE_SGE  = 4'd8;
    localparam [3:0] LANE_FLR  = 4'd9;
    localparam [3:0] LANE_FRC  = 4'd10;

    localparam [7:0] IDENTITY = 8'hE4;

    // ==========================================================================
    // Slot fields
    // ==========================================================================

    // Source modifiers are {swizzle, negate, absolute value}
    wire [3:0] wmask = issue_wmask;
    wire       sat   = issue_sat;
    wire [7:0] a_swz = issue_a_mod[9:2];
    wire       a_neg = issue_a_mod[1];
    wire       a_abs = issue_a_mod[0];
    wire [7:0] b_swz = issue_b_mod[9:2];
    wire       b_neg = issue_b_mod[1];
    wire       b_abs = issue_b_mod[0];
    wire [7:0] c_swz = issue_c_mod[9:2];
    wire       c_neg = issue_c_mod[1];
    wire       c_abs = issue_c_mod[0];

    wire pass_through = issue_load || issue_cacc;
    wire inject       = issue_load || (issue_cacc && issue_write);
    wire has_vector   = issue_instr && issue_vector != 4'd0;
    wire has_scalar   = issue_instr && issue_scalar != 3'd0;
    wire dot          = issue_vector == V_DP3 || issue_vector == V_DP4;
    wire needs_b      = has_vector && issue_vector >= V_ADD && issue_vector <= V_SGE;
    wire needs_c      = has_vector && issue_vector == V_MAD;

    wire [3:0] component_lane = 4'b0001 << issue_component;

    reg  [3:0] lane_code;

    always @(*) begin
        case (issue_vector)
            V_MOV:   lane_code = LANE_MOV;
            V_ADD:   lane_code = LANE_ADD;
            V_MUL:   lane_code = LANE_MUL;
            V_MAD:   lane_code = LANE_MAD;
            V_DP3:   lane_code = LANE_MUL;
            V_DP4:   lane_code = LANE_MUL;
            V_MIN:   lane_code = LANE_MIN;
            V_MAX:   lane_code = LANE_MAX;
            V_SLT:   lane_code = LANE_SLT;
            V_SGE:   lane_code = LANE_SGE;
            V_FLR:   lane_code = LANE_FLR;
            V_FRC:   lane_code = LANE_FRC;
            default: lane_code = LANE_PASS;
        endcase
    end

    // Lanes that take the operation. A dot product needs every product,
    // whatever its write mask.
    wire [3:0] lane_enable = issue_load ? 4'b1111 :
                             issue_cacc ? component_lane :
                             has_vector ? (dot ? 4'b1111 : wmask) :
                                          4'b0000;

    wire [3:0] lane_wmask  = issue_load ? 4'b1111 :
                             issue_cacc ? component_lane :
                             has_vector ? wmask :
                                          4'b0000;

    // ==========================================================================
    // Register memory ports
    // ==========================================================================

    // Port 1 reads src a at even edges and src b at odd edges. Port 0 reads
    // src c at odd edges and is written at even edges by the write-back.
    assign rf_p1_enable  = choice_cycle ? read_a_enable : needs_b;
    assign rf_p1_addr    = choice_cycle ? read_a_addr : {1'b1, issue_thread, issue_b_reg};
    assign read_c_enable = !choice_cycle && needs_c;
    assign read_c_addr   = {1'b1, issue_thread, 1'b1, issue_c_reg};

    // ==========================================================================
    // Injection, edge -1
    // ==========================================================================

    wire        inject_clock;
    reg [127:0] injected;

    vsu_clock_gate u_inject_gate (
        .clk       (clk),
        .enable    (!choice_cycle && (inject_load || inject_const)),
        .scan_en   (scan_en),
        .gated_clk (inject_clock)
    );

    always @(posedge inject_clock) begin
        injected <= inject_load ? load_attr : {4{inject_data}};
    end

    // ==========================================================================
    // Source a capture, edge 1
    // ==========================================================================

    // Half-cycle path from the macro: one multiplexer, selected by a flop
    wire        capture_clock;
    reg [127:0] source_a;

    vsu_clock_gate u_capture_gate (
        .clk       (clk),
        .enable    (!choice_cycle && issue_valid),
        .scan_en   (scan_en),
        .gated_clk (capture_clock)
    );

    always @(posedge capture_clock) begin
        source_a <= inject ? injected : rf_p1_rdata;
    end

    // Scalar operand: component x of the modified src a
    wire [31:0] scalar_raw       = source_a[32*a_swz[1:0] +: 32];
    wire        scalar_flush     = scalar_raw[30:23] == 8'd0;
    wire [30:0] scalar_magnitude = scalar_flush ? 31'd0 : scalar_raw[30:0];
    wire        scalar_sign      = (scalar_raw[31] && !a_abs) ^ a_neg;

    // ==========================================================================
    // Broadcast, edge 2
    // ==========================================================================

    wire broadcast = choice_cycle && issue_valid;

    wire a_clock;
    wire b_clock;
    wire c_clock;
    wire scalar_clock;

    vsu_clock_gate u_a_gate (
        .clk       (clk),
        .enable    (broadcast && (pass_through || has_vector)),
        .scan_en   (scan_en),
        .gated_clk (a_clock)
    );

    vsu_clock_gate u_b_gate (
        .clk       (clk),
        .enable    (broadcast && needs_b),
        .scan_en   (scan_en),
        .gated_clk (b_clock)
    );

    vsu_clock_gate u_c_gate (
        .clk       (clk),
        .enable    (broadcast && needs_c),
        .scan_en   (scan_en),
        .gated_clk (c_clock)
    );

    vsu_clock_gate u_scalar_gate (
        .clk       (clk),
        .enable    (broadcast && has_scalar),
        .scan_en   (scan_en),
        .gated_clk (scalar_clock)
    );

    always @(posedge a_clock) begin
        op_a <= source_a;
    end

    // Half-cycle paths: the macro data goes straight into the register
    always @(posedge b_clock) begin
        op_b <= rf_p1_rdata;
    end

    always @(posedge c_clock) begin
        op_c <= rf_p0_rdata;
    end

    always @(posedge scalar_clock) begin
        scalar_operand <= {scalar_sign, scalar_magnitude};
    end

    // The valid bits last one cycle, so each lane and the scalar slot take
    // the operation once.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            op_valid     <= 4'b0000;
            scalar_valid <= 1'b0;
        end else begin
            op_valid     <= broadcast ? lane_enable : 4'b0000;
            scalar_valid <= broadcast && has_scalar;
        end
    end

    wire control_clock;

    vsu_clock_gate u_control_gate (
        .clk       (clk),
        .enable    (broadcast),
        .scan_en   (scan_en),
        .gated_clk (control_clock)
    );

    always @(posedge control_clock or negedge rst_n) begin
        if (!rst_n) begin
            op_code    <= LANE_PASS;
            op_sel_a   <= IDENTITY;
            op_sel_b   <= IDENTITY;
            op_sel_c   <= IDENTITY;
            op_neg     <= 3'b000;
            op_abs     <= 3'b000;
            op_sat     <= 1'b0;
            op_wmask   <= 4'b0000;
            scalar_op  <= 3'd0;
            scalar_sat <= 1'b0;
        end else begin
            op_code    <= issue_instr ? lane_code : LANE_PASS;
            op_sel_a   <= pass_through ? IDENTITY : a_swz;
            op_sel_b   <= pass_through ? IDENTITY : b_swz;
            op_sel_c   <= pass_through ? IDENTITY : c_swz;
            op_neg     <= pass_through ? 3'b000 : {c_neg, b_neg, a_neg};
            op_abs     <= pass_through ? 3'b000 : {c_abs, b_abs, a_abs};
            op_sat     <= issue_instr && sat;
            op_wmask   <= lane_wmask;
            scalar_op  <= issue_scalar;
            scalar_sat <= sat;
        end
    end

endmodule
