// Transmit arbiter and far credit counts.
// Every cycle in RUN we pick at most one DAT flit and one control flit for the
// next frame, each only against a far credit of its network. The control slot
// goes round robin over REQ, SNP and RSP, starting after the network served
// last. Picking stops at once while a replay is pending or running, and when
// the replay window is nearly full.
module clb_tx_arb
  import clb_pkg::*;
(
  input  logic                             clk,
  input  logic                             clk_tx,
  input  logic                             core_rst_n,
  input  logic [1:0]                       link_state,
  input  logic                             replay_hold,
  input  logic                             window_open,

  input  logic                             far_credit_valid,
  input  logic [CREDIT_WIDTH-1:0]          far_credit_req,
  input  logic [CREDIT_WIDTH-1:0]          far_credit_snp,
  input  logic [CREDIT_WIDTH-1:0]          far_credit_rsp,
  input  logic [CREDIT_WIDTH-1:0]          far_credit_dat,

  input  logic [2:0]                       ctl_ready,
  input  logic                             dat_ready,
  input  logic [2:0][CTL_WIDTH-1:0]        ctl_head,
  output logic [2:0]                       pick_ctl,
  output logic                             pick_dat,

  output logic                             pick_dat_valid,
  output logic [1:0]                       pick_ctl_type,
  output logic [CTL_WIDTH-1:0]             pick_ctl_flit,
  output logic [1:0]                       pick_lost,
  output logic                             clock_en
);

  // network order: REQ, SNP, RSP, DAT
  localparam int NETWORKS = 4;
  localparam int DAT_NETWORK = 3;
  localparam logic [7:0] FAR_CREDIT_MAX = 8'd128;

  logic                         link_run;
  logic                         pick_enable;
  logic [NETWORKS-1:0][7:0]     far_credits;
  logic [NETWORKS-1:0][7:0]     far_add;
  logic [NETWORKS-1:0]          far_take;
  logic [NETWORKS-1:0]          has_credit;
  logic [2:0]                   ctl_candidate;
  logic [1:0]                   last_served;
  logic [1:0]                   ctl_type_next;
  logic [CTL_WIDTH-1:0]         ctl_flit_next;

  assign link_run = link_state == LINK_RUN;
  assign pick_enable = link_run && !replay_hold && window_open;

  // far credits
  assign far_add[0] = far_credit_valid ? 8'(far_credit_req) : 8'd0;
  assign far_add[1] = far_credit_valid ? 8'(far_credit_snp) : 8'd0;
  assign far_add[2] = far_credit_valid ? 8'(far_credit_rsp) : 8'd0;
  assign far_add[3] = far_credit_valid ? 8'(far_credit_dat) : 8'd0;
  assign far_take = {pick_dat, pick_ctl};

  for (genvar net = 0; net < NETWORKS; net++) begin : g_far_credit
    assign has_credit[net] = far_credits[net] != 8'd0;

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        far_credits[net] <= 8'd0;
      end else begin
        far_credits[net] <= far_credits[net] + far_add[net] - 8'(far_take[net]);
      end
    end

    // A flit leaves only with a far credit, and the partner never returns
    // more than its queue holds
    always_ff @(posedge clk) begin
      if (core_rst_n && far_take[net]) begin
        assert (has_credit[net]);
      end
      if (core_rst_n) begin
        assert (far_credits[net] <= FAR_CREDIT_MAX);
      end
    end
  end

  // DAT slot, oldest staged flit
  assign pick_dat = pick_enable && dat_ready && has_credit[DAT_NETWORK];

  // control slot, round robin after the network served last
  assign ctl_candidate = ctl_ready & has_credit[2:0] & {3{pick_enable}};

  always_comb begin
    pick_ctl = 3'b000;
    case (last_served)
      2'd0: begin
        if (ctl_candidate[1]) begin
          pick_ctl = 3'b010;
        end else if (ctl_candidate[2]) begin
          pick_ctl = 3'b100;
        end else if (ctl_candidate[0]) begin
          pick_ctl = 3'b001;
        end
      end
      2'd1: begin
        if (ctl_candidate[2]) begin
          pick_ctl = 3'b100;
        end else if (ctl_candidate[0]) begin
          pick_ctl = 3'b001;
        end else if (ctl_candidate[1]) begin
          pick_ctl = 3'b010;
        end
      end
      default: begin
        if (ctl_candidate[0]) begin
          pick_ctl = 3'b001;
        end else if (ctl_candidate[1]) begin
          pick_ctl = 3'b010;
        end else if (ctl_candidate[2]) begin
          pick_ctl = 3'b100;
        end
      end
    endcase
  end

  always_comb begin
    ctl_type_next = CTL_NONE;
    ctl_flit_next = ctl_head[2];
    if (pick_ctl[0]) begin
      ctl_type_next = CTL_REQ;
      ctl_flit_next = ctl_head[0];
    end else if (pick_ctl[1]) begin
      ctl_type_next = CTL_SNP;
      ctl_flit_next = ctl_head[1];
    end else if (pick_ctl[2]) begin
      ctl_type_next = CTL_RSP;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      last_served <= 2'd2;
    end else if (pick_ctl != 3'b000) begin
      last_served <= ctl_type_next - 2'd1;
    end
  end

  // pick register
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      pick_dat_valid <= 1'b0;
      pick_ctl_type <= CTL_NONE;
    end else begin
      pick_dat_valid <= pick_dat;
      pick_ctl_type <= ctl_type_next;
    end
  end

  always_ff @(posedge clk_tx) begin
    if (pick_ctl != 3'b000) begin
      pick_ctl_flit <= ctl_flit_next;
    end
  end

  // The packer takes a pick only in RUN, so one left over when the link fails is lost
  assign pick_lost = link_run ? 2'd0 : 2'(pick_dat_valid) + 2'(pick_ctl_type != CTL_NONE);

  assign clock_en = pick_ctl != 3'b000;

  always_ff @(posedge clk) begin
    if (core_rst_n) begin
      assert ((pick_ctl & (pick_ctl - 3'b001)) == 3'b000);
    end
  end

endmodule
