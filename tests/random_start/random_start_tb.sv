module random_start_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime CORE_PERIOD = 1.240ns;
  localparam realtime RING_PERIOD = 10.0ns;
  localparam realtime RESET_FALL = 0.001ns;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int RING_RESET_CYCLES = 2;
  localparam int NODE_ID = 1;
  localparam logic [31:0] ID_VALUE = 32'h5046_0003;
  localparam int REG_ID = 8'h00;
  localparam int REG_CTRL = 8'h01;
  localparam int REG_PHY_CFG = 8'h02;
  localparam int REG_STATUS = 8'h10;

  logic        core_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        core_rst_n;
  logic        ring_rst_n;

  logic [63:0] wt_data = '0;
  logic        wt_valid = 1'b0;
  logic        wt_last = 1'b0;
  logic        wt_ready;
  logic [63:0] rs_data;
  logic        rs_valid;
  logic        rs_last;
  logic        rs_ready = 1'b1;
  logic [63:0] eq_data;
  logic        eq_valid;
  logic        eq_last;
  logic        eq_ready = 1'b1;
  logic [7:0]  ring_in_data = '0;
  logic        ring_in_frame = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;
  logic [7:0]  scan_in = '0;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_out;
  logic [1:0]  rf_rx_p = '0;
  logic [1:0]  rf_rx_n = '0;

  pasodoble_feq #(
    .STREAMS (3)
  ) dut (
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

  // checks
  int errors = 0;
  int seed = 1;
  bit bad_start = 1'b0;
  bit bad_order = 1'b0;

  function automatic void check_fail(input string message);
    errors++;
    if (errors <= 10)
      $display("random_start: FAIL seed %0d at %0.3f ns: %0s", seed, $realtime, message);
  endfunction

  // seeded stimulus, independent of the simulator's own random start
  int unsigned random_state = 1;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int pick(input int low, input int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  // clocks with a random phase each
  realtime core_start = 0.5ns;
  realtime ring_start = 5.0ns;
  bit      clocks_go = 1'b0;

  initial begin
    wait (clocks_go);
    #(core_start);
    forever begin
      core_clk = 1'b1;
      #(CORE_PERIOD / 2);
      core_clk = 1'b0;
      #(CORE_PERIOD / 2);
    end
  end

  initial begin
    wait (clocks_go);
    #(ring_start);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2);
    end
  end

  // core outputs in reset
  // rising edges of core_clk since power-on, and since the release of core_rst_n
  bit core_power = 1'b0;
  int core_edges = 0;
  int core_edges_released = 0;
  bit core_in_reset = 1'b1;

  always @(posedge core_clk) begin
    core_edges++;
    if (core_rst_n === 1'b1)
      core_edges_released++;
    else
      core_edges_released = 0;
  end

  // wt_ready, rs_valid and eq_valid go low with the synchronizer's set, before any edge
  always @(wt_ready or rs_valid or eq_valid or core_power) begin
    if (core_power && core_in_reset && {wt_ready, rs_valid, eq_valid} !== 3'b000)
      check_fail($sformatf("wt_ready %b, rs_valid %b, eq_valid %b during core reset", wt_ready, rs_valid,
                           eq_valid));
  end

  always @(negedge core_clk) begin
    if (core_power && core_edges >= 1 && core_in_reset) begin
      if ({rs_last, eq_last} !== 2'b00)
        check_fail($sformatf("rs_last %b, eq_last %b after core edge %0d in reset", rs_last, eq_last, core_edges));
      if (dut.phy_cfg !== 16'h0000)
        check_fail($sformatf("PHY cfg %h after core edge %0d in reset", dut.phy_cfg, core_edges));
    end
    if (core_edges_released >= 2)
      core_in_reset = 1'b0;
    if (core_power && {rs_valid, eq_valid} !== 2'b00)
      check_fail($sformatf("rs_valid %b, eq_valid %b without a symbol", rs_valid, eq_valid));
  end

  // ring output in reset, and response frames after it
  bit          ring_power = 1'b0;
  int          ring_edges = 0;
  int          ring_edges_released = 0;
  bit          ring_in_reset = 1'b1;
  int          ring_bytes = 0;
  logic [47:0] ring_assembly;
  logic [47:0] ring_received [$];

  always @(posedge ring_clk) begin
    ring_edges++;
    if (ring_rst_n === 1'b1)
      ring_edges_released++;
    else
      ring_edges_released = 0;
  end

  always @(negedge ring_clk) begin
    if (ring_power && ring_edges >= 1 && ring_in_reset) begin
      if (ring_out_frame !== 1'b0)
        check_fail($sformatf("ring_out_frame %b after ring edge %0d in reset", ring_out_frame, ring_edges));
    end else if (ring_power && ring_edges >= 1) begin
      if (ring_out_frame === 1'b1) begin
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
    if (ring_edges_released >= 2)
      ring_in_reset = 1'b0;
  end

  // register accesses in the core, each of which must come from a request of the master
  int requests = 0;
  int performed = 0;

  always @(posedge core_clk) begin
    if (dut.u_cfg.perform === 1'b1) begin
      performed++;
      if (performed > requests) begin
        check_fail($sformatf("the core performed a %0s of register %02h that the ring master never sent",
                             dut.access_write ? "write" : "read", dut.access_index));
        requests = performed;
      end
    end
  end

  // phy enable
  bit phy_allowed = 1'b0;
  int unsigned enable_rises_at_power = 0;

  always @(dut.phy_enable_pin or ring_power) begin
    if (ring_power && !phy_allowed && dut.phy_enable_pin !== 1'b0)
      check_fail($sformatf("PHY enable %b before CTRL bit 0 is set", dut.phy_enable_pin));
  end

  // ring master
  realtime request_end = 0.0ns;

  task automatic ring_send(input logic [47:0] frame);
    for (int i = 0; i < 6; i++) begin
      ring_in_frame = 1'b1;
      ring_in_data = frame[8 * i +: 8];
      @(negedge ring_clk);
    end
    ring_in_frame = 1'b0;
    ring_in_data = '0;
    request_end = $realtime;
  endtask

  task automatic ring_access(input bit write, input int index, input logic [31:0] data, output logic [31:0] value,
                             output bit error, output bit answered);
    int count_before;
    int waited;
    logic [47:0] response;
    count_before = ring_received.size();
    requests++;
    ring_send({data, 8'(index), write, 1'b0, 1'b0, 5'(NODE_ID)});
    waited = 0;
    while (ring_received.size() == count_before && waited < 40) begin
      @(negedge ring_clk);
      waited++;
    end
    answered = ring_received.size() > count_before;
    value = '0;
    error = 1'b1;
    if (!answered) begin
      check_fail($sformatf("no response to the %0s of register %02h", write ? "write" : "read", index));
      return;
    end
    repeat (2) @(negedge ring_clk);
    if (ring_received.size() > count_before + 1)
      check_fail($sformatf("%0d frames came back for one request", ring_received.size() - count_before));
    response = ring_received[count_before];
    if (response[7] !== write || response[6] !== 1'b1 || response[4:0] !== 5'(NODE_ID)
        || response[15:8] !== 8'(index))
      check_fail($sformatf("response %h does not answer register %02h", response, index));
    error = response[5];
    value = response[47:16];
  endtask

  // power-on
  int core_reset_cycles;
  int ring_reset_cycles;
  realtime core_release_time = 0.0ns;

  task automatic core_reset_sequence();
    repeat (core_reset_cycles) @(posedge core_clk);
    if (!bad_order)
      wait (ring_edges >= RING_RESET_CYCLES);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_release_time = $realtime;
  endtask

  task automatic ring_reset_sequence();
    repeat (ring_reset_cycles) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  // core inputs at random while core reset holds
  task automatic core_noise();
    forever begin
      @(negedge core_clk);
      if (core_edges_released >= 2)
        break;
      wt_valid = next_random() % 2 == 0;
      wt_last = next_random() % 2 == 0;
      wt_data = {next_random(), next_random()};
      rs_ready = next_random() % 2 == 0;
      eq_ready = next_random() % 2 == 0;
    end
  endtask

  // a weight header offered in the first cycle after core reset
  int header_cycle = 0;

  task automatic first_weight();
    wait (core_edges_released == 2);
    @(negedge core_clk);
    wt_valid = 1'b1;
    wt_last = 1'b1;
    wt_data = 64'h0;
    rs_ready = 1'b1;
    eq_ready = 1'b1;
    @(posedge core_clk);
    header_cycle = 1;
    if (wt_ready !== 1'b0)
      check_fail("wt_ready high in the first cycle after core reset");
    while (wt_ready !== 1'b1 && header_cycle <= 5) begin
      @(posedge core_clk);
      header_cycle++;
    end
    if (wt_ready !== 1'b1)
      check_fail("wt_ready did not rise within four cycles after the first cycle after core reset");
    @(negedge core_clk);
    wt_valid = 1'b0;
    wt_last = 1'b0;
  endtask

  // an ID read whose first byte enters in the first cycle after ring reset, then the PHY
  task automatic first_ring_accesses();
    logic [31:0] value;
    bit error;
    bit answered;
    bit core_settled;
    int tries;

    wait (ring_edges_released == 2);
    @(negedge ring_clk);
    ring_access(1'b0, REG_ID, '0, value, error, answered);
    tries = 1;
    while (answered && error && tries < 4) begin
      // an error answer is allowed only while the core reset is held or has just ended
      core_settled = core_rst_n === 1'b1 && request_end - core_release_time >= 4 * RING_PERIOD;
      if (core_settled)
        check_fail("ID read answered with the error bit well after core reset ended");
      ring_access(1'b0, REG_ID, '0, value, error, answered);
      tries++;
    end
    if (!answered || error || value !== ID_VALUE) begin
      check_fail($sformatf("ID reads %h, error %b", value, error));
      return;
    end

    ring_access(1'b1, REG_PHY_CFG, 32'h0000_5a3c, value, error, answered);
    if (error)
      check_fail("PHY_CFG write answered with the error bit");
    if (rflink_phy_pkg::enable_rises != enable_rises_at_power)
      check_fail("the PHY enable rose before CTRL bit 0 was set");
    phy_allowed = 1'b1;
    ring_access(1'b1, REG_CTRL, 32'h1, value, error, answered);
    if (error)
      check_fail("CTRL write answered with the error bit");

    value = '0;
    tries = 0;
    while (value[0] !== 1'b1 && tries < 8) begin
      ring_access(1'b0, REG_STATUS, '0, value, error, answered);
      tries++;
    end
    if (value[0] !== 1'b1)
      check_fail($sformatf("the link is not up after %0d STATUS reads (%h)", tries, value));
    if (rflink_phy_pkg::enable_rises != enable_rises_at_power + 1)
      check_fail($sformatf("the PHY enable rose %0d times", rflink_phy_pkg::enable_rises - enable_rises_at_power));
    if (rflink_phy_pkg::last_cfg !== 16'h5a3c)
      check_fail($sformatf("the PHY took cfg %h", rflink_phy_pkg::last_cfg));
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    bad_start = $test$plusargs("bad_start");
    bad_order = $test$plusargs("bad_order");
    random_state = 32'h9e37_79b9 ^ (seed * 32'h85eb_ca6b);
    if (random_state == 0)
      random_state = 1;
    repeat (4) void'(next_random());
    core_start = CORE_PERIOD * (0.1 + 0.9 * real'(next_random() % 1000) / 1000.0);
    ring_start = RING_PERIOD * (0.1 + 0.9 * real'(next_random() % 1000) / 1000.0);
    core_reset_cycles = pick(CORE_RESET_CYCLES, 12 * CORE_RESET_CYCLES);
    ring_reset_cycles = pick(RING_RESET_CYCLES, 2 * RING_RESET_CYCLES);

    // with --bad-order ring_clk starts only after core reset has ended
    if (bad_order) begin
      ring_start += 3 * RING_PERIOD;
      core_reset_cycles = CORE_RESET_CYCLES;
    end

    // the reset's level from power-on is modelled by a fall before any clock edge, which
    // sets the reset synchronizers as the level does. with --bad the inputs start low
    // and never fall, so the synchronizers set only at their first clock edge.
    if (bad_start) begin
      core_rst_n = 1'b0;
      ring_rst_n = 1'b0;
      clocks_go = 1'b1;
      #(RESET_FALL);
    end else begin
      core_rst_n = 1'b1;
      ring_rst_n = 1'b1;
      clocks_go = 1'b1;
      #(RESET_FALL);
      core_rst_n = 1'b0;
      ring_rst_n = 1'b0;
    end
    enable_rises_at_power = rflink_phy_pkg::enable_rises;
    #0.001ns;
    core_power = 1'b1;
    ring_power = 1'b1;

    fork
      core_reset_sequence();
      ring_reset_sequence();
      core_noise();
      first_weight();
      first_ring_accesses();
    join

    repeat (20) @(negedge core_clk);
    $display("random_start: seed %0d, core reset %0d cycles, ring reset %0d cycles, header taken in cycle %0d, %0d ring frames, %0d errors",
             seed, core_reset_cycles, ring_reset_cycles, header_cycle, ring_received.size(), errors);
    if (errors == 0)
      $display("random_start: PASS");
    else
      $display("random_start: FAIL");
    $finish;
  end

  // watchdog
  initial begin
    #20us;
    check_fail("watchdog: the run did not finish within 20 us");
    $display("random_start: FAIL");
    $finish;
  end

endmodule
