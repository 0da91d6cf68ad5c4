// ==============================================================================
// vsu_ahb_core.v: core side of the AHB crossing, control registers
// ==============================================================================

module vsu_ahb_core (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        hresetn,
    input  wire        xfer_req,
    input  wire        xfer_write,
    input  wire [13:0] xfer_addr,
    input  wire [31:0] xfer_wdata,
    output wire        xfer_ack,
    output wire [31:0] xfer_rdata,
    input  wire        choice_cycle,
    output wire        imem_enable_lo,
    output wire        imem_enable_hi,
    output wire        imem_write,
    output wire [7:0]  imem_addr,
    output wire [31:0] imem_wdata,
    input  wire [31:0] imem_rdata_lo,
    input  wire [31:0] imem_rdata_hi,
    output wire        cacc_request,
    output wire        cacc_write,
    output wire [7:0]  cacc_index,
    output wire [1:0]  cacc_component,
    output wire [31:0] cacc_wdata,
    input  wire        cacc_grant,
    input  wire        cacc_done,
    input  wire [31:0] cacc_rdata,
    output wire [7:0]  prog_start,
    output wire [7:0]  prog_end,
    input  wire        status_idle,
    input  wire        bad_thread
);

    // Access states
    localparam [2:0] STATE_IDLE          = 3'd0;
    localparam [2:0] STATE_REGISTER      = 3'd1;
    localparam [2:0] STATE_IMEM_ISSUE    = 3'd2;
    localparam [2:0] STATE_IMEM_READ     = 3'd3;
    localparam [2:0] STATE_CONST_REQUEST = 3'd4;
    localparam [2:0] STATE_CONST_SLOT    = 3'd5;
    localparam [2:0] STATE_ACK           = 3'd6;

    // Register offsets in the block at 0x2000
    localparam [1:0] REG_PROG_START = 2'd0;
    localparam [1:0] REG_PROG_END   = 2'd1;
    localparam [1:0] REG_STATUS     = 2'd2;

    reg  [2:0]  state;
    reg         ack_q;
    reg         abandoned;
    reg         cacc_request_q;
    reg         command_write;
    reg  [9:0]  command_addr;
    reg  [31:0] command_wdata;
    reg  [31:0] rdata_q;
    reg  [7:0]  prog_start_q;
    reg  [7:0]  prog_end_q;
    reg         bad_thread_q;
    reg  [31:0] register_word;

    wire        request_seen;
    wire        fabric_running;

    // ==========================================================================
    // Synchronizers
    // ==========================================================================

    vsu_bit_sync u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (xfer_req),
        .q     (request_seen)
    );

    vsu_bit_sync u_fabric_reset_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (hresetn),
        .q     (fabric_running)
    );

    // ==========================================================================
    // Request decode
    // ==========================================================================

    wire accept       = (state == STATE_IDLE) & request_seen & fabric_running;
    wire target_imem  = xfer_addr[13:9] == 5'd0;
    wire target_const = xfer_addr[13:10] == 4'd1;

    // An access that the fabric reset has overtaken ends without an
    // acknowledge, so its result can never answer a later request.
    wire       discard   = abandoned | ~fabric_running;
    wire [2:0] end_state = discard ? STATE_IDLE : STATE_ACK;

    // ==========================================================================
    // Access state
    // ==========================================================================

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state          <= STATE_IDLE;
            ack_q          <= 1'b0;
            cacc_request_q <= 1'b0;
        end else begin
            case (state)
                STATE_IDLE: begin
                    if (accept & target_imem) begin
                        state <= STATE_IMEM_ISSUE;
                    end else if (accept & target_const) begin
                        state          <= STATE_CONST_REQUEST;
                        cacc_request_q <= 1'b1;
                    end else if (accept) begin
                        state <= STATE_REGISTER;
                    end
                end

                STATE_IMEM_ISSUE: begin
                    if (!choice_cycle) begin
                        state <= STATE_IMEM_READ;
                    end
                end

                // A grant in the same cycle as the fabric reset still counts,
                // because the sequencer has taken the slot at this edge.
                STATE_CONST_REQUEST: begin
                    if (cacc_grant) begin
                        state          <= STATE_CONST_SLOT;
                        cacc_request_q <= 1'b0;
                    end else if (!fabric_running) begin
                        state          <= STATE_IDLE;
                        cacc_request_q <= 1'b0;
                    end
                end

                STATE_CONST_SLOT: begin
                    if (cacc_done) begin
                        state <= end_state;
                        ack_q <= ~discard;
                    end
                end

                STATE_ACK: begin
                    if (!request_seen | !fabric_running) begin
                        state <= STATE_IDLE;
                        ack_q <= 1'b0;
                    end
                end

                STATE_REGISTER, STATE_IMEM_READ: begin
                    state <= end_state;
                    ack_q <= ~discard;
                end

                default: begin
                    state <= STATE_IDLE;
                    ack_q <= 1'b0;
                end
            endcase
        end
    end

    // Fabric reset seen during an access
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            abandoned <= 1'b0;
        end else if (state == STATE_IDLE) begin
            abandoned <= 1'b0;
        end else if (!fabric_running) begin
            abandoned <= 1'b1;
        end
    end

    // ==========================================================================
    // Command copy
    // ==========================================================================

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            command_write <= 1'b0;
            command_addr  <= 10'd0;
        end else if (accept) begin
            command_write <= xfer_write;
            command_addr  <= xfer_addr[9:0];
        end
    end

    always @(posedge clk) begin
        if (accept) begin
            command_wdata <= xfer_wdata;
        end
    end

    // ==========================================================================
    // Control registers
    // ==========================================================================

    wire register_write = (state == STATE_REGISTER) & command_write;
    wire status_clear   = register_write & (command_addr[1:0] == REG_STATUS) & command_wdata[1];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prog_start_q <= 8'd0;
            prog_end_q   <= 8'd0;
        end else if (register_write) begin
            if (command_addr[1:0] == REG_PROG_START) begin
                prog_start_q <= command_wdata[7:0];
            end
            if (command_addr[1:0] == REG_PROG_END) begin
                prog_end_q <= command_wdata[7:0];
            end
        end
    end

    // A new bad thread wins over a clear in the same cycle
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bad_thread_q <= 1'b0;
        end else if (bad_thread) begin
            bad_thread_q <= 1'b1;
        end else if (status_clear) begin
            bad_thread_q <= 1'b0;
        end
    end

    always @(*) begin
        case (command_addr[1:0])
            REG_PROG_START: register_word = {24'd0, prog_start_q};
            REG_PROG_END:   register_word = {24'd0, prog_end_q};
            REG_STATUS:     register_word = {30'd0, bad_thread_q, status_idle};
            default:        register_word = 32'd0;
        endcase
    end

    // ==========================================================================
    // Read data
    // ==========================================================================

    // No reset: the fabric side may still sample this word after an
    // acknowledge that a core reset cut short.
    always @(posedge clk) begin
        if (!discard) begin
            if (state == STATE_REGISTER) begin
                rdata_q <= register_word;
            end else if (state == STATE_IMEM_READ) begin
                rdata_q <= command_addr[0] ? imem_rdata_hi : imem_rdata_lo;
            end else if ((state == STATE_CONST_SLOT) & cacc_done) begin
                rdata_q <= cacc_rdata;
            end
        end
    end

    // ==========================================================================
    // Outputs
    // ==========================================================================

    // Port 0 is enabled only in a cycle that ends on a non-choice edge, so
    // that an AHB write never meets the fetch on port 1 at one edge.
    wire imem_issue = (state == STATE_IMEM_ISSUE) & ~choice_cycle;

    assign imem_enable_lo = imem_issue & ~command_addr[0];
    assign imem_enable_hi = imem_issue & command_addr[0];
    assign imem_write     = command_write;
    assign imem_addr      = command_addr[8:1];
    assign imem_wdata     = command_wdata;

    assign cacc_request   = cacc_request_q;
    assign cacc_write     = command_write;
    assign cacc_index     = command_addr[9:2];
    assign cacc_component = command_addr[1:0];
    assign cacc_wdata     = command_wdata;

    assign xfer_ack       = ack_q;
    assign xfer_rdata     = rdata_q;
    assign prog_start     = prog_start_q;
    assign prog_end       = prog_end_q;

endmodule
