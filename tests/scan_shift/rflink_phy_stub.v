module rflink_phy (
  input  [1:0]  rx_p,
  input  [1:0]  rx_n,
  input         enable,
  input  [15:0] cfg,
  output        word_clk,
  output [63:0] data,
  output [3:0]  tag,
  output        valid,
  output        lock,
  output        err
);

  assign word_clk = 1'b0;
  assign data = 64'd0;
  assign tag = 4'd0;
  assign valid = 1'b0;
  assign lock = 1'b0;
  assign err = 1'b0;

  // enable changes to a value other than 0
  integer enable_raised = 0;

  always @(enable)
    if (enable !== 1'b0)
      enable_raised = enable_raised + 1;

endmodule
