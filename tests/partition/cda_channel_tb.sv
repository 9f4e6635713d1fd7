`timescale 1ns/1ps
module cda_channel_tb;

  localparam int RESET_CYCLES  = 16;
  localparam int FIRST_SAMPLE  = 9;     // ch_en rise to the generator's first sample
  localparam int DUMP_DELAY    = 5;     // sample on bc_* to its strobe at ep_in
  localparam int READ_DELAY    = 8;     // displaced sample to the rise of cfg_req
  localparam int LOST_LEAD     = 3;     // ep_in this far before dmp_last loses the record
  localparam int MARKER        = 100;   // bc_i of the marked sample, 99 after the mixer
  localparam int WAVE_BINS     = 256;
  localparam int CODE_CHIPS    = 1024;
  localparam int FLAG_SKIP     = 52;
  localparam int WATCHDOG_CYCLES = 300000;

  localparam logic [11:0] CTRL       = 12'h000;
  localparam logic [11:0] CODE_LEN   = 12'h001;
  localparam logic [11:0] CODE_START = 12'h005;
  localparam logic [11:0] CODE_RATE  = 12'h00A;
  localparam logic [11:0] CARR_RATE  = 12'h00B;
  localparam logic [11:0] CH_STATUS  = 12'h00F;
  localparam logic [11:0] DUMP_COUNT = 12'h011;
  localparam logic [11:0] CODE_MEM   = 12'h200;
  localparam logic [11:0] WAVE_I     = 12'h400;

  // CLOCK
  real  period_ns = 8.695;
  logic clk = 1'b0;
  int   cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2) clk = ~clk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // PINS
  logic        rst_n = 1'b0;
  logic        bc_valid = 1'b0;
  logic [9:0]  bc_i = '0;
  logic [9:0]  bc_q = '0;
  logic        ep_in = 1'b0;
  logic        cfg_req = 1'b0;
  logic        cfg_we = 1'b0;
  logic [11:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        ch_en = 1'b0;
  logic        dmp_ready = 1'b0;
  logic [31:0] ph_in = '0;
  logic        ph_in_valid = 1'b0;
  logic        mbist_start = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;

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

  // RESULTS
  int failures = 0;
  int checks = 0;

  function automatic void fail(string text);
    failures++;
    $error("%s", text);
  endfunction

  function automatic void check(bit good, string text);
    checks++;
    if (!good)
      fail(text);
  endfunction

  function automatic void check_eq(int got, int want, string text);
    checks++;
    if (got != want)
      fail($sformatf("%s: got %0d, expected %0d", text, got, want));
  endfunction

  initial begin
    repeat (WATCHDOG_CYCLES)
      @(posedge clk);
    fail($sformatf("watchdog: the run did not end in %0d cycles", WATCHDOG_CYCLES));
    $display("BENCH FAIL");
    $finish;
  end

  // SAMPLES AND STROBES
  // Every sample is 0 except the marked one, so a bin read after a park shows
  // whether that sample alone was binned.
  int marker_at = -1;
  bit strobe_at[int];

  always @(negedge clk) begin
    bc_i <= (cycle == marker_at) ? 10'(MARKER) : 10'd0;
    ep_in <= strobe_at.exists(cycle);
  end

  // DUMP STREAM
  // The grant rises from cycle grant_from on, and falls for two cycles after
  // each dmp_last, as the collector does.
  class dump_record;
    logic [63:0] words[$];
    int          first_cycle;
    int          last_cycle;
  endclass

  dump_record records[$];
  dump_record incoming;
  int         grant_from = 0;
  int         grant_pause = 0;
  int         record_words = 0;

  always @(negedge clk) begin
    if (rst_n && dmp_valid === 1'b1) begin
      if (incoming == null) begin
        incoming = new();
        incoming.first_cycle = cycle;
      end
      incoming.words.push_back(dmp_data);
      if (dmp_last === 1'b1) begin
        incoming.last_cycle = cycle;
        if (record_words == 0)
          record_words = incoming.words.size();
        check_eq(incoming.words.size(), record_words, "dump stream: words in a record");
        records.push_back(incoming);
        incoming = null;
        grant_pause = 2;
        dmp_ready <= 1'b0;
      end
    end
    else begin
      if (incoming != null) begin
        fail($sformatf("dump stream: dmp_valid fell in cycle %0d before dmp_last", cycle));
        incoming = null;
      end
      if (grant_pause > 0) begin
        grant_pause--;
        dmp_ready <= 1'b0;
      end
      else
        dmp_ready <= (cycle >= grant_from);
    end
  end

  function automatic int num_taps();
    return record_words - 5;
  endfunction

  function automatic int dump_number(dump_record record);
    return int'(record.words[num_taps() + 1][63:32]);
  endfunction

  function automatic int sample_count(dump_record record);
    return int'(record.words[num_taps() + 1][31:0]);
  endfunction

  function automatic bit skip_flag(dump_record record);
    return record.words[num_taps() + 4][FLAG_SKIP];
  endfunction

  // CONFIGURATION BUS
  task automatic wait_cycle(input int target, input string what);
    while (cycle < target)
      @(negedge clk);
    if (cycle != target)
      fail($sformatf("%s: due in cycle %0d, placed in %0d", what, target, cycle));
  endtask

  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    int limit;
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1'b1;
    limit = cycle + 200;
    do begin
      @(negedge clk);
      if (cycle > limit) begin
        fail($sformatf("configuration bus: no cfg_ack for address 0x%03h", address));
        break;
      end
    end while (cfg_ack !== 1'b1);
    read_data = cfg_rdata;
    @(negedge clk);
    cfg_req = 1'b0;
    repeat (2)
      @(negedge clk);
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    access(1'b1, address, data, ignored);
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    access(1'b0, address, '0, data);
  endtask

  task automatic wait_parked(input logic level, input int limit, input string what);
    int deadline;
    deadline = cycle + limit;
    while (ch_parked !== level && cycle < deadline)
      @(negedge clk);
    check(ch_parked === level, $sformatf("%s: ch_parked is not %0b within %0d cycles", what, level, limit));
  endtask

  task automatic wait_records(input int count, input int limit, input string what);
    int deadline;
    deadline = cycle + limit;
    while (records.size() < count && cycle < deadline)
      @(negedge clk);
    check(records.size() >= count, $sformatf("%s: no record within %0d cycles", what, limit));
  endtask

  // SETUP
  // An alternating memory code changes at every chip boundary, so every
  // sample is binned once the delay line holds the code.
  task automatic setup();
    logic [31:0] ctrl;
    rst_n = 1'b0;
    repeat (RESET_CYCLES)
      @(negedge clk);
    rst_n = 1'b1;
    bc_valid = 1'b1;
    wait_parked(1'b1, 64, "reset");
    read(CTRL, ctrl);
    write(CTRL, ctrl | 32'h3);
    write(CODE_LEN, CODE_CHIPS - 1);
    write(CODE_START, 0);
    write(CODE_RATE, 32'h5555_5556);
    write(CARR_RATE, 0);
    for (int w = 0; w < CODE_CHIPS / 32; w++)
      write(CODE_MEM + 12'(w), 32'hAAAA_AAAA);
    for (int b = 0; b < WAVE_BINS; b++)
      write(WAVE_I + 12'(b), 0);
  endtask

  // CASES
  typedef enum {SINGLE, PAIR, LOST} shape_t;

  class skip_case;
    string  kind;
    shape_t shape;
    int     lead;             // first sample to the first dump sample
    int     displaced;        // the read's sample, from D1 (from L for a lost dump)
    bit     flag;             // flag 52 wanted in the checked record
    int     count;
    int     number;
    int     marker_bin = -1;

    function new(string kind, shape_t shape, int lead, int displaced, bit flag);
      this.kind = kind;
      this.shape = shape;
      this.lead = lead;
      this.displaced = displaced;
      this.flag = flag;
      this.count = (shape == PAIR) ? 2 : 1;
      this.number = (shape == LOST) ? 3 : 1;
    endfunction
  endclass

  string kinds[$];
  int    kind_counts[string];

  // One run from a start. With read, a waveform read takes the place of the
  // marked sample. The record checked is the last one the run makes.
  task automatic run(skip_case item, bit with_read, output dump_record checked,
                     output logic [31:0] status, output logic [31:0] dumps, output logic [31:0] read_value);
    string       name;
    int          start;
    int          first;
    int          anchor;
    int          made;
    int          expected_records;
    int          record_end;

    name = $sformatf("%s, lead %0d%s", item.kind, item.lead, with_read ? "" : ", without a read");
    write(CH_STATUS, 32'h1F);
    strobe_at.delete();
    made = records.size();
    read_value = 'x;
    start = cycle + 2;
    first = start + FIRST_SAMPLE;
    anchor = first + item.lead;
    if (item.shape == LOST)
      grant_from = 32'h7FFF_FFFF;
    wait_cycle(start, {name, ": ch_en"});
    ch_en = 1'b1;

    if (item.shape != LOST) begin
      strobe_at[anchor + DUMP_DELAY] = 1;
      strobe_at[anchor + DUMP_DELAY + item.count] = 1;
      marker_at = anchor + item.displaced;
      expected_records = 1;
    end
    else begin
      int previous;
      int granted;
      int last;
      int lost;

      // The opening dump, then a dump whose record waits for the grant.
      previous = anchor + 200;
      strobe_at[anchor + DUMP_DELAY] = 1;
      strobe_at[previous + DUMP_DELAY] = 1;
      wait_cycle(previous + DUMP_DELAY + 150, {name, ": grant"});
      grant_from = cycle + 1;
      while (dmp_valid !== 1'b1 && cycle < grant_from + 100)
        @(negedge clk);
      check(dmp_valid === 1'b1, {name, ": the first record starts after the grant"});
      granted = cycle;

      // Dump L is on the pin three cycles before dmp_last, so its record is
      // lost, and dump L + 1 two cycles before it, so its record is taken.
      last = granted + record_words - 1;
      lost = last - LOST_LEAD - DUMP_DELAY;
      strobe_at[lost + DUMP_DELAY] = 1;
      strobe_at[lost + 1 + DUMP_DELAY] = 1;
      marker_at = lost + item.displaced;
      check(marker_at > cycle, {name, ": the marked sample is still ahead when the record starts"});
      expected_records = 2;
      record_end = last;
    end

    if (with_read) begin
      wait_cycle(marker_at + READ_DELAY, {name, ": waveform read"});
      read(WAVE_I, read_value);
    end

    wait_records(made + expected_records, 2000, name);
    while (dmp_valid === 1'b1)
      @(negedge clk);
    read(CH_STATUS, status);
    read(DUMP_COUNT, dumps);
    ch_en = 1'b0;
    wait_parked(1'b1, 100, {name, ": park"});
    repeat (4)
      @(negedge clk);
    marker_at = -1;
    grant_from = 0;
    checked = null;
    check_eq(records.size() - made, expected_records, {name, ": records made"});
    if (records.size() > made)
      checked = records[$];
    if (item.shape == LOST && records.size() > made) begin
      check_eq(records[made].last_cycle, record_end, {name, ": dmp_last of the record before the lost dump"});
      check_eq(dump_number(records[made]), 1, {name, ": dump number of the record before the lost dump"});
      check(!skip_flag(records[made]), $sformatf("%s: flag 52 set in record 1, whose own integration skipped no sample", name));
    end
  endtask

  function automatic string sample_name(skip_case item);
    string base;
    base = (item.shape == LOST) ? "L" : "D1";
    if (item.displaced == 0)
      return base;
    return $sformatf("%s %s %0d", base, item.displaced < 0 ? "-" : "+", item.displaced < 0 ? -item.displaced : item.displaced);
  endfunction

  task automatic check_record(skip_case item, dump_record record, bit read_made, bit skipped, string name);
    if (record == null)
      return;
    check_eq(dump_number(record), item.number, {name, ": dump number"});
    check_eq(sample_count(record), item.count, {name, ": valid samples in the integration"});
    if (skipped && !skip_flag(record))
      fail($sformatf("%s: flag 52 clear in record %0d, although its own integration skipped sample %s",
                     name, dump_number(record), sample_name(item)));
    if (!skipped && skip_flag(record)) begin
      string where;
      where = ".";
      if (read_made && item.displaced < 0)
        where = $sformatf(", and the read took the place of sample %s before the dump that opened it", sample_name(item));
      fail($sformatf("%s: flag 52 set in record %0d, whose own integration of %0d %s skipped no sample%s",
                     name, dump_number(record), sample_count(record),
                     sample_count(record) == 1 ? "sample" : "samples", where));
    end
  endtask

  task automatic run_case(skip_case item);
    dump_record  record;
    logic [31:0] status;
    logic [31:0] dumps;
    logic [31:0] value;
    logic [31:0] bin_value;
    string       name;
    int          found;

    // Reference run: which bin the marked sample goes to.
    name = $sformatf("%s, lead %0d", item.kind, item.lead);
    run(item, 1'b0, record, status, dumps, value);
    check_record(item, record, 1'b0, 1'b0, {name, ", without a read"});
    check(status[3] == 1'b0, {name, ", without a read: CH_STATUS bit 3 clear"});
    found = 0;
    for (int b = 0; b < WAVE_BINS; b++) begin
      read(WAVE_I + 12'(b), bin_value);
      if (bin_value != 0) begin
        found++;
        item.marker_bin = b;
        write(WAVE_I + 12'(b), 0);
      end
    end
    if (found != 1) begin
      fail($sformatf("%s: the marked sample was binned into %0d bins without a read, so the case has no binned sample to displace",
                     name, found));
      return;
    end

    // The same run with the read.
    run(item, 1'b1, record, status, dumps, value);
    read(WAVE_I + 12'(item.marker_bin), bin_value);
    if (bin_value != 0) begin
      fail($sformatf("%s: the read did not take the place of the marked sample (I bin %0d holds %0d)",
                     name, item.marker_bin, $signed(bin_value)));
      write(WAVE_I + 12'(item.marker_bin), 0);
      return;
    end
    check(status[3] == 1'b1, {name, ": CH_STATUS bit 3 set by the read"});
    check_eq(value, 0, {name, ": the read returns bin 0 without the marked sample"});
    if (item.shape == LOST) begin
      check(status[2] == 1'b1, {name, ": CH_STATUS bit 2 set by the lost dump"});
      check_eq(dumps, 3, {name, ": DUMP_COUNT"});
    end
    else
      check_eq(dumps, item.number, {name, ": DUMP_COUNT"});
    check_record(item, record, 1'b1, item.flag, name);
    if (!kind_counts.exists(item.kind)) begin
      kinds.push_back(item.kind);
      kind_counts[item.kind] = 0;
    end
    kind_counts[item.kind]++;
  endtask

  skip_case items[$];

  function automatic void add(string kind, shape_t shape, int lead, int displaced, bit flag);
    skip_case item;
    item = new(kind, shape, lead, displaced, flag);
    items.push_back(item);
  endfunction

  task automatic skip_flag_cases();
    int leads[$];

    // the fault's input, at several sub-chip phases
    leads = '{300, 301, 302, 457};
    foreach (leads[k])
      add("one-sample integration, read on D1 - 1 before the opening dump", SINGLE, leads[k], -1, 1'b0);

    // controls
    add("one-sample integration, read on D1", SINGLE, 300, 0, 1'b1);
    add("one-sample integration, read on D1", SINGLE, 331, 0, 1'b1);
    add("two-sample integration, read on D1 - 1 before the opening dump", PAIR, 300, -1, 1'b0);
    add("two-sample integration, read on D1 - 1 before the opening dump", PAIR, 365, -1, 1'b0);
    add("two-sample integration, read on D1", PAIR, 300, 0, 1'b1);
    add("two-sample integration, read on D1 + 1", PAIR, 300, 1, 1'b1);

    // a lost dump L, then a taken one on L + 1
    add("one-sample integration after a lost dump L, read on L - 1", LOST, 120, -1, 1'b0);
    add("one-sample integration after a lost dump L, read on L - 1", LOST, 173, -1, 1'b0);

    foreach (items[k])
      run_case(items[k]);

    foreach (kinds[k])
      $display("CASE %0d x %s: the read took the place of a binned sample", kind_counts[kinds[k]], kinds[k]);
  endtask

  // MAIN
  initial begin
    string test;
    if (!$value$plusargs("test=%s", test))
      test = "skip_flag";
    @(negedge clk);
    $display("cda_channel_tb: %s at %0.3f ns", test, period_ns);
    setup();
    case (test)
      "skip_flag": skip_flag_cases();
      default: fail($sformatf("unknown test %s", test));
    endcase
    $display("cda_channel_tb: %0d checks, %0d failures, %0d records in %0d cycles", checks, failures, records.size(), cycle);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
