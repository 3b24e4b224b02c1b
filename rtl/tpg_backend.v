// ============================================================================
// tpg_backend.v    Back end: stages 7 to 9 and replay
// ============================================================================

module tpg_backend (
    input  wire         clk,
    input  wire         rst_in,
    input  wire         test_enable,
    input  wire         core_rst_sync_n,

    input  wire [7:0]   rx_ph_limit,
    input  wire [7:0]   rx_nph_limit,
    input  wire [7:0]   rx_cplh_limit,
    input  wire [11:0]  rx_pd_limit,
    input  wire [11:0]  rx_npd_limit,
    input  wire [11:0]  rx_cpld_limit,
    input  wire         rx_ack_valid,
    input  wire         rx_ack_nak,
    input  wire [11:0]  rx_ack_seq,

    input  wire         tx_ready,
    output wire         tx_valid,
    output wire         tx_sop,
    output wire         tx_eop,
    output wire         tx_beat,
    output wire [127:0] tx_data,
    output wire [3:0]   tx_dw_valid,
    output wire [11:0]  tx_seq,
    output wire [31:0]  tx_lcrc,

    input  wire         gen1_active,
    input  wire [5:0]   reg_inf_credit,
    input  wire [15:0]  reg_replay_timeout,
    input  wire         cmd_clear_counts,

    input  wire         fe_valid,
    input  wire         fe_sop,
    input  wire         fe_eop,
    input  wire [127:0] fe_data,
    input  wire [3:0]   fe_dw_valid,
    input  wire         fe_td,
    input  wire [1:0]   fe_class,
    input  wire [8:0]   fe_data_credits,
    input  wire [8:0]   fe_beats,

    output reg          be_hold,
    output wire         be_consume,
    output wire [1:0]   be_consume_class,
    output wire [8:0]   be_consume_data_credits,
    output wire [8:0]   be_consume_beats,
    output wire [7:0]   be_ph_avail,
    output wire [7:0]   be_nph_avail,
    output wire [7:0]   be_cplh_avail,
    output wire [11:0]  be_pd_avail,
    output wire [11:0]  be_npd_avail,
    output wire [11:0]  be_cpld_avail,
    output wire [9:0]   be_free_entries,
    output wire [11:0]  be_free_beats,

    output wire         stat_replay,
    output wire         stat_rollover,
    output wire [15:0]  cnt_tlp,
    output wire [15:0]  cnt_replay,
    output wire [15:0]  cnt_nak,
    output wire [15:0]  cnt_ignored,
    output wire [11:0]  next_seq,
    output wire [11:0]  ackd_seq
);

    reg rst;

    always @(posedge clk)
        rst <= rst_in;

    // ------------------------------------------------------------------------
    // Unit connections
    // ------------------------------------------------------------------------

    wire         stall;
    wire         stall_next;
    wire         pass;
    wire [10:0]  start_beat;
    wire [10:0]  write_beat;
    wire [8:0]   freed_entries;
    wire [11:0]  freed_beats;
    wire [33:0]  fe_crc;
    wire [33:0]  replay_crc;
    wire [31:0]  ecrc_prior;
    wire [31:0]  ecrc_state;
    wire [127:0] out_data;
    wire [31:0]  out_lcrc;
    wire         replay_hold;
    wire         replay_offer;
    wire [127:0] replay_data;
    wire         replay_sop;
    wire         replay_eop;
    wire [3:0]   replay_dw_valid;
    wire         replay_td;
    wire [11:0]  replay_seq;

    // ------------------------------------------------------------------------
    // Stage 7 and side register
    // ------------------------------------------------------------------------

    // The side register takes a front-end beat that arrives while a first
    // beat waits at the credit gate, because be_hold is registered and comes
    // a cycle late. During a replay it holds the next replayed beat. Both
    // sources have their own CRC term logic, so no select sits in front of
    // the CRC trees.
    reg         side_valid;
    reg         side_sop;
    reg         side_eop;
    reg         side_new;
    reg         side_td;
    reg [3:0]   side_dw_valid;
    reg [2:0]   side_class;
    reg [8:0]   side_data_credits;
    reg [8:0]   side_beats;
    reg [11:0]  side_seq;
    reg [127:0] side_data;
    reg [33:0]  side_crc;

    reg         s7_valid;
    reg         s7_sop;
    reg         s7_eop;
    reg         s7_new;
    reg         s7_td;
    reg [3:0]   s7_dw_valid;
    reg [2:0]   s7_class;
    reg [8:0]   s7_data_credits;
    reg [8:0]   s7_beats;
    reg [11:0]  s7_seq;
    reg [127:0] s7_data;
    reg [33:0]  s7_crc;

    wire [2:0]   fe_class_onehot = {fe_class == 2'd2, fe_class == 2'd1, fe_class == 2'd0};
    wire [127:0] fe_lane_mask    = {{32{fe_dw_valid[3]}}, {32{fe_dw_valid[2]}}, {32{fe_dw_valid[1]}}, {32{fe_dw_valid[0]}}};
    wire [127:0] fe_masked       = fe_data & fe_lane_mask;

    wire fe_move   = fe_valid & ~be_hold;
    wire s7_gate   = s7_sop & s7_new;
    wire s7_move   = s7_valid & ~stall & (~s7_gate | pass);
    wire s7_tlp    = s7_valid & s7_gate;
    wire s7_beat   = s7_valid & s7_new;
    wire s7_free   = ~s7_valid | s7_move;
    wire side_go   = side_valid & (~s7_valid | (~stall & ~s7_gate));
    wire s7_load   = side_go | (fe_move & s7_free);
    wire fe_parked = fe_move & ~s7_free;

    wire replay_take = replay_offer & (~side_valid | side_go);

    wire side_valid_next = fe_parked | replay_take | (side_valid & ~side_go);

    always @(posedge clk) begin
        if (rst)
            side_valid <= 1'b0;
        else
            side_valid <= side_valid_next;
    end

    // Every front-end beat is copied, whether it parks or not, so the
    // credit gate's result reaches only side_valid.
    always @(posedge clk) begin
        if (fe_move) begin
            side_sop          <= fe_sop;
            side_eop          <= fe_eop;
            side_new          <= 1'b1;
            side_td           <= fe_td;
            side_dw_valid     <= fe_dw_valid;
            side_class        <= fe_class_onehot;
            side_data_credits <= fe_data_credits;
            side_beats        <= fe_beats;
            side_data         <= fe_masked;
            side_crc          <= fe_crc;
        end else if (replay_take) begin
            side_sop          <= replay_sop;
            side_eop          <= replay_eop;
            side_new          <= 1'b0;
            side_td           <= replay_td;
            side_dw_valid     <= replay_dw_valid;
            side_seq          <= replay_seq;
            side_data         <= replay_data;
            side_crc          <= replay_crc;
        end
    end

    always @(posedge clk) begin
        if (rst)
            s7_valid <= 1'b0;
        else
            s7_valid <= s7_load | (s7_valid & ~s7_move);
    end

    always @(posedge clk) begin
        if (side_go) begin
            s7_sop          <= side_sop;
            s7_eop          <= side_eop;
            s7_new          <= side_new;
            s7_td           <= side_td;
            s7_dw_valid     <= side_dw_valid;
            s7_class        <= side_class;
            s7_data_credits <= side_data_credits;
            s7_beats        <= side_beats;
            s7_seq          <= side_seq;
            s7_data         <= side_data;
            s7_crc          <= side_crc;
        end else if (s7_load) begin
            s7_sop          <= fe_sop;
            s7_eop          <= fe_eop;
            s7_new          <= 1'b1;
            s7_td           <= fe_td;
            s7_dw_valid     <= fe_dw_valid;
            s7_class        <= fe_class_onehot;
            s7_data_credits <= fe_data_credits;
            s7_beats        <= fe_beats;
            s7_data         <= fe_masked;
            s7_crc          <= fe_crc;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 8 register
    // ------------------------------------------------------------------------

    reg         s8_valid;
    reg         s8_sop;
    reg         s8_eop;
    reg         s8_td;
    reg [3:0]   s8_dw_valid;
    reg [11:0]  s8_seq;
    reg [127:0] s8_data;
    reg         s8_write;
    reg [10:0]  s8_beat;

    wire        s8_load      = ~stall & s7_valid;
    wire [11:0] s7_seq_value = s7_new ? next_seq : s7_seq;

    always @(posedge clk) begin
        if (rst) begin
            s8_valid <= 1'b0;
            s8_write <= 1'b0;
        end else begin
            s8_valid <= stall ? s8_valid : s7_move;
            s8_write <= s7_move & s7_new;
        end
    end

    always @(posedge clk) begin
        if (s8_load) begin
            s8_sop      <= s7_sop;
            s8_eop      <= s7_eop;
            s8_td       <= s7_td;
            s8_dw_valid <= s7_dw_valid;
            s8_data     <= s7_data;
            s8_beat     <= write_beat;
        end
    end

    always @(posedge clk) begin
        if (s8_load & s7_sop)
            s8_seq <= s7_seq_value;
    end

    wire push = s8_valid & ~stall;

    // ------------------------------------------------------------------------
    // Front-end hold
    // ------------------------------------------------------------------------

    // A replay waits for the TLP that the front end has begun to pass, so the
    // hold for a replay rises only between TLPs.
    reg  in_tlp;

    wire in_tlp_next = fe_move ? ~fe_eop : in_tlp;

    always @(posedge clk) begin
        if (rst) begin
            in_tlp  <= 1'b0;
            be_hold <= 1'b1;
        end else begin
            in_tlp  <= in_tlp_next;
            be_hold <= stall_next | side_valid_next | (replay_hold & ~in_tlp_next);
        end
    end

    wire drained = be_hold & ~in_tlp & ~s7_valid & ~side_valid & ~s8_write;

    // ------------------------------------------------------------------------
    // Units
    // ------------------------------------------------------------------------

    tpg_ecrc u_ecrc (
        .clk             (clk),
        .fe_data         (fe_data),
        .fe_dw_valid     (fe_dw_valid),
        .fe_sop          (fe_sop),
        .fe_crc          (fe_crc),
        .replay_data     (replay_data),
        .replay_sop      (replay_sop),
        .replay_crc      (replay_crc),
        .s7_move         (s7_move),
        .s7_sop          (s7_sop),
        .s7_crc          (s7_crc),
        .ecrc_prior      (ecrc_prior),
        .ecrc_state      (ecrc_state)
    );

    tpg_lcrc u_lcrc (
        .clk         (clk),
        .s8_load     (s8_load),
        .s7_sop      (s7_sop),
        .s7_eop      (s7_eop),
        .s7_td       (s7_td),
        .s7_term     (s7_crc[31:0]),
        .s7_seq      (s7_seq_value),
        .ecrc_prior  (ecrc_prior),
        .push        (push),
        .s8_eop      (s8_eop),
        .s8_td       (s8_td),
        .s8_dw_valid (s8_dw_valid),
        .s8_data     (s8_data),
        .ecrc_state  (ecrc_state),
        .out_data    (out_data),
        .out_lcrc    (out_lcrc)
    );

    tpg_credit u_credit (
        .clk                     (clk),
        .rst_in                  (rst_in),
        .test_enable             (test_enable),
        .rx_ph_limit             (rx_ph_limit),
        .rx_nph_limit            (rx_nph_limit),
        .rx_cplh_limit           (rx_cplh_limit),
        .rx_pd_limit             (rx_pd_limit),
        .rx_npd_limit            (rx_npd_limit),
        .rx_cpld_limit           (rx_cpld_limit),
        .reg_inf_credit          (reg_inf_credit),
        .cmd_clear_counts        (cmd_clear_counts),
        .new_beat                (s7_beat),
        .gate_valid              (s7_tlp & ~stall),
        .gate_class              (s7_class),
        .gate_data_credits       (s7_data_credits),
        .gate_beats              (s7_beats),
        .beat_write              (s7_move & s7_new),
        .freed_entries           (freed_entries),
        .freed_beats             (freed_beats),
        .pass                    (pass),
        .next_seq                (next_seq),
        .start_beat              (start_beat),
        .write_beat              (write_beat),
        .be_ph_avail             (be_ph_avail),
        .be_nph_avail            (be_nph_avail),
        .be_cplh_avail           (be_cplh_avail),
        .be_pd_avail             (be_pd_avail),
        .be_npd_avail            (be_npd_avail),
        .be_cpld_avail           (be_cpld_avail),
        .be_free_entries         (be_free_entries),
        .be_free_beats           (be_free_beats),
        .be_consume              (be_consume),
        .be_consume_class        (be_consume_class),
        .be_consume_data_credits (be_consume_data_credits),
        .be_consume_beats        (be_consume_beats),
        .cnt_tlp                 (cnt_tlp)
    );

    tpg_replay u_replay (
        .clk                (clk),
        .rst_in             (rst_in),
        .test_enable        (test_enable),
        .rx_ack_valid       (rx_ack_valid),
        .rx_ack_nak         (rx_ack_nak),
        .rx_ack_seq         (rx_ack_seq),
        .reg_replay_timeout (reg_replay_timeout),
        .cmd_clear_counts   (cmd_clear_counts),
        .tlp_at_gate        (s7_tlp),
        .pass               (pass),
        .next_seq           (next_seq),
        .start_beat         (start_beat),
        .store_write        (s8_write),
        .store_beat         (s8_beat),
        .store_data         (s8_data),
        .drained            (drained),
        .replay_hold        (replay_hold),
        .replay_offer       (replay_offer),
        .replay_take        (replay_take),
        .replay_data        (replay_data),
        .replay_sop         (replay_sop),
        .replay_eop         (replay_eop),
        .replay_dw_valid    (replay_dw_valid),
        .replay_td          (replay_td),
        .replay_seq         (replay_seq),
        .freed_entries      (freed_entries),
        .freed_beats        (freed_beats),
        .stat_replay        (stat_replay),
        .stat_rollover      (stat_rollover),
        .cnt_replay         (cnt_replay),
        .cnt_nak            (cnt_nak),
        .cnt_ignored        (cnt_ignored),
        .ackd_seq           (ackd_seq)
    );

    tpg_txport u_txport (
        .clk             (clk),
        .rst_in          (rst_in),
        .test_enable     (test_enable),
        .core_rst_sync_n (core_rst_sync_n),
        .gen1_active     (gen1_active),
        .push            (push),
        .push_data       (out_data),
        .push_dw_valid   (s8_dw_valid),
        .push_sop        (s8_sop),
        .push_eop        (s8_eop),
        .push_seq        (s8_seq),
        .push_lcrc       (out_lcrc),
        .stall           (stall),
        .stall_next      (stall_next),
        .tx_ready        (tx_ready),
        .tx_valid        (tx_valid),
        .tx_beat         (tx_beat),
        .tx_data         (tx_data),
        .tx_dw_valid     (tx_dw_valid),
        .tx_sop          (tx_sop),
        .tx_eop          (tx_eop),
        .tx_seq          (tx_seq),
        .tx_lcrc         (tx_lcrc)
    );

endmodule
