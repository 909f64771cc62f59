module cf_gate_phase_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int SEGMENTS = 4;
  localparam int BEATS = 2048;
  localparam int WORDS = 512;
  localparam int ROWS = 512;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic iq_valid = 1'b0;
  logic iq_ready;
  logic [63:0] iq_data = '0;
  logic [2:0] iq_firing = '0;
  logic iq_segment_start = 1'b0;
  logic pwr_valid;
  logic pwr_ready = 1'b0;
  logic [31:0] pwr_data;
  logic pclk = 1'b0;
  logic presetn = 1'b0;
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

  real clk_period = 7.1429;
  real pclk_period = 20.0;
  int errors = 0;
  int received = 0;
  longint cycle = 0;

  logic [191:0] coefficients [ROWS];
  logic [63:0] beats [SEGMENTS][BEATS];
  logic [31:0] expected [SEGMENTS][WORDS];

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #1.3;
    forever #(pclk_period / 2.0) pclk = ~pclk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // scan_en pulses
  // Every clock gate passes its enable while clk is low and holds it from the rising
  // edge, so a pulse on scan_en across the falling edge of clk, over before the next
  // rising edge, must change nothing. A gate on the inverted clock holds the pulse
  // from the falling edge instead and loads its registers there.
  always @(posedge clk) begin
    #(clk_period * 3.0 / 8.0) scan_en = 1'b1;
    #(clk_period / 4.0) scan_en = 1'b0;
  end

  // backpressure, 40 of every 512 cycles, so that the output fifo is written
  always @(posedge clk) begin
    #1 pwr_ready = (cycle % 512) >= 40;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("%t error: %s", $realtime, message);
    end
  endtask

  // apb
  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data);
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    do @(posedge pclk); while (!apb_pready);
    read_data = apb_prdata;
    if (apb_pslverr) begin
      fail($sformatf("apb_pslverr on address 0x%03h", address));
    end
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    apb_transfer(1'b1, address, data, unused);
  endtask

  task automatic wait_status(input logic [31:0] mask);
    logic [31:0] status;
    do apb_transfer(1'b0, 12'h008, 32'd0, status); while ((status & mask) != mask);
  endtask

  // input stream
  task automatic send_segment(input int segment);
    for (int n = 0; n < BEATS; n++) begin
      iq_valid = 1'b1;
      iq_data = beats[segment][n];
      iq_firing = 3'(n >> 8);
      iq_segment_start = n == 0;
      do @(posedge clk); while (!iq_ready);
      #1;
    end
    iq_valid = 1'b0;
    iq_segment_start = 1'b0;
  endtask

  // output check
  always @(posedge clk) begin
    if (rst_n && pwr_valid && pwr_ready) begin
      if (received >= SEGMENTS * WORDS) begin
        fail($sformatf("word 0x%08h after the last expected one", pwr_data));
      end else if (pwr_data !== expected[received / WORDS][received % WORDS]) begin
        fail($sformatf("segment %0d pixel %0d: 0x%08h, expected 0x%08h", received / WORDS, received % WORDS,
                       pwr_data, expected[received / WORDS][received % WORDS]));
      end
      received <= received + 1;
    end
  end

  // watchdog
  initial begin
    #3ms;
    $display("BENCH FAIL: %0d of %0d words after 3 ms", received, SEGMENTS * WORDS);
    $finish;
  end

  // model's table, segments and words under the default settings
  task automatic read_cases();
    logic [63:0] file_beats [BEATS];
    logic [31:0] file_words [WORDS];
    $readmemh("tests/cases/coef_base.hex", coefficients);
    for (int k = 0; k < SEGMENTS; k++) begin
      $readmemh($sformatf("tests/cases/segment%0d_iq.hex", k), file_beats);
      $readmemh($sformatf("tests/cases/segment%0d_default.hex", k), file_words);
      for (int n = 0; n < BEATS; n++) begin
        beats[k][n] = file_beats[n];
      end
      for (int p = 0; p < WORDS; p++) begin
        expected[k][p] = file_words[p];
      end
    end
  endtask

  initial begin
    string test_name = "gate_phase";
    void'($value$plusargs("test=%s", test_name));
    if (test_name != "gate_phase") begin
      $display("BENCH FAIL: unknown test %s", test_name);
      $finish;
    end
    read_cases();

    // both resets at their minimum length and more
    #400;
    rst_n = 1'b1;
    presetn = 1'b1;
    wait_status(32'h3);

    // table, then the default settings with ENABLE
    for (int r = 0; r < ROWS; r++) begin
      for (int i = 0; i < 6; i++) begin
        apb_write(12'h020 + 12'(4 * i), coefficients[r][32*i +: 32]);
      end
      apb_write(12'h040, 32'(r));
    end
    apb_write(12'h004, 32'h0000_1001);

    for (int k = 0; k < SEGMENTS; k++) begin
      send_segment(k);
    end

    wait (received == SEGMENTS * WORDS);
    repeat (200) @(posedge clk);
    if (errors == 0) begin
      $display("gate phase: %0d words as the model gives them, scan_en pulsed across every falling edge of clk", received);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
