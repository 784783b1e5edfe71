ECO 1 (release 1.2): SEQ_ERRORS counts a frame dropped for a sequence gap only when the
gap opens an error episode. RTL, reference model and testbench, applied by make to a copy.

diff -u a/model/clb_ref.py b/model/clb_ref.py
--- a/model/clb_ref.py
+++ b/model/clb_ref.py
@@ -399,7 +399,9 @@ class LinkEnd:
             elif dist(self.expected_seq - 1, f["seq"]) < SEQ_SPACE // 2:
                 self.ack_owed = True
             else:
-                self.counters["seq_errors"] += 1
+                # only the gap that opens an error episode is counted
+                if not self.nak_out:
+                    self.counters["seq_errors"] += 1
                 self.nak_needed()
         elif kind == KIND_INIT:
             if self.expected_seq == INIT_FRAMES and f["seq"] < INIT_FRAMES:
diff -u a/model/run.sh b/model/run.sh
--- a/model/run.sh
+++ b/model/run.sh
@@ -74,7 +74,7 @@ else
   echo "FAIL test_ref (see $build/test_ref.log)"
   failures=$((failures + 1))
 fi
-for mode in crc protocol; do
+for mode in crc protocol episodes; do
   if python3 test_ref.py --break $mode > "$build/test_ref_$mode.log" 2>&1; then
     echo "FAIL test_ref --break $mode: the checks did not notice"
     failures=$((failures + 1))
diff -u a/model/test_ref.py b/model/test_ref.py
--- a/model/test_ref.py
+++ b/model/test_ref.py
@@ -1,7 +1,8 @@
 #!/usr/bin/env python3
 """Checks of the Inula-CLB reference model. --break crc flips one bit of the
-CRC polynomial and --break protocol makes the receiver accept frames past a
-sequence gap; either must make the checks fail."""
+CRC polynomial, --break protocol makes the receiver accept frames past a
+sequence gap, and --break episodes counts every gap frame as releases 1.0 and
+1.1 did; each must make the checks fail."""
 
 import random
 import sys
@@ -79,8 +80,72 @@ def soak():
         assert all(sum(map(len, end.delivered)) > 100 for end in ends)
 
 
+def partner_frames(s, count):
+    words = []
+    for _ in range(count):
+        s.partner.mesh_send(3, len(s.partner.buffer))
+        words.append(s.partner.transmit())
+    return words
+
+
+def answer_nak(s):
+    word = s.dut.transmit()
+    assert clb_ref.unpack(word)["nak"] == 1, "no nak for the episode"
+    s.partner.receive(word)
+    replayed = []
+    while s.partner.replay_seq is not None:
+        replayed.append(s.partner.transmit())
+    return replayed
+
+
+def seq_error_episodes():
+    s = clb_ref.Scenario("episodes", "")
+    clb_ref.link_up(s)
+    dut = s.dut
+    counters = dut.counters
+
+    # one frame lost, five gap frames behind it
+    words = partner_frames(s, 7)
+    for word in words[:1] + words[2:]:
+        dut.receive(word)
+    assert counters["seq_errors"] == 1, f"lost frame counted {counters['seq_errors']} times"
+    for word in answer_nak(s):
+        dut.receive(word)
+    assert dut.expected_seq == clb_ref.unpack(words[-1])["seq"] + 1
+
+    # a second loss is a second episode
+    words = partner_frames(s, 4)
+    for word in words[1:]:
+        dut.receive(word)
+    assert counters["seq_errors"] == 2, f"two episodes counted as {counters['seq_errors']}"
+
+    # the first frame of the replay is lost too, while the nak is still outstanding
+    replayed = answer_nak(s)
+    for word in replayed[1:]:
+        dut.receive(word)
+    assert counters["seq_errors"] == 2, "a gap inside an open episode was counted"
+    word = dut.transmit()
+    assert word is None or clb_ref.unpack(word)["nak"] == 0, "a second nak in one episode"
+
+    # no nak this time, so the partner's timeout ends the episode
+    s.partner.timeout()
+    while s.partner.replay_seq is not None:
+        dut.receive(s.partner.transmit())
+    assert dut.nak_out is False and dut.expected_seq == s.partner.next_seq
+
+    # a bad CRC opens the episode, and the gap frames behind it are not counted
+    words = partner_frames(s, 5)
+    dut.receive(words[0] ^ (1 << 100))
+    for word in words[1:]:
+        dut.receive(word)
+    assert counters["crc_errors"] == 1 and counters["seq_errors"] == 2, dict(counters)
+    for word in answer_nak(s):
+        dut.receive(word)
+    assert dut.expected_seq == s.partner.next_seq and counters["seq_errors"] == 2
+
+
 TESTS = [check_value, against_bitwise, kept_and_live, sealed_frames_check,
-         pack_round_trip, init_adverts, soak]
+         pack_round_trip, init_adverts, soak, seq_error_episodes]
 
 
 def accept_gaps():
@@ -97,6 +162,22 @@ def accept_gaps():
     clb_ref.LinkEnd.receive = broken
 
 
+def count_every_gap():
+    receive = clb_ref.LinkEnd.receive
+
+    def counting(self, word):
+        before = self.counters["seq_errors"]
+        was_out = self.nak_out
+        receive(self, word)
+        f = clb_ref.unpack(word)
+        gap = (clb_ref.crc_ok(word) and f["kind"] == clb_ref.KIND_SEQ and self.advert_done
+               and clb_ref.dist(self.expected_seq - 1, f["seq"]) >= clb_ref.SEQ_SPACE // 2)
+        if gap and was_out and self.counters["seq_errors"] == before:
+            self.counters["seq_errors"] += 1
+
+    clb_ref.LinkEnd.receive = counting
+
+
 def main():
     args = sys.argv[1:]
     if "--break" in args:
@@ -105,6 +186,8 @@ def main():
             clb_ref.set_poly(clb_ref.POLY ^ 0x0020)
         elif what == "protocol":
             accept_gaps()
+        elif what == "episodes":
+            count_every_gap()
         else:
             print(f"unknown --break {what}")
             return 2
diff -u a/rtl/clb_rx_check.sv b/rtl/clb_rx_check.sv
--- a/rtl/clb_rx_check.sv
+++ b/rtl/clb_rx_check.sv
@@ -235,7 +235,7 @@ module clb_rx_check
       ack_due3 <= ack_due;
       nak_due3 <= nak_due;
       rx_crc_error <= bad;
-      rx_seq_error <= gap;
+      rx_seq_error <= gap && !nak_outstanding;
       rx_fatal_init <= fatal_init;
       rx_fatal_sequence <= fatal_sequence;
     end
diff -u a/tb/clb_link_pkg.sv b/tb/clb_link_pkg.sv
--- a/tb/clb_link_pkg.sv
+++ b/tb/clb_link_pkg.sv
@@ -37,10 +37,12 @@ package clb_link_pkg;
     bit nak_owed;
     longint crc_errors;
     longint seq_errors;
+    longint gap_frames;
     longint accepted;
     longint accepted_flits;
     longint duplicates;
     longint nak_episodes;
+    longint episode_start;
 
     // the ack named by each recent nak episode, when it began
     longint episode_cycle [$];
@@ -58,10 +60,12 @@ package clb_link_pkg;
       nak_owed = 0;
       crc_errors = 0;
       seq_errors = 0;
+      gap_frames = 0;
       accepted = 0;
       accepted_flits = 0;
       duplicates = 0;
       nak_episodes = 0;
+      episode_start = -1;
       episode_cycle.delete();
       episode_ack.delete();
     endfunction
@@ -75,6 +79,7 @@ package clb_link_pkg;
         nak_owed = 1;
         nak_outstanding = 1;
         nak_episodes++;
+        episode_start = now_cycle;
         episode_cycle.push_back(now_cycle);
         episode_ack.push_back(ack_seq());
         if (episode_ack.size() > 16) begin
@@ -125,7 +130,10 @@ package clb_link_pkg;
           duplicates++;
           return V_DUPLICATE;
         end
-        seq_errors++;
+        // only a gap that opens an error episode is counted
+        if (!nak_outstanding)
+          seq_errors++;
+        gap_frames++;
         owe_nak();
         return V_GAP;
       end
@@ -165,6 +173,7 @@ package clb_link_pkg;
     bit fatal_is_error;
     bit trace;
     int null_spacing;
+    int send_permille;
     bit hold_drain [4];
     int drain_permille [4];
     int to_send [4];
@@ -215,6 +224,7 @@ package clb_link_pkg;
       fatal_is_error = 1;
       trace = 0;
       null_spacing = 16;
+      send_permille = 1000;
       external = 0;
       for (int n = 0; n < 4; n++) begin
         limit[n] = 128;
@@ -410,6 +420,11 @@ package clb_link_pkg;
       return 0;
     endfunction
 
+    // new flits at a reduced rate, drawn only below the full rate so that other runs keep their draws
+    function bit send_now();
+      return send_permille >= 1000 || rng.chance(send_permille);
+    endfunction
+
     function flit_t next_flit(int net);
       flit_t f;
       far[net]--;
@@ -527,7 +542,7 @@ package clb_link_pkg;
         init_sent++;
         store_new(f);
         go = 1;
-      end else if (state == RUN && outstanding() < 256 && flit_ready()) begin
+      end else if (state == RUN && outstanding() < 256 && flit_ready() && send_now()) begin
         f = sequenced_frame(1);
         // a replay restarted right behind a chosen new frame, as a late nak would
         if (replay_after == next_seq) begin
diff -u a/tb/clb_tb.sv b/tb/clb_tb.sv
--- a/tb/clb_tb.sv
+++ b/tb/clb_tb.sv
@@ -637,6 +637,7 @@ module clb_tb;
     partner.enable = 0;
     partner.fatal_is_error = 1;
     partner.fail_limit = 4;
+    partner.send_permille = 1000;
     for (int n = 0; n < 4; n++)
       partner.limit[n] = 128;
     board_wire.clear();
@@ -927,7 +928,11 @@ module clb_tb;
     case (test_name)
       "workload": test_workload();
       "latency": test_latency();
-      "errors": test_errors();
+      "errors": begin
+        test_errors();
+        test_episodes();
+      end
+      "episodes": test_episodes();
       "replay": test_replay();
       "credits": test_credits();
       "registers": test_registers();
@@ -1161,6 +1166,337 @@ module clb_tb;
     expect_state(RUN, "errors end");
   endtask
 
+  // SEQ_ERRORS episodes
+
+  longint want_crc = 0;
+  longint want_seq = 0;
+
+  // both error counters cleared with no episode open
+  task automatic clear_link_errors();
+    reg_write(A_CRC_ERRORS, 32'h0);
+    reg_write(A_SEQ_ERRORS, 32'h0);
+    shadow.crc_errors = 0;
+    shadow.seq_errors = 0;
+    want_crc = 0;
+    want_seq = 0;
+  endtask
+
+  // The expected counts come from the case itself, and the shadow must agree with them
+  task automatic expect_link_errors(string what);
+    if (shadow.crc_errors != want_crc || shadow.seq_errors != want_seq)
+      fail($sformatf("%s: the shadow counted %0d CRC and %0d sequence errors, the case gives %0d and %0d",
+                     what, shadow.crc_errors, shadow.seq_errors, want_crc, want_seq));
+    expect_counters(want_crc, want_seq, -1, -1, -1, what);
+  endtask
+
+  task automatic wait_episode_open(longint episodes, int max_cycles, string what);
+    longint start;
+    start = cycle;
+    while (shadow.nak_episodes == episodes && cycle - start < max_cycles)
+      cycles(1);
+    if (shadow.nak_episodes == episodes)
+      fail($sformatf("%s: no error episode began", what));
+  endtask
+
+  task automatic wait_episode_end(int max_cycles, string what);
+    longint start;
+    start = cycle;
+    while (shadow.nak_outstanding && cycle - start < max_cycles)
+      cycles(1);
+    if (shadow.nak_outstanding)
+      fail($sformatf("%s: the error episode did not end within %0d cycles", what, max_cycles));
+    cycles(10);
+  endtask
+
+  // One error towards the bridge in traffic: it opens exactly one episode,
+  // gap frames follow it, and the bridge answers it with exactly one nak.
+  task automatic one_episode(int action, int frames, string what);
+    longint episodes;
+    longint gaps;
+    longint naks;
+    episodes = shadow.nak_episodes;
+    gaps = shadow.gap_frames;
+    naks = monitor.nak_frames;
+    rx_line.add_rule(action, MATCH_SEQUENCED, 0, 0, frames, -1);
+    wait_rules(rx_line, 200, what);
+    wait_episode_open(episodes, 100, what);
+    wait_episode_end(1000, what);
+    if (shadow.nak_episodes != episodes + 1)
+      fail($sformatf("%s: %0d error episodes, expected one", what, shadow.nak_episodes - episodes));
+    if (shadow.gap_frames - gaps < 2)
+      fail($sformatf("%s: only %0d gap frames followed the error", what, shadow.gap_frames - gaps));
+    if (monitor.nak_frames - naks != 1)
+      fail($sformatf("%s: %0d naks sent for one error episode", what, monitor.nak_frames - naks));
+  endtask
+
+  // A lost frame whose nak is lost too, so that gap frames keep arriving
+  // until the partner's replay timer ends the episode. Returns once the gap
+  // that opened it has been counted.
+  task automatic open_long_episode(string what);
+    longint episodes;
+    episodes = shadow.nak_episodes;
+    tx_line.add_rule(ACT_DROP, MATCH_NAK, 0, 0, 1, 0);
+    rx_line.add_rule(ACT_DROP, MATCH_SEQUENCED, 0, 0, 1, 0);
+    wait_episode_open(episodes, 300, what);
+    if (shadow.seq_errors != want_seq + 1)
+      fail($sformatf("%s: the episode did not begin with a gap", what));
+    want_seq++;
+    cycles(12);
+  endtask
+
+  task automatic expect_long_episode_end(longint timeouts, string what);
+    wait_episode_end(3000, what);
+    if (tx_line.rules_left() != 0)
+      fail($sformatf("%s: the bridge sent no nak to lose", what));
+    if (partner.timeouts != timeouts + 1)
+      fail($sformatf("%s: %0d partner timeouts, the episode must end on one", what,
+                     partner.timeouts - timeouts));
+  endtask
+
+  task automatic test_episodes();
+    longint gaps;
+    longint naks;
+    longint timeouts;
+    longint episodes;
+    longint raised;
+    longint acked;
+    int ticket;
+    int frame;
+    int latency;
+    int early;
+    int between;
+    int late;
+    longint offset;
+    longint last_cleared;
+    longint first_counted;
+    logic [31:0] data;
+
+    partner.replay_timeout = 300;
+    reg_write(A_REPLAY_CTRL, 32'h0004_012C);
+    if (partner.state != RUN)
+      bring_up(BRIDGE_FIRST, 3000);
+    open_sinks();
+    traffic(1, 1);
+    cycles(100);
+    clear_link_errors();
+
+    // At every PHY latency: a lost frame, a bad CRC, and three frames lost in a row
+    gaps = shadow.gap_frames;
+    latency = tx_line.latency;
+    for (int lat = 2; lat <= 5; lat++) begin
+      tx_line.latency = lat;
+      rx_line.latency = lat;
+      cycles(20);
+      one_episode(ACT_DROP, 1, $sformatf("lost frame, latency %0d", lat));
+      want_seq++;
+      expect_link_errors($sformatf("lost frame, latency %0d", lat));
+      one_episode(ACT_CORRUPT, 1, $sformatf("bad CRC, latency %0d", lat));
+      want_crc++;
+      expect_link_errors($sformatf("bad CRC then gap frames, latency %0d", lat));
+      one_episode(ACT_DROP, 3, $sformatf("three frames lost, latency %0d", lat));
+      want_seq++;
+      expect_link_errors($sformatf("three frames lost, latency %0d", lat));
+    end
+    tx_line.latency = latency;
+    rx_line.latency = latency;
+    $display("episodes at PHY latencies 2 to 5: %0d gap frames behind 12 errors",
+             shadow.gap_frames - gaps);
+
+    // traffic from the partner only, so that the nak leaves in a frame of its own
+    traffic(0, 1);
+    cycles(50);
+    one_episode(ACT_DROP, 1, "lost frame, one-way traffic");
+    want_seq++;
+    expect_link_errors("lost frame, one-way traffic");
+    traffic(1, 1);
+
+    // two episodes, the second opened by a loss right after the first ends
+    clear_link_errors();
+    one_episode(ACT_DROP, 1, "first of two episodes");
+    one_episode(ACT_DROP, 1, "second of two episodes");
+    want_seq = 2;
+    expect_link_errors("two episodes");
+
+    // Frame M is lost and so is its replay, so the gap frames behind the
+    // replay meet the nak of the first gap still outstanding. No second nak
+    // is sent, and the partner's timer ends the episode.
+    clear_link_errors();
+    while (partner.replaying)
+      cycles(1);
+    frame = partner.next_seq;
+    episodes = shadow.nak_episodes;
+    naks = monitor.nak_frames;
+    timeouts = partner.timeouts;
+    rx_line.add_rule(ACT_DROP, MATCH_SEQ_NUM, frame, 0, 2, 0);
+    wait_rules(rx_line, 600, "replay lost");
+    gaps = shadow.gap_frames;
+    expect_long_episode_end(timeouts, "replay lost");
+    if (shadow.gap_frames == gaps)
+      fail("replay lost: no gap frame after the lost replay");
+    if (shadow.nak_episodes != episodes + 1 || monitor.nak_frames - naks != 1)
+      fail($sformatf("replay lost: %0d episodes and %0d naks, expected one each",
+                     shadow.nak_episodes - episodes, monitor.nak_frames - naks));
+    want_seq = 1;
+    expect_link_errors("gap while a nak is outstanding");
+    $display("replay lost: %0d gap frames behind the lost replay, episode ended by a partner timeout",
+             shadow.gap_frames - gaps);
+
+    // The remaining cases need an episode of some hundred cycles, so the
+    // partner sends at a quarter of the rate and its timer runs longer.
+    partner.send_permille = 250;
+    partner.replay_timeout = 800;
+
+    // nak lost, counter cleared in the middle of the episode
+    clear_link_errors();
+    timeouts = partner.timeouts;
+    open_long_episode("clear in an episode");
+    expect_link_errors("episode opened by a gap");
+    reg_write(A_SEQ_ERRORS, 32'h0);
+    want_seq = 0;
+    shadow.seq_errors = 0;
+    gaps = shadow.gap_frames;
+    if (!shadow.nak_outstanding)
+      fail("clear in an episode: the episode ended before the clear");
+    cycles(100);
+    expect_link_errors("cleared in an episode");
+    if (shadow.gap_frames == gaps || !shadow.nak_outstanding)
+      fail($sformatf("clear in an episode: %0d gap frames after the clear, episode open %0d",
+                     shadow.gap_frames - gaps, shadow.nak_outstanding));
+    expect_long_episode_end(timeouts, "clear in an episode");
+    expect_link_errors("episode ended after the clear");
+
+    // register-port reset in the middle of an episode, and a read of
+    // SEQ_ERRORS in the first reg_clk cycle after it; a write started by
+    // the reset would clear the counter
+    clear_link_errors();
+    timeouts = partner.timeouts;
+    open_long_episode("reg_rst_n in an episode");
+    poison_addr = A_SEQ_ERRORS;
+    poison_data = 32'h0;
+    fork
+      register_reset();
+      begin
+        #1.0;
+        ticket = reg_issue(1'b0, A_SEQ_ERRORS, 32'h0);
+      end
+    join
+    wait (reg_finished > ticket);
+    if (reg_last_data[15:0] != 16'(want_seq))
+      fail($sformatf("first access after reg_rst_n in an episode: SEQ_ERRORS %0d, expected %0d",
+                     reg_last_data[15:0], want_seq));
+    gaps = shadow.gap_frames;
+    if (!shadow.nak_outstanding)
+      fail("reg_rst_n in an episode: the episode ended before the read");
+    expect_long_episode_end(timeouts, "reg_rst_n in an episode");
+    if (shadow.gap_frames == gaps)
+      fail("reg_rst_n in an episode: no gap frame after the reset");
+    expect_link_errors("episode ended after reg_rst_n");
+    expect_state(RUN, "episode ended after reg_rst_n");
+
+    // A clear against the gap that opens an episode, with the loss swept
+    // cycle by cycle from 20 cycles before the request rises to 19 after.
+    // The cycle in which the write lands is not seen at the ports. A gap
+    // driven 8 cycles or more before the request must end at 0 and one
+    // driven after the acknowledge at 1. In between either is allowed, but
+    // reg_clk keeps its phase to clk, so the gaps that are counted must all
+    // come later than those that are not, with no cycle between them.
+    partner.send_permille = 1000;
+    partner.replay_timeout = 300;
+    early = 0;
+    between = 0;
+    late = 0;
+    last_cleared = -1000;
+    first_counted = 1000;
+    for (int loss = -20; loss < 20; loss++) begin
+      while (partner.replaying || shadow.nak_outstanding)
+        cycles(1);
+      episodes = shadow.nak_episodes;
+
+      // the request rises on the third falling edge of reg_clk from here
+      @(negedge reg_clk);
+      #1.0;
+      fork
+        begin
+          #24.0;
+          ticket = reg_issue(1'b1, A_SEQ_ERRORS, 32'h0);
+        end
+        begin
+          #(29.0 + real'(loss) * period_ns - period_ns / 2.0);
+          @(posedge clk);
+          rx_line.add_rule(ACT_DROP, MATCH_SEQUENCED, 0, 0, 1, 0);
+        end
+      join
+      wait (reg_finished > ticket);
+      raised = reg_raise_cycle;
+      acked = reg_ack_cycle;
+      wait_episode_open(episodes, 100, "clear against a gap");
+      wait_episode_end(1000, "clear against a gap");
+      offset = shadow.episode_start - raised;
+      reg_read(A_SEQ_ERRORS, data);
+      if (data[15:0] > 1)
+        fail($sformatf("gap at %0d cycles from the clear's request: SEQ_ERRORS %0d, expected 0 or 1",
+                       offset, data[15:0]));
+      else if (offset <= -8 && data[15:0] != 0)
+        fail($sformatf("gap %0d cycles before the clear's request: SEQ_ERRORS %0d, expected 0",
+                       -offset, data[15:0]));
+      else if (shadow.episode_start >= acked && data[15:0] != 1)
+        fail($sformatf("gap %0d cycles after the clear's acknowledge: SEQ_ERRORS %0d, expected 1",
+                       shadow.episode_start - acked, data[15:0]));
+      if (offset <= -8)
+        early++;
+      else if (shadow.episode_start >= acked)
+        late++;
+      else
+        between++;
+      if (data[15:0] == 0 && offset > last_cleared)
+        last_cleared = offset;
+      if (data[15:0] == 1 && offset < first_counted)
+        first_counted = offset;
+    end
+    $display("clear against a gap: %0d gaps before the request, %0d between, %0d after the acknowledge; last cleared at %0d, first counted at %0d cycles from the request",
+             early, between, late, last_cleared, first_counted);
+    if (early == 0 || first_counted == 1000 || last_cleared == -1000)
+      fail("clear against a gap: the sweep did not reach both sides of the clear");
+    else if (first_counted != last_cleared + 1)
+      fail($sformatf("clear against a gap: the last gap cleared came %0d cycles after the request and the first counted %0d",
+                     last_cleared, first_counted));
+
+    // Core reset in the middle of an episode, with a read of SEQ_ERRORS
+    // raised in the first cycle after it. After link-up a loss counts once.
+    partner.send_permille = 250;
+    partner.replay_timeout = 800;
+    clear_link_errors();
+    open_long_episode("rst_n in an episode");
+    partner.fatal_is_error = 0;
+    fork
+      core_reset(CORE_RESET_CYCLES);
+      begin
+        wait (!rst_n);
+        wait (rst_n);
+        ticket = reg_issue(1'b0, A_SEQ_ERRORS, 32'h0);
+      end
+    join
+    wait (reg_finished > ticket);
+    if (reg_last_data[15:0] != 16'h0)
+      fail($sformatf("first access after rst_n in an episode: SEQ_ERRORS %0d, expected 0",
+                     reg_last_data[15:0]));
+    partner_reset();
+    partner.replay_timeout = 300;
+    reg_write(A_REPLAY_CTRL, 32'h0004_012C);
+    bring_up(BRIDGE_FIRST, 3000);
+    traffic(1, 1);
+    cycles(100);
+    want_crc = 0;
+    want_seq = 0;
+    one_episode(ACT_DROP, 1, "lost frame after rst_n");
+    want_seq = 1;
+    expect_link_errors("lost frame after rst_n");
+
+    drain_all(3000, "episodes");
+    expect_shadow_counts("episodes end");
+    expect_state(RUN, "episodes end");
+  endtask
+
   task automatic test_replay();
     longint timeouts_before;
     logic [31:0] data;
