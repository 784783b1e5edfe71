`timescale 1ns / 1ps

// Self-checking top-level testbench of clb, one run per +test=NAME
module clb_tb;
  import clb_bench_pkg::*;
  import clb_link_pkg::*;

  localparam logic [7:0] A_CTRL = 8'h00;
  localparam logic [7:0] A_STATUS = 8'h01;
  localparam logic [7:0] A_CREDIT_LIMIT = 8'h02;
  localparam logic [7:0] A_REPLAY_CTRL = 8'h03;
  localparam logic [7:0] A_FAIL_CAUSE = 8'h04;
  localparam logic [7:0] A_CRC_ERRORS = 8'h08;
  localparam logic [7:0] A_SEQ_ERRORS = 8'h09;
  localparam logic [7:0] A_REPLAYS = 8'h0A;
  localparam logic [7:0] A_TIMEOUTS = 8'h0B;
  localparam logic [7:0] A_LOST_FLITS = 8'h0C;

  localparam logic [31:0] LIMIT_DEFAULT = 32'h80808080;
  localparam logic [31:0] REPLAY_DEFAULT = 32'h00040400;

  localparam int CORE_RESET_CYCLES = 16;
  localparam real REG_RESET_NS = 40.0;
  localparam int RESET_SETTLE = 8;
  // The mesh sends nothing in the first cycles after rst_n rises, while the bridge is still in reset
  localparam int MESH_WAIT = 3;

  localparam int BRIDGE_FIRST = 0;
  localparam int PARTNER_FIRST = 1;

  // clocks and resets
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;

  // CHI from the mesh
  logic chi_rxreq_flitv = 1'b0;
  logic [127:0] chi_rxreq_flit = '0;
  wire chi_rxreq_lcrdv;
  logic chi_rxsnp_flitv = 1'b0;
  logic [95:0] chi_rxsnp_flit = '0;
  wire chi_rxsnp_lcrdv;
  logic chi_rxrsp_flitv = 1'b0;
  logic [63:0] chi_rxrsp_flit = '0;
  wire chi_rxrsp_lcrdv;
  logic chi_rxdat_flitv = 1'b0;
  logic [319:0] chi_rxdat_flit = '0;
  wire chi_rxdat_lcrdv;

  // CHI to the mesh
  wire chi_txreq_flitv;
  wire [127:0] chi_txreq_flit;
  logic chi_txreq_lcrdv = 1'b0;
  wire chi_txsnp_flitv;
  wire [95:0] chi_txsnp_flit;
  logic chi_txsnp_lcrdv = 1'b0;
  wire chi_txrsp_flitv;
  wire [63:0] chi_txrsp_flit;
  logic chi_txrsp_lcrdv = 1'b0;
  wire chi_txdat_flitv;
  wire [319:0] chi_txdat_flit;
  logic chi_txdat_lcrdv = 1'b0;

  // PHY
  wire phy_tx_valid;
  wire [511:0] phy_tx_data;
  logic phy_rx_valid = 1'b0;
  logic [511:0] phy_rx_data = '0;
  logic phy_link_up = 1'b0;

  // register port and test
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [16:0] scan_in = '0;
  wire [16:0] scan_out;

  clb dut (
    .clk(clk),
    .rst_n(rst_n),
    .chi_rxreq_flitv(chi_rxreq_flitv),
    .chi_rxreq_flit(chi_rxreq_flit),
    .chi_rxreq_lcrdv(chi_rxreq_lcrdv),
    .chi_rxsnp_flitv(chi_rxsnp_flitv),
    .chi_rxsnp_flit(chi_rxsnp_flit),
    .chi_rxsnp_lcrdv(chi_rxsnp_lcrdv),
    .chi_rxrsp_flitv(chi_rxrsp_flitv),
    .chi_rxrsp_flit(chi_rxrsp_flit),
    .chi_rxrsp_lcrdv(chi_rxrsp_lcrdv),
    .chi_rxdat_flitv(chi_rxdat_flitv),
    .chi_rxdat_flit(chi_rxdat_flit),
    .chi_rxdat_lcrdv(chi_rxdat_lcrdv),
    .chi_txreq_flitv(chi_txreq_flitv),
    .chi_txreq_flit(chi_txreq_flit),
    .chi_txreq_lcrdv(chi_txreq_lcrdv),
    .chi_txsnp_flitv(chi_txsnp_flitv),
    .chi_txsnp_flit(chi_txsnp_flit),
    .chi_txsnp_lcrdv(chi_txsnp_lcrdv),
    .chi_txrsp_flitv(chi_txrsp_flitv),
    .chi_txrsp_flit(chi_txrsp_flit),
    .chi_txrsp_lcrdv(chi_txrsp_lcrdv),
    .chi_txdat_flitv(chi_txdat_flitv),
    .chi_txdat_flit(chi_txdat_flit),
    .chi_txdat_lcrdv(chi_txdat_lcrdv),
    .phy_tx_valid(phy_tx_valid),
    .phy_tx_data(phy_tx_data),
    .phy_rx_valid(phy_rx_valid),
    .phy_rx_data(phy_rx_data),
    .phy_link_up(phy_link_up),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name = "workload";
  int seed = 1;
  real period_ns = 1.0;
  real reg_offset_ns = 3.3;
  real watchdog_us = 200.0;
  bit setup_done = 0;
  bit trace_on = 0;
  longint cycle = 0;

  // models
  Rng rng;
  FlitBoard board_in;
  FlitBoard board_wire;
  FlitBoard board_far;
  MeshSource mesh_in;
  MeshSink mesh_out;
  Partner partner;
  BridgeMonitor monitor;
  RxRules shadow;
  Channel tx_line;
  Channel rx_line;

  bit checks_on = 0;
  bit shadow_on = 0;
  bit junk_rx_data = 0;
  bit spend_held_on = 0;
  int reset_low = 0;
  int since_release = 0;
  longint nak_base = 0;
  flit_t held_flit [4];
  bit held_flit_known [4];
  longint spent_flits = 0;

  // received flits are known accepted only while the shadow judges every frame
  bit rx_known = 0;
  longint delivered_base = 0;
  bit nak_check_on = 0;

  // A nak leaves within a few cycles of its error, or rides on a replay
  localparam int NAK_AGE = 40;

  // running counts for windows
  longint rx_full_total = 0;
  longint rx_frames_total = 0;
  longint tx_frames_total = 0;
  longint rx_slot_cycle [4];
  bit rr_check_on = 0;
  int rr_last [2];

  always @(posedge clk)
    cycle <= cycle + 1;

  // clocks

  initial begin : core_clock
    wait (setup_done);
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // reg_clk is not a multiple of the core phase, so its edges never meet clk's
  initial begin : register_clock
    wait (setup_done);
    #(reg_offset_ns);
    forever begin
      #5.0;
      reg_clk = ~reg_clk;
    end
  end

  initial begin : watchdog
    wait (setup_done);
    #(watchdog_us * 1000.0);
    keep_going = 0;
    fail($sformatf("watchdog: run %s did not finish in %0.0f us", test_name, watchdog_us));
  end

  // cycle models, all stepped at the falling edge of clk

  always @(negedge clk) begin
    if (setup_done)
      step_models();
  end

  function automatic void step_models();
    bit lcrdv [4];
    bit source_valid [4];
    flit_t source_flit [4];
    bit sink_valid [4];
    flit_t sink_flit [4];
    bit sink_credit [4];
    bit line_valid;
    frame_t line_frame;
    bit partner_valid;
    frame_t partner_frame;
    bit rx_valid;
    frame_t rx_frame;
    bit tx_in;
    longint new_before;
    frame_t junk;

    now_cycle = cycle;
    lcrdv[REQ] = chi_rxreq_lcrdv;
    lcrdv[SNP] = chi_rxsnp_lcrdv;
    lcrdv[RSP] = chi_rxrsp_lcrdv;
    lcrdv[DAT] = chi_rxdat_lcrdv;
    sink_valid[REQ] = chi_txreq_flitv;
    sink_valid[SNP] = chi_txsnp_flitv;
    sink_valid[RSP] = chi_txrsp_flitv;
    sink_valid[DAT] = chi_txdat_flitv;
    sink_flit[REQ] = flit_t'(chi_txreq_flit);
    sink_flit[SNP] = flit_t'(chi_txsnp_flit);
    sink_flit[RSP] = flit_t'(chi_txrsp_flit);
    sink_flit[DAT] = flit_t'(chi_txdat_flit);

    // mesh credit state follows rst_n
    if (!rst_n)
      since_release = 0;
    else if (since_release < MESH_WAIT)
      since_release++;
    if (!rst_n) begin
      reset_low++;
      mesh_in.reset();
      mesh_out.reset();
    end else begin
      reset_low = 0;
    end
    if (reset_low == RESET_SETTLE)
      checks_on = 1;
    if (reset_low > RESET_SETTLE) begin
      if (lcrdv[REQ] || lcrdv[SNP] || lcrdv[RSP] || lcrdv[DAT])
        fail("chi_rx*_lcrdv during rst_n");
      if (sink_valid[REQ] || sink_valid[SNP] || sink_valid[RSP] || sink_valid[DAT])
        fail("chi_tx*_flitv during rst_n");
      if (phy_tx_valid)
        fail("phy_tx_valid during rst_n");
    end

    // flit outputs hold the last flit while flitv is low
    for (int n = 0; n < 4; n++) begin
      if (checks_on && rst_n && held_flit_known[n] && !sink_valid[n] && sink_flit[n] != held_flit[n])
        fail($sformatf("chi_tx %s flit changed while flitv was low", net_name(n)));
      held_flit[n] = sink_flit[n];
      held_flit_known[n] = checks_on && rst_n;
    end

    // bridge to partner
    tx_in = 0;
    if (checks_on && rst_n && phy_tx_valid) begin
      new_before = monitor.new_frames;
      monitor.observe(cycle, phy_tx_data);
      tx_in = 1;
      tx_frames_total++;
      if (nak_check_on && shadow_on && nak_of(phy_tx_data) &&
          !shadow.nak_known(ack_seq_of(phy_tx_data), cycle, NAK_AGE))
        fail($sformatf("nak names frame %0d, which no error of the last %0d cycles followed",
                       ack_seq_of(phy_tx_data), NAK_AGE));
      if (rr_check_on && monitor.new_frames != new_before && ctl_type_of(phy_tx_data) != 0) begin
        if (ctl_type_of(phy_tx_data) == rr_last[0] || ctl_type_of(phy_tx_data) == rr_last[1])
          fail($sformatf("control slot round robin: %s again within three frames",
                         net_name(ctl_type_of(phy_tx_data) - 1)));
        rr_last[1] = rr_last[0];
        rr_last[0] = ctl_type_of(phy_tx_data);
      end
    end
    tx_line.step(cycle, tx_in, phy_tx_data, line_valid, line_frame);
    partner.step(phy_link_up, line_valid, line_frame, partner_valid, partner_frame);

    // partner to bridge
    rx_line.step(cycle, partner_valid, partner_frame, rx_valid, rx_frame);
    if (rx_valid)
      note_rx_frame(rx_frame);
    phy_rx_valid = rx_valid;
    if (rx_valid) begin
      phy_rx_data = rx_frame;
    end else if (junk_rx_data) begin
      for (int w = 0; w < 16; w++)
        junk[32 * w +: 32] = rng.next();
      phy_rx_data = junk;
    end

    // mesh
    for (int n = 0; n < 4; n++) begin
      source_valid[n] = 0;
      source_flit[n] = '0;
      sink_credit[n] = 0;
    end
    if (checks_on && rst_n && since_release >= MESH_WAIT) begin
      mesh_in.step(cycle, lcrdv, source_valid, source_flit);
      mesh_out.step(cycle, sink_valid, sink_flit, sink_credit);
      if (spend_held_on) begin
        for (int n = 0; n < 4; n++) begin
          if (!source_valid[n]) begin
            void'(mesh_in.spend_held(n, source_valid[n], source_flit[n]));
            if (source_valid[n])
              spent_flits++;
          end
        end
      end
    end
    chi_rxreq_flitv = source_valid[REQ];
    chi_rxsnp_flitv = source_valid[SNP];
    chi_rxrsp_flitv = source_valid[RSP];
    chi_rxdat_flitv = source_valid[DAT];
    if (source_valid[REQ])
      chi_rxreq_flit = source_flit[REQ][127:0];
    if (source_valid[SNP])
      chi_rxsnp_flit = source_flit[SNP][95:0];
    if (source_valid[RSP])
      chi_rxrsp_flit = source_flit[RSP][63:0];
    if (source_valid[DAT])
      chi_rxdat_flit = source_flit[DAT];
    chi_txreq_lcrdv = sink_credit[REQ];
    chi_txsnp_lcrdv = sink_credit[SNP];
    chi_txrsp_lcrdv = sink_credit[RSP];
    chi_txdat_lcrdv = sink_credit[DAT];
  endfunction

  function automatic void note_rx_frame(frame_t f);
    rx_frames_total++;
    if (kind_of(f) == KIND_SEQ && dat_valid_of(f) && ctl_type_of(f) != 0)
      rx_full_total++;
    if (kind_of(f) == KIND_SEQ && dat_valid_of(f))
      rx_slot_cycle[DAT] = cycle;
    if (kind_of(f) == KIND_SEQ && ctl_type_of(f) != 0)
      rx_slot_cycle[ctl_type_of(f) - 1] = cycle;
    if (shadow_on)
      void'(shadow.judge(f));
    monitor.ack_delivered(f);
  endfunction

  // register port driver, a four-phase requester on reg_clk

  typedef struct {
    bit we;
    logic [7:0] addr;
    logic [31:0] data;
  } reg_request_t;

  reg_request_t reg_queue [$];
  int reg_phase = 0;
  int reg_tickets = 0;
  int reg_finished = 0;
  int reg_wait = 0;
  int reg_low = 0;
  bit reg_ack_prev = 0;
  bit reg_checks_on = 0;
  bit reg_current_we = 0;
  logic [31:0] reg_last_data = '0;
  bit reg_last_aborted = 0;
  bit reg_last_acked = 0;
  longint reg_raise_cycle = 0;
  longint reg_ack_cycle = 0;
  real reg_raise_time = 0.0;
  real reg_ack_time = 0.0;
  logic [7:0] poison_addr = A_CTRL;
  logic [31:0] poison_data = 32'h0;

  always @(negedge reg_clk) begin
    if (setup_done)
      step_register_port();
  end

  function automatic void step_register_port();
    reg_request_t r;
    if (trace_on && (reg_req || reg_ack || reg_ack_prev))
      $display("register port %0t: rst_n %b reg_rst_n %b reg_req %b reg_we %b reg_addr %h reg_ack %b reg_rdata %h",
               $realtime, rst_n, reg_rst_n, reg_req, reg_we, reg_addr, reg_ack, reg_rdata);
    if (reg_checks_on && !rst_n && reg_ack)
      fail("reg_ack high while rst_n is low");

    if (!reg_rst_n) begin
      if (reg_checks_on && reg_ack && reg_low > 0)
        fail("reg_ack high during reg_rst_n");
      reg_low++;
      if (reg_phase != 0) begin
        reg_last_aborted = reg_phase == 1;
        reg_phase = 0;
        reg_finished++;
      end
      // a reset must start no access, so the fields show a write that would be seen
      reg_req = 1'b0;
      reg_we = 1'b1;
      reg_addr = poison_addr;
      reg_wdata = poison_data;
    end else begin
      reg_low = 0;
      if (reg_checks_on && reg_ack && !reg_ack_prev && reg_phase != 1)
        fail("reg_ack rose with no request waiting");
      case (reg_phase)
        0: begin
          if (reg_queue.size() > 0 && !reg_ack) begin
            r = reg_queue.pop_front();
            reg_we = r.we;
            reg_addr = r.addr;
            reg_wdata = r.data;
            reg_req = 1'b1;
            reg_current_we = r.we;
            reg_phase = 1;
            reg_wait = 0;
            reg_last_aborted = 0;
            reg_last_acked = 0;
            reg_raise_cycle = cycle;
            reg_raise_time = $realtime;
          end
        end
        1: begin
          if (reg_ack) begin
            reg_last_data = reg_rdata;
            reg_last_acked = 1;
            reg_ack_cycle = cycle;
            reg_ack_time = $realtime;
            if (reg_current_we && reg_rdata != 32'h0)
              fail($sformatf("reg_rdata %h after a write, expected zero", reg_rdata));
            reg_req = 1'b0;
            reg_phase = 2;
          end else if (rst_n) begin
            reg_wait++;
            if (reg_wait > 60)
              fail($sformatf("no reg_ack for the access to address %h", reg_addr));
          end
        end
        default: begin
          if (!reg_ack) begin
            reg_phase = 0;
            reg_finished++;
          end
        end
      endcase
    end
    reg_ack_prev = reg_ack;
  endfunction

  function automatic int reg_issue(bit we, logic [7:0] addr, logic [31:0] data);
    reg_request_t r;
    r.we = we;
    r.addr = addr;
    r.data = data;
    reg_queue.push_back(r);
    reg_tickets++;
    return reg_tickets - 1;
  endfunction

  task automatic reg_write(logic [7:0] addr, logic [31:0] data);
    int ticket;
    ticket = reg_issue(1'b1, addr, data);
    wait (reg_finished > ticket);
  endtask

  task automatic reg_read(logic [7:0] addr, output logic [31:0] data);
    int ticket;
    ticket = reg_issue(1'b0, addr, 32'h0);
    wait (reg_finished > ticket);
    data = reg_last_data;
    if (reg_last_aborted)
      fail($sformatf("read of %h aborted without a register-port reset", addr));
  endtask

  task automatic expect_reg(logic [7:0] addr, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) != (value & mask))
      fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, addr, data & mask,
                     value & mask, mask));
  endtask

  task automatic expect_state(int state, string what);
    expect_reg(A_STATUS, 32'h3, 32'(state), what);
  endtask

  task automatic wait_state(int state, int max_cycles, string what);
    logic [31:0] data;
    longint start;
    start = cycle;
    forever begin
      reg_read(A_STATUS, data);
      if (int'(data[1:0]) == state)
        return;
      if (state != FAILED && data[1:0] == 2'd3) begin
        fail($sformatf("%s: link FAILED, waiting for state %0d", what, state));
        return;
      end
      if (cycle - start > max_cycles) begin
        fail($sformatf("%s: link state %0d after %0d cycles, expected %0d", what, data[1:0],
                       cycle - start, state));
        return;
      end
    end
  endtask

  task automatic clear_counters();
    for (int a = A_CRC_ERRORS; a <= A_LOST_FLITS; a++)
      reg_write(8'(a), 32'hFFFF_FFFF);
  endtask

  // expected counter values, or -1 to skip one
  task automatic expect_counters(longint crc, longint seqs, longint replays, longint timeouts,
                                 longint lost, string what);
    longint want [5];
    want = '{crc, seqs, replays, timeouts, lost};
    for (int i = 0; i < 5; i++)
      if (want[i] >= 0)
        expect_reg(8'(A_CRC_ERRORS + i), 32'hFFFF, 32'(want[i]), what);
  endtask

  // common steps

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic int clamp_limit(int value);
    if (value < 1)
      return 1;
    if (value > 128)
      return 128;
    return value;
  endfunction

  // The bridge loses everything it holds in a core reset, so the boards of
  // flits not yet on the wire, or not yet out of its queues, are cleared.
  function automatic void bridge_reset_bookkeeping();
    board_in.clear();
    board_far.clear();
    monitor.reset();
    monitor.expect_silent = 1;
    mesh_in.no_grants = 1;
    shadow.reset();
    shadow_on = 0;
    nak_base = 0;
    rx_known = 0;
    nak_check_on = 0;
    delivered_base = delivered_total();
    for (int n = 0; n < 4; n++) begin
      monitor.limit[n] = 128;
      partner.peer_limit[n] = 128;
    end
  endfunction

  function automatic longint delivered_total();
    return mesh_out.received[REQ] + mesh_out.received[SNP] + mesh_out.received[RSP] +
           mesh_out.received[DAT];
  endfunction

  // LOST_FLITS follows from the ports: the flits the mesh sent that never
  // left in a new frame, and the flits of frames the bridge accepted that
  // never reached the mesh. The counter starts at zero with rst_n, and the
  // caller stops the mesh first.
  task automatic expect_lost_flits(string what);
    longint unsent;
    longint undelivered;
    logic [31:0] data;
    if (!rx_known) begin
      fail($sformatf("%s: LOST_FLITS cannot be checked, the shadow missed received frames", what));
      return;
    end
    unsent = board_in.pending_total();
    undelivered = shadow.accepted_flits - (delivered_total() - delivered_base);
    reg_read(A_LOST_FLITS, data);
    $display("%s: LOST_FLITS %0d, %0d flits from the mesh never sent, %0d received never delivered",
             what, data[15:0], unsent, undelivered);
    if (longint'(data[15:0]) != unsent + undelivered)
      fail($sformatf("%s: LOST_FLITS %0d, expected %0d (%0d from the mesh never sent, %0d received never delivered)",
                     what, data[15:0], unsent + undelivered, unsent, undelivered));
  endtask

  task automatic core_reset(int length);
    #((0.05 + rng.range(0, 900) / 1000.0) * period_ns);
    rst_n = 1'b0;
    bridge_reset_bookkeeping();
    #(real'(length) * period_ns);
    rst_n = 1'b1;
    cycles(2);
  endtask

  // rst_n rising a fifth of a cycle after a rising edge of clk
  task automatic core_reset_early_release(int length);
    @(posedge clk);
    #(0.2 * period_ns);
    rst_n = 1'b0;
    bridge_reset_bookkeeping();
    #(real'(length) * period_ns);
    rst_n = 1'b1;
    cycles(2);
  endtask

  task automatic register_reset();
    #((0.05 + rng.range(0, 900) / 1000.0) * period_ns);
    reg_rst_n = 1'b0;
    #(REG_RESET_NS);
    reg_rst_n = 1'b1;
  endtask

  // The mesh's credit state resets with rst_n, so this is the only way to
  // take back the egress credits it has granted.
  task automatic restart_without_mesh_credits();
    for (int n = 0; n < 4; n++)
      mesh_out.max_credits[n] = 0;
    core_reset(CORE_RESET_CYCLES);
    partner_reset();
  endtask

  task automatic partner_reset();
    partner.reset();
    partner.enable = 0;
    partner.fatal_is_error = 1;
    partner.fail_limit = 4;
    partner.send_permille = 1000;
    for (int n = 0; n < 4; n++)
      partner.limit[n] = 128;
    board_wire.clear();
    board_far.clear();
    tx_line.flush();
    rx_line.flush();
  endtask

  task automatic set_limits(logic [31:0] bridge_limits, int partner_limits [4]);
    reg_write(A_CREDIT_LIMIT, bridge_limits);
    for (int n = 0; n < 4; n++) begin
      monitor.limit[n] = clamp_limit(int'(bridge_limits[8 * n +: 8]));
      partner.peer_limit[n] = monitor.limit[n];
      partner.limit[n] = partner_limits[n];
    end
  endtask

  task automatic bring_up(int order, int max_cycles);
    phy_link_up = 1'b1;
    if (order == PARTNER_FIRST) begin
      partner.enable = 1;
      cycles(rng.range(200, 400));
    end
    // The partner listens before the bridge starts, and sends only once the
    // bridge is in INIT, so that the shadow judges exactly what the bridge judges.
    if (order == BRIDGE_FIRST) begin
      partner.silent = 1;
      partner.enable = 1;
    end
    monitor.expect_silent = 0;
    mesh_in.no_grants = 0;
    reg_write(A_CTRL, 32'h1);
    if (order == BRIDGE_FIRST) begin
      shadow.reset();
      shadow_on = 1;
      rx_known = 1;
      partner.silent = 0;
    end
    wait_state(RUN, max_cycles, "link-up");
    while (partner.state != RUN) begin
      if (partner.state == FAILED) begin
        fail("link-up: partner failed");
        return;
      end
      cycles(1);
    end

    // Frames that reach the bridge in its window after DOWN are ignored, which
    // the shadow does not model. Link-up can then cost INIT replays, and a
    // gap when the window ends in the middle of the partner's INIT replay, so
    // runs count from here.
    for (int a = A_CRC_ERRORS; a <= A_TIMEOUTS; a++)
      reg_write(8'(a), 32'h0);
    shadow.crc_errors = 0;
    shadow.seq_errors = 0;
    shadow.nak_episodes = 0;
    nak_base = monitor.nak_frames;
    nak_check_on = shadow_on;
  endtask

  task automatic traffic(bit from_mesh, bit from_partner);
    for (int n = 0; n < 4; n++) begin
      mesh_in.to_send[n] = from_mesh ? -1 : 0;
      partner.to_send[n] = from_partner ? -1 : 0;
    end
  endtask

  task automatic open_sinks();
    for (int n = 0; n < 4; n++) begin
      mesh_in.pause[n] = 0;
      mesh_in.offer_permille[n] = 1000;
      mesh_out.hold[n] = 0;
      mesh_out.max_credits[n] = 15;
      mesh_out.grant_permille[n] = 1000;
      partner.hold_drain[n] = 0;
      partner.drain_permille[n] = 1000;
    end
  endtask

  // stop the sources and wait until every flit has arrived
  task automatic drain_all(int max_cycles, string what);
    longint start;
    traffic(0, 0);
    open_sinks();
    start = cycle;
    while (board_in.pending_total() + board_wire.pending_total() + board_far.pending_total() > 0) begin
      cycles(1);
      if (cycle - start > max_cycles) begin
        fail($sformatf("%s: flits not delivered after %0d cycles: mesh to bridge %0d, on the wire %0d, partner to mesh %0d",
                       what, max_cycles, board_in.pending_total(), board_wire.pending_total(),
                       board_far.pending_total()));
        return;
      end
    end
  endtask

  task automatic wait_quiet(int quiet, int max_cycles, string what);
    int count;
    longint start;
    count = 0;
    start = cycle;
    while (count < quiet) begin
      @(posedge clk);
      if (phy_tx_valid || phy_rx_valid)
        count = 0;
      else
        count++;
      if (cycle - start > max_cycles) begin
        fail($sformatf("%s: link not quiet after %0d cycles", what, max_cycles));
        return;
      end
    end
  endtask

  task automatic wait_rules(Channel line, int max_cycles, string what);
    longint start;
    start = cycle;
    while (line.rules_left() > 0) begin
      cycles(1);
      if (cycle - start > max_cycles) begin
        fail($sformatf("%s: injection did not happen within %0d cycles", what, max_cycles));
        return;
      end
    end
  endtask

  // no frame and no credit grant for a while once FAILED has been read
  task automatic quiet_in_failed();
    cycles(10);
    monitor.expect_silent = 1;
    mesh_in.no_grants = 1;
    cycles(60);
  endtask

  // After leaving DOWN the bridge ignores every received frame for
  // REPLAY_TIMEOUT cycles. Until then, counted from its first INIT frame on
  // phy_tx_data less a pipeline margin, nothing it sends may ack a frame,
  // nothing is counted, and it must still be in INIT.
  task automatic expect_receive_window(int timeout, string what);
    longint start;
    longint window_end;
    longint rx_start;
    logic [31:0] data;
    start = cycle;
    while (monitor.first_frame < 0 && cycle - start < 300)
      cycles(1);
    if (monitor.first_frame < 0) begin
      fail($sformatf("%s: no INIT frame after leaving DOWN", what));
      return;
    end
    window_end = monitor.first_frame + timeout - 16;
    rx_start = rx_frames_total;
    while (cycle < window_end - 300)
      cycles(1);
    expect_counters(0, 0, -1, -1, -1, $sformatf("%s, in the window after DOWN", what));
    reg_read(A_STATUS, data);
    if (cycle >= window_end)
      fail($sformatf("%s: register reads too late for the window", what));
    else if (data[1:0] != 2'(INIT))
      fail($sformatf("%s: link state %0d within REPLAY_TIMEOUT of leaving DOWN, expected INIT",
                     what, data[1:0]));
    while (cycle < window_end)
      cycles(1);
    if (rx_frames_total - rx_start < 5)
      fail($sformatf("%s: only %0d frames from the partner in the window", what,
                     rx_frames_total - rx_start));
    if (monitor.first_ack >= 0 && monitor.first_ack < window_end)
      fail($sformatf("%s: frame acking %0d sent %0d cycles after leaving DOWN, frames are ignored for %0d",
                     what, monitor.last_ack, monitor.first_ack - monitor.first_frame, timeout));
    if (monitor.nak_frames != 0)
      fail($sformatf("%s: nak sent for a frame in the window", what));
  endtask

  // one nak at most per error episode, and none once the expected frame is in
  task automatic expect_shadow_counts(string what);
    expect_counters(shadow.crc_errors, shadow.seq_errors, -1, -1, -1, what);
    if (monitor.nak_frames - nak_base > shadow.nak_episodes)
      fail($sformatf("%s: %0d naks sent for %0d error episodes", what, monitor.nak_frames - nak_base,
                     shadow.nak_episodes));
  endtask

  // setup, the reset at time zero and the end of a run

  task automatic setup();
    int file;
    frame_t frames [64];

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    if ($test$plusargs("keep_going"))
      keep_going = 1;
    trace_on = $test$plusargs("trace");
    case (seed % 4)
      0: reg_offset_ns = 3.2;
      1: reg_offset_ns = 3.3;
      2: reg_offset_ns = 3.4;
      default: reg_offset_ns = 3.7;
    endcase

    rng = new(seed);
    board_in = new("mesh to bridge");
    board_wire = new("bridge to partner");
    board_far = new("partner to mesh");
    mesh_in = new(seed * 7 + 1, board_in);
    mesh_out = new(seed * 7 + 2, board_far);
    partner = new(seed * 7 + 3, board_wire, board_far);
    partner.trace = trace_on;
    monitor = new(board_in, board_wire);
    shadow = new();
    tx_line = new("bridge to partner", seed * 7 + 4, 2 + seed % 4);
    rx_line = new("partner to bridge", seed * 7 + 5, 2 + seed % 4);
    for (int n = 0; n < 4; n++)
      rx_slot_cycle[n] = -1;
    rr_last[0] = 0;
    rr_last[1] = 0;

    // our own CRC against the check value and the project's frame file
    crc_setup();
    if (text_crc("123456789") != 16'h29B1)
      fail($sformatf("bench CRC-16 of \"123456789\" is %h, expected 29b1", text_crc("123456789")));
    file = $fopen("tests/cases/frames.hex", "r");
    if (file != 0) begin
      $fclose(file);
      for (int i = 0; i < 64; i++)
        frames[i] = '0;
      $readmemh("tests/cases/frames.hex", frames);
      for (int i = 0; i < 64; i++)
        if (!crc_good(frames[i]))
          fail($sformatf("tests/cases/frames.hex line %0d: CRC %h, bench computes %h", i + 1,
                         frames[i][511:496], frame_crc(frames[i])));
    end else begin
      $display("note: tests/cases/frames.hex not found, CRC checked against the check value only");
    end

    $display("run %s seed %0d period %0.3f ns PHY latency %0d", test_name, seed, period_ns,
             tx_line.latency);
    setup_done = 1;
  endtask

  // Both resets at their minimum lengths from whatever state the flops
  // start in, with a register read queued so that it starts in the first
  // reg_clk cycle after the register-port reset.
  task automatic initial_reset();
    int ticket;
    #((0.1 + rng.range(0, 800) / 1000.0) * period_ns);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    bridge_reset_bookkeeping();
    fork
      begin
        #(real'(CORE_RESET_CYCLES) * period_ns);
        rst_n = 1'b1;
      end
      begin
        #12.0;
        reg_checks_on = 1;
      end
    join_none
    #(REG_RESET_NS);
    ticket = reg_issue(1'b0, A_CREDIT_LIMIT, 32'h0);
    reg_rst_n = 1'b1;
    wait (reg_finished > ticket);
    if (reg_last_data != LIMIT_DEFAULT)
      fail($sformatf("first access after reset: CREDIT_LIMIT %h, expected %h", reg_last_data,
                     LIMIT_DEFAULT));
  endtask

  task automatic finish_run();
    if (board_in.pending_total() + board_wire.pending_total() + board_far.pending_total() > 0 && shadow_on)
      $display("note: %0d flits still in flight at the end", board_in.pending_total() +
               board_wire.pending_total() + board_far.pending_total());
    $display("FIGURE cycles %0d", cycle);
    if (failures != 0) begin
      $display("BENCH FAIL %0d failures", failures);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  initial begin : main
    setup();
    initial_reset();
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "errors": begin
        test_errors();
        test_episodes();
      end
      "episodes": test_episodes();
      "replay": test_replay();
      "credits": test_credits();
      "registers": test_registers();
      "idle": test_idle();
      "linkloss": test_linkloss();
      "resets": test_resets();
      "review": test_review();
      "linkup": test_linkup();
      "oneway": test_oneway();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // rate windows

  longint window_start;
  longint window_tx_full;
  longint window_rx_full;
  longint window_out [4];
  real window_start_ns;

  task automatic window_open();
    window_start = cycle;
    window_tx_full = monitor.full_frames;
    window_rx_full = rx_full_total;
    for (int n = 0; n < 4; n++)
      window_out[n] = mesh_out.received[n];
    window_start_ns = $realtime;
  endtask

  // frames with both slots filled, per cycle, in each direction
  task automatic window_close(output real tx_rate, output real rx_rate, output longint length);
    length = cycle - window_start;
    tx_rate = real'(monitor.full_frames - window_tx_full) / real'(length);
    rx_rate = real'(rx_full_total - window_rx_full) / real'(length);
  endtask

  function automatic longint window_delivered(int net);
    return mesh_out.received[net] - window_out[net];
  endfunction

  // runs

  task automatic test_workload();
    real tx_rate;
    real rx_rate;
    longint length;
    longint control_out;

    bring_up(BRIDGE_FIRST, 3000);
    clear_counters();
    traffic(1, 1);
    cycles(300);

    window_open();
    rr_check_on = 1;
    cycles(2000);
    rr_check_on = 0;
    window_close(tx_rate, rx_rate, length);
    $display("FIGURE workload_start_ns %0.1f", window_start_ns);
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    $display("FIGURE tx_frames_per_cycle %0.3f", tx_rate);
    $display("FIGURE rx_frames_per_cycle %0.3f", rx_rate);
    if (monitor.full_frames - window_tx_full != length)
      fail($sformatf("workload: %0d transmit frames with both slots in %0d cycles",
                     monitor.full_frames - window_tx_full, length));
    if (rx_full_total - window_rx_full != length)
      fail($sformatf("workload: %0d receive frames with both slots in %0d cycles",
                     rx_full_total - window_rx_full, length));
    control_out = window_delivered(REQ) + window_delivered(SNP) + window_delivered(RSP);
    if (window_delivered(DAT) < length - 2 || control_out < length - 2)
      fail($sformatf("workload: CHI outputs gave %0d DAT and %0d control flits in %0d cycles",
                     window_delivered(DAT), control_out, length));

    // uneven mesh and partner behaviour
    for (int n = 0; n < 4; n++) begin
      mesh_in.offer_permille[n] = rng.range(300, 1000);
      mesh_out.grant_permille[n] = rng.range(300, 1000);
      mesh_out.max_credits[n] = rng.range(1, 15);
      partner.drain_permille[n] = rng.range(300, 1000);
    end
    mesh_in.router_delay = 1;
    cycles(800);

    drain_all(3000, "workload");
    if (monitor.new_frames < 1000)
      fail($sformatf("workload: only %0d frames sent", monitor.new_frames));
    expect_state(RUN, "workload end");
    expect_counters(0, 0, 0, 0, 0, "workload counters");
  endtask

  task automatic test_latency();
    longint tx_worst;
    longint rx_worst;
    longint sent;
    longint latency;
    longint start;

    bring_up(BRIDGE_FIRST, 3000);
    tx_worst = 0;
    rx_worst = 0;

    // transmit: CHI input register to phy_tx_data, one flit at a time
    for (int i = 0; i < 8; i++) begin
      int net;
      net = i % 4;
      wait_quiet(40, 2000, "latency");
      start = monitor.slot_cycle[net];
      sent = cycle;
      mesh_in.to_send[net] = 1;
      while (monitor.slot_cycle[net] == start) begin
        cycles(1);
        if (cycle - sent > 200) begin
          fail($sformatf("latency: %s flit never left on phy_tx_data", net_name(net)));
          return;
        end
      end
      latency = monitor.slot_cycle[net] - (mesh_in.last_drive[net] + 1);
      if (latency > tx_worst)
        tx_worst = latency;
    end

    // receive: phy_rx_data to the CHI output, the mesh already holding credits
    for (int i = 0; i < 8; i++) begin
      int net;
      net = (i + 1) % 4;
      wait_quiet(40, 2000, "latency");
      start = mesh_out.last_flit[net];
      sent = cycle;
      partner.to_send[net] = 1;
      while (mesh_out.last_flit[net] == start) begin
        cycles(1);
        if (cycle - sent > 200) begin
          fail($sformatf("latency: %s flit never reached chi_tx", net_name(net)));
          return;
        end
      end
      latency = mesh_out.last_flit[net] - rx_slot_cycle[net];
      if (latency > rx_worst)
        rx_worst = latency;
    end

    $display("FIGURE tx_latency_cycles %0d", tx_worst);
    $display("FIGURE rx_latency_cycles %0d", rx_worst);
    if (tx_worst > 6)
      fail($sformatf("transmit latency %0d cycles, the limit is 6", tx_worst));
    if (rx_worst > 7)
      fail($sformatf("receive latency %0d cycles, the limit is 7", rx_worst));
    if (tx_worst != 5)
      fail($sformatf("transmit latency %0d cycles, the pipeline gives 5", tx_worst));
    if (rx_worst != 6)
      fail($sformatf("receive latency %0d cycles, the pipeline gives 6", rx_worst));
    drain_all(1000, "latency");
    expect_counters(0, 0, 0, 0, 0, "latency counters");
  endtask

  task automatic test_errors();
    int first;
    longint replays;
    longint timeouts;

    junk_rx_data = 1;
    partner.replay_timeout = 300;
    reg_write(A_REPLAY_CTRL, 32'h0004_012C);
    bring_up(BRIDGE_FIRST, 3000);
    clear_counters();
    traffic(1, 1);
    cycles(200);
    replays = 0;
    timeouts = 0;

    // bad CRC towards the bridge
    rx_line.add_rule(ACT_CORRUPT, MATCH_FLITS, 0, 0, 1, -1);
    wait_rules(rx_line, 200, "bad CRC to bridge");
    cycles(300);
    expect_shadow_counts("bad CRC to bridge");

    // bad CRC towards the partner, answered by a nak and one replay
    tx_line.add_rule(ACT_CORRUPT, MATCH_FLITS, 0, 0, 1, 300);
    wait_rules(tx_line, 200, "bad CRC to partner");
    cycles(300);
    replays++;
    expect_counters(-1, -1, replays, timeouts, -1, "bad CRC to partner");

    // sequence gap towards the bridge
    rx_line.add_rule(ACT_DROP, MATCH_FLITS, 0, 0, 1, 0);
    wait_rules(rx_line, 200, "sequence gap");
    cycles(300);
    expect_shadow_counts("sequence gap");

    // the bridge's nak is lost, so the partner's timer ends the episode
    rx_line.add_rule(ACT_DROP, MATCH_FLITS, 0, 0, 1, 0);
    tx_line.add_rule(ACT_DROP, MATCH_NAK, 0, 0, 1, 0);
    wait_rules(tx_line, 300, "lost nak from bridge");
    cycles(700);
    // a nak that rode on a sequenced frame leaves a gap, which the partner naks
    if (kind_of(tx_line.last_hit) == KIND_SEQ)
      replays++;
    if (partner.timeouts == 0)
      fail("lost nak from bridge: partner did not time out");
    expect_shadow_counts("lost nak from bridge");
    expect_counters(-1, -1, replays, timeouts, -1, "lost nak from bridge");

    // the partner's nak is lost, so the bridge's timer ends the episode
    tx_line.add_rule(ACT_CORRUPT, MATCH_FLITS, 0, 0, 1, 10);
    rx_line.add_rule(ACT_DROP, MATCH_NAK, 0, 0, 1, 0);
    wait_rules(rx_line, 300, "lost nak from partner");
    cycles(900);
    replays++;
    timeouts++;
    expect_counters(-1, -1, replays, timeouts, -1, "lost nak from partner");

    // a nak during a replay: the first nak is held back so that the replay
    // is still running when the second one arrives
    first = mod512(monitor.next_seq + 30);
    tx_line.add_rule(ACT_CORRUPT, MATCH_SEQ_NUM, first, 0, 1, 100);
    tx_line.add_rule(ACT_CORRUPT, MATCH_SEQ_NUM, mod512(first + 3), 1, 1, 101);
    rx_line.add_delay(MATCH_NAK, 0, 0, 80);
    wait_rules(tx_line, 800, "nak during replay");
    wait_rules(rx_line, 300, "nak during replay");
    cycles(600);
    replays += 2;
    expect_counters(-1, -1, replays, timeouts, -1, "nak during replay");

    drain_all(3000, "errors");
    expect_shadow_counts("errors end");
    expect_counters(-1, -1, replays, timeouts, 0, "errors end");
    if (monitor.new_frames < 600)
      fail($sformatf("errors: only %0d frames, the sequence number did not wrap", monitor.new_frames));
    expect_state(RUN, "errors end");
  endtask

  // SEQ_ERRORS episodes

  longint want_crc = 0;
  longint want_seq = 0;

  // both error counters cleared with no episode open
  task automatic clear_link_errors();
    reg_write(A_CRC_ERRORS, 32'h0);
    reg_write(A_SEQ_ERRORS, 32'h0);
    shadow.crc_errors = 0;
    shadow.seq_errors = 0;
    want_crc = 0;
    want_seq = 0;
  endtask

  // The expected counts come from the case itself, and the shadow must agree with them
  task automatic expect_link_errors(string what);
    if (shadow.crc_errors != want_crc || shadow.seq_errors != want_seq)
      fail($sformatf("%s: the shadow counted %0d CRC and %0d sequence errors, the case gives %0d and %0d",
                     what, shadow.crc_errors, shadow.seq_errors, want_crc, want_seq));
    expect_counters(want_crc, want_seq, -1, -1, -1, what);
  endtask

  task automatic wait_episode_open(longint episodes, int max_cycles, string what);
    longint start;
    start = cycle;
    while (shadow.nak_episodes == episodes && cycle - start < max_cycles)
      cycles(1);
    if (shadow.nak_episodes == episodes)
      fail($sformatf("%s: no error episode began", what));
  endtask

  task automatic wait_episode_end(int max_cycles, string what);
    longint start;
    start = cycle;
    while (shadow.nak_outstanding && cycle - start < max_cycles)
      cycles(1);
    if (shadow.nak_outstanding)
      fail($sformatf("%s: the error episode did not end within %0d cycles", what, max_cycles));
    cycles(10);
  endtask

  // One error towards the bridge in traffic: it opens exactly one episode,
  // gap frames follow it, and the bridge answers it with exactly one nak.
  task automatic one_episode(int action, int frames, string what);
    longint episodes;
    longint gaps;
    longint naks;
    episodes = shadow.nak_episodes;
    gaps = shadow.gap_frames;
    naks = monitor.nak_frames;
    rx_line.add_rule(action, MATCH_SEQUENCED, 0, 0, frames, -1);
    wait_rules(rx_line, 200, what);
    wait_episode_open(episodes, 100, what);
    wait_episode_end(1000, what);
    if (shadow.nak_episodes != episodes + 1)
      fail($sformatf("%s: %0d error episodes, expected one", what, shadow.nak_episodes - episodes));
    if (shadow.gap_frames - gaps < 2)
      fail($sformatf("%s: only %0d gap frames followed the error", what, shadow.gap_frames - gaps));
    if (monitor.nak_frames - naks != 1)
      fail($sformatf("%s: %0d naks sent for one error episode", what, monitor.nak_frames - naks));
  endtask

  // A lost frame whose nak is lost too, so that gap frames keep arriving
  // until the partner's replay timer ends the episode. Returns once the gap
  // that opened it has been counted.
  task automatic open_long_episode(string what);
    longint episodes;
    episodes = shadow.nak_episodes;
    tx_line.add_rule(ACT_DROP, MATCH_NAK, 0, 0, 1, 0);
    rx_line.add_rule(ACT_DROP, MATCH_SEQUENCED, 0, 0, 1, 0);
    wait_episode_open(episodes, 300, what);
    if (shadow.seq_errors != want_seq + 1)
      fail($sformatf("%s: the episode did not begin with a gap", what));
    want_seq++;
    cycles(12);
  endtask

  task automatic expect_long_episode_end(longint timeouts, string what);
    wait_episode_end(3000, what);
    if (tx_line.rules_left() != 0)
      fail($sformatf("%s: the bridge sent no nak to lose", what));
    if (partner.timeouts != timeouts + 1)
      fail($sformatf("%s: %0d partner timeouts, the episode must end on one", what,
                     partner.timeouts - timeouts));
  endtask

  task automatic test_episodes();
    longint gaps;
    longint naks;
    longint timeouts;
    longint episodes;
    longint raised;
    longint acked;
    int ticket;
    int frame;
    int latency;
    int early;
    int between;
    int late;
    longint offset;
    longint last_cleared;
    longint first_counted;
    logic [31:0] data;

    partner.replay_timeout = 300;
    reg_write(A_REPLAY_CTRL, 32'h0004_012C);
    if (partner.state != RUN)
      bring_up(BRIDGE_FIRST, 3000);
    open_sinks();
    traffic(1, 1);
    cycles(100);
    clear_link_errors();

    // At every PHY latency: a lost frame, a bad CRC, and three frames lost in a row
    gaps = shadow.gap_frames;
    latency = tx_line.latency;
    for (int lat = 2; lat <= 5; lat++) begin
      tx_line.latency = lat;
      rx_line.latency = lat;
      cycles(20);
      one_episode(ACT_DROP, 1, $sformatf("lost frame, latency %0d", lat));
      want_seq++;
      expect_link_errors($sformatf("lost frame, latency %0d", lat));
      one_episode(ACT_CORRUPT, 1, $sformatf("bad CRC, latency %0d", lat));
      want_crc++;
      expect_link_errors($sformatf("bad CRC then gap frames, latency %0d", lat));
      one_episode(ACT_DROP, 3, $sformatf("three frames lost, latency %0d", lat));
      want_seq++;
      expect_link_errors($sformatf("three frames lost, latency %0d", lat));
    end
    tx_line.latency = latency;
    rx_line.latency = latency;
    $display("episodes at PHY latencies 2 to 5: %0d gap frames behind 12 errors",
             shadow.gap_frames - gaps);

    // traffic from the partner only, so that the nak leaves in a frame of its own
    traffic(0, 1);
    cycles(50);
    one_episode(ACT_DROP, 1, "lost frame, one-way traffic");
    want_seq++;
    expect_link_errors("lost frame, one-way traffic");
    traffic(1, 1);

    // two episodes, the second opened by a loss right after the first ends
    clear_link_errors();
    one_episode(ACT_DROP, 1, "first of two episodes");
    one_episode(ACT_DROP, 1, "second of two episodes");
    want_seq = 2;
    expect_link_errors("two episodes");

    // Frame M is lost and so is its replay, so the gap frames behind the
    // replay meet the nak of the first gap still outstanding. No second nak
    // is sent, and the partner's timer ends the episode.
    clear_link_errors();
    while (partner.replaying)
      cycles(1);
    frame = partner.next_seq;
    episodes = shadow.nak_episodes;
    naks = monitor.nak_frames;
    timeouts = partner.timeouts;
    rx_line.add_rule(ACT_DROP, MATCH_SEQ_NUM, frame, 0, 2, 0);
    wait_rules(rx_line, 600, "replay lost");
    gaps = shadow.gap_frames;
    expect_long_episode_end(timeouts, "replay lost");
    if (shadow.gap_frames == gaps)
      fail("replay lost: no gap frame after the lost replay");
    if (shadow.nak_episodes != episodes + 1 || monitor.nak_frames - naks != 1)
      fail($sformatf("replay lost: %0d episodes and %0d naks, expected one each",
                     shadow.nak_episodes - episodes, monitor.nak_frames - naks));
    want_seq = 1;
    expect_link_errors("gap while a nak is outstanding");
    $display("replay lost: %0d gap frames behind the lost replay, episode ended by a partner timeout",
             shadow.gap_frames - gaps);

    // The remaining cases need an episode of some hundred cycles, so the
    // partner sends at a quarter of the rate and its timer runs longer.
    partner.send_permille = 250;
    partner.replay_timeout = 800;

    // nak lost, counter cleared in the middle of the episode
    clear_link_errors();
    timeouts = partner.timeouts;
    open_long_episode("clear in an episode");
    expect_link_errors("episode opened by a gap");
    reg_write(A_SEQ_ERRORS, 32'h0);
    want_seq = 0;
    shadow.seq_errors = 0;
    gaps = shadow.gap_frames;
    if (!shadow.nak_outstanding)
      fail("clear in an episode: the episode ended before the clear");
    cycles(100);
    expect_link_errors("cleared in an episode");
    if (shadow.gap_frames == gaps || !shadow.nak_outstanding)
      fail($sformatf("clear in an episode: %0d gap frames after the clear, episode open %0d",
                     shadow.gap_frames - gaps, shadow.nak_outstanding));
    expect_long_episode_end(timeouts, "clear in an episode");
    expect_link_errors("episode ended after the clear");

    // register-port reset in the middle of an episode, and a read of
    // SEQ_ERRORS in the first reg_clk cycle after it; a write started by
    // the reset would clear the counter
    clear_link_errors();
    timeouts = partner.timeouts;
    open_long_episode("reg_rst_n in an episode");
    poison_addr = A_SEQ_ERRORS;
    poison_data = 32'h0;
    fork
      register_reset();
      begin
        #1.0;
        ticket = reg_issue(1'b0, A_SEQ_ERRORS, 32'h0);
      end
    join
    wait (reg_finished > ticket);
    if (reg_last_data[15:0] != 16'(want_seq))
      fail($sformatf("first access after reg_rst_n in an episode: SEQ_ERRORS %0d, expected %0d",
                     reg_last_data[15:0], want_seq));
    gaps = shadow.gap_frames;
    if (!shadow.nak_outstanding)
      fail("reg_rst_n in an episode: the episode ended before the read");
    expect_long_episode_end(timeouts, "reg_rst_n in an episode");
    if (shadow.gap_frames == gaps)
      fail("reg_rst_n in an episode: no gap frame after the reset");
    expect_link_errors("episode ended after reg_rst_n");
    expect_state(RUN, "episode ended after reg_rst_n");

    // A clear against the gap that opens an episode, with the loss swept
    // cycle by cycle from 20 cycles before the request rises to 19 after.
    // The cycle in which the write lands is not seen at the ports. A gap
    // driven 8 cycles or more before the request must end at 0 and one
    // driven after the acknowledge at 1. In between either is allowed, but
    // reg_clk keeps its phase to clk, so the gaps that are counted must all
    // come later than those that are not, with no cycle between them.
    partner.send_permille = 1000;
    partner.replay_timeout = 300;
    early = 0;
    between = 0;
    late = 0;
    last_cleared = -1000;
    first_counted = 1000;
    for (int loss = -20; loss < 20; loss++) begin
      while (partner.replaying || shadow.nak_outstanding)
        cycles(1);
      episodes = shadow.nak_episodes;

      // the request rises on the third falling edge of reg_clk from here
      @(negedge reg_clk);
      #1.0;
      fork
        begin
          #24.0;
          ticket = reg_issue(1'b1, A_SEQ_ERRORS, 32'h0);
        end
        begin
          #(29.0 + real'(loss) * period_ns - period_ns / 2.0);
          @(posedge clk);
          rx_line.add_rule(ACT_DROP, MATCH_SEQUENCED, 0, 0, 1, 0);
        end
      join
      wait (reg_finished > ticket);
      raised = reg_raise_cycle;
      acked = reg_ack_cycle;
      wait_episode_open(episodes, 100, "clear against a gap");
      wait_episode_end(1000, "clear against a gap");
      offset = shadow.episode_start - raised;
      reg_read(A_SEQ_ERRORS, data);
      if (data[15:0] > 1)
        fail($sformatf("gap at %0d cycles from the clear's request: SEQ_ERRORS %0d, expected 0 or 1",
                       offset, data[15:0]));
      else if (offset <= -8 && data[15:0] != 0)
        fail($sformatf("gap %0d cycles before the clear's request: SEQ_ERRORS %0d, expected 0",
                       -offset, data[15:0]));
      else if (shadow.episode_start >= acked && data[15:0] != 1)
        fail($sformatf("gap %0d cycles after the clear's acknowledge: SEQ_ERRORS %0d, expected 1",
                       shadow.episode_start - acked, data[15:0]));
      if (offset <= -8)
        early++;
      else if (shadow.episode_start >= acked)
        late++;
      else
        between++;
      if (data[15:0] == 0 && offset > last_cleared)
        last_cleared = offset;
      if (data[15:0] == 1 && offset < first_counted)
        first_counted = offset;
    end
    $display("clear against a gap: %0d gaps before the request, %0d between, %0d after the acknowledge; last cleared at %0d, first counted at %0d cycles from the request",
             early, between, late, last_cleared, first_counted);
    if (early == 0 || first_counted == 1000 || last_cleared == -1000)
      fail("clear against a gap: the sweep did not reach both sides of the clear");
    else if (first_counted != last_cleared + 1)
      fail($sformatf("clear against a gap: the last gap cleared came %0d cycles after the request and the first counted %0d",
                     last_cleared, first_counted));

    // Core reset in the middle of an episode, with a read of SEQ_ERRORS
    // raised in the first cycle after it. After link-up a loss counts once.
    partner.send_permille = 250;
    partner.replay_timeout = 800;
    clear_link_errors();
    open_long_episode("rst_n in an episode");
    partner.fatal_is_error = 0;
    fork
      core_reset(CORE_RESET_CYCLES);
      begin
        wait (!rst_n);
        wait (rst_n);
        ticket = reg_issue(1'b0, A_SEQ_ERRORS, 32'h0);
      end
    join
    wait (reg_finished > ticket);
    if (reg_last_data[15:0] != 16'h0)
      fail($sformatf("first access after rst_n in an episode: SEQ_ERRORS %0d, expected 0",
                     reg_last_data[15:0]));
    partner_reset();
    partner.replay_timeout = 300;
    reg_write(A_REPLAY_CTRL, 32'h0004_012C);
    bring_up(BRIDGE_FIRST, 3000);
    traffic(1, 1);
    cycles(100);
    want_crc = 0;
    want_seq = 0;
    one_episode(ACT_DROP, 1, "lost frame after rst_n");
    want_seq = 1;
    expect_link_errors("lost frame after rst_n");

    drain_all(3000, "episodes");
    expect_shadow_counts("episodes end");
    expect_state(RUN, "episodes end");
  endtask

  task automatic test_replay();
    longint timeouts_before;
    logic [31:0] data;
    longint start;
    longint replayed;
    longint starts;
    int first;
    int oldest;
    int frame_m;
    int newest;

    partner.replay_timeout = 300;
    partner.fail_limit = 15;
    reg_write(A_REPLAY_CTRL, 32'h0004_012C);
    bring_up(BRIDGE_FIRST, 3000);
    clear_counters();
    traffic(1, 1);
    cycles(200);

    // the partner stops acking: 256 frames outstanding, a stall, one timeout
    partner.frozen_ack = partner.rx.ack_seq();
    partner.ack_freeze = 1;
    cycles(650);
    partner.ack_freeze = 0;
    if (monitor.max_outstanding != 256)
      fail($sformatf("full replay buffer: at most %0d frames outstanding, expected 256",
                     monitor.max_outstanding));
    cycles(400);
    expect_counters(0, 0, 1, 1, 0, "full replay buffer");
    expect_state(RUN, "full replay buffer");

    // Ack in the middle of a replay. The partner's ack stays frozen while it
    // takes frames up to M and loses the rest, so our timeout replays from the
    // oldest frame and the fresh ack of M arrives during that replay. The
    // replay must skip to M + 1 and still resend everything after M.
    clear_counters();
    partner.frozen_ack = partner.rx.ack_seq();
    partner.ack_freeze = 1;
    oldest = mod512(partner.frozen_ack + 1);
    first = monitor.next_seq;
    start = cycle;
    while (mod512(monitor.next_seq - first) < 120 && cycle - start < 400)
      cycles(1);
    tx_line.block = 1;
    cycles(tx_line.latency + 2);
    frame_m = partner.rx.ack_seq();
    replayed = monitor.replayed;
    start = cycle;
    while (monitor.replayed == replayed && cycle - start < 800)
      cycles(1);
    tx_line.block = 0;
    newest = mod512(monitor.next_seq - 1);
    if (monitor.replayed == replayed) begin
      fail("ack during replay: no timeout replay");
      return;
    end
    while (monitor.replayed < replayed + 20)
      cycles(1);
    partner.ack_freeze = 0;
    cycles(400);
    $display("ack during replay: frames %0d to %0d outstanding, M = %0d, %0d frames resent",
             oldest, newest, frame_m, monitor.replayed - replayed);
    if (mod512(frame_m - oldest) < 80)
      fail($sformatf("ack during replay: the partner took only %0d frames before the loss",
                     mod512(frame_m - oldest)));
    if (monitor.replayed - replayed > mod512(newest - frame_m) + 60)
      fail($sformatf("ack during replay: %0d frames resent, the ack of %0d left %0d to resend",
                     monitor.replayed - replayed, frame_m, mod512(newest - frame_m)));
    if (partner.rx.ack_seq() != newest && mod512(partner.rx.ack_seq() - newest) >= 256)
      fail($sformatf("ack during replay: the partner reached only frame %0d of %0d",
                     partner.rx.ack_seq(), newest));
    expect_counters(0, 0, 1, 1, 0, "ack during replay");
    expect_state(RUN, "ack during replay");

    // A timeout while new frames are still picked and packed. The replay must
    // still start at the oldest unacknowledged frame.
    reg_write(A_REPLAY_CTRL, 32'h0004_0040);
    clear_counters();
    starts = monitor.replay_starts;
    partner.silent = 1;
    cycles(90);
    partner.silent = 0;
    cycles(300);
    if (monitor.replay_starts == starts)
      fail("timeout in traffic: no replay");
    reg_read(A_TIMEOUTS, data);
    if (data[15:0] == 0)
      fail("timeout in traffic: TIMEOUTS is zero");
    reg_write(A_REPLAY_CTRL, 32'h0004_012C);
    expect_shadow_counts("timeout in traffic");

    // random errors both ways
    reg_write(A_REPLAY_CTRL, 32'h000F_012C);
    tx_line.corrupt_permille = 10;
    tx_line.drop_permille = 10;
    rx_line.corrupt_permille = 10;
    rx_line.drop_permille = 10;
    for (int n = 0; n < 4; n++) begin
      mesh_in.offer_permille[n] = rng.range(500, 1000);
      mesh_out.grant_permille[n] = rng.range(500, 1000);
    end
    cycles(1500);
    tx_line.corrupt_permille = 0;
    tx_line.drop_permille = 0;
    rx_line.corrupt_permille = 0;
    rx_line.drop_permille = 0;
    $display("replay: %0d frames corrupted, %0d dropped on the two lines",
             tx_line.corrupted + rx_line.corrupted, tx_line.dropped + rx_line.dropped);
    cycles(200);
    drain_all(4000, "replay");
    expect_shadow_counts("replay end");
    reg_read(A_REPLAYS, data);
    if (data == 0)
      fail("replay: REPLAYS is zero after random errors");
    if (monitor.new_frames < 1200)
      fail($sformatf("replay: only %0d frames, the sequence number did not wrap twice",
                     monitor.new_frames));
    expect_state(RUN, "replay end");
  endtask

  // one credit-limit setting: far credits equal the partner's limit, and the
  // partner can fill exactly the bridge's limit while the mesh grants nothing
  task automatic credit_phase(logic [31:0] bridge_limits, int partner_limits [4], string what);
    longint delivered_before [4];
    restart_without_mesh_credits();
    set_limits(bridge_limits, partner_limits);
    for (int n = 0; n < 4; n++)
      partner.hold_drain[n] = 1;
    bring_up(BRIDGE_FIRST, 3000);
    for (int n = 0; n < 4; n++)
      delivered_before[n] = mesh_out.received[n];
    traffic(1, 1);
    cycles(600);
    for (int n = 0; n < 4; n++) begin
      if (partner.received[n] != partner_limits[n])
        fail($sformatf("%s: bridge sent %0d %s flits against a partner limit of %0d", what,
                       partner.received[n], net_name(n), partner_limits[n]));
      if (board_far.pending(n) != monitor.limit[n])
        fail($sformatf("%s: bridge took %0d %s flits, its limit is %0d", what, board_far.pending(n),
                       net_name(n), monitor.limit[n]));
      if (mesh_out.received[n] != delivered_before[n])
        fail($sformatf("%s: %s flits left with no mesh credit", what, net_name(n)));
    end

    // credits flow again, and the queues drain in order
    open_sinks();
    cycles(800);
    reg_write(A_CREDIT_LIMIT, 32'h2020_2020);
    expect_reg(A_CREDIT_LIMIT, 32'hFFFF_FFFF, 32'h2020_2020, $sformatf("%s: CREDIT_LIMIT in RUN", what));
    cycles(200);
    drain_all(4000, what);
    expect_state(RUN, what);
    expect_counters(0, 0, 0, 0, 0, what);
  endtask

  task automatic test_credits();
    int partner_limits [4];
    longint start;
    real tx_rate;
    real rx_rate;
    longint length;

    // limits 1, 16 and 128, different on each side
    partner_limits = '{16, 128, 1, 128};
    credit_phase(32'h1080_1001, partner_limits, "limits 1");
    partner_limits = '{1, 16, 128, 16};
    credit_phase(32'h0110_0180, partner_limits, "limits 2");

    // one network held at the partner, the others keep one frame per cycle
    core_reset(CORE_RESET_CYCLES);
    partner_reset();
    partner_limits = '{32, 128, 128, 128};
    set_limits(32'h8080_2080, partner_limits);
    bring_up(BRIDGE_FIRST, 3000);

    // A mesh that sends nothing holds 15 DAT credits and CTL_DEPTH (6 to 12)
    // credits of each control channel.
    cycles(100);
    if (mesh_in.held[DAT] != 15)
      fail($sformatf("idle mesh holds %0d DAT credits, expected 15", mesh_in.held[DAT]));
    for (int n = REQ; n <= RSP; n++)
      if (mesh_in.held[n] < 6 || mesh_in.held[n] > 12 || mesh_in.held[n] != mesh_in.held[REQ])
        fail($sformatf("idle mesh holds %0d %s credits, expected CTL_DEPTH for every control channel",
                       mesh_in.held[n], net_name(n)));
    partner.hold_drain[REQ] = 1;
    mesh_out.hold[SNP] = 1;
    traffic(1, 1);
    cycles(500);
    window_open();
    cycles(400);
    window_close(tx_rate, rx_rate, length);
    if (monitor.slot_cycle[REQ] >= window_start)
      fail("starvation: REQ left although the partner holds its queue");
    if (tx_rate != 1.0)
      fail($sformatf("starvation: %0.3f transmit frames with both slots per cycle while REQ is held",
                     tx_rate));
    if (rx_rate != 1.0)
      fail($sformatf("starvation: %0.3f receive frames with both slots per cycle while SNP is held",
                     rx_rate));
    if (window_delivered(SNP) != 0)
      fail("starvation: SNP flits left without mesh credits");
    if (window_delivered(DAT) < length - 2)
      fail($sformatf("starvation: %0d DAT flits out in %0d cycles", window_delivered(DAT), length));
    drain_all(4000, "starvation");
    expect_counters(0, 0, 0, 0, 0, "starvation");

    // A mesh with two buffers per channel grants its two credits in the
    // first cycles that it may after rst_n, and the bridge must still deliver everything.
    for (int n = 0; n < 4; n++)
      mesh_out.max_credits[n] = 2;
    core_reset_early_release(CORE_RESET_CYCLES);
    partner_reset();
    bring_up(BRIDGE_FIRST, 3000);
    traffic(0, 1);
    cycles(300);
    for (int n = 0; n < 4; n++)
      partner.to_send[n] = 0;
    start = cycle;
    while (board_far.pending_total() > 0 && cycle - start < 2000)
      cycles(1);
    if (board_far.pending_total() > 0)
      fail($sformatf("two mesh credits from reset: %0d flits stuck, REQ %0d SNP %0d RSP %0d DAT %0d",
                     board_far.pending_total(), board_far.pending(REQ), board_far.pending(SNP),
                     board_far.pending(RSP), board_far.pending(DAT)));
    drain_all(3000, "two mesh credits from reset");
  endtask

  task automatic test_registers();
    logic [7:0] unmapped [13];
    logic [31:0] data;
    longint stop_cycle;
    longint events_low;
    longint events_high;
    longint started;

    // reset values
    expect_reg(A_CTRL, 32'h1, 32'h0, "reset CTRL");
    expect_reg(A_STATUS, 32'hF, 32'h0, "reset STATUS");
    expect_reg(A_CREDIT_LIMIT, 32'hFFFF_FFFF, LIMIT_DEFAULT, "reset CREDIT_LIMIT");
    expect_reg(A_REPLAY_CTRL, 32'h000F_FFFF, REPLAY_DEFAULT, "reset REPLAY_CTRL");
    expect_reg(A_FAIL_CAUSE, 32'h7, 32'h0, "reset FAIL_CAUSE");
    expect_counters(0, 0, 0, 0, 0, "reset counters");

    // STATUS follows phy_link_up
    phy_link_up = 1'b1;
    cycles(10);
    expect_reg(A_STATUS, 32'hF, 32'h4, "STATUS with phy_link_up");
    phy_link_up = 1'b0;
    cycles(10);
    expect_reg(A_STATUS, 32'hF, 32'h0, "STATUS without phy_link_up");

    // CTRL, with the PHY down so that the link stays DOWN
    reg_write(A_CTRL, 32'hFFFF_FFFF);
    expect_reg(A_CTRL, 32'h1, 32'h1, "CTRL set");
    expect_reg(A_STATUS, 32'h3, 32'h0, "DOWN without phy_link_up");
    reg_write(A_CTRL, 32'h0);
    expect_reg(A_CTRL, 32'h1, 32'h0, "CTRL clear");
    expect_reg(A_FAIL_CAUSE, 32'h7, 32'h0, "LINK_ENABLE cleared in DOWN");

    // CREDIT_LIMIT fields, clamped to 1 to 128
    reg_write(A_CREDIT_LIMIT, 32'h0110_4080);
    expect_reg(A_CREDIT_LIMIT, 32'hFFFF_FFFF, 32'h0110_4080, "CREDIT_LIMIT");
    reg_write(A_CREDIT_LIMIT, 32'h00FF_8100);
    expect_reg(A_CREDIT_LIMIT, 32'hFFFF_FFFF, 32'h0180_8001, "CREDIT_LIMIT clamped");
    reg_write(A_CREDIT_LIMIT, 32'h7F81_017F);
    expect_reg(A_CREDIT_LIMIT, 32'hFFFF_FFFF, 32'h7F80_017F, "CREDIT_LIMIT clamped high");

    // REPLAY_CTRL, timeout at least 64 and FAIL_LIMIT at least 1
    reg_write(A_REPLAY_CTRL, 32'h0000_000A);
    expect_reg(A_REPLAY_CTRL, 32'h000F_FFFF, 32'h0001_0040, "REPLAY_CTRL clamped");
    reg_write(A_REPLAY_CTRL, 32'hFFFF_FFFF);
    expect_reg(A_REPLAY_CTRL, 32'h000F_FFFF, 32'h000F_FFFF, "REPLAY_CTRL all ones");
    reg_write(A_REPLAY_CTRL, 32'h0003_003F);
    expect_reg(A_REPLAY_CTRL, 32'h000F_FFFF, 32'h0003_0040, "REPLAY_CTRL timeout 63");
    reg_write(A_REPLAY_CTRL, 32'h0000_0041);
    expect_reg(A_REPLAY_CTRL, 32'h000F_FFFF, 32'h0001_0041, "REPLAY_CTRL FAIL_LIMIT 0");

    // read-only registers ignore writes
    reg_write(A_STATUS, 32'hFFFF_FFFF);
    reg_write(A_FAIL_CAUSE, 32'hFFFF_FFFF);
    expect_reg(A_STATUS, 32'hF, 32'h0, "STATUS written");
    expect_reg(A_FAIL_CAUSE, 32'h7, 32'h0, "FAIL_CAUSE written");

    // unmapped addresses read zero and ignore writes
    unmapped = '{8'h05, 8'h06, 8'h07, 8'h0D, 8'h0E, 8'h0F, 8'h10, 8'h20, 8'h40, 8'h7F, 8'h80,
                 8'hFE, 8'hFF};
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF);
      expect_reg(unmapped[i], 32'hFFFF_FFFF, 32'h0, $sformatf("unmapped %h", unmapped[i]));
    end
    expect_reg(A_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after unmapped writes");
    expect_reg(A_CREDIT_LIMIT, 32'hFFFF_FFFF, 32'h7F80_017F, "CREDIT_LIMIT after unmapped writes");
    expect_reg(A_REPLAY_CTRL, 32'h000F_FFFF, 32'h0001_0041, "REPLAY_CTRL after unmapped writes");
    expect_counters(0, 0, 0, 0, 0, "counters after unmapped writes");

    // LOST_FLITS counts flits sent without a credit, several in one cycle
    cycles(5);
    mesh_in.illegal[REQ] = 3;
    mesh_in.illegal[SNP] = 2;
    mesh_in.illegal[RSP] = 1;
    mesh_in.illegal[DAT] = 4;
    cycles(20);
    expect_counters(0, 0, 0, 0, 10, "flits without credit");
    reg_write(A_LOST_FLITS, 32'h0000_1234);
    expect_counters(0, 0, 0, 0, 0, "LOST_FLITS cleared");

    // A clear that meets a count in the same cycle wins. With an event in
    // every cycle, the value read later must lie between the events after
    // the acknowledge and those after the request.
    mesh_in.illegal[RSP] = 1000000;
    started = cycle;
    cycles(200);
    reg_write(A_LOST_FLITS, 32'h0);
    events_low = reg_ack_cycle;
    events_high = reg_raise_cycle;
    cycles(50);
    mesh_in.illegal[RSP] = 0;
    stop_cycle = cycle;
    cycles(10);
    reg_read(A_LOST_FLITS, data);
    events_low = stop_cycle - events_low - 1;
    events_high = stop_cycle - events_high + 6;
    if (longint'(data[15:0]) < events_low || longint'(data[15:0]) > events_high)
      fail($sformatf("clear during counting: LOST_FLITS %0d, expected %0d to %0d (%0d events in all)",
                     data[15:0], events_low, events_high, stop_cycle - started));

    // saturation, with four flits counted in most cycles
    for (int n = 0; n < 4; n++)
      mesh_in.illegal[n] = 16400;
    cycles(16420);
    expect_reg(A_LOST_FLITS, 32'hFFFF_FFFF, 32'h0000_FFFF, "LOST_FLITS saturated");
    reg_write(A_LOST_FLITS, 32'h0);
    expect_reg(A_LOST_FLITS, 32'hFFFF, 32'h0, "LOST_FLITS cleared after saturation");

    // CRC_ERRORS, SEQ_ERRORS, REPLAYS and TIMEOUTS on a live link
    reg_write(A_CREDIT_LIMIT, LIMIT_DEFAULT);
    reg_write(A_REPLAY_CTRL, 32'h0004_0040);
    clear_counters();
    bring_up(BRIDGE_FIRST, 3000);
    traffic(1, 1);
    cycles(100);
    rx_line.add_rule(ACT_CORRUPT, MATCH_ANY, 0, 0, 3, -1);
    wait_rules(rx_line, 200, "counters: bad CRC");
    cycles(300);
    rx_line.add_rule(ACT_DROP, MATCH_FLITS, 0, 0, 1, 0);
    wait_rules(rx_line, 200, "counters: gap");
    cycles(300);
    tx_line.add_rule(ACT_CORRUPT, MATCH_FLITS, 0, 0, 1, -1);
    wait_rules(tx_line, 200, "counters: nak");
    cycles(300);
    partner.silent = 1;
    cycles(100);
    partner.silent = 0;
    cycles(300);
    expect_shadow_counts("counters");
    reg_read(A_TIMEOUTS, data);
    if (data[15:0] == 0)
      fail("counters: TIMEOUTS did not count a silent partner");
    reg_read(A_REPLAYS, data);
    if (data[15:0] < 2)
      fail($sformatf("counters: REPLAYS %0d after a nak and a timeout", data[15:0]));
    for (int a = A_CRC_ERRORS; a <= A_TIMEOUTS; a++) begin
      reg_write(8'(a), 32'hFFFF_FFFF);
      expect_reg(8'(a), 32'hFFFF_FFFF, 32'h0, $sformatf("counter %h cleared", a));
    end
    drain_all(3000, "registers");

    // a core reset puts every register back
    core_reset(CORE_RESET_CYCLES);
    expect_reg(A_CTRL, 32'h1, 32'h0, "CTRL after rst_n");
    expect_reg(A_CREDIT_LIMIT, 32'hFFFF_FFFF, LIMIT_DEFAULT, "CREDIT_LIMIT after rst_n");
    expect_reg(A_REPLAY_CTRL, 32'h000F_FFFF, REPLAY_DEFAULT, "REPLAY_CTRL after rst_n");
    expect_state(DOWN, "after rst_n");
  endtask

  task automatic test_idle();
    longint quiet_start;
    longint frames_before;
    longint naks_before;

    reg_write(A_REPLAY_CTRL, 32'h0004_0040);
    partner.replay_timeout = 64;
    bring_up(BRIDGE_FIRST, 3000);
    clear_counters();
    traffic(1, 1);
    cycles(200);
    drain_all(2000, "idle burst");

    // after the last acks the bridge sends nothing at all
    wait_quiet(100, 1000, "idle settle");
    monitor.expect_silent = 1;
    frames_before = rx_frames_total;
    quiet_start = cycle;
    $display("FIGURE idle_start_ns %0.1f", $realtime);
    cycles(1500);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    monitor.expect_silent = 0;
    if (rx_frames_total != frames_before)
      fail("idle: the partner sent frames on an idle link");

    // slow traffic both ways, returns and acks in spaced null frames
    for (int i = 0; i < 15; i++) begin
      partner.to_send[i % 4] = 1;
      cycles(20);
      mesh_in.to_send[(i + 2) % 4] = 1;
      cycles(21);
    end
    drain_all(1000, "idle slow traffic");
    wait_quiet(100, 1000, "idle slow traffic");

    // one-bit error in an ack-only frame towards the bridge
    partner.hold_drain[REQ] = 1;
    mesh_in.to_send[REQ] = 1;
    rx_line.add_rule(ACT_CORRUPT, MATCH_ACK_ONLY, 0, 0, 1, -1);
    naks_before = monitor.nak_frames;
    wait_rules(rx_line, 200, "corrupt ack-only to bridge");
    partner.hold_drain[REQ] = 0;
    cycles(30);
    if (monitor.nak_frames != naks_before + 1)
      fail($sformatf("corrupt ack-only to bridge: %0d naks sent, expected one at once",
                     monitor.nak_frames - naks_before));
    cycles(370);
    expect_state(RUN, "corrupt ack-only to bridge");
    expect_reg(A_FAIL_CAUSE, 32'h7, 32'h0, "corrupt ack-only to bridge");
    expect_shadow_counts("corrupt ack-only to bridge");

    // One-bit error in an ack-only frame towards the partner. Our flit comes
    // back as a credit return in a null frame, which we ack in an ack-only frame.
    wait_quiet(100, 1000, "idle before ack-only to partner");
    tx_line.add_rule(ACT_CORRUPT, MATCH_ACK_ONLY, 0, 0, 1, -1);
    mesh_in.to_send[RSP] = 1;
    wait_rules(tx_line, 300, "corrupt ack-only to partner");
    cycles(400);
    expect_state(RUN, "corrupt ack-only to partner");
    expect_reg(A_FAIL_CAUSE, 32'h7, 32'h0, "corrupt ack-only to partner");

    // A nak from the partner stops our transmitter for a few cycles. A
    // corrupted frame 1 to 3 frames behind it still gets exactly one nak.
    // When the expected frame follows the corrupted one at once, no more than
    // one nak may leave, and only one naming the frame before the error.
    for (int i = 0; i < 6; i++) begin
      wait_quiet(40, 1000, "nak behind the partner's nak");
      naks_before = monitor.nak_frames;
      partner.script.push_back(SCRIPT_NAK);
      repeat (i % 3)
        partner.script.push_back(SCRIPT_ACK);
      partner.script.push_back(SCRIPT_BAD);
      if (i >= 3)
        partner.to_send[RSP] = 1;
      cycles(40);
      if (i < 3 && monitor.nak_frames != naks_before + 1)
        fail($sformatf("corrupt frame %0d behind the partner's nak: %0d naks sent, expected one",
                       i % 3 + 1, monitor.nak_frames - naks_before));
      if (i >= 3 && monitor.nak_frames > naks_before + 1)
        fail($sformatf("corrupt frame %0d behind the partner's nak, then the expected frame: %0d naks sent",
                       i % 3 + 1, monitor.nak_frames - naks_before));
      // an accepted frame ends the error episode
      partner.to_send[DAT] = 1;
      cycles(20);
    end
    expect_state(RUN, "nak behind the partner's nak");
    expect_shadow_counts("nak behind the partner's nak");

    drain_all(1000, "idle end");
    wait_quiet(100, 2000, "idle end");
    expect_shadow_counts("idle end");
    expect_reg(A_LOST_FLITS, 32'hFFFF, 32'h0, "idle end");
  endtask

  // phy_link_up falls between two edges of clk, at a phase from the seed
  task automatic link_loss_at_random_phase();
    real phase;
    phase = 0.05 + rng.range(0, 900) / 1000.0;
    #(phase * period_ns);
    phy_link_up = 1'b0;
    $display("phy_link_up falls %0.3f of a period after edge %0d", phase, cycle);
  endtask

  task automatic test_linkloss();
    int partner_limits [4];
    longint held_tx;
    longint held_rx;
    longint lost;
    longint out_before [4];
    longint replayed;
    longint start;

    // RUN, quiet, with flits held in both directions and credits held by the mesh
    partner_limits = '{1, 1, 1, 1};
    set_limits(LIMIT_DEFAULT, partner_limits);
    bring_up(BRIDGE_FIRST, 3000);
    for (int n = 0; n < 4; n++)
      partner.hold_drain[n] = 1;
    mesh_in.pause[RSP] = 1;
    mesh_in.to_send[REQ] = 5;
    mesh_in.to_send[SNP] = 4;
    mesh_in.to_send[DAT] = 30;
    mesh_in.to_send[RSP] = 1000;
    mesh_out.hold[REQ] = 1;
    mesh_out.hold[DAT] = 1;
    partner.to_send[REQ] = 3 + mesh_out.granted[REQ];
    partner.to_send[DAT] = 7 + mesh_out.granted[DAT];
    partner.to_send[SNP] = 2;
    cycles(400);
    held_tx = board_in.pending_total();
    held_rx = board_far.pending(REQ) + board_far.pending(DAT);
    if (held_tx != 36 || held_rx != 10 || board_far.pending(SNP) != 0)
      fail($sformatf("link loss setup: %0d flits held to send, %0d received, expected 36 and 10",
                     held_tx, held_rx));
    if (mesh_in.held[RSP] == 0)
      fail("link loss setup: the mesh holds no RSP credit");
    expect_reg(A_LOST_FLITS, 32'hFFFF, 32'h0, "link loss setup");
    for (int n = 0; n < 4; n++)
      out_before[n] = mesh_out.received[n];

    // phy_link_up falls in RUN
    partner.fatal_is_error = 0;
    shadow_on = 0;
    phy_link_up = 1'b0;
    cycles(10);
    monitor.expect_silent = 1;
    mesh_in.no_grants = 1;
    spent_flits = 0;
    spend_held_on = 1;
    cycles(40);
    spend_held_on = 0;
    if (spent_flits == 0)
      fail("link loss: no held credit to send against");
    lost = held_tx + held_rx + spent_flits;
    expect_state(FAILED, "phy_link_up low in RUN");
    expect_reg(A_FAIL_CAUSE, 32'h7, 32'h1, "phy_link_up low in RUN");
    expect_reg(A_LOST_FLITS, 32'hFFFF, 32'(lost), "flits discarded and dropped in FAILED");
    for (int n = 0; n < 4; n++)
      if (mesh_out.received[n] != out_before[n])
        fail($sformatf("link loss: %s flit sent to the mesh in FAILED", net_name(n)));

    // nothing but rst_n leaves FAILED, and the first cause stays
    phy_link_up = 1'b1;
    reg_write(A_CTRL, 32'h0);
    reg_write(A_CTRL, 32'h1);
    cycles(50);
    expect_state(FAILED, "LINK_ENABLE toggled in FAILED");
    expect_reg(A_FAIL_CAUSE, 32'h7, 32'h1, "LINK_ENABLE toggled in FAILED");
    register_reset();
    cycles(20);
    expect_state(FAILED, "reg_rst_n in FAILED");
    core_reset(CORE_RESET_CYCLES);
    partner_reset();
    expect_state(DOWN, "rst_n leaves FAILED");
    expect_reg(A_FAIL_CAUSE, 32'h7, 32'h0, "rst_n leaves FAILED");
    expect_reg(A_LOST_FLITS, 32'hFFFF, 32'h0, "rst_n leaves FAILED");

    // phy_link_up falls in INIT, with the partner off
    phy_link_up = 1'b1;
    monitor.expect_silent = 0;
    reg_write(A_CTRL, 32'h1);
    wait_state(INIT, 200, "INIT with a silent partner");
    cycles(300);
    if (monitor.init_frames < 5)
      fail($sformatf("INIT: %0d INIT frames sent", monitor.init_frames));
    phy_link_up = 1'b0;
    cycles(10);
    monitor.expect_silent = 1;
    cycles(100);
    expect_state(FAILED, "phy_link_up low in INIT");
    expect_reg(A_FAIL_CAUSE, 32'h7, 32'h1, "phy_link_up low in INIT");
    expect_reg(A_LOST_FLITS, 32'hFFFF, 32'h0, "phy_link_up low in INIT");
    core_reset(CORE_RESET_CYCLES);

    // LINK_ENABLE cleared in RUN in traffic both ways, then a second fatal
    // event. The edge that enters FAILED is not seen at the ports, so the
    // PHY holds back every frame to the bridge from the write on, and every
    // received flit was judged long before.
    bring_up(BRIDGE_FIRST, 3000);
    traffic(1, 1);
    cycles(200);
    partner.fatal_is_error = 0;
    rx_line.pause = 1;
    shadow_on = 0;
    reg_write(A_CTRL, 32'h0);
    wait_state(FAILED, 200, "LINK_ENABLE cleared in RUN");
    cycles(10);
    monitor.expect_silent = 1;
    mesh_in.no_grants = 1;
    phy_link_up = 1'b0;
    cycles(100);
    expect_reg(A_FAIL_CAUSE, 32'h7, 32'h2, "LINK_ENABLE cleared in RUN");
    traffic(0, 0);
    cycles(10);
    expect_lost_flits("LINK_ENABLE cleared in RUN");

    // after rst_n the mesh's credit state starts again with the bridge's
    core_reset(CORE_RESET_CYCLES);
    partner_reset();
    bring_up(BRIDGE_FIRST, 3000);
    traffic(1, 1);
    cycles(400);
    drain_all(3000, "after link loss");
    expect_counters(0, 0, 0, 0, 0, "after link loss");

    // phy_link_up falls at a random phase in full traffic from the mesh.
    // Every flit taken from the mesh leaves in a new frame on phy_tx_data or
    // is counted, wherever it sits in the transmit pipeline.
    traffic(1, 0);
    cycles(300 + rng.range(0, 20));
    partner.fatal_is_error = 0;
    shadow_on = 0;
    link_loss_at_random_phase();
    cycles(10);
    monitor.expect_silent = 1;
    mesh_in.no_grants = 1;
    cycles(40);
    traffic(0, 0);
    cycles(20);
    expect_state(FAILED, "link loss in traffic");
    expect_reg(A_FAIL_CAUSE, 32'h7, 32'h1, "link loss in traffic");
    expect_lost_flits("link loss in traffic");

    // phy_link_up falls during a replay in traffic both ways, with the
    // receive queues well filled by a slow mesh. A replayed frame's flits
    // left when it was first sent. Which frame the edge that enters FAILED
    // still takes from the PHY is not specified, so nothing is driven on
    // phy_rx_data for that edge.
    core_reset(CORE_RESET_CYCLES);
    partner_reset();
    partner.replay_timeout = 300;
    reg_write(A_REPLAY_CTRL, 32'h0004_012C);
    bring_up(BRIDGE_FIRST, 3000);
    for (int n = 0; n < 4; n++) begin
      mesh_out.max_credits[n] = 2;
      mesh_out.grant_permille[n] = 250;
    end
    traffic(1, 1);
    cycles(300 + rng.range(0, 20));
    replayed = monitor.replayed;
    tx_line.add_rule(ACT_CORRUPT, MATCH_FLITS, 0, 0, 1, -1);
    start = cycle;
    while (monitor.replayed == replayed && cycle - start < 300)
      cycles(1);
    cycles(rng.range(0, 3));
    partner.fatal_is_error = 0;
    rx_line.pause = 1;
    shadow_on = 0;
    link_loss_at_random_phase();
    cycles(3);
    if (!monitor.last_was_replay)
      fail("link loss during a replay: the last frame before FAILED was not a replay");
    cycles(7);
    monitor.expect_silent = 1;
    mesh_in.no_grants = 1;
    cycles(40);
    traffic(0, 0);
    cycles(20);
    expect_state(FAILED, "link loss during a replay");
    expect_reg(A_FAIL_CAUSE, 32'h7, 32'h1, "link loss during a replay");
    if (shadow.accepted_flits - (delivered_total() - delivered_base) < 100)
      fail($sformatf("link loss during a replay: only %0d received flits held",
                     shadow.accepted_flits - (delivered_total() - delivered_base)));
    expect_lost_flits("link loss during a replay");
  endtask

  // One register write with a reset started some cycles after the request
  // rises: 1 core reset, 2 register-port reset, 3 both.
  task automatic reset_during_access(int which, int offset, logic [31:0] value, inout logic [31:0] current);
    int ticket;
    real reset_time;
    bit aborted;
    bit acked_before;
    logic [31:0] data;

    ticket = reg_issue(1'b1, A_CREDIT_LIMIT, value);
    wait (reg_phase == 1 || reg_finished > ticket);
    @(posedge clk);
    repeat (offset) @(posedge clk);
    #(0.3 * period_ns);
    reset_time = $realtime;
    if (which != 2) begin
      rst_n = 1'b0;
      bridge_reset_bookkeeping();
    end
    if (which != 1)
      reg_rst_n = 1'b0;
    fork
      begin
        if (which != 2) begin
          #(real'(CORE_RESET_CYCLES) * period_ns);
          rst_n = 1'b1;
        end
      end
      begin
        if (which != 1) begin
          #(REG_RESET_NS);
          reg_rst_n = 1'b1;
        end
      end
    join
    wait (reg_finished > ticket);
    aborted = reg_last_aborted;
    acked_before = reg_last_acked && reg_ack_time < reset_time;

    // the next access starts in the first reg_clk cycle after the reset
    reg_read(A_CREDIT_LIMIT, data);
    case (which)
      1: begin
        if (aborted)
          fail($sformatf("core reset at %0d: access aborted", offset));
        if (data != (acked_before ? LIMIT_DEFAULT : value))
          fail($sformatf("core reset %0d cycles into a write: CREDIT_LIMIT %h, expected %h", offset,
                         data, acked_before ? LIMIT_DEFAULT : value));
      end
      2: begin
        if (data == poison_data)
          fail($sformatf("register-port reset at %0d started an access", offset));
        else if (acked_before && data != value)
          fail($sformatf("register-port reset at %0d: acknowledged write lost (%h)", offset, data));
        else if (data != value && data != current)
          fail($sformatf("register-port reset at %0d: CREDIT_LIMIT %h is neither %h nor %h", offset,
                         data, current, value));
      end
      default: begin
        if (data != LIMIT_DEFAULT)
          fail($sformatf("both resets at %0d: CREDIT_LIMIT %h, expected the reset value", offset, data));
      end
    endcase
    current = data;
  endtask

  task automatic test_resets();
    logic [31:0] data;
    logic [31:0] current;
    int ticket;
    int span;
    longint start;

    // register-port reset alone in mid-traffic; a spurious write of CTRL = 0
    // would take the link down
    bring_up(BRIDGE_FIRST, 3000);
    traffic(1, 1);
    cycles(200);
    poison_addr = A_CTRL;
    poison_data = 32'h0;
    fork
      register_reset();
      begin
        #1.0;
        ticket = reg_issue(1'b0, A_CTRL, 32'h0);
      end
    join
    wait (reg_finished > ticket);
    if (reg_last_data[0] != 1'b1)
      fail("first access after reg_rst_n: LINK_ENABLE lost");
    cycles(200);
    expect_state(RUN, "reg_rst_n alone in traffic");
    expect_reg(A_CREDIT_LIMIT, 32'hFFFF_FFFF, LIMIT_DEFAULT, "reg_rst_n alone in traffic");
    expect_counters(-1, -1, -1, -1, 0, "reg_rst_n alone in traffic");

    // core reset alone in mid-traffic, with a write held across it
    partner.fatal_is_error = 0;
    partner.replay_timeout = 100;
    partner.fail_limit = 100;
    ticket = reg_issue(1'b1, A_CREDIT_LIMIT, 32'h4040_4040);
    wait (reg_phase == 1);
    cycles(2);
    core_reset(CORE_RESET_CYCLES);
    wait (reg_finished > ticket);
    expect_reg(A_CREDIT_LIMIT, 32'hFFFF_FFFF, 32'h4040_4040, "write held across rst_n");
    expect_state(DOWN, "rst_n alone in traffic");
    expect_reg(A_CTRL, 32'h1, 32'h0, "rst_n alone in traffic");
    cycles(100);

    // Our side restarts while the partner stays in RUN: event 6. The partner
    // must not see our INIT frames, or it fails first and falls silent, and
    // its acks name 511 so that they stay inside our new window.
    monitor.expect_silent = 0;
    for (int n = 0; n < 4; n++)
      monitor.limit[n] = 64;
    tx_line.block = 1;
    partner.frozen_ack = 511;
    partner.ack_freeze = 1;
    reg_write(A_CTRL, 32'h1);
    expect_receive_window(1024, "own reset alone, old sequenced frames");
    wait_state(FAILED, 2000, "own reset alone");
    expect_reg(A_FAIL_CAUSE, 32'h7, 32'h6, "own reset alone");
    quiet_in_failed();
    // nothing was taken from the mesh or the PHY since rst_n
    expect_reg(A_LOST_FLITS, 32'hFFFF, 32'h0, "own reset alone");

    // both back from reset, and traffic is whole again
    core_reset(CORE_RESET_CYCLES);
    partner_reset();
    bring_up(BRIDGE_FIRST, 3000);
    traffic(1, 1);
    cycles(300);
    drain_all(3000, "after resets in traffic");

    // a request rising in the first cycle after a core reset alone
    fork
      core_reset(CORE_RESET_CYCLES);
      begin
        wait (!rst_n);
        wait (rst_n);
        ticket = reg_issue(1'b0, A_CREDIT_LIMIT, 32'h0);
      end
    join
    wait (reg_finished > ticket);
    if (reg_last_data != LIMIT_DEFAULT)
      fail($sformatf("access right after rst_n: CREDIT_LIMIT %h", reg_last_data));
    partner_reset();
    phy_link_up = 1'b0;

    // sweep each reset across every cycle of one write
    poison_addr = A_CREDIT_LIMIT;
    poison_data = 32'h0505_0505;
    span = 100;
    current = LIMIT_DEFAULT;
    for (int k = 0; k < span; k++)
      reset_during_access(1, k, {8'(k + 1), 8'(k + 2), 8'(k + 3), 8'(k + 4)}, current);
    for (int k = 0; k < span; k++)
      reset_during_access(2, k, {8'(k + 4), 8'(k + 3), 8'(k + 2), 8'(k + 1)}, current);
    for (int k = 0; k < span; k += 9)
      reset_during_access(3, k, {8'(k + 9), 8'(k + 9), 8'(k + 8), 8'(k + 7)}, current);
    expect_state(DOWN, "resets end");
    expect_reg(A_CTRL, 32'h1, 32'h0, "resets end");

    // O7: our side is reset alone while the partner, still in INIT, keeps
    // replaying INIT frames that ack our old INIT frame 4. They must not
    // complete our INIT within REPLAY_TIMEOUT cycles of leaving DOWN. The
    // ack of the partner's INIT frame 4 is lost so that it stays in INIT.
    core_reset(CORE_RESET_CYCLES);
    partner_reset();
    partner.replay_timeout = 100;
    phy_link_up = 1'b1;
    partner.silent = 1;
    partner.enable = 1;
    monitor.expect_silent = 0;
    mesh_in.no_grants = 0;
    reg_write(A_CTRL, 32'h1);
    start = cycle;
    while (!partner.rx.init_done && cycle - start < 500)
      cycles(1);
    tx_line.block = 1;
    partner.silent = 0;
    wait_state(RUN, 3000, "before our reset alone");
    cycles(150);
    if (partner.state != INIT)
      fail($sformatf("before our reset alone: partner in state %0d, expected INIT", partner.state));

    core_reset(CORE_RESET_CYCLES);
    tx_line.block = 0;
    monitor.expect_silent = 0;
    mesh_in.no_grants = 0;
    reg_write(A_CTRL, 32'h1);
    // a bad CRC in the window is neither counted nor answered
    rx_line.add_rule(ACT_CORRUPT, MATCH_INIT, 0, 0, 1, 100);
    expect_receive_window(1024, "own reset alone, old INIT replays");
    if (rx_line.rules_left() != 0)
      fail("old INIT replays: no INIT frame corrupted in the window");

    // Our new INIT frames reached the partner as duplicates, so once the
    // window is over its next replay brings the link up whole.
    wait_state(RUN, 2000, "after the window");
    start = cycle;
    while (partner.state != RUN && cycle - start < 1000)
      cycles(1);
    if (partner.state != RUN)
      fail("after the window: partner not in RUN");
    traffic(1, 1);
    cycles(300);
    drain_all(3000, "after the window");
    expect_counters(0, -1, -1, -1, 0, "after the window");
  endtask

  task automatic test_review();
    int partner_limits [4];
    longint frame_m;
    longint start;
    longint replays;
    logic [31:0] data;

    partner_limits = '{128, 128, 128, 128};

    // R1: every receive queue full, then a bad-CRC frame and replayed
    // duplicates with their slot bits set, and all 128 flits out intact
    restart_without_mesh_credits();
    partner.replay_timeout = 64;
    bring_up(BRIDGE_FIRST, 3000);
    partner.to_send[DAT] = 100;
    partner.to_send[REQ] = 128;
    partner.to_send[SNP] = 128;
    partner.to_send[RSP] = 128;
    start = cycle;
    while (board_far.pending_total() < 484 && cycle - start < 1000)
      cycles(1);
    cycles(50);

    // the last 28 DAT frames go unacknowledged, so the partner replays them
    tx_line.block = 1;
    partner.to_send[DAT] = 28;
    cycles(40);
    rx_line.add_rule(ACT_CORRUPT, MATCH_DAT, 0, 1, 1, 200);
    rx_line.add_rule(ACT_CORRUPT, MATCH_DAT, 0, 4, 1, 458);
    cycles(120);
    tx_line.block = 0;
    cycles(200);
    if (rx_line.rules_left() != 0)
      fail("R1: the corrupted replays were not sent");
    if (partner.timeouts == 0 || partner.replays == 0)
      fail("R1: the partner did not replay into the full queues");
    for (int n = 0; n < 4; n++)
      if (board_far.pending(n) != 128)
        fail($sformatf("R1: %0d %s flits held, expected 128", board_far.pending(n), net_name(n)));
    open_sinks();
    drain_all(3000, "R1");
    expect_shadow_counts("R1");

    // second review, case 1, in each network: 127 flits held, the last from
    // frame M; M + 1 is corrupted and the acks and naks back are lost, so
    // the partner's timeout replays M and M + 1 back to back
    for (int net = 0; net < 4; net++) begin
      for (int n = 0; n < 4; n++)
        mesh_out.hold[n] = 1;
      partner.to_send[net] = 126 + mesh_out.granted[net];
      start = cycle;
      while ((board_far.pending(net) < 126 || mesh_out.granted[net] != 0) && cycle - start < 500)
        cycles(1);
      cycles(50);
      tx_line.block = 1;
      frame_m = partner.next_seq;
      replays = partner.replays;
      rx_line.add_rule(ACT_CORRUPT, MATCH_SEQ_NUM, int'(mod512(frame_m + 1)), 0, 1, 7);
      partner.to_send[net] = 2;
      cycles(120);
      if (partner.replays == replays)
        fail($sformatf("127 %s flits case: the partner did not replay M and M + 1", net_name(net)));
      tx_line.block = 0;
      cycles(200);
      if (board_far.pending(net) != 128)
        fail($sformatf("127 %s flits case: %0d flits held, expected 128", net_name(net),
                       board_far.pending(net)));
      open_sinks();
      drain_all(2000, "127 flits case");
      expect_shadow_counts("127 flits case");

      // The 128th flit is followed at once by duplicates of the frames
      // before it. They must not be written over the oldest held flit.
      for (int n = 0; n < 4; n++)
        mesh_out.hold[n] = 1;
      partner.to_send[net] = 127 + mesh_out.granted[net];
      start = cycle;
      while ((board_far.pending(net) < 127 || mesh_out.granted[net] != 0) && cycle - start < 500)
        cycles(1);
      cycles(50);
      replays = partner.replays;
      partner.replay_from = partner.last_flit_seq[net];
      partner.replay_after = partner.next_seq;
      partner.to_send[net] = 1;
      cycles(100);
      if (partner.replays == replays)
        fail($sformatf("128th %s flit case: no duplicates behind it", net_name(net)));
      if (board_far.pending(net) != 128)
        fail($sformatf("128th %s flit case: %0d flits held, expected 128", net_name(net),
                       board_far.pending(net)));
      open_sinks();
      drain_all(2000, "128th flit case");
      expect_shadow_counts("128th flit case");
    end
    expect_state(RUN, "R1 end");

    // R3: the partner is reset alone in mid-traffic, and its INIT frame 0
    // reaches a bridge in RUN. The frames it sent before its reset are still
    // judged and its new INIT frames carry no flit, so the shadow stays on.
    traffic(1, 1);
    cycles(300);
    // the partner's own INIT frames leave before it meets our sequenced frames
    tx_line.block = 1;
    cycles(tx_line.latency + 2);
    partner.reset();
    partner.fatal_is_error = 0;
    partner.enable = 1;
    cycles(20);
    tx_line.block = 0;
    wait_state(FAILED, 500, "partner reset alone");
    expect_reg(A_FAIL_CAUSE, 32'h7, 32'h3, "partner reset alone");
    quiet_in_failed();
    traffic(0, 0);
    cycles(10);
    expect_lost_flits("partner reset alone");
    core_reset(CORE_RESET_CYCLES);
    partner_reset();

    // R3: a silent partner, FAIL_LIMIT timeouts in a row
    reg_write(A_REPLAY_CTRL, 32'h0003_0040);
    bring_up(BRIDGE_FIRST, 3000);
    traffic(1, 1);
    cycles(200);
    partner.silent = 1;
    partner.fatal_is_error = 0;
    start = cycle;
    cycles(150);
    expect_state(RUN, "silent partner before FAIL_LIMIT");
    wait_state(FAILED, 1500, "silent partner");
    expect_reg(A_FAIL_CAUSE, 32'h7, 32'h5, "silent partner");
    quiet_in_failed();
    reg_read(A_TIMEOUTS, data);
    if (data[15:0] < 3)
      fail($sformatf("silent partner: %0d timeouts before FAILED, FAIL_LIMIT is 3", data[15:0]));
    traffic(0, 0);
    cycles(10);
    expect_lost_flits("silent partner");
    core_reset(CORE_RESET_CYCLES);
    partner_reset();

    // R3: an ack that names a frame outside the window, with the mesh still
    // sending. The partner's flits stop first, so that no received flit
    // depends on the edge that enters FAILED, which the ports do not show.
    bring_up(BRIDGE_FIRST, 3000);
    traffic(1, 1);
    cycles(200);
    partner.fatal_is_error = 0;
    for (int n = 0; n < 4; n++)
      partner.to_send[n] = 0;
    cycles(rx_line.latency + 2);
    partner.forced_ack = mod512(monitor.acked + 300);
    wait_state(FAILED, 500, "out-of-window ack");
    expect_reg(A_FAIL_CAUSE, 32'h7, 32'h4, "out-of-window ack");
    quiet_in_failed();
    traffic(0, 0);
    cycles(10);
    expect_lost_flits("out-of-window ack");
    core_reset(CORE_RESET_CYCLES);
    partner_reset();

    // O1: the partner is reset alone on a quiet link, before any sequenced
    // frame. Its new INIT frames pass as duplicates by number, but their ack
    // of 511 after our INIT frame 4 was acknowledged makes them event 3.
    bring_up(BRIDGE_FIRST, 3000);
    wait_quiet(100, 1000, "quiet link before the partner reset");
    shadow_on = 0;
    partner.reset();
    partner.replay_timeout = 200;
    wait_state(FAILED, 500, "partner reset on a quiet link");
    expect_reg(A_FAIL_CAUSE, 32'h7, 32'h3, "partner reset on a quiet link");
    expect_counters(0, 0, -1, -1, 0, "partner reset on a quiet link");
    quiet_in_failed();
    if (partner.state != INIT)
      fail($sformatf("partner reset on a quiet link: partner in state %0d, expected INIT", partner.state));

    // Only rst_n leaves FAILED. The partner has stayed in INIT, repeating its
    // INIT frames, and the link must come up with it and carry traffic.
    core_reset(CORE_RESET_CYCLES);
    monitor.expect_silent = 0;
    mesh_in.no_grants = 0;
    reg_write(A_CTRL, 32'h1);
    wait_state(RUN, 4000, "link back after the partner reset");
    start = cycle;
    while (partner.state != RUN && cycle - start < 1000)
      cycles(1);
    if (partner.state != RUN)
      fail("link back after the partner reset: partner not in RUN");
    traffic(1, 1);
    cycles(300);
    drain_all(3000, "link back after the partner reset");
    expect_state(RUN, "link back after the partner reset");
    expect_counters(0, -1, -1, -1, 0, "link back after the partner reset");
  endtask

  task automatic test_linkup();
    int partner_limits [4];
    longint acks_before;
    longint start;
    longint init_before;

    // the bridge first, repeating its INIT frames well past FAIL_LIMIT timeouts
    reg_write(A_REPLAY_CTRL, 32'h0002_0040);
    partner.replay_timeout = 80;
    phy_link_up = 1'b1;
    monitor.expect_silent = 0;
    reg_write(A_CTRL, 32'h1);
    wait_state(INIT, 200, "bridge first");
    cycles(800);
    if (monitor.init_frames < 15)
      fail($sformatf("bridge first: %0d INIT frames in 800 cycles", monitor.init_frames));
    expect_state(INIT, "bridge first, partner silent");
    shadow.reset();
    shadow_on = 1;
    mesh_in.no_grants = 0;
    partner.enable = 1;
    wait_state(RUN, 1000, "bridge first");
    traffic(1, 1);
    cycles(300);
    drain_all(2000, "bridge first");
    core_reset(CORE_RESET_CYCLES);
    partner_reset();

    // the partner first, with different credit limits on the two ends
    partner_limits = '{16, 16, 16, 16};
    set_limits(LIMIT_DEFAULT, partner_limits);
    reg_write(A_REPLAY_CTRL, 32'h0002_0040);
    bring_up(PARTNER_FIRST, 2000);
    for (int n = 0; n < 4; n++)
      partner.hold_drain[n] = 1;
    traffic(1, 0);
    cycles(300);
    for (int n = 0; n < 4; n++)
      if (partner.received[n] != 16)
        fail($sformatf("far credits: bridge sent %0d %s flits against a limit of 16",
                       partner.received[n], net_name(n)));
    drain_all(2000, "partner first");
    core_reset(CORE_RESET_CYCLES);
    partner_reset();

    // the ack of the bridge's INIT frame 4 is lost
    partner.replay_timeout = 80;
    reg_write(A_REPLAY_CTRL, 32'h0002_0040);
    rx_line.add_rule(ACT_DROP, MATCH_ACK_NUM, 4, 0, 1, 0);
    bring_up(BRIDGE_FIRST, 2000);
    if (rx_line.rules_left() != 0)
      fail("lost ack of INIT frame 4: no frame acked 4");
    traffic(1, 1);
    cycles(300);
    drain_all(2000, "lost ack of bridge INIT 4");
    core_reset(CORE_RESET_CYCLES);
    partner_reset();

    // the ack of the partner's INIT frame 4 is lost
    partner.replay_timeout = 80;
    reg_write(A_REPLAY_CTRL, 32'h0002_0040);
    tx_line.add_rule(ACT_DROP, MATCH_ACK_NUM, 4, 0, 1, 0);
    bring_up(BRIDGE_FIRST, 2000);
    if (tx_line.rules_left() != 0)
      fail("lost ack of partner INIT frame 4: no frame acked 4");
    traffic(1, 1);
    cycles(300);
    drain_all(2000, "lost ack of partner INIT 4");
    expect_state(RUN, "linkup end");

    // O6: our INIT frames are all acknowledged while the partner's
    // advertisement is still missing. The timer keeps running in INIT and
    // resends our INIT frames from 0.
    core_reset(CORE_RESET_CYCLES);
    partner_reset();
    partner.replay_timeout = 80;
    reg_write(A_REPLAY_CTRL, 32'h0002_0040);
    rx_line.add_rule(ACT_DROP, MATCH_INIT, 0, 0, 1000000, 0);
    partner.enable = 1;
    monitor.expect_silent = 0;
    reg_write(A_CTRL, 32'h1);
    start = cycle;
    while (monitor.acked != 4 && cycle - start < 1000)
      cycles(1);
    if (monitor.acked != 4)
      fail("INIT acked, advertisement lost: our INIT frame 4 was never acknowledged");
    cycles(40);
    init_before = monitor.init_frames;
    cycles(200);
    if (monitor.init_frames - init_before < 5)
      fail($sformatf("INIT acked, advertisement lost: %0d INIT frames resent in 200 cycles",
                     monitor.init_frames - init_before));
    expect_state(INIT, "INIT acked, advertisement lost");
    rx_line.flush();
    mesh_in.no_grants = 0;
    wait_state(RUN, 2000, "advertisement after the loss");
    start = cycle;
    while (partner.state != RUN && cycle - start < 1000)
      cycles(1);
    if (partner.state != RUN)
      fail("advertisement after the loss: partner not in RUN");
    traffic(1, 1);
    cycles(200);
    drain_all(2000, "advertisement after the loss");

    // Stale copies of the partner's INIT frames after link-up. While no
    // sequenced frame has been accepted they are duplicates, dropped with a
    // fresh ack.
    core_reset(CORE_RESET_CYCLES);
    partner_reset();
    bring_up(BRIDGE_FIRST, 3000);
    wait_quiet(100, 1000, "quiet link before stale INIT");
    for (int i = 0; i < 2; i++) begin
      acks_before = monitor.ack_only;
      partner.stale_init = 2 + 2 * i;
      start = cycle;
      while (monitor.ack_only == acks_before && cycle - start < 200)
        cycles(1);
      if (monitor.ack_only == acks_before)
        fail($sformatf("stale INIT frame %0d: no fresh ack", 2 + 2 * i));
      else if (monitor.last_ack != 4)
        fail($sformatf("stale INIT frame %0d: fresh ack names %0d, expected 4", 2 + 2 * i,
                       monitor.last_ack));
      cycles(50);
    end
    expect_state(RUN, "stale INIT as duplicate");
    expect_reg(A_FAIL_CAUSE, 32'h7, 32'h0, "stale INIT as duplicate");
    expect_shadow_counts("stale INIT as duplicate");
    traffic(1, 1);
    cycles(200);
    drain_all(2000, "traffic after stale INIT");

    // Once a sequenced frame has been accepted, any INIT frame is event 3
    partner.fatal_is_error = 0;
    partner.stale_init = 0;
    wait_state(FAILED, 500, "stale INIT after sequenced frames");
    expect_reg(A_FAIL_CAUSE, 32'h7, 32'h3, "stale INIT after sequenced frames");
    quiet_in_failed();
    expect_lost_flits("stale INIT after sequenced frames");
  endtask

  task automatic test_oneway();
    real tx_rate;
    real rx_rate;
    longint length;

    bring_up(BRIDGE_FIRST, 3000);
    clear_counters();

    // R5: bridge to partner only, credits come back in null frames
    traffic(1, 0);
    cycles(400);
    window_open();
    cycles(1200);
    window_close(tx_rate, rx_rate, length);
    if (tx_rate != 1.0)
      fail($sformatf("one-way to partner: %0.4f frames with both slots per cycle", tx_rate));
    drain_all(2000, "one-way to partner");

    // R5: partner to bridge only, the bridge returns credits in null frames
    traffic(0, 1);
    cycles(400);
    window_open();
    cycles(1200);
    window_close(tx_rate, rx_rate, length);
    if (rx_rate != 1.0)
      fail($sformatf("one-way to bridge: %0.4f frames with both slots per cycle", rx_rate));
    if (window_delivered(DAT) < length - 2)
      fail($sformatf("one-way to bridge: %0d DAT flits out in %0d cycles", window_delivered(DAT), length));
    drain_all(2000, "one-way to bridge");

    // R6: one control network at full rate beside DAT, both ways, with a registered router
    mesh_in.router_delay = 0;
    mesh_in.to_send[REQ] = -1;
    mesh_in.to_send[DAT] = -1;
    partner.to_send[RSP] = -1;
    partner.to_send[DAT] = -1;
    cycles(300);
    window_open();
    cycles(1000);
    window_close(tx_rate, rx_rate, length);
    if (tx_rate != 1.0)
      fail($sformatf("REQ beside DAT: %0.4f transmit frames with both slots per cycle", tx_rate));
    if (rx_rate != 1.0)
      fail($sformatf("RSP beside DAT: %0.4f receive frames with both slots per cycle", rx_rate));
    if (window_delivered(RSP) < length - 2)
      fail($sformatf("RSP beside DAT: %0d RSP flits out in %0d cycles", window_delivered(RSP), length));
    drain_all(2000, "single control network");
    expect_counters(0, 0, 0, 0, 0, "oneway counters");
  endtask

endmodule
