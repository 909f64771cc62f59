module cf_lane (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         pixel_load,
  input  logic [255:0] pixel_samples,
  input  logic         pixel_first,
  input  logic         pixel_last,
  input  logic [4:0]   out_shift,
  input  logic         bin_valid,
  input  logic [3:0]   vel_bin,
  input  logic [1:0]   cb_bin,
  input  logic         row_valid,
  input  logic [2:0]   row_index,
  input  logic [191:0] row_data,
  output logic         result_valid,
  output logic [31:0]  result_word
);

  // clock gate
  logic lane_clk;
  logic busy;

  cf_clock_gate u_gate (
    .clk         (clk),
    .enable      (busy | rst),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // pipeline flags
  logic coef_valid;
  logic coef_first;
  logic coef_last;
  logic upper_valid;
  logic upper_first;
  logic upper_last;
  logic product_valid;
  logic product_upper;
  logic product_first;
  logic product_last;
  logic row_sum_valid;
  logic row_sum_first;
  logic row_sum_last;
  logic part_valid;
  logic part_first;
  logic part_last;
  logic square_valid;
  logic square_first;
  logic square_last;
  logic power_valid;
  logic head_valid;
  logic tail_valid;
  logic advance;

  assign advance = coef_valid & coef_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      coef_valid    <= 1'b0;
      coef_first    <= 1'b0;
      coef_last     <= 1'b0;
      upper_valid   <= 1'b0;
      upper_first   <= 1'b0;
      upper_last    <= 1'b0;
      product_valid <= 1'b0;
      product_upper <= 1'b0;
      product_first <= 1'b0;
      product_last  <= 1'b0;
      row_sum_valid <= 1'b0;
      row_sum_first <= 1'b0;
      row_sum_last  <= 1'b0;
      part_valid    <= 1'b0;
      part_first    <= 1'b0;
      part_last     <= 1'b0;
      square_valid  <= 1'b0;
      square_first  <= 1'b0;
      square_last   <= 1'b0;
      power_valid   <= 1'b0;
      result_valid  <= 1'b0;
    end else begin
      coef_valid    <= row_valid;
      coef_first    <= row_index == 3'd0;
      coef_last     <= row_index == 3'd7;
      upper_valid   <= coef_valid;
      upper_first   <= coef_first;
      upper_last    <= coef_last;
      product_valid <= coef_valid | upper_valid;
      product_upper <= upper_valid;
      product_first <= upper_valid ? upper_first : coef_first;
      product_last  <= upper_valid ? upper_last : coef_last;
      row_sum_valid <= product_valid & product_upper;
      row_sum_first <= product_first;
      row_sum_last  <= product_last;
      part_valid    <= row_sum_valid;
      part_first    <= row_sum_first;
      part_last     <= row_sum_last;
      square_valid  <= part_valid;
      square_first  <= part_first;
      square_last   <= part_last;
      power_valid   <= square_valid & square_last;
      result_valid  <= power_valid;
    end
  end

  assign busy = pixel_load | head_valid | tail_valid | coef_valid | upper_valid | product_valid
              | row_sum_valid | part_valid | square_valid | power_valid;

  // pixel buffer
  // The head pixel feeds the multiplier operands. The next pixel waits in the
  // tail and moves up in the cycle after the head's last row arrives.
  logic [255:0] head_samples;
  logic [255:0] tail_samples;
  logic         head_first;
  logic         head_last;
  logic [4:0]   head_shift;
  logic         head_binned;
  logic [5:0]   head_bins;
  logic         tail_first;
  logic         tail_last;
  logic [4:0]   tail_shift;
  logic         tail_binned;
  logic [5:0]   tail_bins;
  logic         load_head;
  logic         pixel_taken;
  logic         head_fill;

  assign load_head = pixel_load & (advance ? ~tail_valid : ~head_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid  <= 1'b0;
      head_first  <= 1'b0;
      head_last   <= 1'b0;
      head_shift  <= '0;
      head_binned <= 1'b0;
      head_bins   <= '0;
      tail_valid  <= 1'b0;
      tail_first  <= 1'b0;
      tail_last   <= 1'b0;
      tail_shift  <= '0;
      tail_binned <= 1'b0;
      tail_bins   <= '0;
      pixel_taken <= 1'b0;
      head_fill   <= 1'b0;
    end else begin
      if (advance) begin
        head_valid  <= tail_valid | pixel_load;
        head_first  <= tail_first;
        head_last   <= tail_last;
        head_shift  <= tail_shift;
        head_binned <= tail_binned | (bin_valid & tail_valid);
        head_bins   <= tail_binned ? tail_bins : {cb_bin, vel_bin};
        tail_valid  <= tail_valid & pixel_load;
        tail_binned <= 1'b0;
      end else begin
        if (pixel_load & ~head_valid)
          head_valid <= 1'b1;
        if (bin_valid & ~head_binned) begin
          head_binned <= 1'b1;
          head_bins   <= {cb_bin, vel_bin};
        end
        if (pixel_load & head_valid)
          tail_valid <= 1'b1;
        if (bin_valid & head_binned) begin
          tail_binned <= 1'b1;
          tail_bins   <= {cb_bin, vel_bin};
        end
      end

      if (load_head) begin
        head_first  <= pixel_first;
        head_last   <= pixel_last;
        head_shift  <= out_shift;
        head_binned <= 1'b0;
      end

      if (pixel_load) begin
        tail_first <= pixel_first;
        tail_last  <= pixel_last;
        tail_shift <= out_shift;
      end

      pixel_taken <= pixel_load;
      head_fill   <= pixel_taken & ~tail_valid;
    end
  end

  // sample buffer gates
  // The samples are taken one cycle after pixel_load, so that both gates open on lane
  // registers. The corner turn holds them for that cycle. A pixel for an empty head
  // reaches it through the tail one cycle later still, long before its first row.
  logic tail_clk;
  logic head_clk;

  cf_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (pixel_taken | rst),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  cf_clock_gate u_head_gate (
    .clk         (clk),
    .enable      ((advance & tail_valid) | head_fill | rst),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge tail_clk) begin
    tail_samples <= pixel_samples;
  end

  always_ff @(posedge head_clk) begin
    head_samples <= tail_samples;
  end

  // multiplier operands
  // The lower half of a row is loaded with the row and the upper half one cycle
  // later, so the multipliers read registers without a half select in front.
  logic [95:0]  coef_operand;
  logic [95:0]  coef_upper;
  logic [127:0] sample_operand;
  logic         upper_clk;

  always_ff @(posedge lane_clk) begin
    if (row_valid) begin
      coef_operand   <= row_data[95:0];
      sample_operand <= head_samples[127:0];
    end else if (coef_valid) begin
      coef_operand   <= coef_upper;
      sample_operand <= head_samples[255:128];
    end
  end

  // upper half gate
  // row_valid comes from the coefficient copy, so the gate opens in every cycle that
  // may carry a row (a head pixel and no row in the cycle before) and row_valid stays
  // the load enable.
  cf_clock_gate u_upper_gate (
    .clk         (clk),
    .enable      ((head_valid & ~coef_valid) | rst),
    .test_enable (scan_en),
    .gated_clk   (upper_clk)
  );

  always_ff @(posedge upper_clk) begin
    if (row_valid)
      coef_upper <= row_data[191:96];
  end

  // column products, four columns a cycle
  logic signed [28:0] product_re [4];
  logic signed [28:0] product_im [4];

  for (genvar k = 0; k < 4; k++) begin : g_column
    logic signed [11:0] c_re;
    logic signed [11:0] c_im;
    logic signed [15:0] x_re;
    logic signed [15:0] x_im;

    assign c_re = coef_operand[24*k +: 12];
    assign c_im = coef_operand[24*k+12 +: 12];
    assign x_re = sample_operand[32*k +: 16];
    assign x_im = sample_operand[32*k+16 +: 16];

    always_ff @(posedge lane_clk) begin
      if (coef_valid | upper_valid) begin
        product_re[k] <= 29'(c_re * x_re) - 29'(c_im * x_im);
        product_im[k] <= 29'(c_re * x_im) + 29'(c_im * x_re);
      end
    end
  end

  // row sum over both halves
  logic signed [30:0] half_re;
  logic signed [30:0] half_im;
  logic signed [31:0] sum_re;
  logic signed [31:0] sum_im;
  logic signed [21:0] row_re;
  logic signed [21:0] row_im;
  logic               half_clk;
  logic               row_clk;

  assign sum_re = 32'(product_re[0]) + 32'(product_re[1]) + 32'(product_re[2]) + 32'(product_re[3])
                + (product_upper ? 32'(half_re) : 32'sd0);
  assign sum_im = 32'(product_im[0]) + 32'(product_im[1]) + 32'(product_im[2]) + 32'(product_im[3])
                + (product_upper ? 32'(half_im) : 32'sd0);

  cf_clock_gate u_half_gate (
    .clk         (clk),
    .enable      ((product_valid & ~product_upper) | rst),
    .test_enable (scan_en),
    .gated_clk   (half_clk)
  );

  cf_clock_gate u_row_gate (
    .clk         (clk),
    .enable      ((product_valid & product_upper) | rst),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge half_clk) begin
    half_re <= 31'(sum_re);
    half_im <= 31'(sum_im);
  end

  always_ff @(posedge row_clk) begin
    row_re <= sum_re[31:10];
    row_im <= sum_im[31:10];
  end

  // squared magnitude in two steps
  // Each part is split at bit 11, y^2 = h^2 * 2^22 + h * l * 2^12 + l^2, so that
  // the products and their sum fall in separate stages.
  logic signed [10:0] high_re;
  logic signed [10:0] high_im;
  logic signed [11:0] low_re;
  logic signed [11:0] low_im;
  logic [20:0]        high_square_re;
  logic [20:0]        high_square_im;
  logic signed [21:0] cross_re;
  logic signed [21:0] cross_im;
  logic [21:0]        low_square_re;
  logic [21:0]        low_square_im;
  logic [43:0]        square;
  logic               part_clk;
  logic               square_clk;

  assign high_re = row_re[21:11];
  assign high_im = row_im[21:11];
  assign low_re  = {1'b0, row_re[10:0]};
  assign low_im  = {1'b0, row_im[10:0]};

  cf_clock_gate u_part_gate (
    .clk         (clk),
    .enable      (row_sum_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (part_clk)
  );

  cf_clock_gate u_square_gate (
    .clk         (clk),
    .enable      (part_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (square_clk)
  );

  always_ff @(posedge part_clk) begin
    high_square_re <= 21'(high_re * high_re);
    high_square_im <= 21'(high_im * high_im);
    cross_re       <= 22'(high_re * low_re);
    cross_im       <= 22'(high_im * low_im);
    low_square_re  <= 22'(low_re * low_re);
    low_square_im  <= 22'(low_im * low_im);
  end

  always_ff @(posedge square_clk) begin
    square <= ({23'd0, high_square_re} << 22) + (44'(cross_re) << 12) + {22'd0, low_square_re}
            + ({23'd0, high_square_im} << 22) + (44'(cross_im) << 12) + {22'd0, low_square_im};
  end

  // row accumulation
  logic [46:0] power_sum;
  logic        power_clk;

  cf_clock_gate u_power_gate (
    .clk         (clk),
    .enable      (square_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (power_clk)
  );

  always_ff @(posedge power_clk) begin
    power_sum <= (square_first ? 47'd0 : power_sum) + {3'd0, square};
  end

  // pixel fields for the output word
  logic       done_first;
  logic       done_last;
  logic [4:0] done_shift;
  logic [5:0] done_bins;

  always_ff @(posedge clk) begin
    if (rst) begin
      done_first <= 1'b0;
      done_last  <= 1'b0;
      done_shift <= '0;
      done_bins  <= '0;
    end else if (advance) begin
      done_first <= head_first;
      done_last  <= head_last;
      done_shift <= head_shift;
      done_bins  <= head_bins;
    end
  end

  // scale and saturate
  logic [46:0] scaled;

  assign scaled = power_sum >> done_shift;

  always_ff @(posedge lane_clk) begin
    if (rst)
      result_word <= '0;
    else if (power_valid)
      result_word <= {done_last, done_first, done_bins, |scaled[46:24] ? 24'hff_ffff : scaled[23:0]};
  end

`ifndef SYNTHESIS
  // Shift leaves the gated registers in states that no reset gives, and the unit keeps
  // them until its reset, so the checks rest from the first shift cycle to that reset.
  logic shifted = 1'b0;
  wire  scan_shift = scan_en === 1'b1 || shifted;

  always_ff @(posedge clk) shifted <= scan_en === 1'b1 || (shifted && rst !== 1'b1);

  // buffer limits
  buffer_overflow : assert property (@(posedge clk) disable iff (rst !== 1'b0 || scan_shift) !(pixel_load && tail_valid && !advance));

  row_without_pixel : assert property (@(posedge clk) disable iff (rst !== 1'b0 || scan_shift) !(row_valid && !head_valid));

  // gate conditions
  rows_apart : assert property (@(posedge clk) disable iff (rst !== 1'b0 || scan_shift) !(row_valid && coef_valid));

  samples_held : assert property (@(posedge clk) disable iff (rst !== 1'b0 || scan_shift) pixel_taken |-> $stable(pixel_samples));

  tail_settled : assert property (@(posedge clk) disable iff (rst !== 1'b0 || scan_shift) !(advance && pixel_taken));

  head_settled : assert property (@(posedge clk) disable iff (rst !== 1'b0 || scan_shift) !(row_valid && (head_fill || (pixel_taken && !tail_valid))));
`endif

endmodule
