// ============================================================================
// asap7_clock_cells.v   Models of the kit clock cells in the RTL
// ============================================================================
// The PDK has Verilog models of its RVT cells only. These stand in for the
// SLVT cells that rtl/ instantiates, in the project's own simulations.

`timescale 1ns/1ps

module INVx2_ASAP7_75t_SL (
    input  wire A,
    output wire Y
);

assign Y = ~A;

endmodule

module OR2x2_ASAP7_75t_SL (
    input  wire A,
    input  wire B,
    output wire Y
);

assign Y = A | B;

endmodule

module AO22x2_ASAP7_75t_SL (
    input  wire A1,
    input  wire A2,
    input  wire B1,
    input  wire B2,
    output wire Y
);

assign Y = (A1 & A2) | (B1 & B2);

endmodule

// Latch open while CLK is low, so the enable is taken before the rising edge
module ICGx2_ASAP7_75t_SL (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

reg enable_latched;

always @(CLK or ENA or SE) begin
    if (CLK === 1'b0)
        enable_latched = ENA | SE;
    else if (CLK !== 1'b1 && enable_latched !== (ENA | SE))
        enable_latched = 1'bx;
end

assign GCLK = CLK & enable_latched;

endmodule
