// ============================================================================
// tpg_tags.v    Tag free list, outstanding requests, completion timeout
// ============================================================================

module tpg_tags (
    input  wire         clk,
    input  wire         rst_in,
    input  wire         test_enable,

    input  wire [1:0]   rx_tag_valid,
    input  wire [7:0]   rx_tag0,
    input  wire [7:0]   rx_tag1,

    input  wire         tag_alloc,
    input  wire [31:0]  alloc_addr,
    input  wire [9:0]   alloc_length,
    input  wire [4:0]   alloc_stream,
    output wire [7:0]   tag_value,
    output reg          tag_valid,
    output reg          table_force,

    input  wire         cmd_release_tags,
    input  wire         cmd_clear_counts,
    input  wire [15:0]  reg_cpl_timeout,

    input  wire         store_start,
    input  wire [1:0]   store_sel,
    input  wire [10:0]  store_index,
    output reg          table_done,
    output wire [63:0]  table_rdata,

    output reg  [8:0]   free_tags,
    output reg          stat_tags_held,
    output reg  [15:0]  cnt_cpl_timeout
);

    integer g;

    reg rst;

    always @(posedge clk)
        rst <= rst_in;

    // ------------------------------------------------------------------------
    // Input registers
    // ------------------------------------------------------------------------

    // Not reset, so that returns sampled in the first cycle after core reset
    // are taken.
    reg [1:0] return_valid;
    reg [7:0] return_tag0;
    reg [7:0] return_tag1;
    reg       release_q;
    reg       clear_q;

    always @(posedge clk) begin
        return_valid <= rx_tag_valid;
        return_tag0  <= rx_tag0;
        return_tag1  <= rx_tag1;
        release_q    <= cmd_release_tags;
        clear_q      <= cmd_clear_counts;
    end

    // ------------------------------------------------------------------------
    // Time base
    // ------------------------------------------------------------------------

    reg [7:0]  tick;
    reg [15:0] now;
    reg [16:0] since_reset;

    // tick_full is high while tick is 255. It is a register of its own
    // because synthesis folds the decode of tick into the incrementer, which
    // is too deep for the gate enable. The gate opens exactly when now steps,
    // so the time base has no hold multiplexer.
    reg tick_full;

    always @(posedge clk) begin
        if (rst) begin
            tick      <= 8'd0;
            tick_full <= 1'b0;
        end else begin
            tick      <= tick + 8'd1;
            tick_full <= (tick == 8'hfe);
        end
    end

    wire time_clk;

    tpg_clock_gate u_time_gate (
        .clk         (clk),
        .enable      (rst | tick_full),
        .test_enable (test_enable),
        .gated_clk   (time_clk)
    );

    always @(posedge time_clk) begin
        if (rst) begin
            now         <= 16'd0;
            since_reset <= 17'd0;
        end else begin
            now <= now + 16'd1;
            if (~since_reset[16])
                since_reset <= since_reset + 17'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Free list
    // ------------------------------------------------------------------------

    reg [255:0] free_map;
    reg [255:0] held_map;
    reg         held_expired;

    reg         scan_valid_3;
    reg [7:0]   scan_tag_3;

    reg  [15:0]  offer_high;
    reg  [15:0]  offer_low;
    reg  [255:0] offer_map;

    always @* begin
        for (g = 0; g < 16; g = g + 1)
            offer_map[16*g +: 16] = offer_low & {16{offer_high[g]}};
    end

    // A returned or expired tag is freed only if it is in use, and a tag
    // returned twice in one cycle counts once.
    wire scan_returned = (return_valid[0] & (return_tag0 == scan_tag_3)) | (return_valid[1] & (return_tag1 == scan_tag_3));
    wire held_timeout  = ~held_expired & (since_reset > {1'b0, reg_cpl_timeout});
    wire release_all   = release_q | held_timeout;

    wire [255:0] return_map0 = return_valid[0] ? (256'd1 << return_tag0) : 256'd0;
    wire [255:0] return_map1 = return_valid[1] ? (256'd1 << return_tag1) : 256'd0;
    wire [255:0] expire_map  = (scan_valid_3 & ~scan_returned) ? (256'd1 << scan_tag_3) : 256'd0;
    wire [255:0] alloc_map   = offer_map & {256{tag_alloc}};
    wire [255:0] release_map = release_all ? held_map : 256'd0;
    wire [255:0] freed_map   = (return_map0 | return_map1 | (expire_map & ~held_map) | release_map) & ~free_map;

    always @(posedge clk) begin
        if (rst) begin
            free_map     <= {256{1'b0}};
            held_expired <= 1'b0;
        end else begin
            free_map     <= (free_map & ~alloc_map) | freed_map;
            held_expired <= held_expired | held_timeout;
        end
    end

    // The held map is all zeros once held_expired is set, so its clock runs
    // only in reset and during the held period.
    wire held_clk;

    tpg_clock_gate u_held_gate (
        .clk         (clk),
        .enable      (rst | ~held_expired),
        .test_enable (test_enable),
        .gated_clk   (held_clk)
    );

    always @(posedge held_clk) begin
        if (rst)
            held_map <= {256{1'b1}};
        else
            held_map <= release_all ? {256{1'b0}} : (held_map & ~return_map0 & ~return_map1);
    end

    // ------------------------------------------------------------------------
    // Counts
    // ------------------------------------------------------------------------

    // The counts follow the maps a cycle later from registered events, and
    // free_tags takes allocations at once, so it never counts a tag that the
    // search cannot offer. held_count equals the held map of the cycle
    // before, which is the number that a release in that cycle frees.
    reg        freed_0;
    reg        freed_1;
    reg        freed_expire;
    reg        freed_held_0;
    reg        freed_held_1;
    reg        released;
    reg  [8:0] held_count;

    wire       return_new0 = return_valid[0] & ~free_map[return_tag0];
    wire       return_new1 = return_valid[1] & ~free_map[return_tag1] & ~(return_valid[0] & (return_tag0 == return_tag1));
    wire [8:0] held_left   = held_count - {8'd0, freed_held_0} - {8'd0, freed_held_1};
    wire [8:0] gain        = {8'd0, freed_0} + {8'd0, freed_1} + {8'd0, freed_expire} + (released ? held_left : 9'd0);

    always @(posedge clk) begin
        if (rst) begin
            freed_0      <= 1'b0;
            freed_1      <= 1'b0;
            freed_expire <= 1'b0;
            freed_held_0 <= 1'b0;
            freed_held_1 <= 1'b0;
            released     <= 1'b0;
            held_count   <= 9'd256;
            free_tags    <= 9'd0;
        end else begin
            freed_0      <= return_new0;
            freed_1      <= return_new1;
            freed_expire <= scan_valid_3 & ~scan_returned & ~free_map[scan_tag_3] & ~held_map[scan_tag_3];
            freed_held_0 <= return_new0 & held_map[return_tag0];
            freed_held_1 <= return_new1 & held_map[return_tag1];
            released     <= release_all;
            held_count   <= released ? 9'd0 : held_left;
            free_tags    <= free_tags - {8'd0, tag_alloc} + gain;
        end
    end

    always @(posedge clk)
        stat_tags_held <= (held_count != 9'd0);

    // ------------------------------------------------------------------------
    // Lowest free tag
    // ------------------------------------------------------------------------

    // The search runs twice, over the free map and over the free map without
    // the tag on offer, and the allocation only picks the result. A tag
    // taken in one cycle is thus never offered in the next.
    wire [32:0] first_all  = lowest(free_map);
    wire [32:0] first_rest = lowest(free_map & ~offer_map);

    always @(posedge clk) begin
        if (rst) begin
            tag_valid  <= 1'b0;
            offer_high <= 16'd0;
            offer_low  <= 16'd0;
        end else if (tag_alloc) begin
            tag_valid  <= first_rest[32];
            offer_high <= first_rest[31:16];
            offer_low  <= first_rest[15:0];
        end else begin
            tag_valid  <= first_all[32];
            offer_high <= first_all[31:16];
            offer_low  <= first_all[15:0];
        end
    end

    assign tag_value = {encode16(offer_high), encode16(offer_low)};

    // ------------------------------------------------------------------------
    // Outstanding-request table
    // ------------------------------------------------------------------------

    // Allocation writes first. A ring read or a timeout scan read takes a
    // free cycle, or after waiting 16 cycles pauses allocation for one, the
    // ring read ahead of the scan.
    reg        ring_pending;
    reg  [3:0] ring_wait;
    reg        ring_read;
    reg  [3:0] scan_wait;
    reg  [7:0] scan_ptr;
    reg        scan_valid_1;
    reg        scan_valid_2;
    reg  [7:0] scan_tag_1;
    reg  [7:0] scan_tag_2;

    wire [63:0] table_data;
    wire        scan_want;
    wire        old_any;
    wire        ring_go     = ring_pending & ~tag_alloc;
    wire        scan_go     = ~tag_alloc & ~ring_go & scan_want;
    wire        table_ce    = tag_alloc | ring_go | scan_go;
    wire [7:0]  table_addr  = tag_alloc ? tag_value : ring_go ? store_index[7:0] : scan_ptr;
    wire [63:0] table_entry = {now, 1'b0, alloc_stream, alloc_length, alloc_addr};

    tpg_sram_256x64 u_table (
        .clk         (clk),
        .test_enable (test_enable),
        .ce_in       (table_ce),
        .we_in       (tag_alloc),
        .addr_in     (table_addr),
        .wd_in       (table_entry),
        .rd_out      (table_data)
    );

    assign table_rdata = table_data;

    always @(posedge clk) begin
        if (store_start & (store_sel == 2'd2))
            ring_pending <= 1'b1;
        else if (rst | ring_go)
            ring_pending <= 1'b0;
    end

    wire ring_force = ring_pending & ~ring_go & (ring_wait == 4'd15);
    wire scan_force = scan_want & ~scan_go & (scan_wait == 4'd15);

    always @(posedge clk) begin
        if (rst) begin
            ring_wait   <= 4'd0;
            scan_wait   <= 4'd0;
            table_force <= 1'b0;
            ring_read   <= 1'b0;
            table_done  <= 1'b0;
        end else begin
            ring_wait   <= (ring_pending & ~ring_go) ? ring_wait + 4'd1 : 4'd0;
            scan_wait   <= scan_go ? 4'd0 : (scan_wait == 4'd15) ? scan_wait : scan_wait + {3'd0, old_any};
            table_force <= ring_force | scan_force;
            ring_read   <= ring_go;
            table_done  <= ring_read;
        end
    end

    // ------------------------------------------------------------------------
    // Completion timeout scan
    // ------------------------------------------------------------------------

    // Epochs last CPL_TIMEOUT + 1 units, so a tag taken in the running epoch
    // cannot have expired yet. The scan reads only the tags in use that were
    // taken before it, which keeps it short while a tag is taken in every
    // cycle. A tag taken in the cycle that starts an epoch counts as old,
    // because its time stamp is that of the unit before.
    reg  [255:0] young_map;
    reg  [15:0]  epoch_units;
    reg          epoch_end;

    always @(posedge time_clk) begin
        if (rst | epoch_end)
            epoch_units <= 16'd0;
        else
            epoch_units <= epoch_units + 16'd1;
    end

    always @(posedge clk) begin
        if (rst)
            epoch_end <= 1'b0;
        else
            epoch_end <= (tick == 8'hfe) & (epoch_units >= reg_cpl_timeout);
    end

    wire epoch_start = tick_full & epoch_end;

    always @(posedge clk) begin
        if (rst | epoch_start)
            young_map <= {256{1'b0}};
        else
            young_map <= young_map | alloc_map;
    end

    // The pointer stays on an old tag in use until it is read. From any
    // other tag it moves on without a read, to the next old tag of its group
    // of 16, or else to the start of the next group that holds one.
    wire [255:0] old_map = ~free_map & ~held_map & ~young_map;
    reg  [15:0]  group_old;

    always @* begin
        for (g = 0; g < 16; g = g + 1)
            group_old[g] = |old_map[16*g +: 16];
    end

    wire [3:0]  scan_group   = scan_ptr[7:4];
    wire [3:0]  scan_bit     = scan_ptr[3:0];
    wire [15:0] group_bits   = old_map[16*scan_group +: 16];
    wire [15:0] bits_after   = group_bits & ({{15{1'b1}}, 1'b0} << scan_bit);
    wire [15:0] groups_after = group_old & ({{15{1'b1}}, 1'b0} << scan_group);
    wire [15:0] bit_next     = first_one(bits_after);
    wire [15:0] group_next   = first_one((|groups_after) ? groups_after : group_old);
    wire [7:0]  scan_next    = (|bits_after) ? {scan_group, encode16(bit_next)} : {encode16(group_next), 4'd0};

    assign scan_want = group_bits[scan_bit];
    assign old_any   = |group_old;

    // An entry read back is stale if its tag was allocated again meanwhile.
    // A tag allocated in the cycle of the decision is free until its end,
    // so it is not in use there.
    wire        hit_1 = tag_alloc & (tag_value == scan_tag_1);
    wire        hit_2 = tag_alloc & (tag_value == scan_tag_2);
    wire [15:0] age   = now - table_data[63:48];

    always @(posedge clk) begin
        if (rst) begin
            scan_ptr     <= 8'd0;
            scan_valid_1 <= 1'b0;
            scan_valid_2 <= 1'b0;
            scan_valid_3 <= 1'b0;
        end else begin
            if ((scan_go | ~scan_want) & old_any)
                scan_ptr <= scan_next;
            scan_valid_1 <= scan_go;
            scan_valid_2 <= scan_valid_1 & ~hit_1;
            scan_valid_3 <= scan_valid_2 & ~hit_2 & (age > reg_cpl_timeout);
        end
    end

    always @(posedge clk) begin
        scan_tag_1 <= scan_ptr;
        scan_tag_2 <= scan_tag_1;
        scan_tag_3 <= scan_tag_2;
    end

    // The gate opens exactly when the count changes.
    wire timeouts_clk;

    tpg_clock_gate u_timeouts_gate (
        .clk         (clk),
        .enable      (rst | clear_q | freed_expire),
        .test_enable (test_enable),
        .gated_clk   (timeouts_clk)
    );

    always @(posedge timeouts_clk) begin
        if (rst | clear_q)
            cnt_cpl_timeout <= 16'd0;
        else
            cnt_cpl_timeout <= cnt_cpl_timeout + 16'd1;
    end

    // ------------------------------------------------------------------------
    // Lowest set bit
    // ------------------------------------------------------------------------

    // Returns {found, group one-hot, bit one-hot within the group}
    function [32:0] lowest;
        input [255:0] vector;
        reg   [15:0]  group_any;
        reg   [15:0]  group_pick;
        reg   [15:0]  bit_pick;
        integer       n;
        begin
            for (n = 0; n < 16; n = n + 1)
                group_any[n] = |vector[16*n +: 16];
            group_pick = first_one(group_any);
            bit_pick   = 16'd0;
            for (n = 0; n < 16; n = n + 1)
                bit_pick = bit_pick | (first_one(vector[16*n +: 16]) & {16{group_pick[n]}});
            lowest = {|group_any, group_pick, bit_pick};
        end
    endfunction

    function [15:0] first_one;
        input [15:0] vector;
        reg   [15:0] prefix;
        integer      step;
        begin
            prefix = vector;
            for (step = 1; step < 16; step = step * 2)
                prefix = prefix | (prefix << step);
            first_one = vector & ~(prefix << 1);
        end
    endfunction

    function [3:0] encode16;
        input [15:0] one_hot;
        begin
            encode16 = {|(one_hot & 16'hff00), |(one_hot & 16'hf0f0), |(one_hot & 16'hcccc), |(one_hot & 16'haaaa)};
        end
    endfunction

endmodule
