--- a/rtl/slice_reset.sv
+++ b/rtl/slice_reset.sv
@@ -30,12 +30,22 @@
     .rst       (core_reset_rx)
   );
 
+  // hold request from the core side
+  logic hold_request;
+
   lagos_sync u_hold_sync (
     .clk (rx_clk),
-    .d   (cf_hold),
+    .d   (hold_request),
     .q   (hold_rx)
   );
 
+  // receive clock monitor divider
+  logic rx_divider;
+
+  always_ff @(posedge rx_clk) begin
+    rx_divider <= ~(rx_reset_rx | core_reset_rx | rx_divider);
+  end
+
   // enable = reset | ~hold | hold changed | open_count != 0, where the count keeps
   // the gate open 8 cycles after a reset and 16 after a change of hold, so that the
   // hold's reset is applied and removed with the clock running. a steady hold closes it.
@@ -100,9 +110,56 @@
     .q   (write_reset_core)
   );
 
+  // clock loss after 16 core cycles without a divider change
+  logic       divider_core;
+  logic       divider_last;
+  logic [4:0] stop_count;
+  logic       clock_lost;
+
+  lagos_sync u_divider_sync (
+    .clk (core_clk),
+    .d   (rx_divider),
+    .q   (divider_core)
+  );
+
+  assign clock_lost = stop_count[4];
+
+  always_ff @(posedge core_clk) begin
+    divider_last <= divider_core;
+    if (cf_hold || core_reset_core || rx_reset_core || (divider_core != divider_last)) begin
+      stop_count <= 5'd0;
+    end else if (!clock_lost) begin
+      stop_count <= stop_count + 5'd1;
+    end
+  end
+
+  // write-side reset owed
+  logic reset_owed;
+  logic owed_set;
+  logic resets_core;
+  logic resets_last;
+
+  assign resets_core = core_reset_core | rx_reset_core;
+  assign owed_set    = resets_core | cf_hold | clock_lost;
+
+  always_ff @(posedge core_clk) begin
+    if (owed_set) begin
+      reset_owed <= 1'b1;
+    end else if (write_reset_core) begin
+      reset_owed <= 1'b0;
+    end
+  end
+
+  // with the clock running the write side's reset still shows a cycle after the synchronized resets
+  // fall and clears the flag, so a plain reset raises no hold
+  always_ff @(posedge core_clk) begin
+    resets_last  <= resets_core;
+    hold_request <= cf_hold | (reset_owed & ~resets_core & ~resets_last);
+  end
+
   always_ff @(posedge core_clk) begin
-    read_reset  <= core_reset_core | cf_hold | rx_reset_core | write_reset_core;
-    st_rx_reset <= cf_hold | rx_reset_core | write_reset_core;
+    read_reset  <= core_reset_core | cf_hold | rx_reset_core | write_reset_core | reset_owed;
+    st_rx_reset <= cf_hold | rx_reset_core | write_reset_core | reset_owed;
   end
 
 endmodule
