// Two-flop synchronizer
module clb_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] in,
  output logic [WIDTH-1:0] out
);

  logic [WIDTH-1:0] stage;

  always_ff @(posedge clk) begin
    stage <= in;
    out <= stage;
  end

endmodule
