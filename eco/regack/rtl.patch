--- a/rtl/kgeo.sv
+++ b/rtl/kgeo.sv
@@ -36,8 +36,8 @@
     // Resets
     logic rst_n;
     logic rst_sync_n;
+    logic reg_rst_n;
     logic handshake_rst_pin_n;
-    logic handshake_reg_rst_n;
     logic handshake_reg_rst_sync_n;
     logic handshake_core_rst_sync_n;
 
@@ -49,6 +49,16 @@
         .rst_sync_n(rst_sync_n)
     );
 
+    // reg_ack is a clk_reg output, so only rst_reg_n, which resets the
+    // register master too, may clear it at once.
+    kgeo_reset_sync u_reset_reg (
+        .clk       (clk_reg),
+        .rst_pin_n (rst_reg_n),
+        .scan_mode (scan_mode),
+        .rst_n     (reg_rst_n),
+        .rst_sync_n()
+    );
+
     // The register handshake spans both clocks, so either pin clears both sides.
     assign handshake_rst_pin_n = rst_core_n & rst_reg_n;
 
@@ -56,7 +66,7 @@
         .clk       (clk_reg),
         .rst_pin_n (handshake_rst_pin_n),
         .scan_mode (scan_mode),
-        .rst_n     (handshake_reg_rst_n),
+        .rst_n     (),
         .rst_sync_n(handshake_reg_rst_sync_n)
     );
 
@@ -112,7 +122,7 @@
 
     kgeo_register_port u_register_port (
         .clk_reg                  (clk_reg),
-        .handshake_reg_rst_n      (handshake_reg_rst_n),
+        .reg_rst_n                (reg_rst_n),
         .handshake_reg_rst_sync_n (handshake_reg_rst_sync_n),
         .reg_req                  (reg_req),
         .reg_we                   (reg_we),
--- a/rtl/kgeo_register_port.sv
+++ b/rtl/kgeo_register_port.sv
@@ -3,10 +3,11 @@
 // core side synchronizes it, copies the fields for the configuration unit and
 // answers with an acknowledge level, keeping the read data still until clk_reg
 // has taken it. Either reset pin clears both sides, and every state change
-// after a reset happens on a clock edge.
+// after a reset happens on a clock edge. reg_ack alone is cleared at once,
+// and only by rst_reg_n, which resets the register master too.
 module kgeo_register_port (
     input  wire         clk_reg,
-    input  wire         handshake_reg_rst_n,
+    input  wire         reg_rst_n,
     input  wire         handshake_reg_rst_sync_n,
     input  wire         reg_req,
     input  wire         reg_we,
@@ -78,11 +79,14 @@
     end
 
     // Pin copy of the acknowledge state
-    // It is cleared as soon as a reset pin falls, so the master sees reg_ack
-    // low for the whole reset, while the state behind it changes only after
-    // clock edges.
-    always_ff @(posedge clk_reg or negedge handshake_reg_rst_n) begin
-        if (!handshake_reg_rst_n) begin
+    // reg_rst_n is rst_reg_n alone, asserted at once and released on clk_reg.
+    // A core reset alone clears the state behind reg_ack after the first
+    // clk_reg edge, through the edge-aligned handshake reset, so reg_ack
+    // falls on the second clk_reg edge after rst_core_n falls (the third when
+    // the fall comes within a flop's setup time of the first) and changes only
+    // on clk_reg edges while the master runs.
+    always_ff @(posedge clk_reg or negedge reg_rst_n) begin
+        if (!reg_rst_n) begin
             reg_ack <= 1'b0;
         end else begin
             reg_ack <= reg_hold_next;
