// ============================================================================
// tpg_reset_sync.v   reset synchronizer, asynchronous assertion
// ============================================================================

module tpg_reset_sync (
    input  wire clk,
    input  wire rst_n,
    input  wire release_ready,
    input  wire test_mode,
    output wire rst_sync_n
);

// release_ready matters only while the reset ends. Once released, the first
// stage holds itself until the next asynchronous reset.
reg stage1;
reg stage2;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        stage1 <= 1'b0;
        stage2 <= 1'b0;
    end else begin
        stage1 <= stage1 | release_ready;
        stage2 <= stage1;
    end
end

// Bypassed in test mode so that the reset port controls the domain directly.
assign rst_sync_n = test_mode ? rst_n : stage2;

endmodule
