// ============================================================================
// tpg_clock_or.v   OR of two gated clocks
// ============================================================================

module tpg_clock_or (
    input  wire clk_a,
    input  wire clk_b,
    output wire clk_out
);

OR2x2_ASAP7_75t_SL u_or (
    .A (clk_a),
    .B (clk_b),
    .Y (clk_out)
);

endmodule
