// ============================================================================
// fakeram_256x64.v   64-bit SRAM model, writes replace the word
// ============================================================================

module fakeram_256x64 (
    output reg  [63:0]  rd_out,
    input  wire [7:0]   addr_in,
    input  wire         we_in,
    input  wire [63:0]  wd_in,
    input  wire         clk,
    input  wire         ce_in
);

    reg [63:0] memory [0:255];

    integer entry;

    // An unknown address or write enable leaves every entry unknown, because
    // the word it wrote cannot be told. A read in a write cycle returns the
    // old word, and rd_out is unknown after any cycle with ce_in low.
    always @(posedge clk) begin
        if (ce_in === 1'b1) begin
            if ((^{we_in, addr_in}) === 1'bx) begin
                for (entry = 0; entry < 256; entry = entry + 1)
                    memory[entry] <= {64{1'bx}};
            end else if (we_in) begin
                memory[addr_in] <= wd_in;
            end
            rd_out <= memory[addr_in];
        end else begin
            rd_out <= {64{1'bx}};
        end
    end

    // Zero delays and limits, replaced by the SDF
    reg notifier;

    specify
        (posedge clk *> rd_out) = (0, 0);
        $width     (posedge clk, 0, 0, notifier);
        $width     (negedge clk, 0, 0, notifier);
        $setuphold (posedge clk, ce_in,   0, 0, notifier);
        $setuphold (posedge clk, we_in,   0, 0, notifier);
        $setuphold (posedge clk, addr_in, 0, 0, notifier);
        $setuphold (posedge clk, wd_in,   0, 0, notifier);
    endspecify

endmodule
