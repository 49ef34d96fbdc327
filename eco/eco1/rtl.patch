diff -ru a/rtl/top/bias_ingress.sv b/rtl/top/bias_ingress.sv
--- a/rtl/top/bias_ingress.sv
+++ b/rtl/top/bias_ingress.sv
@@ -26,7 +26,8 @@
   output logic [3:0]   bias_tile_valid,
   input  logic [3:0]   bias_tile_done,
 
-  output logic         framing_error
+  output logic         framing_error,
+  input  logic         error_clear
 );
 
   localparam logic [1:0] TURN_IDLE  = 2'd0;
@@ -185,9 +186,8 @@
       key_index     <= 8'd0;
       framing_error <= 1'b0;
     end else begin
-      if (pop) begin
-        framing_error <= framing_error | beat_error;
-      end
+      // A clear takes the bit as it was; an error on the same edge stays.
+      framing_error <= (framing_error & ~error_clear) | (pop & beat_error);
 
       if (pop_header) begin
         row_active  <= 1'b1;
diff -ru a/rtl/top/load_ingress.sv b/rtl/top/load_ingress.sv
--- a/rtl/top/load_ingress.sv
+++ b/rtl/top/load_ingress.sv
@@ -29,7 +29,8 @@
   output logic [15:0]       row_query_count_m1,
   input  logic              row_room,
 
-  output logic              framing_error
+  output logic              framing_error,
+  input  logic              error_clear
 );
 
   localparam logic [2:0] KIND_HEADER = 3'd0;
@@ -267,13 +268,16 @@
     if (!rst_n) begin
       beats_left    <= 19'd0;
       framing_error <= 1'b0;
-    end else if (check_valid) begin
-      if (check_header) begin
-        beats_left <= {row_length, 2'b00};
-      end else if (beats_left != 19'd0) begin
-        beats_left <= beats_left - 19'd1;
+    end else begin
+      if (check_valid) begin
+        if (check_header) begin
+          beats_left <= {row_length, 2'b00};
+        end else if (beats_left != 19'd0) begin
+          beats_left <= beats_left - 19'd1;
+        end
       end
-      framing_error <= framing_error | beat_error;
+      // A clear takes the bit as it was; an error on the same edge stays.
+      framing_error <= (framing_error & ~error_clear) | (check_valid & beat_error);
     end
   end
 
diff -ru a/rtl/top/reg_node.sv b/rtl/top/reg_node.sv
--- a/rtl/top/reg_node.sv
+++ b/rtl/top/reg_node.sv
@@ -18,7 +18,9 @@
   input  logic        busy,
   input  logic        load_framing_error,
   input  logic        bias_framing_error,
-  input  logic [15:0] rows_completed
+  input  logic [15:0] rows_completed,
+  output logic        load_error_clear,
+  output logic        bias_error_clear
 );
 
   localparam logic [7:0]  ADDRESS_ID          = 8'h00;
@@ -80,6 +82,8 @@
   logic [7:0]  command_address;
   logic        register_write;
   logic        settings_write;
+  logic        status_write;
+  logic [1:0]  clear_write;
 
   always_comb begin
     case (command_address)
@@ -99,6 +103,11 @@
                         | (command_address == ADDRESS_SCORE_SCALE)
                         | (command_address == ADDRESS_BIAS_SCALE));
 
+  // A write to STATUS clears each framing error bit written as 1 (ECO 1).
+  // The other bits of the data word are ignored.
+  assign status_write = register_write & (command_address == ADDRESS_STATUS);
+  assign clear_write  = {2{status_write}} & ring_in[2:1];
+
   always_ff @(posedge ring_clk) begin
     if (!ring_rst_n) begin
       control_gate        <= 1'b1;
@@ -178,6 +187,8 @@
   logic        changed;
   logic        shadow_load;
   logic [24:0] shadow;
+  logic [1:0]  clear_pending;
+  logic [1:0]  clear_shadow;
   logic        request_core;
 
   tae_sync u_request_sync (
@@ -191,19 +202,26 @@
   // keeps the settings that it holds.
   assign shadow_load = request_ring & ~acknowledge;
 
+  // A clear waits in clear_pending until a shadow load takes it, and the
+  // load empties it, so that each clear crosses in one handshake only. A
+  // clear written on the edge of a load waits for the next handshake. A
+  // ring reset drops a clear that no load has taken.
   always_ff @(posedge ring_clk) begin
     if (!ring_rst_n) begin
-      acknowledge <= 1'b0;
-      changed     <= 1'b0;
+      acknowledge   <= 1'b0;
+      changed       <= 1'b0;
+      clear_pending <= 2'b00;
     end else begin
-      acknowledge <= request_ring;
-      changed     <= (changed & ~shadow_load) | settings_write;
+      acknowledge   <= request_ring;
+      changed       <= (changed & ~shadow_load) | settings_write | (|clear_write);
+      clear_pending <= (clear_pending & ~{2{shadow_load}}) | clear_write;
     end
   end
 
   always_ff @(posedge ring_clk) begin
     if (shadow_load) begin
-      shadow <= {control_gate, control_bias_scale, control_score_scale};
+      shadow       <= {control_gate, control_bias_scale, control_score_scale};
+      clear_shadow <= clear_pending;
     end
   end
 
@@ -256,6 +274,10 @@
     end
   end
 
+  // The clears of the captured shadow act on the capture edge alone.
+  assign load_error_clear = capture & clear_shadow[0];
+  assign bias_error_clear = capture & clear_shadow[1];
+
   // --------------------------------------------------------------------------
   // Status registers, core side
   // --------------------------------------------------------------------------
diff -ru a/rtl/top/tae_top.sv b/rtl/top/tae_top.sv
--- a/rtl/top/tae_top.sv
+++ b/rtl/top/tae_top.sv
@@ -89,6 +89,8 @@
   logic [7:0]  bias_scale;
   logic        load_framing_error;
   logic        bias_framing_error;
+  logic        load_error_clear;
+  logic        bias_error_clear;
   logic [15:0] rows_completed;
   logic        merge_busy;
   logic [3:0]  head_busy;
@@ -107,7 +109,9 @@
     .busy               ((|head_busy) | merge_busy),
     .load_framing_error (load_framing_error),
     .bias_framing_error (bias_framing_error),
-    .rows_completed     (rows_completed)
+    .rows_completed     (rows_completed),
+    .load_error_clear   (load_error_clear),
+    .bias_error_clear   (bias_error_clear)
   );
 
   // --------------------------------------------------------------------------
@@ -143,7 +147,8 @@
     .row_push           (row_push),
     .row_query_count_m1 (row_query_count_m1),
     .row_room           (row_room),
-    .framing_error      (load_framing_error)
+    .framing_error      (load_framing_error),
+    .error_clear        (load_error_clear)
   );
 
   // --------------------------------------------------------------------------
@@ -179,7 +184,8 @@
     .read_select     (bias_read_select),
     .bias_tile_valid (bias_tile_valid),
     .bias_tile_done  (bias_tile_done),
-    .framing_error   (bias_framing_error)
+    .framing_error   (bias_framing_error),
+    .error_clear     (bias_error_clear)
   );
 
   bias_store u_bias_store (
