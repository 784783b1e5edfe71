// Frame select and PHY transmit register.
// At transmit edge 4 we take a replayed frame, else the new frame in the packer
// register, else an ack-only frame when an ack or nak is owed, and insert the
// live header. At edge 5 the CRC is completed from the stored kept CRC and the
// live header's own share, so the wide CRC never sits on this path. A null
// frame leaves only 16 or more cycles after the previous frame, except for an
// owed nak, which leaves in the next free cycle.
module clb_tx_frame
  import clb_pkg::*;
(
  input  logic                             clk,
  input  logic                             clk_tx,
  input  logic                             core_rst_n,
  input  logic [1:0]                       link_state,

  input  logic                             pack_valid,
  input  logic [FRAME_WIDTH-1:0]           pack_frame,
  input  logic                             replay_valid,
  input  logic [FRAME_WIDTH-1:0]           replay_frame,
  input  logic                             replay_hold,
  input  logic                             null_pack,

  input  logic [SEQ_WIDTH-1:0]             rx_ack_seq,
  input  logic                             rx_ack_owed,
  input  logic                             rx_nak_owed,

  output logic                             null_due,
  output logic                             tx_ack_paid,
  output logic [SEQ_WIDTH-1:0]             tx_ack_paid_seq,
  output logic                             tx_nak_paid,

  output logic                             phy_tx_valid,
  output logic [FRAME_WIDTH-1:0]           phy_tx_data,
  output logic [2:0]                       frame_lost,
  output logic                             clock_en
);

  // ack-only frame: kind 3, sequence number 0, everything else zero
  localparam logic [KEPT_WIDTH-1:0] ACK_ONLY_KEPT = KEPT_WIDTH'(KIND_ACK) << KIND_LSB;
  localparam logic [CRC_WIDTH-1:0] ACK_ONLY_CRC = crc16(ACK_ONLY_KEPT);
  localparam logic [FRAME_WIDTH-1:0] ACK_ONLY_FRAME = {ACK_ONLY_CRC, ACK_ONLY_KEPT};

  // spacing counter saturates at 15, meaning 15 or more cycles
  localparam logic [3:0] SINCE_MAX = 4'd15;
  localparam logic [3:0] SINCE_PACK = 4'd14;

  logic                     live;
  logic                     nak_due;
  logic                     send_replay;
  logic                     send_new;
  logic                     send_ack_only;
  logic                     send;
  logic [3:0]               since_last;
  logic [LIVE_WIDTH-1:0]    live_header;
  logic [FRAME_WIDTH-1:0]   frame_base;
  logic                     frame_valid;
  logic                     frame_new;
  logic [FRAME_WIDTH-1:0]   frame;

  assign live = link_state == LINK_INIT || link_state == LINK_RUN;

  // The owed nak stays up for one cycle after the frame that paid it
  assign nak_due = rx_nak_owed && !tx_nak_paid;

  // edge-4 select
  assign send_replay = live && replay_valid;
  assign send_new = live && pack_valid && !replay_valid;
  assign send_ack_only = live && !replay_valid && !pack_valid && !replay_hold && (nak_due || (rx_ack_owed && since_last == SINCE_MAX && !null_pack));
  assign send = send_replay || send_new || send_ack_only;

  // A packed null frame is selected one edge later, so it may be packed at 14
  assign null_due = since_last >= SINCE_PACK;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      since_last <= SINCE_MAX;
    end else if (send) begin
      since_last <= 4'd0;
    end else if (since_last != SINCE_MAX) begin
      since_last <= since_last + 4'd1;
    end
  end

  // The ack-only frame is the default, so the late select only enables the register
  assign live_header = {nak_due, 1'b1, rx_ack_seq};

  always_comb begin
    frame_base = ACK_ONLY_FRAME;
    if (replay_valid) begin
      frame_base = replay_frame;
    end else if (pack_valid) begin
      frame_base = pack_frame;
    end
  end

  always_ff @(posedge clk_tx) begin
    if (send) begin
      frame <= frame_base;
      frame[LIVE_LSB +: LIVE_WIDTH] <= live_header;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      frame_valid <= 1'b0;
      frame_new <= 1'b0;
      tx_ack_paid <= 1'b0;
      tx_ack_paid_seq <= '0;
      tx_nak_paid <= 1'b0;
    end else begin
      frame_valid <= send;
      frame_new <= send_new;
      tx_ack_paid <= send;
      tx_nak_paid <= send && nak_due;
      if (send) begin
        tx_ack_paid_seq <= rx_ack_seq;
      end
    end
  end

  // edge 5: CRC completion and the PHY transmit register
  always_ff @(posedge clk_tx) begin
    if (frame_valid) begin
      phy_tx_data[KEPT_WIDTH-1:0] <= frame[KEPT_WIDTH-1:0];
      phy_tx_data[CRC_LSB +: CRC_WIDTH] <= frame[CRC_LSB +: CRC_WIDTH] ^ crc16_live(frame[LIVE_LSB +: LIVE_WIDTH]);
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      phy_tx_valid <= 1'b0;
    end else begin
      phy_tx_valid <= frame_valid && live;
    end
  end

  // Flits that never reach the PHY. The packer register and a new frame in
  // the frame register are dropped when the link leaves RUN for FAILED; their
  // flits have not left, so they are counted with the rest that FAILED
  // discards. A replayed frame's flits left when it was first sent.
  function automatic logic [1:0] flit_count(input logic [FRAME_WIDTH-1:0] f);
    return 2'(f[DAT_VALID_BIT]) + 2'(f[CTL_TYPE_LSB +: 2] != CTL_NONE);
  endfunction

  assign frame_lost = live ? 3'd0
                    : 3'(pack_valid ? flit_count(pack_frame) : 2'd0)
                    + 3'(frame_valid && frame_new ? flit_count(frame) : 2'd0);

  assign clock_en = send || frame_valid;

  // A replayed and a new frame never reach the select together
  always_ff @(posedge clk) begin
    if (core_rst_n) begin
      assert (!(replay_valid && pack_valid));
    end
  end

endmodule
