// ============================================================================
// tpg_capture.v   two-stage capture bus pipeline
// ============================================================================

module tpg_capture (
    input  wire         clk,
    input  wire [271:0] data_in,
    output wire [271:0] data_out
);

reg [271:0] stage1;
reg [271:0] stage2;

always @(posedge clk) begin
    stage1 <= data_in;
    stage2 <= stage1;
end

assign data_out = stage2;

endmodule
