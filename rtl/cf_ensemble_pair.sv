module cf_ensemble_pair (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        write_request,
  input  logic        write_set,
  input  logic [8:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_request,
  input  logic        read_set,
  input  logic [8:0]  read_address,
  output logic [63:0] selected_data
);

  logic        write_a;
  logic        write_b;
  logic        read_a;
  logic        read_b;
  logic        enable_pin_a;
  logic        enable_pin_b;
  logic        write_pin_a;
  logic        write_pin_b;
  logic        read_pin_a;
  logic        read_pin_b;
  logic [8:0]  address_pin_a;
  logic [8:0]  address_pin_b;
  logic [63:0] write_data_pin;
  logic [63:0] read_data_a;
  logic [63:0] read_data_b;
  logic        capture_enable_a;
  logic        capture_enable_b;
  logic        capture_clk_a;
  logic        capture_clk_b;
  logic [63:0] capture_a;
  logic [63:0] capture_b;
  logic        select_b;
  logic        select_load;
  logic        select_clk;

  assign write_a = write_request & ~write_set;
  assign write_b = write_request & write_set;
  assign read_a = read_request & ~read_set;
  assign read_b = read_request & read_set;

  // macro pin registers
  always_ff @(posedge clk) begin
    if (rst) begin
      enable_pin_a <= 1'b0;
      enable_pin_b <= 1'b0;
      write_pin_a <= 1'b0;
      write_pin_b <= 1'b0;
      read_pin_a <= 1'b0;
      read_pin_b <= 1'b0;
      address_pin_a <= '0;
      address_pin_b <= '0;
      write_data_pin <= '0;
    end else begin
      enable_pin_a <= write_a | read_a;
      enable_pin_b <= write_b | read_b;
      write_pin_a <= write_a;
      write_pin_b <= write_b;
      read_pin_a <= read_a;
      read_pin_b <= read_b;
      address_pin_a <= write_a ? write_address : read_address;
      address_pin_b <= write_b ? write_address : read_address;
      if (write_request) begin
        write_data_pin <= write_data;
      end
    end
  end

  // macros
  cf_sram_512x64 u_ram_a (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (enable_pin_a),
    .write      (write_pin_a),
    .read       (read_pin_a),
    .address    (address_pin_a),
    .write_data (write_data_pin),
    .read_data  (read_data_a)
  );

  cf_sram_512x64 u_ram_b (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (enable_pin_b),
    .write      (write_pin_b),
    .read       (read_pin_b),
    .address    (address_pin_b),
    .write_data (write_data_pin),
    .read_data  (read_data_b)
  );

  // capture gates
  always_ff @(posedge clk) begin
    if (rst) begin
      capture_enable_a <= 1'b0;
      capture_enable_b <= 1'b0;
    end else begin
      capture_enable_a <= read_pin_a;
      capture_enable_b <= read_pin_b;
    end
  end

  cf_clock_gate u_gate_a (
    .clk         (clk),
    .enable      (capture_enable_a | rst),
    .test_enable (scan_en),
    .gated_clk   (capture_clk_a)
  );

  cf_clock_gate u_gate_b (
    .clk         (clk),
    .enable      (capture_enable_b | rst),
    .test_enable (scan_en),
    .gated_clk   (capture_clk_b)
  );

  // capture at the macro pins
  // these flops have no reset, so that nothing sits between the read data pins
  // and their inputs, and they are used only after a read has loaded them
  always_ff @(posedge capture_clk_a) begin
    capture_a <= read_data_a;
  end

  always_ff @(posedge capture_clk_b) begin
    capture_b <= read_data_b;
  end

  // set select
  // selected_data loads only in the cycle after a capture and holds otherwise,
  // because the corner turn samples it only then
  always_ff @(posedge clk) begin
    if (rst) begin
      select_b <= 1'b0;
      select_load <= 1'b0;
    end else begin
      select_b <= capture_enable_b;
      select_load <= capture_enable_a | capture_enable_b;
    end
  end

  cf_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (select_load | rst),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    if (rst) begin
      selected_data <= '0;
    end else begin
      selected_data <= select_b ? capture_b : capture_a;
    end
  end

`ifndef SYNTHESIS
  // Shift leaves the gated registers in states that no reset gives, and the unit keeps
  // them until its reset, so the checks rest from the first shift cycle to that reset.
  logic shifted = 1'b0;
  wire  scan_shift = scan_en === 1'b1 || shifted;

  always_ff @(posedge clk) shifted <= scan_en === 1'b1 || (shifted && rst !== 1'b1);

  one_access_a : assert property (@(posedge clk) disable iff (rst !== 1'b0 || scan_shift) !(write_a && read_a));

  one_access_b : assert property (@(posedge clk) disable iff (rst !== 1'b0 || scan_shift) !(write_b && read_b));
`endif

endmodule
