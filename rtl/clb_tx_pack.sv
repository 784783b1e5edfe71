// Frame packer, the register at transmit edge 3.
// A frame is packed from the arbiter's pick, as one of the five INIT frames,
// or as a sequenced null frame that only carries credit returns. It takes the
// next sequence number and the kept CRC, which covers the frame with its live
// header as zero. The DAT slot comes straight from the staging read, so its
// CRC share is a flat XOR tree on the register file outputs and nothing else
// sits behind that read in the cycle.
module clb_tx_pack
  import clb_pkg::*;
(
  input  logic                             clk,
  input  logic                             clk_tx,
  input  logic                             core_rst_n,
  input  logic [1:0]                       link_state,
  input  logic                             init_start,
  input  logic [7:0]                       limit_req,
  input  logic [7:0]                       limit_snp,
  input  logic [7:0]                       limit_rsp,
  input  logic [7:0]                       limit_dat,

  input  logic                             replay_hold,
  input  logic                             window_open,
  input  logic                             null_due,
  input  logic                             rx_nak_owed,

  input  logic                             pick_dat_valid,
  input  logic [1:0]                       pick_ctl_type,
  input  logic [CTL_WIDTH-1:0]             pick_ctl_flit,
  input  logic [DAT_WIDTH-1:0]             dat_rdata,

  input  logic [7:0]                       ret_count_req,
  input  logic [7:0]                       ret_count_snp,
  input  logic [7:0]                       ret_count_rsp,
  input  logic [7:0]                       ret_count_dat,
  output logic                             ret_take,
  output logic [CREDIT_WIDTH-1:0]          ret_take_req,
  output logic [CREDIT_WIDTH-1:0]          ret_take_snp,
  output logic [CREDIT_WIDTH-1:0]          ret_take_rsp,
  output logic [CREDIT_WIDTH-1:0]          ret_take_dat,

  output logic                             pack_valid,
  output logic [FRAME_WIDTH-1:0]           pack_frame,
  output logic [SEQ_WIDTH-1:0]             next_seq,
  output logic                             null_pack,
  output logic                             clock_en
);

  localparam int REST_WIDTH = KEPT_WIDTH - DAT_WIDTH;
  localparam logic [SEQ_WIDTH-1:0] LAST_INIT_SEQ = 9'd4;

  logic                                link_run;
  logic                                init_active;
  logic                                flit_pack;
  logic                                init_mode;
  logic                                init_pack;
  logic                                pack;
  logic                                frame_write;
  logic [3:0][7:0]                     ret_count;
  logic [3:0][CREDIT_WIDTH-1:0]        ret_taken;
  logic [3:0][7:0]                     ret_available;
  logic [3:0][7:0]                     ret_available_next;
  logic                                ret_taking;
  logic [3:0][CREDIT_WIDTH-1:0]        ret_amount;
  logic [3:0][7:0]                     limit;
  logic [3:0][7:0]                     advertise_left;
  logic [3:0][CREDIT_WIDTH-1:0]        advertised;
  logic                                returns_pending;
  logic [4*CREDIT_WIDTH-1:0]           credit_field;
  logic [CTL_WIDTH-1:0]                ctl_slot;
  logic [REST_WIDTH-1:0]               frame_rest;
  logic [15:0]                         rest_crc;
  logic [15:0]                         dat_crc;
  logic [15:0]                         kept_crc;

  assign link_run = link_state == LINK_RUN;

  // INIT frames 0 to 4, armed on entering INIT
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      init_active <= 1'b0;
    end else if (init_start) begin
      init_active <= 1'b1;
    end else if (init_pack && next_seq == LAST_INIT_SEQ) begin
      init_active <= 1'b0;
    end
  end

  // The first INIT frame goes out from sequence number 0
  always_ff @(posedge clk) begin
    if (core_rst_n && init_start) begin
      assert (next_seq == '0);
    end
  end

  // Credit returns available to the next frame. We register the count less
  // the takes that the receive queues have not yet subtracted, so that the
  // subtraction stays out of the CRC cycle. Entries freed in the last cycle
  // are left for the frame after.
  assign ret_count = {ret_count_dat, ret_count_rsp, ret_count_snp, ret_count_req};
  assign ret_taken = {ret_take_dat, ret_take_rsp, ret_take_snp, ret_take_req};
  assign ret_taking = flit_pack || null_pack;

  for (genvar net = 0; net < 4; net++) begin : g_return
    assign ret_amount[net] = (ret_available[net] > 8'd31) ? 5'd31 : ret_available[net][4:0];
    assign ret_available_next[net] = ret_count[net] - 8'(ret_taken[net]) - (ret_taking ? 8'(ret_amount[net]) : 8'd0);

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        ret_available[net] <= 8'd0;
      end else begin
        ret_available[net] <= ret_available_next[net];
      end
    end

    always_ff @(posedge clk) begin
      if (core_rst_n) begin
        assert (ret_count[net] >= 8'(ret_taken[net]));
        assert (ret_available[net] <= ret_count[net] - 8'(ret_taken[net]));
      end
    end
  end

  assign returns_pending = ret_available != '0;

  // INIT advertisement: each INIT frame carries up to 31 of what is left of
  // the limit, so frame i carries min(31, max(0, limit - 31 i))
  assign limit = {limit_dat, limit_rsp, limit_snp, limit_req};

  for (genvar net = 0; net < 4; net++) begin : g_advertise
    assign advertised[net] = (advertise_left[net] > 8'd31) ? 5'd31 : advertise_left[net][4:0];

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        advertise_left[net] <= 8'd0;
      end else if (init_start) begin
        advertise_left[net] <= limit[net];
      end else if (init_pack) begin
        advertise_left[net] <= advertise_left[net] - 8'(advertised[net]);
      end
    end
  end

  // what goes into this frame
  assign flit_pack = link_run && (pick_dat_valid || pick_ctl_type != CTL_NONE);
  assign init_mode = init_active && link_state == LINK_INIT;
  assign init_pack = init_mode && !replay_hold;
  assign null_pack = link_run && !replay_hold && window_open && null_due && returns_pending && !rx_nak_owed && !flit_pack && !pack_valid;
  assign pack = flit_pack || init_pack || null_pack;

  // The register may also load when an INIT or null frame only might go.
  // This keeps the replay hold and the credit logic off the wide enable, and
  // the extra load is unused because pack_valid stays low.
  assign frame_write = flit_pack || init_mode || (link_run && null_due && !pack_valid && returns_pending);

  // Fields other than the DAT slot. In INIT the packer makes INIT frames
  // only, so the kind follows the mode and the late replay hold stays out of
  // the CRC.
  assign credit_field = init_mode ? advertised : ret_amount;
  assign ctl_slot = (pick_ctl_type != CTL_NONE) ? pick_ctl_flit : '0;

  assign frame_rest = {
    3'b000,
    init_mode ? KIND_INIT : KIND_SEQ,
    11'd0,
    credit_field,
    pick_ctl_type,
    pick_dat_valid,
    next_seq,
    ctl_slot
  };

  // kept CRC: the DAT share is gated only after its XOR tree
  assign rest_crc = crc16_linear({frame_rest, DAT_WIDTH'(0)});
  assign dat_crc = crc16_linear({REST_WIDTH'(0), dat_rdata});
  assign kept_crc = CRC_SEED_TERM ^ rest_crc ^ (dat_crc & {16{pick_dat_valid}});

  // packer register
  always_ff @(posedge clk_tx) begin
    if (frame_write) begin
      pack_frame[DAT_LSB +: DAT_WIDTH] <= pick_dat_valid ? dat_rdata : '0;
      pack_frame[CTL_LSB +: REST_WIDTH] <= frame_rest;
      pack_frame[CRC_LSB +: CRC_WIDTH] <= kept_crc;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      pack_valid <= 1'b0;
      ret_take <= 1'b0;
      next_seq <= '0;
    end else begin
      pack_valid <= pack;
      ret_take <= ret_taking;
      if (pack) begin
        next_seq <= next_seq + 1'b1;
      end
    end
  end

  // the amounts are the frame's own credit fields
  assign ret_take_req = pack_frame[CREDIT_REQ_LSB +: CREDIT_WIDTH] & {CREDIT_WIDTH{ret_take}};
  assign ret_take_snp = pack_frame[CREDIT_SNP_LSB +: CREDIT_WIDTH] & {CREDIT_WIDTH{ret_take}};
  assign ret_take_rsp = pack_frame[CREDIT_RSP_LSB +: CREDIT_WIDTH] & {CREDIT_WIDTH{ret_take}};
  assign ret_take_dat = pack_frame[CREDIT_DAT_LSB +: CREDIT_WIDTH] & {CREDIT_WIDTH{ret_take}};

  assign clock_en = frame_write;

  // one source per frame, and no pick outside RUN and FAILED
  always_ff @(posedge clk) begin
    if (core_rst_n) begin
      assert (!(init_pack && (flit_pack || null_pack)));
    end
    if (core_rst_n && (pick_dat_valid || pick_ctl_type != CTL_NONE)) begin
      assert (link_state == LINK_RUN || link_state == LINK_FAILED);
    end
  end

endmodule
