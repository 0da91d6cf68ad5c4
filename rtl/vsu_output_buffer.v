// ==============================================================================
// vsu_output_buffer.v: eight-entry result buffer on the east port
// ==============================================================================

module vsu_output_buffer (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // From the write-back
    input  wire         push,
    input  wire [127:0] push_vec,
    input  wire [3:0]   push_mask,
    input  wire [3:0]   push_slot,
    input  wire [3:0]   push_thread,

    // East port
    output reg          out_valid,
    output reg  [127:0] out_vec,
    output reg  [3:0]   out_mask,
    output reg  [3:0]   out_slot,
    output reg  [3:0]   out_thread,
    input  wire         out_ready,

    // Entry freed, to the output credit
    output wire         pop
);

    // The port register is the first of the eight entries, and the other
    // seven wait behind it in a ring.
    localparam [2:0] LAST  = 3'd6;
    localparam       WIDTH = 140;

    reg  [2:0] stored;
    reg  [2:0] write_pointer;
    reg  [2:0] read_pointer;

    wire [WIDTH-1:0] push_entry = {push_thread, push_slot, push_mask, push_vec};

    wire port_free   = !out_valid || out_ready;
    wire ring_filled = stored != 3'd0;
    wire port_load   = port_free && (ring_filled || push);
    wire ring_push   = push && (ring_filled || !port_free);
    wire ring_pop    = port_free && ring_filled;

    assign pop = out_valid && out_ready;

    // ==========================================================================
    // Ring
    // ==========================================================================

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stored        <= 3'd0;
            write_pointer <= 3'd0;
            read_pointer  <= 3'd0;
        end else begin
            if (ring_push && !ring_pop) begin
                stored <= stored + 3'd1;
            end else if (!ring_push && ring_pop) begin
                stored <= stored - 3'd1;
            end
            if (ring_push) begin
                write_pointer <= (write_pointer == LAST) ? 3'd0 : write_pointer + 3'd1;
            end
            if (ring_pop) begin
                read_pointer <= (read_pointer == LAST) ? 3'd0 : read_pointer + 3'd1;
            end
        end
    end

    // The pointer never reaches 7, and the spare slot keeps the read defined
    wire [8*WIDTH-1:0] ring_table;

    assign ring_table[7*WIDTH +: WIDTH] = {WIDTH{1'b0}};

    genvar e;
    generate
        for (e = 0; e < 7; e = e + 1) begin : g_entry
            localparam [2:0] SLOT = e;

            wire             entry_clock;
            reg  [WIDTH-1:0] entry;

            vsu_clock_gate u_gate (
                .clk       (clk),
                .enable    (ring_push && write_pointer == SLOT),
                .scan_en   (scan_en),
                .gated_clk (entry_clock)
            );

            always @(posedge entry_clock) begin
                entry <= push_entry;
            end

            assign ring_table[WIDTH*e +: WIDTH] = entry;
        end
    endgenerate

    // ==========================================================================
    // Port register
    // ==========================================================================

    wire             port_clock;
    wire [WIDTH-1:0] port_entry = ring_filled ? ring_table[WIDTH*read_pointer +: WIDTH] : push_entry;

    vsu_clock_gate u_port_gate (
        .clk       (clk),
        .enable    (port_load),
        .scan_en   (scan_en),
        .gated_clk (port_clock)
    );

    always @(posedge port_clock or negedge rst_n) begin
        if (!rst_n) begin
            out_thread <= 4'd0;
            out_slot   <= 4'd0;
            out_mask   <= 4'd0;
        end else begin
            out_thread <= port_entry[139:136];
            out_slot   <= port_entry[135:132];
            out_mask   <= port_entry[131:128];
        end
    end

    always @(posedge port_clock) begin
        out_vec <= port_entry[127:0];
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= !port_free || ring_filled || push;
        end
    end

endmodule
