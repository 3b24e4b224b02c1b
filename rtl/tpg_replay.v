// ============================================================================
// tpg_replay.v    Replay buffer, Ack and Nak handling, replay timer
// ============================================================================

module tpg_replay (
    input  wire         clk,
    input  wire         rst_in,
    input  wire         test_enable,

    input  wire         rx_ack_valid,
    input  wire         rx_ack_nak,
    input  wire [11:0]  rx_ack_seq,
    input  wire [15:0]  reg_replay_timeout,
    input  wire         cmd_clear_counts,

    input  wire         tlp_at_gate,
    input  wire         pass,
    input  wire [11:0]  next_seq,
    input  wire [10:0]  start_beat,

    input  wire         store_write,
    input  wire [10:0]  store_beat,
    input  wire [127:0] store_data,

    input  wire         drained,
    output wire         replay_hold,
    output wire         replay_offer,
    input  wire         replay_take,
    output reg  [127:0] replay_data,
    output wire         replay_sop,
    output wire         replay_eop,
    output wire [3:0]   replay_dw_valid,
    output wire         replay_td,
    output wire [11:0]  replay_seq,

    output reg  [8:0]   freed_entries,
    output reg  [11:0]  freed_beats,

    output reg          stat_replay,
    output reg          stat_rollover,
    output reg  [15:0]  cnt_replay,
    output reg  [15:0]  cnt_nak,
    output reg  [15:0]  cnt_ignored,
    output reg  [11:0]  ackd_seq
);

    reg rst;

    always @(posedge clk)
        rst <= rst_in;

    // ------------------------------------------------------------------------
    // Ack and Nak
    // ------------------------------------------------------------------------

    reg        ack_valid;
    reg        ack_nak;
    reg [11:0] ack_seq;

    always @(posedge clk) begin
        ack_valid <= rx_ack_valid;
        ack_nak   <= rx_ack_nak;
        ack_seq   <= rx_ack_seq;
    end

    wire [11:0] ack_distance = ack_seq - ackd_seq;
    wire [11:0] unacked      = next_seq + ~ackd_seq;
    wire        has_unacked  = (unacked != 12'd0);
    wire        ack_in_range = (ack_distance <= unacked);
    wire        ack_accept   = ack_valid & ~rst & ack_in_range;
    wire        ack_ignore   = ack_valid & ~rst & ~ack_in_range;
    wire        ack_frees    = ack_accept & (ack_distance != 12'd0);

    // An Ack or Nak of the last sent TLP frees every TLP. A replay that
    // starts in its cycle must see the buffer empty, because the Ack is
    // taken first.
    wire        ack_frees_all = ack_valid & ((next_seq + ~ack_seq) == 12'd0);
    wire        left_to_send  = has_unacked & ~ack_frees_all;

    always @(posedge clk) begin
        if (rst)
            freed_entries <= 9'd0;
        else
            freed_entries <= ack_frees ? ack_distance[8:0] : 9'd0;
    end

    // ------------------------------------------------------------------------
    // Replay timer and request
    // ------------------------------------------------------------------------

    reg  [15:0] timer;
    reg         replay_request;

    // The timer also stays at zero while a replay waits to start, so that one
    // expiry requests exactly one replay.
    wire timeout = has_unacked & ~stat_replay & ~replay_request & (timer >= reg_replay_timeout);

    always @(posedge clk) begin
        if (rst | ~has_unacked | stat_replay | replay_request | ack_frees)
            timer <= 16'd0;
        else
            timer <= timer + 16'd1;
    end

    wire replay_begin;

    always @(posedge clk) begin
        if (rst)
            replay_request <= 1'b0;
        else
            replay_request <= (ack_accept & ack_nak) | timeout | (replay_request & ~replay_begin);
    end

    assign replay_hold = replay_request | stat_replay;

    // ------------------------------------------------------------------------
    // Replay index
    // ------------------------------------------------------------------------

    // Entries are written in pairs because the macro has no write mask. The
    // even entry waits in even_start until its odd partner is assigned.
    reg  [10:0] even_start;
    reg  [7:0]  even_word;
    reg         index_write;
    reg  [7:0]  write_word;
    reg  [10:0] odd_start;
    reg         purge_read;
    reg  [7:0]  purge_word;
    wire [31:0] index_out;

    // pass is too late for a gate enable, so the pair registers are clocked
    // whenever the first beat of a new TLP is at stage 7.
    wire index_clk;

    tpg_clock_gate u_index_gate (
        .clk         (clk),
        .enable      (tlp_at_gate),
        .test_enable (test_enable),
        .gated_clk   (index_clk)
    );

    always @(posedge index_clk) begin
        if (pass & ~next_seq[0]) begin
            even_start <= start_beat;
            even_word  <= next_seq[8:1];
        end
    end

    always @(posedge index_clk) begin
        if (pass & next_seq[0]) begin
            write_word <= next_seq[8:1];
            odd_start  <= start_beat;
        end
    end

    always @(posedge clk) begin
        if (rst)
            index_write <= 1'b0;
        else
            index_write <= pass & next_seq[0];
    end

    wire index_read = purge_read & ~index_write;

    tpg_sram_256x32 u_index (
        .clk         (clk),
        .test_enable (test_enable),
        .ce_in       (index_write | index_read),
        .we_in       (index_write),
        .addr_in     (index_write ? write_word : purge_word),
        .wd_in       ({5'd0, odd_start, 5'd0, even_start}),
        .rd_out      (index_out)
    );

    // ------------------------------------------------------------------------
    // Purge
    // ------------------------------------------------------------------------

    // The data store is freed lazily: read_beat follows the oldest
    // unacknowledged TLP through its index entry, and several Acks that
    // arrive meanwhile cost one index read.
    reg [11:0] purged_seq;
    reg [10:0] read_beat;
    reg        purge_odd;
    reg        purge_wait;
    reg        purge_data;
    reg [11:0] purge_seq;
    reg        apply_valid;
    reg [10:0] apply_beat;
    reg [11:0] apply_seq;

    wire        caught_up     = (purged_seq == ackd_seq);
    wire        purge_busy    = purge_read | purge_wait | purge_data | apply_valid;
    wire        purge_start   = ~caught_up & ~purge_busy;
    wire [11:0] purge_target  = ackd_seq + 12'd1;
    wire        target_unsent = (purge_target == next_seq);
    wire        target_held   = ~purge_target[0] & (purge_target[8:1] == even_word);
    wire        target_direct = target_unsent | target_held;
    wire [10:0] index_beat    = purge_odd ? index_out[26:16] : index_out[10:0];
    wire [10:0] released      = apply_beat - read_beat;

    always @(posedge clk) begin
        if (rst) begin
            purge_read  <= 1'b0;
            purge_wait  <= 1'b0;
            purge_data  <= 1'b0;
            apply_valid <= 1'b0;
        end else begin
            purge_read  <= (purge_start & ~target_direct) | (purge_read & index_write);
            purge_wait  <= index_read;
            purge_data  <= purge_wait;
            apply_valid <= (purge_start & target_direct) | purge_data;
        end
    end

    always @(posedge clk) begin
        if (purge_start) begin
            purge_word <= purge_target[8:1];
            purge_odd  <= purge_target[0];
            purge_seq  <= ackd_seq;
        end
    end

    always @(posedge clk) begin
        if (purge_start) begin
            apply_beat <= target_unsent ? start_beat : even_start;
            apply_seq  <= ackd_seq;
        end else if (purge_data) begin
            apply_beat <= index_beat;
            apply_seq  <= purge_seq;
        end
    end

    // A purge that frees TLPs but leaves read_beat in place has freed the
    // whole store.
    always @(posedge clk) begin
        if (rst) begin
            purged_seq  <= 12'hFFF;
            read_beat   <= 11'd0;
            freed_beats <= 12'd0;
        end else begin
            purged_seq  <= apply_valid ? apply_seq : purged_seq;
            read_beat   <= apply_valid ? apply_beat : read_beat;
            freed_beats <= apply_valid ? {apply_beat == read_beat, released} : 12'd0;
        end
    end

    // ------------------------------------------------------------------------
    // Replay data store
    // ------------------------------------------------------------------------

    reg  [10:0] issue_beat;
    reg  [10:0] take_beat;
    wire        issue;

    wire [2:0]  bank       = store_write ? store_beat[2:0] : issue_beat[2:0];
    wire [7:0]  bank_row   = store_write ? store_beat[10:3] : issue_beat[10:3];
    wire [7:0]  bank_on    = (store_write | issue) ? (8'd1 << bank) : 8'd0;
    wire [63:0] bank_out [0:15];

    tpg_sram_256x64 u_data0  (.clk(clk), .test_enable(test_enable), .ce_in(bank_on[0]), .we_in(store_write), .addr_in(bank_row), .wd_in(store_data[63:0]),   .rd_out(bank_out[0]));
    tpg_sram_256x64 u_data1  (.clk(clk), .test_enable(test_enable), .ce_in(bank_on[0]), .we_in(store_write), .addr_in(bank_row), .wd_in(store_data[127:64]), .rd_out(bank_out[1]));
    tpg_sram_256x64 u_data2  (.clk(clk), .test_enable(test_enable), .ce_in(bank_on[1]), .we_in(store_write), .addr_in(bank_row), .wd_in(store_data[63:0]),   .rd_out(bank_out[2]));
    tpg_sram_256x64 u_data3  (.clk(clk), .test_enable(test_enable), .ce_in(bank_on[1]), .we_in(store_write), .addr_in(bank_row), .wd_in(store_data[127:64]), .rd_out(bank_out[3]));
    tpg_sram_256x64 u_data4  (.clk(clk), .test_enable(test_enable), .ce_in(bank_on[2]), .we_in(store_write), .addr_in(bank_row), .wd_in(store_data[63:0]),   .rd_out(bank_out[4]));
    tpg_sram_256x64 u_data5  (.clk(clk), .test_enable(test_enable), .ce_in(bank_on[2]), .we_in(store_write), .addr_in(bank_row), .wd_in(store_data[127:64]), .rd_out(bank_out[5]));
    tpg_sram_256x64 u_data6  (.clk(clk), .test_enable(test_enable), .ce_in(bank_on[3]), .we_in(store_write), .addr_in(bank_row), .wd_in(store_data[63:0]),   .rd_out(bank_out[6]));
    tpg_sram_256x64 u_data7  (.clk(clk), .test_enable(test_enable), .ce_in(bank_on[3]), .we_in(store_write), .addr_in(bank_row), .wd_in(store_data[127:64]), .rd_out(bank_out[7]));
    tpg_sram_256x64 u_data8  (.clk(clk), .test_enable(test_enable), .ce_in(bank_on[4]), .we_in(store_write), .addr_in(bank_row), .wd_in(store_data[63:0]),   .rd_out(bank_out[8]));
    tpg_sram_256x64 u_data9  (.clk(clk), .test_enable(test_enable), .ce_in(bank_on[4]), .we_in(store_write), .addr_in(bank_row), .wd_in(store_data[127:64]), .rd_out(bank_out[9]));
    tpg_sram_256x64 u_data10 (.clk(clk), .test_enable(test_enable), .ce_in(bank_on[5]), .we_in(store_write), .addr_in(bank_row), .wd_in(store_data[63:0]),   .rd_out(bank_out[10]));
    tpg_sram_256x64 u_data11 (.clk(clk), .test_enable(test_enable), .ce_in(bank_on[5]), .we_in(store_write), .addr_in(bank_row), .wd_in(store_data[127:64]), .rd_out(bank_out[11]));
    tpg_sram_256x64 u_data12 (.clk(clk), .test_enable(test_enable), .ce_in(bank_on[6]), .we_in(store_write), .addr_in(bank_row), .wd_in(store_data[63:0]),   .rd_out(bank_out[12]));
    tpg_sram_256x64 u_data13 (.clk(clk), .test_enable(test_enable), .ce_in(bank_on[6]), .we_in(store_write), .addr_in(bank_row), .wd_in(store_data[127:64]), .rd_out(bank_out[13]));
    tpg_sram_256x64 u_data14 (.clk(clk), .test_enable(test_enable), .ce_in(bank_on[7]), .we_in(store_write), .addr_in(bank_row), .wd_in(store_data[63:0]),   .rd_out(bank_out[14]));
    tpg_sram_256x64 u_data15 (.clk(clk), .test_enable(test_enable), .ce_in(bank_on[7]), .we_in(store_write), .addr_in(bank_row), .wd_in(store_data[127:64]), .rd_out(bank_out[15]));

    // ------------------------------------------------------------------------
    // Replay reader
    // ------------------------------------------------------------------------

    // Reads run up to eight beats ahead of the beats taken. Consecutive beats
    // lie in different banks, so each bank's output register keeps its beat
    // until it is taken, and no read-return buffer is needed.
    reg  [11:0] issue_left;
    reg  [11:0] take_left;
    reg  [3:0]  ahead;
    reg  [3:0]  ready;
    reg         issued;
    reg  [8:0]  beats_left;
    reg         boundary;
    reg         seq_acked;
    reg  [1:0]  last_dws;
    reg         tlp_td;
    reg  [11:0] tlp_seq;
    reg         replay_valid;

    // A Nak or an Ack that frees the next TLP takes effect when the first
    // beat of that TLP waits in the output register, which is then emptied.
    // The Ack check is registered, so an Ack that arrives a cycle before a
    // TLP's turn may still let that TLP be sent once more, which is harmless.
    wire        restart = boundary & (replay_request | seq_acked);

    always @(posedge clk)
        seq_acked <= ((ackd_seq - tlp_seq) < 12'd2048);

    // A replay ends when its last beat has left the output register, so a
    // new TLP can never pass a replayed one.
    wire        finished    = stat_replay & (take_left == 12'd0) & ~replay_valid;
    wire        start_now   = ~stat_replay & replay_request & drained & caught_up;
    wire        restart_now = stat_replay & replay_valid & restart & caught_up;
    wire        begin_now   = start_now | restart_now;
    wire [10:0] span        = start_beat - read_beat;
    wire [11:0] span_beats  = has_unacked ? {span == 11'd0, span} : 12'd0;

    wire        take = stat_replay & (ready != 4'd0) & (~replay_valid | replay_take);

    assign replay_begin = begin_now;
    assign replay_offer = replay_valid & ~restart;
    assign issue        = stat_replay & (issue_left != 12'd0) & ~ahead[3];

    always @(posedge clk) begin
        if (rst)
            stat_replay <= 1'b0;
        else if (start_now)
            stat_replay <= left_to_send;
        else if (finished)
            stat_replay <= 1'b0;
    end

    // The reader's registers move only while a replay is requested or runs,
    // and while its last beat waits to be taken.
    wire reader_clk;

    tpg_clock_gate u_reader_gate (
        .clk         (clk),
        .enable      (rst | replay_request | stat_replay | replay_valid),
        .test_enable (test_enable),
        .gated_clk   (reader_clk)
    );

    always @(posedge reader_clk) begin
        if (begin_now) begin
            issue_beat <= read_beat;
            take_beat  <= read_beat;
            issue_left <= span_beats;
            take_left  <= span_beats;
        end else begin
            issue_beat <= issue_beat + {10'd0, issue};
            take_beat  <= take_beat + {10'd0, take};
            issue_left <= issue_left - {11'd0, issue};
            take_left  <= take_left - {11'd0, take};
        end
    end

    always @(posedge clk) begin
        if (rst | begin_now) begin
            ahead  <= 4'd0;
            ready  <= 4'd0;
            issued <= 1'b0;
        end else begin
            ahead  <= ahead + {3'd0, issue} - {3'd0, take};
            ready  <= ready + {3'd0, issued} - {3'd0, take};
            issued <= issue;
        end
    end

    // ------------------------------------------------------------------------
    // Replayed beat
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (rst | restart_now)
            replay_valid <= 1'b0;
        else
            replay_valid <= take | (replay_valid & ~replay_take);
    end

    always @(posedge reader_clk) begin
        if (take)
            replay_data <= {bank_out[{take_beat[2:0], 1'b1}], bank_out[{take_beat[2:0], 1'b0}]};
    end

    // Fmt bit 0 (DW0 bit 29) marks a 4-DW header and Fmt bit 1 (bit 30) a
    // payload. A Length of 0 means 1024 DW.
    wire        header_4dw   = replay_data[29];
    wire        header_data  = replay_data[30];
    wire        header_td    = replay_data[15];
    wire [9:0]  length       = replay_data[9:0];
    wire [10:0] payload_dws  = header_data ? {length == 10'd0, length} : 11'd0;
    wire [10:0] dws_less_one = payload_dws + {9'd0, 1'b1, header_4dw} + {10'd0, header_td};
    wire        single_beat  = header_data ? ((length == 10'd1) & ~header_4dw & ~header_td) : ~(header_4dw & header_td);

    wire [1:0]  last_code = boundary ? dws_less_one[1:0] : last_dws;

    assign replay_sop      = boundary;
    assign replay_eop      = boundary ? single_beat : (beats_left == 9'd1);
    assign replay_td       = boundary ? header_td : tlp_td;
    assign replay_dw_valid = replay_eop ? {last_code == 2'd3, last_code >= 2'd2, last_code != 2'd0, 1'b1} : 4'hF;
    assign replay_seq      = tlp_seq;

    always @(posedge reader_clk) begin
        if (rst | begin_now) begin
            beats_left <= 9'd0;
            boundary   <= 1'b1;
        end else if (replay_take) begin
            beats_left <= boundary ? dws_less_one[10:2] : beats_left - 9'd1;
            boundary   <= replay_eop;
        end
    end

    always @(posedge reader_clk) begin
        if (replay_take & boundary) begin
            last_dws <= dws_less_one[1:0];
            tlp_td   <= header_td;
        end
    end

    always @(posedge reader_clk) begin
        if (begin_now)
            tlp_seq <= purge_target;
        else if (replay_take & replay_eop)
            tlp_seq <= tlp_seq + 12'd1;
    end

    // ------------------------------------------------------------------------
    // Acknowledged sequence and counters
    // ------------------------------------------------------------------------

    // Only reset, an Ack, a replay request or a count clear moves these.
    wire ack_clk;

    tpg_clock_gate u_ack_gate (
        .clk         (clk),
        .enable      (rst | cmd_clear_counts | ack_valid | replay_request),
        .test_enable (test_enable),
        .gated_clk   (ack_clk)
    );

    always @(posedge ack_clk) begin
        if (rst)
            ackd_seq <= 12'hFFF;
        else if (ack_accept)
            ackd_seq <= ack_seq;
    end

    wire replay_counted = begin_now & replay_request & left_to_send;

    always @(posedge ack_clk) begin
        if (rst | cmd_clear_counts) begin
            cnt_replay  <= 16'd0;
            cnt_nak     <= 16'd0;
            cnt_ignored <= 16'd0;
        end else begin
            cnt_replay  <= cnt_replay + {15'd0, replay_counted};
            cnt_nak     <= cnt_nak + {15'd0, ack_accept & ack_nak};
            cnt_ignored <= cnt_ignored + {15'd0, ack_ignore};
        end
    end

    // ------------------------------------------------------------------------
    // Replay-number rollover
    // ------------------------------------------------------------------------

    // Replays since the last Ack or Nak that freed a TLP. Both events are
    // taken a cycle late, the Ack from freed_entries, so that the count's
    // logic starts at registers. The Ack of a cycle goes first. clear_counts
    // clears only the status bit, and a set in its cycle wins.
    reg        replay_started;
    reg  [1:0] replay_num;
    wire       progress        = (freed_entries != 9'd0);
    wire [1:0] replay_num_base = progress ? 2'd0 : replay_num;

    always @(posedge clk)
        replay_started <= replay_counted;

    always @(posedge clk) begin
        if (rst) begin
            replay_num    <= 2'd0;
            stat_rollover <= 1'b0;
        end else begin
            replay_num    <= replay_num_base + {1'b0, replay_started};
            stat_rollover <= (replay_started & (replay_num_base == 2'd3)) | (stat_rollover & ~cmd_clear_counts);
        end
    end

endmodule
