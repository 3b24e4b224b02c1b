// ============================================================================
// sram_model_tb.sv   Writes and reads of the three SRAM models
// ============================================================================

`timescale 1ns/1ps

// The macros have no write mask, so every write replaces the whole word. The
// partial case writes a word that differs from the old one in its upper half
// only.
module sram_model_check #(
    parameter int    BITS = 32,
    parameter string NAME = "sram"
) (
    input  logic            clk,
    output logic            ce_in,
    output logic            we_in,
    output logic [7:0]      addr_in,
    output logic [BITS-1:0] wd_in,
    input  logic [BITS-1:0] rd_out,
    output int              faults,
    output int              checks,
    output bit              done
);

    localparam logic [7:0] WORD      = 8'h35;
    localparam logic [7:0] NEIGHBOUR = 8'h36;

    logic [BITS-1:0] word_a;
    logic [BITS-1:0] word_b;
    logic [BITS-1:0] word_c;
    logic [BITS-1:0] word_d;
    logic [BITS-1:0] neighbour;

    initial begin
        ce_in   = 1'b0;
        we_in   = 1'b0;
        addr_in = 8'd0;
        wd_in   = '0;
        faults  = 0;
        checks  = 0;
        done    = 1'b0;
    end

    function automatic logic [BITS-1:0] pattern(input logic [31:0] seed);
        for (int lane = 0; lane < BITS / 32; lane++)
            pattern[32 * lane +: 32] = seed ^ (32'h9E37_79B9 * (lane + 1));
    endfunction

    task automatic check(input string what, input logic [BITS-1:0] seen, input logic [BITS-1:0] expected);
        checks++;
        if (seen !== expected) begin
            faults++;
            $display("SRAM_MODEL %s %s: read %h where %h was due", NAME, what, seen, expected);
        end
    endtask

    // Inputs change on the falling edge, and the output is looked at on the
    // falling edge after the rising edge that took them.
    task automatic cycle(input logic enable, input logic write, input logic [7:0] address,
                         input logic [BITS-1:0] data);
        @(negedge clk);
        ce_in   = enable;
        we_in   = write;
        addr_in = address;
        wd_in   = data;
        @(negedge clk);
        ce_in   = 1'b0;
        we_in   = 1'b0;
    endtask

    task automatic write(input logic [7:0] address, input logic [BITS-1:0] data);
        cycle(1'b1, 1'b1, address, data);
    endtask

    task automatic read(input logic [7:0] address, output logic [BITS-1:0] data);
        cycle(1'b1, 1'b0, address, '0);
        data = rd_out;
    endtask

    logic [BITS-1:0] seen;

    initial begin
        word_a = '1;
        word_b = pattern(32'h5A3C_96E1);
        word_c = {~word_b[BITS-1:BITS/2], word_b[BITS/2-1:0]};
        word_d = pattern(32'h0F1E_2D3C);
        repeat (2) @(negedge clk);

        // First write, into an unknown word
        write(WORD, word_a);
        read(WORD, seen);
        check("first write", seen, word_a);

        write(NEIGHBOUR, pattern(32'hC001_D00D));
        read(NEIGHBOUR, neighbour);

        // Whole word replaced, then its upper half alone
        write(WORD, word_b);
        read(WORD, seen);
        check("full write", seen, word_b);

        write(WORD, word_c);
        read(WORD, seen);
        check("partial write", seen, word_c);

        read(NEIGHBOUR, seen);
        check("neighbour", seen, neighbour);

        // A write cycle reads the old word
        cycle(1'b1, 1'b1, WORD, word_d);
        check("read in write cycle", rd_out, word_c);
        read(WORD, seen);
        check("read after write", seen, word_d);

        cycle(1'b0, 1'b0, WORD, '0);
        check("output with ce_in low", rd_out, 'x);

        done = 1'b1;
    end

endmodule

module sram_model_tb;

    logic clk = 1'b0;

    initial forever #0.5 clk = ~clk;

    logic         ce_128, we_128, ce_64, we_64, ce_32, we_32;
    logic [7:0]   addr_128, addr_64, addr_32;
    logic [127:0] wd_128, rd_128;
    logic [63:0]  wd_64, rd_64;
    logic [31:0]  wd_32, rd_32;
    int           faults [3];
    int           checks [3];
    bit           done   [3];

    // ------------------------------------------------------------------------
    // Models and their checks
    // ------------------------------------------------------------------------

    fakeram_256x128 u_ram_128 (.clk(clk), .ce_in(ce_128), .we_in(we_128), .addr_in(addr_128),
                               .wd_in(wd_128), .rd_out(rd_128));

    fakeram_256x64 u_ram_64 (.clk(clk), .ce_in(ce_64), .we_in(we_64), .addr_in(addr_64),
                             .wd_in(wd_64), .rd_out(rd_64));

    fakeram7_256x32 u_ram_32 (.clk(clk), .ce_in(ce_32), .we_in(we_32), .addr_in(addr_32),
                              .wd_in(wd_32), .rd_out(rd_32));

    sram_model_check #(.BITS(128), .NAME("fakeram_256x128")) u_check_128 (
        .clk(clk), .ce_in(ce_128), .we_in(we_128), .addr_in(addr_128), .wd_in(wd_128), .rd_out(rd_128),
        .faults(faults[0]), .checks(checks[0]), .done(done[0]));

    sram_model_check #(.BITS(64), .NAME("fakeram_256x64")) u_check_64 (
        .clk(clk), .ce_in(ce_64), .we_in(we_64), .addr_in(addr_64), .wd_in(wd_64), .rd_out(rd_64),
        .faults(faults[1]), .checks(checks[1]), .done(done[1]));

    sram_model_check #(.BITS(32), .NAME("fakeram7_256x32")) u_check_32 (
        .clk(clk), .ce_in(ce_32), .we_in(we_32), .addr_in(addr_32), .wd_in(wd_32), .rd_out(rd_32),
        .faults(faults[2]), .checks(checks[2]), .done(done[2]));

    // ------------------------------------------------------------------------
    // Result
    // ------------------------------------------------------------------------

    int total = 0;
    int count = 0;

    initial begin
        fork
            wait (done[0] && done[1] && done[2]);
            #1000;
        join_any
        if (!(done[0] && done[1] && done[2])) begin
            $display("SRAM_MODEL FAIL (checks did not finish)");
            $error("sram model");
            $finish;
        end
        foreach (faults[model]) begin
            total += faults[model];
            count += checks[model];
        end
        if (total == 0) begin
            $display("SRAM_MODEL PASS (%0d checks)", count);
        end else begin
            $display("SRAM_MODEL FAIL (%0d of %0d checks)", total, count);
            $error("sram model");
        end
        $finish;
    end

endmodule
