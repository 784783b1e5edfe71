// Inula-CLB top. Branch clock gates and reset synchronizers sit here, and the units are wired by
// the signal names of their boundaries. The core units run on clk with the synchronized core
// reset, and their datapath registers and macros on the gated transmit, receive and queue clocks.
module clb
  import clb_pkg::*;
#(
  parameter int CTL_DEPTH = 12
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         chi_rxreq_flitv,
  input  logic [127:0] chi_rxreq_flit,
  output logic         chi_rxreq_lcrdv,
  input  logic         chi_rxsnp_flitv,
  input  logic [95:0]  chi_rxsnp_flit,
  output logic         chi_rxsnp_lcrdv,
  input  logic         chi_rxrsp_flitv,
  input  logic [63:0]  chi_rxrsp_flit,
  output logic         chi_rxrsp_lcrdv,
  input  logic         chi_rxdat_flitv,
  input  logic [319:0] chi_rxdat_flit,
  output logic         chi_rxdat_lcrdv,

  output logic         chi_txreq_flitv,
  output logic [127:0] chi_txreq_flit,
  input  logic         chi_txreq_lcrdv,
  output logic         chi_txsnp_flitv,
  output logic [95:0]  chi_txsnp_flit,
  input  logic         chi_txsnp_lcrdv,
  output logic         chi_txrsp_flitv,
  output logic [63:0]  chi_txrsp_flit,
  input  logic         chi_txrsp_lcrdv,
  output logic         chi_txdat_flitv,
  output logic [319:0] chi_txdat_flit,
  input  logic         chi_txdat_lcrdv,

  output logic         phy_tx_valid,
  output logic [511:0] phy_tx_data,
  input  logic         phy_rx_valid,
  input  logic [511:0] phy_rx_data,
  input  logic         phy_link_up,

  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [16:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [16:0]  scan_out
);

  localparam int COUNT_WIDTH = $clog2(CTL_DEPTH + 1);

  // Resets
  logic core_rst_n;
  logic port_rst_n;
  logic core_ready;

  clb_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  clb_reset_sync u_port_reset (
    .clk       (reg_clk),
    .rst_in_n  (reg_rst_n),
    .test_mode (test_mode),
    .rst_out_n (port_rst_n)
  );

  // Core reset seen from the register port, to hold reg_ack low while the core is in reset
  clb_reset_sync u_core_ready (
    .clk       (reg_clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_ready)
  );

  // Branch clocks
  logic clk_tx;
  logic clk_rx;
  logic clk_queue;
  logic tx_clock_en;
  logic rx_clock_en;
  logic queue_clock_en;

  clb_clock_gate u_gate_tx (
    .clk         (clk),
    .enable      (tx_clock_en),
    .test_enable (scan_en),
    .gated_clk   (clk_tx)
  );

  clb_clock_gate u_gate_rx (
    .clk         (clk),
    .enable      (rx_clock_en),
    .test_enable (scan_en),
    .gated_clk   (clk_rx)
  );

  clb_clock_gate u_gate_queue (
    .clk         (clk),
    .enable      (queue_clock_en),
    .test_enable (scan_en),
    .gated_clk   (clk_queue)
  );

  // Chains are stitched by the flow
  assign scan_out = '0;

  // Link control and configuration
  logic [1:0]  link_state;
  logic        init_start;
  logic [7:0]  limit_req;
  logic [7:0]  limit_snp;
  logic [7:0]  limit_rsp;
  logic [7:0]  limit_dat;
  logic [15:0] replay_timeout;
  logic [3:0]  fail_limit;
  logic        link_enable;
  logic [7:0]  credit_limit_req;
  logic [7:0]  credit_limit_snp;
  logic [7:0]  credit_limit_rsp;
  logic [7:0]  credit_limit_dat;
  logic [2:0]  fail_cause;
  logic        rx_drain;

  // Receive check to the transmit side
  logic [8:0] rx_ack_seq;
  logic       rx_ack_owed;
  logic       rx_nak_owed;
  logic       far_valid;
  logic       far_ack_valid;
  logic       far_nak;
  logic [8:0] far_ack_seq;
  logic       far_credit_valid;
  logic [4:0] far_credit_req;
  logic [4:0] far_credit_snp;
  logic [4:0] far_credit_rsp;
  logic [4:0] far_credit_dat;
  logic       rx_init_done;

  // Transmit side back to the receive side and link control
  logic       tx_ack_paid;
  logic [8:0] tx_ack_paid_seq;
  logic       tx_nak_paid;
  logic       tx_init_acked;
  logic       tx_fatal_window;
  logic       tx_fatal_timeouts;
  logic       tx_replay_start;
  logic       tx_timeout;
  logic       tx_replay_active;
  logic [7:0] tx_lost_add;

  // Credit returns
  logic [7:0] ret_count_req;
  logic [7:0] ret_count_snp;
  logic [7:0] ret_count_rsp;
  logic [7:0] ret_count_dat;
  logic       ret_take;
  logic [4:0] ret_take_req;
  logic [4:0] ret_take_snp;
  logic [4:0] ret_take_rsp;
  logic [4:0] ret_take_dat;

  // Receive check to the receive queues
  logic         rxq_write;
  logic         rxq_dat_valid;
  logic [1:0]   rxq_ctl_type;
  logic [319:0] rxq_dat_flit;
  logic [127:0] rxq_ctl_flit;
  logic         rxq_accept;
  logic [9:0]   rx_lost_add;

  // Receive events
  logic rx_crc_error;
  logic rx_seq_error;
  logic rx_fatal_init;
  logic rx_fatal_sequence;

  // Register port
  logic        request_level;
  logic        request_write;
  logic [7:0]  request_address;
  logic [31:0] request_wdata;
  logic        acknowledge_level;
  logic [31:0] read_data;

  clb_reg_port u_reg_port (
    .reg_clk           (reg_clk),
    .port_rst_n        (port_rst_n),
    .core_ready        (core_ready),
    .reg_req           (reg_req),
    .reg_we            (reg_we),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .request_level     (request_level),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_wdata     (request_wdata),
    .acknowledge_level (acknowledge_level),
    .read_data         (read_data)
  );

  clb_regs u_regs (
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .request_level     (request_level),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_wdata     (request_wdata),
    .acknowledge_level (acknowledge_level),
    .read_data         (read_data),
    .link_state        (link_state),
    .phy_link_up       (phy_link_up),
    .tx_replay_active  (tx_replay_active),
    .fail_cause        (fail_cause),
    .rx_crc_error      (rx_crc_error),
    .rx_seq_error      (rx_seq_error),
    .tx_replay_start   (tx_replay_start),
    .tx_timeout        (tx_timeout),
    .tx_lost_add       (tx_lost_add),
    .rx_lost_add       (rx_lost_add),
    .link_enable       (link_enable),
    .credit_limit_req  (credit_limit_req),
    .credit_limit_snp  (credit_limit_snp),
    .credit_limit_rsp  (credit_limit_rsp),
    .credit_limit_dat  (credit_limit_dat),
    .replay_timeout    (replay_timeout),
    .fail_limit        (fail_limit)
  );

  clb_link_ctrl u_link_ctrl (
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .link_enable       (link_enable),
    .phy_link_up       (phy_link_up),
    .rx_init_done      (rx_init_done),
    .tx_init_acked     (tx_init_acked),
    .rx_fatal_init     (rx_fatal_init),
    .tx_fatal_window   (tx_fatal_window),
    .tx_fatal_timeouts (tx_fatal_timeouts),
    .rx_fatal_sequence (rx_fatal_sequence),
    .credit_limit_req  (credit_limit_req),
    .credit_limit_snp  (credit_limit_snp),
    .credit_limit_rsp  (credit_limit_rsp),
    .credit_limit_dat  (credit_limit_dat),
    .replay_timeout    (replay_timeout),
    .link_state        (link_state),
    .init_start        (init_start),
    .limit_req         (limit_req),
    .limit_snp         (limit_snp),
    .limit_rsp         (limit_rsp),
    .limit_dat         (limit_dat),
    .fail_cause        (fail_cause),
    .rx_drain          (rx_drain)
  );

  // Transmit path
  logic [2:0]                  in_ctl_write;
  logic [2:0][CTL_WIDTH-1:0]   in_ctl_flit;
  logic                        in_dat_write;
  logic [DAT_WIDTH-1:0]        in_dat_flit;
  logic [6:0]                  stage_dat_count;
  logic [2:0][COUNT_WIDTH-1:0] stage_ctl_count;
  logic [7:0]                  stage_lost;
  logic [1:0]                  pick_lost;
  logic [2:0]                  frame_lost;
  logic [2:0]                  pick_ctl;
  logic                        pick_dat;
  logic [2:0]                  ctl_ready;
  logic                        dat_ready;
  logic [2:0][CTL_WIDTH-1:0]   ctl_head;
  logic [DAT_WIDTH-1:0]        dat_rdata;
  logic                        pick_dat_valid;
  logic [1:0]                  pick_ctl_type;
  logic [CTL_WIDTH-1:0]        pick_ctl_flit;
  logic                        replay_hold;
  logic                        window_open;
  logic                        null_due;
  logic                        pack_valid;
  logic [FRAME_WIDTH-1:0]      pack_frame;
  logic [SEQ_WIDTH-1:0]        next_seq;
  logic                        null_pack;
  logic                        stage_clock_en;
  logic                        arb_clock_en;
  logic                        pack_clock_en;
  logic                        replay_clock_en;
  logic                        frame_clock_en;

  clb_chi_ingress #(
    .CTL_DEPTH (CTL_DEPTH)
  ) u_chi_ingress (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .link_state      (link_state),
    .chi_rxreq_flitv (chi_rxreq_flitv),
    .chi_rxreq_flit  (chi_rxreq_flit),
    .chi_rxreq_lcrdv (chi_rxreq_lcrdv),
    .chi_rxsnp_flitv (chi_rxsnp_flitv),
    .chi_rxsnp_flit  (chi_rxsnp_flit),
    .chi_rxsnp_lcrdv (chi_rxsnp_lcrdv),
    .chi_rxrsp_flitv (chi_rxrsp_flitv),
    .chi_rxrsp_flit  (chi_rxrsp_flit),
    .chi_rxrsp_lcrdv (chi_rxrsp_lcrdv),
    .chi_rxdat_flitv (chi_rxdat_flitv),
    .chi_rxdat_flit  (chi_rxdat_flit),
    .chi_rxdat_lcrdv (chi_rxdat_lcrdv),
    .stage_dat_count (stage_dat_count),
    .stage_ctl_count (stage_ctl_count),
    .stage_lost      (stage_lost),
    .pick_lost       (pick_lost),
    .frame_lost      (frame_lost),
    .in_ctl_write    (in_ctl_write),
    .in_ctl_flit     (in_ctl_flit),
    .in_dat_write    (in_dat_write),
    .in_dat_flit     (in_dat_flit),
    .tx_lost_add     (tx_lost_add)
  );

  clb_tx_stage #(
    .CTL_DEPTH (CTL_DEPTH)
  ) u_tx_stage (
    .clk             (clk),
    .clk_tx          (clk_tx),
    .core_rst_n      (core_rst_n),
    .link_state      (link_state),
    .in_ctl_write    (in_ctl_write),
    .in_ctl_flit     (in_ctl_flit),
    .in_dat_write    (in_dat_write),
    .in_dat_flit     (in_dat_flit),
    .pick_ctl        (pick_ctl),
    .pick_dat        (pick_dat),
    .ctl_ready       (ctl_ready),
    .dat_ready       (dat_ready),
    .ctl_head        (ctl_head),
    .dat_rdata       (dat_rdata),
    .stage_dat_count (stage_dat_count),
    .stage_ctl_count (stage_ctl_count),
    .stage_lost      (stage_lost),
    .clock_en        (stage_clock_en)
  );

  clb_tx_arb u_tx_arb (
    .clk              (clk),
    .clk_tx           (clk_tx),
    .core_rst_n       (core_rst_n),
    .link_state       (link_state),
    .replay_hold      (replay_hold),
    .window_open      (window_open),
    .far_credit_valid (far_credit_valid),
    .far_credit_req   (far_credit_req),
    .far_credit_snp   (far_credit_snp),
    .far_credit_rsp   (far_credit_rsp),
    .far_credit_dat   (far_credit_dat),
    .ctl_ready        (ctl_ready),
    .dat_ready        (dat_ready),
    .ctl_head         (ctl_head),
    .pick_ctl         (pick_ctl),
    .pick_dat         (pick_dat),
    .pick_dat_valid   (pick_dat_valid),
    .pick_ctl_type    (pick_ctl_type),
    .pick_ctl_flit    (pick_ctl_flit),
    .pick_lost        (pick_lost),
    .clock_en         (arb_clock_en)
  );

  clb_tx_pack u_tx_pack (
    .clk            (clk),
    .clk_tx         (clk_tx),
    .core_rst_n     (core_rst_n),
    .link_state     (link_state),
    .init_start     (init_start),
    .limit_req      (limit_req),
    .limit_snp      (limit_snp),
    .limit_rsp      (limit_rsp),
    .limit_dat      (limit_dat),
    .replay_hold    (replay_hold),
    .window_open    (window_open),
    .null_due       (null_due),
    .rx_nak_owed    (rx_nak_owed),
    .pick_dat_valid (pick_dat_valid),
    .pick_ctl_type  (pick_ctl_type),
    .pick_ctl_flit  (pick_ctl_flit),
    .dat_rdata      (dat_rdata),
    .ret_count_req  (ret_count_req),
    .ret_count_snp  (ret_count_snp),
    .ret_count_rsp  (ret_count_rsp),
    .ret_count_dat  (ret_count_dat),
    .ret_take       (ret_take),
    .ret_take_req   (ret_take_req),
    .ret_take_snp   (ret_take_snp),
    .ret_take_rsp   (ret_take_rsp),
    .ret_take_dat   (ret_take_dat),
    .pack_valid     (pack_valid),
    .pack_frame     (pack_frame),
    .next_seq       (next_seq),
    .null_pack      (null_pack),
    .clock_en       (pack_clock_en)
  );

  // The replay reads only once the pick register has drained into the packer
  logic                   pick_pending;
  logic                   replay_valid;
  logic [FRAME_WIDTH-1:0] replay_frame;

  assign pick_pending = pick_dat_valid || pick_ctl_type != CTL_NONE;

  clb_replay u_replay (
    .clk               (clk),
    .clk_tx            (clk_tx),
    .core_rst_n        (core_rst_n),
    .link_state        (link_state),
    .rx_init_done      (rx_init_done),
    .replay_timeout    (replay_timeout),
    .fail_limit        (fail_limit),
    .far_valid         (far_valid),
    .far_ack_valid     (far_ack_valid),
    .far_nak           (far_nak),
    .far_ack_seq       (far_ack_seq),
    .pack_valid        (pack_valid),
    .pack_frame        (pack_frame),
    .next_seq          (next_seq),
    .pick_pending      (pick_pending),
    .replay_hold       (replay_hold),
    .window_open       (window_open),
    .replay_valid      (replay_valid),
    .replay_frame      (replay_frame),
    .tx_init_acked     (tx_init_acked),
    .tx_fatal_window   (tx_fatal_window),
    .tx_fatal_timeouts (tx_fatal_timeouts),
    .tx_replay_start   (tx_replay_start),
    .tx_timeout        (tx_timeout),
    .tx_replay_active  (tx_replay_active),
    .clock_en          (replay_clock_en)
  );

  clb_tx_frame u_tx_frame (
    .clk             (clk),
    .clk_tx          (clk_tx),
    .core_rst_n      (core_rst_n),
    .link_state      (link_state),
    .pack_valid      (pack_valid),
    .pack_frame      (pack_frame),
    .replay_valid    (replay_valid),
    .replay_frame    (replay_frame),
    .replay_hold     (replay_hold),
    .null_pack       (null_pack),
    .rx_ack_seq      (rx_ack_seq),
    .rx_ack_owed     (rx_ack_owed),
    .rx_nak_owed     (rx_nak_owed),
    .null_due        (null_due),
    .tx_ack_paid     (tx_ack_paid),
    .tx_ack_paid_seq (tx_ack_paid_seq),
    .tx_nak_paid     (tx_nak_paid),
    .phy_tx_valid    (phy_tx_valid),
    .phy_tx_data     (phy_tx_data),
    .frame_lost      (frame_lost),
    .clock_en        (frame_clock_en)
  );

  assign tx_clock_en = stage_clock_en || arb_clock_en || pack_clock_en || replay_clock_en || frame_clock_en;

  // Receive path
  logic         read_req;
  logic         read_snp;
  logic         read_rsp;
  logic         read_dat;
  logic         not_empty_req;
  logic         not_empty_snp;
  logic         not_empty_rsp;
  logic         not_empty_dat;
  logic [127:0] rdata_req;
  logic [95:0]  rdata_snp;
  logic [63:0]  rdata_rsp;
  logic [319:0] rdata_dat;
  logic         rxq_clock_en;
  logic         egress_clock_en;

  clb_rx_check u_rx_check (
    .clk               (clk),
    .clk_rx            (clk_rx),
    .core_rst_n        (core_rst_n),
    .link_state        (link_state),
    .rx_drain          (rx_drain),
    .phy_rx_valid      (phy_rx_valid),
    .phy_rx_data       (phy_rx_data),
    .rxq_write         (rxq_write),
    .rxq_dat_valid     (rxq_dat_valid),
    .rxq_ctl_type      (rxq_ctl_type),
    .rxq_dat_flit      (rxq_dat_flit),
    .rxq_ctl_flit      (rxq_ctl_flit),
    .rxq_accept        (rxq_accept),
    .rx_ack_seq        (rx_ack_seq),
    .rx_ack_owed       (rx_ack_owed),
    .rx_nak_owed       (rx_nak_owed),
    .far_valid         (far_valid),
    .far_ack_valid     (far_ack_valid),
    .far_nak           (far_nak),
    .far_ack_seq       (far_ack_seq),
    .far_credit_valid  (far_credit_valid),
    .far_credit_req    (far_credit_req),
    .far_credit_snp    (far_credit_snp),
    .far_credit_rsp    (far_credit_rsp),
    .far_credit_dat    (far_credit_dat),
    .rx_init_done      (rx_init_done),
    .tx_ack_paid       (tx_ack_paid),
    .tx_ack_paid_seq   (tx_ack_paid_seq),
    .tx_nak_paid       (tx_nak_paid),
    .tx_init_acked     (tx_init_acked),
    .rx_crc_error      (rx_crc_error),
    .rx_seq_error      (rx_seq_error),
    .rx_fatal_init     (rx_fatal_init),
    .rx_fatal_sequence (rx_fatal_sequence),
    .rx_clock_en       (rx_clock_en)
  );

  clb_rx_queue u_rx_queue (
    .clk            (clk),
    .clk_queue      (clk_queue),
    .core_rst_n     (core_rst_n),
    .link_state     (link_state),
    .rxq_write      (rxq_write),
    .rxq_dat_valid  (rxq_dat_valid),
    .rxq_ctl_type   (rxq_ctl_type),
    .rxq_dat_flit   (rxq_dat_flit),
    .rxq_ctl_flit   (rxq_ctl_flit),
    .rxq_accept     (rxq_accept),
    .read_req       (read_req),
    .read_snp       (read_snp),
    .read_rsp       (read_rsp),
    .read_dat       (read_dat),
    .not_empty_req  (not_empty_req),
    .not_empty_snp  (not_empty_snp),
    .not_empty_rsp  (not_empty_rsp),
    .not_empty_dat  (not_empty_dat),
    .rdata_req      (rdata_req),
    .rdata_snp      (rdata_snp),
    .rdata_rsp      (rdata_rsp),
    .rdata_dat      (rdata_dat),
    .ret_count_req  (ret_count_req),
    .ret_count_snp  (ret_count_snp),
    .ret_count_rsp  (ret_count_rsp),
    .ret_count_dat  (ret_count_dat),
    .ret_take       (ret_take),
    .ret_take_req   (ret_take_req),
    .ret_take_snp   (ret_take_snp),
    .ret_take_rsp   (ret_take_rsp),
    .ret_take_dat   (ret_take_dat),
    .rx_lost_add    (rx_lost_add),
    .queue_clock_en (rxq_clock_en)
  );

  clb_chi_egress u_chi_egress (
    .clk             (clk),
    .clk_queue       (clk_queue),
    .core_rst_n      (core_rst_n),
    .link_state      (link_state),
    .not_empty_req   (not_empty_req),
    .not_empty_snp   (not_empty_snp),
    .not_empty_rsp   (not_empty_rsp),
    .not_empty_dat   (not_empty_dat),
    .rdata_req       (rdata_req),
    .rdata_snp       (rdata_snp),
    .rdata_rsp       (rdata_rsp),
    .rdata_dat       (rdata_dat),
    .read_req        (read_req),
    .read_snp        (read_snp),
    .read_rsp        (read_rsp),
    .read_dat        (read_dat),
    .chi_txreq_flitv (chi_txreq_flitv),
    .chi_txreq_flit  (chi_txreq_flit),
    .chi_txreq_lcrdv (chi_txreq_lcrdv),
    .chi_txsnp_flitv (chi_txsnp_flitv),
    .chi_txsnp_flit  (chi_txsnp_flit),
    .chi_txsnp_lcrdv (chi_txsnp_lcrdv),
    .chi_txrsp_flitv (chi_txrsp_flitv),
    .chi_txrsp_flit  (chi_txrsp_flit),
    .chi_txrsp_lcrdv (chi_txrsp_lcrdv),
    .chi_txdat_flitv (chi_txdat_flitv),
    .chi_txdat_flit  (chi_txdat_flit),
    .chi_txdat_lcrdv (chi_txdat_lcrdv),
    .egress_clock_en (egress_clock_en)
  );

  assign queue_clock_en = rxq_clock_en || egress_clock_en;

endmodule
