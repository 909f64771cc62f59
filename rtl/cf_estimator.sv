module cf_estimator (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         pair_valid,
  input  logic [511:0] pair_samples,
  input  logic [7:0]   pair_tag,
  input  logic [15:0]  thresh1,
  input  logic [15:0]  thresh2,
  input  logic [15:0]  thresh3,
  output logic         bin_valid,
  output logic         bin_pixel,
  output logic [3:0]   vel_bin,
  output logic [1:0]   cb_bin,
  output logic [15:0]  theta,
  output logic [7:0]   bin_tag
);

  // pair schedule
  // pair_delay[k] is high k+1 cycles after pair_valid. The even pixel of a pair starts
  // with pair_valid and the odd pixel four cycles later, so stage k of the pipeline
  // holds the even pixel when pair_delay[k-1] is high and the odd one when pair_delay[k+3] is.
  logic        unit_clk;
  logic [14:0] pair_delay;
  logic [11:0] stage;
  logic        active;

  assign stage[0] = pair_valid | pair_delay[3];

  for (genvar k = 1; k < 12; k++) begin : g_stage
    assign stage[k] = pair_delay[k - 1] | pair_delay[k + 3];
  end

  assign active = pair_valid | (|pair_delay) | bin_valid;

  cf_clock_gate u_gate (
    .clk         (clk),
    .enable      (active | rst),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      pair_delay <= '0;
    end else begin
      pair_delay <= {pair_delay[13:0], pair_valid};
    end
  end

  // pair settings
  // The corner turn may change the thresholds and the tag in the cycle after pair_valid,
  // so these stay on the unit gate with pair_valid as their load enable.
  logic [15:0] pair_thresh1;
  logic [15:0] pair_thresh2;
  logic [15:0] pair_thresh3;
  logic [7:0]  pair_tag_held;

  always_ff @(posedge unit_clk) begin
    if (pair_valid) begin
      pair_thresh1  <= thresh1;
      pair_thresh2  <= thresh2;
      pair_thresh3  <= thresh3;
      pair_tag_held <= pair_tag;
    end
  end

  // odd pixel
  // The odd half is taken one cycle after pair_valid, so that its gate opens on an
  // estimator register. The corner turn holds the pair until five cycles after pair_valid.
  logic [255:0] odd_samples;
  logic         odd_clk;

  cf_clock_gate u_odd_gate (
    .clk         (clk),
    .enable      (pair_delay[0] | rst),
    .test_enable (scan_en),
    .gated_clk   (odd_clk)
  );

  always_ff @(posedge odd_clk) begin
    odd_samples <= pair_samples[511:256];
  end

  // sample window
  // Each cycle takes samples 2g, 2g+1 and 2g+2 of the pixel. The window shifts by two
  // samples and fills with zeros, so the third sample of the last group is zero and
  // that group carries one lag only.
  logic [255:0] pixel_source;
  logic [191:0] window;
  logic [95:0]  group_source;

  assign pixel_source = pair_valid ? pair_samples[255:0] : odd_samples;
  assign group_source = stage[0] ? pixel_source[95:0] : window[95:0];

  always_ff @(posedge unit_clk) begin
    if (stage[0]) begin
      window <= pixel_source[255:64];
    end else begin
      window <= {64'd0, window[191:64]};
    end
  end

  // operands
  logic signed [15:0] first_i;
  logic signed [15:0] first_q;
  logic signed [15:0] middle_i;
  logic signed [15:0] middle_q;
  logic signed [15:0] last_i;
  logic signed [15:0] last_q;

  assign first_i  = group_source[15:0];
  assign first_q  = group_source[31:16];
  assign middle_i = group_source[47:32];
  assign middle_q = group_source[63:48];
  assign last_i   = group_source[79:64];
  assign last_q   = group_source[95:80];

  logic signed [15:0] operand_first_i;
  logic signed [15:0] operand_first_q;
  logic signed [15:0] operand_middle_i;
  logic signed [15:0] operand_middle_q;
  logic signed [16:0] operand_sum_i;
  logic signed [16:0] operand_sum_q;
  logic signed [16:0] operand_difference_i;
  logic signed [16:0] operand_difference_q;

  // The two lags of a group share the middle sample, so each part of R1 takes two
  // products of the middle sample with a sum or difference of its neighbours.
  always_ff @(posedge unit_clk) begin
    operand_first_i      <= first_i;
    operand_first_q      <= first_q;
    operand_middle_i     <= middle_i;
    operand_middle_q     <= middle_q;
    operand_sum_i        <= 17'(first_i) + 17'(last_i);
    operand_sum_q        <= 17'(first_q) + 17'(last_q);
    operand_difference_i <= 17'(first_i) - 17'(last_i);
    operand_difference_q <= 17'(last_q) - 17'(first_q);
  end

  // products
  logic signed [33:0] real_i;
  logic signed [33:0] real_q;
  logic signed [33:0] imag_i;
  logic signed [33:0] imag_q;
  logic signed [31:0] square_first_i;
  logic signed [31:0] square_first_q;
  logic signed [31:0] square_middle_i;
  logic signed [31:0] square_middle_q;

  assign real_i          = operand_middle_i * operand_sum_i;
  assign real_q          = operand_middle_q * operand_sum_q;
  assign imag_i          = operand_middle_i * operand_difference_q;
  assign imag_q          = operand_middle_q * operand_difference_i;
  assign square_first_i  = operand_first_i * operand_first_i;
  assign square_first_q  = operand_first_q * operand_first_q;
  assign square_middle_i = operand_middle_i * operand_middle_i;
  assign square_middle_q = operand_middle_q * operand_middle_q;

  logic signed [33:0] product_real;
  logic signed [33:0] product_imag;
  logic        [31:0] power_first;
  logic        [31:0] power_middle;

  always_ff @(posedge unit_clk) begin
    product_real <= real_i + real_q;
    product_imag <= imag_i + imag_q;
    power_first  <= square_first_i + square_first_q;
    power_middle <= square_middle_i + square_middle_q;
  end

  // accumulation
  // D is built from the identity |x1 - x0|^2 = |x1|^2 + |x0|^2 - 2 Re(x1 conj(x0)), so every
  // sample power counts twice but the first and the last once. Partial sums of D may be
  // negative, which the 36-bit wrap absorbs because the final D is below 2^36.
  logic               group_first;
  logic               group_last;
  logic signed [35:0] real_term;
  logic        [35:0] first_term;
  logic        [35:0] middle_term;
  logic        [35:0] difference_term;
  logic signed [35:0] sum_real;
  logic signed [35:0] sum_imag;
  logic        [34:0] sum_power;
  logic        [35:0] sum_difference;

  assign group_first     = stage[2];
  assign group_last      = stage[5];
  assign real_term       = 36'(product_real);
  assign first_term      = group_first ? 36'(power_first) : {3'd0, power_first, 1'b0};
  assign middle_term     = group_last ? 36'(power_middle) : {3'd0, power_middle, 1'b0};
  assign difference_term = first_term + middle_term - {real_term[34:0], 1'b0};

  always_ff @(posedge unit_clk) begin
    if (group_first) begin
      sum_real       <= real_term;
      sum_imag       <= 36'(product_imag);
      sum_power      <= 35'(power_first) + 35'(power_middle);
      sum_difference <= difference_term;
    end else begin
      sum_real       <= sum_real + real_term;
      sum_imag       <= sum_imag + 36'(product_imag);
      sum_power      <= sum_power + 35'(power_first) + 35'(power_middle);
      sum_difference <= sum_difference + difference_term;
    end
  end

  // pixel settings
  logic [15:0] pixel_thresh1;
  logic [15:0] pixel_thresh2;
  logic [15:0] pixel_thresh3;
  logic [7:0]  pixel_tag;
  logic        pixel_clk;

  cf_clock_gate u_pixel_gate (
    .clk         (clk),
    .enable      (stage[4] | rst),
    .test_enable (scan_en),
    .gated_clk   (pixel_clk)
  );

  always_ff @(posedge pixel_clk) begin
    pixel_thresh1 <= pair_thresh1;
    pixel_thresh2 <= pair_thresh2;
    pixel_thresh3 <= pair_thresh3;
    pixel_tag     <= pair_tag_held;
  end

  // normalization
  logic [35:0] magnitude_real;
  logic [35:0] magnitude_imag;
  logic [35:0] magnitude;
  logic [5:0]  leading_bit;

  assign magnitude_real = sum_real[35] ? -sum_real : sum_real;
  assign magnitude_imag = sum_imag[35] ? -sum_imag : sum_imag;
  assign magnitude      = magnitude_real | magnitude_imag;

  always_comb begin
    leading_bit = '0;
    for (int k = 0; k < 36; k++) begin
      if (magnitude[k]) begin
        leading_bit = 6'(k);
      end
    end
  end

  logic signed [35:0] norm_real;
  logic signed [35:0] norm_imag;
  logic        [5:0]  norm_shift;
  logic               norm_zero;
  logic               total_clk;

  // pixel totals
  // Normalization and vectoring load only in their own cycle of each pixel, so that their
  // gates and the logic behind them idle in the other three.
  cf_clock_gate u_total_gate (
    .clk         (clk),
    .enable      (stage[6] | rst),
    .test_enable (scan_en),
    .gated_clk   (total_clk)
  );

  always_ff @(posedge total_clk) begin
    norm_real  <= sum_real;
    norm_imag  <= sum_imag;
    norm_shift <= leading_bit;
    norm_zero  <= magnitude == '0;
  end

  // pixel power and difference
  // The three threshold products share one multiplier over three cycles, so D and R0
  // are held for them.
  logic [35:0] held_difference;
  logic [34:0] held_power;

  always_ff @(posedge total_clk) begin
    held_difference <= sum_difference;
    held_power      <= sum_power;
  end

  // threshold products
  logic [15:0] threshold;
  logic [43:0] low_product;
  logic [43:0] high_product;

  always_ff @(posedge unit_clk) begin
    if (stage[6]) begin
      threshold <= pixel_thresh1;
    end else if (stage[7]) begin
      threshold <= pixel_thresh2;
    end else begin
      threshold <= pixel_thresh3;
    end
  end

  always_ff @(posedge unit_clk) begin
    low_product  <= held_difference * threshold[7:0];
    high_product <= held_difference * threshold[15:8];
  end

  // threshold compare
  logic [52:0] scaled_power;
  logic [52:0] limit;
  logic [2:0]  above;

  assign scaled_power = {10'd0, held_power, 8'd0};
  assign limit        = 53'(low_product) + {1'b0, high_product, 8'd0};

  always_ff @(posedge unit_clk) begin
    if (stage[8] | stage[9] | stage[10]) begin
      above <= {above[1:0], scaled_power >= limit};
    end
  end

  // scaling to 16 bits
  // Bit 14 of the scaled value takes the leading bit, so a shift right by the leading
  // bit index of the value moved up by 14 gives both the right and the left shift.
  logic signed [49:0] wide_real;
  logic signed [49:0] wide_imag;
  logic signed [49:0] shifted_real;
  logic signed [49:0] shifted_imag;
  logic signed [15:0] scaled_real;
  logic signed [15:0] scaled_imag;

  assign wide_real    = {norm_real, 14'd0};
  assign wide_imag    = {norm_imag, 14'd0};
  assign shifted_real = wide_real >>> norm_shift;
  assign shifted_imag = wide_imag >>> norm_shift;
  assign scaled_real  = shifted_real[15:0];
  assign scaled_imag  = shifted_imag[15:0];

  // pre-rotation
  logic        [15:0] start_x;
  logic signed [16:0] start_y;
  logic               start_half;
  logic               start_zero;
  logic               start_clk;

  cf_clock_gate u_start_gate (
    .clk         (clk),
    .enable      (stage[7] | rst),
    .test_enable (scan_en),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk) begin
    if (scaled_real[15]) begin
      start_x <= -scaled_real;
      start_y <= -17'(scaled_imag);
    end else begin
      start_x <= scaled_real;
      start_y <= 17'(scaled_imag);
    end
    start_half <= scaled_real[15];
    start_zero <= norm_zero;
  end

  // vectoring, two steps a cycle
  // x never goes negative and stays below 2^17 in vectoring, so its sign bit is not stored.
  // The registers between the step pairs are named by stage, not kept in an array, because
  // each has a clock of its own and an array on three clocks stays a memory in some tools.
  logic        [17:0] vector1_x;
  logic signed [18:0] vector1_y;
  logic               vector1_zero;
  logic        [17:0] vector2_x;
  logic signed [18:0] vector2_y;
  logic               vector2_zero;
  logic        [17:0] vector3_x;
  logic signed [18:0] vector3_y;
  logic               vector3_zero;
  logic signed [18:0] rotate_x [0:3];
  logic signed [18:0] rotate_y [0:3];
  logic signed [18:0] step_x [0:7];
  logic signed [18:0] step_y [0:7];
  logic        [7:0]  step_negative;

  assign rotate_x[0] = 19'(start_x);
  assign rotate_y[0] = 19'(start_y);
  assign rotate_x[1] = 19'(vector1_x);
  assign rotate_y[1] = vector1_y;
  assign rotate_x[2] = 19'(vector2_x);
  assign rotate_y[2] = vector2_y;
  assign rotate_x[3] = 19'(vector3_x);
  assign rotate_y[3] = vector3_y;

  for (genvar step = 0; step < 8; step++) begin : g_step
    if (step % 2 == 0) begin : g_even
      assign step_negative[step] = rotate_y[step / 2][18];

      cf_est_rotate #(
        .STEP (step)
      ) u_rotate (
        .x_in  (rotate_x[step / 2]),
        .y_in  (rotate_y[step / 2]),
        .x_out (step_x[step]),
        .y_out (step_y[step])
      );
    end else begin : g_odd
      assign step_negative[step] = step_y[step - 1][18];

      cf_est_rotate #(
        .STEP (step)
      ) u_rotate (
        .x_in  (step_x[step - 1]),
        .y_in  (step_y[step - 1]),
        .x_out (step_x[step]),
        .y_out (step_y[step])
      );
    end
  end

  // step directions
  // Only the direction of each step is kept, and the angle is summed at the end.
  logic [2:0] direction1;
  logic [4:0] direction2;
  logic [6:0] direction3;
  logic [8:0] direction;

  // stage registers
  logic vector1_clk;
  logic vector2_clk;
  logic vector3_clk;

  cf_clock_gate u_vector1_gate (
    .clk         (clk),
    .enable      (stage[8] | rst),
    .test_enable (scan_en),
    .gated_clk   (vector1_clk)
  );

  cf_clock_gate u_vector2_gate (
    .clk         (clk),
    .enable      (stage[9] | rst),
    .test_enable (scan_en),
    .gated_clk   (vector2_clk)
  );

  cf_clock_gate u_vector3_gate (
    .clk         (clk),
    .enable      (stage[10] | rst),
    .test_enable (scan_en),
    .gated_clk   (vector3_clk)
  );

  always_ff @(posedge vector1_clk) begin
    vector1_x    <= step_x[1][17:0];
    vector1_y    <= step_y[1];
    vector1_zero <= start_zero;
    direction1   <= {step_negative[1:0], start_half};
  end

  always_ff @(posedge vector2_clk) begin
    vector2_x    <= step_x[3][17:0];
    vector2_y    <= step_y[3];
    vector2_zero <= vector1_zero;
    direction2   <= {step_negative[3:2], direction1};
  end

  always_ff @(posedge vector3_clk) begin
    vector3_x    <= step_x[5][17:0];
    vector3_y    <= step_y[5];
    vector3_zero <= vector2_zero;
    direction3   <= {step_negative[5:4], direction2};
  end

  assign direction = {step_negative[7:6], direction3};

  // angle
  // round(65536 * atan(2^-i) / 2pi)
  localparam logic [15:0] ANGLES [0:7] = '{16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326, 16'd163, 16'd81};

  logic [15:0] angle_term [0:7];
  logic [15:0] angle;

  for (genvar step = 0; step < 8; step++) begin : g_angle
    assign angle_term[step] = direction[step + 1] ? -ANGLES[step] : ANGLES[step];
  end

  assign angle = {direction[0], 15'd0} + angle_term[0] + angle_term[1] + angle_term[2] + angle_term[3]
               + angle_term[4] + angle_term[5] + angle_term[6] + angle_term[7];

  // late tag
  logic [7:0] late_tag;

  always_ff @(posedge vector1_clk) begin
    late_tag <= pixel_tag;
  end

  // bins
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      bin_valid <= 1'b0;
      bin_pixel <= 1'b0;
      cb_bin    <= '0;
      theta     <= '0;
      bin_tag   <= '0;
    end else begin
      bin_valid <= stage[11];
      if (stage[11]) begin
        bin_pixel <= pair_delay[14];
        cb_bin    <= 2'(above[0]) + 2'(above[1]) + 2'(above[2]);
        theta     <= vector3_zero ? 16'd0 : angle;
        bin_tag   <= late_tag;
      end
    end
  end

  assign vel_bin = theta[15:12];

`ifndef SYNTHESIS
  // Shift leaves the gated registers in states that no reset gives, and the unit keeps
  // them until its reset, so the checks rest from the first shift cycle to that reset.
  logic shifted = 1'b0;
  wire  scan_shift = scan_en === 1'b1 || shifted;

  always_ff @(posedge clk) shifted <= scan_en === 1'b1 || (shifted && rst !== 1'b1);

  // pairs arrive at most once every eight cycles
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || scan_shift) !(pair_valid && (|pair_delay[6:0])));

  // odd half still held when taken
  odd_held : assert property (@(posedge clk) disable iff (rst !== 1'b0 || scan_shift) pair_delay[0] |-> $stable(pair_samples[511:256]));
`endif

endmodule
