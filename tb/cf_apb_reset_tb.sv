module cf_apb_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime CLK_HALF = 3.90625ns;
  localparam realtime PCLK_HALF = 10ns;
  localparam int RESET_CLK_CYCLES = 16;
  localparam int RESET_PCLK_CYCLES = 8;
  localparam int NONE = -1;
  localparam int WAIT_LIMIT = 200;
  localparam int WRITE_LIMIT = 80;

  // how late the APB side sees each reset, from the interface specification
  localparam realtime APB_ENTRY = 80ns;
  localparam realtime CORE_ENTRY = 111.25ns;
  localparam int APB_LEAVE_PCLK = 6;
  localparam int CORE_LEAVE_PCLK = 7;

  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_THRESH1 = 12'h010;
  localparam logic [11:0] ADDR_THRESH2 = 12'h014;
  localparam logic [11:0] ADDR_THRESH3 = 12'h018;
  localparam logic [11:0] ADDR_COEF_WRITE = 12'h040;
  localparam logic [31:0] RESET_THRESH1 = 32'h0000_0400;
  localparam logic [31:0] RESET_THRESH2 = 32'h0000_1000;
  localparam logic [31:0] PROGRAMMED_THRESH1 = 32'h0000_0777;
  localparam logic [31:0] PROGRAMMED_THRESH2 = 32'h0000_0BEE;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = 12'd0;
  logic [31:0] apb_pwdata = 32'd0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic iq_ready;
  logic pwr_valid;
  logic [31:0] pwr_data;
  logic [15:0] scan_out;

  // idle streams
  balcarce_cf dut (
    .clk(clk),
    .rst_n(rst_n),
    .iq_valid(1'b0),
    .iq_ready(iq_ready),
    .iq_data(64'd0),
    .iq_firing(3'd0),
    .iq_segment_start(1'b0),
    .pwr_valid(pwr_valid),
    .pwr_ready(1'b1),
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
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  always #CLK_HALF clk = ~clk;
  always #PCLK_HALF pclk = ~pclk;

  int errors = 0;
  int checks = 0;
  int trials = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("error at %t: %s", $realtime, message);
  endfunction

  function automatic void expect_true(bit condition, string message);
    checks++;
    if (!condition) fail(message);
  endfunction

  int pcycle = 0;
  always @(posedge pclk) pcycle <= pcycle + 1;

  // apb_pready low once the APB side must see a reset
  // A rising edge samples the cycle before it, so a cycle is judged only when it began after the
  // latest time at which the reset is seen.
  bit watching = 1'b0;
  realtime presetn_fall = 0.0;
  realtime rst_n_fall = 0.0;

  always @(negedge presetn) presetn_fall = $realtime;
  always @(negedge rst_n) rst_n_fall = $realtime;

  always @(posedge pclk) begin
    if (watching) begin
      if ($isunknown({apb_pready, apb_pslverr})) fail("apb_pready or apb_pslverr unknown");
      if (!presetn && $realtime - presetn_fall > APB_ENTRY + 2 * PCLK_HALF && apb_pready !== 1'b0)
        fail("apb_pready high during an APB reset");
      if (!rst_n && $realtime - rst_n_fall > CORE_ENTRY + 2 * PCLK_HALF && apb_pready !== 1'b0)
        fail("apb_pready high during a core reset");
    end
  end

  // APB master
  // It drives on the falling edge of pclk and samples on the rising one, so it never races the
  // block's flops. Cycles are counted from the start of the current trial.
  int trial_start = 0;
  bit last_error;
  logic [31:0] last_read;
  int last_end;

  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data);
    int waited;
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
    if (waited >= WAIT_LIMIT) fail($sformatf("access to %03h not answered within %0d pclk cycles", address, WAIT_LIMIT));
    last_error = apb_pslverr;
    last_read = apb_prdata;
    last_end = pcycle - trial_start;
    if (last_error) expect_true(last_read == 32'd0, $sformatf("apb_prdata %08h with apb_pslverr", last_read));
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic read_register(input logic [11:0] address);
    @(negedge pclk);
    trial_start = pcycle;
    transfer(1'b0, address, 32'd0);
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string what);
    read_register(address);
    expect_true(!last_error && last_read == expected,
                $sformatf("%s: %03h read %08h with apb_pslverr %0d, expected %08h", what, address, last_read,
                          last_error, expected));
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] value);
    @(negedge pclk);
    trial_start = pcycle;
    transfer(1'b1, address, value);
    expect_true(!last_error, $sformatf("write of %08h to %03h ended with apb_pslverr", value, address));
  endtask

  task automatic wait_status(input int bit_index, input string name);
    int reads;
    reads = 0;
    do begin
      read_register(ADDR_STATUS);
      reads++;
    end while (!(last_read[bit_index] === 1'b1 && !last_error) && reads < 64);
    expect_true(reads < 64, $sformatf("STATUS.%s not set after %0d reads", name, reads));
  endtask

  // one transfer against resets
  // Each time is a count of pclk falling edges from the trial's start, NONE leaves a reset out,
  // and each reset pin is held low for its given number of pclk cycles.
  task automatic trial(input int core_fall, input int core_low, input int apb_fall, input int apb_low,
                       input int setup, input bit write, input logic [11:0] address, input logic [31:0] data);
    bit error;
    logic [31:0] read;
    int end_cycle;
    @(negedge pclk);
    trial_start = pcycle;
    trials++;
    fork
      begin
        if (core_fall != NONE) begin
          repeat (core_fall) @(negedge pclk);
          rst_n = 1'b0;
          repeat (core_low) @(negedge pclk);
          rst_n = 1'b1;
        end
      end
      begin
        if (apb_fall != NONE) begin
          repeat (apb_fall) @(negedge pclk);
          presetn = 1'b0;
          repeat (apb_low) @(negedge pclk);
          presetn = 1'b1;
        end
      end
      begin
        repeat (setup) @(negedge pclk);
        transfer(write, address, data);
      end
    join
    error = last_error;
    read = last_read;
    end_cycle = last_end;
    wait_status(1, "CONFIGURED");
    last_error = error;
    last_read = read;
    last_end = end_cycle;
  endtask

  // setup phases from the middle of a reset to past its end
  // Reads whose setup phase the reset hides all end together, in the second cycle after the APB
  // side leaves the reset, and every later read ends one cycle after its setup phase. The common
  // end therefore gives the first cycle out of reset, which the sweep must straddle.
  int apb_read_end = 0;
  int core_read_end = 0;

  task automatic sweep(input bit core, input int first_setup, input int last_setup, input int leave_limit,
                       output int common_end);
    string name;
    int fall;
    int rise;
    int ends [int];
    int out_of_reset;
    logic [31:0] expected;
    logic [31:0] value;
    name = core ? "rst_n" : "presetn";
    fall = 0;
    rise = fall + RESET_PCLK_CYCLES;

    for (int setup = first_setup; setup <= last_setup; setup++) begin
      write_register(ADDR_THRESH2, PROGRAMMED_THRESH2);
      expected = core ? PROGRAMMED_THRESH2 : RESET_THRESH2;
      if (core) trial(fall, RESET_PCLK_CYCLES, NONE, 0, setup, 1'b0, ADDR_THRESH2, 32'd0);
      else trial(NONE, 0, fall, RESET_PCLK_CYCLES, setup, 1'b0, ADDR_THRESH2, 32'd0);
      ends[setup] = last_end;
      expect_true(!last_error && last_read == expected,
                  $sformatf("%s, read set up in cycle %0d of the pin rise: %08h with apb_pslverr %0d, expected %08h",
                            name, setup - rise, last_read, last_error, expected));
    end

    common_end = ends[first_setup];
    out_of_reset = common_end - 1;
    expect_true(out_of_reset > first_setup && out_of_reset <= last_setup,
                $sformatf("%s: the sweep from cycle %0d to %0d of the pin rise does not straddle the end of the reset",
                          name, first_setup - rise, last_setup - rise));
    expect_true(out_of_reset - rise <= leave_limit,
                $sformatf("%s: the APB side left reset in cycle %0d of the pin rise, at most %0d allowed", name,
                          out_of_reset - rise, leave_limit));
    foreach (ends[setup]) begin
      expect_true(ends[setup] == (setup < out_of_reset ? out_of_reset : setup) + 1,
                  $sformatf("%s, read set up in cycle %0d of the pin rise ended in cycle %0d, expected %0d", name,
                            setup - rise, ends[setup] - rise, (setup < out_of_reset ? out_of_reset : setup) + 1 - rise));
    end

    for (int setup = first_setup; setup <= last_setup; setup++) begin
      write_register(ADDR_THRESH1, PROGRAMMED_THRESH1);
      value = 32'h0000_0100 + 32'(setup);
      if (core) trial(fall, RESET_PCLK_CYCLES, NONE, 0, setup, 1'b1, ADDR_THRESH1, value);
      else trial(NONE, 0, fall, RESET_PCLK_CYCLES, setup, 1'b1, ADDR_THRESH1, value);
      expect_true(!last_error, $sformatf("%s, write set up in cycle %0d of the pin rise ended with apb_pslverr", name,
                                         setup - rise));
      expect_true(last_end - rise <= WRITE_LIMIT,
                  $sformatf("%s, write set up in cycle %0d of the pin rise ended in cycle %0d", name, setup - rise,
                            last_end - rise));
      expect_read(ADDR_THRESH1, value, $sformatf("%s, after a write set up in cycle %0d of the pin rise", name,
                                                 setup - rise));
    end

    $display("%s alone for %0d pclk cycles: setup phases from cycle %0d to %0d of the pin rise served, the APB side left reset in cycle %0d",
             name, RESET_PCLK_CYCLES, first_setup - rise, last_setup - rise, out_of_reset - rise);
  endtask

  // settings write open when a reset pin falls
  task automatic interrupted(input bit core, input int fall, input int common_end);
    string name;
    int rise;
    name = core ? "rst_n" : "presetn";
    rise = fall + RESET_PCLK_CYCLES;
    write_register(ADDR_THRESH1, PROGRAMMED_THRESH1);
    if (core) trial(fall, RESET_PCLK_CYCLES, NONE, 0, 0, 1'b1, ADDR_THRESH1, 32'h0000_0ABC);
    else trial(NONE, 0, fall, RESET_PCLK_CYCLES, 0, 1'b1, ADDR_THRESH1, 32'h0000_0ABC);
    expect_true(last_end > rise, $sformatf("%s, write open at the pin fall: ended in cycle %0d, before the pin rose",
                                           name, last_end));
    expect_true(last_error, $sformatf("%s, write open at the pin fall: ended without apb_pslverr", name));
    expect_true(last_end - rise == common_end - RESET_PCLK_CYCLES,
                $sformatf("%s, write open at the pin fall: ended in cycle %0d of the pin rise, expected %0d", name,
                          last_end - rise, common_end - RESET_PCLK_CYCLES));
    $display("%s, settings write open at the pin fall in cycle %0d of its transfer: apb_pslverr %0d in cycle %0d of the pin rise",
             name, fall, last_error, last_end - rise);
    expect_read(ADDR_THRESH1, core ? PROGRAMMED_THRESH1 : RESET_THRESH1,
                $sformatf("%s, after a write open at the pin fall", name));
  endtask

  // master reset with the block, which drops apb_psel
  task automatic abandoned();
    trials++;
    write_register(ADDR_THRESH1, PROGRAMMED_THRESH1);
    @(negedge pclk);
    trial_start = pcycle;
    presetn = 1'b0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = ADDR_THRESH1;
    apb_pwdata = 32'h0000_0ABC;
    @(negedge pclk);
    apb_penable = 1'b1;
    repeat (5) @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    @(negedge pclk);
    fork
      begin
        repeat (RESET_PCLK_CYCLES - 7) @(negedge pclk);
        presetn = 1'b1;
      end
      transfer(1'b1, ADDR_THRESH3, 32'h0000_0CDE);
    join
    expect_true(!last_error, "presetn, transfer after an abandoned one ended with apb_pslverr");
    $display("presetn, settings write abandoned in the reset and another set up in it: apb_pslverr %0d in cycle %0d of the pin rise",
             last_error, last_end - RESET_PCLK_CYCLES);
    wait_status(1, "CONFIGURED");
    expect_read(ADDR_THRESH3, 32'h0000_0CDE, "presetn, after a transfer that followed an abandoned one");
    expect_read(ADDR_THRESH1, RESET_THRESH1, "presetn, after an abandoned write");
  endtask

  task automatic run_all();
    // setup phase in a reset or just after it
    sweep(1'b0, 5, RESET_PCLK_CYCLES + 8, APB_LEAVE_PCLK, apb_read_end);
    sweep(1'b1, 7, RESET_PCLK_CYCLES + 10, CORE_LEAVE_PCLK, core_read_end);

    // transfer open when a reset pin falls
    interrupted(1'b0, 0, apb_read_end);
    interrupted(1'b0, 1, apb_read_end);
    interrupted(1'b1, 0, core_read_end);
    interrupted(1'b1, 1, core_read_end);
    abandoned();

    // read set up during a core reset and still waiting when presetn falls
    write_register(ADDR_THRESH2, PROGRAMMED_THRESH2);
    trial(0, 2 * RESET_PCLK_CYCLES, 9, RESET_PCLK_CYCLES, 7, 1'b0, ADDR_THRESH2, 32'd0);
    expect_true(!last_error && last_read == RESET_THRESH2,
                $sformatf("both resets, read waiting when presetn fell: %08h with apb_pslverr %0d, expected %08h",
                          last_read, last_error, RESET_THRESH2));
    expect_true(last_end > 9 + RESET_PCLK_CYCLES, "both resets, read waiting when presetn fell: ended before its end");
    $display("both resets, read set up in rst_n and waiting when presetn fell: apb_pslverr %0d in cycle %0d of the presetn rise",
             last_error, last_end - 9 - RESET_PCLK_CYCLES);

    // coefficient write judged in the first cycle after the reset, while IDLE still reads 0
    trial(NONE, 0, 0, RESET_PCLK_CYCLES, 5, 1'b1, ADDR_COEF_WRITE, 32'd3);
    expect_true(last_error, "presetn, COEF_WRITE set up in the reset ended without apb_pslverr");
    $display("presetn, COEF_WRITE set up in the reset: apb_pslverr %0d in cycle %0d of the pin rise", last_error,
             last_end - RESET_PCLK_CYCLES);
    wait_status(0, "IDLE");
    write_register(ADDR_COEF_WRITE, 32'd3);
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);

    // both resets, then the refresh
    fork
      repeat (RESET_CLK_CYCLES) @(posedge clk);
      repeat (RESET_PCLK_CYCLES) @(posedge pclk);
    join
    @(negedge pclk);
    rst_n = 1'b1;
    presetn = 1'b1;
    wait_status(1, "CONFIGURED");
    watching = 1'b1;

    run_all();

    watching = 1'b0;
    if (errors > 0) begin
      $display("APB RESET FAIL: %0d of %0d checks failed in %0d trials", errors, checks, trials);
      $fatal(1);
    end
    $display("APB RESET PASS: %0d checks in %0d trials, %0d pclk cycles", checks, trials, pcycle);
    $finish;
  end

  initial begin
    #2ms;
    $display("APB RESET FAIL: not finished after 2 ms of simulated time");
    $fatal(1);
  end

endmodule
