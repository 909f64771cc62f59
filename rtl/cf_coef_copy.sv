module cf_coef_copy (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         request_valid,
  input  logic         request_lane,
  input  logic [5:0]   request_matrix,
  output logic [1:0]   row_valid,
  output logic [2:0]   row_index,
  output logic [191:0] row_data,
  input  logic         load_valid,
  input  logic [8:0]   load_address,
  input  logic [191:0] load_data
);

  // second lane one cycle late
  // Its requests come an even number of cycles after the first lane's, so this
  // delay puts its rows on the opposite cycle parity.
  logic       late_valid;
  logic [5:0] late_matrix;

  always_ff @(posedge clk) begin
    if (rst) begin
      late_valid  <= 1'b0;
      late_matrix <= '0;
    end else begin
      late_valid  <= request_valid & request_lane;
      late_matrix <= request_matrix;
    end
  end

  // row sequencers
  logic [1:0] start;
  logic [5:0] start_matrix [2];
  logic [1:0] busy;
  logic [3:0] step [2];
  logic [5:0] matrix [2];
  logic [1:0] issue;
  logic [8:0] issue_address [2];

  assign start[0]        = request_valid & ~request_lane;
  assign start[1]        = late_valid;
  assign start_matrix[0] = request_matrix;
  assign start_matrix[1] = late_matrix;

  for (genvar l = 0; l < 2; l++) begin : g_sequencer
    assign issue[l]         = start[l] | (busy[l] & ~step[l][0]);
    assign issue_address[l] = start[l] ? {start_matrix[l], 3'd0} : {matrix[l], step[l][3:1]};

    always_ff @(posedge clk) begin
      if (rst) begin
        busy[l]   <= 1'b0;
        step[l]   <= '0;
        matrix[l] <= '0;
      end else if (start[l]) begin
        busy[l]   <= 1'b1;
        step[l]   <= 4'd1;
        matrix[l] <= start_matrix[l];
      end else if (busy[l]) begin
        busy[l] <= step[l] != 4'd14;
        step[l] <= step[l] + 4'd1;
      end
    end
  end

  // macro port registers
  logic         macro_enable;
  logic         macro_read;
  logic         macro_write;
  logic [8:0]   macro_address;
  logic [191:0] macro_write_data;
  logic         read_lane;
  logic [2:0]   read_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      macro_enable  <= 1'b0;
      macro_read    <= 1'b0;
      macro_write   <= 1'b0;
      macro_address <= '0;
      read_lane     <= 1'b0;
      read_row      <= '0;
    end else begin
      macro_enable  <= |issue | load_valid;
      macro_read    <= |issue;
      macro_write   <= load_valid & ~|issue;
      macro_address <= issue[0] ? issue_address[0] : issue[1] ? issue_address[1] : load_address;
      read_lane     <= ~issue[0];
      read_row      <= issue[0] ? issue_address[0][2:0] : issue_address[1][2:0];
    end
  end

  // write data
  // load_valid comes from a register of the APB block with no logic between,
  // so it drives the gate directly
  logic write_clk;

  cf_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (load_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    macro_write_data <= load_data;
  end

  // macros
  logic [63:0] read_data [3];

  cf_sram_512x64 u_ram0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (macro_enable),
    .write      (macro_write),
    .read       (macro_read),
    .address    (macro_address),
    .write_data (macro_write_data[63:0]),
    .read_data  (read_data[0])
  );

  cf_sram_512x64 u_ram1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (macro_enable),
    .write      (macro_write),
    .read       (macro_read),
    .address    (macro_address),
    .write_data (macro_write_data[127:64]),
    .read_data  (read_data[1])
  );

  cf_sram_512x64 u_ram2 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (macro_enable),
    .write      (macro_write),
    .read       (macro_read),
    .address    (macro_address),
    .write_data (macro_write_data[191:128]),
    .read_data  (read_data[2])
  );

  // read tags
  logic       capture_enable;
  logic       capture_lane;
  logic [2:0] capture_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_enable <= 1'b0;
      capture_lane   <= 1'b0;
      capture_row    <= '0;
      row_valid      <= '0;
      row_index      <= '0;
    end else begin
      capture_enable <= macro_read;
      capture_lane   <= read_lane;
      capture_row    <= read_row;
      row_valid      <= {capture_enable & capture_lane, capture_enable & ~capture_lane};
      row_index      <= capture_row;
    end
  end

  // capture at the macro pins
  // These flops take the read data straight from the macros with neither reset
  // nor enable, so their gate alone decides when they load.
  logic capture_clk;

  cf_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_enable | rst),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    row_data <= {read_data[2], read_data[1], read_data[0]};
  end

`ifndef SYNTHESIS
  // Shift leaves the gated registers in states that no reset gives, and the unit keeps
  // them until its reset, so the checks rest from the first shift cycle to that reset.
  logic shifted = 1'b0;
  wire  scan_shift = scan_en === 1'b1 || shifted;

  always_ff @(posedge clk) shifted <= scan_en === 1'b1 || (shifted && rst !== 1'b1);

  // one access per cycle
  single_access : assert property (@(posedge clk) disable iff (rst !== 1'b0 || scan_shift) !(issue[0] && issue[1]) && !((|issue) && load_valid));

  no_restart : assert property (@(posedge clk) disable iff (rst !== 1'b0 || scan_shift) !(start[0] && busy[0]) && !(start[1] && busy[1]));
`endif

endmodule
