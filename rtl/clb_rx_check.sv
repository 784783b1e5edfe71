// Receive checker. A frame is registered from the PHY at edge 1, its CRC is reduced to four
// partial sums and its header decoded at edge 2, and the CRC, kind and sequence checks are
// registered at edge 3, while the queues take its slots speculatively. At edge 4 the partner's
// ack, nak and credit returns go to the transmit side with our own owed ack and nak.
module clb_rx_check
  import clb_pkg::*;
(
  input  logic                    clk,
  input  logic                    clk_rx,
  input  logic                    core_rst_n,
  input  logic [1:0]              link_state,
  input  logic                    rx_drain,

  input  logic                    phy_rx_valid,
  input  logic [FRAME_WIDTH-1:0]  phy_rx_data,

  output logic                    rxq_write,
  output logic                    rxq_dat_valid,
  output logic [1:0]              rxq_ctl_type,
  output logic [DAT_WIDTH-1:0]    rxq_dat_flit,
  output logic [CTL_WIDTH-1:0]    rxq_ctl_flit,
  output logic                    rxq_accept,

  output logic [SEQ_WIDTH-1:0]    rx_ack_seq,
  output logic                    rx_ack_owed,
  output logic                    rx_nak_owed,
  output logic                    far_valid,
  output logic                    far_ack_valid,
  output logic                    far_nak,
  output logic [SEQ_WIDTH-1:0]    far_ack_seq,
  output logic                    far_credit_valid,
  output logic [CREDIT_WIDTH-1:0] far_credit_req,
  output logic [CREDIT_WIDTH-1:0] far_credit_snp,
  output logic [CREDIT_WIDTH-1:0] far_credit_rsp,
  output logic [CREDIT_WIDTH-1:0] far_credit_dat,
  output logic                    rx_init_done,

  input  logic                    tx_ack_paid,
  input  logic [SEQ_WIDTH-1:0]    tx_ack_paid_seq,
  input  logic                    tx_nak_paid,
  input  logic                    tx_init_acked,

  output logic                    rx_crc_error,
  output logic                    rx_seq_error,
  output logic                    rx_fatal_init,
  output logic                    rx_fatal_sequence,
  output logic                    rx_clock_en
);

  localparam int GROUPS = 4;
  localparam int GROUP_WIDTH = KEPT_WIDTH / GROUPS;
  localparam logic [SEQ_WIDTH-1:0] LAST_INIT_SEQ = 9'd4;
  localparam logic [SEQ_WIDTH-1:0] FIRST_RUN_SEQ = 9'd5;

  logic live;

  assign live = link_state == LINK_INIT || link_state == LINK_RUN;

  // Edge 1: PHY receive register
  logic                   take_frame;
  logic                   valid1;
  logic [FRAME_WIDTH-1:0] frame1;

  // Frames arriving in the drain after DOWN are ignored whole, acks and bad CRCs included
  assign take_frame = phy_rx_valid && live && !rx_drain;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      valid1 <= 1'b0;
    end else begin
      valid1 <= take_frame;
    end
  end

  // The first register is on the free clock with its own enable, so that the receive gate
  // opens on valid1 and never waits for the PHY's valid
  always_ff @(posedge clk) begin
    if (take_frame) begin
      frame1 <= phy_rx_data;
    end
  end

  // Edge 2: CRC partial sums and header decode
  logic [1:0] kind1;
  logic [GROUPS-1:0][15:0] partial;
  logic [GROUPS-1:0][15:0] partial1;

  assign kind1 = frame1[KIND_LSB +: 2];

  // The seed term and the received CRC fold into the lowest group, so a good frame sums to zero
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    for (genvar j = 0; j < CRC_WIDTH; j++) begin : g_bit
      localparam logic [GROUP_WIDTH-1:0] MASK = CRC_ROWS[j*KEPT_WIDTH + GROUP_WIDTH*g +: GROUP_WIDTH];
      if (g == 0) begin : g_fold
        assign partial1[g][j] = ^(frame1[GROUP_WIDTH*g +: GROUP_WIDTH] & MASK) ^ CRC_SEED_TERM[j] ^ frame1[CRC_LSB + j];
      end else begin : g_plain
        assign partial1[g][j] = ^(frame1[GROUP_WIDTH*g +: GROUP_WIDTH] & MASK);
      end
    end
  end

  logic                    valid2;
  logic                    kind_init2;
  logic                    kind_seq2;
  logic                    kind_known2;
  logic [SEQ_WIDTH-1:0]    seq2;
  logic                    seq_init_range2;
  logic                    ack_none2;
  logic                    ack_valid2;
  logic                    nak2;
  logic [SEQ_WIDTH-1:0]    ack_seq2;
  logic [4*CREDIT_WIDTH-1:0] credits2;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      valid2 <= 1'b0;
      rxq_write <= 1'b0;
    end else begin
      valid2 <= valid1 && live;
      rxq_write <= valid1 && live && kind1 == KIND_SEQ;
    end
  end

  always_ff @(posedge clk_rx) begin
    if (valid1) begin
      partial <= partial1;
      kind_init2 <= kind1 == KIND_INIT;
      kind_seq2 <= kind1 == KIND_SEQ;
      kind_known2 <= kind1 != 2'd0;
      seq2 <= frame1[SEQ_LSB +: SEQ_WIDTH];
      seq_init_range2 <= frame1[SEQ_LSB +: SEQ_WIDTH] <= LAST_INIT_SEQ;
      ack_none2 <= frame1[ACK_SEQ_LSB +: SEQ_WIDTH] == 9'd511;
      ack_valid2 <= frame1[ACK_VALID_BIT];
      nak2 <= frame1[NAK_BIT];
      ack_seq2 <= frame1[ACK_SEQ_LSB +: SEQ_WIDTH];
      credits2 <= frame1[CREDIT_REQ_LSB +: 4*CREDIT_WIDTH];
      rxq_dat_valid <= frame1[DAT_VALID_BIT];
      rxq_ctl_type <= frame1[CTL_TYPE_LSB +: 2];
      rxq_dat_flit <= frame1[DAT_LSB +: DAT_WIDTH];
      rxq_ctl_flit <= frame1[CTL_LSB +: CTL_WIDTH];
    end
  end

  // Edge 3: check
  logic [SEQ_WIDTH-1:0] expected_seq;
  logic [SEQ_WIDTH-1:0] last_seq;
  logic                 init_done;
  logic                 nak_outstanding;

  logic                 crc_ok;
  logic                 good;
  logic                 bad;
  logic                 reset_partner;
  logic                 take_ack;
  logic                 in_phase;
  logic                 in_order;
  logic [SEQ_WIDTH-1:0] behind;
  logic                 accept;
  logic                 duplicate;
  logic                 gap;
  logic                 late_init;
  logic                 late_init_duplicate;
  logic                 fatal_init;
  logic                 fatal_sequence;
  logic                 ack_due;
  logic                 nak_due;

  assign crc_ok = (partial[0] ^ partial[1] ^ partial[2] ^ partial[3]) == 16'd0;
  assign good = valid2 && crc_ok && kind_known2;
  assign bad = valid2 && !(crc_ok && kind_known2);

  // An INIT frame that acks none of our frames after our INIT frame 4 was acked comes from a
  // partner that was reset alone. Its ack is not taken, because it names a stale sequence.
  assign reset_partner = good && kind_init2 && init_done && tx_init_acked && ack_none2;
  assign take_ack = good && !reset_partner;

  // Sequence and kind checks
  assign in_phase = good && ((kind_init2 && !init_done) || (kind_seq2 && init_done));
  assign in_order = seq2 == expected_seq;
  assign behind = last_seq - seq2;
  assign accept = in_phase && in_order;
  assign duplicate = in_phase && !in_order && !behind[SEQ_WIDTH-1];
  assign gap = in_phase && !in_order && behind[SEQ_WIDTH-1];
  assign late_init = good && kind_init2 && init_done && !reset_partner;
  assign late_init_duplicate = late_init && expected_seq == FIRST_RUN_SEQ && seq_init_range2;
  assign fatal_init = reset_partner || (late_init && !late_init_duplicate);
  assign fatal_sequence = good && kind_seq2 && !init_done;

  // A gap owes an ack as well as the one nak of its episode
  assign ack_due = accept || duplicate || gap || late_init_duplicate;
  assign nak_due = (bad || gap) && !nak_outstanding;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      expected_seq <= '0;
      last_seq <= 9'd511;
      init_done <= 1'b0;
      nak_outstanding <= 1'b0;
    end else begin
      if (accept) begin
        expected_seq <= expected_seq + 9'd1;
        last_seq <= expected_seq;
      end
      if (accept && kind_init2 && seq2 == LAST_INIT_SEQ) begin
        init_done <= 1'b1;
      end
      if (accept) begin
        nak_outstanding <= 1'b0;
      end else if (nak_due) begin
        nak_outstanding <= 1'b1;
      end
    end
  end

  logic take_ack3;
  logic accept3;
  logic ack_due3;
  logic nak_due3;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      rxq_accept <= 1'b0;
      take_ack3 <= 1'b0;
      accept3 <= 1'b0;
      ack_due3 <= 1'b0;
      nak_due3 <= 1'b0;
      rx_crc_error <= 1'b0;
      rx_seq_error <= 1'b0;
      rx_fatal_init <= 1'b0;
      rx_fatal_sequence <= 1'b0;
    end else begin
      rxq_accept <= accept && kind_seq2;
      take_ack3 <= take_ack;
      accept3 <= accept;
      ack_due3 <= ack_due;
      nak_due3 <= nak_due;
      rx_crc_error <= bad;
      rx_seq_error <= gap && !nak_outstanding;
      rx_fatal_init <= fatal_init;
      rx_fatal_sequence <= fatal_sequence;
    end
  end

  logic                      ack_valid3;
  logic                      nak3;
  logic [SEQ_WIDTH-1:0]      ack_seq3;
  logic [4*CREDIT_WIDTH-1:0] credits3;

  always_ff @(posedge clk_rx) begin
    if (valid2) begin
      ack_valid3 <= ack_valid2;
      nak3 <= nak2;
      ack_seq3 <= ack_seq2;
      credits3 <= credits2;
    end
  end

  // Edge 4: to the transmit side
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      far_valid <= 1'b0;
      far_credit_valid <= 1'b0;
      rx_ack_seq <= 9'd511;
      rx_init_done <= 1'b0;
    end else begin
      far_valid <= take_ack3;
      far_credit_valid <= accept3;
      rx_ack_seq <= last_seq;
      rx_init_done <= init_done;
    end
  end

  always_ff @(posedge clk_rx) begin
    if (take_ack3) begin
      far_ack_valid <= ack_valid3;
      far_nak <= nak3;
      far_ack_seq <= ack_seq3;
    end
    if (accept3) begin
      far_credit_req <= credits3[0 +: CREDIT_WIDTH];
      far_credit_snp <= credits3[CREDIT_WIDTH +: CREDIT_WIDTH];
      far_credit_rsp <= credits3[2*CREDIT_WIDTH +: CREDIT_WIDTH];
      far_credit_dat <= credits3[3*CREDIT_WIDTH +: CREDIT_WIDTH];
    end
  end

  // A pay only clears the ack it carried, and a new ack falling due in the same cycle wins
  logic ack_paid;

  assign ack_paid = tx_ack_paid && tx_ack_paid_seq == rx_ack_seq;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      rx_ack_owed <= 1'b0;
      rx_nak_owed <= 1'b0;
    end else begin
      rx_ack_owed <= ack_due3 || (rx_ack_owed && !ack_paid);
      rx_nak_owed <= nak_due3 || (rx_nak_owed && !tx_nak_paid && !accept3);
    end
  end

  assign rx_clock_en = valid1 || valid2 || take_ack3 || accept3;

  // Icarus, which runs the four-state reset simulation, has no concurrent assertions
`ifndef __ICARUS__
  // Checks
  assert property (@(posedge clk) disable iff (!core_rst_n) rxq_accept |-> $past(rxq_write));
  assert property (@(posedge clk) disable iff (!core_rst_n) !(accept && nak_due));
  assert property (@(posedge clk) disable iff (!core_rst_n) accept3 |-> take_ack3);
  assert property (@(posedge clk) disable iff (!core_rst_n) last_seq + 9'd1 == expected_seq);
`endif

endmodule
