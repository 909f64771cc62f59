Round-to-nearest velocity bins behind CTRL.VEL_ROUND (engineering change, trial)
diff -ruN base/rtl/balcarce_cf.sv repo/rtl/balcarce_cf.sv
--- base/rtl/balcarce_cf.sv
+++ repo/rtl/balcarce_cf.sv
@@ -149,6 +149,7 @@
   logic               settings_valid;
   logic               settings_enable;
   logic [4:0]         settings_out_shift;
+  logic               settings_vel_round;
   logic [15:0]        settings_thresh1;
   logic [15:0]        settings_thresh2;
   logic [15:0]        settings_thresh3;
@@ -161,6 +162,7 @@
   logic [15:0]        thresh1;
   logic [15:0]        thresh2;
   logic [15:0]        thresh3;
+  logic               vel_round;
   logic [LANES-1:0]   pixel_load;
   logic [LANES-1:0]   pixel_first;
   logic [LANES-1:0]   pixel_last;
@@ -179,6 +181,7 @@
     .settings_valid     (settings_valid),
     .settings_enable    (settings_enable),
     .settings_out_shift (settings_out_shift),
+    .settings_vel_round (settings_vel_round),
     .settings_thresh1   (settings_thresh1),
     .settings_thresh2   (settings_thresh2),
     .settings_thresh3   (settings_thresh3),
@@ -196,6 +199,7 @@
     .thresh1            (thresh1),
     .thresh2            (thresh2),
     .thresh3            (thresh3),
+    .vel_round          (vel_round),
     .pixel_load         (pixel_load),
     .pixel_first        (pixel_first),
     .pixel_last         (pixel_last),
@@ -221,6 +225,7 @@
     .thresh1      (thresh1),
     .thresh2      (thresh2),
     .thresh3      (thresh3),
+    .vel_round    (vel_round),
     .bin_valid    (bin_valid),
     .bin_pixel    (bin_pixel),
     .vel_bin      (vel_bin),
@@ -312,6 +317,7 @@
     .settings_valid     (settings_valid),
     .settings_enable    (settings_enable),
     .settings_out_shift (settings_out_shift),
+    .settings_vel_round (settings_vel_round),
     .settings_thresh1   (settings_thresh1),
     .settings_thresh2   (settings_thresh2),
     .settings_thresh3   (settings_thresh3),
diff -ruN base/rtl/cf_apb.sv repo/rtl/cf_apb.sv
--- base/rtl/cf_apb.sv
+++ repo/rtl/cf_apb.sv
@@ -17,6 +17,7 @@
   output logic         settings_valid,
   output logic         settings_enable,
   output logic [4:0]   settings_out_shift,
+  output logic         settings_vel_round,
   output logic [15:0]  settings_thresh1,
   output logic [15:0]  settings_thresh2,
   output logic [15:0]  settings_thresh3,
@@ -97,6 +98,7 @@
   // registers
   logic        ctrl_enable;
   logic [4:0]  ctrl_out_shift;
+  logic        ctrl_vel_round;
   logic [15:0] thresh1;
   logic [15:0] thresh2;
   logic [15:0] thresh3;
@@ -121,7 +123,7 @@
     read_value = '0;
     case (word)
       WORD_ID: read_value = {16'h4346, version, 8'(LANES)};
-      WORD_CTRL: read_value = {19'd0, ctrl_out_shift, 7'd0, ctrl_enable};
+      WORD_CTRL: read_value = {15'd0, ctrl_vel_round, 3'd0, ctrl_out_shift, 7'd0, ctrl_enable};
       WORD_STATUS: read_value = {27'd0, sideband_error, 2'd0, configured_seen, idle_seen};
       WORD_COUNT: read_value = count_value;
       WORD_THRESH1: read_value = {16'd0, thresh1};
@@ -240,6 +242,7 @@
   logic        payload_coef;
   logic        payload_enable;
   logic [4:0]  payload_out_shift;
+  logic        payload_vel_round;
   logic [15:0] payload_thresh1;
   logic [15:0] payload_thresh2;
   logic [15:0] payload_thresh3;
@@ -250,6 +253,7 @@
       payload_coef <= 1'b0;
       payload_enable <= 1'b0;
       payload_out_shift <= 5'd16;
+      payload_vel_round <= 1'b0;
       payload_thresh1 <= 16'h0400;
       payload_thresh2 <= 16'h1000;
       payload_thresh3 <= 16'h4000;
@@ -258,6 +262,7 @@
       payload_coef <= 1'b0;
       payload_enable <= ctrl_enable;
       payload_out_shift <= ctrl_out_shift;
+      payload_vel_round <= ctrl_vel_round;
       payload_thresh1 <= thresh1;
       payload_thresh2 <= thresh2;
       payload_thresh3 <= thresh3;
@@ -268,6 +273,7 @@
       end else begin
         payload_enable <= select_ctrl ? apb_pwdata[0] : ctrl_enable;
         payload_out_shift <= select_ctrl ? apb_pwdata[12:8] : ctrl_out_shift;
+        payload_vel_round <= select_ctrl ? apb_pwdata[16] : ctrl_vel_round;
         payload_thresh1 <= select_thresh1 ? apb_pwdata[15:0] : thresh1;
         payload_thresh2 <= select_thresh2 ? apb_pwdata[15:0] : thresh2;
         payload_thresh3 <= select_thresh3 ? apb_pwdata[15:0] : thresh3;
@@ -280,6 +286,7 @@
     if (apb_rst) begin
       ctrl_enable <= 1'b0;
       ctrl_out_shift <= 5'd16;
+      ctrl_vel_round <= 1'b0;
       thresh1 <= 16'h0400;
       thresh2 <= 16'h1000;
       thresh3 <= 16'h4000;
@@ -290,6 +297,7 @@
         if (select_ctrl) begin
           ctrl_enable <= apb_pwdata[0];
           ctrl_out_shift <= apb_pwdata[12:8];
+          ctrl_vel_round <= apb_pwdata[16];
         end
         if (select_thresh1) begin
           thresh1 <= apb_pwdata[15:0];
@@ -366,6 +374,7 @@
   assign settings_valid = take & ~payload_coef;
   assign settings_enable = payload_enable;
   assign settings_out_shift = payload_out_shift;
+  assign settings_vel_round = payload_vel_round;
   assign settings_thresh1 = payload_thresh1;
   assign settings_thresh2 = payload_thresh2;
   assign settings_thresh3 = payload_thresh3;
diff -ruN base/rtl/cf_corner_turn.sv repo/rtl/cf_corner_turn.sv
--- base/rtl/cf_corner_turn.sv
+++ repo/rtl/cf_corner_turn.sv
@@ -12,6 +12,7 @@
   input  logic               settings_valid,
   input  logic               settings_enable,
   input  logic [4:0]         settings_out_shift,
+  input  logic               settings_vel_round,
   input  logic [15:0]        settings_thresh1,
   input  logic [15:0]        settings_thresh2,
   input  logic [15:0]        settings_thresh3,
@@ -29,6 +30,7 @@
   output logic [15:0]        thresh1,
   output logic [15:0]        thresh2,
   output logic [15:0]        thresh3,
+  output logic               vel_round,
   output logic [LANES-1:0]   pixel_load,
   output logic [LANES-1:0]   pixel_first,
   output logic [LANES-1:0]   pixel_last,
@@ -58,6 +60,7 @@
   logic                  release_set;
   logic                  staged_enable;
   logic [4:0]            staged_out_shift;
+  logic                  staged_vel_round;
   logic [15:0]           staged_thresh1;
   logic [15:0]           staged_thresh2;
   logic [15:0]           staged_thresh3;
@@ -150,12 +153,14 @@
     if (rst) begin
       staged_enable <= 1'b0;
       staged_out_shift <= 5'd16;
+      staged_vel_round <= 1'b0;
       staged_thresh1 <= 16'h0400;
       staged_thresh2 <= 16'h1000;
       staged_thresh3 <= 16'h4000;
     end else if (settings_valid) begin
       staged_enable <= settings_enable;
       staged_out_shift <= settings_out_shift;
+      staged_vel_round <= settings_vel_round;
       staged_thresh1 <= settings_thresh1;
       staged_thresh2 <= settings_thresh2;
       staged_thresh3 <= settings_thresh3;
@@ -168,11 +173,13 @@
       thresh1 <= 16'h0400;
       thresh2 <= 16'h1000;
       thresh3 <= 16'h4000;
+      vel_round <= 1'b0;
     end else if (issue & ~reading) begin
       active_out_shift <= staged_out_shift;
       thresh1 <= staged_thresh1;
       thresh2 <= staged_thresh2;
       thresh3 <= staged_thresh3;
+      vel_round <= staged_vel_round;
     end
   end
 
diff -ruN base/rtl/cf_estimator.sv repo/rtl/cf_estimator.sv
--- base/rtl/cf_estimator.sv
+++ repo/rtl/cf_estimator.sv
@@ -8,6 +8,7 @@
   input  logic [15:0]  thresh1,
   input  logic [15:0]  thresh2,
   input  logic [15:0]  thresh3,
+  input  logic         vel_round,
   output logic         bin_valid,
   output logic         bin_pixel,
   output logic [3:0]   vel_bin,
@@ -54,6 +55,7 @@
   logic [15:0] pair_thresh1;
   logic [15:0] pair_thresh2;
   logic [15:0] pair_thresh3;
+  logic        pair_vel_round;
   logic [7:0]  pair_tag_held;
 
   always_ff @(posedge unit_clk) begin
@@ -61,6 +63,7 @@
       pair_thresh1  <= thresh1;
       pair_thresh2  <= thresh2;
       pair_thresh3  <= thresh3;
+      pair_vel_round <= vel_round;
       pair_tag_held <= pair_tag;
     end
   end
@@ -209,6 +212,7 @@
   logic [15:0] pixel_thresh1;
   logic [15:0] pixel_thresh2;
   logic [15:0] pixel_thresh3;
+  logic        pixel_vel_round;
   logic [7:0]  pixel_tag;
   logic        pixel_clk;
 
@@ -223,6 +227,7 @@
     pixel_thresh1 <= pair_thresh1;
     pixel_thresh2 <= pair_thresh2;
     pixel_thresh3 <= pair_thresh3;
+    pixel_vel_round <= pair_vel_round;
     pixel_tag     <= pair_tag_held;
   end
 
@@ -482,12 +487,16 @@
 
   // late tag
   logic [7:0] late_tag;
+  logic       late_vel_round;
 
   always_ff @(posedge vector1_clk) begin
     late_tag <= pixel_tag;
+    late_vel_round <= pixel_vel_round;
   end
 
   // bins
+  logic bin_vel_round;
+
   always_ff @(posedge unit_clk) begin
     if (rst) begin
       bin_valid <= 1'b0;
@@ -495,6 +504,7 @@
       cb_bin    <= '0;
       theta     <= '0;
       bin_tag   <= '0;
+      bin_vel_round <= 1'b0;
     end else begin
       bin_valid <= stage[11];
       if (stage[11]) begin
@@ -502,11 +512,13 @@
         cb_bin    <= 2'(above[0]) + 2'(above[1]) + 2'(above[2]);
         theta     <= vector3_zero ? 16'd0 : angle;
         bin_tag   <= late_tag;
+        bin_vel_round <= late_vel_round;
       end
     end
   end
 
-  assign vel_bin = theta[15:12];
+  // rounding wraps at plus and minus pi
+  assign vel_bin = theta[15:12] + 4'(bin_vel_round & theta[11]);
 
 `ifndef SYNTHESIS
   // Shift leaves the gated registers in states that no reset gives, and the unit keeps
