module eq_pack (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic        advance,
  input  logic [63:0] header,
  input  logic        header_last,
  input  logic [1:0]  lanes,
  input  logic        lanes_last,
  input  logic [63:0] data,
  output logic        push,
  output logic [63:0] push_data,
  output logic        push_last
);

  logic        header_pending;
  logic        held_valid;
  logic [31:0] held;

  // subcarriers on hand, oldest first
  logic [1:0]  count;
  logic [31:0] first;
  logic [31:0] second;

  assign count = 2'(held_valid) + 2'(lanes[0]) + 2'(lanes[1]);
  assign first = held_valid ? held : lanes[0] ? data[31:0] : data[63:32];
  assign second = (held_valid && lanes[0]) ? data[31:0] : data[63:32];

  // every port carries 0, 400, 600, 800 or 1200 subcarriers a symbol, so the last word is always full
  assign push = advance && (header_pending || count >= 2'd2);
  assign push_data = header_pending ? header : {second, first};
  assign push_last = header_pending ? header_last : lanes_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      header_pending <= 1'b0;
      held_valid <= 1'b0;
    end else if (start) begin
      header_pending <= 1'b1;
    end else if (advance) begin
      header_pending <= 1'b0;
      if (!header_pending) begin
        held_valid <= count[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      held <= (count == 2'd3) ? data[63:32] : first;
    end
  end

  no_lanes_behind_header: assert property (@(posedge clk) disable iff (rst) !(header_pending && lanes != 2'b00));
  even_count: assert property (@(posedge clk) disable iff (rst) !(lanes_last && count != 2'd2));

endmodule
