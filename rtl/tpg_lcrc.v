// ============================================================================
// tpg_lcrc.v    Sequence term, LCRC completion and digest insertion
// ============================================================================

module tpg_lcrc (
    input  wire         clk,

    input  wire         s8_load,
    input  wire         s7_sop,
    input  wire         s7_eop,
    input  wire         s7_td,
    input  wire [31:0]  s7_term,
    input  wire [11:0]  s7_seq,
    input  wire [31:0]  ecrc_prior,

    input  wire         push,
    input  wire         s8_eop,
    input  wire         s8_td,
    input  wire [3:0]   s8_dw_valid,
    input  wire [127:0] s8_data,
    input  wire [31:0]  ecrc_state,

    output wire [127:0] out_data,
    output wire [31:0]  out_lcrc
);

    // ------------------------------------------------------------------------
    // CRC-32 matrices
    // ------------------------------------------------------------------------

    localparam [31:0] POLY = 32'hEDB88320;

    function [31:0] zero_bits;
        input [31:0]  state;
        input integer count;
        integer step;
        begin
            zero_bits = state;
            for (step = 0; step < count; step = step + 1)
                zero_bits = zero_bits[0] ? ((zero_bits >> 1) ^ POLY) : (zero_bits >> 1);
        end
    endfunction

    // Row masks of the zero-initial CRC of a message made of units that each
    // send their most significant byte first, least significant bit first.
    function [31:0] zero_bits_back;
        input [31:0]  state;
        input integer count;
        integer step;
        begin
            zero_bits_back = state;
            for (step = 0; step < count; step = step + 1)
                zero_bits_back = {zero_bits_back[30:0] ^ (zero_bits_back[31] ? POLY[30:0] : 31'd0), zero_bits_back[31]};
        end
    endfunction

    function [4095:0] message_rows;
        input integer bits;
        input integer unit_bits;
        integer index;
        integer position;
        integer row;
        reg [31:0] image;
        begin
            message_rows = {4096{1'b0}};
            for (index = 0; index < bits; index = index + 1) begin
                position = unit_bits * (index / unit_bits) + unit_bits - 8 - 8 * ((index % unit_bits) / 8) + index % 8;
                image    = zero_bits(POLY, bits - 1 - position);
                for (row = 0; row < 32; row = row + 1)
                    message_rows[128 * row + index] = image[row];
            end
        end
    endfunction

    function [1023:0] advance_rows;
        input integer dws;
        integer column;
        integer row;
        reg [31:0] image;
        begin
            for (column = 0; column < 32; column = column + 1) begin
                image = dws < 0 ? zero_bits_back(32'd1 << column, -32 * dws) : zero_bits(32'd1 << column, 32 * dws);
                for (row = 0; row < 32; row = row + 1)
                    advance_rows[32 * row + column] = image[row];
            end
        end
    endfunction

    function [31:0] apply_message;
        input [4095:0] rows;
        input [127:0]  value;
        integer row;
        begin
            for (row = 0; row < 32; row = row + 1)
                apply_message[row] = ^(rows[128 * row +: 128] & value);
        end
    endfunction

    function [31:0] apply_dw;
        input [1023:0] rows;
        input [31:0]   value;
        integer row;
        begin
            for (row = 0; row < 32; row = row + 1)
                apply_dw[row] = ^(rows[32 * row +: 32] & value);
        end
    endfunction

    localparam [4095:0] SEQ_ROWS    = message_rows(16, 16);
    localparam [4095:0] DW_ROWS     = message_rows(32, 32);
    localparam [1023:0] ADVANCE_1DW = advance_rows(1);
    localparam [1023:0] ADVANCE_2DW = advance_rows(2);
    localparam [1023:0] ADVANCE_3DW = advance_rows(3);
    localparam [1023:0] ADVANCE_4DW = advance_rows(4);
    localparam [1023:0] RETREAT_1DW = advance_rows(-1);
    localparam [1023:0] RETREAT_2DW = advance_rows(-2);
    localparam [1023:0] RETREAT_3DW = advance_rows(-3);
    localparam [1023:0] RETREAT_4DW = advance_rows(-4);
    localparam [31:0]   SEQ_START   = zero_bits(32'hFFFFFFFF, 16);

    // The CRC of a digest DW is the ECRC state advanced by one DW, XORed with
    // this constant, because the digest is the complemented state in sending
    // order.
    localparam [31:0]   DIGEST_RESIDUE = apply_message(DW_ROWS, {96'd0, 32'hFFFFFFFF});

    // ------------------------------------------------------------------------
    // Stage 8: sequence number term
    // ------------------------------------------------------------------------

    // The state is loaded with the sequence number's term when a first beat
    // enters stage 8, so stage 9 needs no select in front of its matrices.
    // The last beat of a TLP with a digest carries its term plus the padded
    // ECRC state, which is the ECRC state ahead of that term, and both are
    // moved back over the unused lanes together.
    reg  [31:0] s8_term;
    reg  [31:0] lcrc_state;

    wire [31:0] state_advanced = apply_dw(ADVANCE_4DW, lcrc_state);

    always @(posedge clk) begin
        if (s8_load)
            s8_term <= (s7_eop & s7_td) ? ecrc_prior : s7_term;
    end

    always @(posedge clk) begin
        if (s8_load & s7_sop)
            lcrc_state <= SEQ_START ^ apply_message(SEQ_ROWS, {116'd0, s7_seq});
        else if (push)
            lcrc_state <= state_advanced ^ s8_term;
    end

    // ------------------------------------------------------------------------
    // Stage 9: LCRC
    // ------------------------------------------------------------------------

    wire [3:0] last_lane = s8_dw_valid & ~{1'b0, s8_dw_valid[3:1]};

    wire [31:0] state_final = ({32{last_lane[0]}} & apply_dw(ADVANCE_1DW, lcrc_state))
                            | ({32{last_lane[1]}} & apply_dw(ADVANCE_2DW, lcrc_state))
                            | ({32{last_lane[2]}} & apply_dw(ADVANCE_3DW, lcrc_state))
                            | ({32{last_lane[3]}} & state_advanced);

    wire [31:0] term_used = ({32{last_lane[0]}} & apply_dw(RETREAT_3DW, s8_term))
                          | ({32{last_lane[1]}} & apply_dw(RETREAT_2DW, s8_term))
                          | ({32{last_lane[2]}} & apply_dw(RETREAT_1DW, s8_term))
                          | ({32{last_lane[3]}} & s8_term);

    assign out_lcrc = ~(state_final ^ term_used ^ ({32{s8_td}} & DIGEST_RESIDUE));

    // ------------------------------------------------------------------------
    // Digest lane
    // ------------------------------------------------------------------------

    // The digest goes into the last lane, so each lane moves the padded ECRC
    // state back by its own fixed count and no select of matrices is needed.
    function [31:0] digest_of;
        input [31:0] ecrc_raw;
        reg   [31:0] ecrc_value;
        begin
            ecrc_value = ~ecrc_raw;
            digest_of  = {ecrc_value[7:0], ecrc_value[15:8], ecrc_value[23:16], ecrc_value[31:24]};
        end
    endfunction

    wire [3:0] digest_lane = last_lane & {4{s8_eop & s8_td}};

    assign out_data[31:0]   = digest_lane[0] ? digest_of(apply_dw(RETREAT_4DW, ecrc_state)) : s8_data[31:0];
    assign out_data[63:32]  = digest_lane[1] ? digest_of(apply_dw(RETREAT_3DW, ecrc_state)) : s8_data[63:32];
    assign out_data[95:64]  = digest_lane[2] ? digest_of(apply_dw(RETREAT_2DW, ecrc_state)) : s8_data[95:64];
    assign out_data[127:96] = digest_lane[3] ? digest_of(apply_dw(RETREAT_1DW, ecrc_state)) : s8_data[127:96];

endmodule
