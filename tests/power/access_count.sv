// ============================================================================
// access_count.sv   Clock edges and accesses of each SRAM macro in a run
// ============================================================================
// Bound into the SRAM wrappers and the macro models beside the unchanged
// bench. At the end of the run each counter prints one line:
//   ACCESS <instance> <edges> <enabled> <writes> <reads>
// where edges are the rising edges at the counted clock pin, enabled the
// edges with ce_in high, and writes and reads split those by we_in.

module tpg_access_count (
    input wire clk,
    input wire ce_in,
    input wire we_in
);

    longint unsigned edges   = 0;
    longint unsigned enabled = 0;
    longint unsigned writes  = 0;
    longint unsigned reads   = 0;

    always @(posedge clk) begin
        edges <= edges + 1;
        if (ce_in === 1'b1) begin
            enabled <= enabled + 1;
            if (we_in === 1'b1)
                writes <= writes + 1;
            else
                reads <= reads + 1;
        end
    end

    final
        $display("ACCESS %m %0d %0d %0d %0d", edges, enabled, writes, reads);

endmodule

// The wrapper's clock is core_clk; the macro model's is the macro clock pin.
bind tpg_sram_256x128 tpg_access_count u_core_count  (.clk(clk), .ce_in(ce_in), .we_in(we_in));
bind tpg_sram_256x64  tpg_access_count u_core_count  (.clk(clk), .ce_in(ce_in), .we_in(we_in));
bind tpg_sram_256x32  tpg_access_count u_core_count  (.clk(clk), .ce_in(ce_in), .we_in(we_in));
bind fakeram_256x128  tpg_access_count u_macro_count (.clk(clk), .ce_in(ce_in), .we_in(we_in));
bind fakeram_256x64   tpg_access_count u_macro_count (.clk(clk), .ce_in(ce_in), .we_in(we_in));
bind fakeram7_256x32  tpg_access_count u_macro_count (.clk(clk), .ce_in(ce_in), .we_in(we_in));
