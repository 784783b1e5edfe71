`timescale 1ns/1ps
// Scan shift through every chain of a gate-level netlist of clb

module scan_shift_tb;

  `include "scan_chains.svh"

  // The pattern is longer than any chain, so a chain of the wrong length cannot pass
  localparam int PATTERN = LONGEST + 256;
  localparam int CYCLES = LONGEST + PATTERN;
  localparam int MIN_OVERLAP = 64;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  logic stimulus [CHAINS][CYCLES];
  logic response [CHAINS][CYCLES];
  int failures = 0;

  // both clocks at 100 MHz, in phase
  always #5 clk = ~clk;
  always #5 reg_clk = ~reg_clk;

  clb dut (
    .clk             (clk),
    .rst_n           (1'b1),
    .reg_clk         (reg_clk),
    .reg_rst_n       (1'b1),
    .scan_en         (1'b1),
    .test_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .chi_rxreq_flitv (1'b0),
    .chi_rxreq_flit  (128'b0),
    .chi_rxsnp_flitv (1'b0),
    .chi_rxsnp_flit  (96'b0),
    .chi_rxrsp_flitv (1'b0),
    .chi_rxrsp_flit  (64'b0),
    .chi_rxdat_flitv (1'b0),
    .chi_rxdat_flit  (320'b0),
    .chi_txreq_lcrdv (1'b0),
    .chi_txsnp_lcrdv (1'b0),
    .chi_txrsp_lcrdv (1'b0),
    .chi_txdat_lcrdv (1'b0),
    .phy_rx_valid    (1'b0),
    .phy_rx_data     (512'b0),
    .phy_link_up     (1'b0),
    .reg_req         (1'b0),
    .reg_we          (1'b0),
    .reg_addr        (8'b0),
    .reg_wdata       (32'b0)
  );

  // First bit of a chain's pattern that does not come out as it would from a chain of
  // LENGTH stages with the given inversion, or -1 if every bit does
  function automatic int first_mismatch(int chain, int length, logic invert);
    for (int cycle = length - 1; cycle < CYCLES; cycle++) begin
      if (response[chain][cycle] !== (stimulus[chain][cycle - length + 1] ^ invert)) begin
        return cycle - length + 1;
      end
    end
    return -1;
  endfunction

  initial begin
    bit [31:0] state;
    int length;
    int mismatch;
    int found;

    // pseudo-random pattern, one xorshift stream per chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h2545_F491 ^ (chain * 32'h9E37_79B9);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        stimulus[chain][cycle] = state[0];
      end
    end

    // shift: drive and sample on the falling edge
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = stimulus[chain][0];
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        response[chain][cycle] = scan_out[chain];
        if (cycle + 1 < CYCLES) begin
          scan_in[chain] = stimulus[chain][cycle + 1];
        end
      end
    end

    // Every SDFH stage drives QN, so a chain of odd length inverts.
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = chain_length(chain);
      mismatch = first_mismatch(chain, length, length[0]);
      if (mismatch < 0) begin
        $display("chain %0d: %0d flops, %0d bits shifted through", chain, length,
                 CYCLES - length + 1);
        continue;
      end
      failures++;
      $display("chain %0d: first mismatch at bit %0d of %0d (cycle %0d), scan_out %b, expected %b",
               chain, mismatch, CYCLES - length + 1, mismatch + length - 1,
               response[chain][mismatch + length - 1], stimulus[chain][mismatch] ^ length[0]);

      // what the chain does instead
      found = 0;
      for (int stages = 1; stages <= CYCLES - MIN_OVERLAP && !found; stages++) begin
        for (int invert = 0; invert < 2 && !found; invert++) begin
          if (first_mismatch(chain, stages, invert[0]) < 0) begin
            $display("chain %0d: shifts as %0d %0s stages, the report lists %0d flops", chain,
                     stages, invert ? "inverting" : "non-inverting", length);
            found = 1;
          end
        end
      end
      if (!found) begin
        $display("chain %0d: the pattern does not come out at any length", chain);
      end
    end

    if (failures == 0) begin
      $display("SCAN PASS %0d chains, %0d cycles", CHAINS, CYCLES);
    end else begin
      $display("SCAN FAIL %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
