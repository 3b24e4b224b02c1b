// ============================================================================
// rate_switch_tb.sv   core_clk pulses across rate switches and resets
// ============================================================================

`timescale 1ns/1ps

`ifndef CORE_MUX_OUTPUT
`define CORE_MUX_OUTPUT dut.\u_clkrst.u_core_test_mux.u_mux .Y
`endif

`ifndef GEN3_GRANT_INPUT
`define GEN3_GRANT_INPUT dut.\u_clkrst.g3_grant$_DFF_P_ .D
`endif

module rate_switch_tb;

// ----------------------------------------------------------------------------
// Limits and run length
// ----------------------------------------------------------------------------

localparam realtime MIN_PULSE     = 0.280;
localparam realtime GEN3_PERIOD   = 0.625;
localparam realtime GEN2_PERIOD   = 1.001;
parameter  int      SWITCHES      = 100;
localparam int      PHASE_BINS    = 5;
localparam realtime SWITCH_LIMIT  = 500.0;
localparam realtime ANSWER_LIMIT  = 2000.0;

// ----------------------------------------------------------------------------
// Clocks and ports
// ----------------------------------------------------------------------------

reg         clk_g3        = 1'b0;
reg         clk_g2        = 1'b0;
reg         cap_clk       = 1'b0;
reg         ring_clk      = 1'b0;
reg         scan_clk      = 1'b0;
reg         core_rst_n    = 1'b0;
reg         ring_rst_n    = 1'b0;
reg [15:0]  ring_in_data  = 16'd0;
reg         ring_in_frame = 1'b0;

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

// clk_g2 runs 1 ps long and ring_clk 3 ps long, so that the phase between
// the sources drifts through every value instead of repeating every 5 ns.
initial begin
    #0.137;
    forever begin
        clk_g3 = 1'b1;
        #0.312;
        clk_g3 = 1'b0;
        #0.313;
    end
end

initial begin
    #0.421;
    forever begin
        clk_g2 = 1'b1;
        #0.500;
        clk_g2 = 1'b0;
        #0.501;
    end
end

initial begin
    #1.733;
    forever begin
        ring_clk = 1'b1;
        #2.001;
        ring_clk = 1'b0;
        #2.002;
    end
end

initial forever #0.625 cap_clk  = ~cap_clk;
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
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .cap_in_data    (272'd0),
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
// Pulse checks
// ----------------------------------------------------------------------------

bit      checking = 1'b0;
int      failures = 0;
realtime shortest_high [2] = '{1.0e3, 1.0e3};
realtime shortest_low  [2] = '{1.0e3, 1.0e3};
int      pulses        [2];
string   point_name    [2] = '{"mux output", "tx_clk"};

task automatic fail(input string text);
    failures++;
    if (failures <= 20)
        $display("RATE_SWITCH %s at %0.3f ns", text, $realtime);
endtask

// Point 0 is the mux output, point 1 the tx_clk port.
task automatic pulse_edge(input int point, input logic value, inout realtime last_edge);
    realtime width = $realtime - last_edge;
    if (!checking) begin
        last_edge = $realtime;
        return;
    end
    if ($isunknown(value)) begin
        fail($sformatf("%s is %b", point_name[point], value));
    end else if (value) begin
        if (width < shortest_low[point])
            shortest_low[point] = width;
        if (width < MIN_PULSE)
            fail($sformatf("%s low for %0.0f ps", point_name[point], width * 1000.0));
    end else begin
        pulses[point]++;
        if (width < shortest_high[point])
            shortest_high[point] = width;
        if (width < MIN_PULSE)
            fail($sformatf("%s high for %0.0f ps", point_name[point], width * 1000.0));
    end
    last_edge = $realtime;
endtask

realtime mux_edge;
realtime port_edge;

always @(`CORE_MUX_OUTPUT)
    pulse_edge(0, `CORE_MUX_OUTPUT, mux_edge);

always @(tx_clk)
    pulse_edge(1, tx_clk, port_edge);

// ----------------------------------------------------------------------------
// Rate seen at tx_clk
// ----------------------------------------------------------------------------

// The rate is the one whose period the last four tx_clk periods all match.
localparam int GEN2 = 0;
localparam int GEN3 = 1;
localparam int NONE = 2;

int      rate = NONE;
int      steady_periods = 0;
int      period_kind = NONE;
realtime last_rise;

always @(posedge tx_clk) begin : rate_watch
    automatic realtime period = $realtime - last_rise;
    automatic int      kind   = NONE;
    if (period > GEN3_PERIOD - 0.020 && period < GEN3_PERIOD + 0.020)
        kind = GEN3;
    else if (period > GEN2_PERIOD - 0.030 && period < GEN2_PERIOD + 0.030)
        kind = GEN2;
    steady_periods = (kind == period_kind && kind != NONE) ? steady_periods + 1 : 1;
    period_kind = kind;
    if (steady_periods >= 4)
        rate = kind;
    else if (kind != rate)
        rate = NONE;
    last_rise = $realtime;
end

// Phase of clk_g3 against clk_g2 when each rate is reached
realtime g3_rise;
realtime g2_rise;
int      phase_bins [PHASE_BINS];

always @(posedge clk_g3) g3_rise = $realtime;
always @(posedge clk_g2) g2_rise = $realtime;

task automatic wait_rate(input int target, input string what);
    realtime start = $realtime;
    while (rate != target && $realtime - start < SWITCH_LIMIT)
        @(posedge tx_clk or negedge ring_clk);
    if (rate != target) begin
        fail($sformatf("%s: rate not reached within %0.0f ns", what, SWITCH_LIMIT));
    end else begin
        realtime phase = g3_rise - g2_rise;
        while (phase < 0.0)
            phase = phase + GEN3_PERIOD;
        phase_bins[int'($floor(phase / GEN3_PERIOD * PHASE_BINS)) % PHASE_BINS]++;
    end
endtask

// ----------------------------------------------------------------------------
// Ring master
// ----------------------------------------------------------------------------

bit [7:0]  tag = 8'd0;
bit [15:0] answer [$];

// Words leave on the falling edge of ring_clk, half a cycle from the edge
// that takes them.
task automatic send_frame(input bit [15:0] words [$]);
    foreach (words[index]) begin
        @(negedge ring_clk);
        ring_in_frame = 1'b1;
        ring_in_data  = words[index];
    end
    @(negedge ring_clk);
    ring_in_frame = 1'b0;
    ring_in_data  = 16'd0;
endtask

task automatic receive_frame(output bit timed_out);
    realtime start = $realtime;
    answer.delete();
    timed_out = 1'b0;
    while (!ring_out_frame && $realtime - start < ANSWER_LIMIT)
        @(negedge ring_clk);
    while (ring_out_frame === 1'b1) begin
        answer.push_back(ring_out_data);
        @(negedge ring_clk);
    end
    timed_out = answer.size() == 0;
endtask

// A write is sent again after an error response, which comes back while
// the core is still in reset.
task automatic write_control(input bit [15:0] value);
    bit timed_out;
    for (int attempt = 0; attempt < 8; attempt++) begin
        tag++;
        send_frame('{{4'h0, 4'h1, tag}, 16'h0002, value});
        receive_frame(timed_out);
        if (timed_out) begin
            fail("no response to a CONTROL write");
            return;
        end
        if (answer[0] == {4'h0, 4'h8, tag})
            return;
        repeat (8) @(negedge ring_clk);
    end
    fail("CONTROL write refused eight times");
endtask

// ----------------------------------------------------------------------------
// Core reset at a random phase
// ----------------------------------------------------------------------------

int core_resets = 0;

// Held 12 ns or more, which covers the 16 clk_g3 cycles that close the Gen3 branch
task automatic core_reset();
    #($urandom_range(0, 4999) * 1ps);
    core_rst_n = 1'b0;
    #(12.0 + $urandom_range(0, 24999) * 1ps);
    core_rst_n = 1'b1;
    core_resets++;
    wait_rate(GEN2, "core reset");
endtask

// ----------------------------------------------------------------------------
// Sequence
// ----------------------------------------------------------------------------

int up         = 0;
int down       = 0;
int reversals  = 0;
int seed       = 1;

task automatic random_pause();
    #($urandom_range(0, 59999) * 1ps);
endtask

// The Gen3 grant and its acknowledge loop through the clk_g3 domain have no
// reset, so in four states they would stay unknown for ever. The grant's
// input is therefore forced to a random power-up value for the first 10 ns,
// as silicon would power up, and released before any check.
bit power_up_grant;

initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    power_up_grant = $urandom_range(0, 1);
    force `GEN3_GRANT_INPUT = power_up_grant;
    #10.0;
    release `GEN3_GRANT_INPUT;

    // Power-up with both resets asserted and every clock running
    #30.0;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait_rate(GEN2, "power-up");
    repeat (4) @(negedge ring_clk);
    checking = 1'b1;

    while ((up < SWITCHES || down < SWITCHES) && failures == 0) begin
        random_pause();
        write_control(16'h0002);

        // A reversal while the switch is still under way
        if ($urandom_range(0, 9) == 0) begin
            write_control(16'h0000);
            wait_rate(GEN2, "reversal");
            reversals++;
            continue;
        end

        // A core reset in the middle of the switch
        if ($urandom_range(0, 19) == 0) begin
            core_reset();
            continue;
        end

        wait_rate(GEN3, "switch to Gen3");
        up++;
        random_pause();

        if ($urandom_range(0, 9) == 0) begin
            core_reset();
        end else begin
            write_control(16'h0000);
            wait_rate(GEN2, "switch to Gen2");
            down++;
        end
    end

    checking = 1'b0;
    $display("RATE_SWITCH %0d switches to Gen3, %0d to Gen2, %0d reversals, %0d core resets, Gen3 grant %0d at power-up",
             up, down, reversals, core_resets, power_up_grant);
    foreach (point_name[point])
        $display("RATE_SWITCH %s: %0d pulses, shortest high %0.0f ps, shortest low %0.0f ps",
                 point_name[point], pulses[point], shortest_high[point] * 1000.0,
                 shortest_low[point] * 1000.0);
    foreach (phase_bins[bin]) begin
        $display("RATE_SWITCH clk_g3 %3d to %3d ps after clk_g2 at %0d switches", bin * 125, bin * 125 + 125,
                 phase_bins[bin]);
        if (phase_bins[bin] == 0)
            fail($sformatf("no switch with the sources %0d to %0d ps apart", bin * 125, bin * 125 + 125));
    end

    if (failures == 0) begin
        $display("RATE_SWITCH PASS");
    end else begin
        $display("RATE_SWITCH FAIL (%0d faults)", failures);
        $error("rate switch");
    end
    $finish;
end

endmodule
