diff --git a/tb/tpg_ref_pkg.sv b/tb/tpg_ref_pkg.sv
index d878d4f..782b3c2 100644
--- a/tb/tpg_ref_pkg.sv
+++ b/tb/tpg_ref_pkg.sv
@@ -70,6 +70,7 @@ package tpg_ref_pkg;
   localparam int STATUS_REPLAY    = 4;
   localparam int STATUS_TAGS_HELD = 5;
   localparam int STATUS_IDLE      = 6;
+  localparam int STATUS_ROLLOVER  = 7;
 
   localparam int STORE_SCRIPT  = 0;
   localparam int STORE_PATTERN = 1;
@@ -106,6 +107,14 @@ package tpg_ref_pkg;
   // TLP that the front end has begun to pass is finished first.
   localparam int NAK_LATE_TLPS = 3;
 
+  // A replay starts at least REPLAY_LEAD_MIN cycles before its first beat
+  // is taken, and at most REPLAY_LEAD_MAX cycles plus the stalls of the last
+  // STALL_SPAN cycles. A freeing Ack inside that span may have come before
+  // or after the start.
+  localparam int REPLAY_LEAD_MIN = 4;
+  localparam int REPLAY_LEAD_MAX = 16;
+  localparam int STALL_SPAN      = 64;
+
   // Tags returned this many cycles before a read leaves were free when its
   // header was built.
   localparam int TAG_SETTLE = 32;
@@ -569,10 +578,13 @@ package tpg_ref_pkg;
     bit           nak_pending;
     bit           nak_binding;
     int           nak_cycle;
+    bit [11:0]    nak_seq;
     int           nak_stalls;
     int           nak_late_tlps;
     int           timer_base;
     int           timer_stalls;
+    int           timer_met_cycle = -1000000;
+    int           last_free_cycle;
     int           last_replay_cycle = -1000000;
     int           last_tlp_cycle;
 
@@ -586,6 +598,29 @@ package tpg_ref_pkg;
     int           limit [6];
     bit [5:0]     infinite;
 
+    // Replay-number rollover. Bit 4 * flag + count of rollover_states is set
+    // for every state that the block may be in, so that a start seen only at
+    // its first beat can be ordered either way against a freeing Ack.
+    bit [7:0]     rollover_states;
+    int           rollover_changes;
+    int           progress_cycles [$];
+    bit [7:0]     progress_before [$];
+    int           replay_begin_last;
+    int           clear_first;
+    int           clear_last;
+    int           read_last [$];
+    bit           read_value [$];
+    bit [1:0]     read_seen [$];
+    int           read_changes [$];
+    string        read_what [$];
+    int           stall_total;
+    int           stall_log [128];
+    int           reads_judged;
+    int           replays_seen;
+    int           last_replay_start;
+    int           reads_exact;
+    int           reads_set;
+
     int           tag_state [256];
     int           tag_cycle [256];
     int           cpl_timeout_units = 4096;
@@ -626,6 +661,7 @@ package tpg_ref_pkg;
       ignored_count  = 0;
       infinite       = '0;
       cpl_timeout_units = 4096;
+      rollover_reset();
       foreach (consumed[k]) consumed[k] = 0;
       foreach (tag_state[t]) begin
         tag_state[t] = TAG_HELD;
@@ -773,8 +809,12 @@ package tpg_ref_pkg;
       end
       acked_seq = seq;
       if (freed_count != 0) begin
-        timer_base   = now;
-        timer_stalls = 0;
+        // A timeout in the cycle of the Ack still requests a replay.
+        if (replay_timeout >= 0 && !in_replay && now - timer_base >= replay_timeout - TIMER_EARLY) timer_met_cycle = now;
+        timer_base      = now;
+        timer_stalls    = 0;
+        last_free_cycle = now;
+        rollover_progress(now + 1);
       end
       if (unacked.size() == 0) nak_binding = 0;
       if (nak) begin
@@ -782,6 +822,7 @@ package tpg_ref_pkg;
         nak_pending   = 1;
         nak_binding   = (unacked.size() != 0);
         nak_cycle     = now;
+        nak_seq       = seq;
         nak_stalls    = 0;
         nak_late_tlps = 0;
       end
@@ -843,7 +884,8 @@ package tpg_ref_pkg;
       bit  next_is_gone = in_replay && find_unacked(12'(replay_last + 1)) == null;
       bit  oldest       = 0;
       bit  continuation;
-      bit  expired      = now - timer_base >= replay_timeout - TIMER_EARLY;
+      bit  stale;
+      bit  expired      = now - timer_base >= replay_timeout - TIMER_EARLY || now - timer_met_cycle <= NAK_LIMIT;
       if (unacked.size() != 0) oldest = (tlp.seq == unacked[0].seq);
       // Past a freed TLP the replay goes on at the oldest TLP that was still
       // unacknowledged when the block looked, which a recent Ack may since
@@ -851,6 +893,9 @@ package tpg_ref_pkg;
       continuation = in_replay && (tlp.seq == 12'(replay_last + 1) ||
                                    (next_is_gone && seq_distance(tlp.seq, replay_last) > 0 &&
                                     (oldest || restart_point(tlp.seq, now))));
+      // A replay that opens with a TLP freed by the pending Nak began before
+      // the Nak was taken, so the Nak restarts it after this TLP.
+      stale = nak_pending && !continuation && seq_distance(tlp.seq, nak_seq) <= 0;
       if (!continuation || (nak_pending && now > nak_cycle && restart_point(tlp.seq, now))) begin
         if (!restart_point(tlp.seq, now)) begin
           error($sformatf("replay resumed at %0d, out of order (last replayed %0d, last acknowledged %0d)", tlp.seq, replay_last, acked_seq));
@@ -860,7 +905,10 @@ package tpg_ref_pkg;
         if (!continuation || nak_pending) begin
           if (verbose) $display("link: replay %0d starts at %0d with %0d", replay_count + 1, now, tlp.seq);
           replay_count++;
-          nak_pending  = 0;
+          replays_seen++;
+          last_replay_start = now;
+          rollover_replay(now, nak_pending && !stale);
+          if (!stale) nak_pending = 0;
           timer_base   = now;
           timer_stalls = 0;
         end
@@ -869,6 +917,10 @@ package tpg_ref_pkg;
       replay_last       = tlp.seq;
       last_replay_cycle = now;
       if (12'(replay_last + 1) == next_seq) in_replay = 0;
+
+      // The replay timer is held at zero until the replay has ended.
+      timer_base   = now;
+      timer_stalls = 0;
     endfunction
 
     function void fresh_order(tpg_tlp tlp);
@@ -972,6 +1024,170 @@ package tpg_ref_pkg;
       ref_model.streams[s].advance();
     endfunction
 
+    // -------------------------------------------------------------------------
+    // Replay-number rollover
+    // -------------------------------------------------------------------------
+
+    function bit [7:0] states_progress(bit [7:0] states);
+      bit [7:0] next = '0;
+      for (int s = 0; s < 8; s++) if (states[s]) next[s & 4] = 1;
+      return next;
+    endfunction
+
+    function bit [7:0] states_replay(bit [7:0] states);
+      bit [7:0] next = '0;
+      for (int s = 0; s < 8; s++) begin
+        int count = s % 4;
+        bit flag  = (s >= 4) || (count == 3);
+        if (states[s]) next[4 * flag + (count + 1) % 4] = 1;
+      end
+      return next;
+    endfunction
+
+    function bit [7:0] states_clear(bit [7:0] states);
+      return {4'h0, states[7:4] | states[3:0]};
+    endfunction
+
+    // possible values of STATUS bit 7, bit 0 for a 0 and bit 1 for a 1
+    function bit [1:0] states_flags(bit [7:0] states);
+      return {|states[7:4], |states[3:0]};
+    endfunction
+
+    function void rollover_reset();
+      rollover_states   = 8'h01;
+      replay_begin_last = -1000000;
+      clear_first       = -1000000;
+      clear_last        = -1000000;
+      progress_cycles.delete();
+      progress_before.delete();
+      read_last.delete();
+      read_value.delete();
+      read_seen.delete();
+      read_changes.delete();
+      read_what.delete();
+      rollover_changes++;
+    endfunction
+
+    function void rollover_set(bit [7:0] states);
+      if (states != rollover_states) rollover_changes++;
+      rollover_states = states;
+      foreach (read_seen[i]) read_seen[i] |= states_flags(states);
+    endfunction
+
+    function int replay_lead_max(int now);
+      int stalls = 0;
+      if (now >= STALL_SPAN) stalls = stall_total - stall_log[(now - STALL_SPAN) % 128];
+      return REPLAY_LEAD_MAX + stalls;
+    endfunction
+
+    // now is the cycle in which the Ack acts in the block
+    function void rollover_progress(int now);
+      progress_cycles.push_back(now);
+      progress_before.push_back(rollover_states);
+      rollover_set(states_progress(rollover_states));
+    endfunction
+
+    // A replay seen at its first beat began in a span of cycles. A freeing
+    // Ack in the cycle of the start is taken first, so the replay counts
+    // after it. A freeing Nak makes its own replay wait for the purge, so
+    // that replay always follows it. The flag is set in the cycle after the
+    // start, which a clear in that cycle does not undo.
+    function void rollover_replay(int now, bit by_nak);
+      int       earliest = now - replay_lead_max(now);
+      int       latest   = now - REPLAY_LEAD_MIN;
+      bit       after_all = 1;
+      bit [7:0] next = '0;
+      if (by_nak && nak_cycle + 2 > earliest) earliest = nak_cycle + 2;
+      if (earliest > latest) earliest = latest;
+      foreach (progress_cycles[i]) begin
+        if (progress_cycles[i] > earliest && (i == 0 || progress_cycles[i - 1] <= latest)) begin
+          next |= states_progress(states_replay(progress_before[i]));
+        end
+        if (progress_cycles[i] > latest) after_all = 0;
+      end
+      if (after_all) next |= states_replay(rollover_states);
+      if (clear_last > earliest + 1) next |= states_clear(next);
+      replay_begin_last = latest;
+      rollover_set(next);
+    endfunction
+
+    // A Nak taken in the first cycle of a replay restarts it before a beat
+    // leaves, so only REPLAY_COUNT shows the second start.
+    function void rollover_unseen_replay();
+      rollover_set(states_replay(rollover_states));
+    endfunction
+
+    // COMMAND.clear_counts acted somewhere from first to last. A replay
+    // already taken whose set may have come in the cycle of the clear or
+    // later keeps its flag.
+    function void rollover_clear(int first, int last);
+      bit [7:0] next = states_clear(rollover_states);
+      if (replay_begin_last + 1 >= first) next |= rollover_states;
+      clear_first = first;
+      clear_last  = last;
+      rollover_set(next);
+    endfunction
+
+    // A STATUS read samples the block in one cycle between its open and its
+    // close. It is judged once every replay that may have started by then has
+    // been seen, and a read with no change meanwhile settles the model.
+    function void rollover_read_open(string what);
+      read_last.push_back(-1);
+      read_value.push_back(0);
+      read_seen.push_back(states_flags(rollover_states));
+      read_changes.push_back(rollover_changes);
+      read_what.push_back(what);
+    endfunction
+
+    function void rollover_read_close(int last, bit value);
+      int index = read_last.size() - 1;
+      if (index < 0) return;
+      read_last[index]  = last;
+      read_value[index] = value;
+    endfunction
+
+    // Random Acks and Naks wait for a quiet link: no replay for a while and
+    // the timer far from its limit. A replay may otherwise start unseen and
+    // have its TLPs freed before they leave.
+    function bit ack_quiet(int now);
+      if (in_replay || nak_pending || now - last_replay_cycle <= 24) return 0;
+      return replay_timeout < 0 || unacked.size() == 0 || now - timer_base < replay_timeout - TIMER_EARLY - 24;
+    endfunction
+
+    function bit rollover_known(output bit value);
+      bit [1:0] flags = states_flags(rollover_states);
+      value = flags[1];
+      return flags != 2'b11;
+    endfunction
+
+    function int rollover_pending();
+      return read_last.size();
+    endfunction
+
+    function void rollover_tick(int now);
+      int lead = replay_lead_max(now);
+      while (read_last.size() != 0 && read_last[0] >= 0 && now - read_last[0] > lead) begin
+        bit       value = read_value.pop_front();
+        bit [1:0] seen  = read_seen.pop_front();
+        int       changes = read_changes.pop_front();
+        string    what  = read_what.pop_front();
+        void'(read_last.pop_front());
+        reads_judged++;
+        reads_exact += (seen != 2'b11);
+        reads_set   += value;
+        if (!seen[value]) begin
+          error($sformatf("STATUS bit 7 reads %0d %s, the model allows only %0d", value, what, !value));
+        end else if (changes == rollover_changes) begin
+          bit [7:0] kept = value ? (rollover_states & 8'hF0) : (rollover_states & 8'h0F);
+          if (kept != 0) rollover_states = kept;
+        end
+      end
+      while (progress_cycles.size() != 0 && now - progress_cycles[0] > 4 * lead) begin
+        void'(progress_cycles.pop_front());
+        void'(progress_before.pop_front());
+      end
+    endfunction
+
     // -------------------------------------------------------------------------
     // Once a cycle
     // -------------------------------------------------------------------------
@@ -980,7 +1196,13 @@ package tpg_ref_pkg;
       if (stall) begin
         timer_stalls++;
         nak_stalls++;
+        stall_total++;
       end
+      stall_log[now % 128] = stall_total;
+      rollover_tick(now);
+
+      // A replay whose every remaining TLP was freed ends unseen.
+      if (in_replay && unacked.size() == 0 && now - last_free_cycle > FREE_SLACK) in_replay = 0;
       if (nak_pending && nak_binding && now - nak_cycle - nak_stalls > NAK_LIMIT) begin
         error($sformatf("no replay within %0d cycles of the Nak of %0d", NAK_LIMIT, acked_seq));
         nak_pending = 0;
diff --git a/tb/tpg_tb.sv b/tb/tpg_tb.sv
index 3e59bea..6e80db9 100644
--- a/tb/tpg_tb.sv
+++ b/tb/tpg_tb.sv
@@ -128,6 +128,15 @@ module tpg_tb;
     $finish;
   endfunction
 
+  // A listed miss is reported at once, and the run goes on and fails at
+  // its end.
+  string misses [$];
+
+  function automatic void miss(string reason);
+    $display("[%0.3f ns, core cycle %0d] MISS %s", $realtime, cycle, reason);
+    misses.push_back(reason);
+  endfunction
+
   function automatic int unsigned plusarg_seed();
     int unsigned value = 1;
     void'($value$plusargs("seed=%d", value));
@@ -285,6 +294,7 @@ module tpg_tb;
   int           ack_delay;
   int           ack_next;
   int           ack_requests [$];
+  int           ack_random_per_mille;
 
   // returned tags
   bit           cpl_auto;
@@ -396,6 +406,20 @@ module tpg_tb;
     return -1;
   endfunction
 
+  // Acks and Naks that free TLPs, free none or fall outside the window
+  function automatic void random_ack();
+    bit        nak  = rng_link.chance(450);
+    int        pick = rng_link.range(0, 99);
+    int        index = newest_ackable();
+    bit [11:0] seq  = link.acked_seq;
+    if (pick < 45 && index >= 0) seq = link.unacked[rng_link.range(0, index)].seq;
+    else if (pick >= 80) seq = rng_link.chance(500) ? 12'(link.acked_seq - rng_link.range(1, 60)) : 12'(link.next_seq + rng_link.range(0, 600));
+    link.send_ack(nak, seq, cycle);
+    rx_ack_valid <= 1'b1;
+    rx_ack_nak   <= nak;
+    rx_ack_seq   <= seq;
+  endfunction
+
   task automatic link_drive();
     bit        ready = 1'b1;
     int        index;
@@ -434,6 +458,8 @@ module tpg_tb;
         rx_ack_seq   <= seq;
         ack_next     = cycle + ack_interval;
       end
+    end else if (ack_random_per_mille > 0 && link.ack_quiet(cycle) && rng_link.chance(ack_random_per_mille)) begin
+      random_ack();
     end
 
     // returned tags, two in one cycle at times
@@ -1136,12 +1162,18 @@ module tpg_tb;
       end
     endtask
 
-    task counters_cleared(string what);
+    task clear_counts();
+      int start = cycle;
       reg_write(REG_COMMAND, 16'h0004);
+      link.rollover_clear(start, cycle);
       link.tlp_count     = 0;
       link.replay_count  = 0;
       link.nak_count     = 0;
       link.ignored_count = 0;
+    endtask
+
+    task counters_cleared(string what);
+      clear_counts();
       reg_expect(REG_TLP_COUNT, 16'h0000, {"TLP_COUNT after ", what});
       reg_expect(REG_REPLAY_COUNT, 16'h0000, {"REPLAY_COUNT after ", what});
       reg_expect(REG_NAK_COUNT, 16'h0000, {"NAK_COUNT after ", what});
@@ -1234,6 +1266,7 @@ module tpg_tb;
 
     task closing_checks(int limit);
       bit [15:0] value;
+      bit        flag;
       wait_finished(limit, "closing");
       acks_prompt();
       wait_acked(limit);
@@ -1248,10 +1281,21 @@ module tpg_tb;
       if (link.unsure_tags() == 0) reg_expect(REG_FREE_TAGS, 16'(link.free_tags()), "FREE_TAGS");
       reg_expect(REG_STREAM_BUSY, 16'h0000, "STREAM_BUSY at the end");
       reg_expect(REG_STREAM_BUSY_HI, 16'h0000, "STREAM_BUSY_HI at the end");
-      reg_read(REG_STATUS, value);
+      status_read(value, "at the end");
       if (!value[STATUS_IDLE] || value[STATUS_REPLAY] || value[STATUS_RUNNING]) begin
         fail($sformatf("STATUS %h at the end, expected every stream idle, no replay and the engine stopped", value));
       end
+      while (link.rollover_pending() != 0) @(cycle_done);
+      if (link.rollover_known(flag) && value[STATUS_ROLLOVER] != flag) begin
+        fail($sformatf("STATUS bit 7 reads %0d at the end, the model gives %0d", value[STATUS_ROLLOVER], flag));
+      end
+    endtask
+
+    // The model judges STATUS bit 7 of every read made here.
+    task status_read(output bit [15:0] value, input string what);
+      link.rollover_read_open(what);
+      reg_read(REG_STATUS, value);
+      link.rollover_read_close(cycle, value[STATUS_ROLLOVER]);
     endtask
 
     // -------------------------------------------------------------------------
@@ -2034,6 +2078,495 @@ module tpg_tb;
       link.replay_timeout = 300;
       closing_checks(2000);
       counters_cleared("COMMAND.clear_counts");
+      run_rollover();
+    endtask
+
+    // -------------------------------------------------------------------------
+    // Run: nak_replay, replay-number rollover
+    // -------------------------------------------------------------------------
+
+    task set_replay_timeout(int limit);
+      link.replay_timeout = -1;
+      reg_write(REG_REPLAY_TIMEOUT, 16'(limit));
+      link.replay_timeout = limit;
+    endtask
+
+    // One-beat writes of one stream with the Acks held back
+    task hold_writes(int count, int length, string what);
+      int sent = link.tlp_count;
+      ack_auto = 0;
+      script_clear();
+      script_stream(stream_desc(5, KIND_MWR, length, count, SOURCE_COUNT));
+      script_end();
+      script_load(16);
+      script_start(16);
+      wait_sent(sent + count, 8000, what);
+      wait_quiet(20, 2000);
+    endtask
+
+    task replay_by_nak(string what);
+      int replays = link.replay_count;
+      send_ack(1, link.acked_seq);
+      wait_replays(replays + 1, 1000, what);
+      wait_cycles(8);
+    endtask
+
+    // The Ack or Nak is driven in cycle when.
+    task ack_at(int when, bit nak, bit [11:0] seq);
+      if (cycle >= when) fail($sformatf("an Ack due in cycle %0d was asked for in cycle %0d", when, cycle));
+      while (cycle < when - 1) @(cycle_done);
+      ack_requests.push_back({19'h0, nak, seq});
+      while (ack_requests.size() != 0) @(cycle_done);
+    endtask
+
+    // STATUS bit 7 must read expected once the replays have ended, and the
+    // model must give the same value.
+    task rollover_expect(bit expected, string what);
+      bit [15:0] value;
+      bit        flag;
+      bit        known;
+      int        start = cycle;
+      while (link.in_replay || link.nak_pending) begin
+        @(cycle_done);
+        if (cycle - start > 4000) fail($sformatf("the replays did not end %s", what));
+      end
+      status_read(value, what);
+      if (value[STATUS_ROLLOVER] != expected) fail($sformatf("STATUS bit 7 reads %0d %s, expected %0d", value[STATUS_ROLLOVER], what, expected));
+      while (link.rollover_pending() != 0) @(cycle_done);
+      known = link.rollover_known(flag);
+      if (!known || flag != expected) fail($sformatf("the model gives STATUS bit 7 %s %s, expected %0d", known ? (flag ? "1" : "0") : "unknown", what, expected));
+    endtask
+
+    // With the flag clear, replays by Nak until it sets. From a count of n
+    // this takes exactly 4 - n replays.
+    task rollover_probe(int count, string what);
+      rollover_expect(0, {"before the count check ", what});
+      for (int replay = 1; replay <= 4 - count; replay++) begin
+        replay_by_nak({"count check ", what});
+        rollover_expect(replay == 4 - count, $sformatf("after %0d of %0d replays of the count check %s", replay, 4 - count, what));
+      end
+    endtask
+
+    // A ring request sent at a fixed phase of ring_clk to core_clk, so that
+    // it acts in the same core cycle at every try, and a Nak that frees
+    // nothing offset cycles after its last word. Returns the read word.
+    task request_against_nak(int command, bit [15:0] address, bit [15:0] data [$], int offset,
+                             output bit [15:0] value);
+      bit [15:0] words [$];
+      tpg_frame  frame;
+      int        replays = link.replay_count;
+      int        reads   = (command == RING_REG_READ);
+
+      while (ring_cycle % 5 != 0) @(ring_done);
+      words.push_back(ring_header(command));
+      words.push_back(address);
+      foreach (data[i]) words.push_back(data[i]);
+      ring_send(words);
+      ack_at(cycle + offset, 1, link.acked_seq);
+      ring_wait(frame, words[0]);
+      value = 16'h0000;
+      if (frame == null || frame.words.size() != 2 + reads || frame.words[0][11:8] != 4'(RING_RESPONSE)) begin
+        fail($sformatf("no response to the request %h %h sent against a Nak", words[0], address));
+        return;
+      end
+      if (reads) value = frame.words[2];
+      wait_replays(replays + 1, 1000, "replay of a Nak sent against a ring request");
+      wait_cycles(8);
+    endtask
+
+    // Count at 3, flag clear and TLPs left
+    task rollover_count_three(string what);
+      send_ack(0, link.unacked[0].seq);
+      for (int replay = 1; replay <= 3; replay++) replay_by_nak({"replay before ", what});
+      clear_counts();
+      rollover_expect(0, {"at a count of 3 before ", what});
+    endtask
+
+    // COMMAND.clear_counts against a Nak offset cycles later, with the count
+    // at 3. The result is 2 * (REPLAY_COUNT not 0) + STATUS bit 7.
+    task clear_against_set(int offset, output int result);
+      bit [15:0] data [$];
+      bit [15:0] value;
+      bit [15:0] replays_read;
+      bit [15:0] naks_read;
+      int        first;
+
+      rollover_count_three($sformatf("a clear %0d cycles before a Nak", offset));
+      data.push_back(16'h0004);
+      first = cycle;
+      request_against_nak(RING_REG_WRITE, REG_COMMAND, data, offset, value);
+      link.rollover_clear(first, cycle);
+      reg_read(REG_REPLAY_COUNT, replays_read);
+      reg_read(REG_NAK_COUNT, naks_read);
+      status_read(value, $sformatf("after COMMAND.clear_counts and a Nak %0d cycles apart", offset));
+      result = 2 * (replays_read != 0) + value[STATUS_ROLLOVER];
+      $display("clear_counts %0d cycles before a Nak: REPLAY_COUNT %0d, NAK_COUNT %0d, STATUS bit 7 %0d",
+               offset, replays_read, naks_read, value[STATUS_ROLLOVER]);
+      if (replays_read > 1 || naks_read > 1) fail($sformatf("REPLAY_COUNT %0d and NAK_COUNT %0d after COMMAND.clear_counts met a Nak", replays_read, naks_read));
+      link.tlp_count     = 0;
+      link.replay_count  = replays_read;
+      link.nak_count     = naks_read;
+      link.ignored_count = 0;
+      clear_counts();
+    endtask
+
+    // REPLAY_COUNT or STATUS read against a Nak offset cycles later. For
+    // STATUS the count is 3 first.
+    task read_against_set(bit [15:0] address, int offset, output bit [15:0] value);
+      bit [15:0] data [$];
+      if (address == REG_STATUS) begin
+        rollover_count_three($sformatf("a STATUS read %0d cycles before a Nak", offset));
+        link.rollover_read_open($sformatf("sent %0d cycles before a Nak", offset));
+      end else begin
+        clear_counts();
+      end
+      request_against_nak(RING_REG_READ, address, data, offset, value);
+      if (address == REG_STATUS) begin
+        link.rollover_read_close(cycle, value[STATUS_ROLLOVER]);
+        $display("STATUS read %0d cycles before a Nak: bit 7 %0d", offset, value[STATUS_ROLLOVER]);
+      end else begin
+        $display("REPLAY_COUNT read %0d cycles before a Nak: %0d", offset, value);
+      end
+    endtask
+
+    // Two Naks that free nothing, the second delay cycles after the first.
+    // REPLAY_COUNT gains 1 if the second joins the replay and 2 if it
+    // restarts it. A restart before any beat has left is told to the model.
+    task nak_pair(int delay, output int gained);
+      bit [15:0] count_before;
+      bit [15:0] count_after;
+      int        replays = link.replay_count;
+      int        first;
+
+      reg_read(REG_REPLAY_COUNT, count_before);
+      first = cycle + 2;
+      ack_at(first, 1, link.acked_seq);
+      ack_at(first + delay, 1, link.acked_seq);
+      wait_replays(replays + 1, 1000, "replay of two Naks");
+      wait_cycles(8);
+      while (link.in_replay || link.nak_pending) @(cycle_done);
+      reg_read(REG_REPLAY_COUNT, count_after);
+      gained = 16'(count_after - count_before);
+      for (int unseen = link.replay_count - replays; unseen < gained; unseen++) begin
+        link.rollover_unseen_replay();
+        link.replay_count++;
+      end
+      $display("second Nak %0d cycles after the first: REPLAY_COUNT gained %0d", delay, gained);
+    endtask
+
+    task run_rollover();
+      bit [15:0] value;
+      int        replays;
+      int        replayed;
+      int        last_end;
+      int        gap;
+      int        result;
+      int        low;
+      int        high;
+      int        middle;
+      int        found;
+      int        start_delay;
+      int        gained;
+
+      // Every TLP is acknowledged and the flag was cleared with the counters,
+      // so the count is 0.
+      rollover_expect(0, "before the rollover cases");
+      set_replay_timeout(16'hFFFF);
+      hold_writes(48, 1, "one-beat writes for the rollover cases");
+
+      // four replay timeouts in a row
+      set_replay_timeout(400);
+      for (int replay = 1; replay <= 4; replay++) begin
+        replays = link.replay_count;
+        wait_replays(replays + 1, 1500, "replay timeout in a row");
+        rollover_expect(replay == 4, $sformatf("after %0d replay timeouts in a row", replay));
+      end
+      set_replay_timeout(16'hFFFF);
+
+      // The count wraps to 0 at the set. The eighth replay in a row keeps
+      // the flag, and after a clear it sets again only on the fourth replay.
+      for (int replay = 5; replay <= 8; replay++) begin
+        replay_by_nak("replay by Nak after the rollover");
+        rollover_expect(1, $sformatf("after %0d replays in a row", replay));
+      end
+      clear_counts();
+      rollover_probe(0, "after the eighth replay in a row and clear_counts");
+
+      // clear_counts leaves the count
+      replay_by_nak("first replay before clear_counts at a count of 2");
+      replay_by_nak("second replay before clear_counts at a count of 2");
+      rollover_expect(1, "before clear_counts at a count of 2");
+      clear_counts();
+      rollover_probe(2, "after clear_counts at a count of 2");
+
+      // A Nak that frees a TLP at a count of 3 starts the first replay after
+      // that progress.
+      clear_counts();
+      for (int replay = 1; replay <= 3; replay++) replay_by_nak("replay before a freeing Nak");
+      rollover_expect(0, "at a count of 3 before a freeing Nak");
+      replays = link.replay_count;
+      send_ack(1, link.unacked[0].seq);
+      wait_replays(replays + 1, 1000, "replay of a freeing Nak");
+      rollover_expect(0, "after a freeing Nak at a count of 3");
+      rollover_probe(1, "after the replay of a freeing Nak");
+
+      // A Nak during a replay at a count of 2 restarts it, and the restart is
+      // the fourth replay in a row.
+      clear_counts();
+      replay_by_nak("first replay before a Nak during a replay");
+      replay_by_nak("second replay before a Nak during a replay");
+      rollover_expect(0, "at a count of 2 before a Nak during a replay");
+      replays  = link.replay_count;
+      replayed = link.replayed_tlps;
+      send_ack(1, link.acked_seq);
+      while (link.replayed_tlps < replayed + 2) @(cycle_done);
+      send_ack(1, link.acked_seq);
+      wait_replays(replays + 2, 1000, "replay restarted by a Nak");
+      rollover_expect(1, "after a Nak during the third replay in a row");
+
+      // An Ack that frees a TLP during the third replay in a row returns the
+      // count to 0, and the replay does not count again.
+      clear_counts();
+      replay_by_nak("first replay before an Ack during a replay");
+      replay_by_nak("second replay before an Ack during a replay");
+      replays  = link.replay_count;
+      replayed = link.replayed_tlps;
+      send_ack(1, link.acked_seq);
+      while (link.replayed_tlps < replayed + 2) @(cycle_done);
+      send_ack(0, link.unacked[0].seq);
+      wait_replays(replays + 1, 1000, "replay with a freeing Ack");
+      rollover_expect(0, "after an Ack that freed a TLP during the third replay in a row");
+      reg_expect(REG_REPLAY_COUNT, 16'(link.replay_count), "REPLAY_COUNT after an Ack during a replay");
+      rollover_probe(0, "after an Ack that freed a TLP during a replay");
+
+      // Replay timeout in the cycle of a freeing Ack, at a count of 3. The
+      // Ack moves one cycle later on each try, counted from the end of the
+      // replay before. While it comes before the timeout the timer restarts
+      // and the replay follows REPLAY_TIMEOUT later, so the first try whose
+      // replay follows at once has the Ack in the cycle of the timeout.
+      clear_counts();
+      replay_by_nak("first replay before the timeout sweep");
+      set_replay_timeout(300);
+      found = 0;
+      for (int offset = 290; offset < 330 && !found; offset++) begin
+        replay_by_nak("second replay before a timeout against an Ack");
+        replay_by_nak("third replay before a timeout against an Ack");
+        replays  = link.replay_count;
+        last_end = link.last_replay_cycle;
+        ack_at(last_end + offset, 0, link.unacked[0].seq);
+        wait_replays(replays + 1, 1500, "replay timeout against a freeing Ack");
+        gap = link.last_replay_cycle - (last_end + offset);
+        if (gap < 100) begin
+          if (offset == 290) fail("the first Ack of the timeout sweep already met the timeout");
+          found = 1;
+          $display("replay timeout met a freeing Ack %0d cycles after the end of the replay before, first beat %0d cycles later",
+                   offset, gap);
+        end
+      end
+      if (!found) fail("no Ack of the timeout sweep met the replay timeout");
+      set_replay_timeout(16'hFFFF);
+      rollover_expect(0, "after a replay timeout in the cycle of a freeing Ack at a count of 3");
+      rollover_probe(1, "after a replay timeout in the cycle of a freeing Ack");
+
+      // A Nak that frees every TLP starts no replay and is progress.
+      rollover_count_three("a Nak that frees every TLP");
+      replays = link.replay_count;
+      send_ack(1, link.unacked[link.unacked.size() - 1].seq);
+      wait_cycles(40);
+      rollover_expect(0, "after a Nak that freed every TLP at a count of 3");
+      reg_expect(REG_REPLAY_COUNT, 16'h0000, "REPLAY_COUNT after a Nak that freed every TLP");
+      if (link.replay_count != replays) fail("a replay followed a Nak that freed every TLP");
+      hold_writes(48, 1, "one-beat writes after a Nak that freed every TLP");
+      rollover_probe(0, "after a Nak that freed every TLP");
+
+      // A second Nak joins a replay that waits to start and restarts one
+      // that has started, so the first delay at which REPLAY_COUNT gains 2
+      // puts the second Nak in the cycle of the start.
+      start_delay = 0;
+      for (int delay = 1; delay <= 8 && start_delay == 0; delay++) begin
+        nak_pair(delay, gained);
+        if (gained == 2) start_delay = delay;
+        else if (gained != 1) fail($sformatf("REPLAY_COUNT gained %0d from two Naks %0d cycles apart", gained, delay));
+      end
+      if (start_delay < 2) fail($sformatf("no second Nak joined the replay of the first (first restart at %0d cycles)", start_delay));
+      $display("a replay by Nak starts %0d cycles after the Nak", start_delay);
+
+      // Nak in the first cycle of a replay, at a count of 2: the restart is
+      // the fourth replay in a row. One cycle earlier it joins the third.
+      for (int shift = -1; shift <= 0; shift++) begin
+        send_ack(0, link.unacked[0].seq);
+        replay_by_nak("first replay before a Nak in the first cycle of a replay");
+        replay_by_nak("second replay before a Nak in the first cycle of a replay");
+        clear_counts();
+        rollover_expect(0, "at a count of 2 before a Nak in the first cycle of a replay");
+        nak_pair(start_delay + shift, gained);
+        if (gained != 2 + shift) fail($sformatf("REPLAY_COUNT gained %0d from two Naks %0d cycles apart", gained, start_delay + shift));
+        rollover_expect(shift == 0, shift == 0 ? "after a Nak in the first cycle of the third replay in a row"
+                                               : "after a Nak joined the third replay in a row");
+      end
+
+      // Freeing Ack one cycle before, in and one cycle after the cycle of a
+      // replay start, at a count of 3. An Ack in the start cycle is taken
+      // first, so only the Ack after the start leaves the flag set.
+      for (int shift = -1; shift <= 1; shift++) begin
+        rollover_count_three("an Ack against a replay start");
+        replays = link.replay_count;
+        last_end = cycle + 2;
+        ack_at(last_end, 1, link.acked_seq);
+        ack_at(last_end + start_delay + shift, 0, link.unacked[0].seq);
+        wait_replays(replays + 1, 1000, "replay by a Nak against a freeing Ack");
+        wait_cycles(8);
+        while (link.in_replay || link.nak_pending) @(cycle_done);
+        status_read(value, $sformatf("after a freeing Ack %0d cycles from a replay start", shift));
+        $display("freeing Ack %0d cycles from the start of a replay at a count of 3: STATUS bit 7 %0d", shift, value[STATUS_ROLLOVER]);
+        if (value[STATUS_ROLLOVER] != (shift >= 1)) begin
+          miss($sformatf("a freeing Ack %0d cycles from the start of a replay at a count of 3 left STATUS bit 7 at %0d",
+                         shift, value[STATUS_ROLLOVER]));
+        end
+        clear_counts();
+      end
+
+      // COMMAND.clear_counts against a set. The smallest Nak offset whose
+      // replay survives in REPLAY_COUNT starts it in the cycle after the
+      // clear. The set follows its start by a cycle, so one less sets the
+      // flag in the cycle after the clear, two less in the cycle of the
+      // clear, where the set wins, and three less a cycle before it, where
+      // the clear wins.
+      low  = 4;
+      high = 40;
+      clear_against_set(low, result);
+      if (result >= 2) fail($sformatf("a Nak %0d cycles after COMMAND.clear_counts came after the clear", low));
+      clear_against_set(high, result);
+      if (result != 3) fail($sformatf("a Nak %0d cycles after COMMAND.clear_counts did not come after the clear", high));
+      while (high - low > 1) begin
+        middle = (low + high) / 2;
+        clear_against_set(middle, result);
+        if (result >= 2) high = middle;
+        else low = middle;
+      end
+      clear_against_set(high - 1, result);
+      if (result != 1) miss($sformatf("COMMAND.clear_counts in the cycle of a replay start gave REPLAY_COUNT %0d and STATUS bit 7 %0d",
+                                      result / 2, result % 2));
+      clear_against_set(high - 2, result);
+      if (result != 1) miss($sformatf("COMMAND.clear_counts in the cycle of a set gave REPLAY_COUNT %0d and STATUS bit 7 %0d",
+                                      result / 2, result % 2));
+      clear_against_set(high - 3, result);
+      if (result != 0) miss($sformatf("COMMAND.clear_counts in the cycle after a set gave REPLAY_COUNT %0d and STATUS bit 7 %0d",
+                                      result / 2, result % 2));
+
+      // STATUS read against a set. The smallest Nak offset whose replay is
+      // missing from a REPLAY_COUNT read starts it in the cycle of the read.
+      // The set follows a cycle later, so a STATUS read returns 0 at that
+      // offset and at one less, where the set falls in the cycle of the
+      // read, and the next read returns 1. Two less sets the bit a cycle
+      // before the read, which then returns 1.
+      low  = 0;
+      high = 60;
+      read_against_set(REG_REPLAY_COUNT, low + 1, value);
+      if (value == 0) fail("a Nak 1 cycle after a REPLAY_COUNT read came after the read");
+      read_against_set(REG_REPLAY_COUNT, high, value);
+      if (value != 0) fail($sformatf("a Nak %0d cycles after a REPLAY_COUNT read came before the read", high));
+      low = 1;
+      while (high - low > 1) begin
+        middle = (low + high) / 2;
+        read_against_set(REG_REPLAY_COUNT, middle, value);
+        if (value == 0) high = middle;
+        else low = middle;
+      end
+      read_against_set(REG_STATUS, high, value);
+      if (value[STATUS_ROLLOVER]) miss("a STATUS read in the cycle of the replay start returned bit 7 at 1");
+      status_read(value, "after a STATUS read in the cycle of the replay start");
+      if (!value[STATUS_ROLLOVER]) miss("the STATUS read after one in the cycle of the replay start returned bit 7 at 0");
+      read_against_set(REG_STATUS, high - 1, value);
+      if (value[STATUS_ROLLOVER]) miss("a STATUS read in the cycle of the set returned bit 7 at 1");
+      status_read(value, "after a STATUS read in the cycle of the set");
+      if (!value[STATUS_ROLLOVER]) miss("the STATUS read after one in the cycle of the set returned bit 7 at 0");
+      read_against_set(REG_STATUS, high - 2, value);
+      if (!value[STATUS_ROLLOVER]) miss("a STATUS read in the cycle after the set returned bit 7 at 0");
+
+      // Rate switch during the third replay in a row, with the flag set
+      send_ack(0, link.unacked[0].seq);
+      for (int replay = 1; replay <= 4; replay++) replay_by_nak("replay before a rate switch");
+      hold_writes(24, 64, "256-byte writes for the rate switch");
+      replay_by_nak("first replay before a rate switch");
+      replay_by_nak("second replay before a rate switch");
+      rollover_expect(1, "before a rate switch during a replay");
+      replays  = link.replay_count;
+      replayed = link.replayed_tlps;
+      send_ack(1, link.acked_seq);
+      while (link.replayed_tlps < replayed + 1) @(cycle_done);
+      set_rate(0, 0);
+      status_read(value, "at Gen2 during the replay");
+      if (!value[STATUS_REPLAY] || !value[STATUS_ROLLOVER]) begin
+        fail($sformatf("STATUS %h after a switch to Gen2 during a replay, expected the replay running and bit 7 set", value));
+      end
+      wait_replays(replays + 1, 4000, "replay across a rate switch");
+      rollover_expect(1, "after a rate switch during the third replay in a row");
+      clear_counts();
+      rollover_probe(3, "after a rate switch during the third replay in a row");
+      set_rate(1, 0);
+
+      // Short random part: Acks and Naks, valid and ignored, and timeouts
+      rollover_random();
+
+      // core reset with the flag set and the count at 2
+      set_replay_timeout(16'hFFFF);
+      hold_writes(4, 1, "one-beat writes before a core reset");
+      for (int replay = 1; replay <= 6; replay++) replay_by_nak("replay before a core reset");
+      rollover_expect(1, "after six replays in a row before a core reset");
+      core_reset_assert();
+      #7ns;
+      core_reset_release();
+      rollover_expect(0, "after a core reset");
+      configure(6'h00, 16'hFFFF);
+      credits_ample();
+      completions_prompt();
+      hold_writes(2, 1, "one-beat writes after a core reset");
+      rollover_probe(0, "after a core reset");
+      acks_prompt();
+      wait_acked(2000);
+      link.replay_timeout = 300;
+      reg_write(REG_REPLAY_TIMEOUT, 16'd300);
+      closing_checks(2000);
+      counters_cleared("COMMAND.clear_counts after the rollover cases");
+    endtask
+
+    // STATUS is read back to back while random Acks and Naks and a short
+    // REPLAY_TIMEOUT meet traffic of two streams. Each round ends with the
+    // closing checks and a clear, so that the flag sets again in the next.
+    task rollover_random();
+      int        judged  = link.reads_judged;
+      int        exact   = link.reads_exact;
+      int        flagged = link.reads_set;
+      int        replays = link.replays_seen;
+      int        stop;
+      bit [15:0] value;
+
+      for (int round = 0; round < 6; round++) begin
+        acks_prompt();
+        wait_acked(4000);
+        set_replay_timeout(rng_main.range(80, 200));
+        ack_auto  = 0;
+        ack_delay = 8;
+        script_clear();
+        script_stream(stream_desc(6 + round, KIND_MWR, 2, 90, SOURCE_COUNT));
+        script_stream(stream_desc(12 + round, KIND_MWR, 9, 40, SOURCE_COUNT));
+        script_end();
+        script_load(16);
+        script_start(16);
+        ack_random_per_mille = rng_main.range(15, 40);
+        stop = cycle + 800;
+        while (cycle < stop) begin
+          status_read(value, $sformatf("in round %0d of the random part", round));
+
+          wait_cycles(rng_main.range(0, 12));
+        end
+        ack_random_per_mille = 0;
+        closing_checks(4000);
+        clear_counts();
+      end
+      $display("rollover random part: %0d replays, %0d STATUS reads, %0d judged exactly, %0d with bit 7 set",
+               link.replays_seen - replays, link.reads_judged - judged, link.reads_exact - exact, link.reads_set - flagged);
     endtask
 
     // -------------------------------------------------------------------------
@@ -2946,6 +3479,7 @@ module tpg_tb;
       "digest":       runs.run_digest();
       default:        fail($sformatf("unknown run %s", test_name));
     endcase
+    if (!failed && misses.size() != 0) fail($sformatf("%0d listed misses, the first: %s", misses.size(), misses[0]));
     if (!failed) begin
       $display("run %s: %0d new TLPs since core reset, %0d core cycles", test_name, link.history.size(), cycle);
       $display("BENCH PASS");
