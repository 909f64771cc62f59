module cf_apb #(
  parameter int LANES = 4
) (
  input  logic         pclk,
  input  logic         apb_rst,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  output logic         settings_valid,
  output logic         settings_enable,
  output logic [4:0]   settings_out_shift,
  output logic [15:0]  settings_thresh1,
  output logic [15:0]  settings_thresh2,
  output logic [15:0]  settings_thresh3,
  output logic         configured,
  output logic         coef_load_valid,
  output logic [8:0]   coef_load_address,
  output logic [191:0] coef_load_data,
  input  logic         idle,
  input  logic [15:0]  accepted,
  input  logic [15:0]  dropped
);

  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CTRL = 10'h001;
  localparam logic [9:0] WORD_STATUS = 10'h002;
  localparam logic [9:0] WORD_COUNT = 10'h003;
  localparam logic [9:0] WORD_THRESH1 = 10'h004;
  localparam logic [9:0] WORD_THRESH2 = 10'h005;
  localparam logic [9:0] WORD_THRESH3 = 10'h006;
  localparam logic [9:0] WORD_COEF_WRITE = 10'h010;

  // reset views
  // each end of both crossings is reset by either reset, and the other
  // side's reset reads as asserted while this side is in reset
  logic core_rst_seen;
  logic apb_rst_seen;
  logic pclk_end_rst;
  logic clk_end_rst;
  logic apb_rst_late;
  logic pclk_end_rst_late;

  cf_sync #(.WIDTH(1), .STAGES(2), .RESET_VALUE(1'b1)) u_core_reset_sync (
    .clk (pclk),
    .rst (apb_rst),
    .d   (rst),
    .q   (core_rst_seen)
  );

  cf_sync #(.WIDTH(1), .STAGES(2), .RESET_VALUE(1'b1)) u_apb_reset_sync (
    .clk (clk),
    .rst (rst),
    .d   (apb_rst),
    .q   (apb_rst_seen)
  );

  assign pclk_end_rst = apb_rst | core_rst_seen;
  assign clk_end_rst = rst | apb_rst_seen;

  // held payload resets one cycle late
  // an APB reset reaches the core end through a synchroniser, so the payload
  // must not change before the core end has stopped taking it
  always_ff @(posedge pclk) begin
    apb_rst_late <= apb_rst;
    pclk_end_rst_late <= pclk_end_rst;
  end

  // decode
  logic [9:0]  word;
  logic        select_ctrl;
  logic        select_status;
  logic        select_thresh1;
  logic        select_thresh2;
  logic        select_thresh3;
  logic        select_coef_data;
  logic        select_coef_write;
  logic        mapped;

  assign word = apb_paddr[11:2];
  assign select_ctrl = word == WORD_CTRL;
  assign select_status = word == WORD_STATUS;
  assign select_thresh1 = word == WORD_THRESH1;
  assign select_thresh2 = word == WORD_THRESH2;
  assign select_thresh3 = word == WORD_THRESH3;
  assign select_coef_data = (word >= 10'h008) & (word <= 10'h00d);
  assign select_coef_write = word == WORD_COEF_WRITE;
  assign mapped = (word <= WORD_THRESH3) | select_coef_data | select_coef_write;

  // registers
  logic        ctrl_enable;
  logic [4:0]  ctrl_out_shift;
  logic [15:0] thresh1;
  logic [15:0] thresh2;
  logic [15:0] thresh3;
  logic [8:0]  coef_address;
  logic [31:0] coef_data [6];
  logic        sideband_error;
  logic        idle_seen;
  logic        configured_seen;
  logic [31:0] count_value;
  logic        sideband_event;
  logic [31:0] read_value;
  logic [7:0]  version;

  cf_tie_cells #(
    .WIDTH (8),
    .VALUE (8'h01)
  ) u_version (
    .value (version)
  );

  always_comb begin
    read_value = '0;
    case (word)
      WORD_ID: read_value = {16'h4346, version, 8'(LANES)};
      WORD_CTRL: read_value = {19'd0, ctrl_out_shift, 7'd0, ctrl_enable};
      WORD_STATUS: read_value = {27'd0, sideband_error, 2'd0, configured_seen, idle_seen};
      WORD_COUNT: read_value = count_value;
      WORD_THRESH1: read_value = {16'd0, thresh1};
      WORD_THRESH2: read_value = {16'd0, thresh2};
      WORD_THRESH3: read_value = {16'd0, thresh3};
      10'h008: read_value = coef_data[0];
      10'h009: read_value = coef_data[1];
      10'h00a: read_value = coef_data[2];
      10'h00b: read_value = coef_data[3];
      10'h00c: read_value = coef_data[4];
      10'h00d: read_value = coef_data[5];
      WORD_COEF_WRITE: read_value = {23'd0, coef_address};
      default: read_value = '0;
    endcase
  end

  // access control
  logic setup;
  logic access;
  logic complete;
  logic coef_allowed;
  logic settings_write;
  logic coef_write;
  logic needs_transfer;
  logic access_error;
  logic setup_seen;
  logic interrupted;
  logic transfer_wanted;
  logic launched;
  logic refresh_pending;
  logic pready_register;
  logic pslverr_register;
  logic request;
  logic acknowledge_seen;
  logic busy;
  logic launch_refresh;
  logic launch_access;

  assign setup = apb_psel & ~apb_penable;
  assign access = apb_psel & apb_penable;
  assign complete = access & apb_pready;
  assign coef_allowed = ~ctrl_enable & idle_seen;
  assign settings_write = apb_pwrite & (select_ctrl | select_thresh1 | select_thresh2 | select_thresh3);
  assign coef_write = apb_pwrite & select_coef_write;
  assign needs_transfer = settings_write | (coef_write & coef_allowed);
  assign access_error = ~mapped | (coef_write & ~coef_allowed);
  assign busy = request != acknowledge_seen;
  assign launch_refresh = refresh_pending & ~busy & ~pclk_end_rst_late;
  assign launch_access = access & setup_seen & transfer_wanted & ~launched & ~busy & ~refresh_pending & ~pclk_end_rst_late;

  assign apb_pready = pready_register & ~pclk_end_rst;
  assign apb_pslverr = pslverr_register;

  always_ff @(posedge pclk) begin
    if (pclk_end_rst) begin
      setup_seen <= 1'b0;
      transfer_wanted <= 1'b0;
      launched <= 1'b0;
      refresh_pending <= 1'b1;
      pready_register <= 1'b0;
      pslverr_register <= 1'b0;
      apb_prdata <= '0;
      request <= 1'b0;
    end else begin
      if (setup) begin
        setup_seen <= 1'b1;
        transfer_wanted <= needs_transfer;
        pready_register <= ~needs_transfer;
        pslverr_register <= access_error;
        apb_prdata <= (apb_pwrite | ~mapped) ? 32'd0 : read_value;
      end else if (complete) begin
        setup_seen <= 1'b0;
        transfer_wanted <= 1'b0;
        launched <= 1'b0;
        pready_register <= 1'b0;
        pslverr_register <= 1'b0;
        apb_prdata <= '0;
      end else if (access) begin
        if (~setup_seen & interrupted) begin
          pready_register <= 1'b1;
          pslverr_register <= 1'b1;
        end else if (~setup_seen) begin
          setup_seen <= 1'b1;
          transfer_wanted <= needs_transfer;
          pready_register <= ~needs_transfer;
          pslverr_register <= access_error;
          apb_prdata <= (apb_pwrite | ~mapped) ? 32'd0 : read_value;
        end else if (launched & ~busy) begin
          pready_register <= 1'b1;
        end
      end
      if (launch_refresh) begin
        refresh_pending <= 1'b0;
        request <= ~request;
      end
      if (launch_access) begin
        launched <= 1'b1;
        request <= ~request;
      end
    end
  end

  // interrupted access
  // an access that is open when a reset begins is remembered through the reset
  // and ends in an error, while one that opens during the reset waits and then
  // runs normally, its setup phase taken from the first cycle after the reset
  always_ff @(posedge pclk) begin
    if (pclk_end_rst) begin
      interrupted <= apb_psel & (interrupted | ~pclk_end_rst_late);
    end else if (complete) begin
      interrupted <= 1'b0;
    end
  end

  // held payload
  logic        payload_coef;
  logic        payload_enable;
  logic [4:0]  payload_out_shift;
  logic [15:0] payload_thresh1;
  logic [15:0] payload_thresh2;
  logic [15:0] payload_thresh3;
  logic [8:0]  payload_address;

  always_ff @(posedge pclk) begin
    if (pclk_end_rst_late) begin
      payload_coef <= 1'b0;
      payload_enable <= 1'b0;
      payload_out_shift <= 5'd16;
      payload_thresh1 <= 16'h0400;
      payload_thresh2 <= 16'h1000;
      payload_thresh3 <= 16'h4000;
      payload_address <= '0;
    end else if (launch_refresh) begin
      payload_coef <= 1'b0;
      payload_enable <= ctrl_enable;
      payload_out_shift <= ctrl_out_shift;
      payload_thresh1 <= thresh1;
      payload_thresh2 <= thresh2;
      payload_thresh3 <= thresh3;
    end else if (launch_access) begin
      payload_coef <= coef_write;
      if (coef_write) begin
        payload_address <= apb_pwdata[8:0];
      end else begin
        payload_enable <= select_ctrl ? apb_pwdata[0] : ctrl_enable;
        payload_out_shift <= select_ctrl ? apb_pwdata[12:8] : ctrl_out_shift;
        payload_thresh1 <= select_thresh1 ? apb_pwdata[15:0] : thresh1;
        payload_thresh2 <= select_thresh2 ? apb_pwdata[15:0] : thresh2;
        payload_thresh3 <= select_thresh3 ? apb_pwdata[15:0] : thresh3;
      end
    end
  end

  // register writes
  always_ff @(posedge pclk) begin
    if (apb_rst) begin
      ctrl_enable <= 1'b0;
      ctrl_out_shift <= 5'd16;
      thresh1 <= 16'h0400;
      thresh2 <= 16'h1000;
      thresh3 <= 16'h4000;
      coef_address <= '0;
      sideband_error <= 1'b0;
    end else begin
      if (complete & apb_pwrite & ~apb_pslverr) begin
        if (select_ctrl) begin
          ctrl_enable <= apb_pwdata[0];
          ctrl_out_shift <= apb_pwdata[12:8];
        end
        if (select_thresh1) begin
          thresh1 <= apb_pwdata[15:0];
        end
        if (select_thresh2) begin
          thresh2 <= apb_pwdata[15:0];
        end
        if (select_thresh3) begin
          thresh3 <= apb_pwdata[15:0];
        end
        if (select_coef_write) begin
          coef_address <= apb_pwdata[8:0];
        end
      end
      if (sideband_event) begin
        sideband_error <= 1'b1;
      end else if (complete & apb_pwrite & ~apb_pslverr & select_status & apb_pwdata[4]) begin
        sideband_error <= 1'b0;
      end
    end
  end

  // coefficient staging
  always_ff @(posedge pclk) begin
    if (apb_rst_late) begin
      for (int i = 0; i < 6; i++) begin
        coef_data[i] <= '0;
      end
    end else if (complete & apb_pwrite & ~apb_pslverr) begin
      for (int i = 0; i < 6; i++) begin
        if (word == 10'(8 + i)) begin
          coef_data[i] <= apb_pwdata;
        end
      end
    end
  end

  // request crossing, core end
  logic request_seen;
  logic acknowledge;
  logic take;

  cf_sync #(.WIDTH(1), .STAGES(2)) u_request_sync (
    .clk (clk),
    .rst (clk_end_rst),
    .d   (request),
    .q   (request_seen)
  );

  assign take = (request_seen != acknowledge) & ~clk_end_rst;

  always_ff @(posedge clk) begin
    if (clk_end_rst) begin
      acknowledge <= 1'b0;
      configured <= 1'b0;
      coef_load_valid <= 1'b0;
      coef_load_address <= '0;
      coef_load_data <= '0;
    end else begin
      if (take) begin
        acknowledge <= request_seen;
      end
      if (take & ~payload_coef) begin
        configured <= 1'b1;
      end
      coef_load_valid <= take & payload_coef;
      if (take & payload_coef) begin
        coef_load_address <= payload_address;
        coef_load_data <= {coef_data[5], coef_data[4], coef_data[3], coef_data[2], coef_data[1], coef_data[0]};
      end
    end
  end

  assign settings_valid = take & ~payload_coef;
  assign settings_enable = payload_enable;
  assign settings_out_shift = payload_out_shift;
  assign settings_thresh1 = payload_thresh1;
  assign settings_thresh2 = payload_thresh2;
  assign settings_thresh3 = payload_thresh3;

  cf_sync #(.WIDTH(1), .STAGES(2)) u_acknowledge_sync (
    .clk (pclk),
    .rst (pclk_end_rst),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  // counter crossing, core end
  // the counters are sent again as soon as the previous copy is acknowledged
  logic        count_request;
  logic        count_acknowledge;
  logic        count_acknowledge_seen;
  logic [15:0] count_accepted;
  logic [15:0] count_dropped;
  logic        count_drop_event;
  logic        count_launch;

  cf_sync #(.WIDTH(1), .STAGES(2)) u_count_acknowledge_sync (
    .clk (clk),
    .rst (clk_end_rst),
    .d   (count_acknowledge),
    .q   (count_acknowledge_seen)
  );

  assign count_launch = count_request == count_acknowledge_seen;

  always_ff @(posedge clk) begin
    if (clk_end_rst) begin
      count_request <= 1'b0;
      count_accepted <= '0;
      count_dropped <= '0;
      count_drop_event <= 1'b0;
    end else if (count_launch) begin
      count_request <= ~count_request;
      count_accepted <= accepted;
      count_dropped <= dropped;
      count_drop_event <= dropped != count_dropped;
    end
  end

  // counter crossing, apb end
  logic count_request_seen;
  logic count_take;
  logic count_valid;

  cf_sync #(.WIDTH(1), .STAGES(2)) u_count_request_sync (
    .clk (pclk),
    .rst (pclk_end_rst),
    .d   (count_request),
    .q   (count_request_seen)
  );

  assign count_take = count_request_seen != count_acknowledge;

  // the first copy after a reset only sets the baseline
  always_ff @(posedge pclk) begin
    if (pclk_end_rst) begin
      count_acknowledge <= 1'b0;
      count_value <= '0;
      count_valid <= 1'b0;
    end else if (count_take) begin
      count_acknowledge <= count_request_seen;
      count_value <= {count_dropped, count_accepted};
      count_valid <= 1'b1;
    end
  end

  assign sideband_event = count_take & count_valid & count_drop_event & ~pclk_end_rst;

  // status
  cf_sync #(.WIDTH(2), .STAGES(2)) u_status_sync (
    .clk (pclk),
    .rst (pclk_end_rst),
    .d   ({configured, idle}),
    .q   ({configured_seen, idle_seen})
  );

`ifndef SYNTHESIS
  // Shift leaves the gated registers in states that no reset gives, and the unit keeps
  // them until its reset, so the checks rest from the first shift cycle to that reset.
  logic shifted = 1'b0;
  wire  scan_shift = scan_en === 1'b1 || shifted;

  always_ff @(posedge pclk) shifted <= scan_en === 1'b1 || (shifted && pclk_end_rst !== 1'b1);

  one_launch : assert property (@(posedge pclk) disable iff (pclk_end_rst !== 1'b0 || scan_shift) !(launch_refresh && launch_access));
`endif

endmodule
