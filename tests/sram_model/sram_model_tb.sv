`timescale 1ns/1ps

module sram_model_tb;

  logic         clk = 1'b0;
  logic         ce = 1'b0;
  logic         we = 1'b0;
  logic [7:0]   addr = '0;
  logic [127:0] wdata = '0;
  logic [127:0] wide_rdata;
  logic [63:0]  narrow_rdata;
  int           errors = 0;

  localparam logic [127:0] FIRST = {32{4'b1010}};
  localparam logic [127:0] SECOND = {32{4'b0101}};

  sram_256x128 u_wide (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (wdata),
    .rdata (wide_rdata)
  );

  sram_256x64 u_narrow (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (wdata[63:0]),
    .rdata (narrow_rdata)
  );

  always #5 clk = ~clk;

  task automatic access(input logic write, input logic [7:0] row, input logic [127:0] data);
    @(negedge clk);
    ce = 1'b1;
    we = write;
    addr = row;
    wdata = data;
    @(negedge clk);
    ce = 1'b0;
    we = 1'b0;
  endtask

  task automatic check(input string name, input logic [127:0] expected);
    if (wide_rdata !== expected || narrow_rdata !== expected[63:0]) begin
      $display("FAIL %s: read %h / %h, expected %h", name, wide_rdata, narrow_rdata, expected);
      errors++;
    end
  endtask

  initial begin
    access(1'b1, 8'd5, FIRST);
    access(1'b1, 8'd5, SECOND);
    check("write cycle returns the old word", FIRST);

    access(1'b0, 8'd5, '0);
    check("second write overwrites the first", SECOND);

    access(1'b1, 8'd9, SECOND);
    access(1'b0, 8'd9, '0);
    check("first write over unknown contents", SECOND);

    @(negedge clk);
    check("cycle without ce", 'x);

    if (errors == 0)
      $display("PASS");
    $finish;
  end

endmodule
