module link_ctrl (
  input  logic clk,
  input  logic rst,
  input  logic phy_enable,
  input  logic lock,
  input  logic err,
  input  logic phy_in_reset,
  output logic link_rst_req,
  output logic link_up,
  output logic link_down,
  output logic lock_sync,
  output logic err_sync,
  output logic err_rise
);

  // status synchronizers
  logic err_last;

  sync_2ff #(.WIDTH(2)) u_status_sync (
    .clk (clk),
    .rst (rst),
    .d   ({err, lock}),
    .q   ({err_sync, lock_sync})
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      err_last <= 1'b0;
    end else begin
      err_last <= err_sync;
    end
  end

  assign err_rise = err_sync & !err_last;

  // link state, as {link_rst_req, link_up}: down 10, release 00, up 01
  // link_rst_req feeds the asynchronous reset of the phy domain and must come straight from a flop
  logic usable;

  assign usable = phy_enable & lock_sync;

  always_ff @(posedge clk) begin
    if (rst) begin
      link_rst_req <= 1'b1;
      link_up <= 1'b0;
      link_down <= 1'b0;
    end else begin
      link_down <= link_up & (!usable | phy_in_reset);
      if (link_rst_req) begin
        if (usable & phy_in_reset) begin
          link_rst_req <= 1'b0;
        end
      end else if (!link_up) begin
        if (!usable) begin
          link_rst_req <= 1'b1;
        end else if (!phy_in_reset) begin
          link_up <= 1'b1;
        end
      end else if (!usable | phy_in_reset) begin
        link_rst_req <= 1'b1;
        link_up <= 1'b0;
      end
    end
  end

endmodule
