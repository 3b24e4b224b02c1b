// ============================================================================
// rate_switch_tb.sv   core_clk pulses and beats across rate switches and resets
// ============================================================================

`timescale 1ns/1ps

`ifndef CORE_MUX_OUTPUT
`define CORE_MUX_OUTPUT dut.\u_clkrst.u_core_test_mux.u_mux .Y
`endif

`ifndef MACRO_CLOCK_PIN
`define MACRO_CLOCK_PIN dut.\u_back.u_replay.u_data0.u_ram .clk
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
reg         rx_ack_valid  = 1'b0;
reg [11:0]  rx_ack_seq    = 12'd0;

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
    .rx_ack_valid   (rx_ack_valid),
    .rx_ack_nak     (1'b0),
    .rx_ack_seq     (rx_ack_seq),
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
realtime shortest_high [3] = '{1.0e3, 1.0e3, 1.0e3};
realtime shortest_low  [3] = '{1.0e3, 1.0e3, 1.0e3};
int      pulses        [3];
string   point_name    [3] = '{"mux output", "tx_clk", "SRAM clock pin"};

task automatic fail(input string text);
    failures++;
    if (failures <= 20)
        $display("RATE_SWITCH %s at %0.3f ns", text, $realtime);
endtask

// Point 0 is the mux output, point 1 the tx_clk port, point 2 the clock pin
// of a replay data SRAM behind its clock gate, which passes core_clk only
// in the cycles that write or read that SRAM.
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

realtime macro_edge;

always @(`MACRO_CLOCK_PIN)
    pulse_edge(2, `MACRO_CLOCK_PIN, macro_edge);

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
realtime longest_period = 0.0;

always @(posedge tx_clk) begin : rate_watch
    automatic realtime period = $realtime - last_rise;
    automatic int      kind   = NONE;
    if (period > GEN3_PERIOD - 0.020 && period < GEN3_PERIOD + 0.020)
        kind = GEN3;
    else if (period > GEN2_PERIOD - 0.030 && period < GEN2_PERIOD + 0.030)
        kind = GEN2;
    steady_periods = (kind == period_kind && kind != NONE) ? steady_periods + 1 : 1;
    period_kind = kind;
    if (checking && period > longest_period)
        longest_period = period;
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
// Beat enable
// ----------------------------------------------------------------------------

// The rule for tx_beat is set by the sequence below once a rate and
// CONTROL.gen1 are settled, and applies from the eighth tx_clk edge after
// that, which covers the synchronizers between the clock mux, CONTROL and
// tx_beat. A low tx_beat at two edges in a row is a lost beat at any time.
localparam int BEAT_FREE   = 0;
localparam int BEAT_EVERY  = 1;
localparam int BEAT_SECOND = 2;
localparam int BEAT_SETTLE = 8;

int   beat_rule   = BEAT_FREE;
int   rule_edges  = 0;
int   beat_edges  [3];
int   beat_count  [3];
logic last_beat   = 1'b1;

task automatic set_beat_rule(input int rule);
    if (rule != beat_rule) begin
        beat_rule  = rule;
        rule_edges = 0;
    end
endtask

always @(posedge tx_clk) begin : beat_watch
    automatic int rule = rule_edges >= BEAT_SETTLE ? beat_rule : BEAT_FREE;
    if (checking) begin
        if ($isunknown(tx_beat)) begin
            fail($sformatf("tx_beat is %b", tx_beat));
        end else begin
            if (!tx_beat && !last_beat)
                fail("tx_beat low at two edges in a row, a beat lost");
            if (rule == BEAT_EVERY && !tx_beat)
                fail("tx_beat low at Gen3 or Gen2, a beat lost");
            if (rule == BEAT_SECOND && tx_beat && last_beat)
                fail("tx_beat high at two edges in a row at Gen1, a beat repeated");
            beat_edges[rule]++;
            beat_count[rule] += tx_beat;
        end
    end
    rule_edges++;
    last_beat = tx_beat;
end

// ----------------------------------------------------------------------------
// Transfers
// ----------------------------------------------------------------------------

// The script runs one stream of 256-byte memory writes with a counting
// payload, so every TLP has 17 beats, its sequence number follows the last,
// and the payload DWs count up by one across TLPs. A lost beat shows as a
// step forward and a repeated beat as a step back. tx_ready is tied high and
// every TLP is acknowledged, so no replay is due.
localparam logic [31:0] BASE_ADDRESS = 32'h4000_0000;
localparam logic [31:0] HEADER_DW0   = 32'h4000_0040;
localparam int          TLP_BEATS    = 17;
localparam realtime     RESET_CUT    = 1.0;

bit        in_tlp        = 1'b0;
int        tlp_beat      = 0;
int        tlp_number    = 0;
bit [11:0] next_seq      = 12'd0;
bit [31:0] next_payload  = BASE_ADDRESS;
int        transfers     = 0;
int        tlps          = 0;
int        lost          = 0;
int        repeated      = 0;
int        cut_beats     = 0;
int        cut_tlps      = 0;
realtime   latest_cut    = 0.0;
realtime   reset_edge    = 0.0;
bit        ack_due       = 1'b0;
bit [11:0] ack_seq;

task automatic step(input string what, input int difference, input string unit);
    if (difference > 0)
        lost++;
    else
        repeated++;
    fail($sformatf("%s, %0d %s %s", what, difference > 0 ? difference : -difference, unit,
                   difference > 0 ? "lost" : "repeated"));
endtask

task automatic take_beat();
    bit [31:0] lane [4];
    int        first_lane = 0;
    int        last_lane  = 3;
    bit        final_beat;

    transfers++;
    foreach (lane[index])
        lane[index] = tx_data[32 * index +: 32];

    if (tx_sop === 1'b1) begin
        if (in_tlp) begin
            fail($sformatf("TLP %0d cut after %0d beats", next_seq - 12'd1, tlp_beat));
        end
        in_tlp   = 1'b1;
        tlp_beat = 0;
        if (tx_seq !== next_seq)
            step($sformatf("sequence number %0d", tx_seq), int'(signed'(12'(tx_seq - next_seq))), "TLPs");
        next_seq = tx_seq + 12'd1;
        if (lane[0] !== HEADER_DW0)
            fail($sformatf("header DW0 %h", lane[0]));
        if (lane[2] !== BASE_ADDRESS + 32'(tlp_number) * 32'd256)
            fail($sformatf("address %h in TLP %0d after reset", lane[2], tlp_number));
        first_lane = 3;
    end else if (!in_tlp) begin
        fail("beat outside a TLP");
        return;
    end

    final_beat = tlp_beat == TLP_BEATS - 1;
    if (final_beat)
        last_lane = 2;
    if (tx_eop !== final_beat || tx_dw_valid !== (final_beat ? 4'h7 : 4'hF))
        fail($sformatf("beat %0d of a TLP with eop %b and DW valid %h", tlp_beat, tx_eop, tx_dw_valid));
    if (final_beat && lane[3] !== 32'd0)
        fail($sformatf("unused lane %h", lane[3]));

    for (int index = first_lane; index <= last_lane; index++) begin
        if ($isunknown(lane[index])) begin
            fail($sformatf("payload DW %h", lane[index]));
        end else if (lane[index] !== next_payload) begin
            step($sformatf("payload DW %h", lane[index]), int'(signed'(lane[index] - next_payload)), "DWs");
        end
        next_payload = lane[index] + 32'd1;
    end

    tlp_beat++;
    if (tx_eop === 1'b1 || tlp_beat == TLP_BEATS) begin
        in_tlp  = 1'b0;
        tlps++;
        tlp_number++;
        ack_seq = tx_seq;
        ack_due = 1'b1;
    end
endtask

// Every beat with tx_valid and tx_beat high is transferred. tx_valid falls
// with the asynchronous core reset, a little after core_rst_n, so a beat
// within RESET_CUT of the reset is counted as cut, not as a fault.
always @(posedge tx_clk) begin : transfer_watch
    if (tx_valid === 1'b1 && tx_beat === 1'b1) begin
        if (core_rst_n !== 1'b1) begin
            cut_beats++;
            if ($realtime - reset_edge > latest_cut)
                latest_cut = $realtime - reset_edge;
            if ($realtime - reset_edge > RESET_CUT)
                fail("beat transferred in core reset");
        end else begin
            take_beat();
        end
    end else if (checking && core_rst_n === 1'b1 && $isunknown({tx_valid, tx_beat})) begin
        fail($sformatf("tx_valid %b, tx_beat %b", tx_valid, tx_beat));
    end
end

// Acks go out on the falling edge, half a cycle from the edge that takes them.
always @(negedge tx_clk) begin
    rx_ack_valid = ack_due;
    rx_ack_seq   = ack_seq;
    ack_due      = 1'b0;
end

always @(negedge core_rst_n) begin
    reset_edge = $realtime;
    if (in_tlp)
        cut_tlps++;
    in_tlp       = 1'b0;
    tlp_number   = 0;
    next_seq     = 12'd0;
    next_payload = BASE_ADDRESS;
    ack_due      = 1'b0;
end

// Output timing at the port against tx_clk
realtime port_rise       = 0.0;
realtime output_change   = 0.0;
bit      output_changed  = 1'b0;
realtime shortest_after  = 1.0e3;
realtime shortest_before = 1.0e3;

always @(tx_beat or tx_sop or tx_data[0]) begin
    if (checking && core_rst_n === 1'b1) begin
        if ($realtime - port_rise < shortest_after)
            shortest_after = $realtime - port_rise;
        output_change  = $realtime;
        output_changed = 1'b1;
    end
end

always @(posedge tx_clk) begin
    if (output_changed && $realtime - output_change < shortest_before)
        shortest_before = $realtime - output_change;
    output_changed = 1'b0;
    port_rise      = $realtime;
end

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

// A request is sent again after an error response, which comes back while
// the core is still in reset.
task automatic request(input bit [3:0] command, input bit [15:0] words [$], input string what);
    bit        timed_out;
    bit [15:0] frame [$];
    for (int attempt = 0; attempt < 8; attempt++) begin
        tag++;
        frame = words;
        frame.push_front({4'h0, command, tag});
        send_frame(frame);
        receive_frame(timed_out);
        if (timed_out) begin
            fail($sformatf("no response to %s", what));
            return;
        end
        if (answer[0] == {4'h0, 4'h8, tag})
            return;
        repeat (8) @(negedge ring_clk);
    end
    fail($sformatf("%s refused eight times", what));
endtask

localparam bit [15:0] ADDR_CONTROL    = 16'h0002;
localparam bit [15:0] ADDR_INF_CREDIT = 16'h0006;

task automatic write_register(input bit [15:0] address, input bit [15:0] value);
    request(4'h1, '{address, value}, $sformatf("a write of register %0h", address));
endtask

task automatic write_script(input bit [9:0] entry, input bit [127:0] descriptor);
    bit [15:0] words [$];
    words.push_back({5'd0, 1'b0, entry});
    for (int word = 0; word < 8; word++)
        words.push_back(descriptor[16 * word +: 16]);
    request(4'h3, words, $sformatf("a write of script entry %0d", entry));
endtask

// CONTROL: run, link_ready, gen3 and gen1 as chosen
bit gen1 = 1'b0;

task automatic write_control(input bit gen3);
    write_register(ADDR_CONTROL, {12'd0, 1'b1, gen1, gen3, 1'b1});
endtask

// Script entry 0 starts stream 0 with 65,536 TLPs of 64 DWs, counting payload
// from the address, first and last byte enables F. Entry 1 ends the script.
localparam bit [127:0] STREAM_DESCRIPTOR = {32'd0, BASE_ADDRESS, 12'd0, 16'd0, 4'hF, 4'hF,
                                            10'd64, 1'b0, 2'd0, 1'b0, 2'd1, 1'b0, 2'd0, 5'd0, 4'h1};

// After power-up and after every core reset the credits are opened and the
// script starts again, at Gen2 or Gen1.
task automatic start_traffic();
    gen1 = $urandom_range(0, 2) == 0;
    write_register(ADDR_INF_CREDIT, 16'h003F);
    write_control(1'b0);
    set_beat_rule(gen1 ? BEAT_SECOND : BEAT_EVERY);
endtask

// Gen1 acts at Gen2 only, so while it stays clear tx_beat must stay high
// straight through a switch.
task automatic request_rate(input int target);
    bit gen1_before = gen1;
    if (target == GEN2)
        gen1 = $urandom_range(0, 2) == 0;
    if (gen1_before || gen1)
        set_beat_rule(BEAT_FREE);
    write_control(target == GEN3);
endtask

task automatic rate_reached(input int target, input string what);
    wait_rate(target, what);
    set_beat_rule(target == GEN2 && gen1 ? BEAT_SECOND : BEAT_EVERY);
endtask

// ----------------------------------------------------------------------------
// Core reset at a random phase
// ----------------------------------------------------------------------------

int core_resets = 0;

// Held 12 ns or more, which covers the 16 clk_g3 cycles that close the Gen3 branch
task automatic core_reset();
    #($urandom_range(0, 4999) * 1ps);
    set_beat_rule(BEAT_FREE);
    core_rst_n = 1'b0;
    #(12.0 + $urandom_range(0, 24999) * 1ps);
    core_rst_n = 1'b1;
    core_resets++;
    wait_rate(GEN2, "core reset");
    start_traffic();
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
    write_script(10'd0, STREAM_DESCRIPTOR);
    write_script(10'd1, 128'd0);
    start_traffic();
    checking = 1'b1;

    while ((up < SWITCHES || down < SWITCHES) && failures == 0) begin
        random_pause();
        request_rate(GEN3);

        // A reversal while the switch is still under way
        if ($urandom_range(0, 9) == 0) begin
            request_rate(GEN2);
            rate_reached(GEN2, "reversal");
            reversals++;
            continue;
        end

        // A core reset in the middle of the switch
        if ($urandom_range(0, 19) == 0) begin
            core_reset();
            continue;
        end

        rate_reached(GEN3, "switch to Gen3");
        up++;
        random_pause();

        if ($urandom_range(0, 9) == 0) begin
            core_reset();
        end else begin
            request_rate(GEN2);
            rate_reached(GEN2, "switch to Gen2");
            down++;
        end
    end

    checking = 1'b0;
    if (pulses[0] - pulses[1] > 1 || pulses[1] - pulses[0] > 1)
        fail($sformatf("%0d pulses at the mux output and %0d at tx_clk", pulses[0], pulses[1]));
    if (transfers == 0)
        fail("no beat transferred");

    $display("RATE_SWITCH %0d switches to Gen3, %0d to Gen2, %0d reversals, %0d core resets, Gen3 grant %0d at power-up",
             up, down, reversals, core_resets, power_up_grant);
    $display("RATE_SWITCH core clock: %0d pulses at the mux output, %0d at tx_clk, longest tx_clk period %0.2f ns",
             pulses[0], pulses[1], longest_period);
    $display("RATE_SWITCH shortest pulse: mux output high %0.0f ps, low %0.0f ps; tx_clk high %0.0f ps, low %0.0f ps",
             shortest_high[0] * 1000.0, shortest_low[0] * 1000.0, shortest_high[1] * 1000.0,
             shortest_low[1] * 1000.0);
    $display("RATE_SWITCH SRAM clock pin: %0d pulses, shortest high %0.0f ps, low %0.0f ps",
             pulses[2], shortest_high[2] * 1000.0, shortest_low[2] * 1000.0);
    if (pulses[2] == 0)
        fail("no pulse at the SRAM clock pin");
    $display("RATE_SWITCH tx_beat: %0d of %0d edges at Gen3 or Gen2, %0d of %0d at Gen1, %0d edges while settling",
             beat_count[BEAT_EVERY], beat_edges[BEAT_EVERY], beat_count[BEAT_SECOND], beat_edges[BEAT_SECOND],
             beat_edges[BEAT_FREE]);
    $display("RATE_SWITCH transfers: %0d beats in %0d TLPs checked, %0d lost, %0d repeated",
             transfers, tlps, lost, repeated);
    $display("RATE_SWITCH core reset: %0d TLPs cut, %0d beats with tx_valid up to %0.0f ps after core_rst_n fell",
             cut_tlps, cut_beats, latest_cut * 1000.0);
    $display("RATE_SWITCH tx outputs change %0.0f ps or more after a tx_clk rise and %0.0f ps or more before the next",
             shortest_after * 1000.0, shortest_before * 1000.0);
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
