`timescale 1ns/1ps
// Four-state reset check of the clb RTL

module reset_x_tb;

  localparam real CLK_PERIOD = 1.0;
  localparam real REG_PERIOD = 10.0;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int PORT_RESET_CYCLES = 4;
  localparam int ACCESS_CYCLES = 60;
  localparam int REGISTERS = 10;
  localparam logic [8*REGISTERS-1:0] ADDRESSES = 80'h0C_0B_0A_09_08_04_03_02_01_00;

  // Clocks and resets start unknown, and nothing inside the bridge is initialized.
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n;
  logic reg_rst_n;

  // idle inputs
  logic         chi_rxreq_flitv = 1'b0;
  logic [127:0] chi_rxreq_flit = '0;
  logic         chi_rxsnp_flitv = 1'b0;
  logic [95:0]  chi_rxsnp_flit = '0;
  logic         chi_rxrsp_flitv = 1'b0;
  logic [63:0]  chi_rxrsp_flit = '0;
  logic         chi_rxdat_flitv = 1'b0;
  logic [319:0] chi_rxdat_flit = '0;
  logic         chi_txreq_lcrdv = 1'b0;
  logic         chi_txsnp_lcrdv = 1'b0;
  logic         chi_txrsp_lcrdv = 1'b0;
  logic         chi_txdat_lcrdv = 1'b0;
  logic         phy_rx_valid = 1'b0;
  logic [511:0] phy_rx_data = '0;
  logic         phy_link_up = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [16:0]  scan_in = '0;

  wire         chi_rxreq_lcrdv;
  wire         chi_rxsnp_lcrdv;
  wire         chi_rxrsp_lcrdv;
  wire         chi_rxdat_lcrdv;
  wire         chi_txreq_flitv;
  wire [127:0] chi_txreq_flit;
  wire         chi_txsnp_flitv;
  wire [95:0]  chi_txsnp_flit;
  wire         chi_txrsp_flitv;
  wire [63:0]  chi_txrsp_flit;
  wire         chi_txdat_flitv;
  wire [319:0] chi_txdat_flit;
  wire         phy_tx_valid;
  wire [511:0] phy_tx_data;
  wire         reg_ack;
  wire [31:0]  reg_rdata;
  wire [16:0]  scan_out;

  clb dut (.*);

  // clk at 1 GHz, reg_clk at 100 MHz with edges clear of clk
  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #3.3;
    forever #(REG_PERIOD / 2) reg_clk = ~reg_clk;
  end

  // Judging starts when each reset is released and runs to the end.
  bit core_judged = 1'b0;
  bit port_judged = 1'b0;
  int failures = 0;
  int samples = 0;
  string first_failure = "";

  function automatic void expect_known(string name, logic value);
    if (value !== 1'b0 && value !== 1'b1) begin
      failures++;
      if (failures <= 20) begin
        $display("%0.1f ns: %0s is %b", $realtime, name, value);
      end
      if (first_failure == "") begin
        $sformat(first_failure, "%0s is %b at %0.1f ns", name, value, $realtime);
      end
    end
  endfunction

  // Data is judged only while its valid is high
  always @(negedge clk) begin
    if (core_judged) begin
      samples++;
      expect_known("chi_rxreq_lcrdv", chi_rxreq_lcrdv);
      expect_known("chi_rxsnp_lcrdv", chi_rxsnp_lcrdv);
      expect_known("chi_rxrsp_lcrdv", chi_rxrsp_lcrdv);
      expect_known("chi_rxdat_lcrdv", chi_rxdat_lcrdv);
      expect_known("chi_txreq_flitv", chi_txreq_flitv);
      expect_known("chi_txsnp_flitv", chi_txsnp_flitv);
      expect_known("chi_txrsp_flitv", chi_txrsp_flitv);
      expect_known("chi_txdat_flitv", chi_txdat_flitv);
      expect_known("phy_tx_valid", phy_tx_valid);
      expect_known("scan_out", ^scan_out);
      if (chi_txreq_flitv === 1'b1) expect_known("chi_txreq_flit", ^chi_txreq_flit);
      if (chi_txsnp_flitv === 1'b1) expect_known("chi_txsnp_flit", ^chi_txsnp_flit);
      if (chi_txrsp_flitv === 1'b1) expect_known("chi_txrsp_flit", ^chi_txrsp_flit);
      if (chi_txdat_flitv === 1'b1) expect_known("chi_txdat_flit", ^chi_txdat_flit);
      if (phy_tx_valid === 1'b1) expect_known("phy_tx_data", ^phy_tx_data);
    end
  end

  always @(negedge reg_clk) begin
    if (port_judged) begin
      expect_known("reg_ack", reg_ack);
      if (reg_ack === 1'b1) expect_known("reg_rdata", ^reg_rdata);
    end
  end

  initial begin
    real core_release;
    real port_release;
    int waited;
    int reads;

    // clk runs two cycles with the resets unknown. Then both resets are asserted together at
    // a falling edge of clk, each for exactly its minimum length.
    #2.0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    fork
      begin
        #(CORE_RESET_CYCLES * CLK_PERIOD);
        rst_n = 1'b1;
        core_release = $realtime;
        core_judged = 1'b1;
      end
      begin
        #(PORT_RESET_CYCLES * REG_PERIOD);
        reg_rst_n = 1'b1;
        port_release = $realtime;
        port_judged = 1'b1;
        @(negedge reg_clk);
      end
    join

    // Read every register, the first request raised right after the register-port reset
    reads = 0;
    for (int index = 0; index < REGISTERS; index++) begin
      reg_addr = ADDRESSES[8*index +: 8];
      reg_req = 1'b1;
      waited = 0;
      while (reg_ack !== 1'b1 && waited < ACCESS_CYCLES) begin
        @(negedge reg_clk);
        waited++;
      end
      reg_req = 1'b0;
      if (reg_ack !== 1'b1) begin
        failures++;
        $display("%0.1f ns: no reg_ack for a read of 0x%02h", $realtime, reg_addr);
        if (first_failure == "") begin
          $sformat(first_failure, "no reg_ack for a read of 0x%02h", reg_addr);
        end
        break;
      end
      reads++;
      waited = 0;
      while (reg_ack !== 1'b0 && waited < ACCESS_CYCLES) begin
        @(negedge reg_clk);
        waited++;
      end
    end
    repeat (16) @(negedge clk);

    if (failures == 0) begin
      $display("RESET-X PASS rst_n released at %0.1f ns, reg_rst_n at %0.1f ns, %0d clk samples, %0d register reads, end at %0.1f ns",
               core_release, port_release, samples, reads, $realtime);
    end else begin
      $display("RESET-X FAIL %0s, %0d unknown samples", first_failure, failures);
    end
    $finish;
  end

  initial begin
    #5000;
    $display("RESET-X FAIL time-out at %0.1f ns", $realtime);
    $finish;
  end

endmodule
