// ============================================================================
// tpg_stream.v    Stream engine: counters, header fields, payload seed
// ============================================================================

module tpg_stream (
    input  wire         clk,
    input  wire         rst_in,
    input  wire         test_enable,

    input  wire         load,
    input  wire [1:0]   load_class,
    input  wire         load_td,
    input  wire [1:0]   load_source,
    input  wire         load_armed,
    input  wire [1:0]   load_trigger,
    input  wire [9:0]   load_length,
    input  wire [10:0]  load_dwords,
    input  wire [3:0]   load_first_be,
    input  wire [3:0]   load_last_be,
    input  wire [16:0]  load_count,
    input  wire [10:0]  load_start,
    input  wire [63:0]  load_addr,
    input  wire         load_four_dw,
    input  wire [8:0]   load_data_credits,
    input  wire [8:0]   load_short_beats,
    input  wire         load_extra_beat,

    input  wire [3:0]   trigger_q,
    input  wire         granted,
    input  wire         take,
    input  wire         stop,

    output reg          busy,
    output reg          req,
    output reg          more,
    output reg          armed,
    output reg  [1:0]   tlp_class,
    output reg  [2:0]   class_bits,
    output reg  [8:0]   data_credits,
    output reg  [8:0]   beats_max,
    output reg  [8:0]   beats,
    output reg          one_beat,
    output reg          td,
    output reg          four_dw,
    output reg  [9:0]   length,
    output reg  [3:0]   first_be,
    output reg  [3:0]   last_be,
    output reg  [63:0]  addr,
    output reg  [1:0]   source,
    output reg  [10:0]  start,
    output reg  [7:0]   pattern_bank,
    output reg  [127:0] seed
);

    localparam [1:0] CLASS_NP  = 2'd1;
    localparam [1:0] CLASS_CPL = 2'd2;

    localparam [1:0] SOURCE_LFSR    = 2'd0;
    localparam [1:0] SOURCE_COUNT   = 2'd1;
    localparam [1:0] SOURCE_PATTERN = 2'd2;

    reg         rst;
    reg         settle;
    reg [1:0]   trigger_sel;
    reg [16:0]  count;
    reg [8:0]   skip;
    reg [10:0]  dwords;
    reg [8:0]   short_beats;
    reg         extra_beat;

    always @(posedge clk)
        rst <= rst_in;

    // ------------------------------------------------------------------------
    // Next TLP
    // ------------------------------------------------------------------------

    // count holds the TLPs left, the presented one included.
    wire count_two   = |count[16:1];
    wire count_three = |count[16:2] | (count[1] & count[0]);
    wire trigger_hit = trigger_q[trigger_sel];
    wire taken       = take & busy;
    wire payload     = (tlp_class != CLASS_NP);

    wire [32:0] low_next     = {1'b0, addr[31:0]} + {20'd0, dwords, 2'b00};
    wire [31:0] high_next    = addr[63:32] + {31'd0, low_next[32]};
    wire        high_zero    = ~|addr[63:32];
    wire        high_ones    = &addr[63:32];
    wire        four_dw_next = (tlp_class != CLASS_CPL) & (low_next[32] ? ~high_ones : ~high_zero);
    wire [8:0]  beats_next   = short_beats + {8'd0, four_dw_next & extra_beat};

    // ------------------------------------------------------------------------
    // Request and state
    // ------------------------------------------------------------------------

    // The first request comes one cycle after the load, once the arbiter has
    // registered eligibility for the new needs.
    always @(posedge clk) begin
        if (rst) begin
            busy   <= 1'b0;
            req    <= 1'b0;
            more   <= 1'b0;
            settle <= 1'b0;
        end else if (load) begin
            busy   <= 1'b1;
            req    <= 1'b0;
            more   <= ~load_armed & (|load_count[16:1]);
            settle <= 1'b1;
        end else if (stop) begin
            busy   <= 1'b0;
            req    <= 1'b0;
            more   <= 1'b0;
            settle <= 1'b0;
        end else if (taken) begin
            busy <= count_two;
            req  <= count_two & (~armed | trigger_hit);
            more <= ~armed & count_three;
        end else if (settle) begin
            settle <= 1'b0;
            req    <= ~armed | trigger_hit;
        end else if (busy & armed & ~req & trigger_hit) begin
            req <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (rst)
            skip <= 9'd0;
        else if (load)
            skip <= 9'd0;
        else if (taken & payload & (source == SOURCE_LFSR))
            skip <= data_credits - 9'd1;
        else if (skip != 9'd0)
            skip <= skip - 9'd1;
    end

    // ------------------------------------------------------------------------
    // Clock gates
    // ------------------------------------------------------------------------

    // The fields' gate opens exactly at a load, so the fields have no hold
    // multiplexer. take is decided late in the crossbar, so the counters'
    // gate opens for as long as this stream's grant waits in grant_q, and
    // while the seed steps on after a take.
    wire fields_clk;
    wire counters_clk;

    tpg_clock_gate u_fields_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (test_enable),
        .gated_clk   (fields_clk)
    );

    tpg_clock_gate u_counters_gate (
        .clk         (clk),
        .enable      (load | granted | (skip != 9'd0)),
        .test_enable (test_enable),
        .gated_clk   (counters_clk)
    );

    // ------------------------------------------------------------------------
    // Fields
    // ------------------------------------------------------------------------

    always @(posedge fields_clk) begin
        tlp_class    <= load_class;
        class_bits   <= {load_class == CLASS_CPL, load_class == CLASS_NP, load_class != CLASS_CPL && load_class != CLASS_NP};
        td           <= load_td;
        source       <= load_source;
        armed        <= load_armed;
        trigger_sel  <= load_trigger;
        length       <= load_length;
        dwords       <= load_dwords;
        first_be     <= load_first_be;
        last_be      <= load_last_be;
        start        <= load_start;
        pattern_bank <= ((load_source == SOURCE_PATTERN) && (load_class != CLASS_NP)) ? (8'd1 << load_start[10:8]) : 8'd0;
        data_credits <= load_data_credits;
        short_beats  <= load_short_beats;
        extra_beat   <= load_extra_beat;
        beats_max    <= load_short_beats + {8'd0, load_extra_beat};
    end

    // ------------------------------------------------------------------------
    // Counters and payload seed
    // ------------------------------------------------------------------------

    // After a grant the LFSR steps once per cycle until it reaches the first
    // block of the next TLP. A TLP takes at least as many beats as it has
    // blocks, so the seed is ready before the stream can be selected again.
    always @(posedge counters_clk) begin
        if (load) begin
            count    <= load_count;
            addr     <= load_addr;
            four_dw  <= load_four_dw;
            beats    <= load_short_beats + {8'd0, load_four_dw & load_extra_beat};
            one_beat <= (load_short_beats + {8'd0, load_four_dw & load_extra_beat}) == 9'd1;
            seed     <= {~load_addr, load_addr};
        end else if (taken) begin
            count    <= count - 17'd1;
            four_dw  <= four_dw_next;
            beats    <= beats_next;
            one_beat <= (beats_next == 9'd1);
            if (tlp_class != CLASS_CPL)
                addr <= {high_next, low_next[31:0]};
            if (payload & (source == SOURCE_LFSR))
                seed <= lfsr_step(seed);
            if (payload & (source == SOURCE_COUNT))
                seed[31:0] <= seed[31:0] + {21'd0, dwords};
        end else if (skip != 9'd0) begin
            seed <= lfsr_step(seed);
        end
    end

    // ------------------------------------------------------------------------
    // LFSR block step: multiply by x^128 modulo x^128 + x^7 + x^2 + x + 1
    // ------------------------------------------------------------------------

    function [127:0] lfsr_step;
        input [127:0] value;
        reg   [134:0] product;
        reg   [6:0]   high;
        begin
            product   = {7'd0, value} ^ {6'd0, value, 1'b0} ^ {5'd0, value, 2'b00} ^ {value, 7'd0};
            high      = product[134:128];
            lfsr_step = product[127:0] ^ {121'd0, high} ^ {120'd0, high, 1'b0} ^ {119'd0, high, 2'b00} ^ {114'd0, high, 7'd0};
        end
    endfunction

endmodule
