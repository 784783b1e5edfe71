// CHI output side. Each channel counts the link credits granted by the mesh (at most 15), reads
// its receive queue when it holds a flit and a credit, and registers the macro's read data into
// the CHI output register on the next edge. Nothing is read once the link has failed.
module clb_chi_egress
  import clb_pkg::*;
(
  input  logic         clk,
  input  logic         clk_queue,
  input  logic         core_rst_n,
  input  logic [1:0]   link_state,

  input  logic         not_empty_req,
  input  logic         not_empty_snp,
  input  logic         not_empty_rsp,
  input  logic         not_empty_dat,
  input  logic [127:0] rdata_req,
  input  logic [95:0]  rdata_snp,
  input  logic [63:0]  rdata_rsp,
  input  logic [319:0] rdata_dat,
  output logic         read_req,
  output logic         read_snp,
  output logic         read_rsp,
  output logic         read_dat,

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

  output logic         egress_clock_en
);

  localparam int REQ = 0;
  localparam int SNP = 1;
  localparam int RSP = 2;
  localparam int DAT = 3;

  logic failed;

  assign failed = link_state == LINK_FAILED;

  logic [3:0] not_empty;
  logic [3:0] credit_grant;
  logic [3:0] read;
  logic [3:0] issued;
  logic [3:0] flit_valid;

  assign not_empty = {not_empty_dat, not_empty_rsp, not_empty_snp, not_empty_req};
  assign credit_grant = {chi_txdat_lcrdv, chi_txrsp_lcrdv, chi_txsnp_lcrdv, chi_txreq_lcrdv};

  for (genvar n = 0; n < 4; n++) begin : g_channel
    logic [3:0] credits;

    assign read[n] = not_empty[n] && credits != 4'd0 && !failed;

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        credits <= '0;
        issued[n] <= 1'b0;
        flit_valid[n] <= 1'b0;
      end else begin
        credits <= credits + {3'd0, credit_grant[n]} - {3'd0, read[n]};
        issued[n] <= read[n];
        flit_valid[n] <= issued[n];
      end
    end

    // Icarus, which runs the four-state reset simulation, has no concurrent assertions
`ifndef __ICARUS__
    // The mesh grants at most 15 credits per channel
    assert property (@(posedge clk) disable iff (!core_rst_n) !(credits == 4'd15 && credit_grant[n] && !read[n]));
`endif
  end

  assign read_req = read[REQ];
  assign read_snp = read[SNP];
  assign read_rsp = read[RSP];
  assign read_dat = read[DAT];

  // Output registers
  always_ff @(posedge clk_queue) begin
    if (issued[REQ]) begin
      chi_txreq_flit <= rdata_req;
    end
    if (issued[SNP]) begin
      chi_txsnp_flit <= rdata_snp;
    end
    if (issued[RSP]) begin
      chi_txrsp_flit <= rdata_rsp;
    end
    if (issued[DAT]) begin
      chi_txdat_flit <= rdata_dat;
    end
  end

  assign chi_txreq_flitv = flit_valid[REQ];
  assign chi_txsnp_flitv = flit_valid[SNP];
  assign chi_txrsp_flitv = flit_valid[RSP];
  assign chi_txdat_flitv = flit_valid[DAT];

  assign egress_clock_en = |issued;

endmodule
