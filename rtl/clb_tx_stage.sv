// Transmit staging between the CHI input registers and the arbiter.
// DAT flits wait in a 64-entry ring of five 64x64 register files and control
// flits in one flop queue of CTL_DEPTH entries per network. Flits are written
// one edge after the input register and the arbiter pops at most one flit per
// queue per cycle. When the link leaves RUN every queue is emptied and the
// flits it held are reported as lost.
module clb_tx_stage
  import clb_pkg::*;
#(
  parameter int CTL_DEPTH = 8,
  localparam int COUNT_WIDTH = $clog2(CTL_DEPTH + 1)
) (
  input  logic                             clk,
  input  logic                             clk_tx,
  input  logic                             core_rst_n,
  input  logic [1:0]                       link_state,

  input  logic [2:0]                       in_ctl_write,
  input  logic [2:0][CTL_WIDTH-1:0]        in_ctl_flit,
  input  logic                             in_dat_write,
  input  logic [DAT_WIDTH-1:0]             in_dat_flit,

  input  logic [2:0]                       pick_ctl,
  input  logic                             pick_dat,
  output logic [2:0]                       ctl_ready,
  output logic                             dat_ready,
  output logic [2:0][CTL_WIDTH-1:0]        ctl_head,
  output logic [DAT_WIDTH-1:0]             dat_rdata,

  output logic [6:0]                       stage_dat_count,
  output logic [2:0][COUNT_WIDTH-1:0]      stage_ctl_count,
  output logic [7:0]                       stage_lost,
  output logic                             clock_en
);

  localparam int PTR_WIDTH = $clog2(CTL_DEPTH);
  localparam int DAT_SLICES = DAT_WIDTH / 64;

  logic       link_run;
  logic [5:0] dat_write_ptr;
  logic [5:0] dat_read_ptr;
  logic [6:0] dat_count;

  assign link_run = link_state == LINK_RUN;

  // control queues in flops, one per network
  for (genvar net = 0; net < 3; net++) begin : g_ctl_queue
    localparam int WIDTH = (net == 0) ? REQ_WIDTH : (net == 1) ? SNP_WIDTH : RSP_WIDTH;
    localparam logic [PTR_WIDTH-1:0] LAST = PTR_WIDTH'(CTL_DEPTH - 1);

    logic [WIDTH-1:0]       entry [CTL_DEPTH];
    logic [PTR_WIDTH-1:0]   write_ptr;
    logic [PTR_WIDTH-1:0]   read_ptr;
    logic [COUNT_WIDTH-1:0] count;

    always_ff @(posedge clk_tx) begin
      if (in_ctl_write[net]) begin
        entry[write_ptr] <= in_ctl_flit[net][WIDTH-1:0];
      end
    end

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        write_ptr <= '0;
        read_ptr <= '0;
        count <= '0;
      end else if (!link_run) begin
        write_ptr <= '0;
        read_ptr <= '0;
        count <= '0;
      end else begin
        if (in_ctl_write[net]) begin
          write_ptr <= (write_ptr == LAST) ? '0 : write_ptr + 1'b1;
        end
        if (pick_ctl[net]) begin
          read_ptr <= (read_ptr == LAST) ? '0 : read_ptr + 1'b1;
        end
        if (in_ctl_write[net] && !pick_ctl[net]) begin
          count <= count + 1'b1;
        end else if (!in_ctl_write[net] && pick_ctl[net]) begin
          count <= count - 1'b1;
        end
      end
    end

    assign ctl_head[net] = CTL_WIDTH'(entry[read_ptr]);
    assign ctl_ready[net] = count != '0;
    assign stage_ctl_count[net] = count;

    always_ff @(posedge clk) begin
      if (core_rst_n && in_ctl_write[net]) begin
        assert (count != COUNT_WIDTH'(CTL_DEPTH));
      end
      if (core_rst_n && pick_ctl[net]) begin
        assert (count != '0);
      end
    end
  end

  // DAT ring in five register files
  for (genvar slice = 0; slice < DAT_SLICES; slice++) begin : g_dat_ram
    clb_ram_64x64 u_ram (
      .clk   (clk_tx),
      .wen   (in_dat_write),
      .waddr (dat_write_ptr),
      .wdata (in_dat_flit[slice*64 +: 64]),
      .ren   (pick_dat),
      .raddr (dat_read_ptr),
      .rdata (dat_rdata[slice*64 +: 64])
    );
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      dat_write_ptr <= 6'd0;
      dat_read_ptr <= 6'd0;
      dat_count <= 7'd0;
    end else if (!link_run) begin
      dat_write_ptr <= 6'd0;
      dat_read_ptr <= 6'd0;
      dat_count <= 7'd0;
    end else begin
      if (in_dat_write) begin
        dat_write_ptr <= dat_write_ptr + 6'd1;
      end
      if (pick_dat) begin
        dat_read_ptr <= dat_read_ptr + 6'd1;
      end
      if (in_dat_write && !pick_dat) begin
        dat_count <= dat_count + 7'd1;
      end else if (!in_dat_write && pick_dat) begin
        dat_count <= dat_count - 7'd1;
      end
    end
  end

  assign dat_ready = dat_count != 7'd0;
  assign stage_dat_count = dat_count;

  // A write into a full ring would land on the entry being read
  always_ff @(posedge clk) begin
    if (core_rst_n && in_dat_write) begin
      assert (dat_count != 7'd64);
    end
    if (core_rst_n && pick_dat) begin
      assert (dat_count != 7'd0);
    end
    if (core_rst_n && !link_run) begin
      assert (!in_dat_write && !pick_dat && in_ctl_write == 3'b000 && pick_ctl == 3'b000);
    end
  end

  // flits discarded when the link leaves RUN
  assign stage_lost = link_run ? 8'd0 : 8'(dat_count) + 8'(stage_ctl_count[0]) + 8'(stage_ctl_count[1]) + 8'(stage_ctl_count[2]);

  assign clock_en = in_dat_write || pick_dat || (|in_ctl_write);

endmodule
