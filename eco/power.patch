diff -ruN a/rtl/pipal_tja.sv b/rtl/pipal_tja.sv
--- a/rtl/pipal_tja.sv
+++ b/rtl/pipal_tja.sv
@@ -222,6 +222,7 @@
     .FILTER_BITS (1'b0)
   ) u_outer0 (
     .clk          (core_clk),
+    .scan_en      (scan_en),
     .write_enable (bank_write[0]),
     .write_addr   (write_addr),
     .write_data   (write_key),
@@ -236,6 +237,7 @@
     .FILTER_BITS (1'b0)
   ) u_outer1 (
     .clk          (core_clk),
+    .scan_en      (scan_en),
     .write_enable (bank_write[1]),
     .write_addr   (write_addr),
     .write_data   (write_key),
@@ -250,6 +252,7 @@
     .FILTER_BITS (1'b1)
   ) u_inner0 (
     .clk          (core_clk),
+    .scan_en      (scan_en),
     .write_enable (bank_write[2]),
     .write_addr   (write_addr),
     .write_data   (write_key),
@@ -264,6 +267,7 @@
     .FILTER_BITS (1'b1)
   ) u_inner1 (
     .clk          (core_clk),
+    .scan_en      (scan_en),
     .write_enable (bank_write[3]),
     .write_addr   (write_addr),
     .write_data   (write_key),
diff -ruN a/rtl/tja_keybuf.sv b/rtl/tja_keybuf.sv
--- a/rtl/tja_keybuf.sv
+++ b/rtl/tja_keybuf.sv
@@ -3,6 +3,7 @@
   parameter bit FILTER_BITS = 0
 ) (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic        write_enable,
   input  logic [7:0]  write_addr,
   input  logic [31:0] write_data,
@@ -26,9 +27,19 @@
 
   if (FILTER_BITS) begin : g_filter
     logic [255:0] filter_q;
+    logic         filter_clk;
+
+    // The filter bits change only in a cycle that writes the bank, so their
+    // clock runs only then; each bit still has its own enable mux.
+    tja_clock_gate #(.DRIVE(4)) u_filter_gate (
+      .clk         (clk),
+      .enable      (write_enable),
+      .test_enable (scan_en),
+      .gated_clk   (filter_clk)
+    );
 
     // one flop per slot, written through its own enable mux
-    always_ff @(posedge clk) begin
+    always_ff @(posedge filter_clk) begin
       for (int slot = 0; slot < 256; slot++) begin
         if (write_enable && write_addr == 8'(slot)) begin
           filter_q[slot] <= write_filter;
@@ -43,8 +54,10 @@
     end
   end else begin : g_no_filter
     logic unused_filter;
+    logic unused_scan_en;
 
     assign unused_filter = write_filter;
+    assign unused_scan_en = scan_en;
     assign read_filter = 1'b1;
   end
 
