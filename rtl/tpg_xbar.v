// ============================================================================
// tpg_xbar.v    Field-assembly crossbar and pattern store
// ============================================================================

module tpg_xbar #(
    parameter NUM_STREAMS = 16
) (
    input  wire                        clk,
    input  wire                        rst_in,
    input  wire                        test_enable,

    input  wire [NUM_STREAMS-1:0]      grant_q,
    input  wire [NUM_STREAMS-1:0]      grant_pattern,
    input  wire                        grant_valid,
    output wire                        take,
    output wire                        accept,

    input  wire [NUM_STREAMS-1:0]      stream_td,
    input  wire [NUM_STREAMS-1:0]      stream_four_dw,
    input  wire [NUM_STREAMS-1:0]      stream_one_beat,
    input  wire [2*NUM_STREAMS-1:0]    stream_class,
    input  wire [2*NUM_STREAMS-1:0]    stream_source,
    input  wire [10*NUM_STREAMS-1:0]   stream_length,
    input  wire [4*NUM_STREAMS-1:0]    stream_first_be,
    input  wire [4*NUM_STREAMS-1:0]    stream_last_be,
    input  wire [64*NUM_STREAMS-1:0]   stream_addr,
    input  wire [11*NUM_STREAMS-1:0]   stream_start,
    input  wire [8*NUM_STREAMS-1:0]    stream_pattern_bank,
    input  wire [128*NUM_STREAMS-1:0]  stream_seed,
    input  wire [9*NUM_STREAMS-1:0]    stream_beats,
    input  wire [9*NUM_STREAMS-1:0]    stream_data_credits,

    input  wire [15:0]                 reg_requester_id,

    input  wire [7:0]                  tag_value,
    input  wire                        tag_valid,
    input  wire                        table_force,
    output wire                        tag_alloc,
    output wire [31:0]                 alloc_addr,
    output wire [9:0]                  alloc_length,
    output wire [4:0]                  alloc_stream,

    input  wire                        store_start,
    input  wire                        store_write,
    input  wire [1:0]                  store_sel,
    input  wire [10:0]                 store_index,
    input  wire [127:0]                store_wdata,
    output reg                         pattern_store_done,
    output wire [127:0]                pattern_store_rdata,

    input  wire                        be_hold,
    output reg                         fe_valid,
    output reg                         fe_sop,
    output reg                         fe_eop,
    output reg  [127:0]                fe_data,
    output reg  [3:0]                  fe_dw_valid,
    output reg                         fe_td,
    output reg  [1:0]                  fe_class,
    output reg  [8:0]                  fe_data_credits,
    output reg  [8:0]                  fe_beats
);

    localparam [1:0] CLASS_NP     = 2'd1;
    localparam [1:0] CLASS_CPL    = 2'd2;
    localparam [1:0] SOURCE_COUNT = 2'd1;

    integer i;

    reg rst;

    always @(posedge clk)
        rst <= rst_in;

    // ------------------------------------------------------------------------
    // Stage 4: granted stream's fields
    // ------------------------------------------------------------------------

    reg         sel_td;
    reg         sel_four_dw;
    reg         sel_one_beat;
    reg [1:0]   sel_class;
    reg [1:0]   sel_source;
    reg [9:0]   sel_length;
    reg [3:0]   sel_first_be;
    reg [3:0]   sel_last_be;
    reg [63:0]  sel_addr;
    reg [10:0]  sel_start;
    reg [7:0]   sel_bank;
    reg [127:0] sel_seed;
    reg [8:0]   sel_beats;
    reg [8:0]   sel_data_credits;
    reg [4:0]   sel_stream;

    always @* begin
        sel_td           = 1'b0;
        sel_four_dw          = 1'b0;
        sel_one_beat     = 1'b0;
        sel_class        = 2'd0;
        sel_source       = 2'd0;
        sel_length          = 10'd0;
        sel_first_be     = 4'd0;
        sel_last_be      = 4'd0;
        sel_addr         = 64'd0;
        sel_start        = 11'd0;
        sel_bank         = 8'd0;
        sel_seed          = 128'd0;
        sel_beats        = 9'd0;
        sel_data_credits = 9'd0;
        sel_stream       = 5'd0;
        for (i = 0; i < NUM_STREAMS; i = i + 1) begin
            sel_td           = sel_td | (stream_td[i] & grant_q[i]);
            sel_four_dw          = sel_four_dw | (stream_four_dw[i] & grant_q[i]);
            sel_one_beat     = sel_one_beat | (stream_one_beat[i] & grant_q[i]);
            sel_class        = sel_class | (stream_class[2*i +: 2] & {2{grant_q[i]}});
            sel_source       = sel_source | (stream_source[2*i +: 2] & {2{grant_q[i]}});
            sel_length          = sel_length | (stream_length[10*i +: 10] & {10{grant_q[i]}});
            sel_first_be     = sel_first_be | (stream_first_be[4*i +: 4] & {4{grant_q[i]}});
            sel_last_be      = sel_last_be | (stream_last_be[4*i +: 4] & {4{grant_q[i]}});
            sel_addr         = sel_addr | (stream_addr[64*i +: 64] & {64{grant_q[i]}});
            sel_start        = sel_start | (stream_start[11*i +: 11] & {11{grant_pattern[i]}});
            sel_bank         = sel_bank | (stream_pattern_bank[8*i +: 8] & {8{grant_pattern[i]}});
            sel_seed          = sel_seed | (stream_seed[128*i +: 128] & {128{grant_q[i]}});
            sel_beats        = sel_beats | (stream_beats[9*i +: 9] & {9{grant_q[i]}});
            sel_data_credits = sel_data_credits | (stream_data_credits[9*i +: 9] & {9{grant_q[i]}});
            sel_stream       = sel_stream | (i[4:0] & {5{grant_q[i]}});
        end
    end

    // The last beat has ((H + P + TD - 1) mod 4) + 1 valid lanes, and a
    // digest is its highest one.
    wire       sel_np      = (sel_class == CLASS_NP);
    wire       sel_pattern = |sel_bank;
    wire       sel_count   = (sel_source == SOURCE_COUNT);
    wire [1:0] sel_rest    = (sel_four_dw ? 2'd0 : 2'd3) + (sel_np ? 2'd0 : sel_length[1:0]) + {1'b0, sel_td};
    wire [3:0] sel_tail    = last_lanes(sel_rest);
    wire [3:0] sel_top     = last_lane(sel_rest);

    // ------------------------------------------------------------------------
    // Stage 4: beat issue
    // ------------------------------------------------------------------------

    reg         pattern_force;
    reg  [8:0]  pending;
    reg         tlp_td;
    reg         tlp_four_dw;
    reg         tlp_count;
    reg         tlp_pattern;
    reg  [1:0]  tlp_class;
    reg  [3:0]  tlp_tail;
    reg  [3:0]  tlp_top;
    reg  [10:0] tlp_paddr;
    reg  [8:0]  tlp_reads;

    reg          s5_valid;
    reg          s5_fresh;
    reg          s5_held;
    reg  [127:0] s5_data;
    reg          s6_valid;
    reg          s6_sop;
    reg  [1:0]   s6_class;

    // be_hold stops stages 4 to 6 and the output register. A missing tag or
    // a forced table read stops stages 4 to 6 and sends a bubble. A forced
    // ring access to the pattern store stops stage 4 only.
    wire tag_need    = s6_valid & s6_sop & (s6_class == CLASS_NP);
    wire tag_stall   = tag_need & (table_force | ~tag_valid);
    wire advance     = ~be_hold & ~tag_stall;
    wire issue_ok    = advance & ~pattern_force;
    wire issue_later = issue_ok & ~grant_valid & (|pending[8:1]);
    wire issue       = take | issue_later;

    assign take   = grant_valid & issue_ok;
    assign accept = issue_ok & (grant_valid ? sel_one_beat : (pending <= 9'd2));

    wire        beat_eop     = take ? sel_one_beat : (pending == 9'd2);
    wire        beat_td      = take ? sel_td : tlp_td;
    wire        beat_four_dw = take ? sel_four_dw : tlp_four_dw;
    wire [1:0]  beat_class   = take ? sel_class : tlp_class;
    wire        beat_count   = take ? sel_count : tlp_count;
    wire        beat_pattern = take ? sel_pattern : (tlp_pattern & (|tlp_reads[8:1]));
    wire [3:0]  beat_tail    = take ? sel_tail : tlp_tail;
    wire [3:0]  beat_top     = take ? sel_top : tlp_top;
    wire [10:0] beat_paddr   = take ? sel_start : tlp_paddr;
    wire [3:0]  beat_lanes   = beat_eop ? beat_tail : 4'b1111;
    wire [3:0]  beat_header  = take ? {sel_four_dw, 3'b111} : 4'b0000;
    wire [3:0]  beat_digest  = (beat_eop & beat_td) ? beat_top : 4'b0000;
    wire [3:0]  beat_payload = beat_lanes & ~beat_header & ~beat_digest;

    // Pattern-store macro read by this beat. The first beat's bank comes
    // from the stream's own one-hot bank through grant_pattern, a short
    // path to the macro pins.
    wire [7:0] tlp_bank  = (tlp_pattern & (|tlp_reads[8:1])) ? (8'd1 << tlp_paddr[10:8]) : 8'd0;
    wire [7:0] read_bank = {8{issue}} & (take ? sel_bank : tlp_bank);

    // Beat k carries block k of the payload, read from the pattern store or
    // stepped from the block that beat k-1 left in s5_data. A last beat past
    // the payload reads nothing.
    wire [127:0] next_block = tlp_count ? {s5_data[127:32], s5_data[31:0] + 32'd4} : lfsr_step(s5_data);
    wire [127:0] beat_block = take ? sel_seed : next_block;

    // pending counts the beats of the TLP in stage 4 that are not yet
    // issued, plus one, and tlp_reads the blocks not yet read, plus one, so
    // that a take loads the stream's figures unchanged.
    always @(posedge clk) begin
        if (rst)
            pending <= 9'd0;
        else if (take)
            pending <= sel_beats;
        else if (issue_later)
            pending <= pending - 9'd1;
    end

    always @(posedge clk) begin
        if (take) begin
            tlp_td      <= sel_td;
            tlp_four_dw <= sel_four_dw;
            tlp_count   <= sel_count;
            tlp_pattern <= sel_pattern;
            tlp_class   <= sel_class;
            tlp_tail    <= sel_tail;
            tlp_top     <= sel_top;
            tlp_paddr   <= sel_start + 11'd1;
            tlp_reads   <= sel_data_credits;
        end else if (issue_later) begin
            tlp_paddr <= tlp_paddr + 11'd1;
            if (|tlp_reads[8:1])
                tlp_reads <= tlp_reads - 9'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Pattern store
    // ------------------------------------------------------------------------

    reg           ring_pending;
    reg  [4:0]    ring_wait;
    reg           ring_read;
    reg  [2:0]    ring_bank_q;

    // A ring access to a macro that stage 4 reads in this cycle waits. The
    // macro is enabled in either case, so its enable does not wait for the
    // decision.
    wire [2:0] ring_bank   = store_index[10:8];
    wire [7:0] ring_target = {8{ring_pending}} & (8'd1 << ring_bank);
    wire [7:0] ring_hit    = ring_target & ~read_bank;
    wire       ring_go     = |ring_hit;

    wire [7:0]    bank_ce = read_bank | ring_target;
    wire [7:0]    bank_we = ring_hit & {8{store_write}};
    wire [63:0]   bank_addr;
    wire [1023:0] bank_data;

    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : g_bank
            assign bank_addr[8*k +: 8] = ring_hit[k] ? store_index[7:0] : beat_paddr[7:0];
        end
    endgenerate

    tpg_sram_256x128 u_pattern0 (
        .clk         (clk),
        .test_enable (test_enable),
        .ce_in       (bank_ce[0]),
        .we_in       (bank_we[0]),
        .addr_in     (bank_addr[7:0]),
        .wd_in       (store_wdata),
        .rd_out      (bank_data[127:0])
    );

    tpg_sram_256x128 u_pattern1 (
        .clk         (clk),
        .test_enable (test_enable),
        .ce_in       (bank_ce[1]),
        .we_in       (bank_we[1]),
        .addr_in     (bank_addr[15:8]),
        .wd_in       (store_wdata),
        .rd_out      (bank_data[255:128])
    );

    tpg_sram_256x128 u_pattern2 (
        .clk         (clk),
        .test_enable (test_enable),
        .ce_in       (bank_ce[2]),
        .we_in       (bank_we[2]),
        .addr_in     (bank_addr[23:16]),
        .wd_in       (store_wdata),
        .rd_out      (bank_data[383:256])
    );

    tpg_sram_256x128 u_pattern3 (
        .clk         (clk),
        .test_enable (test_enable),
        .ce_in       (bank_ce[3]),
        .we_in       (bank_we[3]),
        .addr_in     (bank_addr[31:24]),
        .wd_in       (store_wdata),
        .rd_out      (bank_data[511:384])
    );

    tpg_sram_256x128 u_pattern4 (
        .clk         (clk),
        .test_enable (test_enable),
        .ce_in       (bank_ce[4]),
        .we_in       (bank_we[4]),
        .addr_in     (bank_addr[39:32]),
        .wd_in       (store_wdata),
        .rd_out      (bank_data[639:512])
    );

    tpg_sram_256x128 u_pattern5 (
        .clk         (clk),
        .test_enable (test_enable),
        .ce_in       (bank_ce[5]),
        .we_in       (bank_we[5]),
        .addr_in     (bank_addr[47:40]),
        .wd_in       (store_wdata),
        .rd_out      (bank_data[767:640])
    );

    tpg_sram_256x128 u_pattern6 (
        .clk         (clk),
        .test_enable (test_enable),
        .ce_in       (bank_ce[6]),
        .we_in       (bank_we[6]),
        .addr_in     (bank_addr[55:48]),
        .wd_in       (store_wdata),
        .rd_out      (bank_data[895:768])
    );

    tpg_sram_256x128 u_pattern7 (
        .clk         (clk),
        .test_enable (test_enable),
        .ce_in       (bank_ce[7]),
        .we_in       (bank_we[7]),
        .addr_in     (bank_addr[63:56]),
        .wd_in       (store_wdata),
        .rd_out      (bank_data[1023:896])
    );

    assign pattern_store_rdata = bank_data[128*ring_bank_q +: 128];

    // Ring access: waits for a cycle in which stage 4 does not read its
    // macro, and after 32 such cycles stalls stage 4 for one cycle.
    always @(posedge clk) begin
        if (store_start & (store_sel == 2'd1))
            ring_pending <= 1'b1;
        else if (rst | ring_go)
            ring_pending <= 1'b0;
    end

    always @(posedge clk) begin
        if (rst) begin
            ring_wait          <= 5'd0;
            pattern_force      <= 1'b0;
            ring_read          <= 1'b0;
            pattern_store_done <= 1'b0;
        end else begin
            ring_wait          <= (ring_pending & ~ring_go) ? ring_wait + 5'd1 : 5'd0;
            pattern_force      <= ring_pending & ~ring_go & (ring_wait == 5'd31);
            ring_read          <= ring_go & ~store_write;
            pattern_store_done <= (ring_go & store_write) | ring_read;
        end
    end

    always @(posedge clk)
        ring_bank_q <= ring_bank;

    // ------------------------------------------------------------------------
    // Stage 5
    // ------------------------------------------------------------------------

    // A pattern beat is on the macro output while s5_fresh is set and in the
    // wrapper register for the one cycle after. Every later read of that
    // macro, by stage 4 or by the ring, reloads the register, so a beat
    // still held in stage 5 or 6 at the end of that cycle is copied out.
    reg         s5_sop;
    reg         s5_eop;
    reg         s5_td;
    reg         s5_four_dw;
    reg         s5_count;
    reg         s5_pattern;
    reg  [1:0]  s5_class;
    reg  [3:0]  s5_lanes;
    reg  [3:0]  s5_header;
    reg  [3:0]  s5_payload;
    reg  [2:0]  s5_bank;
    reg  [9:0]  s5_length;
    reg  [3:0]  s5_first_be;
    reg  [3:0]  s5_last_be;
    reg  [63:0] s5_addr;
    reg  [8:0]  s5_beats;
    reg  [8:0]  s5_data_credits;
    reg  [4:0]  s5_stream;

    wire [127:0] bank_data_5 = bank_data[128*s5_bank +: 128];
    wire         s5_copy     = ~advance & s5_valid & s5_pattern & ~s5_fresh & ~s5_held;

    always @(posedge clk) begin
        if (rst) begin
            s5_valid <= 1'b0;
            s5_fresh <= 1'b0;
            s5_held  <= 1'b0;
        end else if (advance) begin
            s5_valid <= issue;
            s5_fresh <= issue;
            s5_held  <= 1'b0;
        end else begin
            s5_fresh <= 1'b0;
            s5_held  <= s5_held | s5_copy;
        end
    end

    // Data registers load on short enables, because a beat is only taken
    // where its valid bit says so. s5_data may take a block during a pattern
    // TLP, which steps no block.
    always @(posedge clk) begin
        if (issue) begin
            s5_sop     <= take;
            s5_eop     <= beat_eop;
            s5_td      <= beat_td;
            s5_four_dw <= beat_four_dw;
            s5_count   <= beat_count;
            s5_pattern <= beat_pattern;
            s5_class   <= beat_class;
            s5_lanes   <= beat_lanes;
            s5_header  <= beat_header;
            s5_payload <= beat_payload;
            s5_bank    <= beat_paddr[10:8];
            s5_data    <= beat_block;
        end else if (s5_copy) begin
            s5_data <= bank_data_5;
        end
        if (take) begin
            s5_length       <= sel_length;
            s5_first_be     <= sel_first_be;
            s5_last_be      <= sel_last_be;
            s5_addr         <= sel_addr;
            s5_beats        <= sel_beats;
            s5_data_credits <= sel_data_credits;
            s5_stream       <= sel_stream;
        end
    end

    // Header, tag field left zero
    wire [2:0]   header_fmt  = (s5_class == CLASS_NP) ? {2'b00, s5_four_dw} : (s5_class == CLASS_CPL) ? 3'b010 : {2'b01, s5_four_dw};
    wire [4:0]   header_type = (s5_class == CLASS_CPL) ? 5'b01010 : 5'b00000;
    wire [31:0]  header_dw0  = {header_fmt, header_type, 8'd0, s5_td, 5'd0, s5_length};
    wire [31:0]  header_dw1  = (s5_class == CLASS_CPL) ? {reg_requester_id, 4'd0, s5_length, 2'b00} : {reg_requester_id, 8'd0, s5_last_be, s5_first_be};
    wire [31:0]  header_low  = {s5_addr[31:2], 2'b00};
    wire [31:0]  header_dw2  = (s5_class == CLASS_CPL) ? {s5_addr[31:8], 1'b0, s5_addr[6:0]} : s5_four_dw ? s5_addr[63:32] : header_low;
    wire [127:0] header_5    = {header_low, header_dw2, header_dw1, header_dw0};

    // ------------------------------------------------------------------------
    // Stage 6
    // ------------------------------------------------------------------------

    reg          s6_held;
    reg          s6_eop;
    reg          s6_td;
    reg          s6_four_dw;
    reg          s6_pattern;
    reg  [3:0]   s6_lanes;
    reg  [3:0]   s6_header;
    reg  [3:0]   s6_payload;
    reg  [2:0]   s6_bank;
    reg  [127:0] s6_data;
    reg  [127:0] s6_words;
    reg  [8:0]   s6_beats;
    reg  [8:0]   s6_data_credits;
    reg  [31:0]  s6_addr;
    reg  [9:0]   s6_length;
    reg  [4:0]   s6_stream;
    reg  [127:0] previous;

    wire [127:0] bank_data_6 = bank_data[128*s6_bank +: 128];
    wire         s6_copy     = ~advance & s6_valid & s6_pattern & ~s6_held;

    always @(posedge clk) begin
        if (rst) begin
            s6_valid <= 1'b0;
            s6_held  <= 1'b0;
            s6_sop   <= 1'b0;
        end else if (advance) begin
            s6_valid <= s5_valid;
            s6_held  <= ~s5_pattern | s5_held | ~s5_fresh;
            s6_sop   <= s5_valid & s5_sop;
        end else begin
            s6_held <= s6_held | s6_copy;
        end
    end

    always @(posedge clk) begin
        if (advance & s5_valid) begin
            s6_eop     <= s5_eop;
            s6_td      <= s5_td;
            s6_four_dw <= s5_four_dw;
            s6_pattern <= s5_pattern;
            s6_class   <= s5_class;
            s6_lanes   <= s5_lanes;
            s6_header  <= s5_header;
            s6_payload <= s5_payload;
            s6_bank    <= s5_bank;
            if (~s5_pattern)
                s6_data <= s5_count ? count_lanes(s5_data[31:0]) : s5_data;
            else if (s5_held)
                s6_data <= s5_data;
            else if (~s5_fresh)
                s6_data <= bank_data_5;
        end else if (s6_copy) begin
            s6_data <= bank_data_6;
        end
        if (advance & s5_valid & s5_sop) begin
            s6_words        <= header_5;
            s6_beats        <= s5_beats;
            s6_data_credits <= s5_data_credits;
            s6_addr         <= s5_addr[31:0];
            s6_length       <= s5_length;
            s6_stream       <= s5_stream;
        end
    end

    // Payload DW i of a TLP is lane i mod 4 of block i/4, so a 3-DW header
    // shifts every block up by three lanes.
    wire [127:0] block   = s6_held ? s6_data : bank_data_6;
    wire [127:0] payload = s6_four_dw ? previous : {block[31:0], previous[127:32]};
    wire [127:0] words   = {s6_words[127:48], tag_need ? tag_value : s6_words[47:40], s6_words[39:0]};
    wire         send    = advance & s6_valid;

    reg  [127:0] beat_data;

    always @* begin
        for (i = 0; i < 4; i = i + 1) begin
            if (s6_header[i])
                beat_data[32*i +: 32] = words[32*i +: 32];
            else if (s6_payload[i])
                beat_data[32*i +: 32] = payload[32*i +: 32];
            else
                beat_data[32*i +: 32] = 32'd0;
        end
    end

    // A tag stall holds only the first beat of a read, which no later beat
    // takes payload from, so previous need not wait for it.
    always @(posedge clk) begin
        if (~be_hold & s6_valid)
            previous <= block;
    end

    assign tag_alloc    = tag_need & advance;
    assign alloc_addr   = s6_addr;
    assign alloc_length = s6_length;
    assign alloc_stream = s6_stream;

    // ------------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (rst) begin
            fe_valid    <= 1'b0;
            fe_sop      <= 1'b0;
            fe_eop      <= 1'b0;
            fe_dw_valid <= 4'd0;
        end else if (~be_hold) begin
            fe_valid    <= send;
            fe_sop      <= send & s6_sop;
            fe_eop      <= send & s6_eop;
            fe_dw_valid <= send ? s6_lanes : 4'd0;
        end
    end

    always @(posedge clk) begin
        if (~be_hold) begin
            fe_data         <= beat_data;
            fe_td           <= s6_td;
            fe_class        <= s6_class;
            fe_data_credits <= s6_data_credits;
            fe_beats        <= s6_beats;
        end
    end

    // ------------------------------------------------------------------------
    // Functions
    // ------------------------------------------------------------------------

    function [3:0] last_lanes;
        input [1:0] rest;
        begin
            case (rest)
                2'd1:    last_lanes = 4'b0001;
                2'd2:    last_lanes = 4'b0011;
                2'd3:    last_lanes = 4'b0111;
                default: last_lanes = 4'b1111;
            endcase
        end
    endfunction

    function [3:0] last_lane;
        input [1:0] rest;
        begin
            case (rest)
                2'd1:    last_lane = 4'b0001;
                2'd2:    last_lane = 4'b0010;
                2'd3:    last_lane = 4'b0100;
                default: last_lane = 4'b1000;
            endcase
        end
    endfunction

    function [127:0] count_lanes;
        input [31:0] base;
        begin
            count_lanes = {base + 32'd3, base + 32'd2, base + 32'd1, base};
        end
    endfunction

    // Multiply by x^128 modulo x^128 + x^7 + x^2 + x + 1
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
