// ============================================================================
// tpg_ecrc.v    Beat CRC terms and ECRC accumulation
// ============================================================================

module tpg_ecrc (
    input  wire         clk,

    input  wire [127:0] fe_data,
    input  wire [3:0]   fe_dw_valid,
    input  wire         fe_sop,
    output wire [33:0]  fe_crc,

    input  wire [127:0] replay_data,
    input  wire         replay_sop,
    output wire [33:0]  replay_crc,

    input  wire         s7_move,
    input  wire         s7_sop,
    input  wire [33:0]  s7_crc,

    output wire [31:0]  ecrc_prior,
    output reg  [31:0]  ecrc_state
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

    // Row masks of the zero-initial CRC of one beat. Lane 0 is sent first
    // and each lane sends its bits 31:24 first, least significant bit first.
    function [4095:0] beat_rows;
        input integer unused;
        integer index;
        integer position;
        integer row;
        reg [31:0] image;
        begin
            beat_rows = {4096{1'b0}};
            for (index = 0; index < 128; index = index + 1) begin
                position = 32 * (index / 32) + 24 - 8 * ((index % 32) / 8) + index % 8;
                image    = zero_bits(POLY, 127 - position);
                for (row = 0; row < 32; row = row + 1)
                    beat_rows[128 * row + index] = image[row];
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
                image = zero_bits(32'd1 << column, 32 * dws);
                for (row = 0; row < 32; row = row + 1)
                    advance_rows[32 * row + column] = image[row];
            end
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

    localparam [4095:0] BEAT_ROWS   = beat_rows(0);
    localparam [1023:0] ADVANCE_4DW = advance_rows(4);
    localparam [31:0]   START_4DW   = zero_bits(32'hFFFFFFFF, 128);

    // ECRC takes Type bit 0 (DW0 bit 24) and EP (DW0 bit 14) as set. A clear
    // bit is corrected by its image, advanced over the three DWs that follow
    // it in the first beat.
    localparam [31:0] TYPE_FIX = zero_bits(POLY, 127);
    localparam [31:0] EP_FIX   = zero_bits(POLY, 105);

    // ------------------------------------------------------------------------
    // Stage 7: beat terms
    // ------------------------------------------------------------------------

    // The term covers every lane up to the last valid one, as if the beat
    // were full. Invalid lanes are dropped after each lane's own tree, so the
    // lane selects stay off the long XOR paths. The digest lane is zero here.
    function [31:0] beat_term;
        input [127:0] data;
        input [3:0]   dw_valid;
        integer lane;
        integer row;
        reg [31:0] lane_term;
        begin
            beat_term = 32'd0;
            for (lane = 0; lane < 4; lane = lane + 1) begin
                for (row = 0; row < 32; row = row + 1)
                    lane_term[row] = ^(BEAT_ROWS[128 * row + 32 * lane +: 32] & data[32 * lane +: 32]);
                beat_term = beat_term ^ ({32{dw_valid[lane]}} & lane_term);
            end
        end
    endfunction

    // Stored beats already have zero lanes beyond the TLP.
    assign fe_crc     = {fe_sop & ~fe_data[24], fe_sop & ~fe_data[14], beat_term(fe_data, fe_dw_valid)};
    assign replay_crc = {replay_sop & ~replay_data[24], replay_sop & ~replay_data[14], beat_term(replay_data, 4'hF)};

    // ------------------------------------------------------------------------
    // Stage 8: ECRC state
    // ------------------------------------------------------------------------

    // The state runs as if every beat were full, so each beat takes the same
    // four-DW step. At the last beat it is the ECRC state advanced over the
    // lanes that the ECRC does not cover, and stage 9 moves it back.
    wire        type_clear = s7_crc[33];
    wire        ep_clear   = s7_crc[32];
    wire [31:0] term       = s7_crc[31:0];

    wire [31:0] prior_advanced = s7_sop ? START_4DW : apply_dw(ADVANCE_4DW, ecrc_state);
    wire [31:0] ecrc_fix       = ({32{type_clear}} & TYPE_FIX) ^ ({32{ep_clear}} & EP_FIX);

    assign ecrc_prior = prior_advanced ^ ecrc_fix;

    always @(posedge clk) begin
        if (s7_move)
            ecrc_state <= ecrc_prior ^ term;
    end

endmodule
