// ============================================================================
// tpg_sram_256x64.v    256x64 SRAM macro with registered read data
// ============================================================================

module tpg_sram_256x64 (
    input  wire        clk,
    input  wire        test_enable,
    input  wire        ce_in,
    input  wire        we_in,
    input  wire [7:0]  addr_in,
    input  wire [63:0] wd_in,
    output reg  [63:0] rd_out
);

    wire [63:0] ram_out;
    reg         read_done;

    fakeram_256x64 u_ram (
        .clk     (clk),
        .ce_in   (ce_in),
        .we_in   (we_in),
        .addr_in (addr_in),
        .wd_in   (wd_in),
        .rd_out  (ram_out)
    );

    // The macro drives unknown data in a cycle after ce_in was low, so the
    // output register loads only in the cycle after a read.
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
