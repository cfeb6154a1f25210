package rflink_phy_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // pin timing of the macro's views
  realtime     output_delay = 0.300ns;

  // stimulus from the testbench
  realtime     half_period = 4.069ns;
  bit          lock_level = 1'b1;
  bit          err_level = 1'b0;
  logic [63:0] word_data [$];
  logic [3:0]  word_tag [$];
  bit          send_gaps = 1'b0;
  bit          gap_next = 1'b0;

  // observed by the testbench
  int unsigned words_sent;
  int unsigned idle_clocks;
  logic [15:0] last_cfg;
  int unsigned enable_rises;

endpackage
