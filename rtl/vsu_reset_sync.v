// ==============================================================================
// vsu_reset_sync.v: core reset synchronizer, assertion and release
// ==============================================================================

module vsu_reset_sync (
    input  wire clk,
    input  wire rst_n,
    input  wire test_mode,
    output wire rst_sync_n
);

    reg stage1;
    reg stage2;

    // Assertion is synchronous too, so that a reset never lands inside the
    // setup window of a memory write. The clock must run during reset.
    always @(posedge clk) begin
        stage1 <= rst_n;
        stage2 <= stage1;
    end

    // Scan bypass
    assign rst_sync_n = test_mode ? rst_n : stage2;

endmodule
