package feq_pkg;

  // sample and word widths
  localparam int SAMPLE_W = 32;
  localparam int COMP_W = 16;
  localparam int WORD_W = 64;
  localparam int BUF_W = 128;

  // frame timing
  localparam int SUBFRAME_SAMPLES = 30720;
  localparam int FFT_SIZE = 2048;
  localparam int SYMBOL_WORDS = 512;
  localparam int USED_WORDS = 601;

  // symbol descriptor fields
  localparam int DESC_W = 40;
  localparam int D_STREAM = 0;
  localparam int D_CARRIER = 3;
  localparam int D_SUBFRAME = 4;
  localparam int D_SYMBOL = 8;
  localparam int D_MBSFN = 12;
  localparam int D_EXTENDED = 13;
  localparam int D_PEAK = 14;
  localparam int D_MACRO = 30;
  localparam int D_FRAME = 32;

  // east header word fields
  localparam int H_STREAM = 0;
  localparam int H_CARRIER = 3;
  localparam int H_SUBFRAME = 4;
  localparam int H_SYMBOL = 8;
  localparam int H_EXPONENT = 12;
  localparam int H_MBSFN = 17;
  localparam int H_EXTENDED = 18;
  localparam int H_FRAME = 19;
  localparam int H_FALLBACK = 23;

  // weight store layout
  localparam int WEIGHT_WORDS = 50;
  localparam int RESOURCE_BLOCKS = 100;

endpackage
