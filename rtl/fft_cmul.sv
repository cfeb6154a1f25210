module fft_cmul (
  input  logic        clk,
  input  logic [31:0] sample,
  input  logic [31:0] twiddle,
  output logic [31:0] product
);

  logic signed [15:0] sample_re;
  logic signed [15:0] sample_im;
  logic signed [7:0]  cos_high;
  logic signed [8:0]  cos_low;
  logic signed [7:0]  sin_high;
  logic signed [8:0]  sin_low;

  logic signed [23:0] re_cos_high;
  logic signed [23:0] re_cos_low;
  logic signed [23:0] re_sin_high;
  logic signed [23:0] re_sin_low;
  logic signed [23:0] im_cos_high;
  logic signed [23:0] im_cos_low;
  logic signed [23:0] im_sin_high;
  logic signed [23:0] im_sin_low;

  logic signed [33:0] sum_re;
  logic signed [33:0] sum_im;

  assign sample_re = sample[15:0];
  assign sample_im = sample[31:16];
  assign cos_high = twiddle[15:8];
  assign cos_low = {1'b0, twiddle[7:0]};
  assign sin_high = twiddle[31:24];
  assign sin_low = {1'b0, twiddle[23:16]};

  // partial products by twiddle byte
  always_ff @(posedge clk) begin
    re_cos_high <= sample_re * cos_high;
    re_cos_low <= sample_re * cos_low;
    re_sin_high <= sample_re * sin_high;
    re_sin_low <= sample_re * sin_low;
    im_cos_high <= sample_im * cos_high;
    im_cos_low <= sample_im * cos_low;
    im_sin_high <= sample_im * sin_high;
    im_sin_low <= sample_im * sin_low;
  end

  // sum, round and scale
  assign sum_re = (34'(re_cos_high) <<< 8) + 34'(re_cos_low) + (34'(im_sin_high) <<< 8) + 34'(im_sin_low) + 34'sd16384;
  assign sum_im = (34'(im_cos_high) <<< 8) + 34'(im_cos_low) - (34'(re_sin_high) <<< 8) - 34'(re_sin_low) + 34'sd16384;

  always_ff @(posedge clk)
    product <= {sum_im[30:15], sum_re[30:15]};

endmodule
