module eq_ctrl
  import feq_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  input  logic              fft_done,
  input  logic [DESC_W-1:0] engine_desc,
  input  logic [4:0]        block_exp,
  input  logic [2:0]        c0_vshift,
  input  logic [2:0]        c1_vshift,
  output logic              eq_active,
  output logic              eq_done,

  output logic              eq_rd_en,
  output logic [9:0]        eq_rd_k,
  input  logic              buffer_valid,
  output logic              pop,
  output logic              advance,

  input  logic              wt_match,
  output logic [1:0]        wt_hold,
  output logic              wt_rd_en,
  output logic              wt_rd_bank,
  output logic [7:0]        wt_rd_row,
  output logic              window_load,
  output logic              stage_load,
  output logic              window_shift,
  output logic              window_half,
  output logic              window_clamp,
  output logic [3:0]        sc,

  output logic [63:0]       header,
  output logic              rs_header_last,
  output logic [1:0]        rs_lanes,
  output logic              rs_lanes_last,
  output logic [1:0]        eq_lanes,
  output logic              eq_lanes_last,

  input  logic              rs_space,
  input  logic              eq_space,
  input  logic              rs_valid,
  input  logic              rs_last,
  input  logic              rs_ready,
  input  logic              eq_valid,
  input  logic              eq_last,
  input  logic              eq_ready
);

  localparam int CREDITS = 5;
  localparam logic [9:0] FIRST_K = 10'd724;
  localparam logic [9:0] FINAL_K = 10'd300;

  localparam logic [1:0] PATTERN_NONE = 2'd0;
  localparam logic [1:0] PATTERN_THIRD = 2'd1;
  localparam logic [1:0] PATTERN_EVEN = 2'd2;
  localparam logic [1:0] PATTERN_ODD = 2'd3;

  logic [2:0] desc_stream;
  logic       desc_carrier;
  logic [3:0] desc_subframe;
  logic [3:0] desc_symbol;
  logic       desc_mbsfn;
  logic       desc_extended;
  logic [3:0] desc_frame;

  assign desc_stream = engine_desc[D_STREAM +: 3];
  assign desc_carrier = engine_desc[D_CARRIER];
  assign desc_subframe = engine_desc[D_SUBFRAME +: 4];
  assign desc_symbol = engine_desc[D_SYMBOL +: 4];
  assign desc_mbsfn = engine_desc[D_MBSFN];
  assign desc_extended = engine_desc[D_EXTENDED];
  assign desc_frame = engine_desc[D_FRAME +: 4];

  // reference-signal pattern of the symbol
  logic [2:0] vshift;
  logic [1:0] vshift_mod3;
  logic [1:0] symbol_pattern;

  assign vshift = desc_carrier ? c1_vshift : c0_vshift;
  always_comb begin
    case (vshift)
      3'd3, 3'd6: vshift_mod3 = 2'd0;
      3'd4, 3'd7: vshift_mod3 = 2'd1;
      3'd5: vshift_mod3 = 2'd2;
      default: vshift_mod3 = vshift[1:0];
    endcase
  end

  always_comb begin
    symbol_pattern = PATTERN_NONE;
    if (desc_extended) begin
      if (desc_symbol == 4'd2 || desc_symbol == 4'd10) begin
        symbol_pattern = PATTERN_EVEN;
      end
      if (desc_symbol == 4'd6) begin
        symbol_pattern = PATTERN_ODD;
      end
    end else if (desc_symbol == 4'd0) begin
      symbol_pattern = PATTERN_THIRD;
    end else if (!desc_mbsfn && (desc_symbol == 4'd4 || desc_symbol == 4'd7 || desc_symbol == 4'd11)) begin
      symbol_pattern = PATTERN_THIRD;
    end
  end

  // symbol state and weight bank choice
  logic [1:0]  pattern;
  logic [1:0]  pattern_shift;
  logic        bank_choice;
  logic [23:0] header_fields;

  assign bank_choice = wt_match ? desc_subframe[0] : !desc_subframe[0];

  always_ff @(posedge clk) begin
    if (fft_done) begin
      pattern <= symbol_pattern;
      pattern_shift <= vshift_mod3;
      wt_rd_bank <= bank_choice;
      header_fields[H_STREAM +: 3] <= desc_stream;
      header_fields[H_CARRIER] <= desc_carrier;
      header_fields[H_SUBFRAME +: 4] <= desc_subframe;
      header_fields[H_SYMBOL +: 4] <= desc_symbol;
      header_fields[H_EXPONENT +: 5] <= block_exp;
      header_fields[H_MBSFN] <= desc_mbsfn;
      header_fields[H_EXTENDED] <= desc_extended;
      header_fields[H_FRAME +: 4] <= desc_frame;
      header_fields[H_FALLBACK] <= !wt_match;
    end
  end

  assign header = {40'd0, header_fields};

  assign rs_header_last = (pattern == PATTERN_NONE);

  // both banks of the stream close in the start cycle, the chosen one stays closed until the readout ends
  assign wt_hold = {2{fft_done}} | ({2{eq_active}} & {wt_rd_bank, !wt_rd_bank});

  // readout requests
  logic       issuing;
  logic [2:0] credits_used;
  logic       issue;

  assign advance = rs_space && eq_space;
  assign pop = advance && buffer_valid;
  assign issue = issuing && (credits_used < 3'(CREDITS) || pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      issuing <= 1'b0;
      eq_rd_en <= 1'b0;
      credits_used <= '0;
    end else begin
      eq_rd_en <= fft_done || issue;
      credits_used <= credits_used + 3'(fft_done || issue) - 3'(pop);
      if (fft_done) begin
        issuing <= 1'b1;
      end else if (issue && eq_rd_k == FINAL_K - 10'd1) begin
        issuing <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fft_done) begin
      eq_rd_k <= FIRST_K;
    end else if (issue) begin
      eq_rd_k <= eq_rd_k + 10'd1;
    end
  end

  // position of the word at the buffer head
  logic [6:0] rb;
  logic       half_step;
  logic       crossing;

  // bin 0 is dropped, so the word after u 598 starts at u 599 with its lower lane empty
  assign half_step = (rb == 7'd49 && sc == 4'd10);
  assign crossing = (sc == 4'd11) || (sc == 4'd10 && !half_step);

  always_ff @(posedge clk) begin
    if (fft_done) begin
      rb <= '0;
      sc <= '0;
    end else if (pop) begin
      if (half_step) begin
        sc <= 4'd11;
      end else if (crossing) begin
        sc <= sc - 4'd10;
      end else begin
        sc <= sc + 4'd2;
      end
      if (crossing) begin
        rb <= rb + 7'd1;
      end
    end
  end

  // lane classification
  logic [3:0] sc_upper;
  logic       lower_used;
  logic       upper_used;
  logic       lower_reference;
  logic       upper_reference;
  logic       top_reference;
  logic       at_1197;
  logic       at_1199;

  function automatic logic is_reference(input logic [1:0] kind, input logic [1:0] shift, input logic [3:0] offset);
    case (kind)
      PATTERN_THIRD: is_reference = (2'(offset % 4'd3) == shift);
      PATTERN_EVEN: is_reference = !offset[0];
      PATTERN_ODD: is_reference = offset[0];
      default: is_reference = 1'b0;
    endcase
  endfunction

  assign sc_upper = (sc == 4'd11) ? 4'd0 : sc + 4'd1;
  assign lower_used = !(rb == 7'd49 && sc == 4'd11);
  assign upper_used = !(rb == 7'd99 && sc == 4'd11);
  assign lower_reference = is_reference(pattern, pattern_shift, sc);
  assign upper_reference = is_reference(pattern, pattern_shift, sc_upper);
  assign top_reference = is_reference(pattern, pattern_shift, 4'd11);
  // the last subcarrier of either port is u 1197, 1198 or 1199, in one of the last two words
  assign at_1197 = (rb == 7'd99 && sc == 4'd9);
  assign at_1199 = (rb == 7'd99 && sc == 4'd11);

  // lane flags along the pipeline
  logic [1:0] rs_lanes_s1;
  logic       rs_last_s1;
  logic [1:0] eq_lanes_s1;
  logic       eq_last_s1;
  logic [1:0] eq_lanes_s2;
  logic       eq_last_s2;
  logic [1:0] eq_lanes_s3;
  logic       eq_last_s3;

  always_ff @(posedge clk) begin
    if (rst) begin
      rs_lanes_s1 <= '0;
      rs_last_s1 <= 1'b0;
      eq_lanes_s1 <= '0;
      eq_last_s1 <= 1'b0;
      rs_lanes <= '0;
      rs_lanes_last <= 1'b0;
      eq_lanes_s2 <= '0;
      eq_last_s2 <= 1'b0;
      eq_lanes_s3 <= '0;
      eq_last_s3 <= 1'b0;
      eq_lanes <= '0;
      eq_lanes_last <= 1'b0;
    end else if (advance) begin
      rs_lanes_s1[0] <= pop && lower_used && lower_reference;
      rs_lanes_s1[1] <= pop && upper_used && upper_reference;
      eq_lanes_s1[0] <= pop && lower_used && !lower_reference;
      eq_lanes_s1[1] <= pop && upper_used && !upper_reference;
      rs_last_s1 <= pop && (at_1199 ? top_reference : at_1197 && !top_reference && pattern != PATTERN_NONE);
      eq_last_s1 <= pop && (at_1199 ? !top_reference : at_1197 && top_reference);
      rs_lanes <= rs_lanes_s1;
      rs_lanes_last <= rs_last_s1;
      eq_lanes_s2 <= eq_lanes_s1;
      eq_last_s2 <= eq_last_s1;
      eq_lanes_s3 <= eq_lanes_s2;
      eq_last_s3 <= eq_last_s2;
      eq_lanes <= eq_lanes_s3;
      eq_lanes_last <= eq_last_s3;
    end
  end

  // weight reads, two to fill the window, then one every second block
  logic wt_rd_first;
  logic wt_rd_next;

  assign window_shift = pop && crossing;
  assign window_half = rb[0];
  assign window_clamp = (rb == 7'd98);
  assign wt_rd_next = fft_done || (wt_rd_en && wt_rd_first) || (window_shift && rb[0]);

  always_ff @(posedge clk) begin
    if (rst) begin
      wt_rd_en <= 1'b0;
      wt_rd_first <= 1'b0;
      window_load <= 1'b0;
      stage_load <= 1'b0;
    end else begin
      wt_rd_en <= wt_rd_next;
      wt_rd_first <= fft_done;
      window_load <= wt_rd_en && wt_rd_first;
      stage_load <= wt_rd_en && !wt_rd_first;
    end
  end

  always_ff @(posedge clk) begin
    if (fft_done) begin
      wt_rd_row <= 8'(desc_stream) * 8'd50;
    end else if (wt_rd_next) begin
      wt_rd_row <= wt_rd_row + 8'd1;
    end
  end

  // end of the symbol at the ports
  logic rs_seen;
  logic eq_seen;
  logic rs_seen_next;
  logic eq_seen_next;
  logic finish;

  assign rs_seen_next = rs_seen || (rs_valid && rs_ready && rs_last);
  assign eq_seen_next = eq_seen || (eq_valid && eq_ready && eq_last);
  assign finish = eq_active && rs_seen_next && eq_seen_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      eq_active <= 1'b0;
      eq_done <= 1'b0;
      rs_seen <= 1'b0;
      eq_seen <= 1'b0;
    end else begin
      eq_active <= fft_done || (eq_active && !finish);
      eq_done <= finish;
      rs_seen <= rs_seen_next && !finish;
      eq_seen <= eq_seen_next && !finish;
    end
  end

endmodule
