// ==============================================================================
// vsu_scalar_product.v: interpolation product and base in carry-save form
// ==============================================================================

module vsu_scalar_product (
    input  wire [18:0] difference,
    input  wire [17:0] step,
    input  wire [31:0] base,
    output wire [49:0] sum,
    output wire [49:0] carry
);

    localparam ROWS  = 19;
    localparam NODES = 3 * ROWS - 4;

    wire [49:0] node [0:NODES-1];

    genvar j;
    genvar k;

    // Partial products. The sign bit of each row is inverted and the -2^18
    // that this leaves per row is folded into the base by the caller.
    generate
        for (j = 0; j < ROWS - 1; j = j + 1) begin : partial
            wire [18:0] row = {~(step[j] & difference[18]), difference[17:0] & {18{step[j]}}};

            if (j == 0) begin : first
                assign node[j] = {31'd0, row};
            end else begin : shifted
                assign node[j] = {{(31 - j){1'b0}}, row, {j{1'b0}}};
            end
        end
    endgenerate

    assign node[ROWS-1] = {base, 18'd0};

    // Carry-save tree, each adder taking the three oldest words in turn, which
    // gives six levels for nineteen rows
    generate
        for (k = 0; k < ROWS - 2; k = k + 1) begin : adder
            wire [49:0] a = node[3*k];
            wire [49:0] b = node[3*k+1];
            wire [49:0] c = node[3*k+2];
            wire [48:0] major = (a[48:0] & b[48:0]) | (a[48:0] & c[48:0]) | (b[48:0] & c[48:0]);

            assign node[ROWS+2*k]   = a ^ b ^ c;
            assign node[ROWS+2*k+1] = {major, 1'b0};
        end
    endgenerate

    assign sum   = node[NODES-2];
    assign carry = node[NODES-1];

endmodule
