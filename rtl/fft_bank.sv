module fft_bank (
  input  logic        clk,
  input  logic        rst,
  input  logic        read_en,
  input  logic        write_en,
  input  logic [7:0]  read_row,
  input  logic [7:0]  write_row,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic        enable;
  logic        write;
  logic [7:0]  row;
  logic [63:0] data;

  always_ff @(posedge clk) begin
    enable <= read_en | write_en;
    write <= write_en;
    if (read_en | write_en)
      row <= write_en ? write_row : read_row;
    if (write_en)
      data <= write_data;
  end

  sram_256x64 u_sram (
    .clk   (clk),
    .ce    (enable),
    .we    (write),
    .addr  (row),
    .wdata (data),
    .rdata (read_data)
  );

  // the macro has one port, so the schedule must never ask for both
  assert property (@(posedge clk) disable iff (rst) !(read_en && write_en));

endmodule
