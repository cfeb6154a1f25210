`ifndef FEQ_STREAMS
`define FEQ_STREAMS 3
`endif

module pasodoble_feq
  import feq_pkg::*;
#(
  parameter int STREAMS = `FEQ_STREAMS
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic [63:0] wt_data,
  input  logic        wt_valid,
  input  logic        wt_last,
  output logic        wt_ready,

  output logic [63:0] rs_data,
  output logic        rs_valid,
  output logic        rs_last,
  input  logic        rs_ready,

  output logic [63:0] eq_data,
  output logic        eq_valid,
  output logic        eq_last,
  input  logic        eq_ready,

  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,

  input  logic [7:0]  scan_in,
  input  logic        scan_en,
  input  logic        scan_mode,
  output logic [7:0]  scan_out,

  input  logic [1:0]  rf_rx_p,
  input  logic [1:0]  rf_rx_n
);

  // core reset
  logic core_rst;

  rst_sync u_core_rst (
    .clk    (core_clk),
    .arst_n (core_rst_n),
    .rst    (core_rst)
  );

  // ring clock and reset
  logic ring_clk_int;
  logic ring_rst;

  clk_mux_test u_ring_clk_mux (
    .clk_func (ring_clk),
    .clk_test (core_clk),
    .test_sel (scan_mode),
    .clk_out  (ring_clk_int)
  );

  rst_sync u_ring_rst (
    .clk    (ring_clk_int),
    .arst_n (ring_rst_n),
    .rst    (ring_rst)
  );

  // configuration
  logic               phy_enable;
  logic [15:0]        phy_cfg;
  logic [STREAMS-1:0] stream_en;
  logic [STREAMS-1:0] stream_carrier;
  logic [9:0]         c0_mbsfn_map;
  logic               c0_mbsfn_two;
  logic [6:0]         c0_advance;
  logic [2:0]         c0_vshift;
  logic [9:0]         c1_mbsfn_map;
  logic               c1_mbsfn_two;
  logic [6:0]         c1_advance;
  logic [2:0]         c1_vshift;

  logic               access_req;
  logic               access_write;
  logic [7:0]         access_index;
  logic [31:0]        access_wdata;
  logic               access_ack;
  logic               access_ready;
  logic [31:0]        access_rdata;

  logic               link_up;
  logic               link_down;
  logic               lock_sync;
  logic               err_sync;
  logic               err_rise;
  logic [STREAMS-1:0] overrun;
  logic               eq_done;

  ring_node u_ring (
    .clk            (ring_clk_int),
    .rst            (ring_rst),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .access_req     (access_req),
    .access_write   (access_write),
    .access_index   (access_index),
    .access_wdata   (access_wdata),
    .access_ack     (access_ack),
    .access_ready   (access_ready),
    .access_rdata   (access_rdata)
  );

  cfg_regs #(
    .STREAMS (STREAMS)
  ) u_cfg (
    .clk            (core_clk),
    .rst            (core_rst),
    .access_req     (access_req),
    .access_write   (access_write),
    .access_index   (access_index),
    .access_wdata   (access_wdata),
    .access_ack     (access_ack),
    .access_ready   (access_ready),
    .access_rdata   (access_rdata),
    .phy_enable     (phy_enable),
    .phy_cfg        (phy_cfg),
    .stream_en      (stream_en),
    .stream_carrier (stream_carrier),
    .c0_mbsfn_map   (c0_mbsfn_map),
    .c0_mbsfn_two   (c0_mbsfn_two),
    .c0_advance     (c0_advance),
    .c0_vshift      (c0_vshift),
    .c1_mbsfn_map   (c1_mbsfn_map),
    .c1_mbsfn_two   (c1_mbsfn_two),
    .c1_advance     (c1_advance),
    .c1_vshift      (c1_vshift),
    .link_up        (link_up),
    .lock_sync      (lock_sync),
    .err_sync       (err_sync),
    .link_down      (link_down),
    .err_rise       (err_rise),
    .overrun        (overrun),
    .eq_done        (eq_done)
  );

  // phy macro
  logic              phy_word_clk;
  logic [WORD_W-1:0] phy_data;
  logic [3:0]        phy_tag;
  logic              phy_valid;
  logic              phy_lock;
  logic              phy_err;
  logic              phy_enable_pin;

  // the PHY stays off during shift and during any core reset, so its pins may toggle then.
  // core_rst_n gates it directly too, because the enable register and the reset
  // synchronizer come up in an unknown state before the reset reaches them.
  assign phy_enable_pin = phy_enable & ~scan_mode & ~core_rst & core_rst_n;

  rflink_phy u_phy (
    .rx_p     (rf_rx_p),
    .rx_n     (rf_rx_n),
    .enable   (phy_enable_pin),
    .cfg      (phy_cfg),
    .word_clk (phy_word_clk),
    .data     (phy_data),
    .tag      (phy_tag),
    .valid    (phy_valid),
    .lock     (phy_lock),
    .err      (phy_err)
  );

  // phy domain clock and reset
  logic phy_clk;
  logic link_rst_req;
  logic phy_arst_n;
  logic phy_in_reset;
  logic rx_valid;
  logic [WORD_W-1:0] rx_data;
  logic [3:0] rx_tag;

  clk_mux_test u_phy_clk_mux (
    .clk_func (phy_word_clk),
    .clk_test (core_clk),
    .test_sel (scan_mode),
    .clk_out  (phy_clk)
  );

  assign phy_arst_n = core_rst_n & phy_enable & ~link_rst_req;

  phy_rx u_phy_rx (
    .phy_clk      (phy_clk),
    .phy_arst_n   (phy_arst_n),
    .phy_data     (phy_data),
    .phy_tag      (phy_tag),
    .phy_valid    (phy_valid),
    .clk          (core_clk),
    .rst          (core_rst),
    .link_up      (link_up),
    .phy_in_reset (phy_in_reset),
    .rx_valid     (rx_valid),
    .rx_data      (rx_data),
    .rx_tag       (rx_tag)
  );

  link_ctrl u_link (
    .clk          (core_clk),
    .rst          (core_rst),
    .phy_enable   (phy_enable),
    .lock         (phy_lock),
    .err          (phy_err),
    .phy_in_reset (phy_in_reset),
    .link_rst_req (link_rst_req),
    .link_up      (link_up),
    .link_down    (link_down),
    .lock_sync    (lock_sync),
    .err_sync     (err_sync),
    .err_rise     (err_rise)
  );

  // window contexts and stream buffers
  logic                      loaded;
  logic [2:0]                loaded_stream;
  logic [STREAMS-1:0]        sym_ready;
  logic [STREAMS*DESC_W-1:0] ready_desc;
  logic [STREAMS*12-1:0]     ready_deadline;
  logic [STREAMS-1:0]        ctx_active;
  logic [STREAMS*4-1:0]      ctx_subframe;
  logic [STREAMS*4-1:0]      ready_subframe;
  logic                      buf_rd_en;
  logic [2:0]                buf_rd_stream;
  logic [1:0]                buf_rd_macro;
  logic [7:0]                buf_rd_row;
  logic [STREAMS*BUF_W-1:0]  buf_rd_data;

  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    logic             wr_en;
    logic [1:0]       wr_macro;
    logic [7:0]       wr_row;
    logic [BUF_W-1:0] wr_data;

    win_ctx #(
      .STREAM (s)
    ) u_ctx (
      .clk            (core_clk),
      .rst            (core_rst),
      .rx_valid       (rx_valid),
      .rx_data        (rx_data),
      .rx_tag         (rx_tag),
      .link_down      (link_down),
      .stream_enable  (stream_en[s]),
      .carrier        (stream_carrier[s]),
      .c0_mbsfn_map   (c0_mbsfn_map),
      .c0_mbsfn_two   (c0_mbsfn_two),
      .c0_advance     (c0_advance),
      .c1_mbsfn_map   (c1_mbsfn_map),
      .c1_mbsfn_two   (c1_mbsfn_two),
      .c1_advance     (c1_advance),
      .loaded         (loaded),
      .loaded_stream  (loaded_stream),
      .wr_en          (wr_en),
      .wr_macro       (wr_macro),
      .wr_row         (wr_row),
      .wr_data        (wr_data),
      .sym_ready      (sym_ready[s]),
      .ready_desc     (ready_desc[s*DESC_W +: DESC_W]),
      .ready_deadline (ready_deadline[s*12 +: 12]),
      .ctx_active     (ctx_active[s]),
      .ctx_subframe   (ctx_subframe[s*4 +: 4]),
      .overrun        (overrun[s])
    );

    assign ready_subframe[s*4 +: 4] = ready_desc[s*DESC_W + D_SUBFRAME +: 4];

    stream_buf u_buf (
      .clk      (core_clk),
      .rst      (core_rst),
      .wr_en    (wr_en),
      .wr_macro (wr_macro),
      .wr_row   (wr_row),
      .wr_data  (wr_data),
      .rd_en    (buf_rd_en && buf_rd_stream == 3'(s)),
      .rd_macro (buf_rd_macro),
      .rd_row   (buf_rd_row),
      .rd_data  (buf_rd_data[s*BUF_W +: BUF_W])
    );
  end

  // scheduler
  logic              engine_idle;
  logic              grant;
  logic [DESC_W-1:0] grant_desc;

  sched #(
    .STREAMS (STREAMS)
  ) u_sched (
    .clk            (core_clk),
    .rst            (core_rst),
    .sym_ready      (sym_ready),
    .stream_enable  (stream_en),
    .ready_deadline (ready_deadline),
    .ready_desc     (ready_desc),
    .engine_idle    (engine_idle),
    .grant          (grant),
    .grant_desc     (grant_desc)
  );

  // fft engine
  logic              engine_busy;
  logic [DESC_W-1:0] engine_desc;
  logic              fft_done;
  logic [4:0]        block_exp;
  logic              eq_rd_en;
  logic [9:0]        eq_rd_k;
  logic              eq_rd_valid;
  logic [63:0]       eq_rd_data;

  fft_ctrl #(
    .STREAMS (STREAMS)
  ) u_fft (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .grant         (grant),
    .grant_desc    (grant_desc),
    .engine_idle   (engine_idle),
    .engine_busy   (engine_busy),
    .engine_desc   (engine_desc),
    .buf_rd_en     (buf_rd_en),
    .buf_rd_stream (buf_rd_stream),
    .buf_rd_macro  (buf_rd_macro),
    .buf_rd_row    (buf_rd_row),
    .buf_rd_data   (buf_rd_data),
    .loaded        (loaded),
    .loaded_stream (loaded_stream),
    .fft_done      (fft_done),
    .block_exp     (block_exp),
    .eq_rd_en      (eq_rd_en),
    .eq_rd_k       (eq_rd_k),
    .eq_rd_valid   (eq_rd_valid),
    .eq_rd_data    (eq_rd_data),
    .eq_done       (eq_done)
  );

  // weights and equalizer
  logic [1:0]  wt_hold;
  logic        wt_match;
  logic        wt_rd_en;
  logic        wt_rd_bank;
  logic [7:0]  wt_rd_row;
  logic [63:0] wt_rd_data;

  wt_store #(
    .STREAMS (STREAMS)
  ) u_wt (
    .clk            (core_clk),
    .rst            (core_rst),
    .wt_data        (wt_data),
    .wt_valid       (wt_valid),
    .wt_last        (wt_last),
    .wt_ready       (wt_ready),
    .ctx_active     (ctx_active),
    .ctx_subframe   (ctx_subframe),
    .sym_ready      (sym_ready),
    .ready_subframe (ready_subframe),
    .engine_busy    (engine_busy),
    .engine_desc    (engine_desc),
    .wt_hold        (wt_hold),
    .wt_match       (wt_match),
    .wt_rd_en       (wt_rd_en),
    .wt_rd_bank     (wt_rd_bank),
    .wt_rd_row      (wt_rd_row),
    .wt_rd_data     (wt_rd_data)
  );

  eq_unit u_eq (
    .clk         (core_clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .fft_done    (fft_done),
    .engine_desc (engine_desc),
    .block_exp   (block_exp),
    .c0_vshift   (c0_vshift),
    .c1_vshift   (c1_vshift),
    .eq_done     (eq_done),
    .eq_rd_en    (eq_rd_en),
    .eq_rd_k     (eq_rd_k),
    .eq_rd_valid (eq_rd_valid),
    .eq_rd_data  (eq_rd_data),
    .wt_match    (wt_match),
    .wt_hold     (wt_hold),
    .wt_rd_en    (wt_rd_en),
    .wt_rd_bank  (wt_rd_bank),
    .wt_rd_row   (wt_rd_row),
    .wt_rd_data  (wt_rd_data),
    .rs_data     (rs_data),
    .rs_valid    (rs_valid),
    .rs_last     (rs_last),
    .rs_ready    (rs_ready),
    .eq_data     (eq_data),
    .eq_valid    (eq_valid),
    .eq_last     (eq_last),
    .eq_ready    (eq_ready)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
