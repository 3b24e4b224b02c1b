// ============================================================================
// scan_shift_tb.sv   Scan chains and SRAM clock pins in shift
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
// SRAM clock pins
// ----------------------------------------------------------------------------

// test_enable opens every macro clock gate in shift, so each macro clock pin
// must rise once in every shift cycle. A gate that follows ce_in instead
// still passes the odd edge, because ce_in decodes the shifting pattern, so
// a pin counts only when its rising edges match the shift clock's.
bit    sram_window = 1'b0;
int    shift_edges = 0;
string sram_pin   [$];
int    sram_edges [$];
int    toggling    = 0;

always @(posedge scan_clk)
    if (sram_window)
        shift_edges++;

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
        sram_window = 1'b1;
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
    sram_window = 1'b0;

    for (int chain = 0; chain < CHAINS; chain++) begin
        if (compared[chain] < length[chain]) begin
            failures++;
            $display("SCAN_SHIFT chain %0d: only %0d bits compared", chain, compared[chain]);
        end
    end

    foreach (sram_pin[pin])
        if (sram_edges[pin] == shift_edges && shift_edges > 0)
            toggling++;
    $display("SCAN_SHIFT sram clock pins toggling %0d of %0d", toggling, sram_pin.size());
    foreach (sram_pin[pin])
        if (sram_edges[pin] != shift_edges || shift_edges == 0)
            $display("SCAN_SHIFT sram clock pin %s: %0d rising edges in %0d shift cycles", sram_pin[pin],
                     sram_edges[pin], shift_edges);

    if (failures == 0 && sram_pin.size() > 0 && toggling == sram_pin.size()) begin
        $display("SCAN_SHIFT PASS (%0d chains, longest %0d flip-flops, %0d shifts, %0d sram clock pins at %0d edges)",
                 CHAINS, longest, sent.size(), sram_pin.size(), shift_edges);
    end else begin
        $display("SCAN_SHIFT FAIL (%0d bits wrong, %0d of %0d sram clock pins toggling)", failures, toggling,
                 sram_pin.size());
        $error("scan shift");
    end
    $finish;
end

endmodule

// ----------------------------------------------------------------------------
// Probe of a macro clock pin
// ----------------------------------------------------------------------------

module scan_shift_clock_probe (
    input wire clk
);

int index;

// %m ends in .clock_probe, 12 characters, which the pin name replaces
// with .clk.
initial begin
    automatic string scope = $sformatf("%m");
    index = scan_shift_tb.sram_pin.size();
    scan_shift_tb.sram_pin.push_back({scope.substr(0, scope.len() - 12), "clk"});
    scan_shift_tb.sram_edges.push_back(0);
end

always @(posedge clk)
    if (scan_shift_tb.sram_window && clk === 1'b1)
        scan_shift_tb.sram_edges[index]++;

endmodule

bind fakeram_256x128 scan_shift_clock_probe clock_probe (.clk(clk));
bind fakeram_256x64  scan_shift_clock_probe clock_probe (.clk(clk));
bind fakeram7_256x32 scan_shift_clock_probe clock_probe (.clk(clk));
