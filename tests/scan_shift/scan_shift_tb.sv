`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam realtime SHIFT_PERIOD = 10.0ns;
  localparam realtime INPUT_DELAY = 2.0ns;
  localparam realtime STROBE_AHEAD = 1.0ns;
  localparam int RESET_CYCLES = 16;
  localparam int RELEASE_CYCLES = 4;
  localparam int BALANCE = 10;
  localparam int SEARCH_MARGIN = 64;

  logic              core_clk = 1'b0;
  logic              core_rst_n = 1'b0;
  logic              ring_clk = 1'b0;
  logic              ring_rst_n = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic              scan_en = 1'b1;
  logic              scan_mode = 1'b1;
  logic [CHAINS-1:0] scan_out;

  logic [63:0]       eq_data;
  logic              eq_valid;
  logic              eq_last;
  logic [63:0]       rs_data;
  logic              rs_valid;
  logic              rs_last;
  logic              wt_ready;
  logic [7:0]        ring_out_data;
  logic              ring_out_frame;

  pasodoble_feq dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_in        (scan_in),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_out       (scan_out),
    .wt_data        (64'd0),
    .wt_valid       (1'b0),
    .wt_last        (1'b0),
    .wt_ready       (wt_ready),
    .rs_data        (rs_data),
    .rs_valid       (rs_valid),
    .rs_last        (rs_last),
    .rs_ready       (1'b0),
    .eq_data        (eq_data),
    .eq_valid       (eq_valid),
    .eq_last        (eq_last),
    .eq_ready       (1'b0),
    .ring_in_data   (8'd0),
    .ring_in_frame  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .rf_rx_p        (2'd0),
    .rf_rx_n        (2'd0)
  );

  always #(SHIFT_PERIOD / 2) core_clk = !core_clk;

  int scan_flops;
  int falling_flops;
  int max_delay;
  int cycles;
  logic [CHAINS-1:0] stimulus [];
  logic [CHAINS-1:0] response [];
  int shift_cycles [CHAINS];
  int flops [CHAINS];
  bit inverted [CHAINS];
  bit passed [CHAINS];
  int enable_low = 0;
  int enable_high = 0;
  int enable_unknown = 0;
  int failures = 0;

  // scan_in changes after the rising edge and scan_out is strobed just before the next one
  task automatic shift_cycle(input logic [CHAINS-1:0] value, output logic [CHAINS-1:0] strobe);
    scan_in = value;
    #(SHIFT_PERIOD - INPUT_DELAY - STROBE_AHEAD);
    strobe = scan_out;
    case (dut.u_phy.enable)
      1'b0: enable_low++;
      1'b1: enable_high++;
      default: enable_unknown++;
    endcase
    #(INPUT_DELAY + STROBE_AHEAD);
  endtask

  function automatic bit follows(input int chain, input int delay, input bit invert);
    logic [CHAINS-1:0] output_word;
    logic [CHAINS-1:0] input_word;
    for (int t = delay; t < cycles; t++) begin
      output_word = response[t];
      input_word = stimulus[t - delay];
      if (output_word[chain] !== (input_word[chain] ^ invert))
        return 0;
    end
    return 1;
  endfunction

  function automatic void fail(input string message);
    $display("scan_shift: %s", message);
    failures++;
  endfunction

  initial begin
    logic [CHAINS-1:0] ignored;
    int seed;
    int enable_raised;
    int total;
    int shortest;
    int longest;
    int half_cycle_chains;

    if (!$value$plusargs("scan_flops=%d", scan_flops) || scan_flops < CHAINS ||
        !$value$plusargs("falling_flops=%d", falling_flops)) begin
      $display("scan_shift: FAIL, no count of scan flops given");
      $fatal(1);
    end
    max_delay = (scan_flops + CHAINS - 1) / CHAINS + SEARCH_MARGIN;
    cycles = 2 * max_delay;
    stimulus = new[cycles];
    response = new[cycles];

    // reset in shift mode
    #(SHIFT_PERIOD / 2 + INPUT_DELAY);
    for (int t = 0; t < RESET_CYCLES; t++)
      shift_cycle('0, ignored);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    for (int t = 0; t < RELEASE_CYCLES; t++)
      shift_cycle('0, ignored);

    // shift
    seed = 1;
    for (int t = 0; t < cycles; t++) begin
      stimulus[t] = $random(seed);
      shift_cycle(stimulus[t], response[t]);
    end
    enable_raised = dut.u_phy.enable_raised;

    // delay and polarity of each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      passed[chain] = 0;
      for (int delay = 0; delay <= max_delay && !passed[chain]; delay++)
        for (int invert = 0; invert < 2 && !passed[chain]; invert++)
          if (follows(chain, delay, invert)) begin
            passed[chain] = 1;
            shift_cycles[chain] = delay;
            inverted[chain] = invert;
          end
    end

    // each scan flop drives the chain from QN, so a chain of n flops inverts when n is odd. a group
    // of falling-edge flops takes its bit half a cycle after the rising edge before it, so that chain
    // shifts in one cycle fewer than it has flops, and its polarity shows the difference.
    half_cycle_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (passed[chain]) begin
        flops[chain] = shift_cycles[chain];
        if (shift_cycles[chain] % 2 != inverted[chain]) begin
          flops[chain]++;
          half_cycle_chains++;
        end
      end

    $display("scan_shift: %0d scan flops, %0d on the falling edge, %0d shift cycles at %0.1f ns",
             scan_flops, falling_flops, cycles, SHIFT_PERIOD);
    $display("scan_shift: chain  cycles  flops  result  polarity");
    total = 0;
    shortest = max_delay;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (passed[chain]) begin
        $display("scan_shift: %5d  %6d  %5d  pass    %s", chain, shift_cycles[chain], flops[chain],
                 inverted[chain] ? "inverted" : "direct");
        total += flops[chain];
        shortest = flops[chain] < shortest ? flops[chain] : shortest;
        longest = flops[chain] > longest ? flops[chain] : longest;
      end
      else begin
        $display("scan_shift: %5d  %6s  %5s  fail    -", chain, "-", "-");
        fail($sformatf("chain %0d does not pass the pattern at any delay up to %0d cycles", chain, max_delay));
      end
    $display("scan_shift: %0d flops on the chains, longest chain %0d, shortest %0d", total, longest, shortest);
    $display("scan_shift: phy enable 0 at %0d, 1 at %0d, unknown at %0d cycles, raised %0d times",
             enable_low, enable_high, enable_unknown, enable_raised);

    if (failures == 0 && total != scan_flops)
      fail($sformatf("the chains hold %0d flops and the netlist has %0d scan flops", total, scan_flops));
    if (failures == 0 && longest - shortest > BALANCE)
      fail($sformatf("chain lengths differ by %0d flops, more than %0d", longest - shortest, BALANCE));
    if (half_cycle_chains > falling_flops)
      fail($sformatf("%0d chains shift in fewer cycles than their polarity shows, with %0d falling-edge flops",
                     half_cycle_chains, falling_flops));
    if (enable_high != 0 || enable_unknown != 0 || enable_raised != 0)
      fail("the phy enable is not held low throughout shift");

    if (failures == 0) begin
      $display("scan_shift: PASS");
      $finish;
    end
    else begin
      $display("scan_shift: FAIL");
      $fatal(1);
    end
  end

endmodule
