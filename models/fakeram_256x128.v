module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [127:0] rd_out;
  input      [7:0]   addr_in;
  input              we_in;
  input      [127:0] wd_in;
  input              clk;
  input              ce_in;

  reg [127:0] mem [0:255];

  integer row;

  always @(posedge clk) begin
    if (ce_in === 1'b1)
      rd_out <= mem[addr_in];
    else
      rd_out <= {128{1'bx}};

    // a write that may have happened at an unknown row leaves every row unknown
    if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx)
      mem[addr_in] <= wd_in;
    else if (ce_in !== 1'b0 && we_in !== 1'b0)
      for (row = 0; row < 256; row = row + 1)
        mem[row] <= {128{1'bx}};
  end

endmodule
