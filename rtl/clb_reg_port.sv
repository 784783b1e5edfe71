// Register port front end on reg_clk. It captures a request and raises its request level, takes
// the read data once the core's acknowledge level is seen, and raises reg_ack. The level drops
// when reg_req falls, and reg_ack follows once the core's acknowledge has fallen.
module clb_reg_port (
  input  logic        reg_clk,
  input  logic        port_rst_n,
  input  logic        core_ready,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        request_level,
  output logic        request_write,
  output logic [7:0]  request_address,
  output logic [31:0] request_wdata,
  input  logic        acknowledge_level,
  input  logic [31:0] read_data
);

  logic acknowledge_seen;

  clb_sync u_acknowledge_sync (
    .clk (reg_clk),
    .in  (acknowledge_level),
    .out (acknowledge_seen)
  );

  logic done;
  logic start;
  logic finish;

  // Phases: idle, request level high, acknowledged, closing
  assign start = reg_req && !request_level && !done && !acknowledge_seen;
  assign finish = request_level && !done && acknowledge_seen && core_ready;

  // A core reset ends an acknowledged access, so that it is not performed again after the reset
  always_ff @(posedge reg_clk) begin
    if (!port_rst_n) begin
      request_level <= 1'b0;
    end else if (start) begin
      request_level <= 1'b1;
    end else if (done && (!reg_req || !core_ready)) begin
      request_level <= 1'b0;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!port_rst_n) begin
      done <= 1'b0;
    end else if (finish) begin
      done <= 1'b1;
    end else if (!request_level && !acknowledge_seen) begin
      done <= 1'b0;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (start) begin
      request_write <= reg_we;
      request_address <= reg_addr;
      request_wdata <= reg_wdata;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!port_rst_n) begin
      reg_rdata <= '0;
    end else if (finish) begin
      reg_rdata <= read_data;
    end
  end

  assign reg_ack = done && core_ready;

endmodule
