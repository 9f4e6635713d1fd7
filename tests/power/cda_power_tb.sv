module cda_power_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import cda_tb_pkg::*;
  import cda_reg_host_pkg::*;
  import cda_signal_pkg::*;

  // CLOCKS
  // The test access clock runs in both states, so its share is the same in
  // the full-load and the idle figure.
  logic clk     = 1'b0;
  logic reg_clk = 1'b0;
  logic tck     = 1'b0;

  // The clk period of the build, given as +clk_period_ns=, else release 1.1's
  real clk_period;

  initial begin
    if (!$value$plusargs("clk_period_ns=%f", clk_period))
      clk_period = 8.695;
    #1.37;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #6.11;
    forever #20.0 reg_clk = ~reg_clk;
  end

  initial begin
    #17.93;
    forever #25.0 tck = ~tck;
  end

  // DUT
  logic        rst_n = 1'b0;
  logic        trst_n = 1'b0;
  logic        smp_valid = 1'b0;
  logic [11:0] smp_i = '0;
  logic [11:0] smp_q = '0;
  logic        dump_ready;
  logic        irq;
  logic        tdo;
  logic [8:0]  scan_out;

  cda_reg_if reg_bus (.reg_clk(reg_clk));

  cda_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .smp_valid  (smp_valid),
    .smp_i      (smp_i),
    .smp_q      (smp_q),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_bus.reg_rst_n),
    .reg_req    (reg_bus.reg_req),
    .reg_we     (reg_bus.reg_we),
    .reg_addr   (reg_bus.reg_addr),
    .reg_wdata  (reg_bus.reg_wdata),
    .reg_ack    (reg_bus.reg_ack),
    .reg_rdata  (reg_bus.reg_rdata),
    .dump_ready (dump_ready),
    .irq        (irq),
    .tck        (tck),
    .trst_n     (trst_n),
    .tms        (1'b1),
    .tdi        (1'b0),
    .tdo        (tdo),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (9'b0),
    .scan_out   (scan_out)
  );

  // SAMPLES
  cda_reg_host host;
  cda_signal   signal;
  bit          samples_on = 0;

  always @(posedge clk) begin
    logic [11:0] sample_i;
    logic [11:0] sample_q;
    if (samples_on) begin
      signal.next(sample_i, sample_q);
      smp_valid <= 1'b1;
      smp_i <= sample_i;
      smp_q <= sample_q;
    end
  end

  // CHANNEL SET-UP
  // The workload's two satellites, each a pilot and a QPSK data component at
  // 10.23 Mcps. Every channel takes a Gold code, since a memory code would
  // first need 320 code words through the register port.
  localparam logic [9:0] G2_INIT_OF[4] = '{10'h2C3, 10'h0F1, 10'h1A5, 10'h33C};

  function automatic real chip_rate_of(int ch);
    return (ch < 2) ? 10.23e6 * (1.0 + 1250.0 / 1176.45e6) : 10.23e6 * (1.0 - 2730.0 / 1176.45e6);
  endfunction

  function automatic real doppler_of(int ch);
    return (ch < 2) ? 1250.0 : -2730.0;
  endfunction

  task automatic configure(input int ch);
    bit data;
    data = ch[0];
    host.chan_write(ch, CTRL, 32'h700 | (32'(data) << DATA) | (1 << WAVE_EN) | (1 << LOOP_EN));
    host.chan_write(ch, CODE_LEN, 10229);
    host.chan_write(ch, INT_CHIPS, 10229);
    host.chan_write(ch, G2_INIT, 32'(G2_INIT_OF[ch]));
    host.chan_write(ch, CODE_RATE, code_rate_for(chip_rate_of(ch)));
    host.chan_write(ch, CARR_RATE, carr_rate_for(doppler_of(ch)));
    host.chan_write(ch, LOOP_SHIFT, {8'd30, 8'd28, 8'd26, 8'd20});
    host.chan_write(ch, AVG_SHIFT, 2);
    if (data)
      host.chan_write(ch, PILOT_OFFSET, 32'hC000);
  endtask

  task automatic add_components();
    bit chips[];
    signal.noise = 280.0;
    signal.dc_i = 40.0;
    signal.dc_q = -25.0;
    for (int ch = 0; ch < 4; ch++) begin
      cda_component component;
      gold_chips(10'h204, 10'h3A6, 10'h3FF, G2_INIT_OF[ch], 10230, chips);
      component = signal.add(chips, chip_rate_of(ch), doppler_of(ch), (ch < 2) ? 150.0 : 140.0);
      component.qpsk = ch[0];
      component.phase_offset = ch[0] ? 0 : turns(0.25);
      component.carrier_phase = (ch < 2) ? turns(0.19) : turns(0.83);
    end
  endtask

  // RUN
  string       state;
  real         window_from;
  real         window_length;
  logic [3:0]  parked_want;

  task automatic check_state(input string when);
    logic [31:0] data;
    host.read(CH_ENABLE, data);
    check_eq(data[3:0], 4'(~parked_want), $sformatf("%s: CH_ENABLE", when));
    host.read(CH_PARKED, data);
    check_eq(data[3:0], parked_want, $sformatf("%s: CH_PARKED", when));
  endtask

  initial begin
    if (!$value$plusargs("state=%s", state))
      state = "";
    if (!$value$plusargs("window_from_ns=%f", window_from))
      window_from = 0.0;
    if (!$value$plusargs("window_ns=%f", window_length))
      window_length = 0.0;
    if ((state != "full" && state != "idle") || window_from <= 0.0 || window_length <= 0.0) begin
      $error("power harness: give +state=full or +state=idle, +window_from_ns and +window_ns");
      $finish;
    end
    parked_want = (state == "full") ? 4'h0 : 4'hF;

    host = new(reg_bus);
    signal = new();
    host.idle();
    reg_bus.reg_rst_n = 1'b0;
    #200.0;
    trst_n = 1'b1;
    #33.3;
    reg_bus.reg_rst_n = 1'b1;
    #11.9;
    rst_n = 1'b1;
    repeat (16)
      @(posedge clk);

    // front end and channels
    add_components();
    samples_on = 1;
    host.write(FE_CTRL, 32'h0006_1081);
    for (int ch = 0; ch < 4; ch++)
      configure(ch);
    host.write(PILOT_SEL, {20'b0, 3'b110, 3'b0, 3'b100, 3'b0});
    if (state == "full")
      host.write(CH_ENABLE, 32'hF);
    repeat (64)
      @(posedge clk);
    check_state("before the window");
    check($realtime < window_from, $sformatf("set-up ends at %0.0f ns, before the window at %0.0f ns",
                                             $realtime, window_from));
    $display("POWER window %s from %0.0f ns for %0.0f ns, clk period %0.3f ns", state, window_from, window_length,
             clk_period);

    // window
    #(window_from - $realtime);
    #(window_length / 2.0);
    check_state("in the window");
    #(window_from + window_length - $realtime);
    $display("POWER harness %s: %0d checks, %0d failures, %0d samples", state, checks, failures, signal.samples);
    if (failures == 0)
      $display("POWER HARNESS PASS");
    else
      $error("POWER HARNESS FAIL");
    $finish;
  end

endmodule
