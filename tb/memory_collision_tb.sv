// ==============================================================================
// memory_collision_tb.sv: the memory models' collision stop, against reset
// ==============================================================================

`timescale 1ns/1ps

// The level whose clk and rst_n ports the models' check reads, with one
// model of each macro and their pins at the bench's ports
module vsu (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       rf_on,
    input  wire       imem_on,
    input  wire       csb0,
    input  wire       web0,
    input  wire [7:0] addr0,
    input  wire       csb1,
    input  wire [7:0] addr1
);

    wire [31:0] rf_dout0;
    wire [31:0] rf_dout1;
    wire [31:0] imem_dout0;
    wire [31:0] imem_dout1;

    sky130_sram_2kbyte_1rw1r_32x512_8 u_rf (
        .clk0   (clk),
        .csb0   (csb0 || !rf_on),
        .web0   (web0),
        .wmask0 (4'b1111),
        .addr0  ({1'b0, addr0}),
        .din0   (32'h0000_0000),
        .dout0  (rf_dout0),
        .clk1   (clk),
        .csb1   (csb1 || !rf_on),
        .addr1  ({1'b0, addr1}),
        .dout1  (rf_dout1)
    );

    sky130_sram_1kbyte_1rw1r_32x256_8 u_imem (
        .clk0   (clk),
        .csb0   (csb0 || !imem_on),
        .web0   (web0),
        .wmask0 (4'b1111),
        .addr0  (addr0),
        .din0   (32'h0000_0000),
        .dout0  (imem_dout0),
        .clk1   (clk),
        .csb1   (csb1 || !imem_on),
        .addr1  (addr1),
        .dout1  (imem_dout1)
    );

endmodule

// +case=before: a write and a read of one address in both models at every
// edge before rst_n falls and at the first two edges with rst_n low, which
// must not stop the run; it prints COLLISION PASS at its end. +case=after
// with +macro=rf or +macro=imem: the same access in that model alone at the
// fourth edge after rst_n fell, which must stop the run.
module memory_collision_tb;

    localparam real CLK_PERIOD = 12.0;

    logic       clk   = 1'b0;
    logic       rst_n = 1'b1;
    logic       csb0  = 1'b1;
    logic       web0  = 1'b1;
    logic [7:0] addr0 = 8'd0;
    logic       csb1  = 1'b1;
    logic [7:0] addr1 = 8'd0;
    string      which = "";
    string      macro = "rf";
    logic       rf_on   = 1'b1;
    logic       imem_on = 1'b1;

    always #(CLK_PERIOD / 2.0) clk = ~clk;

    vsu dut (
        .clk     (clk),
        .rst_n   (rst_n),
        .rf_on   (rf_on),
        .imem_on (imem_on),
        .csb0    (csb0),
        .web0    (web0),
        .addr0   (addr0),
        .csb1    (csb1),
        .addr1   (addr1)
    );

    // Inputs change 1 ns after a rising edge
    task automatic edges(input int count);
        repeat (count) @(posedge clk);
        #1;
    endtask

    task automatic collide(input logic on, input logic [7:0] addr);
        csb0  = !on;
        web0  = !on;
        csb1  = !on;
        addr0 = addr;
        addr1 = addr;
    endtask

    initial begin
        void'($value$plusargs("case=%s", which));
        void'($value$plusargs("macro=%s", macro));
        if (which != "before" && which != "after") begin
            $fatal(1, "COLLISION FAIL unknown case '%s'", which);
        end
        if (macro != "rf" && macro != "imem") begin
            $fatal(1, "COLLISION FAIL unknown macro '%s'", macro);
        end
        edges(1);
        if (which == "before") begin
            collide(1'b1, 8'd17);
            edges(5);
            rst_n = 1'b0;
            edges(2);
            collide(1'b0, 8'd0);
            edges(6);
            rst_n = 1'b1;
            edges(10);
            $display("COLLISION PASS no stop before the core reset had acted");
        end else begin
            rf_on   = macro == "rf";
            imem_on = macro == "imem";
            rst_n   = 1'b0;
            edges(3);
            collide(1'b1, 8'd42);
            edges(1);
            collide(1'b0, 8'd0);
            edges(10);
            $display("COLLISION FAIL the access after the core reset was not stopped");
        end
        $finish;
    end

endmodule
