// ============================================================================
// tpg_clkrst.v   core clock multiplexer, test clocks and resets
// ============================================================================

module tpg_clkrst (
    input  wire clk_g3,
    input  wire clk_g2,
    input  wire cap_clk,
    input  wire ring_clk,
    input  wire scan_clk,
    input  wire core_rst_n,
    input  wire ring_rst_n,
    input  wire test_mode,
    input  wire gen3_request,
    output wire core_clk,
    output wire cap_clk_out,
    output wire ring_clk_out,
    output wire core_rst_sync_n,
    output wire core_rst,
    output wire ring_rst,
    output wire gen3_active
);

// ----------------------------------------------------------------------------
// Test multiplexers
// ----------------------------------------------------------------------------

wire g3_flop_clk;
wire g2_flop_clk;

// The multiplexer's own flip-flops run on scan_clk in test mode so that they
// sit on the scan chains. The gated clock path does not pass these cells.
tpg_clock_mux2 u_g3_test_mux (
    .clk0    (clk_g3),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (g3_flop_clk)
);

tpg_clock_mux2 u_g2_test_mux (
    .clk0    (clk_g2),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (g2_flop_clk)
);

tpg_clock_mux2 u_cap_test_mux (
    .clk0    (cap_clk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (cap_clk_out)
);

tpg_clock_mux2 u_ring_test_mux (
    .clk0    (ring_clk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (ring_clk_out)
);

// ----------------------------------------------------------------------------
// Rate selection in the clk_g2 domain
// ----------------------------------------------------------------------------

wire gen3_request_g2;
wire core_run_g2;
wire core_run_g3;
wire g3_enable;
wire g3_enable_g2;

tpg_sync u_gen3_request_sync (
    .clk (g2_flop_clk),
    .d   (gen3_request),
    .q   (gen3_request_g2)
);

// core_rst_sync_n falls with core_rst_n and stays low until the release below,
// so even a reset pulse shorter than a clk_g2 cycle is seen here.
tpg_sync u_core_run_sync (
    .clk (g2_flop_clk),
    .d   (core_rst_sync_n),
    .q   (core_run_g2)
);

tpg_sync u_g3_enable_sync (
    .clk (g2_flop_clk),
    .d   (g3_enable),
    .q   (g3_enable_g2)
);

wire want_g3;
wire g3_held_g2;

assign want_g3 = gen3_request_g2 & core_run_g2;

// High once the clk_g3 side has held its enable low for core reset
tpg_sync u_g3_held_sync (
    .clk (g2_flop_clk),
    .d   (~core_run_g3),
    .q   (g3_held_g2)
);

// The switch is decided on this side alone. clk_g3 is granted only after the
// clk_g2 gate has closed, and the grant is withdrawn only after clk_g3 has
// acknowledged it, so both enables can never rise together when the request
// reverses during a switch. The clk_g2 gate opens again only once the clk_g3
// enable has been seen low.
reg g2_enable;
reg g3_grant;
reg release_ok;

// The grant is dropped without its acknowledge only while the clk_g3 side
// holds its enable low, so no grant on its way can open that branch. This
// also gives every flip-flop of the handshake a known value in core reset.
always @(posedge g2_flop_clk) begin
    release_ok <= g2_enable & ~core_run_g2;
    g2_enable  <= ~want_g3 & ~g3_grant & ~g3_enable_g2;
    if (g3_held_g2)
        g3_grant <= 1'b0;
    else if (g3_grant)
        g3_grant <= want_g3 | ~g3_enable_g2;
    else
        g3_grant <= want_g3 & ~g2_enable & ~g3_enable_g2;
end

// ----------------------------------------------------------------------------
// clk_g3 enable
// ----------------------------------------------------------------------------

wire g3_grant_g3;
reg  g3_enable_q;

tpg_sync u_g3_grant_sync (
    .clk (g3_flop_clk),
    .d   (g3_grant),
    .q   (g3_grant_g3)
);

tpg_sync u_core_run_g3_sync (
    .clk (g3_flop_clk),
    .d   (core_rst_sync_n),
    .q   (core_run_g3)
);

// Cleared only by clk_g3 edges, within three of them after core reset
always @(posedge g3_flop_clk)
    g3_enable_q <= g3_grant_g3 & core_run_g3;

assign g3_enable = g3_enable_q;

// ----------------------------------------------------------------------------
// Core clock path
// ----------------------------------------------------------------------------

wire g3_gated;
wire g2_gated;
wire core_clk_functional;

tpg_clock_gate u_g3_gate (
    .clk         (clk_g3),
    .enable      (g3_enable),
    .test_enable (1'b0),
    .gated_clk   (g3_gated)
);

tpg_clock_gate u_g2_gate (
    .clk         (clk_g2),
    .enable      (g2_enable),
    .test_enable (1'b0),
    .gated_clk   (g2_gated)
);

tpg_clock_or u_core_or (
    .clk_a   (g3_gated),
    .clk_b   (g2_gated),
    .clk_out (core_clk_functional)
);

tpg_clock_mux2 u_core_test_mux (
    .clk0    (core_clk_functional),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (core_clk)
);

// ----------------------------------------------------------------------------
// Core reset and status
// ----------------------------------------------------------------------------

// The release waits until the clk_g2 side has seen this reset with its own
// branch selected, so core reset always ends on clk_g2. A plain synchronized
// copy of the clk_g2 enable would not do, because it is stale for two edges
// after core_clk changes source.
wire release_ready;

tpg_sync u_release_sync (
    .clk (core_clk),
    .d   (release_ok),
    .q   (release_ready)
);

tpg_reset_sync u_core_rst_sync (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .release_ready (release_ready),
    .test_mode     (test_mode),
    .rst_sync_n    (core_rst_sync_n)
);

assign core_rst = ~core_rst_sync_n;

tpg_sync u_gen3_active_sync (
    .clk (core_clk),
    .d   (g3_enable),
    .q   (gen3_active)
);

// ----------------------------------------------------------------------------
// Ring reset
// ----------------------------------------------------------------------------

wire ring_rst_sync_n;

tpg_reset_sync u_ring_rst_sync (
    .clk           (ring_clk_out),
    .rst_n         (ring_rst_n),
    .release_ready (1'b1),
    .test_mode     (test_mode),
    .rst_sync_n    (ring_rst_sync_n)
);

assign ring_rst = ~ring_rst_sync_n;

endmodule
