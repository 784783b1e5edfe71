`timescale 1ns / 1ps

// Frame fields, CRC-16, scoreboards, PHY channel and mesh models for clb_tb
package clb_bench_pkg;

  typedef logic [511:0] frame_t;
  typedef logic [319:0] flit_t;

  // networks, in credit-field order
  localparam int REQ = 0;
  localparam int SNP = 1;
  localparam int RSP = 2;
  localparam int DAT = 3;

  // frame kinds
  localparam int KIND_INIT = 1;
  localparam int KIND_SEQ = 2;
  localparam int KIND_ACK = 3;

  // link states, as in STATUS
  localparam int DOWN = 0;
  localparam int INIT = 1;
  localparam int RUN = 2;
  localparam int FAILED = 3;

  longint now_cycle = 0;
  int failures = 0;
  bit keep_going = 0;

  function automatic void fail(string message);
    $display("BENCH FAIL cycle %0d: %s", now_cycle, message);
    failures++;
    if (!keep_going)
      $finish;
  endfunction

  function automatic string net_name(int net);
    case (net)
      REQ: return "REQ";
      SNP: return "SNP";
      RSP: return "RSP";
      default: return "DAT";
    endcase
  endfunction

  function automatic int flit_width(int net);
    case (net)
      REQ: return 128;
      SNP: return 96;
      RSP: return 64;
      default: return 320;
    endcase
  endfunction

  function automatic flit_t width_mask(int net);
    flit_t mask;
    mask = '0;
    for (int i = 0; i < flit_width(net); i++)
      mask[i] = 1'b1;
    return mask;
  endfunction

  // field access
  function automatic int seq_of(frame_t f);
    return int'(f[456:448]);
  endfunction

  function automatic bit dat_valid_of(frame_t f);
    return f[457];
  endfunction

  function automatic int ctl_type_of(frame_t f);
    return int'(f[459:458]);
  endfunction

  function automatic int credit_of(frame_t f, int net);
    return int'(f[460 + 5 * net +: 5]);
  endfunction

  function automatic int ack_seq_of(frame_t f);
    return int'(f[488:480]);
  endfunction

  function automatic bit ack_valid_of(frame_t f);
    return f[489];
  endfunction

  function automatic bit nak_of(frame_t f);
    return f[490];
  endfunction

  function automatic int kind_of(frame_t f);
    return int'(f[492:491]);
  endfunction

  function automatic bit has_flit(frame_t f);
    return f[457] || f[459:458] != 2'd0;
  endfunction

  function automatic bit has_credit(frame_t f);
    return f[479:460] != 20'd0;
  endfunction

  // kept fields, with the live header and CRC cleared
  function automatic frame_t kept_of(frame_t f);
    f[511:496] = '0;
    f[490:480] = '0;
    return f;
  endfunction

  function automatic frame_t set_live(frame_t f, int ack_seq, bit ack_valid, bit nak);
    f[488:480] = 9'(ack_seq);
    f[489] = ack_valid;
    f[490] = nak;
    return f;
  endfunction

  function automatic int mod512(int value);
    return ((value % 512) + 512) % 512;
  endfunction

  // CRC-16/CCITT over bits 495:0, most significant bit first
  logic [15:0] crc_table [256];

  function automatic void crc_setup();
    logic [15:0] c;
    for (int i = 0; i < 256; i++) begin
      c = 16'(i) << 8;
      for (int b = 0; b < 8; b++)
        c = c[15] ? ((c << 1) ^ 16'h1021) : (c << 1);
      crc_table[i] = c;
    end
  endfunction

  function automatic logic [15:0] crc_byte(logic [15:0] c, logic [7:0] data);
    return (c << 8) ^ crc_table[c[15:8] ^ data];
  endfunction

  function automatic logic [15:0] frame_crc(frame_t f);
    logic [15:0] c;
    c = 16'hFFFF;
    for (int k = 0; k < 62; k++)
      c = crc_byte(c, f[495 - 8 * k -: 8]);
    return c;
  endfunction

  function automatic bit crc_good(frame_t f);
    return frame_crc(f) == f[511:496];
  endfunction

  function automatic frame_t seal(frame_t f);
    f[511:496] = frame_crc(f);
    return f;
  endfunction

  function automatic logic [15:0] text_crc(string text);
    logic [15:0] c;
    c = 16'hFFFF;
    for (int i = 0; i < text.len(); i++)
      c = crc_byte(c, text[i]);
    return c;
  endfunction

  // xorshift32, so that runs repeat exactly for a seed on any simulator
  class Rng;
    logic [31:0] state;

    function new(int seed);
      state = 32'(seed) ^ 32'h9E3779B9;
      if (state == 0)
        state = 32'h1;
      void'(next());
      void'(next());
    endfunction

    function logic [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int range(int low, int high);
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    function bit chance(int permille);
      return int'(next() % 32'd1000) < permille;
    endfunction
  endclass

  // A flit carries its direction, network and serial number in its low 20 bits,
  // which every network's width keeps, and random bits above.
  function automatic flit_t make_flit(Rng rng, int direction, int net, int serial);
    flit_t f;
    for (int w = 0; w < 10; w++)
      f[32 * w +: 32] = rng.next();
    f[15:0] = 16'(serial);
    f[17:16] = 2'(net);
    f[19:18] = 2'(direction);
    return f & width_mask(net);
  endfunction

  // expected flits per network, in order
  class FlitBoard;
    string name;
    flit_t expected [4][$];
    longint pushed [4];
    longint taken [4];

    function new(string board_name);
      name = board_name;
      for (int n = 0; n < 4; n++) begin
        pushed[n] = 0;
        taken[n] = 0;
      end
    endfunction

    function void push(int net, flit_t f);
      expected[net].push_back(f & width_mask(net));
      pushed[net]++;
    endfunction

    function void take(int net, flit_t f, string where);
      flit_t want;
      f = f & width_mask(net);
      if (expected[net].size() == 0) begin
        fail($sformatf("%s: unexpected %s flit %h at %s (duplicate or never sent)",
                       name, net_name(net), f[19:0], where));
        return;
      end
      want = expected[net].pop_front();
      taken[net]++;
      if (f != want)
        fail($sformatf("%s: %s flit %0d at %s is %h, expected %h (order or data)",
                       name, net_name(net), taken[net], where, f[19:0], want[19:0]));
    endfunction

    function int pending(int net);
      return expected[net].size();
    endfunction

    function int pending_total();
      return expected[0].size() + expected[1].size() + expected[2].size() + expected[3].size();
    endfunction

    function void clear();
      for (int n = 0; n < 4; n++)
        expected[n].delete();
    endfunction
  endclass

  // PHY channel with latency, error injection and a pause
  localparam int MATCH_ANY = 0;
  localparam int MATCH_ACK_ONLY = 1;
  localparam int MATCH_NAK = 2;
  localparam int MATCH_SEQUENCED = 3;
  localparam int MATCH_INIT = 4;
  localparam int MATCH_SEQ_NUM = 5;
  localparam int MATCH_ACK_NUM = 6;
  localparam int MATCH_DAT = 7;
  localparam int MATCH_FLITS = 8;

  localparam int ACT_DROP = 0;
  localparam int ACT_CORRUPT = 1;
  localparam int ACT_DELAY = 2;

  typedef struct {
    int action;
    int match;
    int value;
    int skip;
    int count;
    int bit_index;
    int cycles;
  } inject_rule_t;

  typedef struct {
    frame_t data;
    longint ready;
  } wire_entry_t;

  class Channel;
    string name;
    Rng rng;
    int latency;
    int drop_permille;
    int corrupt_permille;
    bit block;
    bit pause;
    inject_rule_t rules[$];
    wire_entry_t line[$];
    longint last_ready;
    int extra_delay;
    longint dropped;
    longint corrupted;
    longint delivered;
    frame_t last_hit;

    function new(string channel_name, int seed, int cycles);
      name = channel_name;
      rng = new(seed);
      latency = cycles;
      drop_permille = 0;
      corrupt_permille = 0;
      block = 0;
      pause = 0;
      last_ready = 0;
      extra_delay = 0;
      dropped = 0;
      corrupted = 0;
      delivered = 0;
      last_hit = '0;
    endfunction

    function void flush();
      line.delete();
      rules.delete();
      drop_permille = 0;
      corrupt_permille = 0;
      block = 0;
      pause = 0;
      extra_delay = 0;
    endfunction

    function void add_rule(int action, int match, int value, int skip, int count, int bit_index);
      inject_rule_t r;
      r.action = action;
      r.match = match;
      r.value = value;
      r.skip = skip;
      r.count = count;
      r.bit_index = bit_index;
      r.cycles = 0;
      rules.push_back(r);
    endfunction

    // hold one matching frame, and every frame behind it, for some cycles
    function void add_delay(int match, int value, int skip, int cycles);
      add_rule(ACT_DELAY, match, value, skip, 1, 0);
      rules[rules.size() - 1].cycles = cycles;
    endfunction

    function bit frame_matches(int match, int value, frame_t f);
      case (match)
        MATCH_ANY: return 1;
        MATCH_ACK_ONLY: return kind_of(f) == KIND_ACK && !nak_of(f);
        MATCH_NAK: return nak_of(f);
        MATCH_SEQUENCED: return kind_of(f) == KIND_SEQ;
        MATCH_INIT: return kind_of(f) == KIND_INIT;
        MATCH_SEQ_NUM: return kind_of(f) == KIND_SEQ && seq_of(f) == value;
        MATCH_ACK_NUM: return ack_valid_of(f) && ack_seq_of(f) == value;
        MATCH_DAT: return kind_of(f) == KIND_SEQ && dat_valid_of(f);
        MATCH_FLITS: return kind_of(f) == KIND_SEQ && dat_valid_of(f) && ctl_type_of(f) != 0;
        default: return 0;
      endcase
    endfunction

    function frame_t flip(frame_t f, int bit_index);
      int b;
      b = bit_index >= 0 ? bit_index : rng.range(0, 511);
      f[b] = ~f[b];
      corrupted++;
      return f;
    endfunction

    // one cycle: a frame in from the sender, maybe a frame out to the receiver
    function void step(longint cycle, bit in_valid, frame_t in_frame,
                       output bit out_valid, output frame_t out_frame);
      wire_entry_t entry;
      bit keep;
      out_valid = 0;
      out_frame = '0;

      if (in_valid) begin
        keep = !block;
        if (keep && drop_permille > 0 && rng.chance(drop_permille))
          keep = 0;
        for (int i = 0; i < rules.size() && keep; i++) begin
          if (rules[i].count > 0 && frame_matches(rules[i].match, rules[i].value, in_frame)) begin
            if (rules[i].skip > 0) begin
              rules[i].skip--;
            end else begin
              rules[i].count--;
              last_hit = in_frame;
              if (rules[i].action == ACT_DROP)
                keep = 0;
              else if (rules[i].action == ACT_DELAY)
                extra_delay = rules[i].cycles;
              else
                in_frame = flip(in_frame, rules[i].bit_index);
            end
          end
        end
        if (keep && corrupt_permille > 0 && rng.chance(corrupt_permille))
          in_frame = flip(in_frame, -1);
        if (keep) begin
          entry.data = in_frame;
          entry.ready = cycle + latency + extra_delay;
          if (entry.ready <= last_ready)
            entry.ready = last_ready + 1;
          last_ready = entry.ready;
          extra_delay = 0;
          line.push_back(entry);
        end else begin
          dropped++;
        end
      end

      // a paused PHY delivers nothing and keeps every frame in order
      if (!pause && line.size() > 0 && line[0].ready <= cycle) begin
        entry = line.pop_front();
        out_valid = 1;
        out_frame = entry.data;
        delivered++;
      end
    endfunction

    function int rules_left();
      int n;
      n = 0;
      foreach (rules[i])
        n += rules[i].count;
      return n;
    endfunction
  endclass

  // Mesh side that sends flits into the bridge (chi_rx*) against its credits.
  // A credit seen after edge n can carry a flit sampled at edge n + 2 at the
  // earliest, which is a router with one register; router_delay adds stages.
  class MeshSource;
    Rng rng;
    FlitBoard board;
    int router_delay;
    int offer_permille [4];
    bit pause [4];
    int to_send [4];
    int credits [4];
    int held [4];
    bit line [4][$];
    longint sent [4];
    longint grants [4];
    int serial [4];
    longint last_drive [4];
    bit no_grants;
    int illegal [4];

    function new(int seed, FlitBoard into_bridge);
      rng = new(seed);
      board = into_bridge;
      router_delay = 0;
      no_grants = 0;
      for (int n = 0; n < 4; n++) begin
        offer_permille[n] = 1000;
        pause[n] = 0;
        to_send[n] = 0;
        sent[n] = 0;
        serial[n] = 0;
        last_drive[n] = -1;
        illegal[n] = 0;
      end
      reset();
    endfunction

    // link-layer credit state, which shares rst_n with the bridge
    function void reset();
      for (int n = 0; n < 4; n++) begin
        credits[n] = 0;
        held[n] = 0;
        grants[n] = 0;
        line[n].delete();
      end
    endfunction

    function void step(longint cycle, bit lcrdv [4], output bit flitv [4], output flit_t flit [4]);
      for (int n = 0; n < 4; n++) begin
        flitv[n] = 0;
        flit[n] = '0;

        if (lcrdv[n]) begin
          grants[n]++;
          held[n]++;
          if (no_grants)
            fail($sformatf("chi_rx%s_lcrdv granted while the link cannot be in RUN", net_name(n)));
          if (held[n] > 15)
            fail($sformatf("chi_rx%s_lcrdv: %0d credits outstanding, above 15", net_name(n), held[n]));
        end
        line[n].push_back(lcrdv[n]);
        if (line[n].size() > router_delay + 1)
          credits[n] += line[n].pop_front();

        if (illegal[n] > 0) begin
          // a flit without a credit, which the bridge must drop and count
          illegal[n]--;
          flitv[n] = 1;
          flit[n] = make_flit(rng, 3, n, 16'hFFFF);
        end else if (credits[n] > 0 && !pause[n] && to_send[n] != 0 && rng.chance(offer_permille[n])) begin
          credits[n]--;
          held[n]--;
          if (to_send[n] > 0)
            to_send[n]--;
          flitv[n] = 1;
          flit[n] = make_flit(rng, 0, n, serial[n]);
          serial[n]++;
          sent[n]++;
          last_drive[n] = cycle;
          board.push(n, flit[n]);
        end
      end
    endfunction

    // flits sent on every credit held, without adding them to the board
    function int spend_held(int net, output bit flitv, output flit_t f);
      flitv = 0;
      f = '0;
      if (held[net] > 0) begin
        held[net]--;
        if (credits[net] > 0)
          credits[net]--;
        flitv = 1;
        f = make_flit(rng, 2, net, serial[net]);
        serial[net]++;
      end
      return held[net];
    endfunction
  endclass

  // Mesh side that takes flits from the bridge (chi_tx*) and grants it credits
  class MeshSink;
    Rng rng;
    FlitBoard board;
    int max_credits [4];
    int grant_permille [4];
    bit hold [4];
    int granted [4];
    longint received [4];
    longint last_flit [4];
    flit_t last_value [4];

    function new(int seed, FlitBoard from_far);
      rng = new(seed);
      board = from_far;
      for (int n = 0; n < 4; n++) begin
        max_credits[n] = 15;
        grant_permille[n] = 1000;
        hold[n] = 0;
        received[n] = 0;
        last_flit[n] = -1;
        last_value[n] = '0;
      end
      reset();
    endfunction

    function void reset();
      for (int n = 0; n < 4; n++)
        granted[n] = 0;
    endfunction

    function void step(longint cycle, bit flitv [4], flit_t flit [4], output bit lcrdv [4]);
      for (int n = 0; n < 4; n++) begin
        if (flitv[n]) begin
          if (granted[n] == 0)
            fail($sformatf("chi_tx%s_flitv without a credit from the mesh", net_name(n)));
          else
            granted[n]--;
          received[n]++;
          last_flit[n] = cycle;
          last_value[n] = flit[n];
          board.take(n, flit[n], $sformatf("chi_tx%s", net_name(n)));
        end
        lcrdv[n] = 0;
        if (!hold[n] && granted[n] < max_credits[n] && rng.chance(grant_permille[n])) begin
          lcrdv[n] = 1;
          granted[n]++;
        end
      end
    endfunction
  endclass

endpackage
