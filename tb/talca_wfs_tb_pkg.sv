package talca_wfs_tb_pkg;

  localparam int MODES = 256;
  localparam int LANES = 8;
  localparam logic [23:0] IDENT = 24'h570801;

  // register map
  localparam logic [7:0] REG_IDENT = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_MODE_BASE = 8'h02;
  localparam logic [7:0] REG_STATUS = 8'h03;
  localparam logic [7:0] REG_ABANDONED = 8'h04;
  localparam logic [7:0] REG_GAIN_LATE = 8'h05;
  localparam logic [7:0] REG_FRAME_COUNT = 8'h06;
  localparam logic [7:0] REG_PROBE_COUNT = 8'h08;
  localparam logic [7:0] REG_WINDOW = 8'h09;
  localparam logic [7:0] REG_DITHER = 8'h0A;
  localparam logic [7:0] REG_ALPHA_SHIFT = 8'h0B;
  localparam logic [7:0] REG_GAIN_SHIFT = 8'h0C;
  localparam logic [7:0] REG_PROBE_MODE = 8'h10;
  localparam logic [7:0] REG_PROBE_SCALE = 8'h18;
  localparam logic [7:0] REG_PROBE_GAIN = 8'h20;
  localparam logic [7:0] REG_PROBE_COMP = 8'h28;
  localparam logic [7:0] REG_TABLE_ADDR = 8'h30;
  localparam logic [7:0] REG_TABLE_COMP = 8'h31;
  localparam logic [7:0] REG_TABLE_LO = 8'h32;
  localparam logic [7:0] REG_TABLE_HI = 8'h33;
  localparam logic [7:0] REG_TABLE_CMD = 8'h34;

  // ring word fields
  localparam logic [1:0] KIND_READ = 2'b00;
  localparam logic [1:0] KIND_WRITE = 2'b01;
  localparam logic [1:0] KIND_RESPONSE = 2'b10;
  localparam logic [1:0] KIND_OTHER = 2'b11;
  localparam logic [1:0] STATUS_DONE = 2'b00;
  localparam logic [1:0] STATUS_RETRY = 2'b01;
  localparam logic [1:0] STATUS_CORE_RESET = 2'b10;

  function automatic logic [23:0] reciprocal(input logic [27:0] num, input logic [27:0] den);
    logic [63:0] quotient;
    if (num >= den) return 24'hFFFFFF;
    quotient = {12'd0, num, 24'd0} / {36'd0, den};
    return quotient[23:0];
  endfunction

  function automatic int quad_sum(input logic [47:0] quad);
    return int'(quad[11:0]) + int'(quad[23:12]) + int'(quad[35:24]) + int'(quad[47:36]);
  endfunction

  function automatic int quad_dx(input logic [47:0] quad);
    return (int'(quad[23:12]) + int'(quad[47:36])) - (int'(quad[11:0]) + int'(quad[35:24]));
  endfunction

  function automatic int quad_dy(input logic [47:0] quad);
    return (int'(quad[11:0]) + int'(quad[23:12])) - (int'(quad[35:24]) + int'(quad[47:36]));
  endfunction

  // round half away from zero, then saturate to 16 bits
  function automatic int scale_slope(input int difference, input logic [23:0] recip);
    longint magnitude;
    magnitude = (longint'(difference < 0 ? -difference : difference) * longint'(recip) + 64'd4096) >>> 13;
    if (difference >= 0) return (magnitude > 32767) ? 32767 : int'(magnitude);
    return (magnitude > 32768) ? -32768 : -int'(magnitude);
  endfunction

  // round half to even, then saturate to 24 bits
  function automatic logic [23:0] output_value(input logic [47:0] acc, input logic [47:0] offset,
                                               input logic [15:0] comp);
    logic signed [79:0] diff;
    logic signed [79:0] scale;
    logic signed [79:0] product;
    logic signed [79:0] quotient;
    logic signed [79:0] remainder;
    diff = $signed(acc) - $signed(offset);
    scale = $signed({64'd0, comp});
    product = diff * scale;
    quotient = product >>> 14;
    remainder = product - (quotient <<< 14);
    if (remainder > 80'sd8192 || (remainder == 80'sd8192 && quotient[0])) quotient = quotient + 80'sd1;
    if (quotient > 80'sd8388607) return 24'h7FFFFF;
    if (quotient < -80'sd8388608) return 24'h800000;
    return quotient[23:0];
  endfunction

  function automatic logic [15:0] gain_comp(input logic [23:0] state);
    logic [23:0] recip;
    recip = reciprocal(28'd4096, {4'd0, state});
    return (recip > 24'd65535) ? 16'hFFFF : recip[15:0];
  endfunction

endpackage
