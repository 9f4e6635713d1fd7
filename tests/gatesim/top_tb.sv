// Gate-level harness of the top with its four partitions: scan flush, reset from X and memory BIST.
`timescale 1ns/1ps
module top_tb;
  import gatesim_pkg::*;

  localparam int CHAINS = 9;
  localparam int MARGIN = 64;           // bits compared beyond the longest chain
  localparam int CLK_RESET_CYCLES = 8;  // minimum lengths of the three resets
  localparam int REG_RESET_CYCLES = 4;
  localparam int TAP_RESET_CYCLES = 2;
  localparam int IDLE_CYCLES = 3000;

  localparam logic [31:0] IDCODE_VALUE = 32'h1CDA_0001;
  localparam logic [3:0]  IR_IDCODE = 4'h1;
  localparam logic [3:0]  IR_MBIST_CTRL = 4'h8;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'h9;
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CH_ENABLE = 16'h0010;
  localparam logic [15:0] REG_CH_PARKED = 16'h0011;
  localparam int          CHANNEL_BIST_CYCLES = 15371;

  // CLOCKS
  real clk_period = clk_period_ns();
  real reg_clk_period = 40.0;
  real tck_period = 50.0;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic tck = 1'b0;
  logic tck_run = 1'b0;
  always #(clk_period / 2) clk = ~clk;
  always #(reg_clk_period / 2) reg_clk = ~reg_clk;
  always #(tck_period / 2) tck = tck_run ? ~tck : 1'b0;

  // PORTS
  logic        rst_n;
  logic        smp_valid;
  logic [11:0] smp_i;
  logic [11:0] smp_q;
  logic        reg_rst_n;
  logic        reg_req;
  logic        reg_we;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  wire         dump_ready;
  wire         irq;
  logic        trst_n;
  logic        tms;
  logic        tdi;
  wire         tdo;
  logic        test_mode;
  logic        scan_en;
  logic [8:0]  scan_in;
  wire  [8:0]  scan_out;

  cda_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .smp_valid  (smp_valid),
    .smp_i      (smp_i),
    .smp_q      (smp_q),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .dump_ready (dump_ready),
    .irq        (irq),
    .tck        (tck),
    .trst_n     (trst_n),
    .tms        (tms),
    .tdi        (tdi),
    .tdo        (tdo),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  task automatic quiet_inputs();
    smp_valid = 1'b0;
    smp_i = '0;
    smp_q = '0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    tms = 1'b1;
    tdi = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
  endtask

  // Samples arrive on every clk cycle from the start.
  bit samples_on = 0;
  always @(negedge clk)
    if (samples_on) begin
      smp_valid = $urandom_range(1);
      smp_i = $urandom;
      smp_q = $urandom;
    end

  // RESETS
  // All three are asserted together from the start and each is released after
  // its own minimum length.
  task automatic reset_all();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    trst_n = 1'b0;
    tck_run = 1'b1;
    fork
      begin
        repeat (CLK_RESET_CYCLES)
          @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (REG_RESET_CYCLES)
          @(posedge reg_clk);
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
      end
      begin
        repeat (TAP_RESET_CYCLES)
          @(posedge tck);
        @(negedge tck);
        trst_n = 1'b1;
      end
    join
  endtask

  // REGISTER PORT
  task automatic reg_access(input logic we, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int count;
    @(negedge reg_clk);
    reg_we = we;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
    count = 0;
    do begin
      @(posedge reg_clk);
      count++;
    end while (reg_ack !== 1'b1 && count < 4000);
    if (reg_ack !== 1'b1)
      $fatal(1, "register port: no acknowledge for 0x%04h", addr);
    rdata = reg_rdata;
    @(negedge reg_clk);
    reg_req = 1'b0;
    count = 0;
    do begin
      @(posedge reg_clk);
      count++;
    end while (reg_ack !== 1'b0 && count < 4000);
    if (reg_ack !== 1'b0)
      $fatal(1, "register port: acknowledge for 0x%04h stays high", addr);
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, addr, data, unused);
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    reg_access(1'b0, addr, '0, data);
  endtask

  // TEST ACCESS PORT
  // TMS and TDI change on the falling edge of tck, TDO is taken on the rising edge.
  task automatic tap_clock(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_idle(input int cycles);
    logic unused;
    repeat (cycles)
      tap_clock(1'b0, 1'b0, unused);
  endtask

  // Both shifts go from Run-Test/Idle back to Run-Test/Idle.
  task automatic shift_ir(input logic [3:0] code, output logic [3:0] captured);
    logic unused;
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    for (int k = 0; k < 4; k++)
      tap_clock(k == 3, code[k], captured[k]);
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
  endtask

  task automatic shift_dr(input logic [31:0] data_in, input int length, output logic [31:0] data_out);
    logic unused;
    data_out = '0;
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    for (int k = 0; k < length; k++)
      tap_clock(k == length - 1, data_in[k], data_out[k]);
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
  endtask

  task automatic load_ir(input logic [3:0] code);
    logic [3:0] captured;
    shift_ir(code, captured);
    if (captured !== 4'b0001)
      fail($sformatf("tap: Capture-IR gave %b, not 0001", captured));
  endtask

  task automatic mbist_status(output logic [9:0] status);
    logic [31:0] data;
    load_ir(IR_MBIST_STATUS);
    shift_dr('0, 10, data);
    status = data[9:0];
  endtask

  // SCAN FLUSH
  // clk and reg_clk both carry the shift clock, and the TAP is held in reset.
  task automatic scan_flush();
    int expected[CHAINS];
    int found[CHAINS];
    int longest;
    logic sent[CHAINS][$];
    logic seen[CHAINS][$];
    logic bit_in;
    int count;

    if (!$value$plusargs("chain_count=%d", count) || count != CHAINS)
      $fatal(1, "the chain list does not give %0d chains", CHAINS);
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("chain_length%0d=%%d", k), expected[k]))
        $fatal(1, "no expected length for chain %0d", k);
      if (expected[k] > longest)
        longest = expected[k];
    end

    // Flops start unknown and no reset is applied, so the first bits out are X.
    clk_period = 40.0;
    reg_clk_period = 40.0;
    quiet_inputs();
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    trst_n = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    repeat (2)
      @(negedge clk);

    for (int t = 0; t < longest + MARGIN; t++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        seen[k].push_back(scan_out[k]);
        bit_in = $urandom_range(1);
        sent[k].push_back(bit_in);
        scan_in[k] = bit_in;
      end
    end

    $display("chain  found  expected  unknown before the pattern");
    for (int k = 0; k < CHAINS; k++) begin
      found[k] = chain_delay(sent[k], seen[k], MARGIN);
      $display("%5d  %5d  %8d  %7d  %s", k, found[k], expected[k], unknown_count(seen[k], found[k]),
               found[k] == expected[k] ? "ok" : "MISMATCH");
      if (found[k] < 0) begin
        fail($sformatf("scan: chain %0d does not pass the pattern to scan_out[%0d]", k, k));
        for (int j = 0; j < CHAINS; j++)
          if (j != k && chain_delay(sent[j], seen[k], MARGIN) > 0)
            $display("       scan_out[%0d] repeats scan_in[%0d] after %0d cycles", k, j,
                     chain_delay(sent[j], seen[k], MARGIN));
      end
      else if (found[k] != expected[k])
        fail($sformatf("scan: chain %0d has %0d flops, the chain lists give %0d", k, found[k], expected[k]));
    end
  endtask

  // RESET FROM X
  int unsigned unknown_cycles[string];
  string       first_unknown[string];
  bit          watching = 0;
  int unsigned watched = 0;

  task automatic sample_output(input string name, input logic [127:0] value, input int width);
    string bits;
    bits = unknown_bits(value, width);
    if (bits == "")
      return;
    if (!unknown_cycles.exists(name)) begin
      unknown_cycles[name] = 0;
      first_unknown[name] = $sformatf("%0.1f ns, bits %s", $realtime, bits);
    end
    unknown_cycles[name]++;
  endtask

  always @(negedge clk)
    if (watching) begin
      watched++;
      sample_output("reg_ack", reg_ack, 1);
      sample_output("reg_rdata", reg_rdata, 32);
      sample_output("dump_ready", dump_ready, 1);
      sample_output("irq", irq, 1);
      sample_output("tdo", tdo, 1);
      sample_output("scan_out", scan_out, 9);
    end

  task automatic reset_from_x();
    logic [31:0] data;

    quiet_inputs();
    samples_on = 1;
    reset_all();
    @(negedge clk);
    watching = 1;

    // idle, then one access on each port
    repeat (IDLE_CYCLES)
      @(negedge clk);
    reg_read(REG_ID, data);
    if (data[31:8] !== 24'hCDA000)
      fail($sformatf("reset: ID reads 0x%08h", data));
    tap_clock(1'b0, 1'b0, data[0]);
    shift_dr('0, 32, data);
    if (data !== IDCODE_VALUE)
      fail($sformatf("reset: IDCODE after trst_n reads 0x%08h", data));
    repeat (100)
      @(negedge clk);
    watching = 0;

    foreach (unknown_cycles[name])
      fail($sformatf("reset: %s unknown in %0d cycles, first at %s", name, unknown_cycles[name], first_unknown[name]));
    $display("6 output ports sampled in %0d clk cycles after the resets, %0d of them ever unknown",
             watched, unknown_cycles.size());
  endtask

  // MEMORY BIST
  task automatic memory_bist();
    logic [31:0] data;
    logic [9:0]  status;
    realtime     started;
    realtime     finished;
    int          polls;

    quiet_inputs();
    samples_on = 1;
    reset_all();

    // IDCODE straight after trst_n and by instruction
    tap_clock(1'b0, 1'b0, data[0]);
    shift_dr('0, 32, data);
    if (data !== IDCODE_VALUE)
      fail($sformatf("mbist: IDCODE after trst_n reads 0x%08h, not 0x%08h", data, IDCODE_VALUE));
    load_ir(IR_IDCODE);
    shift_dr('0, 32, data);
    if (data !== IDCODE_VALUE)
      fail($sformatf("mbist: IDCODE by instruction reads 0x%08h, not 0x%08h", data, IDCODE_VALUE));
    $display("IDCODE 0x%08h", data);

    // every channel parked
    reg_write(REG_CH_ENABLE, 32'h0);
    polls = 0;
    do begin
      reg_read(REG_CH_PARKED, data);
      polls++;
    end while (data[3:0] !== 4'hF && polls < 100);
    if (data[3:0] !== 4'hF)
      $fatal(1, "mbist: CH_PARKED reads 0x%h, not every channel is parked", data[3:0]);
    $display("CH_PARKED 0x%h", data[3:0]);

    mbist_status(status);
    if (status !== 10'h000)
      fail($sformatf("mbist: status before the start is 0x%03h", status));

    // start, then poll until every engine is done
    load_ir(IR_MBIST_CTRL);
    shift_dr(32'h1, 1, data);
    started = $realtime;
    polls = 0;
    do begin
      tap_idle(20);
      mbist_status(status);
      polls++;
    end while (status[4:0] !== 5'h1F && polls < 400);
    finished = $realtime;

    $display("MBIST_STATUS done 0x%02h fail 0x%02h after %0.1f us (top engine bit 0, channels 0 to 3 bits 1 to 4)",
             status[4:0], status[9:5], (finished - started) / 1000.0);
    if (status[4:0] !== 5'h1F)
      fail($sformatf("mbist: engines done 0x%02h, not every engine finished", status[4:0]));
    if (status[9:5] !== 5'h00)
      fail($sformatf("mbist: engines failed 0x%02h", status[9:5]));
    if (finished - started < CHANNEL_BIST_CYCLES * clk_period)
      fail("mbist: done came sooner than the channel test can run");
  endtask

  // MAIN
  initial begin
    string check;
    if (!$value$plusargs("check=%s", check))
      $fatal(1, "no +check= given");
    $display("GATESIM clk period %0.3f ns", clk_period);
    case (check)
      "scan":  scan_flush();
      "reset": reset_from_x();
      "mbist": memory_bist();
      default: $fatal(1, "unknown check %s", check);
    endcase
    finish({"cda_top ", check});
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "watchdog: the run did not end");
  end

endmodule
