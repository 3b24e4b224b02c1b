// ============================================================================
// tpg_txport.v    Transmit output register and skid buffer
// ============================================================================

module tpg_txport (
    input  wire         clk,
    input  wire         rst_in,
    input  wire         test_enable,
    input  wire         core_rst_sync_n,
    input  wire         gen1_active,

    input  wire         push,
    input  wire [127:0] push_data,
    input  wire [3:0]   push_dw_valid,
    input  wire         push_sop,
    input  wire         push_eop,
    input  wire [11:0]  push_seq,
    input  wire [31:0]  push_lcrc,

    output reg          stall,
    output wire         stall_next,

    input  wire         tx_ready,
    output wire         tx_valid,
    output reg          tx_beat,
    output reg  [127:0] tx_data,
    output reg  [3:0]   tx_dw_valid,
    output reg          tx_sop,
    output reg          tx_eop,
    output reg  [11:0]  tx_seq,
    output reg  [31:0]  tx_lcrc
);

    reg rst;

    always @(posedge clk)
        rst <= rst_in;

    // ------------------------------------------------------------------------
    // Beat enable
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (rst)
            tx_beat <= 1'b1;
        else
            tx_beat <= ~(gen1_active & tx_beat);
    end

    // ------------------------------------------------------------------------
    // Output register and skid buffer
    // ------------------------------------------------------------------------

    reg         out_valid;
    reg         skid_valid;
    reg [127:0] skid_data;
    reg [3:0]   skid_dw_valid;
    reg         skid_sop;
    reg         skid_eop;
    reg [11:0]  skid_seq;
    reg [31:0]  skid_lcrc;

    // tx_ready reaches the output register without a register, so a beat is
    // never lost when it falls for one cycle. The pipeline sees only the
    // registered stall. That is high whenever the skid buffer is full, so the
    // skid buffer copies every beat that arrives while it is empty and its
    // enable does not wait for tx_ready.
    wire taken    = out_valid & tx_ready & tx_beat;
    wire out_free = ~out_valid | taken;

    wire out_valid_next  = out_free ? (skid_valid | push) : 1'b1;
    wire skid_valid_next = skid_valid ? ~out_free : (push & ~out_free);

    assign stall_next = out_valid_next & skid_valid_next;

    always @(posedge clk) begin
        if (rst) begin
            out_valid  <= 1'b0;
            skid_valid <= 1'b0;
            stall      <= 1'b0;
        end else begin
            out_valid  <= out_valid_next;
            skid_valid <= skid_valid_next;
            stall      <= stall_next;
        end
    end

    // Framing outputs are reset so that no control output is unknown after
    // reset; the wide data outputs need none.
    always @(posedge clk) begin
        if (rst) begin
            tx_dw_valid <= 4'd0;
            tx_sop      <= 1'b0;
            tx_eop      <= 1'b0;
        end else if (out_free & (skid_valid | push)) begin
            tx_dw_valid <= skid_valid ? skid_dw_valid : push_dw_valid;
            tx_sop      <= skid_valid ? skid_sop      : push_sop;
            tx_eop      <= skid_valid ? skid_eop      : push_eop;
        end
    end

    always @(posedge clk) begin
        if (out_free & (skid_valid | push)) begin
            tx_data     <= skid_valid ? skid_data     : push_data;
            tx_seq      <= skid_valid ? skid_seq      : push_seq;
            tx_lcrc     <= skid_valid ? skid_lcrc     : push_lcrc;
        end
    end

    // The gate opens exactly when the skid buffer loads, so it has no hold
    // multiplexer.
    wire skid_clk;

    tpg_clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (push & ~skid_valid),
        .test_enable (test_enable),
        .gated_clk   (skid_clk)
    );

    always @(posedge skid_clk) begin
        skid_data     <= push_data;
        skid_dw_valid <= push_dw_valid;
        skid_sop      <= push_sop;
        skid_eop      <= push_eop;
        skid_seq      <= push_seq;
        skid_lcrc     <= push_lcrc;
    end

    // The asynchronously asserted reset takes tx_valid down at once.
    assign tx_valid = out_valid & core_rst_sync_n;

endmodule
