// ============================================================================
// scan_shift_tb.sv   Pattern flushed through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

localparam int CHAINS = 16;

// ----------------------------------------------------------------------------
// Stimulus
// ----------------------------------------------------------------------------

reg        clk_g3   = 1'b0;
reg        clk_g2   = 1'b0;
reg        cap_clk  = 1'b0;
reg        ring_clk = 1'b0;
reg        scan_clk = 1'b0;
reg [15:0] scan_in  = 16'd0;

wire         tx_clk;
wire         tx_beat;
wire         tx_valid;
wire [127:0] tx_data;
wire [3:0]   tx_dw_valid;
wire         tx_sop;
wire         tx_eop;
wire [11:0]  tx_seq;
wire [31:0]  tx_lcrc;
wire [15:0]  ring_out_data;
wire         ring_out_frame;
wire [271:0] cap_out_data;
wire [15:0]  scan_out;

// The functional clocks keep running, and test_mode must shut them out.
initial forever begin
    #0.312 clk_g3 = 1'b1;
    #0.313 clk_g3 = 1'b0;
end

initial forever #0.5   clk_g2   = ~clk_g2;
initial forever #0.625 cap_clk  = ~cap_clk;
initial forever #2.0   ring_clk = ~ring_clk;
initial forever #5.0   scan_clk = ~scan_clk;

tpg_top dut (
    .tx_clk         (tx_clk),
    .tx_beat        (tx_beat),
    .tx_valid       (tx_valid),
    .tx_ready       (1'b1),
    .tx_data        (tx_data),
    .tx_dw_valid    (tx_dw_valid),
    .tx_sop         (tx_sop),
    .tx_eop         (tx_eop),
    .tx_seq         (tx_seq),
    .tx_lcrc        (tx_lcrc),
    .rx_ph_limit    (8'd0),
    .rx_nph_limit   (8'd0),
    .rx_cplh_limit  (8'd0),
    .rx_pd_limit    (12'd0),
    .rx_npd_limit   (12'd0),
    .rx_cpld_limit  (12'd0),
    .rx_ack_valid   (1'b0),
    .rx_ack_nak     (1'b0),
    .rx_ack_seq     (12'd0),
    .rx_tag_valid   (2'b00),
    .rx_tag0        (8'd0),
    .rx_tag1        (8'd0),
    .rx_trigger     (4'd0),
    .ring_in_data   (16'd0),
    .ring_in_frame  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .cap_in_data    (272'd0),
    .cap_out_data   (cap_out_data),
    .clk_g3         (clk_g3),
    .clk_g2         (clk_g2),
    .cap_clk        (cap_clk),
    .ring_clk       (ring_clk),
    .scan_clk       (scan_clk),
    .core_rst_n     (1'b1),
    .ring_rst_n     (1'b1),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
);

// ----------------------------------------------------------------------------
// Chains
// ----------------------------------------------------------------------------

int length   [CHAINS];
bit inverted [CHAINS];
int longest  = 0;
int failures = 0;

initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
        if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain]) ||
            !$value$plusargs($sformatf("chain_inverted_%0d=%%d", chain), inverted[chain])) begin
            $display("SCAN_SHIFT FAIL (no length or polarity given for chain %0d)", chain);
            $error("chain plusargs missing");
            $finish;
        end
        if (length[chain] > longest)
            longest = length[chain];
    end
end

// ----------------------------------------------------------------------------
// Shift
// ----------------------------------------------------------------------------

// scan_in changes at the falling edge and is taken at the next rising edge.
// A bit taken at rising edge k leaves a chain of n flip-flops after edge
// k + n - 1, and is sampled at the falling edge that follows.
bit [15:0] sent [$];
int        compared [CHAINS];
int        seed = 1;

initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    #1;

    for (int edge_count = 0; edge_count < 2 * longest + 8; edge_count++) begin
        @(negedge scan_clk);
        for (int chain = 0; chain < CHAINS; chain++) begin
            automatic int first = edge_count - length[chain];
            if (first >= 0) begin
                automatic bit expected = sent[first][chain] ^ inverted[chain];
                compared[chain]++;
                if (scan_out[chain] !== expected) begin
                    failures++;
                    if (failures <= 20)
                        $display("SCAN_SHIFT chain %0d: bit %0d out as %b, sent as %b", chain, first,
                                 scan_out[chain], sent[first][chain]);
                end
            end
        end
        scan_in = edge_count < 4 ? {16{edge_count[1]}} : $urandom;
        sent.push_back(scan_in);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
        if (compared[chain] < length[chain]) begin
            failures++;
            $display("SCAN_SHIFT chain %0d: only %0d bits compared", chain, compared[chain]);
        end
    end

    if (failures == 0) begin
        $display("SCAN_SHIFT PASS (%0d chains, longest %0d flip-flops, %0d shifts)", CHAINS, longest,
                 sent.size());
    end else begin
        $display("SCAN_SHIFT FAIL (%0d bits wrong)", failures);
        $error("scan shift");
    end
    $finish;
end

endmodule
