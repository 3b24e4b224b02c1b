// ============================================================================
// tpg_sram_256x32.v    256x32 SRAM macro with registered read data
// ============================================================================

module tpg_sram_256x32 (
    input  wire        clk,
    input  wire        test_enable,
    input  wire        ce_in,
    input  wire        we_in,
    input  wire [7:0]  addr_in,
    input  wire [31:0] wd_in,
    output reg  [31:0] rd_out
);

    wire [31:0] ram_out;
    reg         read_done;
    wire        macro_clk;

    // The macro's clock pin takes an edge only in a cycle in which ce_in
    // is high. The gate's enable is ce_in itself, so the gate is open in
    // every cycle in which the macro works and in no other; with ce_in low
    // the macro does nothing at an edge, so the block behaves exactly as
    // with a free-running macro clock. test_enable opens the gate while
    // the scan chains shift.
    tpg_clock_gate u_macro_gate (
        .clk         (clk),
        .enable      (ce_in),
        .test_enable (test_enable),
        .gated_clk   (macro_clk)
    );

    fakeram7_256x32 u_ram (
        .clk     (macro_clk),
        .ce_in   (ce_in),
        .we_in   (we_in),
        .addr_in (addr_in),
        .wd_in   (wd_in),
        .rd_out  (ram_out)
    );

    // The macro drives unknown data in a cycle after ce_in was low, or keeps
    // its last word while its clock is gated, so the output register loads
    // only in the cycle after a read. read_done stays on the free-running
    // clock, because it must fall in the cycle after the read, when the
    // macro's gate may be closed.
    always @(posedge clk)
        read_done <= ce_in & ~we_in;

    // The gate opens exactly when the register loads, so the register has
    // no hold multiplexer of its own.
    wire read_clk;

    tpg_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_done),
        .test_enable (test_enable),
        .gated_clk   (read_clk)
    );

    always @(posedge read_clk)
        rd_out <= ram_out;

endmodule
