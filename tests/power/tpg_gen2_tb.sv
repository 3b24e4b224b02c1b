// ============================================================================
// tpg_gen2_tb.sv   The bench's workload run held at Gen2
// ============================================================================

module tpg_gen2_tb;

  import tpg_ref_pkg::*;

  tpg_tb bench ();

  localparam int PERIOD_PS    = 1000;
  localparam int TOLERANCE_PS = 2;

  // ==========================================================================
  // Failure
  // ==========================================================================

  function automatic void hold_fail(string reason);
    $display("[%0.3f ns] BENCH FAIL Gen2 hold: %s", $realtime, reason);
    $error("Gen2 hold: %s", reason);
    $finish;
  endfunction

  // workload run only
  initial begin
    string test_name;
    if ($value$plusargs("test=%s", test_name) && test_name != "workload") begin
      hold_fail($sformatf("run %s is not the workload", test_name));
    end
  end

  // ==========================================================================
  // Ring requests and responses
  // ==========================================================================

  // The bench asks for Gen3 in its CONTROL writes. Each CONTROL write leaves
  // the bench's transmit queue with gen3 clear, and a STATUS response shows
  // the bench the gen3 bit that it asked for once the block reports Gen2
  // with the Gen1 beat enable off. The bench's tx_clk period check is then
  // forced to 1 ns.
  //
  // Every step runs at the falling edge of ring_clk. The bench pops its
  // transmit queue and closes a received frame only at the rising edge, so
  // the queues can be read and changed here without a race.
  bit        frame_open      = 0;
  int        request_command = 0;
  bit [15:0] request_address = 16'h0000;
  bit        gen3_requested  = 0;
  bit        response_seen   = 0;
  bit        confirmed       = 0;

  always @(negedge bench.ring_clk) begin
    bit [15:0] written;
    bit [15:0] data;
    bit [15:0] status;

    // CONTROL writes
    if (bench.ring_in_frame === 1'b1 && !frame_open) begin
      request_command = int'(bench.ring_in_data[11:8]);
      request_address = (bench.ring_transmit.size() > 0) ? 16'(bench.ring_transmit[0]) : 16'hFFFF;
      if (request_command == RING_REG_WRITE && request_address == REG_CONTROL) begin
        // The data word follows the address, and an idle cycle (-1) or the
        // end of the queue follows the data word.
        if (bench.ring_transmit.size() < 2 || bench.ring_transmit[1] < 0 ||
            (bench.ring_transmit.size() > 2 && bench.ring_transmit[2] >= 0)) begin
          hold_fail("CONTROL write without its data word");
        end
        written                 = 16'(bench.ring_transmit[1]);
        data                    = written;
        data[CONTROL_GEN3]      = 1'b0;
        gen3_requested          = written[CONTROL_GEN3];
        bench.ring_transmit[1]  = int'(data);
        $display("[%0.3f ns] GEN2 CONTROL write %h sent as %h", $realtime, written, data);
      end
    end
    frame_open = (bench.ring_in_frame === 1'b1);

    // STATUS responses
    if (bench.ring_words.size() == 0) begin
      response_seen = 0;
    end else if (!response_seen && bench.ring_words.size() == 3 && request_command == RING_REG_READ &&
                 request_address == REG_STATUS) begin
      response_seen = 1;
      status        = bench.ring_words[2];
      if (bench.ring_words[0][11:8] != 4'(RING_RESPONSE) || bench.ring_words[1] != REG_STATUS) begin
        hold_fail($sformatf("STATUS response %h %h", bench.ring_words[0], bench.ring_words[1]));
      end
      if (status[STATUS_GEN3]) hold_fail($sformatf("STATUS %h reads gen3", status));
      if (gen3_requested && !status[STATUS_GEN1]) begin
        bench.ring_words[2] = status | 16'(1 << STATUS_GEN3);
        if (!confirmed) begin
          confirmed = 1;
          force bench.period_expect_ps = PERIOD_PS;
          $display("[%0.3f ns] GEN2 rate held: STATUS %h, gen3 0 and gen1 0, bench expects tx_clk at %0d ps",
                   $realtime, status, PERIOD_PS);
        end
        report_clock();
      end
    end
  end

  // ==========================================================================
  // Core clock period
  // ==========================================================================

  // At power-up the multiplexer passes a few clk_g3 edges until core reset
  // has moved it to clk_g2. From the first 1 ns period on, every period
  // must be 1 ns.
  bit      locked     = 0;
  realtime last_rise  = 0;
  realtime first_rise = 0;
  realtime shortest   = 0;
  realtime longest    = 0;
  int      periods    = 0;
  int      rises      = 0;

  always @(posedge bench.tx_clk) begin
    realtime period;
    bit      steady;
    period = $realtime - last_rise;
    steady = (period >= (PERIOD_PS - TOLERANCE_PS) * 1ps && period <= (PERIOD_PS + TOLERANCE_PS) * 1ps);
    rises++;
    if (!locked && rises >= 2 && steady) begin
      locked     = 1;
      first_rise = last_rise;
      shortest   = period;
      longest    = period;
      $display("[%0.3f ns] GEN2 core_clk at 1 ns from %0.3f ns, after %0d power-up edges", $realtime, first_rise, rises - 2);
    end
    if (locked) begin
      if (!steady) hold_fail($sformatf("tx_clk period of %0.3f ns", period));
      if (period < shortest) shortest = period;
      if (period > longest) longest = period;
      periods++;
    end
    last_rise = $realtime;
  end

  function automatic void report_clock();
    $display("[%0.3f ns] GEN2 core_clk %0d periods from %0.3f ns, %0.3f to %0.3f ns", $realtime, periods, first_rise,
             shortest, longest);
  endfunction

endmodule
