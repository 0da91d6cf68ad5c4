// ==============================================================================
// vsu_ahb_slave.v: AHB-Lite slave and fabric side of the crossing
// ==============================================================================

module vsu_ahb_slave #(
    parameter THREADS = 8
) (
    input  wire        hclk,
    input  wire        hresetn,
    input  wire        ahb_hsel,
    input  wire [31:0] ahb_haddr,
    input  wire [1:0]  ahb_htrans,
    input  wire        ahb_hwrite,
    input  wire [2:0]  ahb_hsize,
    input  wire [2:0]  ahb_hburst,
    input  wire [3:0]  ahb_hprot,
    input  wire [31:0] ahb_hwdata,
    input  wire        ahb_hready,
    output wire        ahb_hreadyout,
    output wire        ahb_hresp,
    output wire [31:0] ahb_hrdata,
    input  wire        core_rst_n,
    output wire        xfer_req,
    input  wire        xfer_ack,
    output wire        xfer_write,
    output wire [13:0] xfer_addr,
    output wire [31:0] xfer_wdata,
    input  wire [31:0] xfer_rdata
);

    // Data phase states
    localparam [2:0] STATE_IDLE        = 3'd0;
    localparam [2:0] STATE_LAUNCH      = 3'd1;
    localparam [2:0] STATE_WAIT        = 3'd2;
    localparam [2:0] STATE_ERROR_FIRST = 3'd3;
    localparam [2:0] STATE_ERROR_LAST  = 3'd4;

    localparam [31:0] THREADS_WORD = THREADS;

    reg  [2:0]  state;
    reg         hreadyout_q;
    reg         hresp_q;
    reg  [31:0] hrdata_q;
    reg         request_q;
    reg         pending_write;
    reg  [13:0] pending_addr;
    reg         payload_write;
    reg  [13:0] payload_addr;
    reg  [31:0] payload_wdata;

    wire        ack_seen;
    wire        core_running;

    // ==========================================================================
    // Synchronizers
    // ==========================================================================

    vsu_bit_sync u_ack_sync (
        .clk   (hclk),
        .rst_n (hresetn),
        .d     (xfer_ack),
        .q     (ack_seen)
    );

    // Kept out of the fabric reset, so that a transfer in the first cycle
    // after hresetn rises sees the core's real reset state, not a reset value.
    vsu_bit_sync u_core_reset_sync (
        .clk   (hclk),
        .rst_n (1'b1),
        .d     (core_rst_n),
        .q     (core_running)
    );

    // ==========================================================================
    // Address phase decode
    // ==========================================================================

    wire bus_free    = (state == STATE_IDLE) | (state == STATE_ERROR_LAST);
    wire take        = bus_free & ahb_hsel & ahb_htrans[1] & ahb_hready;
    wire word        = (ahb_hsize == 3'd2) & (ahb_haddr[1:0] == 2'd0);
    wire hit_imem    = ahb_haddr[15:11] == 5'd0;
    wire hit_const   = ahb_haddr[15:12] == 4'd1;
    wire hit_block   = ahb_haddr[15:4] == 12'h200;
    wire hit_threads = hit_block & (ahb_haddr[3:2] == 2'd3);
    wire hit_core    = hit_imem | hit_const | (hit_block & ~hit_threads);
    wire refuse      = ~word | ~(hit_core | hit_threads) | (hit_core & ~core_running);

    // Ignored by the map
    wire unused_inputs = &{1'b0, ahb_haddr[31:16], ahb_htrans[0], ahb_hburst, ahb_hprot};

    // A request starts only once the previous acknowledge has fallen
    wire launch = (state == STATE_LAUNCH) & core_running & ~ack_seen;

    // ==========================================================================
    // Transfer state
    // ==========================================================================

    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            state       <= STATE_IDLE;
            hreadyout_q <= 1'b1;
            hresp_q     <= 1'b0;
            hrdata_q    <= 32'd0;
            request_q   <= 1'b0;
        end else begin
            case (state)
                STATE_LAUNCH: begin
                    if (!core_running) begin
                        state   <= STATE_ERROR_FIRST;
                        hresp_q <= 1'b1;
                    end else if (launch) begin
                        state     <= STATE_WAIT;
                        request_q <= 1'b1;
                    end
                end

                // An acknowledge that is seen counts even if the core reset
                // follows it, because the access has then been done.
                STATE_WAIT: begin
                    if (ack_seen) begin
                        state       <= STATE_IDLE;
                        request_q   <= 1'b0;
                        hreadyout_q <= 1'b1;
                        if (!payload_write) begin
                            hrdata_q <= xfer_rdata;
                        end
                    end else if (!core_running) begin
                        state     <= STATE_ERROR_FIRST;
                        request_q <= 1'b0;
                        hresp_q   <= 1'b1;
                    end
                end

                STATE_ERROR_FIRST: begin
                    state       <= STATE_ERROR_LAST;
                    hreadyout_q <= 1'b1;
                end

                default: begin
                    if (take & refuse) begin
                        state       <= STATE_ERROR_FIRST;
                        hreadyout_q <= 1'b0;
                        hresp_q     <= 1'b1;
                    end else if (take & hit_core) begin
                        state       <= STATE_LAUNCH;
                        hreadyout_q <= 1'b0;
                        hresp_q     <= 1'b0;
                    end else begin
                        state       <= STATE_IDLE;
                        hreadyout_q <= 1'b1;
                        hresp_q     <= 1'b0;
                        if (take & ~ahb_hwrite) begin
                            hrdata_q <= THREADS_WORD;
                        end
                    end
                end
            endcase
        end
    end

    // ==========================================================================
    // Address phase and payload
    // ==========================================================================

    always @(posedge hclk) begin
        if (take) begin
            pending_write <= ahb_hwrite;
            pending_addr  <= ahb_haddr[15:2];
        end
    end

    // No reset, and loaded only as a request starts, so that a fabric reset
    // never changes the payload under a core that may still be copying it.
    always @(posedge hclk) begin
        if (launch) begin
            payload_write <= pending_write;
            payload_addr  <= pending_addr;
            payload_wdata <= ahb_hwdata;
        end
    end

    // ==========================================================================
    // Outputs
    // ==========================================================================

    assign ahb_hreadyout = hreadyout_q;
    assign ahb_hresp     = hresp_q;
    assign ahb_hrdata    = hrdata_q;
    assign xfer_req      = request_q;
    assign xfer_write    = payload_write;
    assign xfer_addr     = payload_addr;
    assign xfer_wdata    = payload_wdata;

endmodule
