module feq_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import feq_tb_pkg::*;

  logic core_clk;
  logic core_rst_n;
  logic ring_clk;
  logic ring_rst_n;
  logic [63:0] wt_data;
  logic wt_valid;
  logic wt_last;
  logic wt_ready;
  logic [63:0] rs_data;
  logic rs_valid;
  logic rs_last;
  logic rs_ready;
  logic [63:0] eq_data;
  logic eq_valid;
  logic eq_last;
  logic eq_ready;
  logic [7:0] ring_in_data;
  logic ring_in_frame;
  logic [7:0] ring_out_data;
  logic ring_out_frame;
  logic [7:0] scan_in;
  logic scan_en;
  logic scan_mode;
  logic [7:0] scan_out;
  logic [1:0] rf_rx_p;
  logic [1:0] rf_rx_n;

  pasodoble_feq dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .wt_data        (wt_data),
    .wt_valid       (wt_valid),
    .wt_last        (wt_last),
    .wt_ready       (wt_ready),
    .rs_data        (rs_data),
    .rs_valid       (rs_valid),
    .rs_last        (rs_last),
    .rs_ready       (rs_ready),
    .eq_data        (eq_data),
    .eq_valid       (eq_valid),
    .eq_last        (eq_last),
    .eq_ready       (eq_ready),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_in        (scan_in),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_out       (scan_out),
    .rf_rx_p        (rf_rx_p),
    .rf_rx_n        (rf_rx_n)
  );

  string test_name;
  bit bench_ready;
  bit run_done;
  string case_dir;
  realtime core_period;
  realtime period_argument;
  realtime watchdog_ns;
  int unsigned random_state;
  int errors;
  int streams;
  longint cycle;

  // loop bounds kept in variables so that Verilator does not unroll the bodies
  int payload_files = 7;
  int weight_files = 4;
  int carrier_files = 3;
  int subframes_per_frame = 10;
  int register_span = 64;
  int link_polls = 40;
  int err_pulses = 3;

  // test vectors
  logic [31:0] payload_samples [8][FFT_SIZE];
  logic [63:0] fft_words [8][FFT_SIZE / 2];
  int fft_exponent [8];
  logic [63:0] weight_sets [4][WEIGHT_WORDS];
  int payload_cycle [$];

  // carrier and stream configuration as written to the registers
  int carrier_map [2];
  bit carrier_two [2];
  int carrier_vshift [2];
  int window_table [2][2][14];
  int stream_carrier [MAX_STREAMS];
  bit stream_enabled [MAX_STREAMS];

  // phy word feeder
  bit feed_on;
  int feed_pattern [$];
  int feed_pointer;
  bit stream_go [MAX_STREAMS];
  int stream_limit [MAX_STREAMS];
  int filler_left [MAX_STREAMS];
  bit framed [MAX_STREAMS];
  int position [MAX_STREAMS];
  int frame_number [MAX_STREAMS];
  int marks_seen [MAX_STREAMS];
  int stream_serial [MAX_STREAMS];
  int unsigned noise_count;
  longint pushed_words;

  // expected symbols
  symbol_record records [$];
  symbol_record by_key [int];
  symbol_record pin_queue [$];
  symbol_record completions [$];
  symbol_record header_order [2][$];
  int expected_drops [$];
  int symbols_since_reset;
  int last_serial [MAX_STREAMS];
  longint last_east_cycle;

  // east monitor
  symbol_record current [2];
  int word_index [2];
  bit discarding [2];
  int symbol_mismatches [2];
  logic [63:0] scratch_rs [$];
  logic [63:0] scratch_eq [$];
  int port_count = 2;
  bit east_valid [2];
  bit east_ready [2];
  logic [63:0] east_data [2];
  bit east_last [2];
  bit previous_valid [2];
  bit previous_ready [2];
  logic [63:0] previous_data [2];
  bit previous_last [2];
  int edges_in_reset;
  int core_resets;
  int edges_after_release;
  bit live;
  bit backpressure;
  bit hold_eq;
  int stall_left;
  bit stall_rs;
  bit stall_eq;

  // weight store as seen from the port
  weight_transfer weight_queue [$];
  bit weight_busy;
  int weight_accepts;
  int weight_index;
  int weight_stream;
  int weight_subframe;
  int weight_bank;
  bit weight_discard;
  bit weight_taken;
  logic [63:0] weight_pending [$];
  longint header_transfer_cycle;
  int bank_held [MAX_STREAMS][2];
  bit bank_complete [MAX_STREAMS][2];
  logic [31:0] bank_weight [MAX_STREAMS][2][RESOURCE_BLOCKS];
  longint header_cycle [MAX_STREAMS][10];
  longint complete_cycle [MAX_STREAMS][10];
  bit fallback_plan [MAX_STREAMS][10];

  // register ring
  logic [47:0] ring_received [$];
  longint ring_start_cycle [$];
  longint ring_cycle;
  longint ring_drive_cycle;
  longint ring_end_cycle;
  longint ring_response_worst;
  logic [47:0] ring_assembly;
  int ring_bytes;
  int ring_edges_in_reset;
  int ring_edges_after_release;

  function automatic void check_fail(string what);
    errors++;
    if (errors <= 60)
      $display("check failed [%0s] at %t: %0s", test_name, $realtime, what);
  endfunction

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // clocks
  initial begin
    core_period = 1.240;
    if ($value$plusargs("period_ns=%f", period_argument))
      core_period = period_argument;
    core_clk = 1'b0;
    #0.37;
    forever #(core_period / 2) core_clk = ~core_clk;
  end

  initial begin
    ring_clk = 1'b0;
    #2.1;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // watchdog
  initial begin
    forever begin
      #1000;
      if ($realtime > watchdog_ns) begin
        check_fail($sformatf("watchdog: the run did not finish within %0.0f ns", watchdog_ns));
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // vector files
  task automatic load_vectors();
    logic [31:0] samples [FFT_SIZE];
    logic [63:0] words [FFT_SIZE / 2 + 2];
    logic [63:0] set_words [WEIGHT_WORDS];

    for (int p = 0; p < payload_files; p++) begin
      samples[FFT_SIZE - 1] = 32'hdead_beef;
      $readmemh($sformatf("%0s/payload_%0d.hex", case_dir, p), samples);
      if (samples[FFT_SIZE - 1] === 32'hdead_beef)
        check_fail($sformatf("payload_%0d.hex is missing or short", p));
      for (int i = 0; i < FFT_SIZE; i++)
        payload_samples[p][i] = samples[i];

      words[FFT_SIZE / 2 + 1] = 64'hdead_beef_dead_beef;
      $readmemh($sformatf("%0s/fft_%0d.hex", case_dir, p), words);
      if (words[FFT_SIZE / 2 + 1] === 64'hdead_beef_dead_beef)
        check_fail($sformatf("fft_%0d.hex is missing or short", p));
      for (int i = 0; i < FFT_SIZE / 2; i++)
        fft_words[p][i] = words[i];
      fft_exponent[p] = int'(words[FFT_SIZE / 2][4:0]);
    end

    // payload 7 is a silent window
    for (int i = 0; i < FFT_SIZE; i++)
      payload_samples[7][i] = '0;
    for (int i = 0; i < FFT_SIZE / 2; i++)
      fft_words[7][i] = '0;
    fft_exponent[7] = 0;

    for (int m = 0; m < weight_files; m++) begin
      set_words[WEIGHT_WORDS - 1] = 64'hdead_beef_dead_beef;
      $readmemh($sformatf("%0s/weights_%0d.hex", case_dir, m), set_words);
      if (set_words[WEIGHT_WORDS - 1] === 64'hdead_beef_dead_beef)
        check_fail($sformatf("weights_%0d.hex is missing or short", m));
      for (int i = 0; i < WEIGHT_WORDS; i++)
        weight_sets[m][i] = set_words[i];
    end
  endtask

  function automatic void set_weights_of(int set, output logic [31:0] weights [RESOURCE_BLOCKS]);
    for (int rb = 0; rb < RESOURCE_BLOCKS; rb++)
      weights[rb] = set_weight(weight_sets[set], rb);
  endfunction

  function automatic logic [31:0] fft_bin(int payload, int bin);
    logic [63:0] word;
    word = fft_words[payload][bin / 2];
    return bin[0] ? word[63:32] : word[31:0];
  endfunction

  // east words of one symbol into scratch_rs and scratch_eq
  function automatic void build_symbol(int payload, logic [31:0] weights [RESOURCE_BLOCKS], int kind, int vshift,
                                       logic [63:0] header);
    logic [31:0] rs_bins [$];
    logic [31:0] eq_bins [$];
    logic [31:0] x;
    logic [31:0] w;
    int rb;
    int offset;
    int neighbour;

    for (int u = 0; u < USED_CARRIERS; u++) begin
      x = fft_bin(payload, used_bin(u));
      if (rs_bin(kind, vshift, u)) begin
        rs_bins.push_back(x);
      end else begin
        rb = u / 12;
        offset = u % 12;
        neighbour = (offset < 6) ? rb - 1 : rb + 1;
        if (neighbour < 0 || neighbour >= RESOURCE_BLOCKS)
          neighbour = rb;
        w = interpolate(weights[rb], weights[neighbour], offset);
        eq_bins.push_back(equalize(x, w));
      end
    end

    scratch_rs.delete();
    scratch_eq.delete();
    scratch_rs.push_back(header);
    scratch_eq.push_back(header);
    for (int i = 0; i < rs_bins.size(); i += 2)
      scratch_rs.push_back({(i + 1 < rs_bins.size()) ? rs_bins[i + 1] : 32'h0, rs_bins[i]});
    for (int i = 0; i < eq_bins.size(); i += 2)
      scratch_eq.push_back({(i + 1 < eq_bins.size()) ? eq_bins[i + 1] : 32'h0, eq_bins[i]});
  endfunction

  // the bench's own window and equalizer arithmetic against the reference model's files
  task automatic check_vectors();
    logic [63:0] file_words [0:255];
    logic [63:0] expect_words [0:1023];
    logic [63:0] case_word;
    logic [31:0] weights [RESOURCE_BLOCKS];
    int count;
    int map;
    bit two;
    int advance;
    int index;
    int first;
    int next_first;
    int mismatches;
    bit mbsfn;

    for (int c = 0; c < carrier_files; c++) begin
      for (int i = 0; i < 256; i++)
        file_words[i] = '1;
      $readmemh($sformatf("%0s/windows_%0d.hex", case_dir, c), file_words);
      map = int'(file_words[0][9:0]);
      two = file_words[0][12];
      advance = int'(file_words[0][22:16]);
      count = int'(file_words[0][47:32]);
      index = 0;
      mismatches = 0;
      for (int sf = 0; sf < subframes_per_frame; sf++) begin
        mbsfn = map[sf];
        for (int l = 0; l < window_count(mbsfn); l++) begin
          logic [63:0] word;
          int deadline;
          bit next_mbsfn;
          first = sf * SUBFRAME_SAMPLES + window_first(mbsfn, two, advance, l);
          if (l + 1 < window_count(mbsfn)) begin
            next_first = sf * SUBFRAME_SAMPLES + window_first(mbsfn, two, advance, l + 1);
          end else begin
            next_mbsfn = map[(sf + 1) % 10];
            next_first = (sf + 1) * SUBFRAME_SAMPLES + window_first(next_mbsfn, two, advance, 0);
          end
          deadline = next_first - (first + FFT_SIZE) + 1024;
          word = '0;
          word[18:0] = first[18:0];
          word[23:20] = sf[3:0];
          word[27:24] = l[3:0];
          word[28] = mbsfn;
          word[29] = window_extended(mbsfn, two, l);
          word[31:30] = 2'(rs_kind(mbsfn, window_extended(mbsfn, two, l), l));
          word[41:32] = 10'(window_prefix(mbsfn, two, l));
          word[55:44] = 12'(deadline);
          index++;
          if (index <= count && file_words[index] !== word && mismatches < 3) begin
            mismatches++;
            check_fail($sformatf("windows_%0d.hex word %0d: bench computes %h, file has %h", c, index, word,
                                 file_words[index]));
          end
        end
      end
      if (index != count)
        check_fail($sformatf("windows_%0d.hex lists %0d windows, the bench computes %0d", c, count, index));
    end

    for (int i = 0; i < 256; i++)
      file_words[i] = '1;
    $readmemh($sformatf("%0s/cases.hex", case_dir), file_words);
    count = int'(file_words[0][15:0]);
    if (count == 0 || count > 200)
      check_fail("cases.hex is missing or unreadable");
    for (int n = 0; n < count && n < 200; n++) begin
      logic [63:0] header;
      int payload;
      int rs_count;
      int eq_count;
      case_word = file_words[n + 1];
      payload = int'(case_word[3:0]);
      set_weights_of(int'(case_word[7:4]), weights);
      header = symbol_header(int'(case_word[10:8]), int'(case_word[11]), int'(case_word[15:12]),
                             int'(case_word[19:16]), fft_exponent[payload], case_word[20], case_word[21],
                             int'(case_word[35:32]), case_word[22]);
      build_symbol(payload, weights, int'(case_word[29:28]), int'(case_word[26:24]), header);
      rs_count = int'(case_word[53:44]);
      eq_count = int'(case_word[63:54]);
      if (rs_count != scratch_rs.size() || eq_count != scratch_eq.size())
        check_fail($sformatf("case %0d: bench builds %0d rs and %0d eq words, cases.hex says %0d and %0d", n,
                             scratch_rs.size(), scratch_eq.size(), rs_count, eq_count));
      for (int port = 0; port < port_count; port++) begin
        int size;
        size = port ? scratch_eq.size() : scratch_rs.size();
        for (int i = 0; i < 1024; i++)
          expect_words[i] = '1;
        $readmemh($sformatf("%0s/expect_%02d_%0s.hex", case_dir, n, port ? "eq" : "rs"), expect_words);
        mismatches = 0;
        for (int i = 0; i < size; i++) begin
          logic [63:0] mine;
          mine = port ? scratch_eq[i] : scratch_rs[i];
          if (mine !== expect_words[i] && mismatches < 2) begin
            mismatches++;
            check_fail($sformatf("expect_%02d_%0s.hex word %0d: bench computes %h, file has %h", n,
                                 port ? "eq" : "rs", i, mine, expect_words[i]));
          end
        end
        if (expect_words[size] !== '1)
          check_fail($sformatf("expect_%02d_%0s.hex has more than %0d words", n, port ? "eq" : "rs", size));
      end
    end
  endtask

  // symbol bookkeeping
  function automatic int choose_payload(int stream, int frame, int subframe, int symbol);
    return payload_cycle[(stream * 3 + subframe * 14 + symbol + frame * 5) % payload_cycle.size()];
  endfunction

  function automatic void new_record(int stream, int subframe, int symbol, int payload);
    symbol_record r;
    int c;
    if (!stream_enabled[stream])
      return;
    c = stream_carrier[stream];
    r = new;
    r.stream = stream;
    r.carrier = c;
    r.frame = frame_number[stream];
    r.subframe = subframe;
    r.symbol = symbol;
    r.mbsfn = carrier_map[c][subframe];
    r.extended = window_extended(r.mbsfn, carrier_two[c], symbol);
    r.kind = rs_kind(r.mbsfn, r.extended, symbol);
    r.vshift = carrier_vshift[c];
    r.payload = payload;
    r.exponent = fft_exponent[payload];
    r.serial = stream_serial[stream];
    stream_serial[stream]++;
    r.send_index = pushed_words;
    foreach (expected_drops[i])
      if (expected_drops[i] == r.key())
        r.expect_drop = 1'b1;
    records.push_back(r);
    by_key[r.key()] = r;
    pin_queue.push_back(r);
  endfunction

  function automatic bit outstanding(symbol_record r);
    return !r.cancelled && !r.expect_drop && !(r.rs_done && r.eq_done);
  endfunction

  function automatic int outstanding_count();
    int count;
    count = 0;
    foreach (records[i])
      if (outstanding(records[i]))
        count++;
    return count;
  endfunction

  // drop every symbol that has not reached the pins yet
  function automatic void cancel_unsent();
    foreach (pin_queue[i])
      pin_queue[i].cancelled = 1'b1;
    pin_queue.delete();
  endfunction

  // feeder
  function automatic logic [31:0] stream_sample(int stream, int n);
    int c;
    int subframe;
    int offset;
    int first;
    int payload;
    bit mbsfn;
    c = stream_carrier[stream];
    subframe = n / SUBFRAME_SAMPLES;
    offset = n % SUBFRAME_SAMPLES;
    mbsfn = carrier_map[c][subframe];
    for (int l = 0; l < window_count(mbsfn); l++) begin
      first = window_table[c][mbsfn][l];
      if (offset >= first && offset < first + FFT_SIZE) begin
        payload = choose_payload(stream, frame_number[stream], subframe, l);
        if (offset == first + FFT_SIZE - 1)
          new_record(stream, subframe, l, payload);
        return payload_samples[payload][offset - first];
      end
    end
    return hash32(stream, n, frame_number[stream]);
  endfunction

  function automatic bit can_send(int stream);
    if (!stream_go[stream])
      return 1'b0;
    if (filler_left[stream] > 0)
      return 1'b1;
    return (framed[stream] ? position[stream] : 0) < stream_limit[stream];
  endfunction

  function automatic int next_stream();
    int stream;
    for (int i = 0; i < feed_pattern.size(); i++) begin
      stream = feed_pattern[feed_pointer % feed_pattern.size()];
      feed_pointer = (feed_pointer + 1) % feed_pattern.size();
      if (can_send(stream))
        return stream;
    end
    return -1;
  endfunction

  function automatic void push_word(int stream);
    logic [63:0] data;
    logic [3:0] tag;
    tag = {1'b0, 3'(stream)};
    if (filler_left[stream] > 0) begin
      filler_left[stream]--;
      data = {hash32(stream, noise_count, 11), hash32(stream, noise_count, 13)};
      noise_count++;
    end else begin
      if (!framed[stream] || position[stream] >= FRAME_SAMPLES) begin
        if (marks_seen[stream] > 0)
          frame_number[stream] = (frame_number[stream] + 1) % 16;
        marks_seen[stream]++;
        framed[stream] = 1'b1;
        position[stream] = 0;
        tag[3] = 1'b1;
      end
      data[31:0] = stream_sample(stream, position[stream]);
      data[63:32] = stream_sample(stream, position[stream] + 1);
      position[stream] += 2;
    end
    rflink_phy_pkg::word_data.push_back(data);
    rflink_phy_pkg::word_tag.push_back(tag);
    pushed_words++;
  endfunction

  always @(negedge core_clk) begin : feeder
    int stream;
    if (feed_on) begin
      while (rflink_phy_pkg::word_data.size() < 2) begin
        stream = next_stream();
        if (stream < 0)
          break;
        push_word(stream);
      end
    end
  end

  function automatic bit feeder_busy();
    if (!feed_on)
      return 1'b0;
    foreach (feed_pattern[i])
      if (can_send(feed_pattern[i]))
        return 1'b1;
    return 1'b0;
  endfunction

  // the word that completes a window reaches the phy pins
  always @(rflink_phy_pkg::words_sent) begin
    while (pin_queue.size() != 0 && longint'(rflink_phy_pkg::words_sent) > pin_queue[0].send_index) begin
      pin_queue[0].sent = 1'b1;
      pin_queue[0].pin_cycle = cycle;
      void'(pin_queue.pop_front());
    end
  end

  // symbol checks
  function automatic void reset_monitor();
    for (int port = 0; port < 2; port++) begin
      current[port] = null;
      discarding[port] = 1'b0;
      header_order[port].delete();
      previous_valid[port] = 1'b0;
    end
    foreach (records[i])
      if (!(records[i].rs_done && records[i].eq_done))
        records[i].cancelled = 1'b1;
    by_key.delete();
    pin_queue.delete();
    symbols_since_reset = 0;
    for (int s = 0; s < MAX_STREAMS; s++) begin
      last_serial[s] = -1;
      bank_held[s][0] = -1;
      bank_held[s][1] = -1;
      bank_complete[s][0] = 1'b0;
      bank_complete[s][1] = 1'b0;
    end
    weight_index = -1;
  endfunction

  function automatic void prepare_symbol(symbol_record r);
    logic [31:0] weights [RESOURCE_BLOCKS];
    int own;
    int bank;
    own = r.subframe % 2;
    bank = own;
    r.fallback = 1'b0;
    if (!(bank_held[r.stream][own] == r.subframe && bank_complete[r.stream][own])) begin
      bank = 1 - own;
      r.fallback = 1'b1;
    end
    if (r.fallback != fallback_plan[r.stream][r.subframe])
      check_fail($sformatf("%0s: weights of subframe %0d %0s in place when the readout started", r.name(),
                           r.subframe, r.fallback ? "were not" : "were unexpectedly"));
    for (int rb = 0; rb < RESOURCE_BLOCKS; rb++)
      weights[rb] = bank_weight[r.stream][bank][rb];
    build_symbol(r.payload, weights, r.kind, r.vshift,
                 symbol_header(r.stream, r.carrier, r.subframe, r.symbol, r.exponent, r.mbsfn, r.extended, r.frame,
                               r.fallback));
    r.rs_words = scratch_rs;
    r.eq_words = scratch_eq;
    if (r.serial <= last_serial[r.stream])
      check_fail($sformatf("%0s arrived after a later symbol of its stream", r.name()));
    else
      last_serial[r.stream] = r.serial;
    r.started = 1'b1;
    r.started_cycle = cycle;
  endfunction

  function automatic string header_text(logic [63:0] header);
    return $sformatf("stream %0d carrier %0d frame %0d subframe %0d symbol %0d exponent %0d mbsfn %0d extended %0d fallback %0d",
                     header[2:0], header[3], header[22:19], header[7:4], header[11:8], header[16:12], header[17],
                     header[18], header[23]);
  endfunction

  function automatic void east_header(int port, logic [63:0] data, logic last);
    symbol_record r;
    string name;
    int key;
    int position_in_order;
    name = port ? "eq" : "rs";
    key = int'(data[2:0]) * 4096 + int'(data[22:19]) * 256 + int'(data[7:4]) * 16 + int'(data[11:8]);
    if (data[63:24] != 0 || !by_key.exists(key)) begin
      check_fail($sformatf("unexpected word %h on %0s_data where a symbol header was due (%0s)", data, name,
                           header_text(data)));
      discarding[port] = !last;
      return;
    end
    r = by_key[key];
    if (r.cancelled) begin
      check_fail($sformatf("%0s left on %0s_data although it was lost to a reset or link-down", r.name(), name));
      discarding[port] = !last;
      return;
    end
    if (port ? r.eq_done : r.rs_done) begin
      check_fail($sformatf("%0s repeated on %0s_data", r.name(), name));
      discarding[port] = !last;
      return;
    end
    if (r.expect_drop)
      check_fail($sformatf("%0s left on %0s_data although it should have been dropped by the overrun rule",
                           r.name(), name));
    if (!r.started)
      prepare_symbol(r);
    header_order[port].push_back(r);
    position_in_order = header_order[port].size() - 1;
    if (header_order[1 - port].size() > position_in_order && header_order[1 - port][position_in_order] != r)
      check_fail($sformatf("rs_data and eq_data carry symbols in different orders (%0s)", r.name()));
    if (data !== (port ? r.eq_words[0] : r.rs_words[0]))
      check_fail($sformatf("%0s_data header of %0s: expected %h (%0s), got %h (%0s)", name, r.name(),
                           port ? r.eq_words[0] : r.rs_words[0], header_text(port ? r.eq_words[0] : r.rs_words[0]),
                           data, header_text(data)));
    current[port] = r;
    word_index[port] = 1;
    symbol_mismatches[port] = 0;
    if (last)
      east_end(port);
  endfunction

  function automatic void east_end(int port);
    symbol_record r;
    int size;
    r = current[port];
    size = port ? r.eq_words.size() : r.rs_words.size();
    if (word_index[port] != size)
      check_fail($sformatf("%0s_data of %0s ended after %0d words, expected %0d", port ? "eq" : "rs", r.name(),
                           word_index[port], size));
    if (symbol_mismatches[port] > 3)
      check_fail($sformatf("%0s_data of %0s: %0d data words differed in all", port ? "eq" : "rs", r.name(),
                           symbol_mismatches[port]));
    if (port) begin
      r.eq_done = 1'b1;
      r.eq_done_cycle = cycle;
    end else begin
      r.rs_done = 1'b1;
      r.rs_done_cycle = cycle;
    end
    current[port] = null;
    if (r.rs_done && r.eq_done) begin
      completions.push_back(r);
      symbols_since_reset++;
    end
  endfunction

  function automatic void east_word(int port, logic [63:0] data, logic last);
    symbol_record r;
    logic [63:0] expected;
    int size;
    last_east_cycle = cycle;
    if (discarding[port]) begin
      discarding[port] = !last;
      return;
    end
    if (current[port] == null) begin
      east_header(port, data, last);
      return;
    end
    r = current[port];
    size = port ? r.eq_words.size() : r.rs_words.size();
    if (word_index[port] < size) begin
      expected = port ? r.eq_words[word_index[port]] : r.rs_words[word_index[port]];
      if (data !== expected) begin
        symbol_mismatches[port]++;
        if (symbol_mismatches[port] <= 3)
          check_fail($sformatf("%0s_data word %0d of %0s: expected %h, got %h", port ? "eq" : "rs",
                               word_index[port], r.name(), expected, data));
      end
      if (!last && word_index[port] == size - 1)
        check_fail($sformatf("%0s_last missing on word %0d of %0s", port ? "eq" : "rs", word_index[port],
                             r.name()));
    end
    word_index[port]++;
    if (last)
      east_end(port);
  endfunction

  function automatic void expect_quiet(string moment);
    if (rs_valid !== 1'b0 || eq_valid !== 1'b0 || wt_ready !== 1'b0)
      check_fail($sformatf("%0s: rs_valid %b eq_valid %b wt_ready %b, all must be low", moment, rs_valid,
                           eq_valid, wt_ready));
  endfunction

  // weight port
  function automatic void check_release(int stream, int subframe, int bank);
    int held;
    held = bank_held[stream][bank];
    if (held < 0)
      return;
    foreach (records[i]) begin
      symbol_record r;
      r = records[i];
      if (r.stream == stream && r.subframe == held && r.sent && outstanding(r))
        check_fail($sformatf("weight header for stream %0d subframe %0d accepted while %0s had not left", stream,
                             subframe, r.name()));
    end
    if (framed[stream] && position[stream] / SUBFRAME_SAMPLES == held
        && position[stream] % SUBFRAME_SAMPLES < SUBFRAME_SAMPLES - 64)
      check_fail($sformatf("weight header for stream %0d subframe %0d accepted while the stream was still in subframe %0d",
                           stream, subframe, held));
  endfunction

  function automatic void store_weight_word(int index, logic [63:0] data);
    if (index >= WEIGHT_WORDS)
      return;
    bank_weight[weight_stream][weight_bank][2 * index] = data[31:0];
    bank_weight[weight_stream][weight_bank][2 * index + 1] = data[63:32];
  endfunction

  function automatic void take_weight_header();
    check_release(weight_stream, weight_subframe, weight_bank);
    bank_held[weight_stream][weight_bank] = weight_subframe;
    bank_complete[weight_stream][weight_bank] = 1'b0;
    header_cycle[weight_stream][weight_subframe] = cycle;
    foreach (weight_pending[i])
      store_weight_word(i, weight_pending[i]);
    weight_pending.delete();
    weight_taken = 1'b1;
  endfunction

  // a waiting header and up to three words behind it may pass the port, so the header
  // is known to be accepted only when its fourth data word is taken
  function automatic void watch_weights();
    if (!(wt_valid && wt_ready))
      return;
    weight_accepts++;
    if (weight_index < 0) begin
      weight_stream = int'(wt_data[2:0]);
      weight_subframe = int'(wt_data[7:4]);
      weight_bank = weight_subframe % 2;
      weight_discard = weight_stream >= streams || weight_subframe > 9;
      header_transfer_cycle = cycle;
      weight_taken = 1'b0;
      weight_pending.delete();
      weight_index = 0;
      if (wt_last) begin
        if (!weight_discard)
          take_weight_header();
        weight_index = -1;
      end
      return;
    end
    if (!weight_discard) begin
      if (weight_taken)
        store_weight_word(weight_index, wt_data);
      else
        weight_pending.push_back(wt_data);
      if (!weight_taken && (weight_index == 3 || wt_last))
        take_weight_header();
      if (wt_last) begin
        bank_complete[weight_stream][weight_bank] = (weight_index == WEIGHT_WORDS - 1);
        complete_cycle[weight_stream][weight_subframe] = cycle;
      end
    end
    if (wt_last)
      weight_index = -1;
    else
      weight_index++;
  endfunction

  always @(posedge core_clk) begin : monitor
    cycle++;

    // core reset
    if (!core_rst_n) begin
      if (edges_in_reset == 0) begin
        core_resets++;
        reset_monitor();
      end
      edges_in_reset++;
      edges_after_release = 0;
      if (edges_in_reset >= 2)
        expect_quiet("core reset");
    end else if (edges_in_reset > 0) begin
      edges_after_release++;
      if (edges_after_release <= 2)
        expect_quiet("core reset release");
      else
        edges_in_reset = 0;
    end
    live = core_rst_n && edges_in_reset == 0;

    if (live) begin
      watch_weights();

      east_valid[0] = rs_valid;
      east_ready[0] = rs_ready;
      east_data[0] = rs_data;
      east_last[0] = rs_last;
      east_valid[1] = eq_valid;
      east_ready[1] = eq_ready;
      east_data[1] = eq_data;
      east_last[1] = eq_last;
      for (int port = 0; port < port_count; port++) begin
        if (previous_valid[port] && !previous_ready[port]
            && (east_valid[port] !== 1'b1 || east_data[port] !== previous_data[port]
                || east_last[port] !== previous_last[port]))
          check_fail($sformatf("%0s word %h changed or withdrawn while %0s_ready was low", port ? "eq" : "rs",
                               previous_data[port], port ? "eq" : "rs"));
        if (east_valid[port] && east_ready[port])
          east_word(port, east_data[port], east_last[port]);
      end
    end

    previous_valid[0] = live && rs_valid;
    previous_ready[0] = rs_ready;
    previous_data[0] = rs_data;
    previous_last[0] = rs_last;
    previous_valid[1] = live && eq_valid;
    previous_ready[1] = eq_ready;
    previous_data[1] = eq_data;
    previous_last[1] = eq_last;
  end

  // east ready
  always @(negedge core_clk) begin
    if (!backpressure) begin
      rs_ready = 1'b1;
      eq_ready = !hold_eq;
    end else begin
      if (stall_left == 0 && next_random() % 1000 < 3) begin
        stall_left = 20 + int'(next_random() % 300);
        stall_rs = next_random() % 3 != 0;
        stall_eq = !stall_rs || next_random() % 2 == 0;
      end
      rs_ready = next_random() % 100 < 60;
      eq_ready = next_random() % 100 < 70;
      if (stall_left > 0) begin
        stall_left--;
        if (stall_rs)
          rs_ready = 1'b0;
        if (stall_eq)
          eq_ready = 1'b0;
      end
    end
  end

  // weight driver
  task automatic send_weight_set(weight_transfer t);
    int count;
    for (int i = -1; i <= t.last_word; i++) begin
      wt_valid = 1'b1;
      wt_data = (i < 0) ? weight_header(t.stream, t.subframe) : weight_sets[t.set][i];
      wt_last = (i == t.last_word);
      count = weight_accepts;
      @(negedge core_clk);
      while (weight_accepts == count)
        @(negedge core_clk);
    end
    wt_valid = 1'b0;
    wt_last = 1'b0;
    wt_data = '0;
  endtask

  initial begin : weight_driver
    forever begin
      @(negedge core_clk);
      if (weight_queue.size() != 0) begin
        weight_busy = 1'b1;
        send_weight_set(weight_queue.pop_front());
        weight_busy = 1'b0;
      end
    end
  end

  function automatic weight_transfer make_transfer(int stream, int subframe, int set, int last_word = WEIGHT_WORDS - 1);
    weight_transfer t;
    t = new;
    t.stream = stream;
    t.subframe = subframe;
    t.set = set;
    t.last_word = last_word;
    return t;
  endfunction

  task automatic queue_weights(int stream, int subframe, int set, int last_word = WEIGHT_WORDS - 1);
    weight_queue.push_back(make_transfer(stream, subframe, set, last_word));
  endtask

  task automatic wait_weights();
    @(negedge core_clk);
    while (weight_queue.size() != 0 || weight_busy)
      @(negedge core_clk);
  endtask

  // ring receiver
  always @(posedge ring_clk) begin : ring_monitor
    ring_cycle++;
    if (!ring_rst_n) begin
      ring_edges_in_reset++;
      ring_edges_after_release = 0;
      ring_bytes = 0;
      if (ring_edges_in_reset >= 2 && ring_out_frame !== 1'b0)
        check_fail("ring_out_frame high while the ring node is in reset");
    end else begin
      if (ring_edges_in_reset > 0) begin
        ring_edges_after_release++;
        if (ring_edges_after_release <= 2 && ring_out_frame !== 1'b0)
          check_fail("ring_out_frame high while the ring node leaves reset");
        if (ring_edges_after_release >= 2)
          ring_edges_in_reset = 0;
      end
      if (ring_out_frame === 1'b1) begin
        if (ring_bytes == 0)
          ring_start_cycle.push_back(ring_cycle);
        ring_assembly[8 * ring_bytes +: 8] = ring_out_data;
        ring_bytes++;
        if (ring_bytes == 6) begin
          ring_received.push_back(ring_assembly);
          ring_bytes = 0;
        end
      end else begin
        if (ring_out_frame !== 1'b0)
          check_fail("ring_out_frame unknown");
        if (ring_bytes != 0)
          check_fail($sformatf("ring_out frame cut after %0d bytes", ring_bytes));
        ring_bytes = 0;
      end
    end
  end

  task automatic ring_send(logic [47:0] frame, int bytes = 6);
    for (int i = 0; i < bytes; i++) begin
      @(negedge ring_clk);
      if (i == 0)
        ring_drive_cycle = ring_cycle;
      ring_in_frame = 1'b1;
      ring_in_data = frame[8 * i +: 8];
    end
    @(negedge ring_clk);
    ring_end_cycle = ring_cycle;
    ring_in_frame = 1'b0;
    ring_in_data = 8'h00;
  endtask

  task automatic ring_send_train(logic [47:0] frames [$]);
    foreach (frames[f])
      for (int i = 0; i < 6; i++) begin
        @(negedge ring_clk);
        ring_in_frame = 1'b1;
        ring_in_data = frames[f][8 * i +: 8];
      end
    @(negedge ring_clk);
    ring_in_frame = 1'b0;
    ring_in_data = 8'h00;
  endtask

  task automatic ring_wait(int count_before, output bit arrived);
    int waited;
    waited = 0;
    while (ring_received.size() <= count_before && waited < 400) begin
      @(posedge ring_clk);
      waited++;
    end
    arrived = ring_received.size() > count_before;
  endtask

  // one process owns the ring master side and its checks, so that register accesses stay cheap to call
  bit ring_request;
  bit request_write;
  int request_index;
  logic [31:0] request_data;
  int request_mode;
  logic [31:0] request_expected;
  string request_note;
  logic [31:0] reply_value;
  bit reply_error;

  localparam int ANY_ANSWER = 0;
  localparam int NO_ERROR = 1;
  localparam int EXPECT_VALUE = 2;

  initial begin : ring_master
    logic [47:0] response;
    int resets_before;
    bit quiet;
    bit arrived;
    int count_before;
    ring_request = 1'b0;
    forever begin
      wait (ring_request);
      resets_before = core_resets;
      count_before = ring_received.size();
      ring_send(ring_frame(request_write, 1'b0, 1'b0, NODE_ID, request_index, request_data));
      ring_wait(count_before, arrived);
      reply_value = '0;
      reply_error = 1'b1;
      if (!arrived) begin
        check_fail($sformatf("no ring response to the %0s of register %02h", request_write ? "write" : "read",
                             request_index));
      end else begin
        response = ring_received[count_before];
        quiet = core_rst_n && core_resets == resets_before;
        if (quiet && ring_start_cycle[count_before] - ring_end_cycle > ring_response_worst)
          ring_response_worst = ring_start_cycle[count_before] - ring_end_cycle;
        if (quiet && ring_start_cycle[count_before] - ring_end_cycle > 13)
          check_fail($sformatf("ring response to register %02h began %0d ring cycles after the request",
                               request_index, ring_start_cycle[count_before] - ring_end_cycle - 1));
        if (ring_received.size() > count_before + 1)
          check_fail($sformatf("%0d ring frames came back for one request", ring_received.size() - count_before));
        if (response[7] !== request_write || response[6] !== 1'b1 || response[4:0] !== 5'(NODE_ID)
            || response[15:8] !== 8'(request_index))
          check_fail($sformatf("ring response %h does not answer the %0s of register %02h", response,
                               request_write ? "write" : "read", request_index));
        reply_error = response[5];
        reply_value = response[47:16];
        if (request_write && !reply_error && reply_value !== request_data)
          check_fail($sformatf("ring write response of register %02h echoes %h, expected %h", request_index,
                               reply_value, request_data));
      end
      if (request_mode != ANY_ANSWER && reply_error)
        check_fail($sformatf("%0s of register %02h%0s answered with error", request_write ? "write" : "read",
                             request_index, request_note));
      else if (request_mode == EXPECT_VALUE && reply_value !== request_expected)
        check_fail($sformatf("register %02h%0s: expected %h, got %h", request_index, request_note, request_expected,
                             reply_value));
      ring_request = 1'b0;
    end
  end

  task automatic ring_call(bit write, int index, logic [31:0] data, int mode, logic [31:0] expected, string note);
    wait (!ring_request);
    request_write = write;
    request_index = index;
    request_data = data;
    request_mode = mode;
    request_expected = expected;
    request_note = note;
    ring_request = 1'b1;
    wait (!ring_request);
  endtask

  task automatic ring_access(bit write, int index, logic [31:0] data, output logic [31:0] value, output bit error);
    ring_call(write, index, data, ANY_ANSWER, '0, "");
    value = reply_value;
    error = reply_error;
  endtask

  task automatic reg_write(int index, logic [31:0] data);
    ring_call(1'b1, index, data, NO_ERROR, '0, "");
  endtask

  // either answer is allowed, and the ring master still checks for exactly one response
  task automatic reg_write_any(int index, logic [31:0] data);
    ring_call(1'b1, index, data, ANY_ANSWER, '0, "");
  endtask

  task automatic reg_read(int index, output logic [31:0] value);
    ring_call(1'b0, index, '0, NO_ERROR, '0, "");
    value = reply_value;
  endtask

  task automatic reg_expect(int index, logic [31:0] expected, string note = "");
    ring_call(1'b0, index, '0, EXPECT_VALUE, expected, note);
  endtask

  // configuration
  task automatic set_carrier(int c, int map, bit two, int advance, int vshift);
    carrier_map[c] = map;
    carrier_two[c] = two;
    carrier_vshift[c] = vshift;
    for (int mbsfn = 0; mbsfn < 2; mbsfn++)
      for (int l = 0; l < window_count(mbsfn[0]); l++)
        window_table[c][mbsfn][l] = window_first(mbsfn[0], two, advance, l);
    reg_write(c ? REG_C1_MBSFN : REG_C0_MBSFN, map | (int'(two) << 16));
    reg_write(c ? REG_C1_TIMING : REG_C0_TIMING, advance | (vshift << 8));
  endtask

  // enable bits at or above the design's stream count are written but hold nothing
  task automatic set_streams(int enable_mask, int carrier_mask);
    for (int s = 0; s < MAX_STREAMS; s++) begin
      stream_enabled[s] = enable_mask[s] && s < streams;
      stream_carrier[s] = carrier_mask[s];
    end
    reg_write(REG_STREAM_CARRIER, carrier_mask);
    reg_write(REG_STREAM_EN, enable_mask);
  endtask

  task automatic wait_link(bit up);
    logic [31:0] status;
    for (int i = 0; i < link_polls; i++) begin
      reg_read(REG_STATUS, status);
      if (status[0] == up)
        return;
    end
    check_fail($sformatf("link did not go %0s (STATUS %h)", up ? "up" : "down", status));
  endtask

  task automatic link_up(int phy_cfg);
    reg_write(REG_PHY_CFG, phy_cfg);
    reg_write(REG_CTRL, 1);
    wait_link(1'b1);
    feed_on = 1'b1;
  endtask

  function automatic int symbol_limit(int stream, int subframe, int symbol);
    int c;
    bit mbsfn;
    c = stream_carrier[stream];
    mbsfn = carrier_map[c][subframe];
    return subframe * SUBFRAME_SAMPLES + window_table[c][mbsfn][symbol] + FFT_SIZE + 64;
  endfunction

  function automatic int window_start(int stream, int subframe, int symbol);
    int c;
    bit mbsfn;
    c = stream_carrier[stream];
    mbsfn = carrier_map[c][subframe];
    return subframe * SUBFRAME_SAMPLES + window_table[c][mbsfn][symbol];
  endfunction

  task automatic feed(int stream, int limit);
    stream_go[stream] = 1'b1;
    stream_limit[stream] = limit;
  endtask

  task automatic wait_position(int stream, int n);
    while (!(framed[stream] && position[stream] >= n))
      @(negedge core_clk);
  endtask

  task automatic wait_stopped(int stream);
    while (can_send(stream))
      @(negedge core_clk);
  endtask

  // restart reception at a new frame mark after some words without one
  task automatic new_frame(int stream, int filler_words, bit restart);
    framed[stream] = 1'b0;
    filler_left[stream] = filler_words;
    if (restart) begin
      marks_seen[stream] = 0;
      frame_number[stream] = 0;
    end
  endtask

  task automatic drain();
    while (feeder_busy() || rflink_phy_pkg::word_data.size() != 0)
      @(negedge core_clk);
    last_east_cycle = cycle;
    while (outstanding_count() != 0 && cycle - last_east_cycle < 12000)
      repeat (64) @(negedge core_clk);
    repeat (1500) @(negedge core_clk);
  endtask

  task automatic final_checks(int overrun_mask = 0, int link_downs = 0);
    int dropped [MAX_STREAMS];
    int lost;
    for (int s = 0; s < MAX_STREAMS; s++)
      dropped[s] = 0;
    lost = 0;
    foreach (records[i]) begin
      symbol_record r;
      r = records[i];
      if (r.cancelled)
        continue;
      if (r.expect_drop) begin
        if (r.rs_done || r.eq_done)
          check_fail($sformatf("%0s was delivered, the overrun rule should have dropped it", r.name()));
        else
          dropped[r.stream]++;
        continue;
      end
      if (!(r.rs_done && r.eq_done)) begin
        lost++;
        if (lost <= 8)
          check_fail($sformatf("%0s lost (rs %0s, eq %0s)", r.name(), r.rs_done ? "complete" : "missing",
                               r.eq_done ? "complete" : "missing"));
      end
    end
    if (lost > 8)
      check_fail($sformatf("%0d symbols lost in all", lost));
    foreach (expected_drops[i])
      if (!by_key.exists(expected_drops[i]))
        check_fail($sformatf("the symbol with key %h expected to be dropped was never sent", expected_drops[i]));
    if (records.size() == 0)
      check_fail("the run sent no symbol");

    reg_expect(REG_SYMBOL_COUNT, symbols_since_reset, " (SYMBOL_COUNT)");
    reg_expect(REG_OVERRUN, overrun_mask, " (OVERRUN)");
    for (int s = 0; s < streams; s++)
      reg_expect(REG_OVERRUN_COUNT + s, dropped[s], $sformatf(" (OVERRUN_COUNT %0d)", s));
    reg_expect(REG_LINK_DOWN_COUNT, link_downs, " (LINK_DOWN_COUNT)");
    $display("run %0s: %0d symbols checked, %0d words pushed to the phy, %0d core cycles", test_name,
             completions.size(), pushed_words, cycle);
  endtask

  task automatic start_up();
    logic [31:0] id;
    repeat (16) @(negedge core_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (3) @(negedge ring_clk);
    reg_read(REG_ID, id);
    streams = int'(id[15:0]);
    if (id[31:16] !== 16'h5046 || streams < 3 || streams > 5) begin
      check_fail($sformatf("ID register reads %h", id));
      streams = 4;
    end
  endtask

  task automatic preload_weights(int enable_mask);
    for (int s = 0; s < MAX_STREAMS; s++)
      if (enable_mask[s]) begin
        queue_weights(s, 0, s % 4);
        queue_weights(s, 1, (s + 1) % 4);
      end
    wait_weights();
  endtask

  // figures
  function automatic void latency_figure(string figure, bit idle_only);
    longint worst;
    longint done_before;
    int counted;
    worst = 0;
    counted = 0;
    done_before = 0;
    foreach (completions[i]) begin
      symbol_record r;
      r = completions[i];
      if (!idle_only || done_before < r.pin_cycle) begin
        counted++;
        if (r.eq_done_cycle - r.pin_cycle > worst)
          worst = r.eq_done_cycle - r.pin_cycle;
      end
      if (r.done_cycle() > done_before)
        done_before = r.done_cycle();
    end
    if (counted < 3)
      check_fail($sformatf("%0s rests on %0d symbols", figure, counted));
    $display("FIGURE %0s %0d", figure, worst);
  endfunction

  function automatic void spacing_figure();
    longint worst;
    int counted;
    worst = 0;
    counted = 0;
    for (int i = 1; i < completions.size(); i++) begin
      if (completions[i].pin_cycle + 40 < completions[i - 1].done_cycle()) begin
        counted++;
        if (completions[i].done_cycle() - completions[i - 1].done_cycle() > worst)
          worst = completions[i].done_cycle() - completions[i - 1].done_cycle();
      end
    end
    if (counted < 3)
      check_fail($sformatf("symbol_cycles rests on %0d backlogged pairs", counted));
    $display("FIGURE symbol_cycles %0d", worst);
  endfunction

  // runs
  task automatic test_registers();
    logic [31:0] stream_mask;
    int reset_value [256];
    int read_mask [256];
    logic [31:0] patterns [$];
    logic [47:0] foreign_frames [$];
    logic [47:0] frame;
    bit arrived;
    int count_before;

    patterns = '{32'hffff_ffff, 32'h5555_0255, 32'haaaa_a42a};
    stream_mask = (1 << streams) - 1;
    for (int i = 0; i < 256; i++) begin
      reset_value[i] = 0;
      read_mask[i] = 0;
    end
    reset_value[REG_ID] = 32'h5046_0000 | streams;
    read_mask[REG_CTRL] = 32'h1;
    read_mask[REG_PHY_CFG] = 32'hffff;
    read_mask[REG_STREAM_EN] = stream_mask;
    read_mask[REG_STREAM_CARRIER] = stream_mask;
    read_mask[REG_C0_MBSFN] = 32'h1_03ff;
    read_mask[REG_C1_MBSFN] = 32'h1_03ff;
    read_mask[REG_C0_TIMING] = 32'h77f;
    read_mask[REG_C1_TIMING] = 32'h77f;

    // reset values
    for (int i = 0; i < register_span; i++)
      reg_expect(i, reset_value[i], " after reset");
    reg_expect(8'hff, 0, " after reset");

    // read and write
    foreach (read_mask[i])
      if (read_mask[i] != 0 && i != REG_CTRL) begin
        foreach (patterns[p]) begin
          reg_write(i, patterns[p]);
          reg_expect(i, patterns[p] & read_mask[i], $sformatf(" after writing %h", patterns[p]));
        end
      end
    reg_write(REG_CTRL, 32'hffff_fffe);
    reg_expect(REG_CTRL, 0, " after writing fffffffe");

    // read-only, write-one-to-clear, write-only and unused indices
    for (int i = 0; i < register_span; i++)
      if (read_mask[i] == 0)
        reg_write(i, 32'hffff_ffff);
    reg_write(8'hff, 32'hffff_ffff);
    for (int i = 0; i < register_span; i++)
      if (read_mask[i] == 0)
        reg_expect(i, reset_value[i], " after writing ffffffff");
    reg_expect(REG_C0_TIMING, 32'haaaa_a42a & 32'h77f, " after writes to other registers");
    reg_expect(REG_STREAM_EN, 32'haaaa_a42a & stream_mask, " after writes to other registers");
    reg_write(REG_STREAM_EN, 0);

    // phy enable and configuration pins
    if (rflink_phy_pkg::enable_rises != 0)
      check_fail($sformatf("phy enable rose %0d times before CTRL was written", rflink_phy_pkg::enable_rises));
    reg_write(REG_PHY_CFG, 32'h0000_a5c3);
    reg_write(REG_CTRL, 1);
    wait_link(1'b1);
    reg_expect(REG_STATUS, 32'h3, " with the link up");
    if (rflink_phy_pkg::enable_rises != 1 || rflink_phy_pkg::last_cfg !== 16'ha5c3)
      check_fail($sformatf("phy saw %0d enable rises and cfg %h, expected 1 and a5c3", rflink_phy_pkg::enable_rises,
                           rflink_phy_pkg::last_cfg));

    // phy error flag
    for (int pulse = 0; pulse < err_pulses; pulse++) begin
      rflink_phy_pkg::err_level = 1'b1;
      #200;
      if (pulse == 0)
        reg_expect(REG_STATUS, 32'hf, " with err high");
      rflink_phy_pkg::err_level = 1'b0;
      #200;
    end
    reg_expect(REG_STATUS, 32'hb, " after err fell");
    reg_expect(REG_ERR_COUNT, 3, " after three err pulses");
    reg_expect(REG_LINK_DOWN_COUNT, 0, " after err pulses");
    reg_write(REG_CLEAR, 1);
    reg_expect(REG_STATUS, 32'h3, " after CLEAR");
    reg_expect(REG_ERR_COUNT, 0, " after CLEAR");

    // loss of lock and disable are link-down events
    rflink_phy_pkg::lock_level = 1'b0;
    wait_link(1'b0);
    reg_expect(REG_STATUS, 32'h0, " without lock");
    reg_expect(REG_LINK_DOWN_COUNT, 1, " after a loss of lock");
    rflink_phy_pkg::lock_level = 1'b1;
    wait_link(1'b1);
    reg_write(REG_CTRL, 0);
    wait_link(1'b0);
    reg_expect(REG_LINK_DOWN_COUNT, 2, " after a disable");
    reg_write(REG_CLEAR, 1);
    reg_expect(REG_LINK_DOWN_COUNT, 0, " after CLEAR");
    reg_expect(REG_CLEAR, 0, " (CLEAR reads zero)");

    // frames for other nodes and responses pass through unchanged
    foreign_frames.push_back(ring_frame(1'b1, 1'b0, 1'b0, 2, REG_CTRL, 32'h1234_5678));
    foreign_frames.push_back(ring_frame(1'b0, 1'b1, 1'b0, NODE_ID, REG_STATUS, 32'h8765_4321));
    foreign_frames.push_back(ring_frame(1'b1, 1'b1, 1'b1, NODE_ID, REG_CTRL, 32'h0000_0001));
    foreign_frames.push_back(ring_frame(1'b0, 1'b0, 1'b0, 31, REG_ID, 32'hffff_ffff));
    foreach (foreign_frames[i]) begin
      frame = foreign_frames[i];
      count_before = ring_received.size();
      ring_send(frame);
      ring_wait(count_before, arrived);
      if (!arrived || ring_received[count_before] !== frame)
        check_fail($sformatf("frame %h did not pass the node unchanged", frame));
      else if (ring_start_cycle[count_before] != ring_drive_cycle + 2)
        check_fail($sformatf("frame %h passed the node with %0d cycles of delay", frame,
                             ring_start_cycle[count_before] - ring_drive_cycle - 1));
      repeat (20) @(posedge ring_clk);
      if (ring_received.size() != count_before + 1)
        check_fail($sformatf("frame %h for another node drew %0d frames", frame, ring_received.size() - count_before));
    end
    reg_expect(REG_CTRL, 0, " after frames for other nodes");
    reg_expect(REG_STATUS, 32'h0, " after frames for other nodes");

    // a request cut short is dropped
    count_before = ring_received.size();
    ring_send(ring_frame(1'b1, 1'b0, 1'b0, NODE_ID, REG_PHY_CFG, 32'h0000_1111), 4);
    repeat (20) @(posedge ring_clk);
    if (ring_received.size() != count_before)
      check_fail("a request cut after four bytes drew a response");
    reg_expect(REG_PHY_CFG, 32'ha5c3, " after a request cut after four bytes");

    // a request right behind a frame for another node
    count_before = ring_received.size();
    foreign_frames.delete();
    foreign_frames.push_back(ring_frame(1'b0, 1'b0, 1'b0, 2, REG_ID, 32'h0bad_cafe));
    foreign_frames.push_back(ring_frame(1'b0, 1'b0, 1'b0, NODE_ID, REG_PHY_CFG, 32'h0));
    ring_send_train(foreign_frames);
    repeat (30) @(posedge ring_clk);
    if (ring_received.size() != count_before + 2)
      check_fail($sformatf("two frames without a gap drew %0d frames", ring_received.size() - count_before));
    else if (ring_received[count_before] !== foreign_frames[0]
             || ring_received[count_before + 1] !== ring_frame(1'b0, 1'b1, 1'b0, NODE_ID, REG_PHY_CFG, 32'ha5c3))
      check_fail($sformatf("two frames without a gap came back as %h and %h", ring_received[count_before],
                           ring_received[count_before + 1]));
    $display("ring responses began within %0d ring cycles of the last request byte", ring_response_worst - 1);
  endtask

  task automatic test_latency();
    int stream;
    stream = streams - 1;
    set_carrier(0, 0, 1'b0, 72, 4);
    set_carrier(1, 0, 1'b0, 100, 5);
    set_streams(1 << stream, 1 << stream);
    preload_weights(1 << stream);
    link_up(16'h3c5a);
    feed_pattern = '{stream};
    feed(stream, symbol_limit(stream, 0, 6));
    drain();
    latency_figure("latency_cycles", 1'b1);
    final_checks();
  endtask

  task automatic test_workload();
    int carrier_mask;
    int advance;
    int unsigned idle_before;
    carrier_mask = 0;
    feed_pattern.delete();
    for (int s = 0; s < streams; s++) begin
      feed_pattern.push_back(s);
      if (s == 2 || s == 3)
        carrier_mask |= 1 << s;
    end

    // at four streams both carriers share one advance, so every window ends on all
    // streams together and the last of them waits three engine times. three streams
    // keep advance 20 on carrier 1, the stimulus of the figures recorded for release 1.x.
    advance = (streams > 3) ? 72 : 20;
    set_carrier(0, 0, 1'b0, 72, 4);
    set_carrier(1, 0, 1'b0, advance, 1);
    set_streams((1 << streams) - 1, carrier_mask);
    preload_weights((1 << streams) - 1);
    link_up(16'h0f0f);
    for (int s = 0; s < streams; s++)
      feed(s, symbol_limit(s, 0, 3));

    // full word rate while every stream is fed
    wait_position(0, 256);
    idle_before = rflink_phy_pkg::idle_clocks;
    wait_position(0, window_start(0, 0, 3) + FFT_SIZE);
    if (rflink_phy_pkg::idle_clocks != idle_before)
      check_fail($sformatf("the phy had no word at %0d word clocks while every stream was fed",
                           rflink_phy_pkg::idle_clocks - idle_before));
    drain();
    spacing_figure();
    latency_figure("contended_latency_cycles", 1'b0);
    final_checks();
  endtask

  task automatic test_mbsfn();
    // vshift 7 acts as 1
    set_carrier(0, 10'h001, 1'b0, 127, 2);
    set_carrier(1, 10'h001, 1'b1, 0, 7);
    set_streams(2'b11, 2'b10);
    queue_weights(0, 0, 1);
    queue_weights(0, 1, 2);
    queue_weights(1, 0, 3);
    queue_weights(1, 1, 0);
    wait_weights();
    link_up(16'h0001);
    feed_pattern = '{0, 1};
    feed(0, symbol_limit(0, 1, 1));
    feed(1, symbol_limit(1, 0, 3));
    drain();
    final_checks();
  endtask

  task automatic test_weights();
    symbol_record last_symbol;
    set_carrier(0, 0, 1'b0, 16, 0);
    set_streams(2'b11, 2'b00);

    // stream 1 gets a short set for subframe 0 and falls back to the subframe 1 set
    queue_weights(0, 0, 1);
    queue_weights(1, 0, 2, 29);
    queue_weights(1, 1, 3);

    // sets for a missing stream or subframe are discarded
    queue_weights(7, 0, 0);
    queue_weights(1, 11, 0);
    wait_weights();
    fallback_plan[1][0] = 1'b1;
    link_up(16'h0002);
    feed_pattern = '{0, 1};
    feed(1, symbol_limit(1, 0, 1));
    feed(0, symbol_limit(0, 1, 1));

    // next weights at the subframe boundary
    wait_position(0, SUBFRAME_SAMPLES);
    last_symbol = null;
    if (!by_key.exists(13)) begin
      check_fail("symbol 13 of subframe 0 was not sent before the boundary");
    end else begin
      last_symbol = by_key[13];
      if (last_symbol.started)
        check_fail("symbol 13 of subframe 0 left before the boundary, the run does not test the bank swap");
    end
    queue_weights(0, 1, 2);
    queue_weights(0, 2, 3);
    drain();

    if (last_symbol != null) begin
      if (!(complete_cycle[0][1] > 0 && complete_cycle[0][1] < last_symbol.started_cycle - 20))
        check_fail("the subframe 1 set did not arrive while symbol 13 of subframe 0 waited");
      if (header_cycle[0][2] == 0)
        check_fail("the subframe 2 header was never accepted");
      else if (header_cycle[0][2] > last_symbol.done_cycle() + 64)
        check_fail($sformatf("the subframe 2 header was accepted %0d cycles after symbol 13 left",
                             header_cycle[0][2] - last_symbol.done_cycle()));
    end
    final_checks();
  endtask

  task automatic test_backpressure();
    set_carrier(0, 0, 1'b0, 72, 4);
    set_carrier(1, 0, 1'b0, 5, 5);
    set_streams(4'b1110, 4'b1100);
    preload_weights(4'b1110);
    backpressure = 1'b1;
    link_up(16'h0003);

    // stream 0 is disabled, and a three-stream design has no stream 3. the words of
    // both, frame marks included, and the weight sets of stream 3 must leave no trace.
    feed_pattern = '{1, 2, 3, 1, 2, 3, 0};
    feed(1, symbol_limit(1, 0, 2));
    feed(2, symbol_limit(2, 0, 2));
    feed(3, symbol_limit(3, 0, 2));
    feed(0, 6000);
    drain();
    backpressure = 1'b0;
    final_checks();
  endtask

  // the rival stops four words short of its symbol, then completes it
  task automatic finish_rival(int rival, int symbol);
    feed_pattern = '{rival};
    feed(rival, window_start(rival, 0, symbol) + FFT_SIZE - 8);
    wait_stopped(rival);
    feed(rival, window_start(rival, 0, symbol) + FFT_SIZE);
    wait_stopped(rival);
  endtask

  function automatic void check_order(int first_key, int second_key, string why);
    int first_place;
    int second_place;
    first_place = -1;
    second_place = -1;
    foreach (header_order[1][i]) begin
      if (header_order[1][i].key() == first_key)
        first_place = i;
      if (header_order[1][i].key() == second_key)
        second_place = i;
    end
    if (first_place < 0 || second_place < 0 || first_place > second_place)
      check_fail($sformatf("symbols with keys %h and %h left in the wrong order or not at all (%0s)", first_key,
                           second_key, why));
  endfunction

  task automatic test_overrun();
    set_carrier(0, 0, 1'b0, 40, 1);
    set_carrier(1, 0, 1'b0, 90, 2);
    set_streams(3'b111, 3'b100);
    preload_weights(3'b111);
    expected_drops = '{2, 4};
    link_up(16'h0004);
    feed_pattern = '{1};
    feed(1, window_start(1, 0, 0) + FFT_SIZE - 8);
    wait_stopped(1);
    feed_pattern = '{2};
    feed(2, window_start(2, 0, 0) + FFT_SIZE - 8);
    wait_stopped(2);

    // two rivals complete on an idle engine just before stream 0 completes symbol 1
    feed_pattern = '{0};
    feed(0, symbol_limit(0, 0, 5));
    wait_position(0, window_start(0, 0, 1) + FFT_SIZE - 24);
    finish_rival(1, 0);
    finish_rival(2, 0);
    feed_pattern = '{0};

    // one rival completes just before stream 0 completes symbol 3
    wait_position(0, window_start(0, 0, 3) + FFT_SIZE - 24);
    finish_rival(1, 1);
    feed_pattern = '{0};
    drain();

    // stream 0 keeps receiving while stream 2 waits frozen, so its deadline is the smaller one
    check_order(1, 2 * 4096, "the waiting symbol with the smaller deadline goes first");
    final_checks(1, 0);

    // sticky bit and counters
    reg_write(REG_OVERRUN, 32'hffff_fffe);
    reg_expect(REG_OVERRUN, 1, " after writing ones to clear bits");
    reg_write(REG_OVERRUN, 1);
    reg_expect(REG_OVERRUN, 0, " after writing one to clear bit 0");
    reg_expect(REG_OVERRUN_COUNT, 2, " after clearing the sticky bit");
    reg_write(REG_CLEAR, 1);
    reg_expect(REG_OVERRUN_COUNT, 0, " after CLEAR");
    reg_expect(REG_SYMBOL_COUNT, 0, " after CLEAR");
  endtask

  task automatic test_fullscale();
    set_carrier(0, 0, 1'b0, 40, 1);
    set_streams(1, 0);
    payload_cycle = '{1, 6, 5, 2};
    queue_weights(0, 0, 3);
    queue_weights(0, 1, 2);
    wait_weights();
    link_up(16'h0005);
    feed_pattern = '{0};
    feed(0, symbol_limit(0, 0, 7));
    drain();
    final_checks();
  endtask

  task automatic test_core_reset();
    logic [31:0] value;
    longint release_cycle;
    bit error;
    set_carrier(0, 0, 1'b0, 72, 4);
    set_carrier(1, 0, 1'b0, 20, 1);
    set_streams(3'b101, 3'b100);
    preload_weights(3'b101);
    link_up(16'h0006);
    feed_pattern = '{0, 2};
    feed(0, symbol_limit(0, 0, 4));
    feed(2, symbol_limit(2, 0, 4));

    // reset while a symbol leaves, words arrive and a register write is under way
    while (!(current[1] != null && word_index[1] >= 150))
      @(negedge core_clk);
    fork
      reg_write_any(REG_STREAM_CARRIER, 3'b100);
    join_none
    repeat (7) @(posedge ring_clk);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    feed_on = 1'b0;
    repeat (100) @(negedge core_clk);

    // weights in the first cycle after reset
    for (int s = 0; s < MAX_STREAMS; s++) begin
      new_frame(s, 16, 1'b1);
      stream_go[s] = 1'b0;
    end
    core_rst_n = 1'b1;
    release_cycle = cycle;
    send_weight_set(make_transfer(0, 0, 1));
    if (header_transfer_cycle - release_cycle > 7)
      check_fail($sformatf("the weight header offered as core reset ended was taken %0d cycles after core_rst_n rose",
                           header_transfer_cycle - release_cycle));
    wait (!ring_request);

    // a read during reset is refused, then weights and a register access in the first cycle after it
    @(negedge core_clk);
    core_rst_n = 1'b0;
    ring_access(1'b0, REG_ID, '0, value, error);
    if (!error)
      check_fail("a register read during core reset was answered without error");
    repeat (8) @(negedge core_clk);
    core_rst_n = 1'b1;
    release_cycle = cycle;
    fork
      send_weight_set(make_transfer(0, 0, 2));
      ring_access(1'b1, REG_STREAM_EN, 5, value, error);
    join
    if (!(bank_held[0][0] == 0 && bank_complete[0][0]))
      check_fail("the weight set sent as core reset ended was not taken");
    else if (header_transfer_cycle - release_cycle > 7)
      check_fail($sformatf("the weight header offered as core reset ended was taken %0d cycles after core_rst_n rose",
                           header_transfer_cycle - release_cycle));

    // a request that completes close to the release may be refused, but never half done
    reg_expect(REG_STREAM_EN, error ? 0 : 5, $sformatf(" after a write answered with error %b", error));
    reg_expect(REG_SYMBOL_COUNT, 0, " after core reset");
    reg_expect(REG_STATUS, 0, " after core reset");
    if (rflink_phy_pkg::enable_rises != 1)
      check_fail("phy enable rose after core reset before CTRL was written");

    // traffic again
    set_carrier(0, 0, 1'b0, 72, 4);
    set_carrier(1, 0, 1'b0, 20, 1);
    set_streams(3'b101, 3'b100);
    queue_weights(0, 1, 3);
    queue_weights(2, 0, 0);
    queue_weights(2, 1, 1);
    wait_weights();
    link_up(16'h0016);
    feed(0, symbol_limit(0, 0, 1));
    feed(2, symbol_limit(2, 0, 1));
    drain();
    if (rflink_phy_pkg::enable_rises != 2 || rflink_phy_pkg::last_cfg !== 16'h0016)
      check_fail($sformatf("phy saw %0d enable rises and cfg %h, expected 2 and 0016", rflink_phy_pkg::enable_rises,
                           rflink_phy_pkg::last_cfg));
    final_checks();
  endtask

  task automatic test_ring_reset();
    logic [31:0] value;
    logic [31:0] old_timing;
    bit error;
    int count_before;
    set_carrier(0, 0, 1'b0, 72, 4);
    set_carrier(1, 0, 1'b0, 20, 1);
    old_timing = 20 | (1 << 8);
    set_streams(2'b11, 2'b00);
    preload_weights(2'b11);
    link_up(16'h0007);
    feed_pattern = '{0, 1};
    feed(0, symbol_limit(0, 0, 3));
    feed(1, symbol_limit(1, 0, 3));
    wait_position(0, 3000);

    // reset in the middle of a request, and a whole request during reset
    count_before = ring_received.size();
    ring_send(ring_frame(1'b1, 1'b0, 1'b0, NODE_ID, REG_C1_TIMING, 32'h0000_0342), 3);
    ring_rst_n = 1'b0;
    ring_send(ring_frame(1'b1, 1'b0, 1'b0, NODE_ID, REG_C1_TIMING, 32'h0000_0555));
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(posedge ring_clk);
    @(posedge ring_clk);
    ring_access(1'b0, REG_C1_TIMING, '0, value, error);
    if (error || value !== old_timing)
      check_fail($sformatf("C1_TIMING reads %h (error %b) after a ring reset cut its write, expected %h", value, error,
                           old_timing));
    if (ring_received.size() != count_before + 1)
      check_fail($sformatf("%0d ring frames came back around the ring reset, expected one",
                           ring_received.size() - count_before));

    // reset while the core side performs a write
    ring_send(ring_frame(1'b1, 1'b0, 1'b0, NODE_ID, REG_C1_TIMING, 32'h0000_0233));
    ring_rst_n = 1'b0;
    repeat (3) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(posedge ring_clk);
    @(posedge ring_clk);
    count_before = ring_received.size();
    ring_access(1'b0, REG_C1_TIMING, '0, value, error);
    if (error || (value !== old_timing && value !== 32'h233))
      check_fail($sformatf("C1_TIMING reads %h (error %b) after a ring reset during its write", value, error));
    repeat (40) @(posedge ring_clk);
    if (ring_received.size() != count_before + 1)
      check_fail($sformatf("%0d ring frames came back for one request after a ring reset",
                           ring_received.size() - count_before));
    reg_write(REG_C1_TIMING, old_timing);

    // registers kept their values
    reg_expect(REG_STREAM_EN, 3, " after ring resets");
    reg_expect(REG_C0_TIMING, 72 | (4 << 8), " after ring resets");
    reg_expect(REG_PHY_CFG, 7, " after ring resets");
    reg_expect(REG_STATUS, 3, " after ring resets");
    drain();
    final_checks();
  endtask

  task automatic test_link();
    logic [31:0] value;
    set_carrier(0, 0, 1'b0, 72, 4);
    set_carrier(1, 0, 1'b0, 20, 1);
    set_streams(2'b11, 2'b10);
    preload_weights(2'b11);
    link_up(16'h1234);
    feed_pattern = '{0, 1};
    feed(0, FRAME_SAMPLES);
    feed(1, FRAME_SAMPLES);

    // disable in the middle of a window
    wait_position(0, window_start(0, 0, 2) + 1000);
    reg_write(REG_CTRL, 0);
    feed_on = 1'b0;
    cancel_unsent();
    wait_link(1'b0);
    reg_expect(REG_STATUS, 0, " with the phy disabled");
    reg_expect(REG_LINK_DOWN_COUNT, 1, " after a disable");
    reg_write(REG_PHY_CFG, 16'h4321);
    reg_write(REG_CTRL, 1);
    wait_link(1'b1);

    // the first word after the link comes up carries a frame mark and must be taken
    new_frame(0, 0, 1'b1);
    new_frame(1, 40, 1'b1);
    feed_pointer = 0;
    feed_on = 1'b1;

    // loss of lock in the middle of a window
    wait_position(0, window_start(0, 0, 2) + 1000);
    rflink_phy_pkg::lock_level = 1'b0;
    repeat (100) @(negedge core_clk);
    feed_on = 1'b0;
    cancel_unsent();
    wait_link(1'b0);
    reg_read(REG_STATUS, value);
    if (value[1:0] != 0)
      check_fail($sformatf("STATUS reads %h without lock", value));
    reg_expect(REG_LINK_DOWN_COUNT, 2, " after a loss of lock");
    rflink_phy_pkg::lock_level = 1'b1;
    wait_link(1'b1);
    new_frame(0, 40, 1'b1);
    new_frame(1, 0, 1'b1);
    feed(0, symbol_limit(0, 0, 1));
    feed_pointer = 1;
    feed_on = 1'b1;

    // an early frame mark drops the partial symbol and starts a new frame
    wait_position(1, window_start(1, 0, 1) + 1000);
    new_frame(1, 0, 1'b0);
    wait_position(1, 64);
    feed(1, symbol_limit(1, 0, 0));
    drain();
    if (rflink_phy_pkg::enable_rises != 2 || rflink_phy_pkg::last_cfg !== 16'h4321)
      check_fail($sformatf("phy saw %0d enable rises and cfg %h, expected 2 and 4321", rflink_phy_pkg::enable_rises,
                           rflink_phy_pkg::last_cfg));
    final_checks(0, 2);
  endtask

  function automatic int symbol_key(int stream, int subframe, int symbol);
    return stream * 4096 + frame_number[stream] * 256 + subframe * 16 + symbol;
  endfunction

  // samples that a ready symbol allows before the context writes into its first macro
  function automatic int ready_deadline(int stream, int subframe, int symbol);
    int c;
    bit mbsfn;
    int next_first;
    c = stream_carrier[stream];
    mbsfn = carrier_map[c][subframe];
    if (symbol + 1 < window_count(mbsfn))
      next_first = window_table[c][mbsfn][symbol + 1];
    else
      next_first = SUBFRAME_SAMPLES + window_table[c][carrier_map[c][(subframe + 1) % 10]][0];
    return next_first - (window_table[c][mbsfn][symbol] + FFT_SIZE) + 1024;
  endfunction

  // the window of the current subframe that the stream has not completed yet
  function automatic int next_symbol(int stream);
    int c;
    int offset;
    bit mbsfn;
    c = stream_carrier[stream];
    offset = position[stream] % SUBFRAME_SAMPLES;
    mbsfn = carrier_map[c][position[stream] / SUBFRAME_SAMPLES];
    for (int l = 0; l < window_count(mbsfn); l++)
      if (window_table[c][mbsfn][l] + FFT_SIZE > offset)
        return l;
    return window_count(mbsfn);
  endfunction

  task automatic wait_delivered();
    while (feeder_busy() || rflink_phy_pkg::word_data.size() != 0)
      @(negedge core_clk);
    repeat (64) @(negedge core_clk);
  endtask

  task automatic wait_weights_within(int cycles, string moment);
    longint start;
    start = cycle;
    @(negedge core_clk);
    while ((weight_queue.size() != 0 || weight_busy) && cycle - start < cycles)
      @(negedge core_clk);
    if (weight_queue.size() != 0 || weight_busy)
      check_fail($sformatf("%0s: weight sets still waiting %0d cycles later (%0d queued, wt_ready %b)", moment,
                           cycles, weight_queue.size(), wt_ready));
  endtask

  task automatic wait_done(symbol_record r, int cycles);
    longint start;
    start = cycle;
    while (!(r.rs_done && r.eq_done) && cycle - start < cycles)
      @(negedge core_clk);
    if (!(r.rs_done && r.eq_done))
      check_fail($sformatf("%0s had not left %0d cycles later", r.name(), cycles));
  endtask

  // the engine is held on one symbol while every stream readies a symbol with a chosen deadline
  task automatic rank_round(int occupier, bit reverse, string round, output bit separated);
    int symbol [MAX_STREAMS];
    int target [MAX_STREAMS];
    int extra [MAX_STREAMS];
    int keys [$];
    string expected_text;
    string actual_text;
    int most_written;
    int soonest;
    int rank;
    bit in_order;

    hold_eq = 1'b1;
    feed_pattern = '{occupier};
    feed(occupier, window_start(occupier, 0, next_symbol(occupier)) + FFT_SIZE);
    wait_stopped(occupier);

    // samples sent after a window ends count its deadline down, and then the feed stops
    feed_pattern.delete();
    most_written = 0;
    soonest = 0;
    for (int s = 0; s < streams; s++) begin
      symbol[s] = next_symbol(s);
      target[s] = 300 + 150 * (reverse ? streams - 1 - s : s);
      extra[s] = (ready_deadline(s, 0, symbol[s]) - target[s]) & ~1;
      if (extra[s] > extra[most_written])
        most_written = s;
      if (target[s] < target[soonest])
        soonest = s;
      feed_pattern.push_back(s);
      feed(s, window_start(s, 0, symbol[s]) + FFT_SIZE + extra[s]);
    end
    separated = most_written != soonest;
    wait_delivered();
    hold_eq = 1'b0;
    drain();

    // grant order on eq_data
    expected_text = "";
    for (int place = 0; place < streams; place++) begin
      int s;
      s = reverse ? streams - 1 - place : place;
      keys.push_back(symbol_key(s, 0, symbol[s]));
      expected_text = {expected_text, $sformatf(" %0d (deadline %0d)", s, target[s])};
    end
    actual_text = "";
    rank = 0;
    in_order = 1'b1;
    foreach (header_order[1][i])
      foreach (keys[k])
        if (header_order[1][i].key() == keys[k]) begin
          actual_text = {actual_text, $sformatf(" %0d", header_order[1][i].stream)};
          if (k != rank)
            in_order = 1'b0;
          rank++;
        end
    if (!in_order || rank != streams)
      check_fail($sformatf("%0s round: streams were granted in the order%0s, expected%0s", round, actual_text,
                           expected_text));
  endtask

  // every stream readies a symbol behind the held engine and drops the next one at its second macro
  task automatic overrun_all(int occupier);
    hold_eq = 1'b1;
    feed_pattern = '{occupier};
    feed(occupier, window_start(occupier, 0, next_symbol(occupier)) + FFT_SIZE);
    wait_stopped(occupier);

    feed_pattern.delete();
    for (int s = 0; s < streams; s++) begin
      int dropped;
      dropped = next_symbol(s) + 1;
      expected_drops.push_back(symbol_key(s, 0, dropped));
      feed_pattern.push_back(s);
      feed(s, window_start(s, 0, dropped) + FFT_SIZE + 64);
    end
    wait_delivered();
    hold_eq = 1'b0;
    drain();

    reg_expect(REG_OVERRUN, (1 << streams) - 1, " after an overrun on every stream");
    for (int s = 0; s < streams; s++)
      reg_expect(REG_OVERRUN_COUNT + s, 1, $sformatf(" (OVERRUN_COUNT %0d after one overrun)", s));
    reg_write(REG_OVERRUN, (1 << streams) - 1);
    reg_expect(REG_OVERRUN, 0, " after writing ones to every bit");
  endtask

  task automatic test_stalls();
    int carrier_mask;
    bit separated;
    bit any_separated;
    symbol_record waiting;
    symbol_record fallback_symbol;
    symbol_record in_flight [$];
    longint last_left;

    carrier_mask = 0;
    for (int s = 0; s < streams; s++)
      if (s == 2 || s == 3)
        carrier_mask |= 1 << s;
    set_carrier(0, 0, 1'b0, 40, 3);
    set_carrier(1, 10'h001, 1'b0, 20, 1);
    set_streams((1 << streams) - 1, carrier_mask);
    for (int s = 0; s < streams; s++)
      queue_weights(s, 0, s % 4);
    wait_weights();
    link_up(16'h0009);

    // early frame marks step every frame counter to 8 or more, wrapping it on streams 1 and up
    for (int s = 0; s < streams; s++) begin
      feed_pattern = '{s};
      for (int mark = 0; mark <= 8 + 19 * s; mark++) begin
        new_frame(s, 0, 1'b0);
        feed(s, 2);
        wait_stopped(s);
      end
    end

    // deadline ranking against the stream order, then with it
    rank_round(0, 1'b1, "reversed", separated);
    any_separated = separated;
    rank_round(1, 1'b0, "forward", separated);
    any_separated |= separated;
    if (!any_separated)
      check_fail("no round gave the most samples since ready to a stream without the smallest deadline");

    overrun_all(0);

    // symbol 13 is dropped while symbol 12 waits behind the held engine
    expected_drops.push_back(symbol_key(0, 0, 13));
    fallback_plan[0][1] = 1'b1;
    feed_pattern = '{0};
    feed(0, window_start(0, 1, 5) + 200);
    wait_position(0, window_start(0, 0, 11) + 1800);
    hold_eq = 1'b1;
    queue_weights(0, 2, 2);
    wait_position(0, SUBFRAME_SAMPLES + 200);
    hold_eq = 1'b0;
    waiting = by_key.exists(symbol_key(0, 0, 12)) ? by_key[symbol_key(0, 0, 12)] : null;
    wait_weights_within(20000, "subframe 2 set after an overrun");
    if (waiting == null) begin
      check_fail("symbol 12 of subframe 0 was not sent");
    end else begin
      wait_done(waiting, 5000);
      if (header_cycle[0][2] == 0)
        check_fail("the subframe 2 header was never accepted after symbol 13 was dropped");
      else if (header_cycle[0][2] > waiting.done_cycle() + 64)
        check_fail($sformatf("the subframe 2 header was accepted %0d cycles after symbol 12 left",
                             header_cycle[0][2] - waiting.done_cycle()));
    end

    // the subframe 1 set arrives while symbol 0 of subframe 1 is read out with the subframe 2 set
    while (!(by_key.exists(symbol_key(0, 1, 0)) && by_key[symbol_key(0, 1, 0)].started))
      @(negedge core_clk);
    fallback_symbol = by_key[symbol_key(0, 1, 0)];
    fallback_plan[0][1] = 1'b0;
    queue_weights(0, 1, 3);
    queue_weights(0, 4, 1);
    wait_weights_within(5000, "sets offered during a readout");
    wait_done(fallback_symbol, 5000);
    if (!(complete_cycle[0][1] > 0 && complete_cycle[0][1] < fallback_symbol.done_cycle()))
      check_fail("the subframe 1 set did not arrive during the readout of symbol 0 of subframe 1");

    // a readout lasts at least 601 cycles from its header
    if (header_cycle[0][4] < fallback_symbol.started_cycle + 500)
      check_fail($sformatf("the subframe 4 header was accepted %0d cycles into a readout that uses its bank",
                           header_cycle[0][4] - fallback_symbol.started_cycle));
    else if (header_cycle[0][4] > fallback_symbol.done_cycle() + 64)
      check_fail($sformatf("the subframe 4 header was accepted %0d cycles after the readout that held its bank",
                           header_cycle[0][4] - fallback_symbol.done_cycle()));

    // symbol 3 of subframe 1 held in the engine and symbol 4 ready when the link drops
    wait_position(0, window_start(0, 1, 3) + 1800);
    hold_eq = 1'b1;
    wait_stopped(0);
    for (int l = 3; l <= 4; l++)
      if (by_key.exists(symbol_key(0, 1, l)))
        in_flight.push_back(by_key[symbol_key(0, 1, l)]);
    if (in_flight.size() != 2)
      check_fail($sformatf("only %0d of symbols 3 and 4 of subframe 1 were sent before the link dropped",
                           in_flight.size()));

    // a frame mark just ahead of the drop, which a stale word would replay
    new_frame(1, 0, 1'b0);
    feed_pattern = '{1};
    feed(1, 4);
    wait_stopped(1);
    while (longint'(rflink_phy_pkg::words_sent) != pushed_words)
      @(negedge core_clk);
    repeat (20) @(negedge core_clk);
    feed_on = 1'b0;

    // lock falls for less than a word clock while CTRL stays set
    rflink_phy_pkg::lock_level = 1'b0;
    repeat (6) @(negedge core_clk);
    rflink_phy_pkg::lock_level = 1'b1;
    cancel_unsent();
    new_frame(0, 40, 1'b1);
    new_frame(1, 0, 1'b1);

    // the subframe 3 header waits for symbols 3 and 4 alone, and the sets behind it follow
    queue_weights(0, 3, 1);
    for (int s = 1; s < streams; s++)
      queue_weights(s, 1, s % 4);
    queue_weights(0, 0, 2);
    repeat (3000) @(negedge core_clk);
    hold_eq = 1'b0;
    wait_weights_within(20000, "sets offered after the link dropped");
    last_left = 0;
    foreach (in_flight[i]) begin
      wait_done(in_flight[i], 5000);
      if (in_flight[i].done_cycle() > last_left)
        last_left = in_flight[i].done_cycle();
    end
    if (header_cycle[0][3] == 0)
      check_fail("the subframe 3 header was never accepted after the link dropped in subframe 1");
    else if (header_cycle[0][3] > last_left + 64)
      check_fail($sformatf("the subframe 3 header was accepted %0d cycles after the last symbol of subframe 1 left",
                           header_cycle[0][3] - last_left));
    if (complete_cycle[0][0] > last_left + 1000)
      check_fail($sformatf("the sets behind the subframe 3 header finished %0d cycles after it could be accepted",
                           complete_cycle[0][0] - last_left));

    // reception starts again at the next frame mark
    wait_link(1'b1);
    reg_expect(REG_STATUS, 32'h3, " after a short loss of lock");
    reg_expect(REG_LINK_DOWN_COUNT, 1, " after a short loss of lock");
    feed_pattern = '{0, 1};
    feed_pointer = 0;
    feed(0, symbol_limit(0, 0, 1));
    feed(1, symbol_limit(1, 0, 1));
    feed_on = 1'b1;
    drain();
    final_checks(1, 1);
  endtask

  // each run is a process of its own, which keeps the C++ that Verilator writes for it small
  initial begin : registers_run
    wait (bench_ready);
    if (test_name == "registers") begin
      test_registers();
      run_done = 1'b1;
    end
  end

  initial begin : latency_run
    wait (bench_ready);
    if (test_name == "latency") begin
      test_latency();
      run_done = 1'b1;
    end
  end

  initial begin : workload_run
    wait (bench_ready);
    if (test_name == "workload") begin
      test_workload();
      run_done = 1'b1;
    end
  end

  initial begin : mbsfn_run
    wait (bench_ready);
    if (test_name == "mbsfn") begin
      test_mbsfn();
      run_done = 1'b1;
    end
  end

  initial begin : weights_run
    wait (bench_ready);
    if (test_name == "weights") begin
      test_weights();
      run_done = 1'b1;
    end
  end

  initial begin : backpressure_run
    wait (bench_ready);
    if (test_name == "backpressure") begin
      test_backpressure();
      run_done = 1'b1;
    end
  end

  initial begin : overrun_run
    wait (bench_ready);
    if (test_name == "overrun") begin
      test_overrun();
      run_done = 1'b1;
    end
  end

  initial begin : fullscale_run
    wait (bench_ready);
    if (test_name == "fullscale") begin
      test_fullscale();
      run_done = 1'b1;
    end
  end

  initial begin : core_reset_run
    wait (bench_ready);
    if (test_name == "core_reset") begin
      test_core_reset();
      run_done = 1'b1;
    end
  end

  initial begin : ring_reset_run
    wait (bench_ready);
    if (test_name == "ring_reset") begin
      test_ring_reset();
      run_done = 1'b1;
    end
  end

  initial begin : link_run
    wait (bench_ready);
    if (test_name == "link") begin
      test_link();
      run_done = 1'b1;
    end
  end

  initial begin : stalls_run
    wait (bench_ready);
    if (test_name == "stalls") begin
      test_stalls();
      run_done = 1'b1;
    end
  end

  initial begin : main
    $timeformat(-9, 3, " ns", 0);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    wt_data = '0;
    wt_valid = 1'b0;
    wt_last = 1'b0;
    rs_ready = 1'b1;
    eq_ready = 1'b1;
    ring_in_data = '0;
    ring_in_frame = 1'b0;
    scan_in = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    rf_rx_p = '0;
    rf_rx_n = '0;
    errors = 0;
    bench_ready = 1'b0;
    run_done = 1'b0;
    cycle = 0;
    streams = 4;
    feed_on = 1'b0;
    feed_pointer = 0;
    pushed_words = 0;
    noise_count = 0;
    backpressure = 1'b0;
    hold_eq = 1'b0;
    stall_left = 0;
    weight_busy = 1'b0;
    weight_accepts = 0;
    weight_index = -1;
    edges_in_reset = 0;
    edges_after_release = 0;
    core_resets = 0;
    ring_bytes = 0;
    ring_cycle = 0;
    ring_response_worst = 0;
    ring_edges_in_reset = 0;
    ring_edges_after_release = 0;
    symbols_since_reset = 0;
    last_east_cycle = 0;
    payload_cycle = '{0, 1, 2, 3, 4, 5, 6, 7};
    for (int s = 0; s < MAX_STREAMS; s++) begin
      stream_go[s] = 1'b0;
      stream_limit[s] = 0;
      filler_left[s] = 0;
      framed[s] = 1'b0;
      position[s] = 0;
      frame_number[s] = 0;
      marks_seen[s] = 0;
      stream_serial[s] = 0;
      stream_enabled[s] = 1'b0;
      stream_carrier[s] = 0;
      last_serial[s] = -1;
      for (int m = 0; m < 10; m++) begin
        header_cycle[s][m] = 0;
        complete_cycle[s][m] = 0;
        fallback_plan[s][m] = 1'b0;
      end
    end
    for (int c = 0; c < 2; c++)
      for (int m = 0; m < 2; m++)
        for (int l = 0; l < 14; l++)
          window_table[c][m][l] = 0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("cases=%s", case_dir))
      case_dir = "tests/cases";
    if (!$value$plusargs("seed=%d", random_state))
      random_state = 32'h1f2e_3d4c;
    if (random_state == 0)
      random_state = 1;

    case (test_name)
      "registers": watchdog_ns = 100_000;
      "latency": watchdog_ns = 150_000;
      "workload": watchdog_ns = 250_000;
      "mbsfn": watchdog_ns = 300_000;
      "weights": watchdog_ns = 300_000;
      "backpressure": watchdog_ns = 150_000;
      "overrun": watchdog_ns = 200_000;
      "fullscale": watchdog_ns = 150_000;
      "stalls": watchdog_ns = 900_000;
      default: watchdog_ns = 200_000;
    endcase

    load_vectors();
    check_vectors();
    start_up();

    case (test_name)
      "registers", "latency", "workload", "mbsfn", "weights", "backpressure", "overrun", "fullscale", "core_reset",
      "ring_reset", "link", "stalls": bench_ready = 1'b1;
      default: begin
        check_fail($sformatf("unknown test %0s", test_name));
        run_done = 1'b1;
      end
    endcase

    wait (run_done);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d checks failed", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
