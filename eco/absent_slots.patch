diff --git a/rtl/spine_output.v b/rtl/spine_output.v
index 8a5347e..316377c 100644
--- a/rtl/spine_output.v
+++ b/rtl/spine_output.v
@@ -94,43 +94,53 @@ module spine_output #(
     assign density_atom = {density_row, result_col[2 * density_row +: 2]};
     assign density_value = result_data[48 * density_row +: 32];
 
-    // own positions and F' values, one gated register per atom
+    // own positions and F' values: one gated register per atom slot of a
+    // present column (an atom's low two bits are its column); the slots of
+    // absent columns hold no register and read 0. The registers are declared
+    // in every slot so that a present slot's keep the name g_atom[g].position_q.
     wire [96 * 16 - 1:0] position;
     wire [15:0] position_last;
     wire [24 * 16 - 1:0] fprime_store;
 
     generate
         for (g = 0; g < 16; g = g + 1) begin : g_atom
-            wire own_clk;
-            wire fprime_clk;
             reg [96:0] position_q;
             reg [23:0] fprime_q;
 
-            clock_gate u_gate_own (
-                .clk(clk),
-                .enable(own_load && own_record[124:121] == g),
-                .test_enable(scan_en),
-                .gated_clk(own_clk)
-            );
-
-            clock_gate u_gate_fprime (
-                .clk(clk),
-                .enable(fprime_load && fprime_atom == g),
-                .test_enable(scan_en),
-                .gated_clk(fprime_clk)
-            );
-
-            always @(posedge own_clk) begin
-                position_q <= {own_record[120], own_record[95:0]};
-            end
+            if (g % 4 < COLUMNS) begin : g_present
+                wire own_clk;
+                wire fprime_clk;
 
-            always @(posedge fprime_clk) begin
-                fprime_q <= fprime_value;
-            end
+                clock_gate u_gate_own (
+                    .clk(clk),
+                    .enable(own_load && own_record[124:121] == g),
+                    .test_enable(scan_en),
+                    .gated_clk(own_clk)
+                );
+
+                clock_gate u_gate_fprime (
+                    .clk(clk),
+                    .enable(fprime_load && fprime_atom == g),
+                    .test_enable(scan_en),
+                    .gated_clk(fprime_clk)
+                );
+
+                always @(posedge own_clk) begin
+                    position_q <= {own_record[120], own_record[95:0]};
+                end
 
-            assign position[96 * g +: 96] = position_q[95:0];
-            assign position_last[g] = position_q[96];
-            assign fprime_store[24 * g +: 24] = fprime_q;
+                always @(posedge fprime_clk) begin
+                    fprime_q <= fprime_value;
+                end
+
+                assign position[96 * g +: 96] = position_q[95:0];
+                assign position_last[g] = position_q[96];
+                assign fprime_store[24 * g +: 24] = fprime_q;
+            end else begin : g_absent
+                assign position[96 * g +: 96] = 96'd0;
+                assign position_last[g] = 1'b0;
+                assign fprime_store[24 * g +: 24] = 24'd0;
+            end
         end
     endgenerate
 
