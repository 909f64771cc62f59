module cf_power_window;
  import cf_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int GROUPS = 10;

  realtime first_coef_write = -1.0;
  realtime last_coef_write = 0.0;
  realtime first_beat = -1.0;
  realtime last_word = 0.0;
  int coef_writes = 0;
  int beats = 0;
  int words = 0;

  // table load
  always @(posedge cf_tb.pclk) begin
    if (cf_tb.apb_psel && cf_tb.apb_penable && cf_tb.apb_pready && cf_tb.apb_pwrite && cf_tb.apb_paddr == ADDR_COEF_WRITE) begin
      if (coef_writes == 0) first_coef_write = $realtime;
      coef_writes++;
      last_coef_write = $realtime;
    end
  end

  // traffic
  always @(posedge cf_tb.clk) begin
    if (cf_tb.iq_valid && cf_tb.iq_ready) begin
      if (beats == 0) first_beat = $realtime;
      beats++;
    end
    if (cf_tb.pwr_valid && cf_tb.pwr_ready) begin
      words++;
      last_word = $realtime;
    end
  end

  // load conditions of register groups, one lane, pair and copy standing for all
  string names [GROUPS] = '{"output fifo write", "pair samples, first half", "pair samples, second half",
                            "copy write data", "pair write data", "pair capture", "lane tail samples",
                            "lane head samples", "lane upper coefficients", "estimator unit gate"};
  logic [GROUPS-1:0] loads;
  longint load_cycles [GROUPS];
  longint traffic_cycles [GROUPS];
  longint load_phase = 0;
  longint traffic_phase = 0;

  assign loads[0] = cf_tb.dut.u_output.push;
  assign loads[1] = cf_tb.dut.u_corner_turn.stage[4];
  assign loads[2] = cf_tb.dut.u_corner_turn.stage[5];
  assign loads[3] = cf_tb.dut.g_copy[0].u_copy.load_valid;
  assign loads[4] = cf_tb.dut.u_pair0.write_request;
  assign loads[5] = cf_tb.dut.u_pair0.capture_enable_a | cf_tb.dut.u_pair0.capture_enable_b;
  assign loads[6] = cf_tb.dut.g_lane[0].u_lane.pixel_load;
  assign loads[7] = (cf_tb.dut.g_lane[0].u_lane.advance & cf_tb.dut.g_lane[0].u_lane.tail_valid) | cf_tb.dut.g_lane[0].u_lane.load_head;
  assign loads[8] = cf_tb.dut.g_lane[0].u_lane.coef_valid | cf_tb.dut.g_lane[0].u_lane.upper_valid;
  assign loads[9] = cf_tb.dut.u_estimator.active;

  initial begin
    for (int g = 0; g < GROUPS; g++) begin
      load_cycles[g] = 0;
      traffic_cycles[g] = 0;
    end
  end

  always @(posedge cf_tb.clk) begin
    if (coef_writes > 0 && beats == 0) begin
      load_phase++;
      for (int g = 0; g < GROUPS; g++) load_cycles[g] += loads[g] === 1'b1;
    end else if (beats > 0 && words < 4608) begin
      traffic_phase++;
      for (int g = 0; g < GROUPS; g++) traffic_cycles[g] += loads[g] === 1'b1;
    end
  end

  final begin
    $display("WINDOW coef_writes %0d first_coef_write_ns %0.3f last_coef_write_ns %0.3f", coef_writes, first_coef_write, last_coef_write);
    $display("WINDOW beats %0d first_beat_ns %0.3f", beats, first_beat);
    $display("WINDOW words %0d last_word_ns %0.3f end_ns %0.3f", words, last_word, $realtime);
    $display("WINDOW clk cycles: table load %0d, traffic %0d", load_phase, traffic_phase);
    for (int g = 0; g < GROUPS; g++)
      $display("LOADS %-26s table load %0.4f traffic %0.4f", names[g], real'(load_cycles[g]) / load_phase,
               real'(traffic_cycles[g]) / traffic_phase);
  end
endmodule
