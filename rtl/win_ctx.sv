module win_ctx
  import feq_pkg::*;
#(
  parameter int STREAM = 0
) (
  input  logic              clk,
  input  logic              rst,

  input  logic              rx_valid,
  input  logic [WORD_W-1:0] rx_data,
  input  logic [3:0]        rx_tag,
  input  logic              link_down,

  input  logic              stream_enable,
  input  logic              carrier,
  input  logic [9:0]        c0_mbsfn_map,
  input  logic              c0_mbsfn_two,
  input  logic [6:0]        c0_advance,
  input  logic [9:0]        c1_mbsfn_map,
  input  logic              c1_mbsfn_two,
  input  logic [6:0]        c1_advance,

  input  logic              loaded,
  input  logic [2:0]        loaded_stream,

  output logic              wr_en,
  output logic [1:0]        wr_macro,
  output logic [7:0]        wr_row,
  output logic [BUF_W-1:0]  wr_data,

  output logic              sym_ready,
  output logic [DESC_W-1:0] ready_desc,
  output logic [11:0]       ready_deadline,
  output logic              ctx_active,
  output logic [3:0]        ctx_subframe,
  output logic              overrun
);

  // carrier configuration
  logic [9:0] mbsfn_map;
  logic       mbsfn_two;
  logic [6:0] advance;

  assign mbsfn_map = carrier ? c1_mbsfn_map : c0_mbsfn_map;
  assign mbsfn_two = carrier ? c1_mbsfn_two : c0_mbsfn_two;
  assign advance = carrier ? c1_advance : c0_advance;

  // words of this stream
  logic word_en;
  logic frame_mark;
  logic step;

  assign word_en = rx_valid & (rx_tag[2:0] == 3'(STREAM)) & stream_enable & !link_down;
  assign frame_mark = word_en & rx_tag[3];
  assign step = word_en & ctx_active & !rx_tag[3];

  // symbol grid
  logic        in_window;
  logic [11:0] remaining;
  logic [11:0] next_length;
  logic [11:0] following;
  logic [3:0]  symbol;
  logic [3:0]  frame;
  logic        mbsfn;
  logic        extended;
  logic        last_symbol;
  logic        subframe_done;
  logic        at_one;
  logic        boundary;
  logic        window_start;
  logic        window_end;

  assign mbsfn = mbsfn_map[ctx_subframe];
  assign extended = mbsfn & (symbol != 4'd0) & !(mbsfn_two & (symbol == 4'd1));
  assign last_symbol = symbol == (mbsfn ? 4'd11 : 4'd13);
  assign subframe_done = symbol == (mbsfn ? 4'd12 : 4'd14);

  // gap lengths are the prefix of the next symbol, since every window ends advance samples before its symbol does
  always_comb begin
    if (!in_window) begin
      following = 12'd2048;
    end else if (last_symbol) begin
      following = 12'd160;
    end else if (!mbsfn) begin
      following = (symbol == 4'd6) ? 12'd160 : 12'd144;
    end else if (symbol == 4'd0) begin
      following = mbsfn_two ? 12'd144 : 12'd864;
    end else if (symbol == 4'd1 && mbsfn_two) begin
      following = 12'd1232;
    end else begin
      following = 12'd512;
    end
  end

  assign at_one = remaining == 12'd1;
  assign boundary = at_one | (remaining == 12'd2);
  assign window_start = step & !in_window & boundary;
  assign window_end = step & in_window & boundary;

  always_ff @(posedge clk) begin
    next_length <= following;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ctx_active <= 1'b0;
      in_window <= 1'b0;
      remaining <= '0;
      symbol <= '0;
      ctx_subframe <= '0;
      frame <= '0;
    end else if (link_down | !stream_enable) begin
      ctx_active <= 1'b0;
    end else if (frame_mark) begin
      ctx_active <= 1'b1;
      in_window <= 1'b0;
      remaining <= 12'(8'd158 - {1'b0, advance});
      symbol <= '0;
      ctx_subframe <= '0;
      frame <= ctx_active ? frame + 4'd1 : 4'd0;
    end else if (step) begin
      if (boundary) begin
        in_window <= !in_window;
        remaining <= at_one ? next_length - 12'd1 : next_length;
      end else begin
        remaining <= remaining - 12'd2;
      end
      if (window_end) begin
        symbol <= symbol + 4'd1;
      end
      if (window_start && subframe_done) begin
        symbol <= '0;
        ctx_subframe <= (ctx_subframe == 4'd9) ? 4'd0 : ctx_subframe + 4'd1;
      end
    end
  end

  // samples to receive before the next window reaches the macro of the ready symbol
  always_comb begin
    if (!in_window) begin
      ready_deadline = remaining + 12'd1024;
    end else if (remaining > 12'd1024) begin
      ready_deadline = remaining - 12'd1024;
    end else begin
      ready_deadline = '0;
    end
  end

  // packing into buffer words
  // a window that starts on the upper sample of a word leaves one sample over at every buffer word, and it waits in carry
  logic [SAMPLE_W-1:0] sample0;
  logic [SAMPLE_W-1:0] sample1;
  logic [SAMPLE_W-1:0] carry;
  logic                phase;
  logic                half;
  logic                lane_word;
  logic                pulse;
  logic [8:0]          word;
  logic [1:0]          first;
  logic [1:0]          second;
  logic [1:0]          target;
  logic [1:0]          free;
  logic                dropping;
  logic                conflict;

  assign sample0 = rx_data[SAMPLE_W-1:0];
  assign sample1 = rx_data[WORD_W-1:SAMPLE_W];
  assign lane_word = step & in_window;

  always_ff @(posedge clk) begin
    if (step) begin
      carry <= sample1;
    end
    if (window_start) begin
      phase <= at_one;
    end
    if (lane_word & !half) begin
      wr_data[0 +: SAMPLE_W] <= phase ? carry : sample0;
      wr_data[SAMPLE_W +: SAMPLE_W] <= phase ? sample0 : sample1;
    end
    if (lane_word & (phase ^ half)) begin
      wr_data[2*SAMPLE_W +: SAMPLE_W] <= phase ? sample1 : sample0;
    end
    if (lane_word & half) begin
      wr_data[3*SAMPLE_W +: SAMPLE_W] <= phase ? sample0 : sample1;
    end
  end

  // slots and overrun
  assign second = (first == 2'd2) ? 2'd0 : first + 2'd1;
  assign target = word[8] ? second : first;
  assign free = (ready_desc[D_MACRO +: 2] == 2'd0) ? 2'd2 : ready_desc[D_MACRO +: 2] - 2'd1;
  assign conflict = lane_word & half & (word[7:0] == 8'd0) & !dropping & sym_ready & (target != free);

  always_ff @(posedge clk) begin
    wr_macro <= target;
    if (rst) begin
      half <= 1'b0;
      pulse <= 1'b0;
      word <= '0;
      first <= '0;
      dropping <= 1'b0;
      overrun <= 1'b0;
    end else begin
      pulse <= lane_word & half;
      overrun <= conflict;
      if (frame_mark) begin
        half <= 1'b0;
        word <= '0;
      end else begin
        if (lane_word) begin
          half <= !half;
        end
        if (pulse) begin
          word <= word + 9'd1;
        end
      end
      if (window_start) begin
        dropping <= 1'b0;
      end else if (conflict) begin
        dropping <= 1'b1;
      end
      if (link_down) begin
        first <= '0;
      end else if (window_end & !dropping) begin
        first <= (first == 2'd0) ? 2'd2 : first - 2'd1;
      end
    end
  end

  assign wr_en = pulse & !dropping;
  assign wr_row = word[7:0];

  // peak magnitude, three stages
  logic [COMP_W-1:0] magnitude [4];
  logic [COMP_W-1:0] lower_peak;
  logic [COMP_W-1:0] upper_peak;
  logic [COMP_W-1:0] word_peak;
  logic [COMP_W-1:0] peak;
  logic [COMP_W-1:0] peak_next;
  logic              sample0_in;
  logic              sample1_in;
  logic              gap_word;
  logic              gap_seen;
  logic              closing;
  logic              closing_late;

  assign sample0_in = lane_word;
  assign sample1_in = step & (in_window ^ at_one);

  always_ff @(posedge clk) begin
    for (int component = 0; component < 4; component++) begin
      if (component < 2 ? sample0_in : sample1_in) begin
        magnitude[component] <= rx_data[component*COMP_W + COMP_W-1] ? -rx_data[component*COMP_W +: COMP_W] : rx_data[component*COMP_W +: COMP_W];
      end else begin
        magnitude[component] <= '0;
      end
    end
  end

  assign lower_peak = (magnitude[0] > magnitude[1]) ? magnitude[0] : magnitude[1];
  assign upper_peak = (magnitude[2] > magnitude[3]) ? magnitude[2] : magnitude[3];

  always_ff @(posedge clk) begin
    word_peak <= (lower_peak > upper_peak) ? lower_peak : upper_peak;
  end

  assign peak_next = (word_peak > peak) ? word_peak : peak;

  always_ff @(posedge clk) begin
    peak <= gap_seen ? '0 : peak_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      gap_word <= 1'b0;
      gap_seen <= 1'b0;
      closing <= 1'b0;
      closing_late <= 1'b0;
    end else begin
      gap_word <= step & !sample0_in & !sample1_in;
      gap_seen <= gap_word;
      closing <= window_end & !dropping;
      closing_late <= closing;
    end
  end

  // ready symbol
  logic [D_FRAME+3:D_CARRIER] held;

  always_ff @(posedge clk) begin
    if (window_end & !dropping) begin
      held[D_CARRIER] <= carrier;
      held[D_SUBFRAME +: 4] <= ctx_subframe;
      held[D_SYMBOL +: 4] <= symbol;
      held[D_MBSFN] <= mbsfn;
      held[D_EXTENDED] <= extended;
      held[D_MACRO +: 2] <= first;
      held[D_FRAME +: 4] <= frame;
    end
    if (closing_late) begin
      held[D_PEAK +: COMP_W] <= peak_next;
    end
  end

  assign ready_desc = {{(DESC_W-D_FRAME-4){1'b0}}, held, 3'(STREAM)};

  always_ff @(posedge clk) begin
    if (rst) begin
      sym_ready <= 1'b0;
    end else if (closing_late) begin
      sym_ready <= 1'b1;
    end else if (loaded && loaded_stream == 3'(STREAM)) begin
      sym_ready <= 1'b0;
    end
  end

endmodule
