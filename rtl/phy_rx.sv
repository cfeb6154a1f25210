module phy_rx
  import feq_pkg::*;
(
  input  logic              phy_clk,
  input  logic              phy_arst_n,
  input  logic [WORD_W-1:0] phy_data,
  input  logic [3:0]        phy_tag,
  input  logic              phy_valid,

  input  logic              clk,
  input  logic              rst,
  input  logic              link_up,
  output logic              phy_in_reset,
  output logic              rx_valid,
  output logic [WORD_W-1:0] rx_data,
  output logic [3:0]        rx_tag
);

  logic phy_rst;

  rst_sync u_phy_rst (
    .clk    (phy_clk),
    .arst_n (phy_arst_n),
    .rst    (phy_rst)
  );

  // falling-edge capture
  logic [WORD_W-1:0] capture_data;
  logic [3:0]        capture_tag;
  logic              capture_valid;

  always_ff @(negedge phy_clk) begin
    capture_data <= phy_data;
    capture_tag <= phy_tag;
    if (phy_rst) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= phy_valid;
    end
  end

  // write side
  logic [WORD_W+3:0] entry [8];
  logic [3:0]        write_gray;
  logic [3:0]        write_binary;
  logic [3:0]        write_next;

  assign write_binary = {write_gray[3], ^write_gray[3:2], ^write_gray[3:1], ^write_gray};

  assign write_next = write_binary + 4'd1;

  always_ff @(posedge phy_clk) begin
    if (capture_valid) begin
      entry[write_binary[2:0]] <= {capture_tag, capture_data};
    end
    if (phy_rst) begin
      write_gray <= '0;
    end else if (capture_valid) begin
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  // read side
  logic [3:0] write_gray_sync;
  logic [3:0] read_pointer;
  logic       read_hold;
  logic       filled;

  assign read_hold = rst | !link_up;

  sync_2ff #(.WIDTH(4)) u_pointer_sync (
    .clk (clk),
    .rst (read_hold),
    .d   (write_gray),
    .q   (write_gray_sync)
  );

  sync_2ff #(.WIDTH(1)) u_reset_sync (
    .clk (clk),
    .rst (rst),
    .d   (phy_rst),
    .q   (phy_in_reset)
  );

  assign filled = (read_pointer ^ (read_pointer >> 1)) != write_gray_sync;

  always_ff @(posedge clk) begin
    if (read_hold) begin
      read_pointer <= '0;
      rx_valid <= 1'b0;
    end else begin
      rx_valid <= filled;
      if (filled) begin
        read_pointer <= read_pointer + 4'd1;
      end
    end
    {rx_tag, rx_data} <= entry[read_pointer[2:0]];
  end

  // the read pointer is sampled across domains here, which only a simulator can do
  // phy_arst_n low counts as reset too, because a simulation sets the synchronizer only
  // on its falling edge, which an input low from power-on never gives.
  fifo_overflow: assert property (
    @(posedge phy_clk) !phy_arst_n || phy_rst || !capture_valid || (write_binary - read_pointer) != 4'd8
  );

endmodule
