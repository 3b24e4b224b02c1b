// ============================================================================
// tpg_arb.v    Stream arbiter with credit and space eligibility
// ============================================================================

module tpg_arb #(
    parameter NUM_STREAMS = 16
) (
    input  wire                     clk,
    input  wire                     rst_in,

    input  wire [NUM_STREAMS-1:0]   stream_req,
    input  wire [NUM_STREAMS-1:0]   stream_more,
    input  wire [NUM_STREAMS-1:0]   stream_armed,
    input  wire [3*NUM_STREAMS-1:0] stream_class_bits,
    input  wire [9*NUM_STREAMS-1:0] stream_data_credits,
    input  wire [9*NUM_STREAMS-1:0] stream_beats_max,
    input  wire [9*NUM_STREAMS-1:0] stream_beats,

    input  wire                     accept,
    input  wire                     take,
    output reg  [NUM_STREAMS-1:0]   grant_q,
    output reg  [NUM_STREAMS-1:0]   grant_pattern,
    output reg                      grant_valid,

    input  wire                     reg_link_ready,
    input  wire [5:0]               reg_inf_credit,

    input  wire                     be_hold,
    input  wire                     be_consume,
    input  wire [1:0]               be_consume_class,
    input  wire [8:0]               be_consume_data_credits,
    input  wire [8:0]               be_consume_beats,
    input  wire [7:0]               be_ph_avail,
    input  wire [7:0]               be_nph_avail,
    input  wire [7:0]               be_cplh_avail,
    input  wire [11:0]              be_pd_avail,
    input  wire [11:0]              be_npd_avail,
    input  wire [11:0]              be_cpld_avail,
    input  wire [9:0]               be_free_entries,
    input  wire [11:0]              be_free_beats,

    input  wire [8:0]               free_tags,
    input  wire                     tag_alloc
);

    localparam [1:0] CLASS_P   = 2'd0;
    localparam [1:0] CLASS_NP  = 2'd1;
    localparam [1:0] CLASS_CPL = 2'd2;

    integer i;

    reg rst;

    always @(posedge clk)
        rst <= rst_in;

    // ------------------------------------------------------------------------
    // Input registers
    // ------------------------------------------------------------------------

    reg         link_ready_q;
    reg  [5:0]  infinite;
    reg  [7:0]  ph_avail;
    reg  [7:0]  nph_avail;
    reg  [7:0]  cplh_avail;
    reg  [11:0] pd_avail;
    reg  [11:0] cpld_avail;
    reg  [9:0]  free_entries;
    reg  [11:0] free_beats;

    always @(posedge clk) begin
        link_ready_q <= reg_link_ready & ~rst;
        infinite     <= reg_inf_credit;
        ph_avail     <= be_ph_avail;
        nph_avail    <= be_nph_avail;
        cplh_avail   <= be_cplh_avail;
        pd_avail     <= be_pd_avail;
        cpld_avail   <= be_cpld_avail;
        free_entries <= be_free_entries;
        free_beats   <= be_free_beats;
    end

    // A consumed TLP leaves the reservations two cycles after be_consume, so
    // they never drop before the back end's counts have taken it.
    reg        consume_1;
    reg        consume_2;
    reg [1:0]  consume_class_1;
    reg [1:0]  consume_class_2;
    reg [8:0]  consume_data_1;
    reg [8:0]  consume_data_2;
    reg [8:0]  consume_beats_1;
    reg [8:0]  consume_beats_2;

    always @(posedge clk) begin
        if (rst) begin
            consume_1 <= 1'b0;
            consume_2 <= 1'b0;
        end else begin
            consume_1 <= be_consume;
            consume_2 <= consume_1;
        end
    end

    always @(posedge clk) begin
        consume_class_1 <= be_consume_class;
        consume_class_2 <= consume_class_1;
        consume_data_1  <= be_consume_data_credits;
        consume_data_2  <= consume_data_1;
        consume_beats_1 <= be_consume_beats;
        consume_beats_2 <= consume_beats_1;
    end

    // ------------------------------------------------------------------------
    // Stream classes
    // ------------------------------------------------------------------------

    reg [NUM_STREAMS-1:0] is_p;
    reg [NUM_STREAMS-1:0] is_np;
    reg [NUM_STREAMS-1:0] is_cpl;

    always @* begin
        for (i = 0; i < NUM_STREAMS; i = i + 1) begin
            is_p[i]   = stream_class_bits[3*i];
            is_np[i]  = stream_class_bits[3*i + 1];
            is_cpl[i] = stream_class_bits[3*i + 2];
        end
    end

    // ------------------------------------------------------------------------
    // Reservations
    // ------------------------------------------------------------------------

    // new_grant is high in the cycle after a grant, and grant_new holds that
    // grant for this one cycle. grant_own is a copy of grant_q for the logic
    // here, so that the crossbar's wide select does not load the grant loop.
    reg                   new_grant;
    reg [NUM_STREAMS-1:0] grant_new;
    reg [NUM_STREAMS-1:0] grant_own;

    // Needs of the new grant
    reg        add_p;
    reg        add_np;
    reg        add_cpl;
    reg [8:0]  add_pd;
    reg [8:0]  add_cpld;
    reg [8:0]  add_beats;

    always @* begin
        add_p     = 1'b0;
        add_np    = 1'b0;
        add_cpl   = 1'b0;
        add_pd    = 9'd0;
        add_cpld  = 9'd0;
        add_beats = 9'd0;
        for (i = 0; i < NUM_STREAMS; i = i + 1) begin
            add_p     = add_p | (grant_new[i] & is_p[i]);
            add_np    = add_np | (grant_new[i] & is_np[i]);
            add_cpl   = add_cpl | (grant_new[i] & is_cpl[i]);
            add_pd    = add_pd | (stream_data_credits[9*i +: 9] & {9{grant_new[i] & is_p[i]}});
            add_cpld  = add_cpld | (stream_data_credits[9*i +: 9] & {9{grant_new[i] & is_cpl[i]}});
            add_beats = add_beats | (stream_beats[9*i +: 9] & {9{grant_new[i]}});
        end
    end

    // Needs of the consumed TLP
    wire       sub_p     = consume_2 & (consume_class_2 == CLASS_P);
    wire       sub_np    = consume_2 & (consume_class_2 == CLASS_NP);
    wire       sub_cpl   = consume_2 & (consume_class_2 == CLASS_CPL);
    wire [8:0] sub_pd    = sub_p ? consume_data_2 : 9'd0;
    wire [8:0] sub_cpld  = sub_cpl ? consume_data_2 : 9'd0;
    wire [8:0] sub_beats = consume_2 ? consume_beats_2 : 9'd0;

    // Needs of the TLPs granted and not yet through the credit gate. A grant
    // enters them at the end of the cycle after it.
    reg  [7:0]  reserved_ph;
    reg  [7:0]  reserved_nph;
    reg  [7:0]  reserved_cplh;
    reg  [11:0] reserved_pd;
    reg  [11:0] reserved_cpld;
    reg  [9:0]  reserved_entries;
    reg  [11:0] reserved_beats;
    reg  [8:0]  reserved_untagged;

    always @(posedge clk) begin
        if (rst) begin
            reserved_ph       <= 8'd0;
            reserved_nph      <= 8'd0;
            reserved_cplh     <= 8'd0;
            reserved_pd       <= 12'd0;
            reserved_cpld     <= 12'd0;
            reserved_entries  <= 10'd0;
            reserved_beats    <= 12'd0;
            reserved_untagged <= 9'd0;
        end else begin
            reserved_ph       <= reserved_ph + {7'd0, add_p} - {7'd0, sub_p};
            reserved_nph      <= reserved_nph + {7'd0, add_np} - {7'd0, sub_np};
            reserved_cplh     <= reserved_cplh + {7'd0, add_cpl} - {7'd0, sub_cpl};
            reserved_pd       <= reserved_pd + {3'd0, add_pd} - {3'd0, sub_pd};
            reserved_cpld     <= reserved_cpld + {3'd0, add_cpld} - {3'd0, sub_cpld};
            reserved_entries  <= reserved_entries + {9'd0, new_grant} - {9'd0, consume_2};
            reserved_beats    <= reserved_beats + {3'd0, add_beats} - {3'd0, sub_beats};
            reserved_untagged <= reserved_untagged + {8'd0, add_np} - {8'd0, tag_alloc};
        end
    end

    // ------------------------------------------------------------------------
    // Free room
    // ------------------------------------------------------------------------

    // Free counts less the reservations, registered with them. Each is one
    // sum of the registered count, the reservation and the grant and consume
    // terms, so the grant multiplexer feeds a single adder. An allocation
    // takes a tag and an untagged read at the same edge, so it leaves the
    // tag room unchanged.
    //
    // A header kind fits while avail - need is 0 to 128 as an integer, so an
    // avail above 129, more than a link partner may advertise, blocks its
    // class. Data kinds block likewise above 2049.
    wire [13:0] room_ph_next      = {6'd0, ph_avail} - {6'd0, reserved_ph} - {13'd0, add_p} + {13'd0, sub_p};
    wire [13:0] room_nph_next     = {6'd0, nph_avail} - {6'd0, reserved_nph} - {13'd0, add_np} + {13'd0, sub_np};
    wire [13:0] room_cplh_next    = {6'd0, cplh_avail} - {6'd0, reserved_cplh} - {13'd0, add_cpl} + {13'd0, sub_cpl};
    wire [13:0] room_entries_next = {4'd0, free_entries} - {4'd0, reserved_entries} - {13'd0, new_grant} + {13'd0, consume_2};
    wire [13:0] room_tags_next    = {5'd0, free_tags} - {5'd0, reserved_untagged} - {13'd0, add_np};
    wire [13:0] room_pd_next      = {2'd0, pd_avail} - {2'd0, reserved_pd} - {5'd0, add_pd} + {5'd0, sub_pd};
    wire [13:0] room_cpld_next    = {2'd0, cpld_avail} - {2'd0, reserved_cpld} - {5'd0, add_cpld} + {5'd0, sub_cpld};
    wire [13:0] room_beats_next   = {2'd0, free_beats} - {2'd0, reserved_beats} - {5'd0, add_beats} + {5'd0, sub_beats};

    // The second copy leaves a margin of two for the grants of the two
    // cycles before the bits are used. The crossbar accepts a grant only
    // when stage 4 frees in the next cycle, so those grants carry two beats,
    // two data credits, two headers, two entries and two tags at most.
    reg  [13:0] room_pd_a;
    reg  [13:0] room_pd_b;
    reg  [13:0] room_cpld_a;
    reg  [13:0] room_cpld_b;
    reg  [13:0] room_beats_a;
    reg  [13:0] room_beats_b;
    reg  [2:0]  head_fit_a;
    reg  [2:0]  head_fit_b;
    reg         entry_fit_a;
    reg         entry_fit_b;
    reg         tag_fit_a;
    reg         tag_fit_b;
    reg         legal_pd;
    reg         legal_cpld;

    wire [13:0] room_pd_less    = {2'd0, pd_avail} - {2'd0, reserved_pd} - {5'd0, add_pd} + {5'd0, sub_pd} - 14'd2;
    wire [13:0] room_cpld_less  = {2'd0, cpld_avail} - {2'd0, reserved_cpld} - {5'd0, add_cpld} + {5'd0, sub_cpld} - 14'd2;
    wire [13:0] room_beats_less = {2'd0, free_beats} - {2'd0, reserved_beats} - {5'd0, add_beats} + {5'd0, sub_beats} - 14'd2;

    always @(posedge clk) begin
        room_pd_a     <= room_pd_next;
        room_pd_b     <= room_pd_less;
        room_cpld_a   <= room_cpld_next;
        room_cpld_b   <= room_cpld_less;
        room_beats_a  <= room_beats_next;
        room_beats_b  <= room_beats_less;
        head_fit_a[0] <= infinite[0] | (legal_head(ph_avail) & at_least(room_ph_next, 14'd1));
        head_fit_b[0] <= infinite[0] | (legal_head(ph_avail) & at_least(room_ph_next, 14'd3));
        head_fit_a[1] <= infinite[1] | (legal_head(nph_avail) & at_least(room_nph_next, 14'd1));
        head_fit_b[1] <= infinite[1] | (legal_head(nph_avail) & at_least(room_nph_next, 14'd3));
        head_fit_a[2] <= infinite[2] | (legal_head(cplh_avail) & at_least(room_cplh_next, 14'd1));
        head_fit_b[2] <= infinite[2] | (legal_head(cplh_avail) & at_least(room_cplh_next, 14'd3));
        entry_fit_a   <= at_least(room_entries_next, 14'd1);
        entry_fit_b   <= at_least(room_entries_next, 14'd3);
        tag_fit_a     <= at_least(room_tags_next, 14'd1);
        tag_fit_b     <= at_least(room_tags_next, 14'd3);
        legal_pd      <= ~pd_avail[11] | (pd_avail[10:0] <= 11'd1);
        legal_cpld    <= ~cpld_avail[11] | (cpld_avail[10:0] <= 11'd1);
    end

    function legal_head;
        input [7:0] avail;
        begin
            legal_head = ~avail[7] | (avail[6:0] <= 7'd1);
        end
    endfunction

    // room is a two's complement count
    function at_least;
        input [13:0] room;
        input [13:0] need;
        begin
            at_least = ~room[13] & (room >= need);
        end
    endfunction

    // ------------------------------------------------------------------------
    // Eligibility
    // ------------------------------------------------------------------------

    // The a bits are exact for every grant up to two cycles before their
    // use, and the b bits allow for the grants of those two cycles. Index
    // entries and beats are shared by every class, while the header, data
    // and tag counts of a class need the margin only after a grant of that
    // class, so the two groups are kept apart.
    reg  [NUM_STREAMS-1:0] share_fit_a;
    reg  [NUM_STREAMS-1:0] share_fit_b;
    reg  [NUM_STREAMS-1:0] class_fit_a;
    reg  [NUM_STREAMS-1:0] class_fit_b;
    wire [NUM_STREAMS-1:0] next_share_a;
    wire [NUM_STREAMS-1:0] next_share_b;
    wire [NUM_STREAMS-1:0] next_class_a;
    wire [NUM_STREAMS-1:0] next_class_b;

    genvar s;

    generate
        for (s = 0; s < NUM_STREAMS; s = s + 1) begin : u_fit
            wire [13:0] data_need   = {5'd0, stream_data_credits[9*s +: 9]};
            wire [13:0] beat_need   = {5'd0, stream_beats_max[9*s +: 9]};
            wire        data_free   = is_np[s] | (is_cpl[s] ? infinite[5] : infinite[3]);
            wire        data_legal  = is_cpl[s] ? legal_cpld : legal_pd;
            wire        data_fit_a  = data_free | (data_legal & at_least(is_cpl[s] ? room_cpld_a : room_pd_a, data_need));
            wire        data_fit_b  = data_free | (data_legal & at_least(is_cpl[s] ? room_cpld_b : room_pd_b, data_need));
            wire        head_tag_a  = is_np[s] ? (head_fit_a[1] & tag_fit_a) : is_cpl[s] ? head_fit_a[2] : head_fit_a[0];
            wire        head_tag_b  = is_np[s] ? (head_fit_b[1] & tag_fit_b) : is_cpl[s] ? head_fit_b[2] : head_fit_b[0];

            assign next_class_a[s] = head_tag_a & data_fit_a;
            assign next_class_b[s] = head_tag_b & data_fit_b;
            assign next_share_a[s] = entry_fit_a & at_least(room_beats_a, beat_need);
            assign next_share_b[s] = entry_fit_b & at_least(room_beats_b, beat_need);
        end
    endgenerate

    always @(posedge clk) begin
        share_fit_a <= next_share_a;
        share_fit_b <= next_share_b;
        class_fit_a <= next_class_a;
        class_fit_b <= next_class_b;
    end

    // ------------------------------------------------------------------------
    // Grant
    // ------------------------------------------------------------------------

    // Bit i of the result is set when any bit below i is set.
    function [NUM_STREAMS-1:0] lower_any;
        input [NUM_STREAMS-1:0] vector;
        reg   [NUM_STREAMS-1:0] prefix;
        integer step;
        begin
            prefix = vector;
            for (step = 1; step < NUM_STREAMS; step = step * 2)
                prefix = prefix | (prefix << step);
            lower_any = prefix << 1;
        end
    endfunction

    reg  [NUM_STREAMS-1:0] mask_q;
    reg                    recent;
    reg                    recent_p;
    reg                    recent_np;
    reg                    recent_cpl;

    // Streams released by a trigger go first. Each group is served round
    // robin from the stream after the last grant, so four vectors are
    // searched at once and the first one that is not empty wins. A stream
    // granted in the last cycle already presents its next TLP.
    wire [NUM_STREAMS-1:0] request    = (grant_own & stream_more) | (~grant_own & stream_req);
    wire [NUM_STREAMS-1:0] recent_own = (is_p & {NUM_STREAMS{recent_p}}) | (is_np & {NUM_STREAMS{recent_np}}) |
                                        (is_cpl & {NUM_STREAMS{recent_cpl}});
    wire [NUM_STREAMS-1:0] share_fit  = recent ? share_fit_b : share_fit_a;
    wire [NUM_STREAMS-1:0] class_fit  = (recent_own & class_fit_b) | (~recent_own & class_fit_a);
    wire [NUM_STREAMS-1:0] candidate  = request & share_fit & class_fit;
    wire [NUM_STREAMS-1:0] triggered = candidate & stream_armed;

    wire [NUM_STREAMS-1:0] vector_0 = triggered & mask_q;
    wire [NUM_STREAMS-1:0] vector_1 = triggered;
    wire [NUM_STREAMS-1:0] vector_2 = candidate & mask_q;
    wire [NUM_STREAMS-1:0] vector_3 = candidate;

    wire [NUM_STREAMS-1:0] lower_0 = lower_any(vector_0);
    wire [NUM_STREAMS-1:0] lower_1 = lower_any(vector_1);
    wire [NUM_STREAMS-1:0] lower_2 = lower_any(vector_2);
    wire [NUM_STREAMS-1:0] lower_3 = lower_any(vector_3);

    wire use_0 = |vector_0;
    wire use_1 = ~use_0 & (|vector_1);
    wire use_2 = ~use_0 & ~(|vector_1) & (|vector_2);
    wire use_3 = ~use_0 & ~(|vector_1) & ~(|vector_2);

    wire [NUM_STREAMS-1:0] winner = ({NUM_STREAMS{use_0}} & vector_0 & ~lower_0) |
                                    ({NUM_STREAMS{use_1}} & vector_1 & ~lower_1) |
                                    ({NUM_STREAMS{use_2}} & vector_2 & ~lower_2) |
                                    ({NUM_STREAMS{use_3}} & vector_3 & ~lower_3);
    wire [NUM_STREAMS-1:0] after  = ({NUM_STREAMS{use_0}} & lower_0) |
                                    ({NUM_STREAMS{use_1}} & lower_1) |
                                    ({NUM_STREAMS{use_2}} & lower_2) |
                                    ({NUM_STREAMS{use_3}} & lower_3);

    // A grant needs stage 4 free in the next cycle, link_ready and be_hold
    // low. A grant that stage 4 has not taken yet stays in grant_q.
    wire enable = accept & link_ready_q & ~be_hold;
    wire grant  = enable & (|candidate);
    wire hold   = grant_valid & ~take;

    wire win_p   = |(winner & is_p);
    wire win_np  = |(winner & is_np);
    wire win_cpl = |(winner & is_cpl);

    always @(posedge clk) begin
        if (rst) begin
            grant_q       <= {NUM_STREAMS{1'b0}};
            grant_pattern <= {NUM_STREAMS{1'b0}};
            grant_own     <= {NUM_STREAMS{1'b0}};
            grant_new     <= {NUM_STREAMS{1'b0}};
            grant_valid   <= 1'b0;
            new_grant     <= 1'b0;
            recent        <= 1'b0;
            recent_p      <= 1'b0;
            recent_np     <= 1'b0;
            recent_cpl    <= 1'b0;
            mask_q        <= {NUM_STREAMS{1'b0}};
        end else begin
            if (~hold) begin
                grant_q       <= winner & {NUM_STREAMS{grant}};
                grant_pattern <= winner & {NUM_STREAMS{grant}};
                grant_own     <= winner & {NUM_STREAMS{grant}};
                grant_valid   <= grant;
            end
            new_grant <= grant;
            grant_new <= winner & {NUM_STREAMS{grant}};
            recent     <= grant | new_grant;
            recent_p   <= (grant & win_p) | add_p;
            recent_np  <= (grant & win_np) | add_np;
            recent_cpl <= (grant & win_cpl) | add_cpl;
            if (grant)
                mask_q <= after;
        end
    end

endmodule
