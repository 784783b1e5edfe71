// Go-back-N replay buffer, ack pointer and replay timer.
// Every packed frame is written at transmit edge 4 into four single-port
// 256x128 RAMs at the low 8 bits of its sequence number. A nak or a timer
// expiry starts a replay, which reads one frame per cycle up to next_seq - 1
// once the pick and packer registers have drained into the RAM, so a read and
// a write never meet on one edge. Acks free frames and skip the replay past
// frames that they cover.
module clb_replay
  import clb_pkg::*;
(
  input  logic                             clk,
  input  logic                             clk_tx,
  input  logic                             core_rst_n,
  input  logic [1:0]                       link_state,
  input  logic                             rx_init_done,
  input  logic [15:0]                      replay_timeout,
  input  logic [3:0]                       fail_limit,

  input  logic                             far_valid,
  input  logic                             far_ack_valid,
  input  logic                             far_nak,
  input  logic [SEQ_WIDTH-1:0]             far_ack_seq,

  input  logic                             pack_valid,
  input  logic [FRAME_WIDTH-1:0]           pack_frame,
  input  logic [SEQ_WIDTH-1:0]             next_seq,
  input  logic                             pick_pending,

  output logic                             replay_hold,
  output logic                             window_open,
  output logic                             replay_valid,
  output logic [FRAME_WIDTH-1:0]           replay_frame,

  output logic                             tx_init_acked,
  output logic                             tx_fatal_window,
  output logic                             tx_fatal_timeouts,
  output logic                             tx_replay_start,
  output logic                             tx_timeout,
  output logic                             tx_replay_active,
  output logic                             clock_en
);

  localparam int RAMS = FRAME_WIDTH / 128;
  localparam logic [SEQ_WIDTH-1:0] LAST_INIT_SEQ = 9'd4;
  localparam logic [SEQ_WIDTH-1:0] RUN_FIRST_SEQ = 9'd5;

  // A pick is allowed while at most 253 frames are outstanding, because
  // window_open is one cycle old and up to three more frames can be packed
  // before the pick itself is counted.
  localparam logic [SEQ_WIDTH-1:0] WINDOW_PICK_LIMIT = 9'd253;

  logic                   live;
  logic                   in_init;
  logic [SEQ_WIDTH-1:0]   oldest_seq;
  logic [SEQ_WIDTH-1:0]   ack_offset;
  logic [SEQ_WIDTH-1:0]   replay_offset;
  logic [SEQ_WIDTH-1:0]   outstanding;
  logic                   ack_repeat;
  logic                   far_seen;
  logic                   far_seen_nak;
  logic [SEQ_WIDTH-1:0]   far_seen_seq;
  logic                   ack_seen;
  logic                   ack_in_window;
  logic                   ack_progress;
  logic                   ack_moves;
  logic                   nak_seen;
  logic                   nak_taken;
  logic                   replay_on;
  logic                   replay_from_init;
  logic                   init_replay_over;
  logic [SEQ_WIDTH-1:0]   replay_seq;
  logic                   read;
  logic                   write;
  logic [7:0]             ram_addr;
  logic [SEQ_WIDTH-1:0]   read_seq_next;
  logic                   read_on_next;
  logic [SEQ_WIDTH-1:0]   after_ack;
  logic                   skip;
  logic [SEQ_WIDTH-1:0]   replay_seq_next;
  logic                   replay_on_next;
  logic                   counting;
  logic [15:0]            timer;
  logic                   timer_hit;
  logic                   expire;
  logic [3:0]             timeouts_in_row;
  logic                   timeouts_fatal;

  assign live = link_state == LINK_INIT || link_state == LINK_RUN;
  assign in_init = link_state == LINK_INIT;

  // We keep oldest_seq = acked_seq + 1 (acked_seq starts at 511), so every
  // window test is one subtraction from it
  assign outstanding = next_seq - oldest_seq;

  // The partner's ack and nak are registered here before they are judged,
  // because they cross from the receive half and the window check, the skip
  // and the replay restart behind them would not fit in the same cycle.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      far_seen <= 1'b0;
      far_seen_nak <= 1'b0;
      far_seen_seq <= '0;
    end else begin
      far_seen <= far_valid && far_ack_valid;
      far_seen_nak <= far_nak;
      far_seen_seq <= far_ack_seq;
    end
  end

  assign ack_seen = live && far_seen;
  assign ack_offset = far_seen_seq - oldest_seq;
  assign ack_repeat = ack_offset == '1;
  assign ack_in_window = ack_repeat || ack_offset < outstanding;
  assign ack_progress = ack_seen && !ack_repeat && ack_offset < outstanding;
  assign nak_taken = ack_seen && ack_in_window && far_seen_nak;
  assign after_ack = far_seen_seq + 1'b1;

  // The timer and the timeout count use the ack before the window check, to
  // keep them off the long path. An ack outside the window is fatal anyway.
  assign ack_moves = ack_seen && !ack_repeat;
  assign nak_seen = ack_seen && far_seen_nak;

  // RAM port: the packer's write goes first, reads wait for both registers.
  // A replay of INIT frames reads nothing more once the link is in RUN.
  assign init_replay_over = replay_from_init && !in_init;
  assign write = pack_valid;
  assign read = live && replay_on && !init_replay_over && !pack_valid && !pick_pending;
  assign ram_addr = write ? pack_frame[SEQ_LSB +: 8] : replay_seq[7:0];

  for (genvar slice = 0; slice < RAMS; slice++) begin : g_ram
    clb_ram_256x128 u_ram (
      .clk   (clk_tx),
      .ce    (write || read),
      .we    (write),
      .addr  (ram_addr),
      .wdata (pack_frame[slice*128 +: 128]),
      .rdata (replay_frame[slice*128 +: 128])
    );
  end

  // Replay pointer: the read, then acks that cover it, then a nak or a
  // timeout. Entering RUN cancels a replay of INIT frames.
  assign read_seq_next = read ? replay_seq + 1'b1 : replay_seq;
  assign read_on_next = replay_on && !(read && read_seq_next == next_seq) && !init_replay_over;

  // The skip compares the pointer before this cycle's read, which gives the
  // same result and keeps the read off the compare
  assign replay_offset = replay_seq - oldest_seq;
  assign skip = ack_progress && replay_on && replay_offset <= ack_offset;

  always_comb begin
    replay_seq_next = read_seq_next;
    replay_on_next = read_on_next;
    if (skip) begin
      replay_seq_next = after_ack;
      replay_on_next = read_on_next && after_ack != next_seq;
    end
    if (nak_taken) begin
      replay_seq_next = after_ack;
      replay_on_next = after_ack != next_seq;
    end else if (expire) begin
      replay_seq_next = in_init ? '0 : oldest_seq;
      replay_on_next = !timeouts_fatal;
    end
    if (!live) begin
      replay_on_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      replay_on <= 1'b0;
      replay_from_init <= 1'b0;
      replay_seq <= '0;
      replay_valid <= 1'b0;
    end else begin
      replay_on <= replay_on_next;
      replay_seq <= replay_seq_next;
      replay_valid <= read;
      if (nak_taken || expire) begin
        replay_from_init <= in_init;
      end else if (!replay_on) begin
        replay_from_init <= 1'b0;
      end
    end
  end

  // ack pointer
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      oldest_seq <= '0;
      tx_init_acked <= 1'b0;
    end else if (ack_progress) begin
      oldest_seq <= after_ack;
      if (in_init && far_seen_seq == LAST_INIT_SEQ) begin
        tx_init_acked <= 1'b1;
      end
    end
  end

  // Replay timer. In INIT it also runs with nothing outstanding once all INIT
  // frames are packed, so that they are sent again until the partner's
  // advertisement is complete. timer_hit is registered one count ahead. The
  // expiry is dropped when a nak or an ack naming a new frame comes in the
  // same cycle.
  assign counting = live && !replay_on && (outstanding != '0 || (in_init && next_seq == RUN_FIRST_SEQ && !rx_init_done));
  assign expire = timer_hit && counting && !ack_moves && !nak_seen;
  assign timeouts_fatal = !in_init && {1'b0, timeouts_in_row} + 5'd1 >= {1'b0, fail_limit};

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      timer <= 16'd0;
      timer_hit <= 1'b0;
    end else if (!counting || ack_moves || nak_seen || timer_hit) begin
      timer <= 16'd0;
      timer_hit <= 1'b0;
    end else begin
      timer <= timer + 16'd1;
      timer_hit <= {1'b0, timer} + 17'd2 >= {1'b0, replay_timeout};
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      timeouts_in_row <= 4'd0;
    end else if (ack_moves) begin
      timeouts_in_row <= 4'd0;
    end else if (expire && !in_init && !timeouts_fatal) begin
      timeouts_in_row <= timeouts_in_row + 4'd1;
    end
  end

  // events
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      tx_fatal_window <= 1'b0;
      tx_fatal_timeouts <= 1'b0;
      tx_replay_start <= 1'b0;
      tx_timeout <= 1'b0;
      window_open <= 1'b0;
    end else begin
      tx_fatal_window <= ack_seen && !ack_in_window;
      tx_fatal_timeouts <= expire && timeouts_fatal;
      tx_replay_start <= (nak_taken && after_ack != next_seq) || (expire && !timeouts_fatal);
      tx_timeout <= expire;
      window_open <= outstanding <= WINDOW_PICK_LIMIT;
    end
  end

  // The arbiter and packer stop as soon as a nak arrives or the timer is
  // about to expire, before either is checked
  assign replay_hold = replay_on || timer_hit || (far_valid && far_nak) || (far_seen && far_seen_nak);
  assign tx_replay_active = replay_on;
  assign clock_en = write || read;

  // checks
  always_ff @(posedge clk) begin
    if (core_rst_n) begin
      assert (!(write && read));
      assert (outstanding <= 9'd256 || !live);
    end
    if (core_rst_n && read) begin
      assert (replay_seq != next_seq);
      assert (in_init || replay_offset < outstanding);
    end
  end

endmodule
