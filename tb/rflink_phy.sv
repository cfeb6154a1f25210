module rflink_phy (
  input  logic [1:0]  rx_p,
  input  logic [1:0]  rx_n,
  input  logic        enable,
  input  logic [15:0] cfg,
  output logic        word_clk,
  output logic [63:0] data,
  output logic [3:0]  tag,
  output logic        valid,
  output logic        lock,
  output logic        err
);

  timeunit 1ns;
  timeprecision 1ps;

  import rflink_phy_pkg::*;

  logic word_valid;

  initial begin
    data = '0;
    tag = '0;
    word_valid = 1'b0;
  end

  // word clock
  // a running clock finishes its high phase when enable falls, so it never
  // gives a short pulse.
  always begin
    word_clk = 1'b0;
    wait (enable === 1'b1);
    #(half_period);
    if (enable === 1'b1) begin
      word_clk = 1'b1;
      #(half_period);
    end
  end

  // words
  always @(posedge word_clk or negedge enable) begin
    if (enable !== 1'b1) begin
      word_valid = 1'b0;
    end else begin
      #(output_delay);
      if (enable !== 1'b1 || (send_gaps && gap_next)) begin
        word_valid = 1'b0;
      end else if (word_data.size() > 0 && word_tag.size() > 0) begin
        data = word_data.pop_front();
        tag = word_tag.pop_front();
        word_valid = 1'b1;
        words_sent++;
      end else begin
        word_valid = 1'b0;
        idle_clocks++;
      end
    end
  end

  assign valid = enable & word_valid;
  assign lock = enable & lock_level;
  assign err = err_level;

  // configuration
  always @(enable) begin
    if (enable === 1'b1) begin
      enable_rises++;
      last_cfg = cfg;
    end
  end

  always @(posedge word_clk) begin
    if (cfg !== last_cfg)
      $error("rflink_phy: cfg changed from %h to %h while enable is high", last_cfg, cfg);
  end

endmodule
