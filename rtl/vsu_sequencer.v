// ==============================================================================
// vsu_sequencer.v: thread table, issue choice, fetch and decode
// ==============================================================================

module vsu_sequencer #(
    parameter THREADS = 8
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    output wire        choice_cycle,

    // Input buffer head
    input  wire        head_valid,
    input  wire [3:0]  head_thread,
    input  wire [3:0]  head_index,
    input  wire        head_last,
    input  wire        buffer_empty,
    output wire        head_pop,

    // AHB constant access and control registers
    input  wire        cacc_request,
    input  wire        cacc_write,
    input  wire [7:0]  cacc_index,
    input  wire [1:0]  cacc_component,
    input  wire [31:0] cacc_wdata,
    output wire        cacc_grant,
    input  wire [7:0]  prog_start,
    input  wire [7:0]  prog_end,
    output reg         status_idle,
    output reg         bad_thread,

    // Instruction store, port 1
    output wire        fetch_enable,
    output wire [7:0]  fetch_addr,
    input  wire [31:0] fetch_data_lo,
    input  wire [31:0] fetch_data_hi,

    // Injection for the slot in decode
    output wire        inject_load,
    output wire        inject_const,
    output wire [31:0] inject_data,

    // Source a read at edge 0
    output wire        read_a_enable,
    output wire [8:0]  read_a_addr,

    // Slot record, edge 0 to edge 2
    output reg         issue_valid,
    output reg         issue_instr,
    output reg         issue_load,
    output reg         issue_cacc,
    output reg         issue_write,
    output reg  [2:0]  issue_thread,
    output reg  [7:0]  issue_index,
    output reg  [1:0]  issue_component,
    output reg  [3:0]  issue_vector,
    output reg  [2:0]  issue_scalar,
    output reg  [3:0]  issue_wmask,
    output reg         issue_sat,
    output reg  [4:0]  issue_dst,
    output reg  [9:0]  issue_a_mod,
    output reg  [4:0]  issue_b_reg,
    output reg  [9:0]  issue_b_mod,
    output reg  [3:0]  issue_c_reg,
    output reg  [9:0]  issue_c_mod,

    // Hazards
    input  wire        const_write,
    input  wire [7:0]  const_index,
    input  wire        output_pop,
    input  wire        pipeline_busy
);

    localparam [3:0]   OUTPUT_ENTRIES = 4'd8;
    localparam integer LAST         = THREADS - 1;
    localparam [3:0]   THREAD_COUNT = THREADS;
    localparam [2:0]   LAST_THREAD  = LAST[2:0];

    // ==========================================================================
    // Slot phase
    // ==========================================================================

    // The phase starts with the synchronized reset, so the first choice edge
    // is the first edge at which in_ready is sampled high.
    reg phase;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= 1'b0;
        end else begin
            phase <= !phase;
        end
    end

    assign choice_cycle = phase;

    // Registers that change only at choice edges, or only between them
    wire choice_clock;
    wire between_clock;

    vsu_clock_gate u_choice_gate (
        .clk       (clk),
        .enable    (choice_cycle),
        .scan_en   (scan_en),
        .gated_clk (choice_clock)
    );

    vsu_clock_gate u_between_gate (
        .clk       (clk),
        .enable    (!choice_cycle),
        .scan_en   (scan_en),
        .gated_clk (between_clock)
    );

    // ==========================================================================
    // Thread table
    // ==========================================================================

    wire [7:0]  eligible;
    wire [15:0] state_table;
    wire [63:0] pc_table;

    wire        take_load;
    wire        take_instr;
    wire        hold;
    reg         cand_valid;
    reg  [2:0]  cand_thread;
    reg  [7:0]  cand_pc;
    reg         slot_valid;
    reg         slot_instr;
    reg         slot_load;
    reg         slot_cacc;
    reg         slot_write;
    reg  [2:0]  slot_thread;
    reg  [7:0]  slot_index;
    reg  [1:0]  slot_component;
    reg  [31:0] slot_data;
    reg         slot_final;

    wire        slot_issue  = slot_instr && !hold;
    wire        slot_hold   = slot_instr && hold;
    wire        slot_retire = slot_issue && slot_final;

    genvar t;
    generate
        for (t = 0; t < 8; t = t + 1) begin : g_thread
            localparam [2:0] ID = t;
            if (t < THREADS) begin : g_used
                vsu_sequencer_thread u_thread (
                    .clk          (choice_clock),
                    .rst_n        (rst_n),
                    .load         (take_load && head_thread[2:0] == ID),
                    .load_last    (head_last),
                    .prog_start   (prog_start),
                    .choose       (take_instr && cand_thread == ID),
                    .hold         (slot_hold && slot_thread == ID),
                    .issue        (slot_issue && slot_thread == ID),
                    .retire       (slot_retire && slot_thread == ID),
                    .state        (state_table[2*t +: 2]),
                    .eligible     (eligible[t]),
                    .pc           (pc_table[8*t +: 8])
                );
            end else begin : g_absent
                assign state_table[2*t +: 2] = 2'd0;
                assign eligible[t]           = 1'b0;
                assign pc_table[8*t +: 8]    = 8'd0;
            end
        end
    endgenerate

    // ==========================================================================
    // Candidate instruction
    // ==========================================================================

    // The candidate is found in the cycle ending on the edge before a choice
    // edge and registered there, so the fetch address leaves a flop.
    reg  [2:0] turn;
    reg        found_ahead;
    reg  [2:0] pick_ahead;
    reg        found_any;
    reg  [2:0] pick_any;
    integer    i;

    always @(*) begin
        found_ahead = 1'b0;
        pick_ahead  = 3'd0;
        found_any   = 1'b0;
        pick_any    = 3'd0;
        for (i = 7; i >= 0; i = i - 1) begin
            if (eligible[i]) begin
                found_any = 1'b1;
                pick_any  = i[2:0];
                if (i[2:0] >= turn) begin
                    found_ahead = 1'b1;
                    pick_ahead  = i[2:0];
                end
            end
        end
    end

    wire [2:0] pick = found_ahead ? pick_ahead : pick_any;

    always @(posedge between_clock or negedge rst_n) begin
        if (!rst_n) begin
            cand_valid  <= 1'b0;
            cand_thread <= 3'd0;
            cand_pc     <= 8'd0;
        end else begin
            cand_valid  <= found_any;
            cand_thread <= pick;
            cand_pc     <= pc_table[8*pick +: 8];
        end
    end

    // ==========================================================================
    // Choice
    // ==========================================================================

    // A LOADED or RUNNING thread keeps its next vertex waiting at the head
    wire head_bad   = head_thread >= THREAD_COUNT;
    wire head_busy  = state_table[2*head_thread[2:0] + 1];
    wire load_ready = head_valid && !head_bad && !head_busy;

    assign take_load  = !cacc_request && load_ready;
    assign take_instr = !cacc_request && !load_ready && cand_valid;

    assign head_pop     = choice_cycle && (take_load || (head_valid && head_bad));
    assign cacc_grant   = choice_cycle && cacc_request;
    assign fetch_enable = choice_cycle && take_instr;
    assign fetch_addr   = cand_pc;

    always @(posedge choice_clock or negedge rst_n) begin
        if (!rst_n) begin
            turn <= 3'd0;
        end else if (take_instr) begin
            turn <= (cand_thread == LAST_THREAD) ? 3'd0 : cand_thread + 3'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bad_thread <= 1'b0;
        end else begin
            bad_thread <= choice_cycle && head_valid && head_bad;
        end
    end

    // Slot chosen, edge -2
    always @(posedge choice_clock or negedge rst_n) begin
        if (!rst_n) begin
            slot_valid <= 1'b0;
            slot_instr <= 1'b0;
            slot_load  <= 1'b0;
            slot_cacc  <= 1'b0;
        end else begin
            slot_valid <= cacc_request || take_load || take_instr;
            slot_instr <= take_instr;
            slot_load  <= take_load;
            slot_cacc  <= cacc_request;
        end
    end

    always @(posedge choice_clock) begin
        slot_write     <= cacc_write;
        slot_thread    <= take_load ? head_thread[2:0] : cand_thread;
        slot_index     <= take_load ? {4'd0, head_index} : cacc_index;
        slot_component <= cacc_component;
        slot_final     <= cand_pc == prog_end;
    end

    always @(posedge choice_clock) begin
        if (cacc_request) begin
            slot_data <= cacc_wdata;
        end
    end

    assign inject_load  = slot_load;
    assign inject_const = slot_cacc && slot_write;
    assign inject_data  = slot_data;

    // ==========================================================================
    // Instruction register and decode, edge -1
    // ==========================================================================

    // Read data arrives after the falling edge, so the word goes straight
    // into the register.
    wire        instruction_clock;
    reg  [63:0] instruction;

    vsu_clock_gate u_instruction_gate (
        .clk       (clk),
        .enable    (!choice_cycle && slot_instr),
        .scan_en   (scan_en),
        .gated_clk (instruction_clock)
    );

    always @(posedge instruction_clock) begin
        instruction <= {fetch_data_hi, fetch_data_lo};
    end

    reg [6:0] pair;

    always @(*) begin
        case (instruction[63:58])
            6'd0:  pair = {4'd0,  3'd1};
            6'd1:  pair = {4'd0,  3'd2};
            6'd2:  pair = {4'd0,  3'd3};
            6'd3:  pair = {4'd0,  3'd4};
            6'd4:  pair = {4'd1,  3'd0};
            6'd5:  pair = {4'd1,  3'd1};
            6'd6:  pair = {4'd1,  3'd2};
            6'd7:  pair = {4'd1,  3'd3};
            6'd8:  pair = {4'd1,  3'd4};
            6'd9:  pair = {4'd2,  3'd0};
            6'd10: pair = {4'd2,  3'd1};
            6'd11: pair = {4'd2,  3'd2};
            6'd12: pair = {4'd2,  3'd3};
            6'd13: pair = {4'd2,  3'd4};
            6'd14: pair = {4'd3,  3'd0};
            6'd15: pair = {4'd3,  3'd1};
            6'd16: pair = {4'd3,  3'd2};
            6'd17: pair = {4'd3,  3'd3};
            6'd18: pair = {4'd3,  3'd4};
            6'd19: pair = {4'd4,  3'd0};
            6'd20: pair = {4'd4,  3'd1};
            6'd21: pair = {4'd4,  3'd2};
            6'd22: pair = {4'd4,  3'd3};
            6'd23: pair = {4'd4,  3'd4};
            6'd24: pair = {4'd5,  3'd0};
            6'd25: pair = {4'd5,  3'd1};
            6'd26: pair = {4'd5,  3'd2};
            6'd27: pair = {4'd5,  3'd3};
            6'd28: pair = {4'd5,  3'd4};
            6'd29: pair = {4'd6,  3'd0};
            6'd30: pair = {4'd6,  3'd1};
            6'd31: pair = {4'd6,  3'd2};
            6'd32: pair = {4'd6,  3'd3};
            6'd33: pair = {4'd6,  3'd4};
            6'd34: pair = {4'd7,  3'd0};
            6'd35: pair = {4'd7,  3'd1};
            6'd36: pair = {4'd7,  3'd2};
            6'd37: pair = {4'd7,  3'd3};
            6'd38: pair = {4'd7,  3'd4};
            6'd39: pair = {4'd8,  3'd0};
            6'd40: pair = {4'd8,  3'd1};
            6'd41: pair = {4'd8,  3'd2};
            6'd42: pair = {4'd8,  3'd3};
            6'd43: pair = {4'd8,  3'd4};
            6'd44: pair = {4'd9,  3'd0};
            6'd45: pair = {4'd9,  3'd1};
            6'd46: pair = {4'd9,  3'd2};
            6'd47: pair = {4'd9,  3'd3};
            6'd48: pair = {4'd9,  3'd4};
            6'd49: pair = {4'd10, 3'd0};
            6'd50: pair = {4'd10, 3'd1};
            6'd51: pair = {4'd10, 3'd2};
            6'd52: pair = {4'd10, 3'd3};
            6'd53: pair = {4'd10, 3'd4};
            6'd54: pair = {4'd11, 3'd0};
            6'd55: pair = {4'd11, 3'd1};
            6'd56: pair = {4'd11, 3'd2};
            6'd57: pair = {4'd11, 3'd3};
            6'd58: pair = {4'd11, 3'd4};
            6'd59: pair = {4'd12, 3'd0};
            6'd60: pair = {4'd12, 3'd1};
            6'd61: pair = {4'd12, 3'd2};
            6'd62: pair = {4'd12, 3'd3};
            6'd63: pair = {4'd12, 3'd4};
            default: pair = {4'd0,  3'd0};
        endcase
    end

    wire [3:0] vector    = pair[6:3];
    wire [2:0] scalar    = pair[2:0];
    wire       to_output = !instruction[52];
    wire       a_const   = !instruction[47];

    // Output credit, counting entries held and output instructions in flight
    reg  [3:0] credit_used;
    wire       output_full = credit_used == OUTPUT_ENTRIES;

    // Holds: the src a read would meet, at edge 0, the constant write of the
    // slot that started eight cycles earlier, or the output buffer has no
    // entry left for the result
    wire const_conflict = a_const && const_write && instruction[46:39] == const_index;
    assign hold = slot_instr && (const_conflict || (to_output && output_full));

    assign read_a_enable = choice_cycle && (slot_issue || (slot_cacc && !slot_write));
    assign read_a_addr   = slot_cacc       ? {1'b0, slot_index} :
                           instruction[47] ? {1'b1, slot_thread, instruction[43:39]} :
                                             {1'b0, instruction[46:39]};

    wire credit_take = choice_cycle && slot_issue && to_output;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            credit_used <= 4'd0;
        end else if (credit_take && !output_pop) begin
            credit_used <= credit_used + 4'd1;
        end else if (!credit_take && output_pop) begin
            credit_used <= credit_used - 4'd1;
        end
    end

    // ==========================================================================
    // Slot record, edge 0
    // ==========================================================================

    always @(posedge choice_clock or negedge rst_n) begin
        if (!rst_n) begin
            issue_valid <= 1'b0;
            issue_instr <= 1'b0;
            issue_load  <= 1'b0;
            issue_cacc  <= 1'b0;
        end else begin
            issue_valid <= slot_valid && !hold;
            issue_instr <= slot_issue;
            issue_load  <= slot_load;
            issue_cacc  <= slot_cacc;
        end
    end

    always @(posedge choice_clock) begin
        issue_write     <= slot_write;
        issue_thread    <= slot_thread;
        issue_index     <= slot_index;
        issue_component <= slot_component;
        issue_vector    <= vector;
        issue_scalar    <= scalar;
    end

    wire fields_clock;

    vsu_clock_gate u_fields_gate (
        .clk       (clk),
        .enable    (choice_cycle && slot_instr),
        .scan_en   (scan_en),
        .gated_clk (fields_clock)
    );

    always @(posedge fields_clock) begin
        issue_wmask <= instruction[57:54];
        issue_sat   <= instruction[53];
        issue_dst   <= instruction[52:48];
        issue_a_mod <= instruction[38:29];
        issue_b_reg <= instruction[28:24];
        issue_b_mod <= instruction[23:14];
        issue_c_reg <= instruction[13:10];
        issue_c_mod <= instruction[9:0];
    end

    // ==========================================================================
    // Status
    // ==========================================================================

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status_idle <= 1'b1;
        end else begin
            status_idle <= buffer_empty && state_table == 16'd0 && !slot_valid &&
                           !issue_valid && !pipeline_busy;
        end
    end

endmodule
