module eq_unit
  import feq_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  input  logic              fft_done,
  input  logic [DESC_W-1:0] engine_desc,
  input  logic [4:0]        block_exp,
  input  logic [2:0]        c0_vshift,
  input  logic [2:0]        c1_vshift,
  output logic              eq_done,

  output logic              eq_rd_en,
  output logic [9:0]        eq_rd_k,
  input  logic              eq_rd_valid,
  input  logic [63:0]       eq_rd_data,

  input  logic              wt_match,
  output logic [1:0]        wt_hold,
  output logic              wt_rd_en,
  output logic              wt_rd_bank,
  output logic [7:0]        wt_rd_row,
  input  logic [63:0]       wt_rd_data,

  output logic [63:0]       rs_data,
  output logic              rs_valid,
  output logic              rs_last,
  input  logic              rs_ready,

  output logic [63:0]       eq_data,
  output logic              eq_valid,
  output logic              eq_last,
  input  logic              eq_ready
);

  logic        eq_active;
  logic        gclk;
  logic        buffer_valid;
  logic        pop;
  logic        advance;
  logic        window_load;
  logic        stage_load;
  logic        window_shift;
  logic        window_half;
  logic        window_clamp;
  logic [3:0]  sc;
  logic [63:0] header;
  logic        rs_header_last;
  logic [1:0]  rs_lanes;
  logic        rs_lanes_last;
  logic [1:0]  eq_lanes;
  logic        eq_lanes_last;
  logic        rs_space;
  logic        eq_space;
  logic [63:0] x;
  logic [31:0] w_lower;
  logic [31:0] w_upper;
  logic [63:0] y;
  logic        rs_push;
  logic [63:0] rs_push_data;
  logic        rs_push_last;
  logic        eq_push;
  logic [63:0] eq_push_data;
  logic        eq_push_last;

  eq_ctrl u_ctrl (
    .clk            (clk),
    .rst            (rst),
    .fft_done       (fft_done),
    .engine_desc    (engine_desc),
    .block_exp      (block_exp),
    .c0_vshift      (c0_vshift),
    .c1_vshift      (c1_vshift),
    .eq_active      (eq_active),
    .eq_done        (eq_done),
    .eq_rd_en       (eq_rd_en),
    .eq_rd_k        (eq_rd_k),
    .buffer_valid   (buffer_valid),
    .pop            (pop),
    .advance        (advance),
    .wt_match       (wt_match),
    .wt_hold        (wt_hold),
    .wt_rd_en       (wt_rd_en),
    .wt_rd_bank     (wt_rd_bank),
    .wt_rd_row      (wt_rd_row),
    .window_load    (window_load),
    .stage_load     (stage_load),
    .window_shift   (window_shift),
    .window_half    (window_half),
    .window_clamp   (window_clamp),
    .sc             (sc),
    .header         (header),
    .rs_header_last (rs_header_last),
    .rs_lanes       (rs_lanes),
    .rs_lanes_last  (rs_lanes_last),
    .eq_lanes       (eq_lanes),
    .eq_lanes_last  (eq_lanes_last),
    .rs_space       (rs_space),
    .eq_space       (eq_space),
    .rs_valid       (rs_valid),
    .rs_last        (rs_last),
    .rs_ready       (rs_ready),
    .eq_valid       (eq_valid),
    .eq_last        (eq_last),
    .eq_ready       (eq_ready)
  );

  // datapath clock, running through reset
  clk_gate u_clk_gate (
    .clk     (clk),
    .en      (eq_active || fft_done || rst),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  eq_buffer u_buffer (
    .clk          (gclk),
    .rst          (rst),
    .eq_rd_valid  (eq_rd_valid),
    .eq_rd_data   (eq_rd_data),
    .pop          (pop),
    .advance      (advance),
    .buffer_valid (buffer_valid),
    .x            (x)
  );

  eq_interp u_interp (
    .clk          (gclk),
    .advance      (advance),
    .window_load  (window_load),
    .stage_load   (stage_load),
    .window_shift (window_shift),
    .window_half  (window_half),
    .window_clamp (window_clamp),
    .sc           (sc),
    .wt_rd_data   (wt_rd_data),
    .w_lower      (w_lower),
    .w_upper      (w_upper)
  );

  eq_cmul u_cmul_lower (
    .clk     (gclk),
    .advance (advance),
    .x       (x[31:0]),
    .w       (w_lower),
    .y       (y[31:0])
  );

  eq_cmul u_cmul_upper (
    .clk     (gclk),
    .advance (advance),
    .x       (x[63:32]),
    .w       (w_upper),
    .y       (y[63:32])
  );

  eq_pack u_rs_pack (
    .clk         (gclk),
    .rst         (rst),
    .start       (fft_done),
    .advance     (advance),
    .header      (header),
    .header_last (rs_header_last),
    .lanes       (rs_lanes),
    .lanes_last  (rs_lanes_last),
    .data        (x),
    .push        (rs_push),
    .push_data   (rs_push_data),
    .push_last   (rs_push_last)
  );

  eq_pack u_eq_pack (
    .clk         (gclk),
    .rst         (rst),
    .start       (fft_done),
    .advance     (advance),
    .header      (header),
    .header_last (1'b0),
    .lanes       (eq_lanes),
    .lanes_last  (eq_lanes_last),
    .data        (y),
    .push        (eq_push),
    .push_data   (eq_push_data),
    .push_last   (eq_push_last)
  );

  east_skid u_rs_skid (
    .clk        (clk),
    .rst        (rst),
    .push       (rs_push),
    .push_data  (rs_push_data),
    .push_last  (rs_push_last),
    .space      (rs_space),
    .port_valid (rs_valid),
    .port_data  (rs_data),
    .port_last  (rs_last),
    .port_ready (rs_ready)
  );

  east_skid u_eq_skid (
    .clk        (clk),
    .rst        (rst),
    .push       (eq_push),
    .push_data  (eq_push_data),
    .push_last  (eq_push_last),
    .space      (eq_space),
    .port_valid (eq_valid),
    .port_data  (eq_data),
    .port_last  (eq_last),
    .port_ready (eq_ready)
  );

endmodule
