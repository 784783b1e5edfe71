// CHI input registers and link-layer credits towards the mesh.
// We grant a channel one credit per cycle while the link is in RUN, fewer than
// 15 are outstanding, and the outstanding credits together with the flits held
// in the input register and the staging stay below the staging capacity. A flit
// is taken only against an outstanding credit in RUN. Any other flit, and any
// flit still held when the link leaves RUN, is dropped and counted as lost.
module clb_chi_ingress
  import clb_pkg::*;
#(
  parameter int CTL_DEPTH = 8,
  localparam int COUNT_WIDTH = $clog2(CTL_DEPTH + 1)
) (
  input  logic                             clk,
  input  logic                             core_rst_n,
  input  logic [1:0]                       link_state,

  input  logic                             chi_rxreq_flitv,
  input  logic [REQ_WIDTH-1:0]             chi_rxreq_flit,
  output logic                             chi_rxreq_lcrdv,
  input  logic                             chi_rxsnp_flitv,
  input  logic [SNP_WIDTH-1:0]             chi_rxsnp_flit,
  output logic                             chi_rxsnp_lcrdv,
  input  logic                             chi_rxrsp_flitv,
  input  logic [RSP_WIDTH-1:0]             chi_rxrsp_flit,
  output logic                             chi_rxrsp_lcrdv,
  input  logic                             chi_rxdat_flitv,
  input  logic [DAT_WIDTH-1:0]             chi_rxdat_flit,
  output logic                             chi_rxdat_lcrdv,

  input  logic [6:0]                       stage_dat_count,
  input  logic [2:0][COUNT_WIDTH-1:0]      stage_ctl_count,
  input  logic [7:0]                       stage_lost,
  input  logic [1:0]                       pick_lost,
  input  logic [2:0]                       frame_lost,

  output logic [2:0]                       in_ctl_write,
  output logic [2:0][CTL_WIDTH-1:0]        in_ctl_flit,
  output logic                             in_dat_write,
  output logic [DAT_WIDTH-1:0]             in_dat_flit,

  output logic [7:0]                       tx_lost_add
);

  // channel order: REQ, SNP, RSP, DAT
  localparam int CHANNELS = 4;
  localparam int DAT_CHANNEL = 3;
  localparam int DAT_CAPACITY = 64;
  localparam logic [3:0] MESH_CREDIT_MAX = 4'd15;

  logic                         link_run;
  logic [CHANNELS-1:0]          flitv;
  logic [CHANNELS-1:0]          accept;
  logic [CHANNELS-1:0]          drop;
  logic [CHANNELS-1:0]          dropped;
  logic [CHANNELS-1:0]          use_credit;
  logic [CHANNELS-1:0]          grant_next;
  logic [CHANNELS-1:0]          grant;
  logic [CHANNELS-1:0]          held;
  logic [CHANNELS-1:0][3:0]     mesh_credits;
  logic [CHANNELS-1:0][7:0]     stage_count;
  logic [REQ_WIDTH-1:0]         req_flit;
  logic [SNP_WIDTH-1:0]         snp_flit;
  logic [RSP_WIDTH-1:0]         rsp_flit;
  logic [DAT_WIDTH-1:0]         dat_flit;
  logic [2:0]                   dropped_count;
  logic [2:0]                   discarded_count;

  assign link_run = link_state == LINK_RUN;

  assign flitv = {chi_rxdat_flitv, chi_rxrsp_flitv, chi_rxsnp_flitv, chi_rxreq_flitv};

  assign stage_count[0] = 8'(stage_ctl_count[0]);
  assign stage_count[1] = 8'(stage_ctl_count[1]);
  assign stage_count[2] = 8'(stage_ctl_count[2]);
  assign stage_count[3] = 8'(stage_dat_count);

  // credits per channel
  for (genvar ch = 0; ch < CHANNELS; ch++) begin : g_channel
    localparam int CAPACITY = (ch == DAT_CHANNEL) ? DAT_CAPACITY : CTL_DEPTH;

    logic [7:0] committed;

    assign use_credit[ch] = flitv[ch] && mesh_credits[ch] != 4'd0;
    assign accept[ch] = use_credit[ch] && link_run;
    assign drop[ch] = flitv[ch] && !accept[ch];

    assign committed = 8'(mesh_credits[ch]) + 8'(held[ch]) + stage_count[ch];
    assign grant_next[ch] = link_run && mesh_credits[ch] != MESH_CREDIT_MAX && committed < 8'(CAPACITY);

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        grant[ch] <= 1'b0;
        held[ch] <= 1'b0;
        mesh_credits[ch] <= 4'd0;
      end else begin
        grant[ch] <= grant_next[ch];
        held[ch] <= accept[ch];
        if (grant_next[ch] && !use_credit[ch]) begin
          mesh_credits[ch] <= mesh_credits[ch] + 4'd1;
        end else if (!grant_next[ch] && use_credit[ch]) begin
          mesh_credits[ch] <= mesh_credits[ch] - 4'd1;
        end
      end
    end

    // The staging never holds more than it granted room for
    always_ff @(posedge clk) begin
      if (core_rst_n) begin
        assert (committed <= 8'(CAPACITY));
      end
    end
  end

  assign chi_rxreq_lcrdv = grant[0];
  assign chi_rxsnp_lcrdv = grant[1];
  assign chi_rxrsp_lcrdv = grant[2];
  assign chi_rxdat_lcrdv = grant[3];

  // Input registers, on the free clock with their own enables. A branch gate opened by a
  // flit valid would have to see it before the clock reaches the root of the tree.
  always_ff @(posedge clk) begin
    if (chi_rxreq_flitv) begin
      req_flit <= chi_rxreq_flit;
    end
  end

  always_ff @(posedge clk) begin
    if (chi_rxsnp_flitv) begin
      snp_flit <= chi_rxsnp_flit;
    end
  end

  always_ff @(posedge clk) begin
    if (chi_rxrsp_flitv) begin
      rsp_flit <= chi_rxrsp_flit;
    end
  end

  always_ff @(posedge clk) begin
    if (chi_rxdat_flitv) begin
      dat_flit <= chi_rxdat_flit;
    end
  end

  // to the staging, only while the link is in RUN
  assign in_ctl_write = held[2:0] & {3{link_run}};
  assign in_dat_write = held[DAT_CHANNEL] && link_run;
  assign in_ctl_flit[0] = CTL_WIDTH'(req_flit);
  assign in_ctl_flit[1] = CTL_WIDTH'(snp_flit);
  assign in_ctl_flit[2] = CTL_WIDTH'(rsp_flit);
  assign in_dat_flit = dat_flit;

  // Lost flits. Drops at the port are registered before they are added, to
  // keep the CHI input path short.
  assign dropped_count = 3'(dropped[0]) + 3'(dropped[1]) + 3'(dropped[2]) + 3'(dropped[3]);
  assign discarded_count = link_run ? 3'd0 : 3'(held[0]) + 3'(held[1]) + 3'(held[2]) + 3'(held[3]);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      dropped <= '0;
      tx_lost_add <= 8'd0;
    end else begin
      dropped <= drop;
      tx_lost_add <= 8'(dropped_count) + 8'(discarded_count) + stage_lost + 8'(pick_lost) + 8'(frame_lost);
    end
  end


endmodule
