diff --git a/rtl/eam_cluster.v b/rtl/eam_cluster.v
--- a/rtl/eam_cluster.v
+++ b/rtl/eam_cluster.v
@@ -174,6 +174,7 @@
     ) u_fabric_in (
         .clk(clk),
         .rst_n(compute_rst_n),
+        .scan_en(scan_en),
         .fab_in_valid(fab_in_valid),
         .fab_in_data(fab_in_data),
         .fab_in_ready(fab_in_ready),
diff --git a/rtl/spine_fabric_in.v b/rtl/spine_fabric_in.v
--- a/rtl/spine_fabric_in.v
+++ b/rtl/spine_fabric_in.v
@@ -11,6 +11,7 @@
 ) (
     input clk,
     input rst_n,
+    input scan_en,
     input fab_in_valid,
     input [127:0] fab_in_data,
     output fab_in_ready,
@@ -188,8 +189,19 @@
     // The reset gates ready at once, ahead of the next clock edge.
     assign fab_in_ready = ready_q && rst_n;
 
-    always @(posedge clk) begin
-        if (take)
+    // Of the input register's logic, fab_in_valid reaches only the clock gate,
+    // so that it drives one gate instead of 128 load muxes.
+    wire word_clk;
+
+    clock_gate u_gate_word (
+        .clk(clk),
+        .enable(fab_in_valid),
+        .test_enable(scan_en),
+        .gated_clk(word_clk)
+    );
+
+    always @(posedge word_clk) begin
+        if (fab_in_ready)
             word_q <= fab_in_data;
     end
 
diff --git a/rtl/spine_output.v b/rtl/spine_output.v
--- a/rtl/spine_output.v
+++ b/rtl/spine_output.v
@@ -344,12 +344,20 @@
     end
 
     // The next word is chosen without fab_out_ready, which arrives late from
-    // the fabric and only enables the load.
+    // the fabric. Of this register's logic it reaches only the clock gate,
+    // through out_free, so that it drives one gate instead of 128 load muxes.
     wire [127:0] next_record = fprime_ready ? fprime_record : force_record;
-    wire out_load = out_free && (fprime_ready || force_ready);
+    wire data_clk;
 
-    always @(posedge clk) begin
-        if (out_load)
+    clock_gate u_gate_data (
+        .clk(clk),
+        .enable(out_free),
+        .test_enable(scan_en),
+        .gated_clk(data_clk)
+    );
+
+    always @(posedge data_clk) begin
+        if (fprime_ready || force_ready)
             fab_out_data <= next_record;
     end
 
