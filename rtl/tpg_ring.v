// ============================================================================
// tpg_ring.v   register ring node and register file
// ============================================================================

module tpg_ring (
    // ring side
    input  wire         ring_clk,
    input  wire         ring_rst,
    input  wire [15:0]  ring_in_data,
    input  wire         ring_in_frame,
    output reg  [15:0]  ring_out_data,
    output reg          ring_out_frame,

    // core side
    input  wire         clk,
    input  wire         rst_in,
    input  wire         test_enable,
    input  wire [4:0]   num_streams,
    input  wire         gen3_active,

    // registers
    output wire         reg_run,
    output wire         reg_gen3,
    output wire         reg_link_ready,
    output reg          gen1_active,
    output reg  [9:0]   reg_script_start,
    output reg  [5:0]   reg_inf_credit,
    output reg  [15:0]  reg_requester_id,
    output reg  [15:0]  reg_replay_timeout,
    output reg  [15:0]  reg_cpl_timeout,
    output reg          cmd_release_tags,
    output reg          cmd_stop,
    output reg          cmd_clear_counts,

    // status and counters
    input  wire         stat_running,
    input  wire         stat_tags_held,
    input  wire         stat_all_idle,
    input  wire         stat_replay,
    input  wire         stat_rollover,
    input  wire [9:0]   script_pc,
    input  wire [19:0]  stream_busy,
    input  wire [8:0]   free_tags,
    input  wire [15:0]  cnt_cpl_timeout,
    input  wire [15:0]  cnt_tlp,
    input  wire [15:0]  cnt_replay,
    input  wire [15:0]  cnt_nak,
    input  wire [15:0]  cnt_ignored,
    input  wire [11:0]  next_seq,
    input  wire [11:0]  ackd_seq,

    // store access
    output reg          store_start,
    output reg          store_write,
    output reg  [1:0]   store_sel,
    output reg  [10:0]  store_index,
    output reg  [127:0] store_wdata,
    input  wire         script_store_done,
    input  wire         pattern_store_done,
    input  wire         table_done,
    input  wire [127:0] script_store_rdata,
    input  wire [127:0] pattern_store_rdata,
    input  wire [63:0]  table_rdata
);

// ----------------------------------------------------------------------------
// Commands and addresses
// ----------------------------------------------------------------------------

localparam [3:0] CMD_REG_WRITE   = 4'd1;
localparam [3:0] CMD_REG_READ    = 4'd2;
localparam [3:0] CMD_STORE_WRITE = 4'd3;
localparam [3:0] CMD_STORE_READ  = 4'd4;
localparam [3:0] CMD_RESPONSE    = 4'd8;
localparam [3:0] CMD_ERROR       = 4'd9;

localparam [15:0] ADDR_IDENT          = 16'h0000;
localparam [15:0] ADDR_CONFIG         = 16'h0001;
localparam [15:0] ADDR_CONTROL        = 16'h0002;
localparam [15:0] ADDR_STATUS         = 16'h0003;
localparam [15:0] ADDR_COMMAND        = 16'h0004;
localparam [15:0] ADDR_SCRIPT_START   = 16'h0005;
localparam [15:0] ADDR_INF_CREDIT     = 16'h0006;
localparam [15:0] ADDR_REQUESTER_ID   = 16'h0007;
localparam [15:0] ADDR_REPLAY_TIMEOUT = 16'h0008;
localparam [15:0] ADDR_CPL_TIMEOUT    = 16'h0009;
localparam [15:0] ADDR_TLP_COUNT      = 16'h000A;
localparam [15:0] ADDR_REPLAY_COUNT   = 16'h000B;
localparam [15:0] ADDR_NAK_COUNT      = 16'h000C;
localparam [15:0] ADDR_IGNORED_ACKS   = 16'h000D;
localparam [15:0] ADDR_CPL_TIMEOUTS   = 16'h000E;
localparam [15:0] ADDR_NEXT_SEQ       = 16'h000F;
localparam [15:0] ADDR_ACKD_SEQ       = 16'h0010;
localparam [15:0] ADDR_FREE_TAGS      = 16'h0011;
localparam [15:0] ADDR_SCRIPT_PC      = 16'h0012;
localparam [15:0] ADDR_STREAM_BUSY    = 16'h0013;
localparam [15:0] ADDR_STREAM_BUSY_HI = 16'h0014;

localparam [1:0] STORE_SCRIPT  = 2'd0;
localparam [1:0] STORE_PATTERN = 2'd1;
localparam [1:0] STORE_TABLE   = 2'd2;

// ============================================================================
// Ring domain
// ============================================================================

// ring_rst is used as it comes from its synchronizer, not registered again,
// so that a frame is taken in the first ring_clk cycle after the release.

// ----------------------------------------------------------------------------
// Frame detection
// ----------------------------------------------------------------------------

// Not reset, so that the rest of a frame cut by a ring reset is not taken
// for a header when the reset ends.
reg ring_in_frame_last;

always @(posedge ring_clk) begin
    ring_in_frame_last <= ring_in_frame;
end

wire       frame_start;
wire [3:0] in_node;
wire [3:0] in_cmd;
wire       in_is_response;
wire       take_frame;

assign frame_start    = ring_in_frame & ~ring_in_frame_last;
assign in_node        = ring_in_data[15:12];
assign in_cmd         = ring_in_data[11:8];
assign in_is_response = (in_cmd == CMD_RESPONSE) | (in_cmd == CMD_ERROR);
assign take_frame     = (in_node == 4'd0) & ~in_is_response;

reg       taking;
reg       forwarding;
reg [3:0] word_count;

always @(posedge ring_clk) begin
    if (ring_rst) begin
        taking     <= 1'b0;
        forwarding <= 1'b0;
        word_count <= 4'd0;
    end else if (frame_start) begin
        taking     <= take_frame;
        forwarding <= ~take_frame;
        word_count <= 4'd1;
    end else if (ring_in_frame) begin
        if (taking & (word_count != 4'd15))
            word_count <= word_count + 4'd1;
    end else begin
        taking     <= 1'b0;
        forwarding <= 1'b0;
    end
end

// ----------------------------------------------------------------------------
// Request collection
// ----------------------------------------------------------------------------

reg [3:0]   collect_cmd;
reg [7:0]   collect_tag;
reg [15:0]  collect_addr;
reg [127:0] collect_data;
reg         response_error;
reg         resp_error;
reg [127:0] resp_data;
wire        core_done;

integer word;

// collect_data also takes the core's read data when the acknowledge is seen,
// and the response frame is sent from it. No frame can arrive meanwhile,
// because the ring master waits for the response.
always @(posedge ring_clk) begin
    if (core_done) begin
        collect_data   <= resp_data;
        response_error <= resp_error;
    end

    if (frame_start & take_frame) begin
        collect_cmd <= in_cmd;
        collect_tag <= ring_in_data[7:0];
    end

    if (taking & ring_in_frame & (word_count == 4'd1))
        collect_addr <= ring_in_data;

    for (word = 0; word < 8; word = word + 1) begin
        if (taking & ring_in_frame & (word_count == word[3:0] + 4'd2))
            collect_data[16*word +: 16] <= ring_in_data;
    end
end

wire       frame_end;
wire       collect_known;
reg  [3:0] collect_need;
wire       collect_complete;

assign frame_end     = taking & ~ring_in_frame;
assign collect_known = (collect_cmd == CMD_REG_WRITE) | (collect_cmd == CMD_REG_READ) | (collect_cmd == CMD_STORE_WRITE) | (collect_cmd == CMD_STORE_READ);

// Words needed, header included. An unknown command needs its address word
// to be answered.
always @(*) begin
    case (collect_cmd)
        CMD_REG_WRITE:   collect_need = 4'd3;
        CMD_STORE_WRITE: collect_need = 4'd10;
        default:         collect_need = 4'd2;
    endcase
end

assign collect_complete = frame_end & (word_count >= collect_need);

// ----------------------------------------------------------------------------
// Request issue to the core
// ----------------------------------------------------------------------------

// Four-phase handshake. The request rises with the issued fields, the core
// raises its acknowledge with the response held, then the request falls and
// the acknowledge falls before the next request rises.
reg  request;
reg  core_ack;
wire core_ack_ring;

tpg_sync u_ack_sync (
    .clk (ring_clk),
    .d   (core_ack),
    .q   (core_ack_ring)
);

reg issue_waiting;
reg local_waiting;
reg core_due;
reg sending;

wire issue;
wire output_free;
wire response_start;

// A request withdrawn by a ring reset may still complete in the core, so a
// new one waits for the acknowledge to be low before the issued fields change.
assign issue     = issue_waiting & ~request & ~core_ack_ring;
assign core_done = request & core_ack_ring;

always @(posedge ring_clk) begin
    if (ring_rst) begin
        issue_waiting <= 1'b0;
        local_waiting <= 1'b0;
    end else if (collect_complete) begin
        issue_waiting <= collect_known;
        local_waiting <= ~collect_known;
    end else begin
        if (issue)
            issue_waiting <= 1'b0;
        if (response_start)
            local_waiting <= 1'b0;
    end
end

always @(posedge ring_clk) begin
    if (ring_rst)
        request <= 1'b0;
    else if (issue)
        request <= 1'b1;
    else if (core_done)
        request <= 1'b0;
end

reg         issued_write;
reg         issued_store;
reg [7:0]   issued_tag;
reg [15:0]  issued_addr;
reg [127:0] issued_data;

always @(posedge ring_clk) begin
    if (issue) begin
        issued_write <= (collect_cmd == CMD_REG_WRITE) | (collect_cmd == CMD_STORE_WRITE);
        issued_store <= (collect_cmd == CMD_STORE_WRITE) | (collect_cmd == CMD_STORE_READ);
        issued_tag   <= collect_tag;
        issued_addr  <= collect_addr;
        issued_data  <= collect_data;
    end
end

// ----------------------------------------------------------------------------
// Response frame
// ----------------------------------------------------------------------------

assign output_free    = ~ring_in_frame & ~ring_out_frame & ~sending;
assign response_start = (local_waiting | core_due) & output_free;

always @(posedge ring_clk) begin
    if (ring_rst)
        core_due <= 1'b0;
    else if (core_done)
        core_due <= 1'b1;
    else if (response_start & ~local_waiting)
        core_due <= 1'b0;
end

reg         send_local;
reg [3:0]   send_index;
reg [3:0]   send_last;

wire        send_error;
wire [7:0]  send_tag;
wire [15:0] send_addr;

assign send_error = send_local | response_error;
assign send_tag   = send_local ? collect_tag  : issued_tag;
assign send_addr  = send_local ? collect_addr : issued_addr;

// Last word index of the response: header and address, then the read data.
reg [3:0] response_last;

always @(*) begin
    if (local_waiting | response_error | issued_write)
        response_last = 4'd1;
    else if (~issued_store)
        response_last = 4'd2;
    else if (issued_addr[15:13] == {1'b0, STORE_TABLE})
        response_last = 4'd5;
    else
        response_last = 4'd9;
end

always @(posedge ring_clk) begin
    if (ring_rst) begin
        sending    <= 1'b0;
        send_local <= 1'b0;
        send_index <= 4'd0;
        send_last  <= 4'd0;
    end else if (response_start) begin
        sending    <= 1'b1;
        send_local <= local_waiting;
        send_index <= 4'd0;
        send_last  <= response_last;
    end else if (sending) begin
        send_index <= send_index + 4'd1;
        if (send_index == send_last)
            sending <= 1'b0;
    end
end

reg [15:0] send_word;

always @(*) begin
    case (send_index)
        4'd0:    send_word = {4'h0, send_error ? CMD_ERROR : CMD_RESPONSE, send_tag};
        4'd1:    send_word = send_addr;
        4'd2:    send_word = collect_data[15:0];
        4'd3:    send_word = collect_data[31:16];
        4'd4:    send_word = collect_data[47:32];
        4'd5:    send_word = collect_data[63:48];
        4'd6:    send_word = collect_data[79:64];
        4'd7:    send_word = collect_data[95:80];
        4'd8:    send_word = collect_data[111:96];
        default: send_word = collect_data[127:112];
    endcase
end

// ----------------------------------------------------------------------------
// Ring output
// ----------------------------------------------------------------------------

wire        forward_word;
wire [15:0] forward_data;

// Requests passing through count down their hop field. Responses pass as they are.
assign forward_word = ring_in_frame & (frame_start ? ~take_frame : forwarding);
assign forward_data = (frame_start & ~in_is_response) ? {in_node - 4'd1, ring_in_data[11:0]} : ring_in_data;

always @(posedge ring_clk) begin
    if (ring_rst)
        ring_out_frame <= 1'b0;
    else
        ring_out_frame <= sending | forward_word;

    if (sending)
        ring_out_data <= send_word;
    else
        ring_out_data <= forward_data;
end

// ============================================================================
// Core domain
// ============================================================================

reg rst;

always @(posedge clk) begin
    rst <= rst_in;
end

wire request_core;

tpg_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_core)
);

// ----------------------------------------------------------------------------
// Access decode
// ----------------------------------------------------------------------------

reg store_busy;
reg withdrawn;

wire request_new;

assign request_new = request_core & ~core_ack & ~store_busy;

reg write_allowed;

always @(*) begin
    case (issued_addr)
        ADDR_CONTROL,
        ADDR_COMMAND,
        ADDR_SCRIPT_START,
        ADDR_INF_CREDIT,
        ADDR_REQUESTER_ID,
        ADDR_REPLAY_TIMEOUT,
        ADDR_CPL_TIMEOUT: write_allowed = 1'b1;
        default:          write_allowed = 1'b0;
    endcase
end

wire read_allowed;

assign read_allowed = (issued_addr <= ADDR_STREAM_BUSY_HI);

// Store addresses: bits 12:11 are zero and the entry lies inside its store.
// The outstanding-request table can only be read.
reg store_allowed;

always @(*) begin
    if (issued_addr[12:11] != 2'b00)
        store_allowed = 1'b0;
    else begin
        case (issued_addr[15:13])
            3'd0:    store_allowed = ~issued_addr[10];
            3'd1:    store_allowed = 1'b1;
            3'd2:    store_allowed = ~issued_write & (issued_addr[10:8] == 3'd0);
            default: store_allowed = 1'b0;
        endcase
    end
end

wire register_write;

assign register_write = request_new & ~issued_store & issued_write & write_allowed;

// ----------------------------------------------------------------------------
// Clock gate of the access registers
// ----------------------------------------------------------------------------

// The address decode is too deep for a gate enable, so the register file,
// the store request and the response data are clocked while a request is
// taken or a store access runs, and in reset.
wire access_clk;

tpg_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (rst | store_busy | (request_core & ~core_ack)),
    .test_enable (test_enable),
    .gated_clk   (access_clk)
);

// ----------------------------------------------------------------------------
// Register file
// ----------------------------------------------------------------------------

reg [3:0] control;

assign reg_run        = control[0];
assign reg_gen3       = control[1];
assign reg_link_ready = control[3];

always @(posedge access_clk) begin
    if (rst) begin
        control            <= 4'b0100;
        reg_script_start   <= 10'd0;
        reg_inf_credit     <= 6'd0;
        reg_requester_id   <= 16'h0000;
        reg_replay_timeout <= 16'h0400;
        reg_cpl_timeout    <= 16'h1000;
    end else if (register_write) begin
        case (issued_addr)
            ADDR_CONTROL:        control            <= issued_data[3:0];
            ADDR_SCRIPT_START:   reg_script_start   <= issued_data[9:0];
            ADDR_INF_CREDIT:     reg_inf_credit     <= issued_data[5:0];
            ADDR_REQUESTER_ID:   reg_requester_id   <= issued_data[15:0];
            ADDR_REPLAY_TIMEOUT: reg_replay_timeout <= issued_data[15:0];
            ADDR_CPL_TIMEOUT:    reg_cpl_timeout    <= issued_data[15:0];
            default:             ;
        endcase
    end
end

wire command_write;

assign command_write = register_write & (issued_addr == ADDR_COMMAND);

always @(posedge clk) begin
    if (rst) begin
        cmd_release_tags <= 1'b0;
        cmd_stop         <= 1'b0;
        cmd_clear_counts <= 1'b0;
        gen1_active      <= 1'b1;
    end else begin
        cmd_release_tags <= command_write & issued_data[0];
        cmd_stop         <= command_write & issued_data[1];
        cmd_clear_counts <= command_write & issued_data[2];
        gen1_active      <= control[2] & ~gen3_active;
    end
end

// ----------------------------------------------------------------------------
// Register read
// ----------------------------------------------------------------------------

wire [15:0] status;

assign status = {8'd0, stat_rollover, stat_all_idle, stat_tags_held, stat_replay, control[3], gen1_active, gen3_active, stat_running};

reg [15:0] read_data;

always @(*) begin
    case (issued_addr)
        ADDR_IDENT:          read_data = 16'h7447;
        ADDR_CONFIG:         read_data = {11'd0, num_streams};
        ADDR_CONTROL:        read_data = {12'd0, control};
        ADDR_STATUS:         read_data = status;
        ADDR_SCRIPT_START:   read_data = {6'd0, reg_script_start};
        ADDR_INF_CREDIT:     read_data = {10'd0, reg_inf_credit};
        ADDR_REQUESTER_ID:   read_data = reg_requester_id;
        ADDR_REPLAY_TIMEOUT: read_data = reg_replay_timeout;
        ADDR_CPL_TIMEOUT:    read_data = reg_cpl_timeout;
        ADDR_TLP_COUNT:      read_data = cnt_tlp;
        ADDR_REPLAY_COUNT:   read_data = cnt_replay;
        ADDR_NAK_COUNT:      read_data = cnt_nak;
        ADDR_IGNORED_ACKS:   read_data = cnt_ignored;
        ADDR_CPL_TIMEOUTS:   read_data = cnt_cpl_timeout;
        ADDR_NEXT_SEQ:       read_data = {4'd0, next_seq};
        ADDR_ACKD_SEQ:       read_data = {4'd0, ackd_seq};
        ADDR_FREE_TAGS:      read_data = {7'd0, free_tags};
        ADDR_SCRIPT_PC:      read_data = {6'd0, script_pc};
        ADDR_STREAM_BUSY:    read_data = stream_busy[15:0];
        ADDR_STREAM_BUSY_HI: read_data = {12'd0, stream_busy[19:16]};
        default:             read_data = 16'h0000;
    endcase
end

// ----------------------------------------------------------------------------
// Access and acknowledge
// ----------------------------------------------------------------------------

reg         store_done;
reg [127:0] store_rdata;

always @(*) begin
    case (store_sel)
        STORE_SCRIPT: begin
            store_done  = script_store_done;
            store_rdata = script_store_rdata;
        end
        STORE_PATTERN: begin
            store_done  = pattern_store_done;
            store_rdata = pattern_store_rdata;
        end
        default: begin
            store_done  = table_done;
            store_rdata = {64'd0, table_rdata};
        end
    endcase
end

// The response registers hold from the acknowledge until the next request,
// because the ring copies them under the synchronized acknowledge. A request
// that meets a core reset is acknowledged with an error and no access. A store
// access whose request was withdrawn by a ring reset completes unacknowledged.
always @(posedge clk) begin
    store_start <= 1'b0;

    if (rst) begin
        store_busy <= 1'b0;
        withdrawn  <= 1'b0;
        core_ack   <= request_core;
        if (request_core & ~core_ack)
            resp_error <= 1'b1;
    end else if (store_busy) begin
        if (~request_core)
            withdrawn <= 1'b1;
        if (store_done) begin
            store_busy <= 1'b0;
            withdrawn  <= 1'b0;
            core_ack   <= request_core & ~withdrawn;
            resp_error <= 1'b0;
        end
    end else if (request_new) begin
        if (issued_store) begin
            if (store_allowed) begin
                store_start <= 1'b1;
                store_busy  <= 1'b1;
            end else begin
                core_ack   <= 1'b1;
                resp_error <= 1'b1;
            end
        end else begin
            core_ack   <= 1'b1;
            resp_error <= issued_write ? ~write_allowed : ~read_allowed;
        end
    end else if (~request_core) begin
        core_ack <= 1'b0;
    end
end

always @(posedge access_clk) begin
    if (~rst & store_busy) begin
        if (store_done)
            resp_data <= store_rdata;
    end else if (~rst & request_new) begin
        if (issued_store) begin
            if (store_allowed) begin
                store_write <= issued_write;
                store_sel   <= issued_addr[14:13];
                store_index <= issued_addr[10:0];
                store_wdata <= issued_data;
            end
        end else begin
            resp_data[15:0] <= read_data;
        end
    end
end

endmodule
