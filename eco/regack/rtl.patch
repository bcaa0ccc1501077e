--- a/rtl/kgeo.sv
+++ b/rtl/kgeo.sv
@@ -37,7 +37,6 @@
     logic rst_n;
     logic rst_sync_n;
     logic handshake_rst_pin_n;
-    logic handshake_reg_rst_n;
     logic handshake_reg_rst_sync_n;
     logic handshake_core_rst_sync_n;
 
@@ -49,14 +48,16 @@
         .rst_sync_n(rst_sync_n)
     );
 
-    // The register handshake spans both clocks, so either pin clears both sides.
+    // The register handshake spans both clocks, so either pin clears both
+    // sides. Only the edge-aligned output is used on the clk_reg side, so a
+    // core reset alone changes its state on clk_reg edges alone.
     assign handshake_rst_pin_n = rst_core_n & rst_reg_n;
 
     kgeo_reset_sync u_reset_handshake_reg (
         .clk       (clk_reg),
         .rst_pin_n (handshake_rst_pin_n),
         .scan_mode (scan_mode),
-        .rst_n     (handshake_reg_rst_n),
+        .rst_n     (),
         .rst_sync_n(handshake_reg_rst_sync_n)
     );
 
@@ -112,7 +113,7 @@
 
     kgeo_register_port u_register_port (
         .clk_reg                  (clk_reg),
-        .handshake_reg_rst_n      (handshake_reg_rst_n),
+        .rst_reg_n                (rst_reg_n),
         .handshake_reg_rst_sync_n (handshake_reg_rst_sync_n),
         .reg_req                  (reg_req),
         .reg_we                   (reg_we),
--- a/rtl/kgeo_register_port.sv
+++ b/rtl/kgeo_register_port.sv
@@ -3,10 +3,12 @@
 // core side synchronizes it, copies the fields for the configuration unit and
 // answers with an acknowledge level, keeping the read data still until clk_reg
 // has taken it. Either reset pin clears both sides, and every state change
-// after a reset happens on a clock edge.
+// after a reset happens on a clock edge. rst_reg_n, which also resets the
+// register master, clears reg_ack at once; a core reset alone clears it on
+// a clk_reg edge.
 module kgeo_register_port (
     input  wire         clk_reg,
-    input  wire         handshake_reg_rst_n,
+    input  wire         rst_reg_n,
     input  wire         handshake_reg_rst_sync_n,
     input  wire         reg_req,
     input  wire         reg_we,
@@ -78,11 +80,16 @@
     end
 
     // Pin copy of the acknowledge state
-    // It is cleared as soon as a reset pin falls, so the master sees reg_ack
-    // low for the whole reset, while the state behind it changes only after
-    // clock edges.
-    always_ff @(posedge clk_reg or negedge handshake_reg_rst_n) begin
-        if (!handshake_reg_rst_n) begin
+    // rst_reg_n resets the master too, so it clears reg_ack as soon as it
+    // falls. A core reset alone clears the state behind reg_ack after the
+    // first clk_reg edge, through the edge-aligned handshake reset, so reg_ack
+    // falls on the second clk_reg edge after rst_core_n falls (the third when
+    // the fall comes within a flop's setup time of the first) and changes only
+    // on clk_reg edges while the master runs. Its input stays low for three
+    // clk_reg edges after rst_reg_n rises, so the release of its clear never
+    // changes its value.
+    always_ff @(posedge clk_reg or negedge rst_reg_n) begin
+        if (!rst_reg_n) begin
             reg_ack <= 1'b0;
         end else begin
             reg_ack <= reg_hold_next;
