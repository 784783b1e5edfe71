// Software registers in the core clock domain, and the core end of the register port crossing.
// A request level from the register port is synchronized, the access is performed once while
// the request is high and the acknowledge low, and the read data is held until the next access.
// Counters saturate, and a write to a counter wins over an event in the same cycle.
module clb_regs (
  input  logic        clk,
  input  logic        core_rst_n,

  input  logic        request_level,
  input  logic        request_write,
  input  logic [7:0]  request_address,
  input  logic [31:0] request_wdata,
  output logic        acknowledge_level,
  output logic [31:0] read_data,

  input  logic [1:0]  link_state,
  input  logic        phy_link_up,
  input  logic        tx_replay_active,
  input  logic [2:0]  fail_cause,

  input  logic        rx_crc_error,
  input  logic        rx_seq_error,
  input  logic        tx_replay_start,
  input  logic        tx_timeout,
  input  logic [7:0]  tx_lost_add,
  input  logic [9:0]  rx_lost_add,

  output logic        link_enable,
  output logic [7:0]  credit_limit_req,
  output logic [7:0]  credit_limit_snp,
  output logic [7:0]  credit_limit_rsp,
  output logic [7:0]  credit_limit_dat,
  output logic [15:0] replay_timeout,
  output logic [3:0]  fail_limit
);

  localparam logic [7:0] ADDR_CTRL         = 8'h00;
  localparam logic [7:0] ADDR_STATUS       = 8'h01;
  localparam logic [7:0] ADDR_CREDIT_LIMIT = 8'h02;
  localparam logic [7:0] ADDR_REPLAY_CTRL  = 8'h03;
  localparam logic [7:0] ADDR_FAIL_CAUSE   = 8'h04;
  localparam logic [7:0] ADDR_CRC_ERRORS   = 8'h08;
  localparam logic [7:0] ADDR_SEQ_ERRORS   = 8'h09;
  localparam logic [7:0] ADDR_REPLAYS      = 8'h0A;
  localparam logic [7:0] ADDR_TIMEOUTS     = 8'h0B;
  localparam logic [7:0] ADDR_LOST_FLITS   = 8'h0C;

  // Request crossing
  logic request_seen;

  clb_sync u_request_sync (
    .clk (clk),
    .in  (request_level),
    .out (request_seen)
  );

  logic access;
  logic write_access;

  assign access = request_seen && !acknowledge_level;
  assign write_access = access && request_write;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      acknowledge_level <= 1'b0;
    end else if (access) begin
      acknowledge_level <= 1'b1;
    end else if (!request_seen) begin
      acknowledge_level <= 1'b0;
    end
  end

  logic write_ctrl;
  logic write_credit_limit;
  logic write_replay_ctrl;
  logic clear_crc_errors;
  logic clear_seq_errors;
  logic clear_replays;
  logic clear_timeouts;
  logic clear_lost_flits;

  assign write_ctrl = write_access && request_address == ADDR_CTRL;
  assign write_credit_limit = write_access && request_address == ADDR_CREDIT_LIMIT;
  assign write_replay_ctrl = write_access && request_address == ADDR_REPLAY_CTRL;
  assign clear_crc_errors = write_access && request_address == ADDR_CRC_ERRORS;
  assign clear_seq_errors = write_access && request_address == ADDR_SEQ_ERRORS;
  assign clear_replays = write_access && request_address == ADDR_REPLAYS;
  assign clear_timeouts = write_access && request_address == ADDR_TIMEOUTS;
  assign clear_lost_flits = write_access && request_address == ADDR_LOST_FLITS;

  // Limits are clamped on the way in
  function automatic logic [7:0] clamp_limit(input logic [7:0] value);
    if (value == 8'd0) begin
      return 8'd1;
    end
    if (value > 8'd128) begin
      return 8'd128;
    end
    return value;
  endfunction

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      link_enable <= 1'b0;
    end else if (write_ctrl) begin
      link_enable <= request_wdata[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      credit_limit_req <= 8'd128;
      credit_limit_snp <= 8'd128;
      credit_limit_rsp <= 8'd128;
      credit_limit_dat <= 8'd128;
    end else if (write_credit_limit) begin
      credit_limit_req <= clamp_limit(request_wdata[7:0]);
      credit_limit_snp <= clamp_limit(request_wdata[15:8]);
      credit_limit_rsp <= clamp_limit(request_wdata[23:16]);
      credit_limit_dat <= clamp_limit(request_wdata[31:24]);
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      replay_timeout <= 16'd1024;
      fail_limit <= 4'd4;
    end else if (write_replay_ctrl) begin
      replay_timeout <= (request_wdata[15:0] < 16'd64) ? 16'd64 : request_wdata[15:0];
      fail_limit <= (request_wdata[19:16] == 4'd0) ? 4'd1 : request_wdata[19:16];
    end
  end

  // Error counters
  logic [15:0] crc_errors;
  logic [15:0] seq_errors;
  logic [15:0] replays;
  logic [15:0] timeouts;
  logic [15:0] lost_flits;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      crc_errors <= '0;
    end else if (clear_crc_errors) begin
      crc_errors <= '0;
    end else if (rx_crc_error && crc_errors != 16'hFFFF) begin
      crc_errors <= crc_errors + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      seq_errors <= '0;
    end else if (clear_seq_errors) begin
      seq_errors <= '0;
    end else if (rx_seq_error && seq_errors != 16'hFFFF) begin
      seq_errors <= seq_errors + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      replays <= '0;
    end else if (clear_replays) begin
      replays <= '0;
    end else if (tx_replay_start && replays != 16'hFFFF) begin
      replays <= replays + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      timeouts <= '0;
    end else if (clear_timeouts) begin
      timeouts <= '0;
    end else if (tx_timeout && timeouts != 16'hFFFF) begin
      timeouts <= timeouts + 16'd1;
    end
  end

  logic [16:0] lost_sum;

  assign lost_sum = {1'b0, lost_flits} + {9'd0, tx_lost_add} + {7'd0, rx_lost_add};

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      lost_flits <= '0;
    end else if (clear_lost_flits) begin
      lost_flits <= '0;
    end else if (lost_sum[16]) begin
      lost_flits <= 16'hFFFF;
    end else begin
      lost_flits <= lost_sum[15:0];
    end
  end

  // Read data
  logic [31:0] read_value;

  always_comb begin
    case (request_address)
      ADDR_CTRL:         read_value = {31'd0, link_enable};
      ADDR_STATUS:       read_value = {28'd0, tx_replay_active, phy_link_up, link_state};
      ADDR_CREDIT_LIMIT: read_value = {credit_limit_dat, credit_limit_rsp, credit_limit_snp, credit_limit_req};
      ADDR_REPLAY_CTRL:  read_value = {12'd0, fail_limit, replay_timeout};
      ADDR_FAIL_CAUSE:   read_value = {29'd0, fail_cause};
      ADDR_CRC_ERRORS:   read_value = {16'd0, crc_errors};
      ADDR_SEQ_ERRORS:   read_value = {16'd0, seq_errors};
      ADDR_REPLAYS:      read_value = {16'd0, replays};
      ADDR_TIMEOUTS:     read_value = {16'd0, timeouts};
      ADDR_LOST_FLITS:   read_value = {16'd0, lost_flits};
      default:           read_value = 32'd0;
    endcase
  end

  // The data only changes with the acknowledge low, so the front end can take it without a synchronizer
  always_ff @(posedge clk) begin
    if (access) begin
      read_data <= request_write ? 32'd0 : read_value;
    end
  end

endmodule
