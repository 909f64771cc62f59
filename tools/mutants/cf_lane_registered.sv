module cf_lane_registered (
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

  // Every lane input is a register on clk in the block, so here too each one changes only
  // at a rising edge of clk.
  logic         rst_held;
  logic         pixel_load_held;
  logic [255:0] pixel_samples_held;
  logic         pixel_first_held;
  logic         pixel_last_held;
  logic [4:0]   out_shift_held;
  logic         bin_valid_held;
  logic [3:0]   vel_bin_held;
  logic [1:0]   cb_bin_held;
  logic         row_valid_held;
  logic [2:0]   row_index_held;
  logic [191:0] row_data_held;

  always_ff @(posedge clk) begin
    rst_held           <= rst;
    pixel_load_held    <= pixel_load;
    pixel_samples_held <= pixel_samples;
    pixel_first_held   <= pixel_first;
    pixel_last_held    <= pixel_last;
    out_shift_held     <= out_shift;
    bin_valid_held     <= bin_valid;
    vel_bin_held       <= vel_bin;
    cb_bin_held        <= cb_bin;
    row_valid_held     <= row_valid;
    row_index_held     <= row_index;
    row_data_held      <= row_data;
  end

  cf_lane u_lane (
    .clk           (clk),
    .rst           (rst_held),
    .scan_en       (scan_en),
    .pixel_load    (pixel_load_held),
    .pixel_samples (pixel_samples_held),
    .pixel_first   (pixel_first_held),
    .pixel_last    (pixel_last_held),
    .out_shift     (out_shift_held),
    .bin_valid     (bin_valid_held),
    .vel_bin       (vel_bin_held),
    .cb_bin        (cb_bin_held),
    .row_valid     (row_valid_held),
    .row_index     (row_index_held),
    .row_data      (row_data_held),
    .result_valid  (result_valid),
    .result_word   (result_word)
  );

endmodule
