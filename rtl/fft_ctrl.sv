module fft_ctrl #(
  parameter int STREAMS = 4
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,

  input  logic                       grant,
  input  logic [feq_pkg::DESC_W-1:0] grant_desc,
  output logic                       engine_idle,
  output logic                       engine_busy,
  output logic [feq_pkg::DESC_W-1:0] engine_desc,

  output logic                       buf_rd_en,
  output logic [2:0]                 buf_rd_stream,
  output logic [1:0]                 buf_rd_macro,
  output logic [7:0]                 buf_rd_row,
  input  logic [STREAMS*128-1:0]     buf_rd_data,
  output logic                       loaded,
  output logic [2:0]                 loaded_stream,

  output logic                       fft_done,
  output logic [4:0]                 block_exp,
  input  logic                       eq_rd_en,
  input  logic [9:0]                 eq_rd_k,
  output logic                       eq_rd_valid,
  output logic [63:0]                eq_rd_data,
  input  logic                       eq_done
);

  import feq_pkg::*;

  // the first radix-4 read follows the last load write by one cycle. a radix-4 pass
  // lasts 516 cycles, so its first index set is read one cycle before the pass before
  // writes its last set. the two sets share no word, and the first set takes its shift
  // from the finished peak as it enters the permute registers.
  localparam int LOAD_STEPS = 519;
  localparam int PASS_STEPS = 516;

  logic             engine_clk;

  logic             loading;
  logic             transform;
  logic             readout;
  logic [9:0]       step;
  logic [2:0]       pass;
  logic [1:0]       first_macro;
  logic [1:0]       second_macro;
  logic             buf_rd_second;

  logic             fetch_valid;
  logic             fetch_second;
  logic             load_valid;
  logic             load_second;
  logic [127:0]     load_word;
  logic [127:0]     load_first;

  logic             set_read;
  logic [7:0]       read_set;
  logic [2:0]       read_digit;
  logic [1:0]       read_rotation;
  logic [31:0]      read_rows;
  logic [7:0]       eq_row;
  logic [1:0]       eq_bank;

  logic             read_issued;
  logic             read_returned;
  logic             first_issued;
  logic             first_returned;
  logic             eq_issued;
  logic             eq_returned;
  logic [1:0]       rotation_issued;
  logic [1:0]       rotation_returned;

  logic [3:0][31:0] rotated_a;
  logic [3:0][31:0] rotated_b;
  logic [3:0][31:0] permuted;
  logic [3:0][31:0] held;
  logic             bfly_first;
  logic             bfly_radix2;
  logic [1:0]       bfly_delay;
  logic [1:0]       shift;
  logic [1:0]       permute_shift;
  logic             shift_fresh;
  logic [8:0]       load_exponent;
  logic [10:0]      pass_exponent;
  logic [10:0]      double_exponent;
  logic [10:0]      triple_exponent;
  logic [32:0]      exponent;
  logic [95:0]      twiddles;
  logic [127:0]     samples;

  logic             write_first;
  logic             write_second;
  logic [7:0]       write_set;
  logic [2:0]       write_pass;
  logic             write_radix2;
  logic [2:0]       write_digit;
  logic [1:0]       write_rotation;
  logic [31:0]      write_rows;
  logic [127:0]     a_half;
  logic [3:0][63:0] position_word;
  logic [2:0]       over;
  logic [2:0]       grow;
  logic [1:0]       pass_shift;
  logic [1:0]       load_shift;
  logic             pass_end;

  logic [3:0]       bank_read;
  logic [3:0]       bank_write;
  logic [3:0][7:0]  bank_read_row;
  logic [3:0][63:0] bank_write_data;
  logic [3:0][63:0] bank_read_data;

  // engine clock
  clk_gate u_clk_gate (
    .clk     (clk),
    .en      (engine_busy | grant | rst),
    .test_en (scan_en),
    .gclk    (engine_clk)
  );

  // phase and step
  always_ff @(posedge engine_clk) begin
    if (rst) begin
      engine_busy <= 1'b0;
      loading <= 1'b0;
      transform <= 1'b0;
      readout <= 1'b0;
      step <= '0;
      pass <= '0;
    end else begin
      if (grant) begin
        engine_busy <= 1'b1;
        loading <= 1'b1;
        step <= '0;
      end else if (loading) begin
        step <= step + 10'd1;
        if (step == 10'(LOAD_STEPS - 1)) begin
          loading <= 1'b0;
          transform <= 1'b1;
          pass <= 3'd1;
          step <= '0;
        end
      end else if (transform) begin
        step <= step + 10'd1;
        if (step == 10'(PASS_STEPS - 1)) begin
          pass <= pass + 3'd1;
          step <= '0;
          if (pass == 3'd5)
            transform <= 1'b0;
        end
      end
      if (fft_done)
        readout <= 1'b1;
      if (eq_done) begin
        engine_busy <= 1'b0;
        readout <= 1'b0;
      end
    end
  end

  always_ff @(posedge engine_clk) begin
    if (rst)
      engine_desc <= '0;
    else if (grant)
      engine_desc <= grant_desc;
  end

  assign engine_idle = !engine_busy;
  assign first_macro = engine_desc[D_MACRO +: 2];
  assign second_macro = first_macro == 2'd2 ? 2'd0 : first_macro + 2'd1;

  // stream buffer reads, first and second macro rows in turn
  always_ff @(posedge engine_clk) begin
    if (rst) begin
      buf_rd_en <= 1'b0;
      buf_rd_second <= 1'b0;
      buf_rd_row <= '0;
      buf_rd_macro <= '0;
      loaded <= 1'b0;
    end else begin
      loaded <= buf_rd_en && buf_rd_second && buf_rd_row == 8'd255;
      if (grant) begin
        buf_rd_en <= 1'b1;
        buf_rd_second <= 1'b0;
        buf_rd_row <= '0;
        buf_rd_macro <= grant_desc[D_MACRO +: 2];
      end else if (buf_rd_en) begin
        buf_rd_second <= !buf_rd_second;
        buf_rd_macro <= buf_rd_second ? first_macro : second_macro;
        if (buf_rd_second) begin
          buf_rd_row <= buf_rd_row + 8'd1;
          if (buf_rd_row == 8'd255)
            buf_rd_en <= 1'b0;
        end
      end
    end
  end

  assign buf_rd_stream = engine_desc[D_STREAM +: 3];
  assign loaded_stream = engine_desc[D_STREAM +: 3];

  // load register
  always_ff @(posedge engine_clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
      fetch_second <= 1'b0;
      load_valid <= 1'b0;
      load_second <= 1'b0;
    end else begin
      fetch_valid <= buf_rd_en;
      fetch_second <= buf_rd_second;
      load_valid <= fetch_valid;
      load_second <= fetch_second;
    end
  end

  always_ff @(posedge engine_clk) begin
    if (fetch_valid)
      load_word <= buf_rd_data[buf_rd_stream*128 +: 128];
    if (load_valid && !load_second)
      load_first <= load_word;
  end

  // bank read addresses
  assign set_read = transform && !step[0] && step < 10'd512;
  assign read_set = step[8:1];
  assign read_digit = 3'd5 - pass;

  fft_addr u_read_addr (
    .set      (read_set),
    .digit    (read_digit),
    .rotation (read_rotation),
    .rows     (read_rows)
  );

  // readout word, digit-reversed
  assign eq_row = {eq_rd_k[1:0], eq_rd_k[3:2], eq_rd_k[5:4], eq_rd_k[7:6]};
  assign eq_bank = eq_rd_k[1:0] + eq_rd_k[3:2] + eq_rd_k[5:4] + eq_rd_k[7:6] + eq_rd_k[9:8];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_read[b] = set_read || (eq_rd_en && eq_bank == 2'(b));
      bank_read_row[b] = transform ? read_rows[8*b +: 8] : eq_row;
    end
  end

  // read pipeline
  always_ff @(posedge engine_clk) begin
    if (rst) begin
      read_issued <= 1'b0;
      read_returned <= 1'b0;
      eq_issued <= 1'b0;
      eq_returned <= 1'b0;
      eq_rd_valid <= 1'b0;
    end else begin
      read_issued <= set_read;
      read_returned <= read_issued;
      eq_issued <= eq_rd_en;
      eq_returned <= eq_issued;
      eq_rd_valid <= eq_returned;
    end
  end

  always_ff @(posedge engine_clk) begin
    first_issued <= set_read && step == 10'd0;
    first_returned <= first_issued;
    rotation_issued <= transform ? read_rotation : eq_bank;
    rotation_returned <= rotation_issued;
  end

  // permute registers with the block floating point shift
  function automatic logic [31:0] scale(input logic [31:0] sample, input logic [1:0] amount);
    return {16'($signed(sample[31:16]) >>> amount), 16'($signed(sample[15:0]) >>> amount)};
  endfunction

  assign permute_shift = pass_end ? pass_shift : shift;

  for (genvar k = 0; k < 4; k++) begin : rotate
    assign {rotated_b[k], rotated_a[k]} = bank_read_data[2'(rotation_returned + 2'(k))];
  end

  // the a half goes to the butterfly and the b half waits a cycle behind it. a radix-2
  // load puts its pairs where the butterfly takes x0 and x2 of a radix-4 set.
  always_ff @(posedge engine_clk) begin
    if (read_returned || eq_returned) begin
      for (int k = 0; k < 4; k++) begin
        permuted[k] <= scale(rotated_a[k], permute_shift);
        held[k] <= scale(rotated_b[k], permute_shift);
      end
    end else if (load_valid && load_second) begin
      for (int k = 0; k < 2; k++) begin
        permuted[k] <= scale(load_first[32*k +: 32], permute_shift);
        permuted[k + 2] <= scale(load_word[32*k +: 32], permute_shift);
        held[k] <= scale(load_first[64 + 32*k +: 32], permute_shift);
        held[k + 2] <= scale(load_word[64 + 32*k +: 32], permute_shift);
      end
    end else if (bfly_first) begin
      permuted <= held;
    end
  end

  assign eq_rd_data = {held[0], permuted[0]};

  // butterfly halves
  always_ff @(posedge engine_clk) begin
    if (rst) begin
      bfly_first <= 1'b0;
      bfly_delay <= '0;
      write_first <= 1'b0;
      write_second <= 1'b0;
    end else begin
      bfly_first <= read_returned || (load_valid && load_second);
      bfly_delay <= {bfly_delay[0], bfly_first};
      write_first <= bfly_delay[1];
      write_second <= write_first;
    end
  end

  always_ff @(posedge engine_clk) begin
    if (read_returned)
      bfly_radix2 <= 1'b0;
    else if (load_valid && load_second)
      bfly_radix2 <= 1'b1;
  end

  // twiddle exponents, two per half in the load pass and three per index set after it
  // the load pass looks up W^(2s - 2) and W^(2s - 1) in step s, which lines them up with
  // the half that reaches the multipliers three cycles later.
  assign load_exponent = step[8:0] - 9'd1;

  always_comb begin
    case (read_digit)
      3'd4: pass_exponent = {2'b00, read_set, 1'b0};
      3'd3: pass_exponent = {2'b00, read_set[5:0], 3'b000};
      3'd2: pass_exponent = {2'b00, read_set[3:0], 5'b00000};
      3'd1: pass_exponent = {2'b00, read_set[1:0], 7'b0000000};
      default: pass_exponent = '0;
    endcase
  end

  assign double_exponent = {pass_exponent[9:0], 1'b0};
  assign triple_exponent = pass_exponent + double_exponent;

  always_ff @(posedge engine_clk) begin
    if (loading)
      exponent <= {1'b0, load_exponent, 1'b1, 11'd0, 1'b0, load_exponent, 1'b0};
    else
      exponent <= {triple_exponent, double_exponent, pass_exponent};
  end

  fft_twiddle u_twiddle (
    .clk      (engine_clk),
    .exponent (exponent),
    .twiddle  (twiddles)
  );

  fft_bfly u_bfly (
    .clk      (engine_clk),
    .operands (permuted),
    .radix2   (bfly_radix2),
    .twiddles (twiddles),
    .samples  (samples)
  );

  // write side
  always_ff @(posedge engine_clk) begin
    if (rst) begin
      write_set <= '0;
      write_pass <= '0;
      pass_end <= 1'b0;
      fft_done <= 1'b0;
    end else begin
      if (grant) begin
        write_set <= '0;
        write_pass <= '0;
      end else if (write_second) begin
        write_set <= write_set + 8'd1;
        if (write_set == 8'd255)
          write_pass <= write_pass + 3'd1;
      end
      pass_end <= write_second && write_set == 8'd255;
      fft_done <= write_second && write_set == 8'd255 && write_pass == 3'd5;
    end
  end

  assign write_radix2 = write_pass == 3'd0;
  assign write_digit = write_radix2 ? 3'd0 : 3'd5 - write_pass;

  fft_addr u_write_addr (
    .set      (write_set),
    .digit    (write_digit),
    .rotation (write_rotation),
    .rows     (write_rows)
  );

  always_ff @(posedge engine_clk) begin
    if (write_first && !write_radix2)
      a_half <= samples;
  end

  always_comb begin
    for (int k = 0; k < 4; k++)
      position_word[k] = write_radix2 ? samples[64*(k%2) +: 64] : {samples[32*k +: 32], a_half[32*k +: 32]};
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic [1:0] position;
      position = 2'(b) - write_rotation;
      bank_write_data[b] = position_word[position];
      if (write_radix2)
        bank_write[b] = (write_first && !position[1]) || (write_second && position[1]);
      else
        bank_write[b] = write_second;
    end
  end

  // banks
  for (genvar b = 0; b < 4; b++) begin : bank
    fft_bank u_bank (
      .clk        (engine_clk),
      .rst        (rst),
      .read_en    (bank_read[b]),
      .write_en   (bank_write[b]),
      .read_row   (bank_read_row[b]),
      .write_row  (write_rows[8*b +: 8]),
      .write_data (bank_write_data[b]),
      .read_data  (bank_read_data[b])
    );
  end

  // pass peak thresholds
  always_comb begin
    over = '0;
    for (int c = 0; c < 8; c++) begin
      logic signed [15:0] component;
      component = samples[16*c +: 16];
      if (component > 16'sd5791 || component < -16'sd5791)
        over[0] = 1'b1;
      if (component > 16'sd11582 || component < -16'sd11582)
        over[1] = 1'b1;
      if (component > 16'sd23164 || component < -16'sd23164)
        over[2] = 1'b1;
    end
  end

  assign pass_shift = 2'(grow[0]) + 2'(grow[1]) + 2'(grow[2]);

  // load shift from the window peak
  always_comb begin
    if (grant_desc[D_PEAK +: 16] <= 16'd11585)
      load_shift = 2'd0;
    else if (grant_desc[D_PEAK +: 16] <= 16'd23170)
      load_shift = 2'd1;
    else
      load_shift = 2'd2;
  end

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      grow <= '0;
      shift <= '0;
      block_exp <= '0;
    end else if (grant) begin
      grow <= '0;
      shift <= load_shift;
      block_exp <= 5'(load_shift);
    end else if (pass_end) begin
      grow <= '0;
      // readout data crosses the permute register, so the last pass leaves no shift
      if (write_pass == 3'd6) begin
        shift <= '0;
      end else begin
        shift <= pass_shift;
        block_exp <= block_exp + 5'(pass_shift);
      end
    end else if (write_first || write_second) begin
      grow <= grow | over;
    end
  end

  // the first set of a pass must see the shift from the whole pass before
  always_ff @(posedge engine_clk) begin
    if (rst)
      shift_fresh <= 1'b0;
    else if (pass_end)
      shift_fresh <= 1'b1;
    else if (read_returned && first_returned)
      shift_fresh <= 1'b0;
  end

  assert property (@(posedge engine_clk) disable iff (rst) !(read_returned && first_returned) || pass_end || shift_fresh);
  assert property (@(posedge engine_clk) disable iff (rst) !eq_rd_en || fft_done || readout);
  assert property (@(posedge clk) disable iff (rst) !grant || engine_idle);

endmodule
