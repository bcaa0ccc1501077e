--- a/rtl/kgeo.sv
+++ b/rtl/kgeo.sv
@@ -205,6 +205,7 @@
         .rst_n     (rst_n),
         .rst_sync_n(rst_sync_n),
         .scan_en   (scan_en),
+        .scan_mode (scan_mode),
         .att_valid (att_valid),
         .att_ready (att_ready),
         .att_last  (att_last),
@@ -245,6 +246,7 @@
         .rst_n       (rst_n),
         .rst_sync_n  (rst_sync_n),
         .scan_en     (scan_en),
+        .scan_mode   (scan_mode),
         .issue       (issue),
         .row         (head_data[31:22]),
         .column      (head_data[21:12]),
--- a/rtl/kgeo_attitude_store.sv
+++ b/rtl/kgeo_attitude_store.sv
@@ -10,6 +10,7 @@
     input  logic        rst_n,
     input  logic        rst_sync_n,
     input  logic        scan_en,
+    input  logic        scan_mode,
 
     input  logic        att_valid,
     output logic        att_ready,
@@ -663,6 +664,7 @@
     kgeo_sram_32x512 u_att_even (
         .clk       (clk),
         .rst_sync_n(rst_sync_n),
+        .scan_mode (scan_mode),
         .cs        (cs_even),
         .we        (sample_write && !sample_period[0]),
         .addr      (addr_even),
@@ -673,6 +675,7 @@
     kgeo_sram_32x512 u_att_odd (
         .clk       (clk),
         .rst_sync_n(rst_sync_n),
+        .scan_mode (scan_mode),
         .cs        (cs_odd),
         .we        (sample_write && sample_period[0]),
         .addr      (addr_odd),
--- a/rtl/kgeo_line_of_sight.sv
+++ b/rtl/kgeo_line_of_sight.sv
@@ -10,6 +10,7 @@
     input  logic        rst_n,
     input  logic        rst_sync_n,
     input  logic        scan_en,
+    input  logic        scan_mode,
 
     input  logic        issue,
     input  logic [9:0]  row,
@@ -154,6 +155,7 @@
     kgeo_sram_32x256 u_knot_ee (
         .clk       (clk),
         .rst_sync_n(rst_sync_n),
+        .scan_mode (scan_mode),
         .cs        (ev_read_q | tbl_bank[0]),
         .we        (tbl_bank[0] & tbl_we),
         .addr      (knot_addr[0]),
@@ -164,6 +166,7 @@
     kgeo_sram_32x256 u_knot_eo (
         .clk       (clk),
         .rst_sync_n(rst_sync_n),
+        .scan_mode (scan_mode),
         .cs        (ev_read_q | tbl_bank[1]),
         .we        (tbl_bank[1] & tbl_we),
         .addr      (knot_addr[1]),
@@ -174,6 +177,7 @@
     kgeo_sram_32x256 u_knot_oe (
         .clk       (clk),
         .rst_sync_n(rst_sync_n),
+        .scan_mode (scan_mode),
         .cs        (ev_read_q | tbl_bank[2]),
         .we        (tbl_bank[2] & tbl_we),
         .addr      (knot_addr[2]),
@@ -184,6 +188,7 @@
     kgeo_sram_32x256 u_knot_oo (
         .clk       (clk),
         .rst_sync_n(rst_sync_n),
+        .scan_mode (scan_mode),
         .cs        (ev_read_q | tbl_bank[3]),
         .we        (tbl_bank[3] & tbl_we),
         .addr      (knot_addr[3]),
@@ -201,6 +206,7 @@
     kgeo_sram_8x1024 u_height_lo (
         .clk       (clk),
         .rst_sync_n(rst_sync_n),
+        .scan_mode (scan_mode),
         .cs        ((ev_read_q & ~row_q[9]) | tbl_height[0]),
         .we        (tbl_height[0] & tbl_we),
         .addr      (height_addr),
@@ -211,6 +217,7 @@
     kgeo_sram_8x1024 u_height_hi (
         .clk       (clk),
         .rst_sync_n(rst_sync_n),
+        .scan_mode (scan_mode),
         .cs        ((ev_read_q & row_q[9]) | tbl_height[1]),
         .we        (tbl_height[1] & tbl_we),
         .addr      (height_addr),
--- a/rtl/kgeo_sram_32x256.sv
+++ b/rtl/kgeo_sram_32x256.sv
@@ -2,6 +2,7 @@
 module kgeo_sram_32x256 (
     input  wire          clk,
     input  wire          rst_sync_n,
+    input  wire          scan_mode,
     input  wire          cs,
     input  wire          we,
     input  wire  [7:0]   addr,
@@ -11,6 +12,7 @@
 
     logic         csb_q;
     logic         web_q;
+    logic         macro_clk;
     logic [7:0]   addr_q;
     logic [31:0]  wdata_q;
     logic [31:0]  dout;
@@ -26,8 +28,21 @@
         wdata_q <= wdata;
     end
 
+    // Memory clock gate
+    // The macro's clock pin draws the same energy whether it is selected or
+    // not, so its clock runs only for the edge that samples an active chip
+    // select. In scan mode the gate stays shut and its test input is tied
+    // off, unlike every other gate, because the macro is no scan element and
+    // a clock there would write the tables at random.
+    kgeo_clock_gate u_macro_clock_gate (
+        .clk        (clk),
+        .enable     (~csb_q & ~scan_mode),
+        .test_enable(1'b0),
+        .gated_clk  (macro_clk)
+    );
+
     sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
-        .clk0  (clk),
+        .clk0  (macro_clk),
         .csb0  (csb_q),
         .web0  (web_q),
         .wmask0(4'b1111),
--- a/rtl/kgeo_sram_32x512.sv
+++ b/rtl/kgeo_sram_32x512.sv
@@ -2,6 +2,7 @@
 module kgeo_sram_32x512 (
     input  wire          clk,
     input  wire          rst_sync_n,
+    input  wire          scan_mode,
     input  wire          cs,
     input  wire          we,
     input  wire  [8:0]   addr,
@@ -11,6 +12,7 @@
 
     logic         csb_q;
     logic         web_q;
+    logic         macro_clk;
     logic [8:0]   addr_q;
     logic [31:0]  wdata_q;
     logic [31:0]  dout;
@@ -26,8 +28,21 @@
         wdata_q <= wdata;
     end
 
+    // Memory clock gate
+    // The macro's clock pin draws the same energy whether it is selected or
+    // not, so its clock runs only for the edge that samples an active chip
+    // select. In scan mode the gate stays shut and its test input is tied
+    // off, unlike every other gate, because the macro is no scan element and
+    // a clock there would write the tables at random.
+    kgeo_clock_gate u_macro_clock_gate (
+        .clk        (clk),
+        .enable     (~csb_q & ~scan_mode),
+        .test_enable(1'b0),
+        .gated_clk  (macro_clk)
+    );
+
     sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
-        .clk0  (clk),
+        .clk0  (macro_clk),
         .csb0  (csb_q),
         .web0  (web_q),
         .wmask0(4'b1111),
--- a/rtl/kgeo_sram_8x1024.sv
+++ b/rtl/kgeo_sram_8x1024.sv
@@ -2,6 +2,7 @@
 module kgeo_sram_8x1024 (
     input  wire          clk,
     input  wire          rst_sync_n,
+    input  wire          scan_mode,
     input  wire          cs,
     input  wire          we,
     input  wire  [9:0]   addr,
@@ -11,6 +12,7 @@
 
     logic         csb_q;
     logic         web_q;
+    logic         macro_clk;
     logic [9:0]   addr_q;
     logic [7:0]   wdata_q;
     logic [7:0]   dout;
@@ -26,8 +28,21 @@
         wdata_q <= wdata;
     end
 
+    // Memory clock gate
+    // The macro's clock pin draws the same energy whether it is selected or
+    // not, so its clock runs only for the edge that samples an active chip
+    // select. In scan mode the gate stays shut and its test input is tied
+    // off, unlike every other gate, because the macro is no scan element and
+    // a clock there would write the tables at random.
+    kgeo_clock_gate u_macro_clock_gate (
+        .clk        (clk),
+        .enable     (~csb_q & ~scan_mode),
+        .test_enable(1'b0),
+        .gated_clk  (macro_clk)
+    );
+
     sky130_sram_1kbyte_1rw1r_8x1024_8 u_macro (
-        .clk0  (clk),
+        .clk0  (macro_clk),
         .csb0  (csb_q),
         .web0  (web_q),
         .wmask0(1'b1),
