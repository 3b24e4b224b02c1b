// ============================================================================
// tpg_top.v   Lakeshore-TPG top level
// ============================================================================

module tpg_top #(
    parameter NUM_STREAMS = 16
) (
    // link layer
    output wire         tx_clk,
    output wire         tx_beat,
    output wire         tx_valid,
    input  wire         tx_ready,
    output wire [127:0] tx_data,
    output wire [3:0]   tx_dw_valid,
    output wire         tx_sop,
    output wire         tx_eop,
    output wire [11:0]  tx_seq,
    output wire [31:0]  tx_lcrc,

    // receive side
    input  wire [7:0]   rx_ph_limit,
    input  wire [7:0]   rx_nph_limit,
    input  wire [7:0]   rx_cplh_limit,
    input  wire [11:0]  rx_pd_limit,
    input  wire [11:0]  rx_npd_limit,
    input  wire [11:0]  rx_cpld_limit,
    input  wire         rx_ack_valid,
    input  wire         rx_ack_nak,
    input  wire [11:0]  rx_ack_seq,
    input  wire [1:0]   rx_tag_valid,
    input  wire [7:0]   rx_tag0,
    input  wire [7:0]   rx_tag1,
    input  wire [3:0]   rx_trigger,

    // register ring
    input  wire [15:0]  ring_in_data,
    input  wire         ring_in_frame,
    output wire [15:0]  ring_out_data,
    output wire         ring_out_frame,

    // capture bus
    input  wire [271:0] cap_in_data,
    output wire [271:0] cap_out_data,

    // clocks, resets and test
    input  wire         clk_g3,
    input  wire         clk_g2,
    input  wire         cap_clk,
    input  wire         ring_clk,
    input  wire         scan_clk,
    input  wire         core_rst_n,
    input  wire         ring_rst_n,
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out
);

// ----------------------------------------------------------------------------
// Internal nets
// ----------------------------------------------------------------------------

localparam [4:0] STREAM_COUNT = NUM_STREAMS;

wire         core_clk;
wire         cap_clk_out;
wire         ring_clk_out;
wire         core_rst_sync_n;
wire         core_rst;
wire         ring_rst;
wire         gen3_active;

// registers
wire         reg_run;
wire         reg_gen3;
wire         reg_link_ready;
wire         gen1_active;
wire [9:0]   reg_script_start;
wire [5:0]   reg_inf_credit;
wire [15:0]  reg_requester_id;
wire [15:0]  reg_replay_timeout;
wire [15:0]  reg_cpl_timeout;
wire         cmd_release_tags;
wire         cmd_stop;
wire         cmd_clear_counts;

// store access
wire         store_start;
wire         store_write;
wire [1:0]   store_sel;
wire [10:0]  store_index;
wire [127:0] store_wdata;
wire         script_store_done;
wire         pattern_store_done;
wire         table_done;
wire [127:0] script_store_rdata;
wire [127:0] pattern_store_rdata;
wire [63:0]  table_rdata;

// front-end status
wire         stat_running;
wire         stat_tags_held;
wire         stat_all_idle;
wire [9:0]   script_pc;
wire [19:0]  stream_busy;
wire [8:0]   free_tags;
wire [15:0]  cnt_cpl_timeout;

// back-end status
wire         stat_replay;
wire         stat_rollover;
wire [15:0]  cnt_tlp;
wire [15:0]  cnt_replay;
wire [15:0]  cnt_nak;
wire [15:0]  cnt_ignored;
wire [11:0]  next_seq;
wire [11:0]  ackd_seq;

// front end to back end
wire         fe_valid;
wire         fe_sop;
wire         fe_eop;
wire [127:0] fe_data;
wire [3:0]   fe_dw_valid;
wire         fe_td;
wire [1:0]   fe_class;
wire [8:0]   fe_data_credits;
wire [8:0]   fe_beats;
wire         be_hold;
wire         be_consume;
wire [1:0]   be_consume_class;
wire [8:0]   be_consume_data_credits;
wire [8:0]   be_consume_beats;
wire [7:0]   be_ph_avail;
wire [7:0]   be_nph_avail;
wire [7:0]   be_cplh_avail;
wire [11:0]  be_pd_avail;
wire [11:0]  be_npd_avail;
wire [11:0]  be_cpld_avail;
wire [9:0]   be_free_entries;
wire [11:0]  be_free_beats;

// ----------------------------------------------------------------------------
// Clocks and resets
// ----------------------------------------------------------------------------

tpg_clkrst u_clkrst (
    .clk_g3          (clk_g3),
    .clk_g2          (clk_g2),
    .cap_clk         (cap_clk),
    .ring_clk        (ring_clk),
    .scan_clk        (scan_clk),
    .core_rst_n      (core_rst_n),
    .ring_rst_n      (ring_rst_n),
    .test_mode       (test_mode),
    .gen3_request    (reg_gen3),
    .core_clk        (core_clk),
    .cap_clk_out     (cap_clk_out),
    .ring_clk_out    (ring_clk_out),
    .core_rst_sync_n (core_rst_sync_n),
    .core_rst        (core_rst),
    .ring_rst        (ring_rst),
    .gen3_active     (gen3_active)
);

assign tx_clk = core_clk;

// Scan chains are stitched in layout.
assign scan_out = 16'h0000;

// ----------------------------------------------------------------------------
// Register ring node and register file
// ----------------------------------------------------------------------------

tpg_ring u_ring (
    .ring_clk            (ring_clk_out),
    .ring_rst            (ring_rst),
    .clk                 (core_clk),
    .rst_in              (core_rst),
    .test_enable         (scan_en),
    .ring_in_data        (ring_in_data),
    .ring_in_frame       (ring_in_frame),
    .ring_out_data       (ring_out_data),
    .ring_out_frame      (ring_out_frame),
    .num_streams         (STREAM_COUNT),
    .gen3_active         (gen3_active),
    .reg_run             (reg_run),
    .reg_gen3            (reg_gen3),
    .reg_link_ready      (reg_link_ready),
    .gen1_active         (gen1_active),
    .reg_script_start    (reg_script_start),
    .reg_inf_credit      (reg_inf_credit),
    .reg_requester_id    (reg_requester_id),
    .reg_replay_timeout  (reg_replay_timeout),
    .reg_cpl_timeout     (reg_cpl_timeout),
    .cmd_release_tags    (cmd_release_tags),
    .cmd_stop            (cmd_stop),
    .cmd_clear_counts    (cmd_clear_counts),
    .stat_running        (stat_running),
    .stat_tags_held      (stat_tags_held),
    .stat_all_idle       (stat_all_idle),
    .stat_replay         (stat_replay),
    .stat_rollover       (stat_rollover),
    .script_pc           (script_pc),
    .stream_busy         (stream_busy),
    .free_tags           (free_tags),
    .cnt_cpl_timeout     (cnt_cpl_timeout),
    .cnt_tlp             (cnt_tlp),
    .cnt_replay          (cnt_replay),
    .cnt_nak             (cnt_nak),
    .cnt_ignored         (cnt_ignored),
    .next_seq            (next_seq),
    .ackd_seq            (ackd_seq),
    .store_start         (store_start),
    .store_write         (store_write),
    .store_sel           (store_sel),
    .store_index         (store_index),
    .store_wdata         (store_wdata),
    .script_store_done   (script_store_done),
    .pattern_store_done  (pattern_store_done),
    .table_done          (table_done),
    .script_store_rdata  (script_store_rdata),
    .pattern_store_rdata (pattern_store_rdata),
    .table_rdata         (table_rdata)
);

// ----------------------------------------------------------------------------
// Capture path
// ----------------------------------------------------------------------------

tpg_capture u_capture (
    .clk      (cap_clk_out),
    .data_in  (cap_in_data),
    .data_out (cap_out_data)
);

// ----------------------------------------------------------------------------
// Front end
// ----------------------------------------------------------------------------

tpg_frontend #(
    .NUM_STREAMS (NUM_STREAMS)
) u_front (
    .clk                     (core_clk),
    .rst_in                  (core_rst),
    .test_enable             (scan_en),
    .rx_trigger              (rx_trigger),
    .rx_tag_valid            (rx_tag_valid),
    .rx_tag0                 (rx_tag0),
    .rx_tag1                 (rx_tag1),
    .reg_run                 (reg_run),
    .reg_link_ready          (reg_link_ready),
    .reg_script_start        (reg_script_start),
    .reg_inf_credit          (reg_inf_credit),
    .reg_requester_id        (reg_requester_id),
    .reg_cpl_timeout         (reg_cpl_timeout),
    .cmd_release_tags        (cmd_release_tags),
    .cmd_stop                (cmd_stop),
    .cmd_clear_counts        (cmd_clear_counts),
    .store_start             (store_start),
    .store_write             (store_write),
    .store_sel               (store_sel),
    .store_index             (store_index),
    .store_wdata             (store_wdata),
    .script_store_done       (script_store_done),
    .pattern_store_done      (pattern_store_done),
    .table_done              (table_done),
    .script_store_rdata      (script_store_rdata),
    .pattern_store_rdata     (pattern_store_rdata),
    .table_rdata             (table_rdata),
    .stat_running            (stat_running),
    .stat_tags_held          (stat_tags_held),
    .stat_all_idle           (stat_all_idle),
    .script_pc               (script_pc),
    .stream_busy             (stream_busy),
    .free_tags               (free_tags),
    .cnt_cpl_timeout         (cnt_cpl_timeout),
    .fe_valid                (fe_valid),
    .fe_sop                  (fe_sop),
    .fe_eop                  (fe_eop),
    .fe_data                 (fe_data),
    .fe_dw_valid             (fe_dw_valid),
    .fe_td                   (fe_td),
    .fe_class                (fe_class),
    .fe_data_credits         (fe_data_credits),
    .fe_beats                (fe_beats),
    .be_hold                 (be_hold),
    .be_consume              (be_consume),
    .be_consume_class        (be_consume_class),
    .be_consume_data_credits (be_consume_data_credits),
    .be_consume_beats        (be_consume_beats),
    .be_ph_avail             (be_ph_avail),
    .be_nph_avail            (be_nph_avail),
    .be_cplh_avail           (be_cplh_avail),
    .be_pd_avail             (be_pd_avail),
    .be_npd_avail            (be_npd_avail),
    .be_cpld_avail           (be_cpld_avail),
    .be_free_entries         (be_free_entries),
    .be_free_beats           (be_free_beats)
);

// ----------------------------------------------------------------------------
// Back end
// ----------------------------------------------------------------------------

tpg_backend u_back (
    .clk                     (core_clk),
    .rst_in                  (core_rst),
    .test_enable             (scan_en),
    .core_rst_sync_n         (core_rst_sync_n),
    .rx_ph_limit             (rx_ph_limit),
    .rx_nph_limit            (rx_nph_limit),
    .rx_cplh_limit           (rx_cplh_limit),
    .rx_pd_limit             (rx_pd_limit),
    .rx_npd_limit            (rx_npd_limit),
    .rx_cpld_limit           (rx_cpld_limit),
    .rx_ack_valid            (rx_ack_valid),
    .rx_ack_nak              (rx_ack_nak),
    .rx_ack_seq              (rx_ack_seq),
    .tx_ready                (tx_ready),
    .tx_valid                (tx_valid),
    .tx_sop                  (tx_sop),
    .tx_eop                  (tx_eop),
    .tx_beat                 (tx_beat),
    .tx_data                 (tx_data),
    .tx_dw_valid             (tx_dw_valid),
    .tx_seq                  (tx_seq),
    .tx_lcrc                 (tx_lcrc),
    .gen1_active             (gen1_active),
    .reg_inf_credit          (reg_inf_credit),
    .reg_replay_timeout      (reg_replay_timeout),
    .cmd_clear_counts        (cmd_clear_counts),
    .fe_valid                (fe_valid),
    .fe_sop                  (fe_sop),
    .fe_eop                  (fe_eop),
    .fe_data                 (fe_data),
    .fe_dw_valid             (fe_dw_valid),
    .fe_td                   (fe_td),
    .fe_class                (fe_class),
    .fe_data_credits         (fe_data_credits),
    .fe_beats                (fe_beats),
    .be_hold                 (be_hold),
    .be_consume              (be_consume),
    .be_consume_class        (be_consume_class),
    .be_consume_data_credits (be_consume_data_credits),
    .be_consume_beats        (be_consume_beats),
    .be_ph_avail             (be_ph_avail),
    .be_nph_avail            (be_nph_avail),
    .be_cplh_avail           (be_cplh_avail),
    .be_pd_avail             (be_pd_avail),
    .be_npd_avail            (be_npd_avail),
    .be_cpld_avail           (be_cpld_avail),
    .be_free_entries         (be_free_entries),
    .be_free_beats           (be_free_beats),
    .stat_replay             (stat_replay),
    .stat_rollover           (stat_rollover),
    .cnt_tlp                 (cnt_tlp),
    .cnt_replay              (cnt_replay),
    .cnt_nak                 (cnt_nak),
    .cnt_ignored             (cnt_ignored),
    .next_seq                (next_seq),
    .ackd_seq                (ackd_seq)
);

endmodule
