// ==============================================================================
// vsu_imem_sram.v: instruction store half, 256 x 32
// ==============================================================================

module vsu_imem_sram (
    input  wire        clk,
    input  wire        p0_enable,
    input  wire        p0_write,
    input  wire [7:0]  p0_addr,
    input  wire [31:0] p0_wdata,
    output wire [31:0] p0_rdata,
    input  wire        p1_enable,
    input  wire [7:0]  p1_addr,
    output wire [31:0] p1_rdata
);

    sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
        .clk0   (clk),
        .csb0   (~p0_enable),
        .web0   (~p0_write),
        .wmask0 (4'b1111),
        .addr0  (p0_addr),
        .din0   (p0_wdata),
        .dout0  (p0_rdata),
        .clk1   (clk),
        .csb1   (~p1_enable),
        .addr1  (p1_addr),
        .dout1  (p1_rdata)
    );

endmodule
