// ==============================================================================
// vsu_scalar_zeros.v: leading-zero count of 32 bits
// ==============================================================================

module vsu_scalar_zeros (
    input  wire [31:0] value,
    output wire [4:0]  count,
    output wire        zero
);

    wire [15:0] valid1;
    wire [15:0] count1;
    wire [7:0]  valid2;
    wire [15:0] count2;
    wire [3:0]  valid3;
    wire [11:0] count3;
    wire [1:0]  valid4;
    wire [7:0]  count4;

    genvar g;

    // Pairs
    generate
        for (g = 0; g < 16; g = g + 1) begin : pair
            assign valid1[g] = value[2*g+1] | value[2*g];
            assign count1[g] = ~value[2*g+1];
        end
    endgenerate

    // Groups of 4
    generate
        for (g = 0; g < 8; g = g + 1) begin : group4
            assign valid2[g] = valid1[2*g+1] | valid1[2*g];
            assign count2[2*g+1:2*g] = valid1[2*g+1] ? {1'b0, count1[2*g+1]} : {1'b1, count1[2*g]};
        end
    endgenerate

    // Groups of 8
    generate
        for (g = 0; g < 4; g = g + 1) begin : group8
            assign valid3[g] = valid2[2*g+1] | valid2[2*g];
            assign count3[3*g+2:3*g] = valid2[2*g+1] ? {1'b0, count2[4*g+3:4*g+2]} : {1'b1, count2[4*g+1:4*g]};
        end
    endgenerate

    // Groups of 16
    generate
        for (g = 0; g < 2; g = g + 1) begin : group16
            assign valid4[g] = valid3[2*g+1] | valid3[2*g];
            assign count4[4*g+3:4*g] = valid3[2*g+1] ? {1'b0, count3[6*g+5:6*g+3]} : {1'b1, count3[6*g+2:6*g]};
        end
    endgenerate

    assign count = valid4[1] ? {1'b0, count4[7:4]} : {1'b1, count4[3:0]};
    assign zero  = ~(valid4[1] | valid4[0]);

endmodule
