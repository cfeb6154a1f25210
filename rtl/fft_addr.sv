module fft_addr (
  input  logic [7:0]  set,
  input  logic [2:0]  digit,
  output logic [1:0]  rotation,
  output logic [31:0] rows
);

  logic [3:0][1:0] position;

  assign rotation = set[1:0] + set[3:2] + set[5:4] + set[7:6];

  // row of each bank, the position digit inserted at the pass digit
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      position[b] = 2'(b) - rotation;
      case (digit)
        3'd1: rows[8*b +: 8] = {set[7:2], position[b]};
        3'd2: rows[8*b +: 8] = {set[7:4], position[b], set[3:2]};
        3'd3: rows[8*b +: 8] = {set[7:6], position[b], set[5:2]};
        3'd4: rows[8*b +: 8] = {position[b], set[7:2]};
        default: rows[8*b +: 8] = set;
      endcase
    end
  end

endmodule
