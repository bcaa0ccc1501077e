--- a/rtl/kgeo_sram_32x256.sv
+++ b/rtl/kgeo_sram_32x256.sv
@@ -13,6 +13,7 @@
     logic         csb_q;
     logic         web_q;
     logic         macro_clk;
+    logic         csb_last;
     logic [7:0]   addr_q;
     logic [31:0]  wdata_q;
     logic [31:0]  dout;
@@ -28,15 +29,24 @@
         wdata_q <= wdata;
     end
 
+    // Chip select that the macro sampled at the edge before, when its clock
+    // ran. No reset, like the request register.
+    always_ff @(posedge clk) begin
+        csb_last <= csb_q;
+    end
+
     // Memory clock gate
     // The macro's clock pin draws the same energy whether it is selected or
-    // not, so its clock runs only for the edge that samples an active chip
-    // select. In scan mode the gate stays shut and its test input is tied
-    // off, unlike every other gate, because the macro is no scan element and
-    // a clock there would write the tables at random.
+    // not, so its clock runs for the edge that samples an active chip select,
+    // for the edge after the last access of a run, and for every edge while
+    // the edge-aligned core reset is asserted. The macro therefore samples an
+    // inactive chip select before its clock stops. In scan mode the gate
+    // stays shut and its test input is tied off, unlike every other gate,
+    // because the macro is no scan element and a clock there would write the
+    // tables at random.
     kgeo_clock_gate u_macro_clock_gate (
         .clk        (clk),
-        .enable     (~csb_q & ~scan_mode),
+        .enable     ((~csb_q | ~csb_last | ~rst_sync_n) & ~scan_mode),
         .test_enable(1'b0),
         .gated_clk  (macro_clk)
     );
--- a/rtl/kgeo_sram_32x512.sv
+++ b/rtl/kgeo_sram_32x512.sv
@@ -13,6 +13,7 @@
     logic         csb_q;
     logic         web_q;
     logic         macro_clk;
+    logic         csb_last;
     logic [8:0]   addr_q;
     logic [31:0]  wdata_q;
     logic [31:0]  dout;
@@ -28,15 +29,24 @@
         wdata_q <= wdata;
     end
 
+    // Chip select that the macro sampled at the edge before, when its clock
+    // ran. No reset, like the request register.
+    always_ff @(posedge clk) begin
+        csb_last <= csb_q;
+    end
+
     // Memory clock gate
     // The macro's clock pin draws the same energy whether it is selected or
-    // not, so its clock runs only for the edge that samples an active chip
-    // select. In scan mode the gate stays shut and its test input is tied
-    // off, unlike every other gate, because the macro is no scan element and
-    // a clock there would write the tables at random.
+    // not, so its clock runs for the edge that samples an active chip select,
+    // for the edge after the last access of a run, and for every edge while
+    // the edge-aligned core reset is asserted. The macro therefore samples an
+    // inactive chip select before its clock stops. In scan mode the gate
+    // stays shut and its test input is tied off, unlike every other gate,
+    // because the macro is no scan element and a clock there would write the
+    // tables at random.
     kgeo_clock_gate u_macro_clock_gate (
         .clk        (clk),
-        .enable     (~csb_q & ~scan_mode),
+        .enable     ((~csb_q | ~csb_last | ~rst_sync_n) & ~scan_mode),
         .test_enable(1'b0),
         .gated_clk  (macro_clk)
     );
--- a/rtl/kgeo_sram_8x1024.sv
+++ b/rtl/kgeo_sram_8x1024.sv
@@ -13,6 +13,7 @@
     logic         csb_q;
     logic         web_q;
     logic         macro_clk;
+    logic         csb_last;
     logic [9:0]   addr_q;
     logic [7:0]   wdata_q;
     logic [7:0]   dout;
@@ -28,15 +29,24 @@
         wdata_q <= wdata;
     end
 
+    // Chip select that the macro sampled at the edge before, when its clock
+    // ran. No reset, like the request register.
+    always_ff @(posedge clk) begin
+        csb_last <= csb_q;
+    end
+
     // Memory clock gate
     // The macro's clock pin draws the same energy whether it is selected or
-    // not, so its clock runs only for the edge that samples an active chip
-    // select. In scan mode the gate stays shut and its test input is tied
-    // off, unlike every other gate, because the macro is no scan element and
-    // a clock there would write the tables at random.
+    // not, so its clock runs for the edge that samples an active chip select,
+    // for the edge after the last access of a run, and for every edge while
+    // the edge-aligned core reset is asserted. The macro therefore samples an
+    // inactive chip select before its clock stops. In scan mode the gate
+    // stays shut and its test input is tied off, unlike every other gate,
+    // because the macro is no scan element and a clock there would write the
+    // tables at random.
     kgeo_clock_gate u_macro_clock_gate (
         .clk        (clk),
-        .enable     (~csb_q & ~scan_mode),
+        .enable     ((~csb_q | ~csb_last | ~rst_sync_n) & ~scan_mode),
         .test_enable(1'b0),
         .gated_clk  (macro_clk)
     );
