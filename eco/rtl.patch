diff --git a/rtl/bimini_cir.sv b/rtl/bimini_cir.sv
index 0933f49..7b2a6d9 100644
--- a/rtl/bimini_cir.sv
+++ b/rtl/bimini_cir.sv
@@ -307,6 +307,8 @@ module bimini_cir
   logic         spine_first;
   logic [6:0]   spine_word;
   logic         spine_sts;
+  logic         frame_start;
+  logic [22:0]  clipped;
 
   sample_spine u_sample_spine (
     .clk         (spine_clk),
@@ -317,12 +319,15 @@ module bimini_cir
     .in_first    (word_first),
     .in_word     (word_index),
     .in_sts      (word_sts),
+    .in_pop      (fifo_pop),
+    .in_start    (frame_start),
     .spine_valid (spine_valid),
     .spine_data  (spine_data),
     .spine_acc   (spine_acc),
     .spine_first (spine_first),
     .spine_word  (spine_word),
-    .spine_sts   (spine_sts)
+    .spine_sts   (spine_sts),
+    .clipped     (clipped)
   );
 
   // --------------------------------------------------------------------------
@@ -402,7 +407,6 @@ module bimini_cir
   // STS signs
   // --------------------------------------------------------------------------
 
-  logic                frame_start;
   logic                span_word;
   logic [1:0]          span_index;
   logic                span_first;
@@ -523,6 +527,7 @@ module bimini_cir
     .fifo_pop          (fifo_pop),
     .marker_ts         (marker_ts),
     .marker_refused    (marker_refused),
+    .clipped           (clipped),
     .word_valid        (word_valid),
     .word_acc          (word_acc),
     .word_first        (word_first),
diff --git a/rtl/frame_ctrl.sv b/rtl/frame_ctrl.sv
index 78e2d70..e2ea1f0 100644
--- a/rtl/frame_ctrl.sv
+++ b/rtl/frame_ctrl.sv
@@ -44,6 +44,7 @@ module frame_ctrl
   output logic             fifo_pop,
   input  logic [39:0]      marker_ts,
   input  logic [7:0]       marker_refused,
+  input  logic [22:0]      clipped,
 
   // word tags to the sample spine
   output logic             word_valid,
@@ -570,7 +571,8 @@ module frame_ctrl
 
   assign tap_beat = tap_pop && ((state == S_TAPS_IP) || (state == S_TAPS_STS));
   assign show     = !aborted;
-  assign flags    = {2'b00, aborted, sts_on, pulse_ok && show, fp_out && show, sts_sat, ip_sat};
+  assign flags    = {1'b0, (clipped != '0) && show, aborted, sts_on, pulse_ok && show, fp_out && show, sts_sat,
+                     ip_sat};
   assign status   = {REC_STATUS, 1'b0, signs_valid, template_valid, code_valid, cfg_valid,
                      cmd_errors, arm_refusals, sequence_next};
 
@@ -580,7 +582,7 @@ module frame_ctrl
       3'd1:    header = {frame_sequence, show ? {fp_ip, fp_sts, pq, 8'h00} : 48'd0};
       3'd2:    header = show ? {22'd0, peak_ip, 7'd0, mag_ip} : 64'd0;
       3'd3:    header = show ? {25'd0, peak_sts, 7'd0, mag_sts} : 64'd0;
-      default: header = show ? {41'd0, sts_on ? 7'(STS_TAPS) : 7'd0, 5'd0, taps} : 64'd0;
+      default: header = show ? {1'b0, clipped, 17'd0, sts_on ? 7'(STS_TAPS) : 7'd0, 5'd0, taps} : 64'd0;
     endcase
   end
 
diff --git a/rtl/sample_spine.sv b/rtl/sample_spine.sv
index 40ace9c..498bf82 100644
--- a/rtl/sample_spine.sv
+++ b/rtl/sample_spine.sv
@@ -14,13 +14,20 @@ module sample_spine (
   input  logic [6:0]   in_word,
   input  logic         in_sts,
 
+  // frame pops and start, for the clipping count
+  input  logic         in_pop,
+  input  logic         in_start,
+
   // to all four slices
   output logic         spine_valid,
   output logic [127:0] spine_data,
   output logic         spine_acc,
   output logic         spine_first,
   output logic [6:0]   spine_word,
-  output logic         spine_sts
+  output logic         spine_sts,
+
+  // clipped sample values of the frame
+  output logic [22:0]  clipped
 );
 
   // --------------------------------------------------------------------------
@@ -52,6 +59,102 @@ module sample_spine (
     end
   end
 
+  // --------------------------------------------------------------------------
+  // Clipping count
+  // --------------------------------------------------------------------------
+
+  // The count follows the pop, not valid_s1, so that skip and gap words are
+  // counted too. in_start clears it in the first cycle of S_TAKE, three
+  // cycles before the add of the frame's first word. The spine's clock gate
+  // stays open four cycles past a frame's last pop, which is the last edge
+  // that the count needs.
+  logic        pop_s1;
+  logic [15:0] value_clipped;
+  logic [15:0] clipped_s2;
+  logic        pop_s2;
+  logic [4:0]  word_clipped;
+  logic [4:0]  clipped_s3;
+  logic        pop_s3;
+  logic [11:0] clipped_low;
+  logic [10:0] clipped_high;
+  logic [12:0] low_sum;
+  logic [5:0]  sum_5;
+  logic [6:0]  upper_ones;
+  logic [6:0]  upper_inc;
+  logic [9:0]  high_ones;
+  logic [10:0] high_next;
+  logic        low_carry;
+
+  // The stage-1 data lies along the whole column, so each value's compare
+  // is registered beside its bits, and the sum of the flags a cycle later.
+  always_comb begin
+    for (int value = 0; value < 16; value++) begin
+      value_clipped[value] = (data_s1[8*value +: 8] == 8'h80) || (data_s1[8*value +: 8] == 8'h7F);
+    end
+  end
+
+  always_comb begin
+    word_clipped = '0;
+    for (int value = 0; value < 16; value++) begin
+      word_clipped = word_clipped + 5'(clipped_s2[value]);
+    end
+  end
+
+  // The count is added in two parts, because a carry through all 23 bits
+  // does not fit one cycle. The low part's carry reaches the high part a
+  // cycle later, long before beat 4 reads the count.
+  //
+  // Within each part no carry ripples through more than five bits: the low
+  // part adds the word's count to its bits 4:0 and selects bits 11:5 or
+  // their increment by that sum's carry, and the high part increments by
+  // the registered carry. An increment's carry into a bit is the AND of the
+  // bits below it. A 12-bit ripple add here missed the clock by 0.38 ns at
+  // the slow corner in the layout.
+  assign sum_5 = {1'b0, clipped_low[4:0]} + {1'b0, clipped_s3};
+
+  for (genvar i = 0; i < 7; i++) begin : g_upper
+    assign upper_ones[i] = &clipped_low[5 +: i + 1];
+  end
+  assign upper_inc = clipped_low[11:5] ^ {upper_ones[5:0], 1'b1};
+
+  assign low_sum = {sum_5[5] && upper_ones[6], sum_5[5] ? upper_inc : clipped_low[11:5], sum_5[4:0]};
+
+  for (genvar i = 0; i < 10; i++) begin : g_high
+    assign high_ones[i] = &clipped_high[0 +: i + 1];
+  end
+  assign high_next = clipped_high ^ ({high_ones, 1'b1} & {11{low_carry}});
+  assign clipped = {clipped_high, clipped_low};
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      pop_s1       <= 1'b0;
+      pop_s2       <= 1'b0;
+      pop_s3       <= 1'b0;
+      clipped_s2   <= '0;
+      clipped_s3   <= '0;
+      clipped_low  <= '0;
+      clipped_high <= '0;
+      low_carry    <= 1'b0;
+    end else begin
+      pop_s1     <= in_pop;
+      pop_s2     <= pop_s1;
+      pop_s3     <= pop_s2;
+      clipped_s2 <= value_clipped;
+      clipped_s3 <= word_clipped;
+      if (in_start) begin
+        clipped_low  <= '0;
+        clipped_high <= '0;
+        low_carry    <= 1'b0;
+      end else begin
+        if (pop_s3) begin
+          clipped_low <= low_sum[11:0];
+        end
+        low_carry    <= pop_s3 && low_sum[12];
+        clipped_high <= high_next;
+      end
+    end
+  end
+
   // --------------------------------------------------------------------------
   // Stage 2, at the west edge of the slice column
   // --------------------------------------------------------------------------
