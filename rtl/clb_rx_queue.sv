// Receive queues, one per network, 128 entries each in register-file macros. A frame's slots are
// written at receive edge 3, before its check is known, at the committed write pointer plus one
// if the previous frame's write was accepted, and the pointer is committed at edge 4 only if the
// frame was accepted. Entries freed towards the mesh are counted as credit returns for the far die.
module clb_rx_queue
  import clb_pkg::*;
(
  input  logic         clk,
  input  logic         clk_queue,
  input  logic         core_rst_n,
  input  logic [1:0]   link_state,

  input  logic         rxq_write,
  input  logic         rxq_dat_valid,
  input  logic [1:0]   rxq_ctl_type,
  input  logic [319:0] rxq_dat_flit,
  input  logic [127:0] rxq_ctl_flit,
  input  logic         rxq_accept,

  input  logic         read_req,
  input  logic         read_snp,
  input  logic         read_rsp,
  input  logic         read_dat,
  output logic         not_empty_req,
  output logic         not_empty_snp,
  output logic         not_empty_rsp,
  output logic         not_empty_dat,
  output logic [127:0] rdata_req,
  output logic [95:0]  rdata_snp,
  output logic [63:0]  rdata_rsp,
  output logic [319:0] rdata_dat,

  output logic [7:0]   ret_count_req,
  output logic [7:0]   ret_count_snp,
  output logic [7:0]   ret_count_rsp,
  output logic [7:0]   ret_count_dat,
  input  logic         ret_take,
  input  logic [4:0]   ret_take_req,
  input  logic [4:0]   ret_take_snp,
  input  logic [4:0]   ret_take_rsp,
  input  logic [4:0]   ret_take_dat,

  output logic [9:0]   rx_lost_add,
  output logic         queue_clock_en
);

  // Networks in credit field order
  localparam int REQ = 0;
  localparam int SNP = 1;
  localparam int RSP = 2;
  localparam int DAT = 3;

  logic failed;

  assign failed = link_state == LINK_FAILED;

  logic [3:0] slot;
  logic [3:0] read;
  logic [4:0] take [4];

  assign slot[REQ] = rxq_write && rxq_ctl_type == CTL_REQ;
  assign slot[SNP] = rxq_write && rxq_ctl_type == CTL_SNP;
  assign slot[RSP] = rxq_write && rxq_ctl_type == CTL_RSP;
  assign slot[DAT] = rxq_write && rxq_dat_valid;

  assign read[REQ] = read_req;
  assign read[SNP] = read_snp;
  assign read[RSP] = read_rsp;
  assign read[DAT] = read_dat;

  assign take[REQ] = ret_take ? ret_take_req : 5'd0;
  assign take[SNP] = ret_take ? ret_take_snp : 5'd0;
  assign take[RSP] = ret_take ? ret_take_rsp : 5'd0;
  assign take[DAT] = ret_take ? ret_take_dat : 5'd0;

  logic [3:0] write_enable;
  logic [6:0] write_address [4];
  logic [6:0] read_address [4];
  logic [7:0] occupancy [4];
  logic [3:0] not_empty;
  logic [7:0] ret_count [4];

  for (genvar n = 0; n < 4; n++) begin : g_net
    logic [7:0] write_pointer;
    logic [7:0] read_pointer;
    logic [7:0] write_pointer_next;
    logic [7:0] read_pointer_next;
    logic [7:0] occupancy_next;
    logic pending;
    logic blocked;
    logic commit;
    logic room;
    logic room_now;
    logic room_after_commit;

    // Speculative write
    assign commit = pending && rxq_accept;
    assign room = commit ? room_after_commit : room_now;
    assign write_enable[n] = slot[n] && room;
    assign write_address[n] = write_pointer[6:0] + {6'd0, commit};

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        pending <= 1'b0;
        blocked <= 1'b0;
      end else begin
        pending <= write_enable[n];
        blocked <= slot[n] && !room;
      end
    end

    // Pointers
    assign write_pointer_next = write_pointer + {7'd0, commit};
    assign read_pointer_next = failed ? write_pointer : read_pointer + {7'd0, read[n]};
    assign occupancy_next = write_pointer_next - read_pointer_next;
    assign occupancy[n] = write_pointer - read_pointer;
    assign read_address[n] = read_pointer[6:0];

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        write_pointer <= '0;
        read_pointer <= '0;
        room_now <= 1'b1;
        room_after_commit <= 1'b1;
        not_empty[n] <= 1'b0;
      end else begin
        write_pointer <= write_pointer_next;
        read_pointer <= read_pointer_next;
        room_now <= occupancy_next < 8'd128;
        room_after_commit <= occupancy_next < 8'd127;
        not_empty[n] <= occupancy_next != 8'd0;
      end
    end

    // Credit returns
    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        ret_count[n] <= '0;
      end else begin
        ret_count[n] <= ret_count[n] + {7'd0, read[n]} - {3'd0, take[n]};
      end
    end

    // Icarus, which runs the four-state reset simulation, has no concurrent assertions
`ifndef __ICARUS__
    // The far die holds a credit for every flit it sends, so an accepted slot always had room
    assert property (@(posedge clk) disable iff (!core_rst_n) !(blocked && rxq_accept));
    assert property (@(posedge clk) disable iff (!core_rst_n) read[n] |-> not_empty[n] && !failed);
    assert property (@(posedge clk) disable iff (!core_rst_n) {3'd0, take[n]} <= ret_count[n]);
    assert property (@(posedge clk) disable iff (!core_rst_n) occupancy[n] <= 8'd128);
`endif
  end

  assign not_empty_req = not_empty[REQ];
  assign not_empty_snp = not_empty[SNP];
  assign not_empty_rsp = not_empty[RSP];
  assign not_empty_dat = not_empty[DAT];

  assign ret_count_req = ret_count[REQ];
  assign ret_count_snp = ret_count[SNP];
  assign ret_count_rsp = ret_count[RSP];
  assign ret_count_dat = ret_count[DAT];

  // Discard on entering FAILED
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      rx_lost_add <= '0;
    end else if (failed) begin
      rx_lost_add <= {2'd0, occupancy[REQ]} + {2'd0, occupancy[SNP]} + {2'd0, occupancy[RSP]} + {2'd0, occupancy[DAT]};
    end else begin
      rx_lost_add <= '0;
    end
  end

  assign queue_clock_en = |write_enable || |read;

  // Macros
  for (genvar k = 0; k < 5; k++) begin : g_dat
    clb_ram_128x64 u_ram (
      .clk   (clk_queue),
      .wen   (write_enable[DAT]),
      .waddr (write_address[DAT]),
      .wdata (rxq_dat_flit[64*k +: 64]),
      .ren   (read[DAT]),
      .raddr (read_address[DAT]),
      .rdata (rdata_dat[64*k +: 64])
    );
  end

  for (genvar k = 0; k < 2; k++) begin : g_req
    clb_ram_128x64 u_ram (
      .clk   (clk_queue),
      .wen   (write_enable[REQ]),
      .waddr (write_address[REQ]),
      .wdata (rxq_ctl_flit[64*k +: 64]),
      .ren   (read[REQ]),
      .raddr (read_address[REQ]),
      .rdata (rdata_req[64*k +: 64])
    );
  end

  // SNP flits are 96 bits, so the upper half of the second macro is unused
  logic [31:0] snp_unused;

  clb_ram_128x64 u_snp_low (
    .clk   (clk_queue),
    .wen   (write_enable[SNP]),
    .waddr (write_address[SNP]),
    .wdata (rxq_ctl_flit[63:0]),
    .ren   (read[SNP]),
    .raddr (read_address[SNP]),
    .rdata (rdata_snp[63:0])
  );

  clb_ram_128x64 u_snp_high (
    .clk   (clk_queue),
    .wen   (write_enable[SNP]),
    .waddr (write_address[SNP]),
    .wdata ({32'd0, rxq_ctl_flit[95:64]}),
    .ren   (read[SNP]),
    .raddr (read_address[SNP]),
    .rdata ({snp_unused, rdata_snp[95:64]})
  );

  clb_ram_128x64 u_rsp (
    .clk   (clk_queue),
    .wen   (write_enable[RSP]),
    .waddr (write_address[RSP]),
    .wdata (rxq_ctl_flit[63:0]),
    .ren   (read[RSP]),
    .raddr (read_address[RSP]),
    .rdata (rdata_rsp)
  );

endmodule
