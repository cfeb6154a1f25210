module stream_buf
  import feq_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  input  logic             wr_en,
  input  logic [1:0]       wr_macro,
  input  logic [7:0]       wr_row,
  input  logic [BUF_W-1:0] wr_data,

  input  logic             rd_en,
  input  logic [1:0]       rd_macro,
  input  logic [7:0]       rd_row,
  output logic [BUF_W-1:0] rd_data
);

  logic [BUF_W-1:0] macro_data [3];
  logic [1:0]       read_select;

  for (genvar macro = 0; macro < 3; macro++) begin : g_macro
    logic write_here;
    logic read_here;

    assign write_here = wr_en & (wr_macro == 2'(macro));
    assign read_here = rd_en & (rd_macro == 2'(macro));

    sram_256x128 u_sram (
      .clk   (clk),
      .ce    (write_here | read_here),
      .we    (write_here),
      .addr  (write_here ? wr_row : rd_row),
      .wdata (wr_data),
      .rdata (macro_data[macro])
    );
  end

  always_ff @(posedge clk) begin
    read_select <= rd_macro;
  end

  assign rd_data = read_select[1] ? macro_data[2] : (read_select[0] ? macro_data[1] : macro_data[0]);

  // context and engine registers hold their power-up state until the first edge of reset
  port_collision: assert property (
    @(posedge clk) disable iff (rst) !(wr_en && rd_en && wr_macro == rd_macro)
  );

endmodule
