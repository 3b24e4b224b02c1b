// ============================================================================
// tpg_script.v    Script engine and script store
// ============================================================================

module tpg_script #(
    parameter NUM_STREAMS = 16
) (
    input  wire                   clk,
    input  wire                   rst_in,
    input  wire                   test_enable,

    input  wire [3:0]             rx_trigger,
    output reg  [3:0]             trigger_q,

    input  wire                   reg_run,
    input  wire [9:0]             reg_script_start,

    input  wire [NUM_STREAMS-1:0] stream_busy,
    output reg  [NUM_STREAMS-1:0] stream_load,
    output reg  [1:0]             load_class,
    output reg                    load_td,
    output reg  [1:0]             load_source,
    output reg                    load_armed,
    output reg  [1:0]             load_trigger,
    output reg  [9:0]             load_length,
    output reg  [10:0]            load_dwords,
    output reg  [3:0]             load_first_be,
    output reg  [3:0]             load_last_be,
    output reg  [16:0]            load_count,
    output reg  [10:0]            load_start,
    output reg  [63:0]            load_addr,
    output reg                    load_four_dw,
    output reg  [8:0]             load_data_credits,
    output reg  [8:0]             load_short_beats,
    output reg                    load_extra_beat,

    input  wire                   store_start,
    input  wire                   store_write,
    input  wire [1:0]             store_sel,
    input  wire [10:0]            store_index,
    input  wire [127:0]           store_wdata,
    output reg                    script_store_done,
    output wire [127:0]           script_store_rdata,

    output reg                    stat_running,
    output wire [9:0]             script_pc
);

    localparam [2:0] STATE_IDLE  = 3'd0;
    localparam [2:0] STATE_FETCH = 3'd1;
    localparam [2:0] STATE_WAIT  = 3'd2;
    localparam [2:0] STATE_LATCH = 3'd3;
    localparam [2:0] STATE_EXEC  = 3'd4;
    localparam [2:0] STATE_LOAD  = 3'd5;
    localparam [2:0] STATE_DELAY = 3'd6;

    localparam [3:0] OP_STREAM = 4'd1;
    localparam [3:0] OP_WAIT   = 4'd2;
    localparam [3:0] OP_LOOP   = 4'd3;
    localparam [3:0] OP_DELAY  = 4'd4;

    localparam [1:0] CLASS_P   = 2'd0;
    localparam [1:0] CLASS_NP  = 2'd1;
    localparam [1:0] CLASS_CPL = 2'd2;

    localparam [1:0] SOURCE_LFSR    = 2'd0;
    localparam [1:0] SOURCE_COUNT   = 2'd1;
    localparam [1:0] SOURCE_PATTERN = 2'd2;

    reg rst;

    always @(posedge clk)
        rst <= rst_in;

    // ------------------------------------------------------------------------
    // Trigger input register (stage 1)
    // ------------------------------------------------------------------------

    always @(posedge clk)
        trigger_q <= rx_trigger;

    // ------------------------------------------------------------------------
    // Script store
    // ------------------------------------------------------------------------

    reg  [2:0]   state;
    reg  [9:0]   pc;
    reg          ring_pending;
    reg  [4:0]   ring_wait;
    reg          ring_force;
    reg          ring_read;

    wire       engine_read = (state == STATE_FETCH) & ~ring_force;
    wire [1:0] ring_bank   = store_index[9:8];
    wire       ring_go     = ring_pending & ~(engine_read & (pc[9:8] == ring_bank));

    wire [3:0]   bank_ce;
    wire [3:0]   bank_we;
    wire [31:0]  bank_addr;
    wire [511:0] bank_data;

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : g_bank
            wire ring_hit   = ring_go & (ring_bank == k);
            wire engine_hit = engine_read & (pc[9:8] == k);
            assign bank_ce[k]          = ring_hit | engine_hit;
            assign bank_we[k]          = ring_hit & store_write;
            assign bank_addr[8*k +: 8] = ring_hit ? store_index[7:0] : pc[7:0];
        end
    endgenerate

    tpg_sram_256x128 u_store0 (
        .clk         (clk),
        .test_enable (test_enable),
        .ce_in       (bank_ce[0]),
        .we_in       (bank_we[0]),
        .addr_in     (bank_addr[7:0]),
        .wd_in       (store_wdata),
        .rd_out      (bank_data[127:0])
    );

    tpg_sram_256x128 u_store1 (
        .clk         (clk),
        .test_enable (test_enable),
        .ce_in       (bank_ce[1]),
        .we_in       (bank_we[1]),
        .addr_in     (bank_addr[15:8]),
        .wd_in       (store_wdata),
        .rd_out      (bank_data[255:128])
    );

    tpg_sram_256x128 u_store2 (
        .clk         (clk),
        .test_enable (test_enable),
        .ce_in       (bank_ce[2]),
        .we_in       (bank_we[2]),
        .addr_in     (bank_addr[23:16]),
        .wd_in       (store_wdata),
        .rd_out      (bank_data[383:256])
    );

    tpg_sram_256x128 u_store3 (
        .clk         (clk),
        .test_enable (test_enable),
        .ce_in       (bank_ce[3]),
        .we_in       (bank_we[3]),
        .addr_in     (bank_addr[31:24]),
        .wd_in       (store_wdata),
        .rd_out      (bank_data[511:384])
    );

    reg [1:0] ring_bank_q;

    always @(posedge clk)
        ring_bank_q <= ring_bank;

    assign script_store_rdata = bank_data[128*ring_bank_q +: 128];

    // Ring access: waits for a cycle without an engine read of its macro,
    // and after 32 such cycles stalls the engine's fetch for one cycle.
    // store_start sets the request even in the reset cycle, because the ring
    // node may issue it in the first cycle after core reset ends.
    always @(posedge clk) begin
        if (store_start & (store_sel == 2'd0))
            ring_pending <= 1'b1;
        else if (rst | ring_go)
            ring_pending <= 1'b0;
    end

    always @(posedge clk) begin
        if (rst) begin
            ring_wait         <= 5'd0;
            ring_force        <= 1'b0;
            ring_read         <= 1'b0;
            script_store_done <= 1'b0;
        end else begin
            ring_wait         <= (ring_pending & ~ring_go) ? ring_wait + 5'd1 : 5'd0;
            ring_force        <= ring_pending & ~ring_go & (ring_wait == 5'd31);
            ring_read         <= ring_go & ~store_write;
            script_store_done <= (ring_go & store_write) | ring_read;
        end
    end

    // ------------------------------------------------------------------------
    // Descriptor decode
    // ------------------------------------------------------------------------

    wire [127:0] word = bank_data[128*pc[9:8] +: 128];

    wire [1:0]  word_kind        = word[10:9];
    wire [1:0]  word_class       = (word_kind == 2'd1) ? CLASS_NP : (word_kind == 2'd2) ? CLASS_CPL : CLASS_P;
    wire [1:0]  word_source      = (word[13:12] == 2'd1) ? SOURCE_COUNT : (word[13:12] == 2'd2) ? SOURCE_PATTERN : SOURCE_LFSR;
    wire [10:0] word_dwords      = {word[27:18] == 10'd0, word[27:18]};
    wire [10:0] word_payload     = (word_class == CLASS_NP) ? 11'd0 : word_dwords;
    wire [10:0] word_n3          = 11'd3 + word_payload + {10'd0, word[11]};
    wire [8:0]  word_credits     = word_payload[10:2] + {8'd0, |word_payload[1:0]};
    wire [8:0]  word_short_beats = word_n3[10:2] + {8'd0, |word_n3[1:0]};

    reg  [3:0]             op;
    reg  [NUM_STREAMS-1:0] target_stream;
    reg  [9:0]             loop_target;
    reg  [15:0]            loop_count;
    reg  [15:0]            delay_count;

    integer s;

    // The gate opens exactly in STATE_LATCH, so the descriptor registers have
    // no hold multiplexer.
    wire descriptor_clk;

    tpg_clock_gate u_descriptor_gate (
        .clk         (clk),
        .enable      (state == STATE_LATCH),
        .test_enable (test_enable),
        .gated_clk   (descriptor_clk)
    );

    always @(posedge descriptor_clk) begin
        op                <= word[3:0];
        loop_target       <= word[13:4];
        loop_count        <= word[29:14];
        delay_count       <= word[19:4];
        load_class        <= word_class;
        load_td           <= word[11];
        load_source       <= word_source;
        load_armed        <= word[14];
        load_trigger      <= word[16:15];
        load_length       <= word[27:18];
        load_dwords       <= word_dwords;
        load_first_be     <= word[31:28];
        load_last_be      <= word[35:32];
        load_count        <= {word[51:36] == 16'd0, word[51:36]};
        load_start        <= word[62:52];
        load_addr         <= word[127:64];
        load_four_dw      <= (word_class != CLASS_CPL) & (|word[127:96]);
        load_data_credits <= word_credits;
        load_short_beats  <= word_short_beats;
        load_extra_beat   <= (word_class != CLASS_CPL) & (word_n3[1:0] == 2'd0);
        for (s = 0; s < NUM_STREAMS; s = s + 1)
            target_stream[s] <= (word[8:4] == s[4:0]);
    end

    // ------------------------------------------------------------------------
    // Engine
    // ------------------------------------------------------------------------

    reg        run_q;
    reg        start_pending;
    reg        loop_idle;
    reg [15:0] loop_left;
    reg [15:0] delay_left;

    wire        run_rise     = reg_run & ~run_q;
    wire        target_busy  = |(stream_busy & target_stream);
    wire        target_known = |target_stream;
    wire [15:0] loop_value   = loop_idle ? loop_count : loop_left;

    // A descriptor ends by moving to next_pc. The engine stops there when
    // CONTROL.run has fallen, and restarts when it has risen again.
    reg        finish;
    reg        halt;
    reg [9:0]  next_pc;

    always @* begin
        finish  = 1'b0;
        halt    = 1'b0;
        next_pc = pc + 10'd1;
        if (state == STATE_EXEC) begin
            case (op)
                OP_STREAM: begin
                    halt = ~target_known;
                end
                OP_WAIT: begin
                    finish = ~|stream_busy;
                end
                OP_LOOP: begin
                    finish = 1'b1;
                    if (loop_value != 16'd0)
                        next_pc = loop_target;
                end
                OP_DELAY: begin
                    finish = (delay_count == 16'd0);
                end
                default: begin
                    halt = 1'b1;
                end
            endcase
        end else if (state == STATE_LOAD) begin
            finish = 1'b1;
        end else if (state == STATE_DELAY) begin
            finish = (delay_left == 16'd1);
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            run_q         <= 1'b0;
            start_pending <= 1'b0;
        end else begin
            run_q         <= reg_run;
            start_pending <= run_rise | (start_pending & ~(state == STATE_IDLE) & ~finish & ~halt);
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            state        <= STATE_IDLE;
            pc           <= 10'd0;
            stat_running <= 1'b0;
            stream_load  <= {NUM_STREAMS{1'b0}};
            loop_idle    <= 1'b1;
        end else begin
            stream_load <= {NUM_STREAMS{1'b0}};
            case (state)
                STATE_IDLE: begin
                    if (start_pending) begin
                        state        <= STATE_FETCH;
                        pc           <= reg_script_start;
                        stat_running <= 1'b1;
                        loop_idle    <= 1'b1;
                    end
                end
                STATE_FETCH: begin
                    if (engine_read)
                        state <= STATE_WAIT;
                end
                STATE_WAIT: begin
                    state <= STATE_LATCH;
                end
                STATE_LATCH: begin
                    state <= STATE_EXEC;
                end
                STATE_EXEC: begin
                    if ((op == OP_STREAM) & target_known & ~target_busy) begin
                        state       <= STATE_LOAD;
                        stream_load <= target_stream;
                    end
                    if (op == OP_DELAY)
                        state <= STATE_DELAY;
                    if (op == OP_LOOP)
                        loop_idle <= (loop_value == 16'd0);
                end
                default: begin
                end
            endcase
            if (halt & ~start_pending) begin
                state        <= STATE_IDLE;
                stat_running <= 1'b0;
            end else if (halt | finish) begin
                if (start_pending) begin
                    state     <= STATE_FETCH;
                    pc        <= reg_script_start;
                    loop_idle <= 1'b1;
                end else if (~reg_run) begin
                    state        <= STATE_IDLE;
                    stat_running <= 1'b0;
                end else begin
                    state <= STATE_FETCH;
                    pc    <= next_pc;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Loop and delay counts
    // ------------------------------------------------------------------------

    wire count_clk;

    tpg_clock_gate u_count_gate (
        .clk         (clk),
        .enable      ((state == STATE_EXEC) | (state == STATE_DELAY)),
        .test_enable (test_enable),
        .gated_clk   (count_clk)
    );

    always @(posedge count_clk) begin
        if (~rst & (state == STATE_EXEC) & (op == OP_LOOP))
            loop_left <= loop_value - 16'd1;
    end

    always @(posedge count_clk) begin
        if ((state == STATE_EXEC) & (op == OP_DELAY))
            delay_left <= delay_count;
        else if (state == STATE_DELAY)
            delay_left <= delay_left - 16'd1;
    end

    assign script_pc = pc;

endmodule
