// ============================================================================
// tpg_clock_mux2.v   static clock multiplexer
// ============================================================================

module tpg_clock_mux2 (
    input  wire clk0,
    input  wire clk1,
    input  wire select,
    output wire clk_out
);

wire select_n;

INVx2_ASAP7_75t_SL u_inv (
    .A (select),
    .Y (select_n)
);

// The select is static in each mode, so the AO22 hazard on a select change is never seen.
AO22x2_ASAP7_75t_SL u_mux (
    .A1 (clk0),
    .A2 (select_n),
    .B1 (clk1),
    .B2 (select),
    .Y  (clk_out)
);

endmodule
