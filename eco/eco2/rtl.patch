--- a/rtl/top/reg_node.sv
+++ b/rtl/top/reg_node.sv
@@ -85,6 +85,7 @@
   logic        settings_write;
   logic        status_write;
   logic [1:0]  clear_write;
+  logic        address_error;
 
   always_comb begin
     case (command_address)
@@ -92,7 +93,7 @@
       ADDRESS_CONTROL:     read_value = {15'd0, control_gate};
       ADDRESS_SCORE_SCALE: read_value = control_score_scale;
       ADDRESS_BIAS_SCALE:  read_value = {8'd0, control_bias_scale};
-      ADDRESS_STATUS:      read_value = {13'd0, status_ring};
+      ADDRESS_STATUS:      read_value = {12'd0, address_error, status_ring};
       ADDRESS_ROWS:        read_value = rows_ring;
       default:             read_value = 16'd0;
     endcase
@@ -109,6 +110,24 @@
   assign status_write = register_write & (command_address == ADDRESS_STATUS);
   assign clear_write  = {2{status_write}} & ring_in[2:1];
 
+  // A read or write executed at an unused address sets the address error
+  // (ECO 2). It lives in the ring domain, so its clear starts no handshake.
+  logic address_unused;
+  logic address_error_set;
+  logic address_error_clear;
+
+  assign address_unused      = command_address > ADDRESS_ROWS;
+  assign address_error_set   = data_expected & execute & address_unused;
+  assign address_error_clear = status_write & ring_in[3];
+
+  always_ff @(posedge ring_clk) begin
+    if (!ring_rst_n) begin
+      address_error <= 1'b0;
+    end else begin
+      address_error <= address_error_set | (address_error & ~address_error_clear);
+    end
+  end
+
   always_ff @(posedge ring_clk) begin
     if (!ring_rst_n) begin
       control_gate        <= 1'b1;
