diff -ru a/rtl/lovell_toe.sv b/rtl/lovell_toe.sv
--- a/rtl/lovell_toe.sv
+++ b/rtl/lovell_toe.sv
@@ -70,6 +70,21 @@
   // The chains are stitched in the layout, which also drives scan_out.
   assign scan_out = 8'd0;
 
+  // port handshakes
+  // Each is cut by the synchronized reset of its clock, so that no beat crosses a
+  // port at an edge that clears the logic behind it.
+  logic ingress_ready;
+  logic install_ready;
+  logic result_valid;
+  logic message_valid;
+  logic ring_beat_valid;
+
+  assign hdr_ready = ingress_ready & reset_n;
+  assign inst_ready = install_ready & reset_n;
+  assign res_valid = result_valid & reset_n;
+  assign miss_valid = message_valid & reset_n;
+  assign ring_out_valid = ring_beat_valid & ring_reset_n;
+
   // from header ingress
   logic hdr_take;
   logic [215:0] hdr_fields;
@@ -214,7 +229,7 @@
     .time_now(time_now),
     .hdr_valid(hdr_valid),
     .hdr_data(hdr_data),
-    .hdr_ready(hdr_ready),
+    .hdr_ready(ingress_ready),
     .hdr_take(hdr_take),
     .hdr_fields(hdr_fields),
     .hdr_time(hdr_time),
@@ -366,14 +381,14 @@
     .clk(clk),
     .reset_n(reset_n),
     .scan_en(scan_en),
-    .miss_valid(miss_valid),
+    .miss_valid(message_valid),
     .miss_first(miss_first),
     .miss_data(miss_data),
     .miss_ready(miss_ready),
     .inst_valid(inst_valid),
     .inst_first(inst_first),
     .inst_data(inst_data),
-    .inst_ready(inst_ready),
+    .inst_ready(install_ready),
     .table_ready(table_ready),
     .miss_push(miss_push),
     .s3_id(s3_id),
@@ -502,7 +517,7 @@
     .cur_slot(cur_slot),
     .cur_time_hdr(cur_time_hdr),
     .cur_time_ctx(cur_time_ctx),
-    .res_valid(res_valid),
+    .res_valid(result_valid),
     .res_data(res_data),
     .res_ready(res_ready),
     .event_segment(event_segment),
@@ -517,7 +532,7 @@
     .ring_reset_n(ring_reset_n),
     .ring_in_valid(ring_in_valid),
     .ring_in_data(ring_in_data),
-    .ring_out_valid(ring_out_valid),
+    .ring_out_valid(ring_beat_valid),
     .ring_out_data(ring_out_data),
     .clk(clk),
     .reset_n(reset_n),
