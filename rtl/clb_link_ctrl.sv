// Link state machine. The link leaves DOWN when it is enabled and the PHY is trained, runs once
// both halves of the INIT handshake are done, and stays in FAILED after the first fatal event
// until a core reset. The credit limits are latched on the way into INIT, and received frames
// are ignored for REPLAY_TIMEOUT cycles after it, until the partner's old frames have drained.
module clb_link_ctrl
  import clb_pkg::*;
(
  input  logic        clk,
  input  logic        core_rst_n,

  input  logic        link_enable,
  input  logic        phy_link_up,
  input  logic        rx_init_done,
  input  logic        tx_init_acked,

  input  logic        rx_fatal_init,
  input  logic        tx_fatal_window,
  input  logic        tx_fatal_timeouts,
  input  logic        rx_fatal_sequence,

  input  logic [7:0]  credit_limit_req,
  input  logic [7:0]  credit_limit_snp,
  input  logic [7:0]  credit_limit_rsp,
  input  logic [7:0]  credit_limit_dat,
  input  logic [15:0] replay_timeout,

  output logic [1:0]  link_state,
  output logic        init_start,
  output logic [7:0]  limit_req,
  output logic [7:0]  limit_snp,
  output logic [7:0]  limit_rsp,
  output logic [7:0]  limit_dat,
  output logic [2:0]  fail_cause,
  output logic        rx_drain
);

  logic live;
  logic enter_init;
  logic [2:0] fatal_code;

  assign live = link_state == LINK_INIT || link_state == LINK_RUN;
  assign enter_init = link_state == LINK_DOWN && link_enable && phy_link_up;

  // Fatal events, lowest code first when several come together
  always_comb begin
    fatal_code = 3'd0;
    if (!phy_link_up) begin
      fatal_code = 3'd1;
    end else if (!link_enable) begin
      fatal_code = 3'd2;
    end else if (rx_fatal_init) begin
      fatal_code = 3'd3;
    end else if (tx_fatal_window) begin
      fatal_code = 3'd4;
    end else if (tx_fatal_timeouts && link_state == LINK_RUN) begin
      fatal_code = 3'd5;
    end else if (rx_fatal_sequence) begin
      fatal_code = 3'd6;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      link_state <= LINK_DOWN;
      fail_cause <= 3'd0;
    end else if (live && fatal_code != 3'd0) begin
      link_state <= LINK_FAILED;
      fail_cause <= fatal_code;
    end else if (enter_init) begin
      link_state <= LINK_INIT;
    end else if (link_state == LINK_INIT && rx_init_done && tx_init_acked) begin
      link_state <= LINK_RUN;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      init_start <= 1'b0;
    end else begin
      init_start <= enter_init;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      limit_req <= 8'd128;
      limit_snp <= 8'd128;
      limit_rsp <= 8'd128;
      limit_dat <= 8'd128;
    end else if (enter_init) begin
      limit_req <= credit_limit_req;
      limit_snp <= credit_limit_snp;
      limit_rsp <= credit_limit_rsp;
      limit_dat <= credit_limit_dat;
    end
  end

  // Receive drain after DOWN. A side reset alone would otherwise complete INIT from the
  // partner's old INIT replays still on the wire, and then take a flit sent before the reset.
  // The count starts at 2 to make up for the registered compare and drain_last, so rx_drain
  // falls exactly REPLAY_TIMEOUT cycles after the edge that enters INIT.
  logic [15:0] drain_count;
  logic        drain_last;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      rx_drain <= 1'b0;
      drain_count <= 16'd0;
      drain_last <= 1'b0;
    end else if (enter_init) begin
      rx_drain <= 1'b1;
      drain_count <= 16'd2;
      drain_last <= 1'b0;
    end else if (rx_drain) begin
      rx_drain <= !drain_last;
      drain_count <= drain_count + 16'd1;
      drain_last <= drain_count >= replay_timeout;
    end
  end

  // Icarus, which runs the four-state reset simulation, has no concurrent assertions
`ifndef __ICARUS__
  // FAILED is left only through a core reset
  property failed_holds;
    @(posedge clk) disable iff (!core_rst_n) link_state == LINK_FAILED |=> link_state == LINK_FAILED;
  endproperty

  assert property (failed_holds);

  // The drain starts only on the way out of DOWN
  assert property (@(posedge clk) disable iff (!core_rst_n) $rose(rx_drain) |-> $past(enter_init));
`endif

endmodule
