// ==============================================================================
// vsu_input_buffer.v: four-entry attribute buffer on the west port
// ==============================================================================

module vsu_input_buffer (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // West port
    input  wire [127:0] in_attr,
    input  wire [3:0]   in_index,
    input  wire [3:0]   in_thread,
    input  wire         in_last,
    input  wire         in_valid,
    output reg          in_ready,

    // Head, to the sequencer
    output wire         head_valid,
    output wire [3:0]   head_thread,
    output wire [3:0]   head_index,
    output wire         head_last,
    input  wire         head_pop,
    output wire         empty,

    // Attribute of the last pop, valid in the cycle after it
    output wire [127:0] popped_attr
);

    localparam [2:0] ENTRIES = 3'd4;

    reg  [2:0] count;
    reg  [1:0] write_pointer;
    reg  [1:0] read_pointer;
    reg  [1:0] popped_pointer;

    wire       push       = in_valid && in_ready;
    wire [2:0] count_next = count + {2'd0, push} - {2'd0, head_pop};

    // Pointers and count
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count          <= 3'd0;
            write_pointer  <= 2'd0;
            read_pointer   <= 2'd0;
            popped_pointer <= 2'd0;
            in_ready       <= 1'b0;
        end else begin
            count    <= count_next;
            in_ready <= count_next != ENTRIES;
            if (push) begin
                write_pointer <= write_pointer + 2'd1;
            end
            if (head_pop) begin
                read_pointer   <= read_pointer + 2'd1;
                popped_pointer <= read_pointer;
            end
        end
    end

    // Entries
    wire [8:0]   in_meta = {in_last, in_thread, in_index};
    wire [511:0] attr_table;
    wire [35:0]  meta_table;

    genvar e;
    generate
        for (e = 0; e < 4; e = e + 1) begin : g_entry
            localparam [1:0] SLOT = e;

            wire        entry_clock;
            reg [127:0] attr;
            reg [8:0]   meta;

            vsu_clock_gate u_gate (
                .clk       (clk),
                .enable    (push && write_pointer == SLOT),
                .scan_en   (scan_en),
                .gated_clk (entry_clock)
            );

            always @(posedge entry_clock) begin
                attr <= in_attr;
                meta <= in_meta;
            end

            assign attr_table[128*e +: 128] = attr;
            assign meta_table[9*e +: 9]     = meta;
        end
    endgenerate

    // Head, held in its own register so that the choice starts from a flop.
    // After a pop the next entry is either stored already or arrives now.
    reg  [8:0] head_meta;
    wire [1:0] next_slot  = read_pointer + 2'd1;
    wire [8:0] next_meta  = meta_table[9*next_slot +: 9];
    wire [8:0] after_pop  = (count == 3'd1) ? in_meta : next_meta;
    wire [8:0] after_hold = (count == 3'd0) ? in_meta : head_meta;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_meta <= 9'd0;
        end else begin
            head_meta <= head_pop ? after_pop : after_hold;
        end
    end

    assign head_valid  = count != 3'd0;
    assign head_last   = head_meta[8];
    assign head_thread = head_meta[7:4];
    assign head_index  = head_meta[3:0];
    assign empty       = count == 3'd0;

    // A popped entry is rewritten at the earliest one edge after the pop,
    // which is when the operand stage takes it.
    assign popped_attr = attr_table[128*popped_pointer +: 128];

endmodule
