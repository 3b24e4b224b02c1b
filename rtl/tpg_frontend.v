// ============================================================================
// tpg_frontend.v    Front end: script, streams, arbiter, crossbar, tags
// ============================================================================

module tpg_frontend #(
    parameter NUM_STREAMS = 16
) (
    input  wire         clk,
    input  wire         rst_in,
    input  wire         test_enable,

    input  wire [3:0]   rx_trigger,
    input  wire [1:0]   rx_tag_valid,
    input  wire [7:0]   rx_tag0,
    input  wire [7:0]   rx_tag1,

    input  wire         reg_run,
    input  wire         reg_link_ready,
    input  wire [9:0]   reg_script_start,
    input  wire [5:0]   reg_inf_credit,
    input  wire [15:0]  reg_requester_id,
    input  wire [15:0]  reg_cpl_timeout,
    input  wire         cmd_release_tags,
    input  wire         cmd_stop,
    input  wire         cmd_clear_counts,

    input  wire         store_start,
    input  wire         store_write,
    input  wire [1:0]   store_sel,
    input  wire [10:0]  store_index,
    input  wire [127:0] store_wdata,
    output wire         script_store_done,
    output wire         pattern_store_done,
    output wire         table_done,
    output wire [127:0] script_store_rdata,
    output wire [127:0] pattern_store_rdata,
    output wire [63:0]  table_rdata,

    output wire         stat_running,
    output wire         stat_tags_held,
    output reg          stat_all_idle,
    output wire [9:0]   script_pc,
    output reg  [19:0]  stream_busy,
    output wire [8:0]   free_tags,
    output wire [15:0]  cnt_cpl_timeout,

    output wire         fe_valid,
    output wire         fe_sop,
    output wire         fe_eop,
    output wire [127:0] fe_data,
    output wire [3:0]   fe_dw_valid,
    output wire         fe_td,
    output wire [1:0]   fe_class,
    output wire [8:0]   fe_data_credits,
    output wire [8:0]   fe_beats,

    input  wire         be_hold,
    input  wire         be_consume,
    input  wire [1:0]   be_consume_class,
    input  wire [8:0]   be_consume_data_credits,
    input  wire [8:0]   be_consume_beats,
    input  wire [7:0]   be_ph_avail,
    input  wire [7:0]   be_nph_avail,
    input  wire [7:0]   be_cplh_avail,
    input  wire [11:0]  be_pd_avail,
    input  wire [11:0]  be_npd_avail,
    input  wire [11:0]  be_cpld_avail,
    input  wire [9:0]   be_free_entries,
    input  wire [11:0]  be_free_beats
);

    integer i;

    // ------------------------------------------------------------------------
    // Connections
    // ------------------------------------------------------------------------

    wire [3:0]                 trigger_q;
    wire [NUM_STREAMS-1:0]     stream_load;
    wire [1:0]                 load_class;
    wire                       load_td;
    wire [1:0]                 load_source;
    wire                       load_armed;
    wire [1:0]                 load_trigger;
    wire [9:0]                 load_length;
    wire [10:0]                load_dwords;
    wire [3:0]                 load_first_be;
    wire [3:0]                 load_last_be;
    wire [16:0]                load_count;
    wire [10:0]                load_start;
    wire [63:0]                load_addr;
    wire                       load_four_dw;
    wire [8:0]                 load_data_credits;
    wire [8:0]                 load_short_beats;
    wire                       load_extra_beat;

    wire [NUM_STREAMS-1:0]     stream_active;
    wire [NUM_STREAMS-1:0]     stream_req;
    wire [NUM_STREAMS-1:0]     stream_more;
    wire [NUM_STREAMS-1:0]     stream_armed;
    wire [2*NUM_STREAMS-1:0]   stream_class;
    wire [3*NUM_STREAMS-1:0]   stream_class_bits;
    wire [9*NUM_STREAMS-1:0]   stream_data_credits;
    wire [9*NUM_STREAMS-1:0]   stream_beats_max;
    wire [9*NUM_STREAMS-1:0]   stream_beats;
    wire [NUM_STREAMS-1:0]     stream_one_beat;
    wire [NUM_STREAMS-1:0]     stream_td;
    wire [NUM_STREAMS-1:0]     stream_four_dw;
    wire [10*NUM_STREAMS-1:0]  stream_length;
    wire [4*NUM_STREAMS-1:0]   stream_first_be;
    wire [4*NUM_STREAMS-1:0]   stream_last_be;
    wire [64*NUM_STREAMS-1:0]  stream_addr;
    wire [2*NUM_STREAMS-1:0]   stream_source;
    wire [11*NUM_STREAMS-1:0]  stream_start;
    wire [8*NUM_STREAMS-1:0]   stream_pattern_bank;
    wire [128*NUM_STREAMS-1:0] stream_seed;

    wire [NUM_STREAMS-1:0]     grant_q;
    wire [NUM_STREAMS-1:0]     grant_pattern;
    wire                       grant_valid;
    wire                       take;
    wire                       accept;

    wire [7:0]                 tag_value;
    wire                       tag_valid;
    wire                       table_force;
    wire                       tag_alloc;
    wire [31:0]                alloc_addr;
    wire [9:0]                 alloc_length;
    wire [4:0]                 alloc_stream;

    // A stream stays busy while its last TLP waits in grant_q, so the script
    // engine never reloads it under the crossbar.
    wire [NUM_STREAMS-1:0] busy = stream_active | grant_q;

    // Status for the register file
    reg [19:0] busy_all;

    always @* begin
        busy_all = 20'd0;
        for (i = 0; i < NUM_STREAMS; i = i + 1)
            busy_all[i] = busy[i];
    end

    always @(posedge clk) begin
        stat_all_idle <= ~|busy;
        stream_busy   <= busy_all;
    end

    // ------------------------------------------------------------------------
    // Script engine
    // ------------------------------------------------------------------------

    tpg_script #(
        .NUM_STREAMS (NUM_STREAMS)
    ) u_script (
        .clk                (clk),
        .rst_in             (rst_in),
        .test_enable        (test_enable),
        .rx_trigger         (rx_trigger),
        .trigger_q          (trigger_q),
        .reg_run            (reg_run),
        .reg_script_start   (reg_script_start),
        .stream_busy        (busy),
        .stream_load        (stream_load),
        .load_class         (load_class),
        .load_td            (load_td),
        .load_source        (load_source),
        .load_armed         (load_armed),
        .load_trigger       (load_trigger),
        .load_length        (load_length),
        .load_dwords        (load_dwords),
        .load_first_be      (load_first_be),
        .load_last_be       (load_last_be),
        .load_count         (load_count),
        .load_start         (load_start),
        .load_addr          (load_addr),
        .load_four_dw       (load_four_dw),
        .load_data_credits  (load_data_credits),
        .load_short_beats   (load_short_beats),
        .load_extra_beat    (load_extra_beat),
        .store_start        (store_start),
        .store_write        (store_write),
        .store_sel          (store_sel),
        .store_index        (store_index),
        .store_wdata        (store_wdata),
        .script_store_done  (script_store_done),
        .script_store_rdata (script_store_rdata),
        .stat_running       (stat_running),
        .script_pc          (script_pc)
    );

    // ------------------------------------------------------------------------
    // Stream engines
    // ------------------------------------------------------------------------

    genvar k;
    generate
        for (k = 0; k < NUM_STREAMS; k = k + 1) begin : u_stream
            tpg_stream u_engine (
                .clk               (clk),
                .rst_in            (rst_in),
                .test_enable       (test_enable),
                .load              (stream_load[k]),
                .load_class        (load_class),
                .load_td           (load_td),
                .load_source       (load_source),
                .load_armed        (load_armed),
                .load_trigger      (load_trigger),
                .load_length       (load_length),
                .load_dwords       (load_dwords),
                .load_first_be     (load_first_be),
                .load_last_be      (load_last_be),
                .load_count        (load_count),
                .load_start        (load_start),
                .load_addr         (load_addr),
                .load_four_dw      (load_four_dw),
                .load_data_credits (load_data_credits),
                .load_short_beats  (load_short_beats),
                .load_extra_beat   (load_extra_beat),
                .trigger_q         (trigger_q),
                .granted           (grant_q[k]),
                .take              (take & grant_q[k]),
                .stop              (cmd_stop),
                .busy              (stream_active[k]),
                .req               (stream_req[k]),
                .more              (stream_more[k]),
                .armed             (stream_armed[k]),
                .tlp_class         (stream_class[2*k +: 2]),
                .class_bits        (stream_class_bits[3*k +: 3]),
                .data_credits      (stream_data_credits[9*k +: 9]),
                .beats_max         (stream_beats_max[9*k +: 9]),
                .beats             (stream_beats[9*k +: 9]),
                .one_beat          (stream_one_beat[k]),
                .td                (stream_td[k]),
                .four_dw           (stream_four_dw[k]),
                .length            (stream_length[10*k +: 10]),
                .first_be          (stream_first_be[4*k +: 4]),
                .last_be           (stream_last_be[4*k +: 4]),
                .addr              (stream_addr[64*k +: 64]),
                .source            (stream_source[2*k +: 2]),
                .start             (stream_start[11*k +: 11]),
                .pattern_bank      (stream_pattern_bank[8*k +: 8]),
                .seed              (stream_seed[128*k +: 128])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Arbiter
    // ------------------------------------------------------------------------

    tpg_arb #(
        .NUM_STREAMS (NUM_STREAMS)
    ) u_arb (
        .clk                     (clk),
        .rst_in                  (rst_in),
        .stream_req              (stream_req),
        .stream_more             (stream_more),
        .stream_armed            (stream_armed),
        .stream_class_bits       (stream_class_bits),
        .stream_data_credits     (stream_data_credits),
        .stream_beats_max        (stream_beats_max),
        .stream_beats            (stream_beats),
        .accept                  (accept),
        .take                    (take),
        .grant_q                 (grant_q),
        .grant_pattern           (grant_pattern),
        .grant_valid             (grant_valid),
        .reg_link_ready          (reg_link_ready),
        .reg_inf_credit          (reg_inf_credit),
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
        .free_tags               (free_tags),
        .tag_alloc               (tag_alloc)
    );

    // ------------------------------------------------------------------------
    // Crossbar
    // ------------------------------------------------------------------------

    tpg_xbar #(
        .NUM_STREAMS (NUM_STREAMS)
    ) u_xbar (
        .clk                 (clk),
        .rst_in              (rst_in),
        .test_enable         (test_enable),
        .grant_q             (grant_q),
        .grant_pattern       (grant_pattern),
        .grant_valid         (grant_valid),
        .take                (take),
        .accept              (accept),
        .stream_td           (stream_td),
        .stream_four_dw      (stream_four_dw),
        .stream_one_beat     (stream_one_beat),
        .stream_class        (stream_class),
        .stream_source       (stream_source),
        .stream_length       (stream_length),
        .stream_first_be     (stream_first_be),
        .stream_last_be      (stream_last_be),
        .stream_addr         (stream_addr),
        .stream_start        (stream_start),
        .stream_pattern_bank (stream_pattern_bank),
        .stream_seed          (stream_seed),
        .stream_beats        (stream_beats),
        .stream_data_credits (stream_data_credits),
        .reg_requester_id    (reg_requester_id),
        .tag_value           (tag_value),
        .tag_valid           (tag_valid),
        .table_force         (table_force),
        .tag_alloc           (tag_alloc),
        .alloc_addr          (alloc_addr),
        .alloc_length        (alloc_length),
        .alloc_stream        (alloc_stream),
        .store_start         (store_start),
        .store_write         (store_write),
        .store_sel           (store_sel),
        .store_index         (store_index),
        .store_wdata         (store_wdata),
        .pattern_store_done  (pattern_store_done),
        .pattern_store_rdata (pattern_store_rdata),
        .be_hold             (be_hold),
        .fe_valid            (fe_valid),
        .fe_sop              (fe_sop),
        .fe_eop              (fe_eop),
        .fe_data             (fe_data),
        .fe_dw_valid         (fe_dw_valid),
        .fe_td               (fe_td),
        .fe_class            (fe_class),
        .fe_data_credits     (fe_data_credits),
        .fe_beats            (fe_beats)
    );

    // ------------------------------------------------------------------------
    // Tag manager
    // ------------------------------------------------------------------------

    tpg_tags u_tags (
        .clk              (clk),
        .rst_in           (rst_in),
        .test_enable      (test_enable),
        .rx_tag_valid     (rx_tag_valid),
        .rx_tag0          (rx_tag0),
        .rx_tag1          (rx_tag1),
        .tag_alloc        (tag_alloc),
        .alloc_addr       (alloc_addr),
        .alloc_length     (alloc_length),
        .alloc_stream     (alloc_stream),
        .tag_value        (tag_value),
        .tag_valid        (tag_valid),
        .table_force      (table_force),
        .cmd_release_tags (cmd_release_tags),
        .cmd_clear_counts (cmd_clear_counts),
        .reg_cpl_timeout  (reg_cpl_timeout),
        .store_start      (store_start),
        .store_sel        (store_sel),
        .store_index      (store_index),
        .table_done       (table_done),
        .table_rdata      (table_rdata),
        .free_tags        (free_tags),
        .stat_tags_held   (stat_tags_held),
        .cnt_cpl_timeout  (cnt_cpl_timeout)
    );

endmodule
