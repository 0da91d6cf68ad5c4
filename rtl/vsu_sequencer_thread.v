// ==============================================================================
// vsu_sequencer_thread.v: state, spacing and program counter of one thread
// ==============================================================================

module vsu_sequencer_thread (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       load,
    input  wire       load_last,
    input  wire [7:0] prog_start,
    input  wire       choose,
    input  wire       hold,
    input  wire       issue,
    input  wire       retire,
    output wire [1:0] state,
    output wire       eligible,
    output wire [7:0] pc
);

    localparam [1:0] FREE    = 2'd0;
    localparam [1:0] LOADING = 2'd1;
    localparam [1:0] LOADED  = 2'd2;
    localparam [1:0] RUNNING = 2'd3;

    reg [1:0] thread_state;
    reg [2:0] spacing;
    reg [7:0] program_counter;

    // The clock runs at choice edges only, so the table is stable for the
    // candidate search in the cycle before each of them.

    // Choice edges left before the next instruction
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            spacing <= 3'd0;
        end else begin
            if (choose || (load && load_last)) begin
                spacing <= 3'd4;
            end else if (hold) begin
                spacing <= 3'd0;
            end else if (spacing != 3'd0) begin
                spacing <= spacing - 3'd1;
            end
        end
    end

    // Thread state
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            thread_state <= FREE;
        end else begin
            if (load) begin
                thread_state <= load_last ? LOADED : LOADING;
            end else if (retire) begin
                thread_state <= FREE;
            end else if (thread_state == LOADED && spacing == 3'd0) begin
                thread_state <= RUNNING;
            end
        end
    end

    // Program counter
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            program_counter <= 8'd0;
        end else begin
            if (load && load_last) begin
                program_counter <= prog_start;
            end else if (issue) begin
                program_counter <= program_counter + 8'd1;
            end
        end
    end

    // A LOADED thread may take its first instruction at the edge its last
    // load is written, which is the edge it turns RUNNING.
    assign state    = thread_state;
    assign eligible = thread_state[1] && spacing == 3'd0;
    assign pc       = program_counter;

endmodule
