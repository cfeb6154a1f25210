module eq_interp (
  input  logic        clk,
  input  logic        advance,
  input  logic        window_load,
  input  logic        stage_load,
  input  logic        window_shift,
  input  logic        window_half,
  input  logic        window_clamp,
  input  logic [3:0]  sc,
  input  logic [63:0] wt_rd_data,
  output logic [31:0] w_lower,
  output logic [31:0] w_upper
);

  // weights of the blocks before, at and after the current one, and the next bank word
  // block 0 is loaded as its own left neighbour and block 99 kept as its own right one (window_clamp)
  logic [31:0] w_prev;
  logic [31:0] w_cur;
  logic [31:0] w_next;
  logic [63:0] stage;

  always_ff @(posedge clk) begin
    if (window_load) begin
      w_prev <= wt_rd_data[31:0];
      w_cur <= wt_rd_data[31:0];
      w_next <= wt_rd_data[63:32];
    end else if (window_shift) begin
      w_prev <= w_cur;
      w_cur <= w_next;
      if (!window_clamp) begin
        w_next <= window_half ? stage[63:32] : stage[31:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_load) begin
      stage <= wt_rd_data;
    end
  end

  // own block and neighbour for each lane
  logic        wrap;
  logic [3:0]  sc_upper;
  logic [31:0] own_lower;
  logic [31:0] near_lower;
  logic [31:0] own_upper;
  logic [31:0] near_upper;

  assign wrap = (sc == 4'd11);
  assign sc_upper = wrap ? 4'd0 : sc + 4'd1;
  assign own_lower = w_cur;
  assign near_lower = (sc < 4'd6) ? w_prev : w_next;
  assign own_upper = wrap ? w_next : w_cur;
  assign near_upper = wrap ? w_cur : (sc < 4'd5) ? w_prev : w_next;

  // the factors 117, 96, 75, 53, 32 and 11 are 128, 64 or 0, plus 32 or plus or minus 11
  typedef struct packed {
    logic by_128;
    logic by_64;
    logic by_32;
    logic negative;
  } factor_t;

  function automatic factor_t centre_factor(input logic [3:0] offset);
    centre_factor = '0;
    case (offset)
      4'd0, 4'd11: begin
        centre_factor.by_128 = 1'b1;
        centre_factor.negative = 1'b1;
      end
      4'd1, 4'd10: begin
        centre_factor.by_64 = 1'b1;
        centre_factor.by_32 = 1'b1;
      end
      4'd2, 4'd9: begin
        centre_factor.by_64 = 1'b1;
      end
      4'd3, 4'd8: begin
        centre_factor.by_64 = 1'b1;
        centre_factor.negative = 1'b1;
      end
      4'd4, 4'd7: begin
        centre_factor.by_32 = 1'b1;
      end
      default: centre_factor = '0;
    endcase
  endfunction

  // difference to the neighbour
  logic signed [15:0] own_s1 [4];
  logic signed [16:0] diff_s1 [4];
  factor_t            factor_s1 [2];

  always_ff @(posedge clk) begin
    if (advance) begin
      own_s1[0] <= own_lower[15:0];
      own_s1[1] <= own_lower[31:16];
      own_s1[2] <= own_upper[15:0];
      own_s1[3] <= own_upper[31:16];
      diff_s1[0] <= 17'(signed'(near_lower[15:0])) - 17'(signed'(own_lower[15:0]));
      diff_s1[1] <= 17'(signed'(near_lower[31:16])) - 17'(signed'(own_lower[31:16]));
      diff_s1[2] <= 17'(signed'(near_upper[15:0])) - 17'(signed'(own_upper[15:0]));
      diff_s1[3] <= 17'(signed'(near_upper[31:16])) - 17'(signed'(own_upper[31:16]));
      factor_s1[0] <= centre_factor(sc);
      factor_s1[1] <= centre_factor(sc_upper);
    end
  end

  // own * 256 + diff * c + 128 as a sum of five rows, a negative part entering as ones' complement plus 3
  logic signed [24:0] sum [4];
  logic [15:0]        w_s2 [4];

  for (genvar i = 0; i < 4; i++) begin : g_component
    factor_t            factor;
    logic signed [24:0] diff;
    logic signed [24:0] base_row;
    logic signed [24:0] power_row;
    logic signed [24:0] row_8;
    logic signed [24:0] row_2;
    logic signed [24:0] row_1;

    assign factor = factor_s1[i / 2];
    assign diff = 25'(diff_s1[i]);
    assign base_row = 25'(signed'({own_s1[i], 6'b100000, factor.negative, factor.negative}));
    assign power_row = factor.by_128 ? diff <<< 7 : factor.by_64 ? diff <<< 6 : 25'sd0;
    assign row_8 = (factor.by_32 ? diff <<< 5 : diff <<< 3) ^ {25{factor.negative}};
    assign row_2 = (factor.by_32 ? 25'sd0 : diff <<< 1) ^ {25{factor.negative}};
    assign row_1 = (factor.by_32 ? 25'sd0 : diff) ^ {25{factor.negative}};
    assign sum[i] = base_row + power_row + row_8 + row_2 + row_1;
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int i = 0; i < 4; i++) begin
        w_s2[i] <= sum[i][23:8];
      end
    end
  end

  assign w_lower = {w_s2[1], w_s2[0]};
  assign w_upper = {w_s2[3], w_s2[2]};

endmodule
