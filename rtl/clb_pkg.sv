// Frame layout, codes and the frame CRC shared by the transmit and receive paths
package clb_pkg;

  // sizes
  localparam int FRAME_WIDTH = 512;
  localparam int KEPT_WIDTH = 496;
  localparam int DAT_WIDTH = 320;
  localparam int CTL_WIDTH = 128;
  localparam int REQ_WIDTH = 128;
  localparam int SNP_WIDTH = 96;
  localparam int RSP_WIDTH = 64;
  localparam int SEQ_WIDTH = 9;
  localparam int CREDIT_WIDTH = 5;
  localparam int LIVE_WIDTH = 11;
  localparam int CRC_WIDTH = 16;

  // field positions
  localparam int DAT_LSB = 0;
  localparam int CTL_LSB = 320;
  localparam int SEQ_LSB = 448;
  localparam int DAT_VALID_BIT = 457;
  localparam int CTL_TYPE_LSB = 458;
  localparam int CREDIT_REQ_LSB = 460;
  localparam int CREDIT_SNP_LSB = 465;
  localparam int CREDIT_RSP_LSB = 470;
  localparam int CREDIT_DAT_LSB = 475;
  localparam int LIVE_LSB = 480;
  localparam int ACK_SEQ_LSB = 480;
  localparam int ACK_VALID_BIT = 489;
  localparam int NAK_BIT = 490;
  localparam int KIND_LSB = 491;
  localparam int RESERVED_LSB = 493;
  localparam int CRC_LSB = 496;

  // control slot types
  localparam logic [1:0] CTL_NONE = 2'd0;
  localparam logic [1:0] CTL_REQ = 2'd1;
  localparam logic [1:0] CTL_SNP = 2'd2;
  localparam logic [1:0] CTL_RSP = 2'd3;

  // frame kinds
  localparam logic [1:0] KIND_INIT = 2'd1;
  localparam logic [1:0] KIND_SEQ = 2'd2;
  localparam logic [1:0] KIND_ACK = 2'd3;

  // link states
  localparam logic [1:0] LINK_DOWN = 2'd0;
  localparam logic [1:0] LINK_INIT = 2'd1;
  localparam logic [1:0] LINK_RUN = 2'd2;
  localparam logic [1:0] LINK_FAILED = 2'd3;

  // CRC-16/CCITT over bits 495:0, most significant bit first
  localparam logic [15:0] CRC_POLY = 16'h1021;
  localparam logic [15:0] CRC_SEED = 16'hFFFF;

  function automatic logic [15:0] crc16_zero_step(input logic [15:0] state);
    logic [15:0] next;
    next = {state[14:0], 1'b0};
    if (state[15]) begin
      next = next ^ CRC_POLY;
    end
    return next;
  endfunction

  // Row j of the matrix has bit i set when frame bit i alone flips CRC bit j.
  // Frame bit i is followed by i more bits, so its column is the polynomial
  // shifted i times. The function builds the rows in one flat vector, row j at
  // j * KEPT_WIDTH, because Icarus takes no variable index into a packed
  // array in a constant function.
  function automatic logic [CRC_WIDTH*KEPT_WIDTH-1:0] crc16_matrix();
    logic [CRC_WIDTH*KEPT_WIDTH-1:0] matrix;
    logic [15:0] column;
    column = CRC_POLY;
    for (int i = 0; i < KEPT_WIDTH; i++) begin
      for (int j = 0; j < CRC_WIDTH; j++) begin
        matrix[j*KEPT_WIDTH + i] = column[j];
      end
      column = crc16_zero_step(column);
    end
    return matrix;
  endfunction

  // CRC of an all-zero frame, the seed's share of every CRC
  function automatic logic [15:0] crc16_seed_term();
    logic [15:0] state;
    state = CRC_SEED;
    for (int i = 0; i < KEPT_WIDTH; i++) begin
      state = crc16_zero_step(state);
    end
    return state;
  endfunction

  localparam logic [CRC_WIDTH*KEPT_WIDTH-1:0] CRC_ROWS = crc16_matrix();
  localparam logic [15:0] CRC_SEED_TERM = crc16_seed_term();

  // Linear part only (zero seed), one flat XOR tree per CRC bit
  function automatic logic [15:0] crc16_linear(input logic [KEPT_WIDTH-1:0] bits);
    logic [15:0] crc;
    for (int j = 0; j < CRC_WIDTH; j++) begin
      crc[j] = ^(bits & CRC_ROWS[j*KEPT_WIDTH +: KEPT_WIDTH]);
    end
    return crc;
  endfunction

  // Full frame CRC
  function automatic logic [15:0] crc16(input logic [KEPT_WIDTH-1:0] bits);
    return CRC_SEED_TERM ^ crc16_linear(bits);
  endfunction

  // Share of the live header (bits 490:480) alone
  function automatic logic [15:0] crc16_live(input logic [LIVE_WIDTH-1:0] live);
    logic [15:0] crc;
    for (int j = 0; j < CRC_WIDTH; j++) begin
      crc[j] = ^(live & CRC_ROWS[j*KEPT_WIDTH + LIVE_LSB +: LIVE_WIDTH]);
    end
    return crc;
  endfunction

endpackage
