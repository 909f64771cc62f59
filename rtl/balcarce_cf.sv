module balcarce_cf #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        iq_valid,
  output logic        iq_ready,
  input  logic [63:0] iq_data,
  input  logic [2:0]  iq_firing,
  input  logic        iq_segment_start,
  output logic        pwr_valid,
  input  logic        pwr_ready,
  output logic [31:0] pwr_data,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int COPIES = LANES / 2;

  // chains are stitched after synthesis
  assign scan_out = '0;

  // resets
  logic core_rst;
  logic apb_rst;

  cf_reset_sync u_core_reset (
    .clk   (clk),
    .raw_n (rst_n),
    .rst   (core_rst)
  );

  cf_reset_sync u_apb_reset (
    .clk   (pclk),
    .raw_n (presetn),
    .rst   (apb_rst)
  );

  // input
  logic        enable;
  logic        configured;
  logic [1:0]  set_full_next;
  logic        store;
  logic [1:0]  store_macro;
  logic [8:0]  store_address;
  logic [63:0] store_data;
  logic        write_set;
  logic        complete;
  logic        writing;
  logic [15:0] accepted;
  logic [15:0] dropped;

  cf_iq_input u_iq_input (
    .clk              (clk),
    .rst              (core_rst),
    .iq_valid         (iq_valid),
    .iq_ready         (iq_ready),
    .iq_data          (iq_data),
    .iq_firing        (iq_firing),
    .iq_segment_start (iq_segment_start),
    .enable           (enable),
    .configured       (configured),
    .set_full_next    (set_full_next),
    .store            (store),
    .store_macro      (store_macro),
    .store_address    (store_address),
    .store_data       (store_data),
    .write_set        (write_set),
    .complete         (complete),
    .writing          (writing),
    .accepted         (accepted),
    .dropped          (dropped)
  );

  // ensemble pairs
  logic         read_request;
  logic         read_set;
  logic [8:0]   read_address;
  logic [255:0] selected_data;

  cf_ensemble_pair u_pair0 (
    .clk           (clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .write_request (store & (store_macro == 2'd0)),
    .write_set     (write_set),
    .write_address (store_address),
    .write_data    (store_data),
    .read_request  (read_request),
    .read_set      (read_set),
    .read_address  (read_address),
    .selected_data (selected_data[63:0])
  );

  cf_ensemble_pair u_pair1 (
    .clk           (clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .write_request (store & (store_macro == 2'd1)),
    .write_set     (write_set),
    .write_address (store_address),
    .write_data    (store_data),
    .read_request  (read_request),
    .read_set      (read_set),
    .read_address  (read_address),
    .selected_data (selected_data[127:64])
  );

  cf_ensemble_pair u_pair2 (
    .clk           (clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .write_request (store & (store_macro == 2'd2)),
    .write_set     (write_set),
    .write_address (store_address),
    .write_data    (store_data),
    .read_request  (read_request),
    .read_set      (read_set),
    .read_address  (read_address),
    .selected_data (selected_data[191:128])
  );

  cf_ensemble_pair u_pair3 (
    .clk           (clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .write_request (store & (store_macro == 2'd3)),
    .write_set     (write_set),
    .write_address (store_address),
    .write_data    (store_data),
    .read_request  (read_request),
    .read_set      (read_set),
    .read_address  (read_address),
    .selected_data (selected_data[255:192])
  );

  // read schedule
  logic               settings_valid;
  logic               settings_enable;
  logic [4:0]         settings_out_shift;
  logic [15:0]        settings_thresh1;
  logic [15:0]        settings_thresh2;
  logic [15:0]        settings_thresh3;
  logic               credit_ok;
  logic               output_empty;
  logic               pair_start;
  logic               pair_valid;
  logic [511:0]       pair_samples;
  logic [7:0]         pair_tag;
  logic [15:0]        thresh1;
  logic [15:0]        thresh2;
  logic [15:0]        thresh3;
  logic [LANES-1:0]   pixel_load;
  logic [LANES-1:0]   pixel_first;
  logic [LANES-1:0]   pixel_last;
  logic [4:0]         out_shift;
  logic               idle;

  cf_corner_turn #(.LANES(LANES)) u_corner_turn (
    .clk                (clk),
    .rst                (core_rst),
    .scan_en            (scan_en),
    .store              (store),
    .write_set          (write_set),
    .complete           (complete),
    .writing            (writing),
    .set_full_next      (set_full_next),
    .settings_valid     (settings_valid),
    .settings_enable    (settings_enable),
    .settings_out_shift (settings_out_shift),
    .settings_thresh1   (settings_thresh1),
    .settings_thresh2   (settings_thresh2),
    .settings_thresh3   (settings_thresh3),
    .enable             (enable),
    .credit_ok          (credit_ok),
    .output_empty       (output_empty),
    .pair_start         (pair_start),
    .read_request       (read_request),
    .read_set           (read_set),
    .read_address       (read_address),
    .selected_data      (selected_data),
    .pair_valid         (pair_valid),
    .pair_samples       (pair_samples),
    .pair_tag           (pair_tag),
    .thresh1            (thresh1),
    .thresh2            (thresh2),
    .thresh3            (thresh3),
    .pixel_load         (pixel_load),
    .pixel_first        (pixel_first),
    .pixel_last         (pixel_last),
    .out_shift          (out_shift),
    .idle               (idle)
  );

  // estimator
  logic        bin_valid;
  logic        bin_pixel;
  logic [3:0]  vel_bin;
  logic [1:0]  cb_bin;
  logic [15:0] theta;
  logic [7:0]  bin_tag;

  cf_estimator u_estimator (
    .clk          (clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .pair_valid   (pair_valid),
    .pair_samples (pair_samples),
    .pair_tag     (pair_tag),
    .thresh1      (thresh1),
    .thresh2      (thresh2),
    .thresh3      (thresh3),
    .bin_valid    (bin_valid),
    .bin_pixel    (bin_pixel),
    .vel_bin      (vel_bin),
    .cb_bin       (cb_bin),
    .theta        (theta),
    .bin_tag      (bin_tag)
  );

  // coefficient copies
  logic         coef_load_valid;
  logic [8:0]   coef_load_address;
  logic [191:0] coef_load_data;
  logic [1:0]   row_valid [COPIES];
  logic [2:0]   row_index [COPIES];
  logic [191:0] row_data [COPIES];

  for (genvar c = 0; c < COPIES; c++) begin : g_copy
    cf_coef_copy u_copy (
      .clk            (clk),
      .rst            (core_rst),
      .scan_en        (scan_en),
      .request_valid  (bin_valid & (bin_tag[0] == 1'(c))),
      .request_lane   (bin_pixel),
      .request_matrix ({cb_bin, vel_bin}),
      .row_valid      (row_valid[c]),
      .row_index      (row_index[c]),
      .row_data       (row_data[c]),
      .load_valid     (coef_load_valid),
      .load_address   (coef_load_address),
      .load_data      (coef_load_data)
    );
  end

  // lanes
  logic [LANES-1:0]    result_valid;
  logic [LANES*32-1:0] result_word;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    cf_lane u_lane (
      .clk           (clk),
      .rst           (core_rst),
      .scan_en       (scan_en),
      .pixel_load    (pixel_load[l]),
      .pixel_samples (pair_samples[256*(l%2) +: 256]),
      .pixel_first   (pixel_first[l]),
      .pixel_last    (pixel_last[l]),
      .out_shift     (out_shift),
      .bin_valid     (bin_valid & (bin_tag[0] == 1'(l/2)) & (bin_pixel == 1'(l%2))),
      .vel_bin       (vel_bin),
      .cb_bin        (cb_bin),
      .row_valid     (row_valid[l/2][l%2]),
      .row_index     (row_index[l/2]),
      .row_data      (row_data[l/2]),
      .result_valid  (result_valid[l]),
      .result_word   (result_word[32*l +: 32])
    );
  end

  // output
  cf_output #(.LANES(LANES)) u_output (
    .clk          (clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .result_valid (result_valid),
    .result_word  (result_word),
    .pair_start   (pair_start),
    .credit_ok    (credit_ok),
    .pwr_valid    (pwr_valid),
    .pwr_ready    (pwr_ready),
    .pwr_data     (pwr_data),
    .empty        (output_empty)
  );

  // registers and crossings
  cf_apb #(.LANES(LANES)) u_apb (
    .pclk               (pclk),
    .apb_rst            (apb_rst),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .clk                (clk),
    .rst                (core_rst),
    .scan_en            (scan_en),
    .settings_valid     (settings_valid),
    .settings_enable    (settings_enable),
    .settings_out_shift (settings_out_shift),
    .settings_thresh1   (settings_thresh1),
    .settings_thresh2   (settings_thresh2),
    .settings_thresh3   (settings_thresh3),
    .configured         (configured),
    .coef_load_valid    (coef_load_valid),
    .coef_load_address  (coef_load_address),
    .coef_load_data     (coef_load_data),
    .idle               (idle),
    .accepted           (accepted),
    .dropped            (dropped)
  );

endmodule
