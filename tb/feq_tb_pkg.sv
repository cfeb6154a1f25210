package feq_tb_pkg;

  localparam int SUBFRAME_SAMPLES = 30720;
  localparam int FRAME_SAMPLES = 10 * SUBFRAME_SAMPLES;
  localparam int FFT_SIZE = 2048;
  localparam int USED_CARRIERS = 1200;
  localparam int RESOURCE_BLOCKS = 100;
  localparam int WEIGHT_WORDS = 50;
  localparam int MAX_STREAMS = 8;
  localparam int NODE_ID = 1;

  // register indices
  localparam int REG_ID = 8'h00;
  localparam int REG_CTRL = 8'h01;
  localparam int REG_PHY_CFG = 8'h02;
  localparam int REG_STREAM_EN = 8'h03;
  localparam int REG_STREAM_CARRIER = 8'h04;
  localparam int REG_C0_MBSFN = 8'h08;
  localparam int REG_C0_TIMING = 8'h09;
  localparam int REG_C1_MBSFN = 8'h0A;
  localparam int REG_C1_TIMING = 8'h0B;
  localparam int REG_STATUS = 8'h10;
  localparam int REG_LINK_DOWN_COUNT = 8'h11;
  localparam int REG_ERR_COUNT = 8'h12;
  localparam int REG_OVERRUN = 8'h13;
  localparam int REG_OVERRUN_COUNT = 8'h14;
  localparam int REG_SYMBOL_COUNT = 8'h1C;
  localparam int REG_CLEAR = 8'h1D;

  // reference-signal kinds
  localparam int RS_NONE = 0;
  localparam int RS_VSHIFT = 1;
  localparam int RS_EVEN = 2;
  localparam int RS_ODD = 3;

  localparam int INTERPOLATION [12] = '{117, 96, 75, 53, 32, 11, 11, 32, 53, 75, 96, 117};

  function automatic int normal_prefix(int symbol);
    return (symbol % 7 == 0) ? 160 : 144;
  endfunction

  function automatic int window_count(bit mbsfn);
    return mbsfn ? 12 : 14;
  endfunction

  function automatic bit window_extended(bit mbsfn, bit two, int symbol);
    return mbsfn && symbol >= (two ? 2 : 1);
  endfunction

  function automatic int window_prefix(bit mbsfn, bit two, int symbol);
    if (window_extended(mbsfn, two, symbol))
      return 512;
    return normal_prefix(symbol);
  endfunction

  // first sample of a window, counted from the start of its subframe
  function automatic int window_first(bit mbsfn, bit two, int advance, int symbol);
    int start;
    if (window_extended(mbsfn, two, symbol))
      return symbol * 2560 + 512 - advance;
    start = 0;
    for (int l = 0; l < symbol; l++)
      start += normal_prefix(l) + FFT_SIZE;
    return start + normal_prefix(symbol) - advance;
  endfunction

  function automatic int rs_kind(bit mbsfn, bit extended, int symbol);
    if (extended) begin
      if (symbol == 2 || symbol == 10)
        return RS_EVEN;
      if (symbol == 6)
        return RS_ODD;
      return RS_NONE;
    end
    if (mbsfn)
      return (symbol == 0) ? RS_VSHIFT : RS_NONE;
    if (symbol == 0 || symbol == 4 || symbol == 7 || symbol == 11)
      return RS_VSHIFT;
    return RS_NONE;
  endfunction

  function automatic bit rs_bin(int kind, int vshift, int u);
    case (kind)
      RS_VSHIFT: return (u % 3) == (vshift % 3);
      RS_EVEN: return (u % 2) == 0;
      RS_ODD: return (u % 2) == 1;
      default: return 1'b0;
    endcase
  endfunction

  // fft bin of used subcarrier u
  function automatic int used_bin(int u);
    return (u < 600) ? 1448 + u : u - 599;
  endfunction

  function automatic logic [15:0] saturate16(longint value);
    if (value > 32767)
      return 16'h7fff;
    if (value < -32768)
      return 16'h8000;
    return value[15:0];
  endfunction

  function automatic int component(logic [31:0] sample, bit imaginary);
    logic signed [15:0] part;
    part = imaginary ? sample[31:16] : sample[15:0];
    return int'(part);
  endfunction

  // weights of one set: rb 2i in [31:0] and rb 2i+1 in [63:32] of word i
  function automatic logic [31:0] set_weight(logic [63:0] words [WEIGHT_WORDS], int rb);
    return rb[0] ? words[rb / 2][63:32] : words[rb / 2][31:0];
  endfunction

  function automatic logic [31:0] interpolate(logic [31:0] own, logic [31:0] neighbour, int offset);
    logic [31:0] result;
    for (int part = 0; part < 2; part++) begin
      int base;
      int difference;
      int value;
      base = component(own, part[0]);
      difference = component(neighbour, part[0]) - base;
      value = base + ((difference * INTERPOLATION[offset] + 128) >>> 8);
      result[16 * part +: 16] = value[15:0];
    end
    return result;
  endfunction

  function automatic logic [31:0] equalize(logic [31:0] x, logic [31:0] w);
    longint xr;
    longint xi;
    longint wr;
    longint wi;
    longint yr;
    longint yi;
    xr = component(x, 1'b0);
    xi = component(x, 1'b1);
    wr = component(w, 1'b0);
    wi = component(w, 1'b1);
    yr = (xr * wr - xi * wi + 2048) >>> 12;
    yi = (xr * wi + xi * wr + 2048) >>> 12;
    return {saturate16(yi), saturate16(yr)};
  endfunction

  function automatic logic [63:0] symbol_header(int stream, int carrier, int subframe, int symbol, int exponent,
                                                bit mbsfn, bit extended, int frame, bit fallback);
    logic [63:0] header;
    header = '0;
    header[2:0] = stream[2:0];
    header[3] = carrier[0];
    header[7:4] = subframe[3:0];
    header[11:8] = symbol[3:0];
    header[16:12] = exponent[4:0];
    header[17] = mbsfn;
    header[18] = extended;
    header[22:19] = frame[3:0];
    header[23] = fallback;
    return header;
  endfunction

  function automatic logic [63:0] weight_header(int stream, int subframe);
    logic [63:0] header;
    header = '0;
    header[2:0] = stream[2:0];
    header[7:4] = subframe[3:0];
    return header;
  endfunction

  function automatic logic [47:0] ring_frame(bit write, bit response, bit error, int node, int index, logic [31:0] data);
    return {data, index[7:0], write, response, error, node[4:0]};
  endfunction

  // deterministic sample noise outside the windows
  function automatic logic [31:0] hash32(int unsigned a, int unsigned b, int unsigned c);
    int unsigned h;
    h = a * 32'h9e3779b1 ^ (b + 32'h7f4a7c15) * 32'h85ebca77 ^ c * 32'hc2b2ae3d;
    h ^= h >> 15;
    h *= 32'h2c1b3c6d;
    h ^= h >> 12;
    h *= 32'h297a2d39;
    h ^= h >> 15;
    return h;
  endfunction

  class symbol_record;
    int stream;
    int carrier;
    int frame;
    int subframe;
    int symbol;
    bit mbsfn;
    bit extended;
    int kind;
    int vshift;
    int payload;
    int exponent;
    int serial;
    longint send_index;
    bit sent;
    longint pin_cycle;
    bit cancelled;
    bit expect_drop;
    bit started;
    longint started_cycle;
    bit fallback;
    bit rs_done;
    bit eq_done;
    longint rs_done_cycle;
    longint eq_done_cycle;
    logic [63:0] rs_words[$];
    logic [63:0] eq_words[$];

    function int key();
      return stream * 4096 + frame * 256 + subframe * 16 + symbol;
    endfunction

    function longint done_cycle();
      return (rs_done_cycle > eq_done_cycle) ? rs_done_cycle : eq_done_cycle;
    endfunction

    function string name();
      return $sformatf("stream %0d frame %0d subframe %0d symbol %0d", stream, frame, subframe, symbol);
    endfunction
  endclass

  class weight_transfer;
    int stream;
    int subframe;
    int set;
    int last_word;
  endclass

endpackage
