// ============================================================================
// tpg_credit.v    Stage-8 credit gate and replay-space allocation
// ============================================================================

module tpg_credit (
    input  wire         clk,
    input  wire         rst_in,
    input  wire         test_enable,

    input  wire [7:0]   rx_ph_limit,
    input  wire [7:0]   rx_nph_limit,
    input  wire [7:0]   rx_cplh_limit,
    input  wire [11:0]  rx_pd_limit,
    input  wire [11:0]  rx_npd_limit,
    input  wire [11:0]  rx_cpld_limit,
    input  wire [5:0]   reg_inf_credit,
    input  wire         cmd_clear_counts,

    input  wire         new_beat,
    input  wire         gate_valid,
    input  wire [2:0]   gate_class,
    input  wire [8:0]   gate_data_credits,
    input  wire [8:0]   gate_beats,
    input  wire         beat_write,

    input  wire [8:0]   freed_entries,
    input  wire [11:0]  freed_beats,

    output wire         pass,
    output reg  [11:0]  next_seq,
    output reg  [10:0]  start_beat,
    output reg  [10:0]  write_beat,

    output reg  [7:0]   be_ph_avail,
    output reg  [7:0]   be_nph_avail,
    output reg  [7:0]   be_cplh_avail,
    output reg  [11:0]  be_pd_avail,
    output reg  [11:0]  be_npd_avail,
    output reg  [11:0]  be_cpld_avail,
    output wire [9:0]   be_free_entries,
    output reg  [11:0]  be_free_beats,
    output reg          be_consume,
    output reg  [1:0]   be_consume_class,
    output reg  [8:0]   be_consume_data_credits,
    output reg  [8:0]   be_consume_beats,
    output reg  [15:0]  cnt_tlp
);

    localparam [8:0]  ENTRIES = 9'd511;
    localparam [11:0] BEATS   = 12'd2048;

    reg rst;

    always @(posedge clk)
        rst <= rst_in;

    // ------------------------------------------------------------------------
    // Limits and consumed counts
    // ------------------------------------------------------------------------

    reg [7:0]  ph_limit;
    reg [7:0]  nph_limit;
    reg [7:0]  cplh_limit;
    reg [11:0] pd_limit;
    reg [11:0] npd_limit;
    reg [11:0] cpld_limit;
    reg [5:0]  infinite;

    always @(posedge clk) begin
        ph_limit   <= rx_ph_limit;
        nph_limit  <= rx_nph_limit;
        cplh_limit <= rx_cplh_limit;
        pd_limit   <= rx_pd_limit;
        npd_limit  <= rx_npd_limit;
        cpld_limit <= rx_cpld_limit;
        infinite   <= reg_inf_credit;
    end

    reg [7:0]  ph_used;
    reg [7:0]  nph_used;
    reg [7:0]  cplh_used;
    reg [11:0] pd_used;
    reg [11:0] npd_used;
    reg [11:0] cpld_used;
    reg [8:0]  free_entries;

    // ------------------------------------------------------------------------
    // Fit checks
    // ------------------------------------------------------------------------

    // A header kind fits while (avail - 1) mod 256 is at most 128.
    wire ph_fit   = infinite[0] | ((be_ph_avail   != 8'd0) & (be_ph_avail   <= 8'd129));
    wire nph_fit  = infinite[1] | ((be_nph_avail  != 8'd0) & (be_nph_avail  <= 8'd129));
    wire cplh_fit = infinite[2] | ((be_cplh_avail != 8'd0) & (be_cplh_avail <= 8'd129));

    // A data kind fits while avail - need lies in 0 to 2048, so the need is
    // compared with avail directly and the subtraction stays off the loop.
    wire [11:0] data_need      = {3'b000, gate_data_credits};
    wire        data_need_none = (gate_data_credits == 9'd0);

    wire pd_fit   = infinite[3] | data_need_none | ((be_pd_avail   >= data_need) & (~be_pd_avail[11]   | (be_pd_avail[10:0]   <= data_need[10:0])));
    wire npd_fit  = infinite[4] | data_need_none | ((be_npd_avail  >= data_need) & (~be_npd_avail[11]  | (be_npd_avail[10:0]  <= data_need[10:0])));
    wire cpld_fit = infinite[5] | data_need_none | ((be_cpld_avail >= data_need) & (~be_cpld_avail[11] | (be_cpld_avail[10:0] <= data_need[10:0])));

    wire header_fit = (gate_class[0] & ph_fit) | (gate_class[1] & nph_fit) | (gate_class[2] & cplh_fit);
    wire data_fit   = (gate_class[0] & pd_fit) | (gate_class[1] & npd_fit) | (gate_class[2] & cpld_fit);
    wire entry_fit  = (free_entries != 9'd0);
    wire beat_fit   = (be_free_beats >= {3'b000, gate_beats});

    assign pass = gate_valid & header_fit & data_fit & entry_fit & beat_fit;

    // ------------------------------------------------------------------------
    // Clock gate of the per-TLP registers
    // ------------------------------------------------------------------------

    // pass ends in the fit compares, too late for a gate enable. The gate
    // opens in reset, at a count clear and whenever stage 7 holds a beat of
    // a new TLP, which covers every pass and every beat written. stall is
    // left out because its wide fan-out makes it late.
    wire tlp_clk;

    tpg_clock_gate u_tlp_gate (
        .clk         (clk),
        .enable      (rst | cmd_clear_counts | new_beat),
        .test_enable (test_enable),
        .gated_clk   (tlp_clk)
    );

    // ------------------------------------------------------------------------
    // Credit consumption
    // ------------------------------------------------------------------------

    wire take_posted     = pass & gate_class[0];
    wire take_nonposted  = pass & gate_class[1];
    wire take_completion = pass & gate_class[2];

    always @(posedge tlp_clk) begin
        if (rst) begin
            ph_used   <= 8'd0;
            nph_used  <= 8'd0;
            cplh_used <= 8'd0;
            pd_used   <= 12'd0;
            npd_used  <= 12'd0;
            cpld_used <= 12'd0;
        end else begin
            ph_used   <= take_posted     ? ph_used + 8'd1        : ph_used;
            nph_used  <= take_nonposted  ? nph_used + 8'd1       : nph_used;
            cplh_used <= take_completion ? cplh_used + 8'd1      : cplh_used;
            pd_used   <= take_posted     ? pd_used + data_need   : pd_used;
            npd_used  <= take_nonposted  ? npd_used + data_need  : npd_used;
            cpld_used <= take_completion ? cpld_used + data_need : cpld_used;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            be_ph_avail   <= 8'd0;
            be_nph_avail  <= 8'd0;
            be_cplh_avail <= 8'd0;
            be_pd_avail   <= 12'd0;
            be_npd_avail  <= 12'd0;
            be_cpld_avail <= 12'd0;
        end else begin
            be_ph_avail   <= take_posted     ? ph_limit - ph_used - 8'd1          : ph_limit - ph_used;
            be_nph_avail  <= take_nonposted  ? nph_limit - nph_used - 8'd1        : nph_limit - nph_used;
            be_cplh_avail <= take_completion ? cplh_limit - cplh_used - 8'd1      : cplh_limit - cplh_used;
            be_pd_avail   <= take_posted     ? pd_limit - pd_used - data_need     : pd_limit - pd_used;
            be_npd_avail  <= take_nonposted  ? npd_limit - npd_used - data_need   : npd_limit - npd_used;
            be_cpld_avail <= take_completion ? cpld_limit - cpld_used - data_need : cpld_limit - cpld_used;
        end
    end

    // ------------------------------------------------------------------------
    // Sequence number and replay space
    // ------------------------------------------------------------------------

    wire [8:0]  entries_returned = free_entries + freed_entries;
    wire [11:0] beats_returned   = be_free_beats + freed_beats;

    always @(posedge tlp_clk) begin
        if (rst) begin
            next_seq   <= 12'd0;
            start_beat <= 11'd0;
            write_beat <= 11'd0;
        end else begin
            next_seq   <= pass ? next_seq + 12'd1 : next_seq;
            start_beat <= pass ? start_beat + {2'b00, gate_beats} : start_beat;
            write_beat <= beat_write ? write_beat + 11'd1 : write_beat;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            free_entries  <= ENTRIES;
            be_free_beats <= BEATS;
        end else begin
            free_entries  <= pass ? entries_returned - 9'd1 : entries_returned;
            be_free_beats <= pass ? beats_returned - {3'b000, gate_beats} : beats_returned;
        end
    end

    assign be_free_entries = {1'b0, free_entries};

    // ------------------------------------------------------------------------
    // Consume report and TLP count
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (rst)
            be_consume <= 1'b0;
        else
            be_consume <= pass;
    end

    always @(posedge tlp_clk) begin
        if (pass) begin
            be_consume_class        <= {gate_class[2], gate_class[1]};
            be_consume_data_credits <= gate_data_credits;
            be_consume_beats        <= gate_beats;
        end
    end

    always @(posedge tlp_clk) begin
        if (rst | cmd_clear_counts)
            cnt_tlp <= 16'd0;
        else if (pass)
            cnt_tlp <= cnt_tlp + 16'd1;
    end

endmodule
