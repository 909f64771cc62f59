module cf_scan_reentry_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import cf_tb_pkg::*;

  localparam realtime SHIFT_PERIOD = 40.0;
  localparam int SHIFT_CYCLES = 200;
  localparam realtime RESTART_TO_RESET = 100.0;
  localparam int WAIT_LIMIT = 200;
  localparam int POLL_LIMIT = 400;
  localparam int DRAIN_LIMIT = 20000;
  localparam int QUIET_AFTER = 200;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic iq_valid = 1'b0;
  logic iq_ready;
  logic [63:0] iq_data = '0;
  logic [2:0] iq_firing = '0;
  logic iq_segment_start = 1'b0;
  logic pwr_valid;
  logic pwr_ready = 1'b1;
  logic [31:0] pwr_data;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  balcarce_cf dut (
    .clk(clk),
    .rst_n(rst_n),
    .iq_valid(iq_valid),
    .iq_ready(iq_ready),
    .iq_data(iq_data),
    .iq_firing(iq_firing),
    .iq_segment_start(iq_segment_start),
    .pwr_valid(pwr_valid),
    .pwr_ready(pwr_ready),
    .pwr_data(pwr_data),
    .pclk(pclk),
    .presetn(presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run options
  int delay = 100;
  int seed = 1;
  real clk_period = 7.1429;
  real pclk_period = 20.0;
  real pclk_offset = 1.3;
  string cases_dir = "tests/cases";
  rng_c rng = new(1);

  initial begin
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("delay=%d", delay));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("pclk_ns=%f", pclk_period));
    void'($value$plusargs("cases=%s", cases_dir));
    rng = new(longint'(seed) * 1000 + longint'(delay));
  end

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("error at %t: %s", $realtime, message);
  endfunction

  function automatic void verdict_fail(string message);
    $display("SCAN REENTRY FAIL: %s (delay %0d)", message, delay);
    $fatal(1);
  endfunction

  // clocks
  // Each clock stops after a falling edge, so both rest low when it is stopped, and its
  // edges are counted from the time it was started, so rounding never accumulates.
  bit clk_run = 1'b0;
  bit pclk_run = 1'b0;
  bit clk_stopped = 1'b1;
  bit pclk_stopped = 1'b1;
  realtime clk_half;
  realtime pclk_half;
  realtime pclk_start;

  initial begin : core_clock
    realtime edge_time;
    forever begin
      clk_stopped = 1'b1;
      wait (clk_run);
      clk_stopped = 1'b0;
      edge_time = $realtime;
      while (clk_run) begin
        edge_time += clk_half;
        #(edge_time - $realtime);
        clk = 1'b1;
        edge_time += clk_half;
        #(edge_time - $realtime);
        clk = 1'b0;
      end
    end
  end

  initial begin : apb_clock
    realtime edge_time;
    forever begin
      pclk_stopped = 1'b1;
      wait (pclk_run);
      pclk_stopped = 1'b0;
      edge_time = $realtime + pclk_start;
      while (pclk_run) begin
        edge_time += pclk_half;
        #(edge_time - $realtime);
        pclk = 1'b1;
        edge_time += pclk_half;
        #(edge_time - $realtime);
        pclk = 1'b0;
      end
    end
  end

  task automatic start_clocks(input realtime core_period, input realtime apb_period, input realtime apb_start);
    clk_half = core_period / 2.0;
    pclk_half = apb_period / 2.0;
    pclk_start = apb_start;
    clk_run = 1'b1;
    pclk_run = 1'b1;
    wait (!clk_stopped && !pclk_stopped);
  endtask

  task automatic stop_clocks();
    clk_run = 1'b0;
    pclk_run = 1'b0;
    wait (clk_stopped && pclk_stopped);
  endtask

  // phases of the run
  typedef enum {BEFORE, SHIFT, AFTER} phase_t;
  phase_t phase = BEFORE;
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // segments from the reference model's files
  logic [63:0] before_beats [BEATS];
  logic [31:0] before_words [PIXELS];
  logic [63:0] after_beats [BEATS];
  logic [31:0] after_words [PIXELS];
  logic [191:0] table_rows [ROWS];

  task automatic read_cases();
    before_beats = '{default: 'x};
    before_words = '{default: 'x};
    after_beats = '{default: 'x};
    after_words = '{default: 'x};
    table_rows = '{default: 'x};
    $readmemh({cases_dir, "/segment0_iq.hex"}, before_beats);
    $readmemh({cases_dir, "/segment0_default.hex"}, before_words);
    $readmemh({cases_dir, "/segment1_iq.hex"}, after_beats);
    $readmemh({cases_dir, "/segment1_default.hex"}, after_words);
    $readmemh({cases_dir, "/coef_base.hex"}, table_rows);
    if ($isunknown(before_beats[BEATS - 1]) || $isunknown(before_words[PIXELS - 1]) ||
        $isunknown(after_beats[BEATS - 1]) || $isunknown(after_words[PIXELS - 1]) ||
        $isunknown(table_rows[ROWS - 1]))
      verdict_fail($sformatf("the case files in %s are missing or short", cases_dir));
  endtask

  // output monitor
  // Words are judged before the shift and after both resets. In between they carry no meaning.
  int before_out = 0;
  int after_out = 0;
  int after_errors = 0;
  bit after_sent = 1'b0;

  always @(posedge clk) begin
    if (phase == BEFORE && rst_n && pwr_valid === 1'b1 && pwr_ready) begin
      if (before_out >= PIXELS) fail($sformatf("word %08h after the 512 of segment0", pwr_data));
      else if (pwr_data !== before_words[before_out])
        fail($sformatf("segment0 pixel %0d before the shift: seen %08h, reference model file has %08h",
                       before_out, pwr_data, before_words[before_out]));
      before_out++;
    end
    if (phase == AFTER && rst_n) begin
      if ($isunknown({iq_ready, pwr_valid})) fail("iq_ready or pwr_valid unknown after both resets");
      if (pwr_valid === 1'b1 && pwr_ready) begin
        if (!after_sent) begin
          fail($sformatf("word %08h after both resets before any segment was sent", pwr_data));
        end else if (after_out >= PIXELS) begin
          fail($sformatf("word %08h after the 512 of segment1", pwr_data));
        end else if (pwr_data !== after_words[after_out]) begin
          after_errors++;
          fail($sformatf("segment1 pixel %0d after both resets: seen %08h, reference model file has %08h",
                         after_out, pwr_data, after_words[after_out]));
        end
        after_out++;
      end
    end
  end

  // input stream
  int taken = 0;

  task automatic send_segment(ref logic [63:0] beats [BEATS]);
    int waited;
    for (int b = 0; b < BEATS; b++) begin
      @(negedge clk);
      iq_valid = 1'b1;
      iq_data = beats[b];
      iq_firing = 3'(b / 256);
      iq_segment_start = b == 0;
      waited = 0;
      @(posedge clk);
      while (iq_ready !== 1'b1 && waited < DRAIN_LIMIT) begin
        waited++;
        @(posedge clk);
      end
      if (waited >= DRAIN_LIMIT) verdict_fail($sformatf("beat %0d not taken in %0d clk cycles", b, DRAIN_LIMIT));
      taken++;
    end
    @(negedge clk);
    iq_valid = 1'b0;
    iq_segment_start = 1'b0;
  endtask

  // APB master, driving on the falling edge of pclk
  bit last_error;
  logic [31:0] last_read;

  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data);
    int waited;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    waited = 0;
    @(posedge pclk);
    while (apb_pready !== 1'b1 && waited < WAIT_LIMIT) begin
      waited++;
      @(posedge pclk);
    end
    if (waited >= WAIT_LIMIT)
      verdict_fail($sformatf("access to %03h not answered in %0d pclk cycles", address, WAIT_LIMIT));
    last_error = apb_pslverr;
    last_read = apb_prdata;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] value);
    transfer(1'b1, address, value);
    if (last_error) fail($sformatf("write of %08h to %03h ended with apb_pslverr", value, address));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                             input string what);
    transfer(1'b0, address, '0);
    if (last_error || (last_read & mask) !== expected)
      fail($sformatf("%s: %03h read %08h with apb_pslverr %0d, expected %08h under mask %08h", what, address,
                     last_read, last_error, expected, mask));
  endtask

  task automatic wait_status(input int bit_index, input string name);
    int reads;
    reads = 0;
    do begin
      transfer(1'b0, ADDR_STATUS, '0);
      reads++;
    end while (!(last_read[bit_index] === 1'b1 && !last_error) && reads < POLL_LIMIT);
    if (reads >= POLL_LIMIT) verdict_fail($sformatf("STATUS.%s not set after %0d reads", name, reads));
  endtask

  // software start-up: settings, table and enable
  task automatic configure();
    logic [31:0] staged [6];
    staged = '{default: '0};
    wait_status(1, "CONFIGURED");
    expect_read(ADDR_ID, 32'hFFFF_0000, 32'h4346_0000, "ID");
    wait_status(0, "IDLE");
    for (int row = 0; row < ROWS; row++) begin
      for (int i = 0; i < 6; i++) begin
        if (table_rows[row][32*i +: 32] !== staged[i]) begin
          write_register(ADDR_COEF_DATA0 + 12'(4 * i), table_rows[row][32*i +: 32]);
          staged[i] = table_rows[row][32*i +: 32];
        end
      end
      write_register(ADDR_COEF_WRITE, 32'(row));
    end
    write_register(ADDR_THRESH1, {16'd0, RESET_THRESH1});
    write_register(ADDR_THRESH2, {16'd0, RESET_THRESH2});
    write_register(ADDR_THRESH3, {16'd0, RESET_THRESH3});
    write_register(ADDR_CTRL, RESET_CTRL | 32'd1);
  endtask

  // both resets for the specified minimum, 16 clk and 8 pclk cycles
  realtime reset_length;

  task automatic both_resets();
    @(negedge clk);
    rst_n = 1'b0;
    presetn = 1'b0;
    #(reset_length);
    @(negedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;
  endtask

  // random inputs in shift, changed on the falling edge
  bit noise = 1'b0;

  always @(negedge clk) begin
    if (noise) begin
      iq_valid = rng.below(2) == 1;
      iq_data = {rng.word(), rng.word()};
      iq_firing = 3'(rng.below(8));
      iq_segment_start = rng.below(2) == 1;
      pwr_ready = rng.below(2) == 1;
      apb_psel = rng.below(2) == 1;
      apb_penable = rng.below(2) == 1;
      apb_pwrite = rng.below(2) == 1;
      apb_paddr = 12'(rng.word());
      apb_pwdata = rng.word();
      scan_in = 16'(rng.word());
    end
  end

  function automatic void quiet_inputs();
    iq_valid = 1'b0;
    iq_segment_start = 1'b0;
    pwr_ready = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    scan_in = '0;
  endfunction

  initial begin : main
    int words_at_entry;
    int wait_cycles;
    #0;
    reset_length = 16.0 * clk_period > 8.0 * pclk_period ? 16.0 * clk_period : 8.0 * pclk_period;
    read_cases();

    // bring-up and the segment that the shift cuts
    start_clocks(clk_period, pclk_period, pclk_offset);
    #(reset_length);
    @(negedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;
    configure();
    send_segment(before_beats);
    repeat (delay) @(posedge clk);
    words_at_entry = before_out;
    if (words_at_entry >= PIXELS) verdict_fail("segment0 had left the block before the shift began");

    // shift from that state
    phase = SHIFT;
    stop_clocks();
    scan_en = 1'b1;
    noise = 1'b1;
    #(SHIFT_PERIOD / 2.0);
    $display("shift entered %0d clk cycles after the last beat with %0d of %0d words of segment0 out, first edge at %t",
             delay, words_at_entry, PIXELS, $realtime + SHIFT_PERIOD / 2.0);
    start_clocks(SHIFT_PERIOD, SHIFT_PERIOD, 0.0);
    repeat (SHIFT_CYCLES) @(posedge clk);
    stop_clocks();
    noise = 1'b0;
    $display("shift of %0d cycles at %0.1f ns ended at %t", SHIFT_CYCLES, SHIFT_PERIOD, $realtime);

    // functional clocks, then both resets, with the inputs still random
    scan_en = 1'b0;
    #(SHIFT_PERIOD / 2.0);
    noise = 1'b1;
    start_clocks(clk_period, pclk_period, pclk_offset);
    #(RESTART_TO_RESET);
    both_resets();
    noise = 1'b0;
    quiet_inputs();
    phase = AFTER;
    $display("both resets low for %0.1f ns, released at %t", reset_length, $realtime);

    // software start after a reset, then one checked segment
    expect_read(ADDR_CTRL, 32'hFFFF_FFFF, RESET_CTRL, "CTRL after both resets");
    expect_read(ADDR_COUNT, 32'hFFFF_FFFF, 32'h0, "COUNT after both resets");
    configure();
    after_sent = 1'b1;
    send_segment(after_beats);
    wait_cycles = 0;
    while (after_out < PIXELS && wait_cycles < DRAIN_LIMIT) begin
      @(posedge clk);
      wait_cycles++;
    end
    repeat (QUIET_AFTER) @(posedge clk);
    expect_read(ADDR_COUNT, 32'hFFFF_FFFF, 32'h0000_0001, "COUNT after segment1");

    if (after_out < PIXELS) fail($sformatf("only %0d of %0d words of segment1 came out", after_out, PIXELS));
    if (errors > 0) begin
      $display("SCAN REENTRY FAIL: %0d errors, %0d of %0d words of segment1 wrong after both resets (delay %0d)",
               errors, after_errors, PIXELS, delay);
      $fatal(1);
    end
    $display("SCAN REENTRY PASS: shift entered %0d clk cycles after the last beat with %0d of %0d words out, %0d words of segment1 matched the reference model after both resets",
             delay, words_at_entry, PIXELS, after_out);
    $finish;
  end

  initial begin
    #5ms;
    verdict_fail("not finished after 5 ms of simulated time");
  end

endmodule
