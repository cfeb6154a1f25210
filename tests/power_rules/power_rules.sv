module power_rules
  import feq_pkg::*;
#(
  parameter int STREAMS = 3
) (
  input logic        core_clk,
  input logic        core_rst,
  input logic        scan_en,
  input logic        grant,
  input logic        fft_done,
  input logic        engine_clk,
  input logic        eq_clk,

  input logic [63:0] wt_data,
  input logic        wt_valid,
  input logic        wt_last,
  input logic        wt_ready,

  input logic [63:0] rs_data,
  input logic        rs_valid,
  input logic        rs_last,
  input logic        rs_ready,

  input logic        eq_valid,
  input logic        eq_last,
  input logic        eq_ready
);

  localparam int MACROS = 3 * STREAMS;
  localparam int ROWS = 256;
  localparam int BANK_WRITES = 1536;
  localparam int BANK_PASS_READS = 1280;
  localparam int WEIGHT_READS = 52;
  localparam int READOUT_READS [4] = '{150, 150, 151, 150};

  // macro pins, named upwards from the design that the checker is bound into
  logic [MACROS-1:0] buffer_ce;
  logic [MACROS-1:0] buffer_we;
  logic [7:0]        buffer_row [MACROS];
  logic [3:0]        bank_ce;
  logic [3:0]        bank_we;
  logic [7:0]        bank_row [4];
  logic [1:0]        weight_ce;
  logic [1:0]        weight_we;
  logic [7:0]        weight_row [2];
  logic [63:0]       weight_wdata [2];

  for (genvar s = 0; s < STREAMS; s++) begin : g_buffer_pins
    for (genvar m = 0; m < 3; m++) begin : g_pins
      assign buffer_ce[3*s + m] = g_stream[s].u_buf.g_macro[m].u_sram.ce;
      assign buffer_we[3*s + m] = g_stream[s].u_buf.g_macro[m].u_sram.we;
      assign buffer_row[3*s + m] = g_stream[s].u_buf.g_macro[m].u_sram.addr;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank_pins
    assign bank_ce[b] = u_fft.bank[b].u_bank.u_sram.ce;
    assign bank_we[b] = u_fft.bank[b].u_bank.u_sram.we;
    assign bank_row[b] = u_fft.bank[b].u_bank.u_sram.addr;
  end

  assign weight_ce = {u_wt.u_bank1.ce, u_wt.u_bank0.ce};
  assign weight_we = {u_wt.u_bank1.we, u_wt.u_bank0.we};
  assign weight_row[0] = u_wt.u_bank0.addr;
  assign weight_row[1] = u_wt.u_bank1.addr;
  assign weight_wdata[0] = u_wt.u_bank0.wdata;
  assign weight_wdata[1] = u_wt.u_bank1.wdata;

  // samples at each core_clk edge
  logic              edge_reset;
  logic              edge_scan_en;
  logic              edge_grant;
  logic              edge_done;
  logic [MACROS-1:0] edge_buffer_ce;
  logic [MACROS-1:0] edge_buffer_we;
  logic [7:0]        edge_buffer_row [MACROS];
  logic [1:0]        edge_weight_ce;
  logic [1:0]        edge_weight_we;
  logic [7:0]        edge_weight_row [2];
  logic [63:0]       edge_weight_wdata [2];
  logic              edge_wt_take;
  logic [63:0]       edge_wt_data;
  logic              edge_wt_last;
  logic              edge_rs_take;
  logic [63:0]       edge_rs_data;
  logic              edge_rs_last;
  logic              edge_eq_take;
  logic              edge_eq_last;

  always_ff @(posedge core_clk) begin
    edge_reset <= core_rst;
    edge_scan_en <= scan_en;
    edge_grant <= grant;
    edge_done <= fft_done;
    edge_buffer_ce <= buffer_ce;
    edge_buffer_we <= buffer_we;
    edge_buffer_row <= buffer_row;
    edge_weight_ce <= weight_ce;
    edge_weight_we <= weight_we;
    edge_weight_row <= weight_row;
    edge_weight_wdata <= weight_wdata;
    edge_wt_take <= wt_valid && wt_ready;
    edge_wt_data <= wt_data;
    edge_wt_last <= wt_last;
    edge_rs_take <= rs_valid && rs_ready;
    edge_rs_data <= rs_data;
    edge_rs_last <= rs_last;
    edge_eq_take <= eq_valid && eq_ready;
    edge_eq_last <= eq_last;
  end

  // samples at each rising edge of the gated clocks
  // gated edges are counted here and judged at the next falling edge of core_clk, which
  // keeps the checks clear of the order in which one time step evaluates the two clocks
  longint     engine_rises = 0;
  longint     eq_rises = 0;
  logic [3:0] edge_bank_ce;
  logic [3:0] edge_bank_we;
  logic [7:0] edge_bank_row [4];

  always_ff @(posedge engine_clk) begin
    engine_rises <= engine_rises + 1;
    edge_bank_ce <= bank_ce;
    edge_bank_we <= bank_we;
    edge_bank_row <= bank_row;
  end

  always_ff @(posedge eq_clk) begin
    eq_rises <= eq_rises + 1;
  end

  // checker state
  string       test_name = "workload";
  bit          armed = 1'b0;
  longint      edge_index = 0;
  longint      engine_rises_seen = 0;
  longint      eq_rises_seen = 0;
  int          violations = 0;
  int          symbols = 0;
  int          idle_windows = 0;
  longint      idle_edges = 0;
  int          weight_writes = 0;

  bit          symbol_active;
  longint      grant_edge;
  longint      done_edge;
  bit          header_seen;
  logic [63:0] header;
  bit          rs_header_due;
  bit          rs_ended;
  bit          eq_ended;

  int          buffer_reads [MACROS];
  bit [255:0]  buffer_rows [MACROS];
  int          first_read_macro;
  longint      load_start_edge;
  int          load_order_errors;
  int          bank_writes [4];
  int          bank_pass_reads [4];
  int          bank_readout_reads [4];
  int          bank_row_writes [4][ROWS];
  int          bank_row_reads [4][ROWS];
  longint      weight_read_edge [$];
  int          weight_read_bank [$];
  int          weight_read_row [$];

  // clock windows, edge A being the one that took the later last word
  longint      last_edge;
  bit          engine_window;
  bit          eq_window;
  bit          rise_due;

  // set words taken on wt_* and not yet written
  typedef struct {
    int          bank;
    int          row;
    logic [63:0] data;
  } weight_word_t;

  weight_word_t weight_queue [$];
  bit          set_open;
  bit          set_kept;
  int          set_stream;
  int          set_bank;
  int          set_word;

  initial begin
    void'($value$plusargs("test=%s", test_name));
  end

  function automatic void violation(string rule, string detail);
    violations++;
    if (violations <= 24)
      $display("power_rules: FAIL %0s, %0s (edge %0d, %0.3f ns)", rule, detail, edge_index, $realtime);
  endfunction

  function automatic void clear_symbol();
    symbol_active = 1'b0;
    done_edge = -1;
    header_seen = 1'b0;
    first_read_macro = -1;
    load_order_errors = 0;
    foreach (buffer_reads[i]) begin
      buffer_reads[i] = 0;
      buffer_rows[i] = '0;
    end
    for (int b = 0; b < 4; b++) begin
      bank_writes[b] = 0;
      bank_pass_reads[b] = 0;
      bank_readout_reads[b] = 0;
      for (int r = 0; r < ROWS; r++) begin
        bank_row_writes[b][r] = 0;
        bank_row_reads[b][r] = 0;
      end
    end
    weight_read_edge.delete();
    weight_read_bank.delete();
    weight_read_row.delete();
  endfunction

  function automatic void reset_seen();
    clear_symbol();
    rs_header_due = 1'b1;
    rs_ended = 1'b0;
    eq_ended = 1'b0;
    engine_window = 1'b0;
    eq_window = 1'b0;
    rise_due = 1'b0;
    weight_queue.delete();
    set_open = 1'b0;
  endfunction

  // stream buffers
  function automatic void buffer_accesses();
    for (int i = 0; i < MACROS; i++) begin
      if (edge_buffer_ce[i] !== 1'b0 && edge_buffer_we[i] !== 1'b1) begin
        if (!symbol_active) begin
          violation("buffer chip enable", $sformatf("stream %0d macro %0d enabled without a write while the engine is idle",
                                                    i / 3, i % 3));
        end else begin
          if (first_read_macro < 0) begin
            first_read_macro = i;
            load_start_edge = edge_index;
          end
          if (edge_index - load_start_edge != 2 * longint'(edge_buffer_row[i]) + (i == first_read_macro ? 0 : 1))
            load_order_errors++;
          buffer_reads[i]++;
          buffer_rows[i][edge_buffer_row[i]] = 1'b1;
        end
      end
    end
  endfunction

  // engine banks, counted at engine clock edges only
  function automatic void bank_accesses(bit engine_rose);
    if (!engine_rose)
      return;
    for (int b = 0; b < 4; b++) begin
      if (edge_bank_ce[b] !== 1'b0) begin
        if (!symbol_active) begin
          violation("bank chip enable", $sformatf("bank %0d enabled while the engine is idle", b));
        end else if (edge_bank_we[b] === 1'b1) begin
          bank_writes[b]++;
          bank_row_writes[b][edge_bank_row[b]]++;
        end else if (done_edge < 0) begin
          bank_pass_reads[b]++;
          bank_row_reads[b][edge_bank_row[b]]++;
        end else begin
          bank_readout_reads[b]++;
        end
      end
    end
  endfunction

  // weight banks
  function automatic void weight_accesses();
    for (int b = 0; b < 2; b++) begin
      if (edge_weight_ce[b] === 1'b0)
        continue;
      if (edge_weight_we[b] === 1'b1) begin
        weight_writes++;
        if (weight_queue.size() == 0) begin
          violation("weight chip enable", $sformatf("bank %0d written at row %0d with no set word from wt_data to write",
                                                    b, edge_weight_row[b]));
        end else begin
          if (weight_queue[0].bank != b || weight_queue[0].row != int'(edge_weight_row[b]) ||
              weight_queue[0].data !== edge_weight_wdata[b])
            violation("weight chip enable", $sformatf("bank %0d written at row %0d with %h, the next set word is %h for bank %0d row %0d",
                                                      b, edge_weight_row[b], edge_weight_wdata[b], weight_queue[0].data,
                                                      weight_queue[0].bank, weight_queue[0].row));
          void'(weight_queue.pop_front());
        end
      end else if (!symbol_active || done_edge < 0) begin
        violation("weight chip enable", $sformatf("bank %0d read at row %0d outside a readout", b, edge_weight_row[b]));
      end else begin
        weight_read_edge.push_back(edge_index);
        weight_read_bank.push_back(b);
        weight_read_row.push_back(int'(edge_weight_row[b]));
      end
    end
  endfunction

  // gated clocks while the engine is idle
  function automatic void clock_windows(bit engine_rose, bit eq_rose);
    bit functional;
    functional = edge_scan_en === 1'b0;
    if (rise_due && edge_index == last_edge + 1) begin
      rise_due = 1'b0;
      if (functional && !engine_rose)
        violation("engine clock", "no rising edge at edge A + 1, where the engine leaves its busy state");
    end
    if (engine_window && edge_index >= last_edge + 2) begin
      if (edge_grant === 1'b1) begin
        engine_window = 1'b0;
      end else begin
        idle_edges++;
        if (functional && engine_rose)
          violation("engine clock", $sformatf("rose at edge A + %0d before the next grant", edge_index - last_edge));
      end
    end
    if (eq_window && edge_index >= last_edge + 1) begin
      if (edge_done === 1'b1)
        eq_window = 1'b0;
      else if (functional && eq_rose)
        violation("equalizer clock", $sformatf("rose at edge A + %0d before the next done pulse of the FFT",
                                               edge_index - last_edge));
    end
  endfunction

  // counts of one symbol against the schedule
  function automatic void symbol_end();
    int stream;
    int chosen;
    int first;
    int second;

    symbols++;
    stream = int'(header[H_STREAM +: 3]);
    chosen = int'(header[H_SUBFRAME] ^ header[H_FALLBACK]);
    if (!header_seen)
      violation("schedule", "the symbol left without a header on rs_data");

    // two macros of the symbol's stream, every row once, the third macro and other streams idle
    first = first_read_macro < 0 ? 3 * stream : first_read_macro;
    second = 3 * (first / 3) + (first % 3 + 1) % 3;
    if (first / 3 != stream)
      violation("buffer chip enable", $sformatf("the load of a stream %0d symbol began in stream %0d macro %0d",
                                                stream, first / 3, first % 3));
    if (load_order_errors != 0)
      violation("buffer chip enable", $sformatf("%0d load reads of a stream %0d symbol off cycle 2r of the first macro and 2r + 1 of the second",
                                                load_order_errors, stream));
    for (int i = 0; i < MACROS; i++) begin
      int expected;
      expected = (i == first || i == second) ? ROWS : 0;
      if (buffer_reads[i] != expected || (expected != 0 && ~buffer_rows[i] != '0))
        violation("buffer chip enable", $sformatf("stream %0d macro %0d enabled without a write at %0d edges (%0d rows) for a symbol of stream %0d, expected %0d",
                                                  i / 3, i % 3, buffer_reads[i], $countones(buffer_rows[i]), stream, expected));
    end

    // engine banks
    if (done_edge < 0)
      violation("bank chip enable", "the symbol left without a done pulse of the FFT");
    for (int b = 0; b < 4; b++) begin
      int odd_rows;
      odd_rows = 0;
      for (int r = 0; r < ROWS; r++)
        if (bank_row_writes[b][r] != 6 || bank_row_reads[b][r] != 5)
          odd_rows++;
      if (bank_writes[b] != BANK_WRITES || bank_pass_reads[b] != BANK_PASS_READS ||
          bank_readout_reads[b] != READOUT_READS[b] || odd_rows != 0)
        violation("bank chip enable", $sformatf("bank %0d written at %0d edges, read at %0d in the passes and %0d in the readout, %0d rows off the schedule, expected %0d, %0d and %0d",
                                                b, bank_writes[b], bank_pass_reads[b], bank_readout_reads[b], odd_rows,
                                                BANK_WRITES, BANK_PASS_READS, READOUT_READS[b]));
    end

    // weight reads of the readout
    if (weight_read_row.size() != WEIGHT_READS) begin
      violation("weight chip enable", $sformatf("%0d weight reads for a symbol of stream %0d, expected %0d",
                                                weight_read_row.size(), stream, WEIGHT_READS));
    end else begin
      for (int k = 0; k < WEIGHT_READS; k++) begin
        if (weight_read_bank[k] != chosen || weight_read_row[k] != stream * WEIGHT_WORDS + k) begin
          violation("weight chip enable", $sformatf("weight read %0d of a stream %0d symbol from bank %0d row %0d, expected bank %0d row %0d",
                                                    k, stream, weight_read_bank[k], weight_read_row[k], chosen,
                                                    stream * WEIGHT_WORDS + k));
          break;
        end
      end
      if (weight_read_edge[0] != done_edge + 1 || weight_read_edge[1] != done_edge + 2)
        violation("weight chip enable", $sformatf("the first two weight reads at edges D + %0d and D + %0d after the done pulse, expected D + 1 and D + 2",
                                                  weight_read_edge[0] - done_edge, weight_read_edge[1] - done_edge));
    end

    clear_symbol();
    last_edge = edge_index;
    engine_window = 1'b1;
    eq_window = 1'b1;
    rise_due = 1'b1;
    idle_windows++;
  endfunction

  // grants, done pulses and words at the ports
  function automatic void events();
    if (edge_grant === 1'b1) begin
      if (symbol_active)
        violation("schedule", $sformatf("grant while the symbol granted at edge %0d has not left", grant_edge));
      clear_symbol();
      symbol_active = 1'b1;
      grant_edge = edge_index;
    end
    if (edge_done === 1'b1 && symbol_active)
      done_edge = edge_index;

    if (edge_wt_take === 1'b1) begin
      if (!set_open) begin
        set_stream = int'(edge_wt_data[2:0]);
        set_bank = int'(edge_wt_data[4]);
        set_kept = set_stream < STREAMS && edge_wt_data[7:4] <= 4'd9;
        set_word = 0;
        set_open = !edge_wt_last;
      end else begin
        if (set_kept && set_word < WEIGHT_WORDS)
          weight_queue.push_back('{bank: set_bank, row: set_stream * WEIGHT_WORDS + set_word, data: edge_wt_data});
        set_word++;
        set_open = !edge_wt_last;
      end
    end

    if (edge_rs_take === 1'b1) begin
      if (rs_header_due && !header_seen) begin
        header = edge_rs_data;
        header_seen = 1'b1;
      end
      rs_header_due = edge_rs_last;
      rs_ended |= edge_rs_last;
    end
    if (edge_eq_take === 1'b1)
      eq_ended |= edge_eq_last;
    if (rs_ended && eq_ended) begin
      rs_ended = 1'b0;
      eq_ended = 1'b0;
      if (symbol_active)
        symbol_end();
      else
        violation("schedule", "both last words taken without a granted symbol");
    end
  endfunction

  always @(negedge core_clk) begin
    bit engine_rose;
    bit eq_rose;

    edge_index++;
    engine_rose = engine_rises != engine_rises_seen;
    eq_rose = eq_rises != eq_rises_seen;
    engine_rises_seen = engine_rises;
    eq_rises_seen = eq_rises;

    // power-up state is random until reset reaches it, and every clock runs in reset
    if (edge_reset !== 1'b0) begin
      armed = edge_reset === 1'b1;
      reset_seen();
    end else if (armed) begin
      buffer_accesses();
      bank_accesses(engine_rose);
      weight_accesses();
      clock_windows(engine_rose, eq_rose);
      events();
    end
  end

  final begin
    if (!armed)
      violation("checker", "core reset was never seen");
    if (violations == 0)
      $display("power_rules: PASS, test %0s, %0d symbols, %0d idle windows over %0d edges, %0d weight words written",
               test_name, symbols, idle_windows, idle_edges, weight_writes);
    else
      $display("power_rules: FAIL, test %0s, %0d violations, %0d symbols, %0d idle windows",
               test_name, violations, symbols, idle_windows);
  end

endmodule

bind pasodoble_feq power_rules #(
  .STREAMS (STREAMS)
) u_power_rules (
  .core_clk   (core_clk),
  .core_rst   (core_rst),
  .scan_en    (scan_en),
  .grant      (grant),
  .fft_done   (fft_done),
  .engine_clk (u_fft.engine_clk),
  .eq_clk     (u_eq.gclk),
  .wt_data    (wt_data),
  .wt_valid   (wt_valid),
  .wt_last    (wt_last),
  .wt_ready   (wt_ready),
  .rs_data    (rs_data),
  .rs_valid   (rs_valid),
  .rs_last    (rs_last),
  .rs_ready   (rs_ready),
  .eq_valid   (eq_valid),
  .eq_last    (eq_last),
  .eq_ready   (eq_ready)
);
