`timescale 1ns/1ps

`define OBSERVE(signal) observe(`"signal`", dut.signal)

module four_state_tb;

  localparam realtime CORE_PERIOD = 1.240ns;
  localparam realtime RING_PERIOD = 10.0ns;
  localparam int RESET_CYCLES = 8;
  localparam int CHECK_CYCLES = 400;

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

  always #(CORE_PERIOD / 2) core_clk = !core_clk;
  always #(RING_PERIOD / 2) ring_clk = !ring_clk;

  // unknown signals, each reported once
  string unknown [$];
  int    observed;

  function automatic void report(input string name, input logic [63:0] value);
    if (!$isunknown(value))
      return;
    foreach (unknown[i])
      if (unknown[i] == name)
        return;
    unknown.push_back(name);
    $display("UNKNOWN %s at %0.3f ns", name, $realtime);
  endfunction

  function automatic void observe(input string name, input logic [63:0] value);
    observed++;
    report(name, value);
  endfunction

  function automatic void observe_ports();
    `OBSERVE(wt_ready);
    `OBSERVE(rs_valid);
    `OBSERVE(rs_last);
    `OBSERVE(eq_valid);
    `OBSERVE(eq_last);
    `OBSERVE(ring_out_frame);
    `OBSERVE(scan_out);
    `OBSERVE(u_phy.enable);
    `OBSERVE(u_phy.cfg);
  endfunction

  function automatic void observe_engine();
    // phase and step
    `OBSERVE(u_fft.engine_busy);
    `OBSERVE(u_fft.loading);
    `OBSERVE(u_fft.transform);
    `OBSERVE(u_fft.readout);
    `OBSERVE(u_fft.step);
    `OBSERVE(u_fft.pass);
    `OBSERVE(u_fft.engine_desc);

    // buffer reads and load register
    `OBSERVE(u_fft.buf_rd_en);
    `OBSERVE(u_fft.buf_rd_second);
    `OBSERVE(u_fft.buf_rd_row);
    `OBSERVE(u_fft.buf_rd_macro);
    `OBSERVE(u_fft.loaded);
    `OBSERVE(u_fft.fetch_valid);
    `OBSERVE(u_fft.fetch_second);
    `OBSERVE(u_fft.load_valid);
    `OBSERVE(u_fft.load_second);

    // read pipeline
    `OBSERVE(u_fft.read_issued);
    `OBSERVE(u_fft.read_returned);
    `OBSERVE(u_fft.first_issued);
    `OBSERVE(u_fft.first_returned);
    `OBSERVE(u_fft.eq_issued);
    `OBSERVE(u_fft.eq_returned);
    `OBSERVE(u_fft.eq_rd_valid);

    // butterfly and write side
    `OBSERVE(u_fft.bfly_first);
    `OBSERVE(u_fft.bfly_delay);
    `OBSERVE(u_fft.write_first);
    `OBSERVE(u_fft.write_second);
    `OBSERVE(u_fft.write_set);
    `OBSERVE(u_fft.write_pass);
    `OBSERVE(u_fft.pass_end);
    `OBSERVE(u_fft.fft_done);

    // block floating point shift
    `OBSERVE(u_fft.grow);
    `OBSERVE(u_fft.shift);
    `OBSERVE(u_fft.shift_fresh);
    `OBSERVE(u_fft.block_exp);

    // bank enables
    `OBSERVE(u_fft.bank[0].u_bank.enable);
    `OBSERVE(u_fft.bank[0].u_bank.write);
    `OBSERVE(u_fft.bank[1].u_bank.enable);
    `OBSERVE(u_fft.bank[1].u_bank.write);
    `OBSERVE(u_fft.bank[2].u_bank.enable);
    `OBSERVE(u_fft.bank[2].u_bank.write);
    `OBSERVE(u_fft.bank[3].u_bank.enable);
    `OBSERVE(u_fft.bank[3].u_bank.write);

    // gated clock
    `OBSERVE(u_fft.engine_clk);
  endfunction

  function automatic void observe_equalizer();
    // gated buffer and packers
    `OBSERVE(u_eq.u_buffer.wr_ptr);
    `OBSERVE(u_eq.u_buffer.rd_ptr);
    `OBSERVE(u_eq.u_buffer.count);
    `OBSERVE(u_eq.u_rs_pack.header_pending);
    `OBSERVE(u_eq.u_rs_pack.held_valid);
    `OBSERVE(u_eq.u_eq_pack.header_pending);
    `OBSERVE(u_eq.u_eq_pack.held_valid);

    // gated clock
    `OBSERVE(u_eq.gclk);

    // gate enables
    `OBSERVE(u_sched.grant);
    `OBSERVE(u_eq.u_ctrl.eq_active);

    // readout control
    `OBSERVE(u_eq.u_ctrl.eq_done);
    `OBSERVE(u_eq.u_ctrl.issuing);
    `OBSERVE(u_eq.u_ctrl.eq_rd_en);
    `OBSERVE(u_eq.u_ctrl.credits_used);
    `OBSERVE(u_eq.u_ctrl.rs_seen);
    `OBSERVE(u_eq.u_ctrl.eq_seen);
    `OBSERVE(u_eq.u_ctrl.wt_rd_en);
    `OBSERVE(u_eq.u_ctrl.wt_rd_first);
    `OBSERVE(u_eq.u_ctrl.window_load);
    `OBSERVE(u_eq.u_ctrl.stage_load);

    // lane flags
    `OBSERVE(u_eq.u_ctrl.rs_lanes_s1);
    `OBSERVE(u_eq.u_ctrl.rs_last_s1);
    `OBSERVE(u_eq.u_ctrl.rs_lanes);
    `OBSERVE(u_eq.u_ctrl.rs_lanes_last);
    `OBSERVE(u_eq.u_ctrl.eq_lanes_s1);
    `OBSERVE(u_eq.u_ctrl.eq_last_s1);
    `OBSERVE(u_eq.u_ctrl.eq_lanes_s2);
    `OBSERVE(u_eq.u_ctrl.eq_last_s2);
    `OBSERVE(u_eq.u_ctrl.eq_lanes_s3);
    `OBSERVE(u_eq.u_ctrl.eq_last_s3);
    `OBSERVE(u_eq.u_ctrl.eq_lanes);
    `OBSERVE(u_eq.u_ctrl.eq_lanes_last);

    // output skids
    `OBSERVE(u_eq.u_rs_skid.count);
    `OBSERVE(u_eq.u_rs_skid.wr_ptr);
    `OBSERVE(u_eq.u_rs_skid.rd_ptr);
    `OBSERVE(u_eq.u_rs_skid.space);
    `OBSERVE(u_eq.u_rs_skid.valid_q);
    `OBSERVE(u_eq.u_eq_skid.count);
    `OBSERVE(u_eq.u_eq_skid.wr_ptr);
    `OBSERVE(u_eq.u_eq_skid.rd_ptr);
    `OBSERVE(u_eq.u_eq_skid.space);
    `OBSERVE(u_eq.u_eq_skid.valid_q);
  endfunction

  // icarus takes a rise from 0 to X on a gated clock as an edge, so a gate that reset
  // leaves closed still resets its flops once. the gated clocks are therefore watched
  // from the fall of reset.
  logic reset_asserted = 1'b0;

  always @(dut.u_fft.engine_clk or dut.u_eq.gclk) begin
    if (reset_asserted) begin
      report("u_fft.engine_clk", dut.u_fft.engine_clk);
      report("u_eq.gclk", dut.u_eq.gclk);
    end
  end

  initial begin
    // the reset pins start unknown like the flops, and fall after time zero so that the
    // synchronizers see the edge
    #(CORE_PERIOD / 4);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    reset_asserted = 1'b1;

    // reset for the stated minimum
    repeat (RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;

    // every cycle after release
    repeat (CHECK_CYCLES) begin
      @(negedge core_clk);
      observed = 0;
      observe_ports();
      observe_engine();
      observe_equalizer();
    end

    $display("four_state: %0d signals observed in %0d cycles, %0d unknown", observed, CHECK_CYCLES,
             unknown.size());
    if (unknown.size() == 0)
      $display("FOUR STATE PASS");
    else
      $display("FOUR STATE FAIL");
    $finish;
  end

endmodule
