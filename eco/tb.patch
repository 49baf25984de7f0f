diff -ruN a/tb/models/fakeram7_128x64.v b/tb/models/fakeram7_128x64.v
--- a/tb/models/fakeram7_128x64.v
+++ b/tb/models/fakeram7_128x64.v
@@ -21,4 +21,22 @@
     end
   end
 
+  // Clock edges only with ce_in
+  // In func mode the wrapper's clock gate passes an edge only in a cycle with ce_in high. The
+  // check starts once ce_in has been low for 20 ns, as every reset holds it, so the random state
+  // that a gate-level run starts from can't trip it.
+  realtime ce_low_since = 0.0;
+  bit      clock_check_on = 1'b0;
+
+  always @(negedge ce_in)
+    ce_low_since = $realtime;
+
+  always @(posedge ce_in)
+    if ($realtime - ce_low_since >= 20.0)
+      clock_check_on = 1'b1;
+
+  always @(posedge clk)
+    if (ce_in !== 1'b1 && (clock_check_on || $realtime - ce_low_since >= 20.0))
+      $error("clock edge at %0.3f ns with ce_in low", $realtime);
+
 endmodule
diff -ruN a/tb/models/fakeram7_64x28.v b/tb/models/fakeram7_64x28.v
--- a/tb/models/fakeram7_64x28.v
+++ b/tb/models/fakeram7_64x28.v
@@ -21,4 +21,22 @@
     end
   end
 
+  // Clock edges only with ce_in
+  // In func mode the wrapper's clock gate passes an edge only in a cycle with ce_in high. The
+  // check starts once ce_in has been low for 20 ns, as every reset holds it, so the random state
+  // that a gate-level run starts from can't trip it.
+  realtime ce_low_since = 0.0;
+  bit      clock_check_on = 1'b0;
+
+  always @(negedge ce_in)
+    ce_low_since = $realtime;
+
+  always @(posedge ce_in)
+    if ($realtime - ce_low_since >= 20.0)
+      clock_check_on = 1'b1;
+
+  always @(posedge clk)
+    if (ce_in !== 1'b1 && (clock_check_on || $realtime - ce_low_since >= 20.0))
+      $error("clock edge at %0.3f ns with ce_in low", $realtime);
+
 endmodule
diff -ruN a/tb/models/fakeram_256x64.v b/tb/models/fakeram_256x64.v
--- a/tb/models/fakeram_256x64.v
+++ b/tb/models/fakeram_256x64.v
@@ -0,0 +1,43 @@
+// Simulation model of the kit's 256 x 64 SRAM macro
+module fakeram_256x64 (
+  output reg  [63:0] rd_out,
+  input  wire [7:0]  addr_in,
+  input  wire        we_in,
+  input  wire [63:0] wd_in,
+  input  wire        clk,
+  input  wire        ce_in
+);
+
+  reg [63:0] mem [0:255];
+
+  // The read returns the word held before the edge, as the macro does. A write replaces the
+  // word, where the kit's own model ORs it into the old one.
+  always @(posedge clk) begin
+    if (ce_in) begin
+      if (we_in)
+        mem[addr_in] <= wd_in;
+      rd_out <= mem[addr_in];
+    end else begin
+      rd_out <= {64{1'bx}};
+    end
+  end
+
+  // Clock edges only with ce_in
+  // In func mode the wrapper's clock gate passes an edge only in a cycle with ce_in high. The
+  // check starts once ce_in has been low for 20 ns, as every reset holds it, so the random state
+  // that a gate-level run starts from can't trip it.
+  realtime ce_low_since = 0.0;
+  bit      clock_check_on = 1'b0;
+
+  always @(negedge ce_in)
+    ce_low_since = $realtime;
+
+  always @(posedge ce_in)
+    if ($realtime - ce_low_since >= 20.0)
+      clock_check_on = 1'b1;
+
+  always @(posedge clk)
+    if (ce_in !== 1'b1 && (clock_check_on || $realtime - ce_low_since >= 20.0))
+      $error("clock edge at %0.3f ns with ce_in low", $realtime);
+
+endmodule
