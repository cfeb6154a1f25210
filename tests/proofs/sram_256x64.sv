// stands in for the weight bank, whose read data reach no ready or valid flop
module sram_256x64 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [63:0]  wdata,
  output logic [63:0]  rdata
);

  assign rdata = '0;

endmodule
