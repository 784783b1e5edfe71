// Reset synchronizer, asserted asynchronously and released on the second edge
module clb_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage;
  logic release_n;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage <= 1'b0;
      release_n <= 1'b0;
    end else begin
      stage <= 1'b1;
      release_n <= stage;
    end
  end

  // In test mode the reset comes straight from the port
  assign rst_out_n = test_mode ? rst_in_n : release_n;

endmodule
