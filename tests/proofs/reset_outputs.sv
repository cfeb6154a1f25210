module reset_outputs (
  input  logic                clk,
  input  logic                arst_n,

  input  logic                push,
  input  logic [63:0]         push_data,
  input  logic                push_last,
  input  logic                port_ready,

  input  logic [63:0]         wt_data,
  input  logic                wt_valid,
  input  logic                wt_last,
  input  logic [3:0]          ctx_active,
  input  logic [15:0]         ctx_subframe,
  input  logic [3:0]          sym_ready,
  input  logic [15:0]         ready_subframe,
  input  logic                engine_busy,
  input  logic [39:0]         engine_desc,
  input  logic [1:0]          wt_hold,
  input  logic                wt_rd_en,
  input  logic                wt_rd_bank,
  input  logic [7:0]          wt_rd_row
);

  logic        rst;
  logic        space;
  logic        port_valid;
  logic [63:0] port_data;
  logic        port_last;
  logic        wt_ready;
  logic        wt_match;
  logic [63:0] wt_rd_data;

  rst_sync u_rst (
    .clk    (clk),
    .arst_n (arst_n),
    .rst    (rst)
  );

  east_skid u_skid (
    .clk        (clk),
    .rst        (rst),
    .push       (push),
    .push_data  (push_data),
    .push_last  (push_last),
    .space      (space),
    .port_valid (port_valid),
    .port_data  (port_data),
    .port_last  (port_last),
    .port_ready (port_ready)
  );

  wt_store #(
    .STREAMS (4)
  ) u_store (
    .clk            (clk),
    .rst            (rst),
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

  // reset seen at the last edge
  logic started = 1'b0;
  logic rst_before;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    rst_before <= rst;
  end

  // low while in reset
  always_comb begin
    if (rst) begin
      skid_low_in_reset: assert (!port_valid);
      ready_low_in_reset: assert (!wt_ready);
    end
  end

  // low in the first cycle after the reset falls
  always_comb begin
    if (started && rst_before && !rst) begin
      skid_low_after_reset: assert (!port_valid);
      ready_low_after_reset: assert (!wt_ready);
    end
  end

endmodule
