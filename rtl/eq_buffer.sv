module eq_buffer (
  input  logic        clk,
  input  logic        rst,
  input  logic        eq_rd_valid,
  input  logic [63:0] eq_rd_data,
  input  logic        pop,
  input  logic        advance,
  output logic        buffer_valid,
  output logic [63:0] x
);

  localparam int DEPTH = 5;

  logic [63:0] entry [DEPTH];
  logic [2:0]  wr_ptr;
  logic [2:0]  rd_ptr;
  logic [2:0]  count;
  logic [63:0] x_s1;

  // words still in flight when the pipeline stalls
  always_ff @(posedge clk) begin
    if (eq_rd_valid) begin
      entry[wr_ptr] <= eq_rd_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_ptr <= '0;
      rd_ptr <= '0;
      count <= '0;
    end else begin
      if (eq_rd_valid) begin
        wr_ptr <= (wr_ptr == 3'(DEPTH - 1)) ? 3'd0 : wr_ptr + 3'd1;
      end
      if (pop) begin
        rd_ptr <= (rd_ptr == 3'(DEPTH - 1)) ? 3'd0 : rd_ptr + 3'd1;
      end
      count <= count + 3'(eq_rd_valid) - 3'(pop);
    end
  end

  assign buffer_valid = (count != 3'd0);

  // data stages alongside the weight interpolation
  always_ff @(posedge clk) begin
    if (advance) begin
      x_s1 <= entry[rd_ptr];
      x <= x_s1;
    end
  end

  overflow: assert property (@(posedge clk) disable iff (rst) !(eq_rd_valid && count == 3'(DEPTH) && !pop));

endmodule
