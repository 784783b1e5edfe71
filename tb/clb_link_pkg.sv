`timescale 1ns / 1ps

// Far-die link partner, receive rules and the monitor of the bridge's frames
package clb_link_pkg;
  import clb_bench_pkg::*;

  // receive verdicts
  localparam int V_BAD = 0;
  localparam int V_ACK_ONLY = 1;
  localparam int V_ACCEPT = 2;
  localparam int V_DUPLICATE = 3;
  localparam int V_GAP = 4;
  localparam int V_FATAL3 = 5;
  localparam int V_FATAL6 = 6;

  // scripted frames of the partner
  localparam int SCRIPT_NAK = 1;
  localparam int SCRIPT_BAD = 2;
  localparam int SCRIPT_ACK = 3;

  function automatic int advertised(int limit, int index);
    int credits;
    credits = limit - 31 * index;
    if (credits < 0)
      credits = 0;
    if (credits > 31)
      credits = 31;
    return credits;
  endfunction

  // Receive rules 1 to 6, used by the partner and as a shadow of the bridge's receiver
  class RxRules;
    int expected_seq;
    bit init_done;
    bit nak_outstanding;
    bit ack_owed;
    bit nak_owed;
    longint crc_errors;
    longint seq_errors;
    longint gap_frames;
    longint accepted;
    longint accepted_flits;
    longint duplicates;
    longint nak_episodes;
    longint episode_start;

    // the ack named by each recent nak episode, when it began
    longint episode_cycle [$];
    int episode_ack [$];

    function new();
      reset();
    endfunction

    function void reset();
      expected_seq = 0;
      init_done = 0;
      nak_outstanding = 0;
      ack_owed = 0;
      nak_owed = 0;
      crc_errors = 0;
      seq_errors = 0;
      gap_frames = 0;
      accepted = 0;
      accepted_flits = 0;
      duplicates = 0;
      nak_episodes = 0;
      episode_start = -1;
      episode_cycle.delete();
      episode_ack.delete();
    endfunction

    function int ack_seq();
      return mod512(expected_seq - 1);
    endfunction

    function void owe_nak();
      if (!nak_outstanding) begin
        nak_owed = 1;
        nak_outstanding = 1;
        nak_episodes++;
        episode_start = now_cycle;
        episode_cycle.push_back(now_cycle);
        episode_ack.push_back(ack_seq());
        if (episode_ack.size() > 16) begin
          void'(episode_cycle.pop_front());
          void'(episode_ack.pop_front());
        end
      end
    endfunction

    // A nak names the last frame accepted when its error came. An accept
    // ends the episode, and a nak not sent by then is not sent at all.
    function bit nak_known(int ack, longint cycle, int age);
      foreach (episode_ack[i])
        if (episode_ack[i] == ack && episode_cycle[i] + age >= cycle)
          return 1;
      return 0;
    endfunction

    function int judge(frame_t f);
      int kind;
      int seq;
      kind = kind_of(f);
      seq = seq_of(f);

      if (!crc_good(f) || kind == 0) begin
        crc_errors++;
        owe_nak();
        return V_BAD;
      end
      if (kind == KIND_ACK)
        return V_ACK_ONLY;

      if ((kind == KIND_INIT && !init_done) || (kind == KIND_SEQ && init_done)) begin
        if (seq == expected_seq) begin
          expected_seq = mod512(expected_seq + 1);
          if (kind == KIND_INIT && expected_seq == 5)
            init_done = 1;
          ack_owed = 1;
          nak_outstanding = 0;
          nak_owed = 0;
          accepted++;
          if (kind == KIND_SEQ)
            accepted_flits += int'(dat_valid_of(f)) + int'(ctl_type_of(f) != 0);
          return V_ACCEPT;
        end
        if (mod512(expected_seq - 1 - seq) < 256) begin
          ack_owed = 1;
          duplicates++;
          return V_DUPLICATE;
        end
        // only a gap that opens an error episode is counted
        if (!nak_outstanding)
          seq_errors++;
        gap_frames++;
        owe_nak();
        return V_GAP;
      end

      if (kind == KIND_INIT) begin
        if (expected_seq == 5 && seq <= 4) begin
          ack_owed = 1;
          duplicates++;
          return V_DUPLICATE;
        end
        return V_FATAL3;
      end
      return V_FATAL6;
    endfunction
  endclass

  // Behavioural far die: its own link state machine, replay buffer, credits and queues
  class Partner;
    Rng rng;
    FlitBoard from_bridge;
    FlitBoard to_bridge;

    // configuration
    int limit [4];
    int peer_limit [4];
    int replay_timeout;
    int fail_limit;
    bit enable;
    bit silent;
    bit ack_freeze;
    int frozen_ack;
    int forced_ack;
    int stale_init;
    int replay_after;
    int replay_from;
    int script [$];
    bit fatal_is_error;
    bit trace;
    int null_spacing;
    int send_permille;
    bit hold_drain [4];
    int drain_permille [4];
    int to_send [4];

    // with external set, flits come from outbox and go to inbox instead
    bit external;
    flit_t outbox [4][$];
    flit_t inbox [4][$];

    // state
    int state;
    int fail_cause;
    RxRules rx;
    int next_seq;
    int acked_seq;
    frame_t kept [512];
    bit replaying;
    int replay_ptr;
    int timer;
    int timeouts_in_row;
    int init_sent;
    int far [4];
    int returns [4];
    int occupancy [4];
    int since_last;
    int round_robin;
    int serial [4];
    int last_flit_seq [4];

    // statistics
    longint frames_sent;
    longint new_frames;
    longint full_frames;
    longint received [4];
    longint timeouts;
    longint replays;
    longint naks_sent;
    int max_occupancy [4];

    function new(int seed, FlitBoard bridge_to_partner, FlitBoard partner_to_bridge);
      rng = new(seed);
      from_bridge = bridge_to_partner;
      to_bridge = partner_to_bridge;
      rx = new();
      replay_timeout = 1024;
      fail_limit = 4;
      enable = 0;
      fatal_is_error = 1;
      trace = 0;
      null_spacing = 16;
      send_permille = 1000;
      external = 0;
      for (int n = 0; n < 4; n++) begin
        limit[n] = 128;
        peer_limit[n] = 128;
        hold_drain[n] = 0;
        drain_permille[n] = 1000;
        to_send[n] = 0;
        serial[n] = 0;
      end
      reset();
    endfunction

    function void reset();
      state = DOWN;
      fail_cause = 0;
      rx.reset();
      next_seq = 0;
      acked_seq = 511;
      replaying = 0;
      replay_ptr = 0;
      timer = 0;
      timeouts_in_row = 0;
      init_sent = 0;
      since_last = 16;
      round_robin = 0;
      silent = 0;
      ack_freeze = 0;
      frozen_ack = 0;
      forced_ack = -1;
      stale_init = -1;
      replay_after = -1;
      replay_from = 0;
      script.delete();
      frames_sent = 0;
      new_frames = 0;
      full_frames = 0;
      timeouts = 0;
      replays = 0;
      naks_sent = 0;
      for (int n = 0; n < 4; n++) begin
        outbox[n].delete();
        inbox[n].delete();
        last_flit_seq[n] = 0;
        far[n] = 0;
        returns[n] = 0;
        occupancy[n] = 0;
        received[n] = 0;
        max_occupancy[n] = 0;
      end
    endfunction

    function int outstanding();
      return mod512(next_seq - 1 - acked_seq);
    endfunction

    function void fatal(int code);
      if (state == INIT || state == RUN) begin
        state = FAILED;
        fail_cause = code;
        if (fatal_is_error)
          fail($sformatf("partner link failed with event %0d", code));
      end
    endfunction

    function void start_replay(int first);
      replaying = first != next_seq;
      replay_ptr = first;
      if (replaying)
        replays++;
      timer = 0;
    endfunction

    // rule 2: acks and naks from every good frame
    function void take_ack(frame_t f);
      int a;
      if (!ack_valid_of(f))
        return;
      a = ack_seq_of(f);
      if (mod512(a - acked_seq) > outstanding()) begin
        fatal(4);
        return;
      end
      if (a != acked_seq) begin
        acked_seq = a;
        timer = 0;
        timeouts_in_row = 0;
      end
      if (nak_of(f))
        start_replay(mod512(a + 1));
    endfunction

    function void accept_flit(int net, flit_t f);
      occupancy[net]++;
      received[net]++;
      if (occupancy[net] > max_occupancy[net])
        max_occupancy[net] = occupancy[net];
      if (occupancy[net] > limit[net])
        fail($sformatf("bridge sent a %s flit beyond the partner's credit limit %0d",
                       net_name(net), limit[net]));
      if (from_bridge != null)
        from_bridge.take(net, f, "partner");
      if (external)
        inbox[net].push_back(f);
    endfunction

    // an entry of an external receive queue was read
    function void release_entry(int net);
      occupancy[net]--;
      returns[net]++;
    endfunction

    function void receive(frame_t f);
      int verdict;
      int type_code;
      flit_t control;
      verdict = rx.judge(f);
      if (trace && verdict != V_ACCEPT && verdict != V_ACK_ONLY)
        $display("partner cycle %0d: verdict %0d kind %0d seq %0d expected %0d crc %0d ack %0d nak %0d",
                 now_cycle, verdict, kind_of(f), seq_of(f), rx.expected_seq, crc_good(f),
                 ack_seq_of(f), nak_of(f));
      // the receive checks come a stage before the window check on the transmit side
      if (verdict == V_FATAL3)
        fatal(3);
      else if (verdict == V_FATAL6)
        fatal(6);
      if (verdict != V_BAD)
        take_ack(f);
      if (state != INIT && state != RUN)
        return;

      case (verdict)
        V_ACCEPT: begin
          for (int n = 0; n < 4; n++) begin
            far[n] += credit_of(f, n);
            if (far[n] > peer_limit[n])
              fail($sformatf("bridge returned %s credits above its limit (%0d > %0d)",
                             net_name(n), far[n], peer_limit[n]));
          end
          if (kind_of(f) == KIND_SEQ) begin
            if (dat_valid_of(f))
              accept_flit(DAT, f[319:0]);
            type_code = ctl_type_of(f);
            if (type_code != 0) begin
              control = '0;
              control[127:0] = f[447:320];
              if ((control & ~width_mask(type_code - 1)) != '0)
                fail($sformatf("%s flit in the control slot is not zero-extended",
                               net_name(type_code - 1)));
              accept_flit(type_code - 1, control);
            end
          end
        end
        default: ;
      endcase
    endfunction

    function void drain();
      for (int n = 0; n < 4; n++) begin
        if (!external && occupancy[n] > 0 && !hold_drain[n] && rng.chance(drain_permille[n])) begin
          occupancy[n]--;
          returns[n]++;
        end
      end
    endfunction

    function void tick_timer();
      if (outstanding() > 0 && !replaying) begin
        timer++;
        if (timer >= replay_timeout) begin
          timeouts++;
          if (state == RUN) begin
            timeouts_in_row++;
            if (timeouts_in_row >= fail_limit) begin
              fatal(5);
              return;
            end
          end
          start_replay(mod512(acked_seq + 1));
        end
      end
    endfunction

    function bit can_send(int net);
      if (external)
        return far[net] > 0 && outbox[net].size() > 0;
      return far[net] > 0 && to_send[net] != 0;
    endfunction

    function bit flit_ready();
      for (int n = 0; n < 4; n++)
        if (can_send(n))
          return 1;
      return 0;
    endfunction

    // new flits at a reduced rate, drawn only below the full rate so that other runs keep their draws
    function bit send_now();
      return send_permille >= 1000 || rng.chance(send_permille);
    endfunction

    function flit_t next_flit(int net);
      flit_t f;
      far[net]--;
      if (external)
        return outbox[net].pop_front();
      f = make_flit(rng, 1, net, serial[net]);
      serial[net]++;
      if (to_send[net] > 0)
        to_send[net]--;
      if (to_bridge != null)
        to_bridge.push(net, f);
      return f;
    endfunction

    function frame_t sequenced_frame(bit with_flits);
      frame_t f;
      flit_t flit;
      int net;
      int take;
      f = '0;
      f[456:448] = 9'(next_seq);
      f[492:491] = 2'(KIND_SEQ);
      if (with_flits) begin
        if (can_send(DAT)) begin
          flit = next_flit(DAT);
          f[319:0] = flit;
          f[457] = 1'b1;
          last_flit_seq[DAT] = next_seq;
        end
        for (int k = 0; k < 3; k++) begin
          net = (round_robin + k) % 3;
          if (can_send(net)) begin
            flit = next_flit(net);
            f[447:320] = flit[127:0];
            f[459:458] = 2'(net + 1);
            last_flit_seq[net] = next_seq;
            round_robin = (net + 1) % 3;
            break;
          end
        end
      end
      for (int n = 0; n < 4; n++) begin
        take = returns[n] > 31 ? 31 : returns[n];
        f[460 + 5 * n +: 5] = 5'(take);
        returns[n] -= take;
      end
      return f;
    endfunction

    function frame_t init_frame(int index);
      frame_t f;
      f = '0;
      f[456:448] = 9'(index);
      f[492:491] = 2'(KIND_INIT);
      for (int n = 0; n < 4; n++)
        f[460 + 5 * n +: 5] = 5'(advertised(limit[n], index));
      return f;
    endfunction

    function frame_t ack_only_frame();
      frame_t f;
      f = '0;
      f[492:491] = 2'(KIND_ACK);
      return f;
    endfunction

    function void store_new(frame_t f);
      kept[next_seq] = f;
      next_seq = mod512(next_seq + 1);
      new_frames++;
      if (dat_valid_of(f) && ctl_type_of(f) != 0)
        full_frames++;
    endfunction

    function bit returns_pending();
      return returns[0] + returns[1] + returns[2] + returns[3] > 0;
    endfunction

    function void transmit(output bit valid, output frame_t f);
      bit go;
      bit forced;
      int scripted;
      go = 0;
      forced = 0;
      f = '0;

      if (forced_ack >= 0) begin
        f = ack_only_frame();
        forced = 1;
        go = 1;
      end else if (script.size() > 0) begin
        // scripted ack-only frames that leave our own ack and nak state alone
        scripted = script.pop_front();
        f = set_live(ack_only_frame(), rx.ack_seq(), 1'b1, scripted == SCRIPT_NAK);
        f = seal(f);
        if (scripted == SCRIPT_BAD)
          f[500] = ~f[500];
        valid = 1;
        since_last = 0;
        frames_sent++;
        return;
      end else if (stale_init >= 0) begin
        // a late copy of one of our INIT frames, as a PHY could deliver it
        f = init_frame(stale_init);
        stale_init = -1;
        go = 1;
      end else if (replaying) begin
        f = kept[replay_ptr];
        replay_ptr = mod512(replay_ptr + 1);
        if (replay_ptr == next_seq)
          replaying = 0;
        go = 1;
      end else if (state == INIT && init_sent < 5) begin
        f = init_frame(init_sent);
        init_sent++;
        store_new(f);
        go = 1;
      end else if (state == RUN && outstanding() < 256 && flit_ready() && send_now()) begin
        f = sequenced_frame(1);
        // a replay restarted right behind a chosen new frame, as a late nak would
        if (replay_after == next_seq) begin
          replay_after = -1;
          store_new(f);
          start_replay(replay_from);
        end else begin
          store_new(f);
        end
        go = 1;
      end else if (rx.nak_owed && !ack_freeze) begin
        f = ack_only_frame();
        go = 1;
      end else if (since_last >= null_spacing) begin
        if (state == RUN && returns_pending() && outstanding() < 256) begin
          f = sequenced_frame(0);
          store_new(f);
          go = 1;
        end else if (rx.ack_owed) begin
          f = ack_only_frame();
          go = 1;
        end
      end

      valid = go;
      if (!go)
        return;
      if (forced) begin
        f = set_live(f, forced_ack, 1'b1, 1'b0);
        forced_ack = -1;
      end else if (ack_freeze) begin
        f = set_live(f, frozen_ack, 1'b1, 1'b0);
      end else begin
        f = set_live(f, rx.ack_seq(), 1'b1, rx.nak_owed);
        if (rx.nak_owed)
          naks_sent++;
        rx.ack_owed = 0;
        rx.nak_owed = 0;
      end
      f = seal(f);
      since_last = 0;
      frames_sent++;
    endfunction

    function void step(bit link_up, bit in_valid, frame_t in_frame,
                       output bit out_valid, output frame_t out_frame);
      out_valid = 0;
      out_frame = '0;
      if (since_last < 1000)
        since_last++;

      if (state == DOWN && enable && link_up)
        state = INIT;
      if (state == INIT || state == RUN) begin
        if (!link_up)
          fatal(1);
        else if (!enable)
          fatal(2);
      end

      if (in_valid && (state == INIT || state == RUN))
        receive(in_frame);

      if (state == INIT || state == RUN) begin
        drain();
        tick_timer();
      end
      if (state == INIT && rx.init_done && init_sent == 5 && outstanding() == 0)
        state = RUN;

      if ((state == INIT || state == RUN) && !silent)
        transmit(out_valid, out_frame);
    endfunction
  endclass

  typedef struct {
    longint cycle;
    int value;
  } ack_mark_t;

  // Cycles from an ack driven on phy_rx_data to the last replayed frame on
  // phy_tx_data that may still predate it: four receive edges to the
  // transmitter, a register there, the read and two transmit edges, and margin.
  localparam int REPLAY_ACK_CYCLES = 12;

  // After leaving DOWN the bridge judges no received frame for REPLAY_TIMEOUT
  // (at least 64) cycles, so it owes nothing and sends INIT frames only. The
  // first INIT frame leaves a few cycles into that window, hence 16 less.
  localparam int INIT_ONLY_CYCLES = 48;

  // Checks every frame on phy_tx_data against the frame format and the
  // transmit rules, and moves the flits of new frames from the mesh's board
  // to the board of flits on the wire.
  class BridgeMonitor;
    FlitBoard into_bridge;
    FlitBoard on_wire;
    int limit [4];
    int next_seq;
    frame_t sent [512];
    longint last_frame;
    bit seen_frame;
    int acked;
    bit expect_silent;
    int max_outstanding;

    // acks as the bridge may have applied them, for the replay checks
    int lagged_acked;
    ack_mark_t ack_marks [$];
    int last_replayed;
    longint replay_starts;
    longint first_frame;
    longint first_ack;
    int last_ack;

    longint frames;
    longint new_frames;
    longint full_frames;
    longint replayed;
    bit last_was_replay;
    longint null_frames;
    longint ack_only;
    longint nak_frames;
    longint init_frames;
    longint last_full;
    longint slot_cycle [4];
    int slot_serial [4];

    function new(FlitBoard mesh_board, FlitBoard wire_board);
      into_bridge = mesh_board;
      on_wire = wire_board;
      for (int n = 0; n < 4; n++)
        limit[n] = 128;
      reset();
    endfunction

    function void reset();
      next_seq = 0;
      seen_frame = 0;
      last_frame = 0;
      acked = 511;
      expect_silent = 0;
      max_outstanding = 0;
      lagged_acked = 511;
      ack_marks.delete();
      last_replayed = -1;
      replay_starts = 0;
      first_frame = -1;
      first_ack = -1;
      last_ack = 511;
      frames = 0;
      new_frames = 0;
      full_frames = 0;
      replayed = 0;
      last_was_replay = 0;
      null_frames = 0;
      ack_only = 0;
      nak_frames = 0;
      init_frames = 0;
      last_full = -1;
      for (int n = 0; n < 4; n++) begin
        slot_cycle[n] = -1;
        slot_serial[n] = -1;
      end
    endfunction

    // an ack that reached the bridge; a later ack in the window moves our view
    function void ack_delivered(frame_t f);
      int a;
      if (!crc_good(f) || !ack_valid_of(f) || kind_of(f) == 0)
        return;
      a = ack_seq_of(f);
      if (mod512(a - acked) <= mod512(next_seq - 1 - acked) && a != acked) begin
        acked = a;
        ack_marks.push_back('{now_cycle, a});
      end
    endfunction

    function void age_acks(longint cycle);
      while (ack_marks.size() > 0 && ack_marks[0].cycle + REPLAY_ACK_CYCLES <= cycle)
        lagged_acked = ack_marks.pop_front().value;
    endfunction

    function void check_spacing(longint cycle, frame_t f, string what);
      if (nak_of(f))
        return;
      null_frames++;
      if (seen_frame && cycle - last_frame < 16)
        fail($sformatf("%s frame %0d cycles after the previous frame (at least 16)",
                       what, cycle - last_frame));
    endfunction

    function void take_slots(longint cycle, frame_t f);
      int type_code;
      flit_t control;
      if (dat_valid_of(f)) begin
        into_bridge.take(DAT, f[319:0], "phy_tx_data");
        on_wire.push(DAT, f[319:0]);
        slot_cycle[DAT] = cycle;
        slot_serial[DAT] = int'(f[15:0]);
      end
      type_code = ctl_type_of(f);
      if (type_code != 0) begin
        control = '0;
        control[127:0] = f[447:320];
        if ((control & ~width_mask(type_code - 1)) != '0)
          fail($sformatf("phy_tx_data: %s flit not zero-extended", net_name(type_code - 1)));
        into_bridge.take(type_code - 1, control, "phy_tx_data");
        on_wire.push(type_code - 1, control);
        slot_cycle[type_code - 1] = cycle;
        slot_serial[type_code - 1] = int'(f[335:320]);
      end
    endfunction

    function void check_replay(longint cycle, frame_t f);
      int seq;
      int first;
      seq = seq_of(f);
      if (mod512(next_seq - 1 - seq) >= 256)
        fail($sformatf("phy_tx_data: sequence %0d is neither new (%0d) nor in the window",
                       seq, next_seq));
      else if (kept_of(f) != kept_of(sent[seq]))
        fail($sformatf("phy_tx_data: replayed frame %0d differs from its first transmission", seq));
      replayed++;
      last_was_replay = 1;

      // INIT frames are resent from 0 in INIT whatever was acknowledged
      if (kind_of(f) != KIND_SEQ)
        return;
      age_acks(cycle);

      // never a frame that the partner acknowledged
      if (mod512(seq - lagged_acked - 1) >= mod512(next_seq - lagged_acked - 1))
        fail($sformatf("phy_tx_data: frame %0d replayed %0d or more cycles after the ack of %0d",
                       seq, REPLAY_ACK_CYCLES, lagged_acked));

      // A replay starts, restarts or skips ahead only to the oldest
      // unacknowledged frame, which lies between the acks then and now.
      if (last_replayed < 0 || seq != mod512(last_replayed + 1)) begin
        replay_starts++;
        first = mod512(seq - 1);
        if (mod512(first - lagged_acked) > mod512(acked - lagged_acked))
          fail($sformatf("phy_tx_data: replay from frame %0d, the oldest unacknowledged frame is %0d",
                         seq, mod512(acked + 1)));
      end
      last_replayed = seq;
    endfunction

    function void observe(longint cycle, frame_t f);
      int kind;
      int seq;
      int outstanding_now;
      kind = kind_of(f);
      seq = seq_of(f);
      frames++;
      last_was_replay = 0;

      if (expect_silent)
        fail("phy_tx_valid while the bridge must not send");
      if (!crc_good(f))
        fail($sformatf("phy_tx_data: bad CRC %h, expected %h", f[511:496], frame_crc(f)));
      if (kind == 0)
        fail("phy_tx_data: reserved frame kind 0");
      if (f[495:493] != 3'd0)
        fail("phy_tx_data: reserved bits 495:493 set");
      if (!ack_valid_of(f))
        fail("phy_tx_data: ack valid clear");
      if (nak_of(f))
        nak_frames++;

      // first frames after rst_n
      if (first_frame < 0 && (kind != KIND_INIT || seq != 0))
        fail($sformatf("first frame after rst_n is of kind %0d with sequence %0d, expected INIT frame 0",
                       kind, seq));
      if (first_frame < 0 || cycle - first_frame < INIT_ONLY_CYCLES) begin
        if (kind != KIND_INIT)
          fail($sformatf("frame of kind %0d while the bridge may still owe nothing", kind));
        if (ack_seq_of(f) != 511 || nak_of(f))
          fail($sformatf("frame acks %0d (nak %0d) while the bridge has judged nothing",
                         ack_seq_of(f), nak_of(f)));
      end
      if (first_frame < 0)
        first_frame = cycle;
      last_ack = ack_seq_of(f);
      if (first_ack < 0 && last_ack != 511)
        first_ack = cycle;

      case (kind)
        KIND_ACK: begin
          ack_only++;
          if (seq != 0 || has_flit(f) || has_credit(f))
            fail("phy_tx_data: ack-only frame with a sequence number, flit or credit");
          check_spacing(cycle, f, "ack-only");
        end
        KIND_INIT: begin
          init_frames++;
          if (seq > 4 || has_flit(f))
            fail($sformatf("phy_tx_data: INIT frame %0d with a flit or beyond 4", seq));
          for (int n = 0; n < 4; n++)
            if (credit_of(f, n) != advertised(limit[n], seq))
              fail($sformatf("INIT frame %0d advertises %0d %s credits, expected %0d",
                             seq, credit_of(f, n), net_name(n), advertised(limit[n], seq)));
          if (seq == next_seq && new_frames < 5) begin
            sent[seq] = f;
            next_seq++;
            new_frames++;
            last_replayed = -1;
          end else begin
            check_replay(cycle, f);
          end
        end
        KIND_SEQ: begin
          if (seq == next_seq) begin
            if (new_frames < 5)
              fail($sformatf("phy_tx_data: sequenced frame %0d before the INIT frames", seq));
            if (!has_flit(f) && !has_credit(f))
              fail("phy_tx_data: sequenced frame with no flit and no credit return");
            if (!has_flit(f))
              check_spacing(cycle, f, "sequenced null");
            outstanding_now = mod512(seq - acked);
            if (outstanding_now > max_outstanding)
              max_outstanding = outstanding_now;
            if (outstanding_now > 256)
              fail($sformatf("phy_tx_data: new frame %0d makes %0d frames outstanding (at most 256)",
                             seq, outstanding_now));
            take_slots(cycle, f);
            sent[seq] = f;
            next_seq = mod512(next_seq + 1);
            new_frames++;
            last_replayed = -1;
            if (dat_valid_of(f) && ctl_type_of(f) != 0) begin
              full_frames++;
              last_full = cycle;
            end
          end else begin
            check_replay(cycle, f);
          end
        end
        default: ;
      endcase

      seen_frame = 1;
      last_frame = cycle;
    endfunction
  endclass

endpackage
