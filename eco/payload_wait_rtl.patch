diff -ruN a/rtl/pld_collect.sv b/rtl/pld_collect.sv
--- a/rtl/pld_collect.sv	2026-12-27 08:08:19.696135126 +0000
+++ b/rtl/pld_collect.sv	2026-12-27 08:08:19.698428732 +0000
@@ -1,5 +1,7 @@
 // Collector that carries the eight result slots to the east port registers and reports end beats.
-module pld_collect (
+module pld_collect
+  import pld_pkg::*;
+(
   input  logic          clk,
   input  logic          rst,
 
@@ -15,7 +17,8 @@
   output logic [1023:0] res_data,
 
   // END BEATS, SLOT = 2 * LANE + HALF
-  output logic [15:0]   end_pulse
+  output logic [15:0]   end_pulse,
+  output logic [7:0]    end_free      // end beat of a STOP or NOT_RESIDENT query, by lane
 );
 
   // SPINE STAGE
@@ -53,6 +56,26 @@
       end
     end
   end
+
+  // A STOP and a query that matches no half read neither half. Their end
+  // beats, STOPPED and NOT_RESIDENT, also count on the lane's free count.
+  logic [7:0] free_status;
+
+  always_comb begin
+    for (int k = 0; k < 8; k++) begin
+      free_status[k] = in_data[128*k +: 4] == ST_NOT_RESIDENT || in_data[128*k +: 4] == ST_STOPPED;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      end_free <= '0;
+    end else begin
+      for (int k = 0; k < 8; k++) begin
+        end_free[k] <= in_valid[k] && in_count[3*k +: 3] == 3'd0 && free_status[k];
+      end
+    end
+  end
 
   // PORT REGISTERS
   // These load every cycle, so that synthesis puts no clock gate in front of them.
diff -ruN a/rtl/pld_dispatch.sv b/rtl/pld_dispatch.sv
--- a/rtl/pld_dispatch.sv	2026-12-27 08:08:19.696190389 +0000
+++ b/rtl/pld_dispatch.sv	2026-12-27 08:08:19.698482813 +0000
@@ -23,6 +23,7 @@
 
   // END BEATS FROM THE COLLECTOR
   input  logic [15:0]       end_pulse,
+  input  logic [7:0]        end_free,
 
   // COMMAND TRANSPORT TO THE RELAYS
   output logic [7:0]        cmd_valid,
@@ -243,6 +244,7 @@
 
   // DISPATCH STAGE
   logic [7:0]  stage_valid_q;
+  logic        stage_common_q;
   logic        stage_half_q;
   logic [1:0]  stage_kind_q;
   logic [3:0]  stage_status_q;
@@ -258,6 +260,7 @@
   always_ff @(posedge clk) begin
     if (rst) begin
       stage_valid_q <= '0;
+      stage_common_q <= 1'b0;
       stage_half_q <= 1'b0;
       stage_kind_q <= '0;
       stage_status_q <= '0;
@@ -272,6 +275,7 @@
     end else begin
       stage_valid_q <= look_valid_q;
       if (look_valid_q != '0) begin
+        stage_common_q <= look_common_q;
         stage_half_q <= look_common_q && look_half_q;
         stage_kind_q <= kind;
         stage_status_q <= status;
@@ -354,11 +358,58 @@
     end
   end
 
+  // FREE COUNTS
+  // STOP and NOT_RESIDENT queries count on half 0 as before, and also on the
+  // lane's free count, which rises and falls at the same edges. Half 0 is
+  // busy only while its count holds more than the free ones, so that a data
+  // payload never waits for a query that reads no half.
+  logic [7:0] free_seen_q;
+  logic [3:0] free_q [8];
+  logic [7:0] free_increment;
+
+  always_comb begin
+    for (int k = 0; k < 8; k++) begin
+      free_increment[k] = stage_valid_q[k] && !stage_common_q;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      free_seen_q <= '0;
+    end else begin
+      free_seen_q <= end_free;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    for (int k = 0; k < 8; k++) begin
+      if (rst) begin
+        free_q[k] <= '0;
+      end else if (free_increment[k] && !free_seen_q[k]) begin
+        free_q[k] <= free_q[k] + 4'd1;
+      end else if (!free_increment[k] && free_seen_q[k]) begin
+        free_q[k] <= free_q[k] - 4'd1;
+      end
+    end
+  end
+
+  logic [15:0] reading_count;
+  logic [15:0] reading_increment;
+  logic [15:0] reading_looking;
+
+  always_comb begin
+    for (int s = 0; s < 16; s++) begin
+      reading_count[s] = outstanding_q[s] != (s % 2 == 0 ? free_q[s / 2] : 4'd0);
+      reading_increment[s] = increment[s] && stage_common_q;
+      reading_looking[s] = looking[s] && look_common_q;
+    end
+  end
+
   // STATUS
   always_comb begin
     counts_zero = 1'b1;
     for (int s = 0; s < 16; s++) begin
-      slot_busy[s] = outstanding_q[s] != '0 || increment[s] || looking[s];
+      slot_busy[s] = reading_count[s] || reading_increment[s] || reading_looking[s];
       if (outstanding_q[s] != '0) begin
         counts_zero = 1'b0;
       end
diff -ruN a/rtl/pld_top.sv b/rtl/pld_top.sv
--- a/rtl/pld_top.sv	2026-12-27 08:08:19.696673759 +0000
+++ b/rtl/pld_top.sv	2026-12-27 08:08:19.699242874 +0000
@@ -211,6 +211,7 @@
   logic [4:0] spine_cmd_width;
   logic [16:0] spine_cmd_count;
   logic [15:0] end_pulse;
+  logic [7:0] end_free;
   logic [7:0] lane_active;
 
   pld_dispatch u_dispatch (
@@ -228,6 +229,7 @@
     .desc_width(desc_width),
     .desc_count(desc_count),
     .end_pulse(end_pulse),
+    .end_free(end_free),
     .cmd_valid(spine_cmd_valid),
     .cmd_kind(spine_cmd_kind),
     .cmd_half(spine_cmd_half),
@@ -924,7 +926,8 @@
     .res_valid(res_valid),
     .res_count(res_count),
     .res_data(res_data),
-    .end_pulse(end_pulse)
+    .end_pulse(end_pulse),
+    .end_free(end_free)
   );
 
   // SCAN PORT REGISTERS
