module fft_bfly (
  input  logic         clk,
  input  logic [127:0] operands,
  input  logic         radix2,
  input  logic [95:0]  twiddles,
  output logic [127:0] samples
);

  logic [3:0][31:0] partial;
  logic [3:0][31:0] radix4;
  logic [3:0][31:0] butterfly;
  logic [2:0]       radix2_delay;
  logic [1:0][31:0] bypass_first;
  logic [1:0][31:0] bypass_second;
  logic [31:0]      product_1;
  logic [31:0]      product_2;
  logic [31:0]      product_3;

  function automatic logic [31:0] add(input logic [31:0] left, input logic [31:0] right);
    return {left[31:16] + right[31:16], left[15:0] + right[15:0]};
  endfunction

  function automatic logic [31:0] subtract(input logic [31:0] left, input logic [31:0] right);
    return {left[31:16] - right[31:16], left[15:0] - right[15:0]};
  endfunction

  // first level on (x0, x2) and (x1, x3), or on two radix-2 pairs laid out alike
  assign partial[0] = add(operands[31:0], operands[95:64]);
  assign partial[1] = subtract(operands[31:0], operands[95:64]);
  assign partial[2] = add(operands[63:32], operands[127:96]);
  assign partial[3] = subtract(operands[63:32], operands[127:96]);

  // second level, the -j and +j terms swap the components of partial 3
  assign radix4[0] = add(partial[0], partial[2]);
  assign radix4[1] = {partial[1][31:16] - partial[3][15:0], partial[1][15:0] + partial[3][31:16]};
  assign radix4[2] = subtract(partial[0], partial[2]);
  assign radix4[3] = {partial[1][31:16] + partial[3][15:0], partial[1][15:0] - partial[3][31:16]};

  always_ff @(posedge clk) begin
    butterfly <= radix2 ? partial : radix4;
    radix2_delay <= {radix2_delay[1:0], radix2};
  end

  // twiddle multiply, the sums of a radix-2 pair bypass it
  fft_cmul u_cmul_1 (
    .clk     (clk),
    .sample  (butterfly[1]),
    .twiddle (twiddles[31:0]),
    .product (product_1)
  );

  fft_cmul u_cmul_2 (
    .clk     (clk),
    .sample  (butterfly[2]),
    .twiddle (twiddles[63:32]),
    .product (product_2)
  );

  fft_cmul u_cmul_3 (
    .clk     (clk),
    .sample  (butterfly[3]),
    .twiddle (twiddles[95:64]),
    .product (product_3)
  );

  always_ff @(posedge clk) begin
    bypass_first <= {butterfly[2], butterfly[0]};
    bypass_second <= bypass_first;
  end

  assign samples = {product_3, radix2_delay[2] ? bypass_second[1] : product_2, product_1, bypass_second[0]};

endmodule
