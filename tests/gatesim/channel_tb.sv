// Gate-level harness of the channel partition: scan flush and reset from X.
`timescale 1ns/1ps
module channel_tb;
  import gatesim_pkg::*;

  localparam int CHAINS = 8;
  localparam int MARGIN = 64;       // bits compared beyond the longest chain
  localparam int RESET_CYCLES = 8;  // minimum rst_n length
  localparam int PARKED_CYCLES = 2000;
  localparam int RUNNING_CYCLES = 2000;

  real clk_period = clk_period_ns();
  logic clk = 1'b0;
  always #(clk_period / 2) clk = ~clk;

  // INPUTS
  logic        rst_n;
  logic        bc_valid;
  logic [9:0]  bc_i;
  logic [9:0]  bc_q;
  logic        ep_in;
  logic        cfg_req;
  logic        cfg_we;
  logic [11:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic        ch_en;
  logic        dmp_ready;
  logic [31:0] ph_in;
  logic        ph_in_valid;
  logic        mbist_start;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;

  // OUTPUTS
  wire         ep_out;
  wire         cfg_ack;
  wire  [31:0] cfg_rdata;
  wire         ch_parked;
  wire         dmp_valid;
  wire         dmp_last;
  wire  [63:0] dmp_data;
  wire  [31:0] ph_out;
  wire         ph_out_valid;
  wire         ch_irq;
  wire         mbist_done;
  wire         mbist_fail;
  wire  [7:0]  scan_out;

  cda_channel dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .bc_valid     (bc_valid),
    .bc_i         (bc_i),
    .bc_q         (bc_q),
    .ep_out       (ep_out),
    .ep_in        (ep_in),
    .cfg_req      (cfg_req),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .ch_en        (ch_en),
    .ch_parked    (ch_parked),
    .dmp_ready    (dmp_ready),
    .dmp_valid    (dmp_valid),
    .dmp_last     (dmp_last),
    .dmp_data     (dmp_data),
    .ph_in        (ph_in),
    .ph_in_valid  (ph_in_valid),
    .ph_out       (ph_out),
    .ph_out_valid (ph_out_valid),
    .ch_irq       (ch_irq),
    .mbist_start  (mbist_start),
    .mbist_done   (mbist_done),
    .mbist_fail   (mbist_fail),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  task automatic quiet_inputs();
    bc_valid = 1'b0;
    bc_i = '0;
    bc_q = '0;
    ep_in = 1'b0;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    ch_en = 1'b0;
    dmp_ready = 1'b0;
    ph_in = '0;
    ph_in_valid = 1'b0;
    mbist_start = 1'b0;
    scan_in = '0;
  endtask

  // SCAN FLUSH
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
    quiet_inputs();
    rst_n = 1'b1;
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
        fail($sformatf("scan: chain %0d has %0d flops, the chain list gives %0d", k, found[k], expected[k]));
    end
  endtask

  // RESET FROM X
  int unsigned unknown_cycles[string];
  string       first_unknown[string];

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

  task automatic sample_outputs();
    sample_output("ep_out", ep_out, 1);
    sample_output("cfg_ack", cfg_ack, 1);
    sample_output("cfg_rdata", cfg_rdata, 32);
    sample_output("ch_parked", ch_parked, 1);
    sample_output("dmp_valid", dmp_valid, 1);
    sample_output("dmp_last", dmp_last, 1);
    sample_output("dmp_data", dmp_data, 64);
    sample_output("ph_out", ph_out, 32);
    sample_output("ph_out_valid", ph_out_valid, 1);
    sample_output("ch_irq", ch_irq, 1);
    sample_output("mbist_done", mbist_done, 1);
    sample_output("mbist_fail", mbist_fail, 1);
    sample_output("scan_out", scan_out, 8);
  endtask

  task automatic random_samples(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      sample_outputs();
      bc_valid = $urandom_range(1);
      bc_i = $urandom;
      bc_q = $urandom;
      ph_in = $urandom;
    end
  endtask

  task automatic reset_from_x();
    quiet_inputs();
    test_mode = 1'b0;
    scan_en = 1'b0;
    rst_n = 1'b0;
    repeat (RESET_CYCLES)
      @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // parked, then enabled with samples arriving
    random_samples(PARKED_CYCLES);
    if (ch_parked !== 1'b1)
      fail("reset: the channel is not parked after reset");
    ch_en = 1'b1;
    random_samples(RUNNING_CYCLES);
    if (ch_parked !== 1'b0)
      fail("reset: the channel did not start after ch_en rose");

    foreach (unknown_cycles[name])
      fail($sformatf("reset: %s unknown in %0d cycles, first at %s", name, unknown_cycles[name], first_unknown[name]));
    $display("13 output ports sampled in %0d clk cycles after rst_n rose, %0d of them ever unknown",
             PARKED_CYCLES + RUNNING_CYCLES, unknown_cycles.size());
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
      default: $fatal(1, "unknown check %s", check);
    endcase
    finish({"cda_channel ", check});
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "watchdog: the run did not end");
  end

endmodule
