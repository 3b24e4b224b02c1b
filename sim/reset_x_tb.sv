// ============================================================================
// reset_x_tb.sv   Control outputs known after reset, four states
// ============================================================================

`timescale 1ns/1ps

module reset_x_tb;

// ----------------------------------------------------------------------------
// Stimulus
// ----------------------------------------------------------------------------

reg         clk_g3     = 1'b0;
reg         clk_g2     = 1'b0;
reg         cap_clk    = 1'b0;
reg         ring_clk   = 1'b0;
reg         scan_clk   = 1'b0;
reg         core_rst_n = 1'b0;
reg         ring_rst_n = 1'b0;
reg [271:0] cap_in_data;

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

// The sources start at unrelated phases.
initial begin
    #0.101;
    forever begin
        clk_g3 = 1'b1;
        #0.312;
        clk_g3 = 1'b0;
        #0.313;
    end
end

initial begin
    #0.257;
    forever #0.5 clk_g2 = ~clk_g2;
end

initial begin
    #0.433;
    forever #0.625 cap_clk = ~cap_clk;
end

initial begin
    #1.179;
    forever #2.0 ring_clk = ~ring_clk;
end

initial forever #5.0 scan_clk = ~scan_clk;

always @(posedge cap_clk)
    cap_in_data <= {9{$urandom}};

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
    .cap_in_data    (cap_in_data),
    .cap_out_data   (cap_out_data),
    .clk_g3         (clk_g3),
    .clk_g2         (clk_g2),
    .cap_clk        (cap_clk),
    .ring_clk       (ring_clk),
    .scan_clk       (scan_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
);

// ----------------------------------------------------------------------------
// Checks
// ----------------------------------------------------------------------------

// The window opens once both resets have acted for 32 clk_g2 cycles, and
// stays open through the release.
localparam real HOLD_NS   = 80.0;
localparam real OPEN_NS   = 32.0;
localparam real AFTER_NS  = 240.0;

reg     checking    = 1'b0;
integer failures    = 0;
integer core_edges  = 0;
integer ring_edges  = 0;

// Per output: unknown samples and the first time one was seen
int      unknown_count [string];
realtime unknown_first [string];
string   unknown_value [string];

task automatic report(input string name, input string value);
    failures = failures + 1;
    if (!unknown_count.exists(name)) begin
        unknown_count[name] = 0;
        unknown_first[name] = $realtime;
        unknown_value[name] = value;
    end
    unknown_count[name] = unknown_count[name] + 1;
endtask

always @(negedge tx_clk) begin
    if (checking) begin
        core_edges = core_edges + 1;
        if ($isunknown(tx_valid))    report("tx_valid", $sformatf("%b", tx_valid));
        if ($isunknown(tx_sop))      report("tx_sop", $sformatf("%b", tx_sop));
        if ($isunknown(tx_eop))      report("tx_eop", $sformatf("%b", tx_eop));
        if ($isunknown(tx_dw_valid)) report("tx_dw_valid", $sformatf("%b", tx_dw_valid));
        if ($isunknown(tx_beat))     report("tx_beat", $sformatf("%b", tx_beat));
        if ($isunknown(scan_out))    report("scan_out", $sformatf("%b", scan_out));
    end
end

always @(negedge ring_clk) begin
    if (checking) begin
        ring_edges = ring_edges + 1;
        if ($isunknown(ring_out_frame)) report("ring_out_frame", $sformatf("%b", ring_out_frame));
    end
end

// tx_clk itself must be known, or the samples above would never be taken.
always #0.05 begin
    if (checking && $isunknown(tx_clk))
        report("tx_clk", $sformatf("%b", tx_clk));
end

// ----------------------------------------------------------------------------
// Sequence
// ----------------------------------------------------------------------------

integer seed;
real    core_release_ns;
real    ring_release_ns;

initial begin
    if (!$value$plusargs("seed=%d", seed))
        seed = 1;
    core_release_ns = HOLD_NS + ($urandom(seed) % 4000) / 1000.0;
    ring_release_ns = HOLD_NS + ($urandom % 8000) / 1000.0;

    #(OPEN_NS);
    checking = 1'b1;

    fork
        #(core_release_ns - OPEN_NS) core_rst_n = 1'b1;
        #(ring_release_ns - OPEN_NS) ring_rst_n = 1'b1;
    join
    $display("RESET_X core_rst_n released at %0.3f ns, ring_rst_n at %0.3f ns", core_release_ns, ring_release_ns);

    #(AFTER_NS);
    checking = 1'b0;

    if (core_edges < 100 || ring_edges < 20) begin
        failures = failures + 1;
        $display("RESET_X too few clock edges seen: %0d on tx_clk, %0d on ring_clk", core_edges, ring_edges);
    end

    foreach (unknown_count[name])
        $display("RESET_X unknown %s = %s first at %0.3f ns, %0d samples, %s", name, unknown_value[name],
                 unknown_first[name], unknown_count[name],
                 unknown_first[name] < core_release_ns ? "from reset on" : "after the release");

    if (failures == 0) begin
        $display("RESET_X PASS (%0d tx_clk and %0d ring_clk edges checked)", core_edges, ring_edges);
    end else begin
        $display("RESET_X FAIL (%0d unknown samples)", failures);
        $error("control outputs unknown after reset");
    end
    $finish;
end

endmodule
