module eq_cmul (
  input  logic        clk,
  input  logic        advance,
  input  logic [31:0] x,
  input  logic [31:0] w,
  output logic [31:0] y
);

  logic signed [15:0] x_re;
  logic signed [15:0] x_im;
  logic signed [7:0]  w_re_high;
  logic signed [8:0]  w_re_low;
  logic signed [7:0]  w_im_high;
  logic signed [8:0]  w_im_low;

  assign x_re = x[15:0];
  assign x_im = x[31:16];
  assign w_re_high = w[15:8];
  assign w_re_low = {1'b0, w[7:0]};
  assign w_im_high = w[31:24];
  assign w_im_low = {1'b0, w[23:16]};

  // partial products by weight byte, two low ones carrying the rounding constant
  logic signed [23:0] re_re_high;
  logic signed [23:0] re_re_low;
  logic signed [23:0] im_im_high;
  logic signed [23:0] im_im_low;
  logic signed [23:0] re_im_high;
  logic signed [23:0] re_im_low;
  logic signed [23:0] im_re_high;
  logic signed [23:0] im_re_low;

  always_ff @(posedge clk) begin
    if (advance) begin
      re_re_high <= x_re * w_re_high;
      re_re_low <= x_re * w_re_low + 24'sd2048;
      im_im_high <= x_im * w_im_high;
      im_im_low <= x_im * w_im_low;
      re_im_high <= x_re * w_im_high;
      re_im_low <= x_re * w_im_low + 24'sd2048;
      im_re_high <= x_im * w_re_high;
      im_re_low <= x_im * w_re_low;
    end
  end

  // sum, keeping bits 32 to 12
  logic signed [32:0] y_re_full;
  logic signed [32:0] y_im_full;
  logic [20:0]        y_re_scaled;
  logic [20:0]        y_im_scaled;

  assign y_re_full = (33'(re_re_high) <<< 8) + 33'(re_re_low) - (33'(im_im_high) <<< 8) - 33'(im_im_low);
  assign y_im_full = (33'(re_im_high) <<< 8) + 33'(re_im_low) + (33'(im_re_high) <<< 8) + 33'(im_re_low);

  always_ff @(posedge clk) begin
    if (advance) begin
      y_re_scaled <= y_re_full[32:12];
      y_im_scaled <= y_im_full[32:12];
    end
  end

  // saturation sits after the register, where the packing path has time to spare
  function automatic logic [15:0] saturate(input logic [20:0] value);
    if (value[20:15] != {6{value[20]}}) begin
      saturate = value[20] ? 16'h8000 : 16'h7fff;
    end else begin
      saturate = value[15:0];
    end
  endfunction

  assign y = {saturate(y_im_scaled), saturate(y_re_scaled)};

endmodule
