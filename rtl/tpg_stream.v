// ============================================================================
// tpg_stream.v    Stream engine: counters, header fields, payload seed
// ============================================================================

module tpg_stream (
    input  wire         clk,
    input  wire         rst_in,

    input  wire         load,
    input  wire [1:0]   ld_class,
    input  wire         ld_td,
    input  wire [1:0]   ld_source,
    input  wire         ld_armed,
    input  wire [1:0]   ld_trigger,
    input  wire [9:0]   ld_len,
    input  wire [10:0]  ld_dwords,
    input  wire [3:0]   ld_first_be,
    input  wire [3:0]   ld_last_be,
    input  wire [16:0]  ld_count,
    input  wire [10:0]  ld_start,
    input  wire [63:0]  ld_addr,
    input  wire         ld_is4,
    input  wire [8:0]   ld_data_credits,
    input  wire [8:0]   ld_beats3,
    input  wire         ld_extra_beat,

    input  wire [3:0]   trigger_q,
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
    output reg          is4,
    output reg  [9:0]   len,
    output reg  [3:0]   first_be,
    output reg  [3:0]   last_be,
    output reg  [63:0]  addr,
    output reg  [1:0]   source,
    output reg  [10:0]  start,
    output reg  [7:0]   pattern_bank,
    output reg  [127:0] gen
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
    reg [8:0]   beats3;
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

    wire [32:0] low_next   = {1'b0, addr[31:0]} + {20'd0, dwords, 2'b00};
    wire [31:0] high_next  = addr[63:32] + {31'd0, low_next[32]};
    wire        high_zero  = ~|addr[63:32];
    wire        high_ones  = &addr[63:32];
    wire        is4_next   = (tlp_class != CLASS_CPL) & (low_next[32] ? ~high_ones : ~high_zero);
    wire [8:0]  beats_next = beats3 + {8'd0, is4_next & extra_beat};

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
            more   <= ~ld_armed & (|ld_count[16:1]);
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
    // Fields and payload seed
    // ------------------------------------------------------------------------

    // After a grant the LFSR steps once per cycle until it reaches the first
    // block of the next TLP. A TLP takes at least as many beats as it has
    // blocks, so the seed is ready before the stream can be selected again.
    always @(posedge clk) begin
        if (load) begin
            tlp_class    <= ld_class;
            class_bits   <= {ld_class == CLASS_CPL, ld_class == CLASS_NP, ld_class != CLASS_CPL && ld_class != CLASS_NP};
            td           <= ld_td;
            source       <= ld_source;
            armed        <= ld_armed;
            trigger_sel  <= ld_trigger;
            len          <= ld_len;
            dwords       <= ld_dwords;
            first_be     <= ld_first_be;
            last_be      <= ld_last_be;
            count        <= ld_count;
            start        <= ld_start;
            pattern_bank <= ((ld_source == SOURCE_PATTERN) && (ld_class != CLASS_NP)) ? (8'd1 << ld_start[10:8]) : 8'd0;
            addr         <= ld_addr;
            is4          <= ld_is4;
            data_credits <= ld_data_credits;
            beats3       <= ld_beats3;
            extra_beat   <= ld_extra_beat;
            beats_max    <= ld_beats3 + {8'd0, ld_extra_beat};
            beats        <= ld_beats3 + {8'd0, ld_is4 & ld_extra_beat};
            one_beat     <= (ld_beats3 + {8'd0, ld_is4 & ld_extra_beat}) == 9'd1;
            gen          <= {~ld_addr, ld_addr};
        end else if (taken) begin
            count    <= count - 17'd1;
            is4      <= is4_next;
            beats    <= beats_next;
            one_beat <= (beats_next == 9'd1);
            if (tlp_class != CLASS_CPL)
                addr <= {high_next, low_next[31:0]};
            if (payload & (source == SOURCE_LFSR))
                gen <= lfsr_step(gen);
            if (payload & (source == SOURCE_COUNT))
                gen[31:0] <= gen[31:0] + {21'd0, dwords};
        end else if (skip != 9'd0) begin
            gen <= lfsr_step(gen);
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
