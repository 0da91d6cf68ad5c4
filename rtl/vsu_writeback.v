// ==============================================================================
// vsu_writeback.v: result select, register write and output push
// ==============================================================================

module vsu_writeback (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         choice_cycle,

    // Slot record, edge 0 to edge 2
    input  wire         issue_valid,
    input  wire         issue_instr,
    input  wire         issue_load,
    input  wire         issue_cacc,
    input  wire         issue_write,
    input  wire [2:0]   issue_thread,
    input  wire [7:0]   issue_index,
    input  wire [1:0]   issue_component,
    input  wire [3:0]   issue_vector,
    input  wire [2:0]   issue_scalar,
    input  wire [3:0]   issue_wmask,
    input  wire         issue_sat,
    input  wire [4:0]   issue_dst,

    // DP tree control, edge 5
    output reg          dp_valid,
    output reg          dp_four,
    output reg          dp_sat,

    // Results, edge 7
    input  wire [127:0] lane_res,
    input  wire [3:0]   lane_wmask,
    input  wire [31:0]  dp_result,
    input  wire [31:0]  scalar_result,

    // Register memory port 0
    input  wire         read_c_enable,
    input  wire [8:0]   read_c_addr,
    output wire [3:0]   rf_p0_enable,
    output wire         rf_p0_write,
    output wire [8:0]   rf_p0_addr,
    output wire [127:0] rf_p0_wdata,

    // Output buffer
    output wire         push,
    output wire [127:0] push_vec,
    output wire [3:0]   push_mask,
    output wire [3:0]   push_slot,
    output wire [3:0]   push_thread,

    // AHB constant access
    output reg          cacc_done,
    output wire [31:0]  cacc_rdata,

    // To the sequencer
    output wire         const_write,
    output wire [7:0]   const_index,
    output wire         busy
);

    localparam [3:0] V_DP3 = 4'd5;
    localparam [3:0] V_DP4 = 4'd6;

    // ==========================================================================
    // Slot records, edges 2, 4 and 6
    // ==========================================================================

    localparam RECORD = 32;

    wire has_vector = issue_instr && issue_vector != 4'd0;
    wire has_scalar = issue_instr && issue_scalar != 3'd0;
    wire dot        = issue_instr && (issue_vector == V_DP3 || issue_vector == V_DP4);
    wire dot_four   = issue_vector == V_DP4;

    // Fields: valid 31, instr 30, load 29, cacc 28, write 27, vector 26,
    // scalar 25, dot 24, dot_four 23, sat 22, wmask 21:18, dst 17:13,
    // thread 12:10, index 9:2, component 1:0
    wire [RECORD-1:0] record_0 = {
        issue_valid,
        issue_instr,
        issue_load,
        issue_cacc,
        issue_write,
        has_vector,
        has_scalar,
        dot,
        dot_four,
        issue_sat,
        issue_wmask,
        issue_dst,
        issue_thread,
        issue_index,
        issue_component
    };

    reg [RECORD-1:0] record_2;
    reg [RECORD-1:0] record_4;
    reg [RECORD-3:0] record_6;

    wire record_clock;

    vsu_clock_gate u_record_gate (
        .clk       (clk),
        .enable    (choice_cycle),
        .scan_en   (scan_en),
        .gated_clk (record_clock)
    );

    // The DP tree fields leave the record after edge 5
    always @(posedge record_clock or negedge rst_n) begin
        if (!rst_n) begin
            record_2 <= {RECORD{1'b0}};
            record_4 <= {RECORD{1'b0}};
            record_6 <= {(RECORD-2){1'b0}};
        end else begin
            record_2 <= record_0;
            record_4 <= record_2;
            record_6 <= {record_4[31:24], record_4[21:0]};
        end
    end

    assign busy = record_2[31] || record_4[31] || record_6[29];

    // ==========================================================================
    // DP tree control, edge 5
    // ==========================================================================

    wire dot_start = !choice_cycle && record_4[31] && record_4[24];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dp_valid <= 1'b0;
            dp_four  <= 1'b0;
            dp_sat   <= 1'b0;
        end else begin
            dp_valid <= dot_start;
            if (dot_start) begin
                dp_four <= record_4[23];
                dp_sat  <= record_4[22];
            end
        end
    end

    // ==========================================================================
    // Write-back, edge 8
    // ==========================================================================

    wire       wb_valid     = record_6[29];
    wire       wb_instr     = record_6[28];
    wire       wb_load      = record_6[27];
    wire       wb_cacc      = record_6[26];
    wire       wb_write     = record_6[25];
    wire       wb_vector    = record_6[24];
    wire       wb_scalar    = record_6[23];
    wire       wb_dot       = record_6[22];
    wire [3:0] wb_wmask     = record_6[21:18];
    wire [4:0] wb_dst       = record_6[17:13];
    wire [2:0] wb_thread    = record_6[12:10];
    wire [7:0] wb_index     = record_6[9:2];
    wire [1:0] wb_component = record_6[1:0];

    // Components taken from the lanes and from the scalar slot
    wire       lane_slot    = wb_valid && (wb_load || (wb_cacc && wb_write) || wb_vector);
    wire [3:0] scalar_lanes = (wb_valid && wb_scalar) ? ~wb_wmask : 4'b0000;
    wire [3:0] written      = (lane_wmask & {4{lane_slot}}) | scalar_lanes;
    wire       to_register  = wb_load || (wb_cacc && wb_write) || (wb_instr && wb_dst[4]);

    wire [127:0] result;

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : g_component
            assign result[32*k +: 32] = scalar_lanes[k] ? scalar_result :
                                        wb_dot          ? dp_result :
                                                          lane_res[32*k +: 32];
            assign push_vec[32*k +: 32] = written[k] ? result[32*k +: 32] : 32'd0;
        end
    endgenerate

    wire [8:0] write_addr = wb_cacc ? {1'b0, wb_index} :
                            wb_load ? {1'b1, wb_thread, 1'b0, wb_index[3:0]} :
                                      {1'b1, wb_thread, wb_dst};

    assign rf_p0_enable = choice_cycle ? (written & {4{to_register}}) : {4{read_c_enable}};
    assign rf_p0_write  = choice_cycle;
    assign rf_p0_addr   = choice_cycle ? write_addr : read_c_addr;
    assign rf_p0_wdata  = result;

    assign push        = choice_cycle && wb_valid && wb_instr && !wb_dst[4];
    assign push_mask   = written;
    assign push_slot   = wb_dst[3:0];
    assign push_thread = {1'b0, wb_thread};

    // ==========================================================================
    // AHB constant access
    // ==========================================================================

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cacc_done <= 1'b0;
        end else begin
            cacc_done <= !choice_cycle && wb_valid && wb_cacc;
        end
    end

    assign cacc_rdata  = lane_res[32*wb_component +: 32];
    assign const_write = wb_valid && wb_cacc && wb_write;
    assign const_index = wb_index;

endmodule
