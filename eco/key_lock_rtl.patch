--- a/rtl/xip_cfg_parser.sv
+++ b/rtl/xip_cfg_parser.sv
@@ -41,6 +41,7 @@
     localparam logic [3:0]  OPCODE_WINDOW     = 4'd1;
     localparam logic [3:0]  OPCODE_KEY        = 4'd2;
     localparam logic [3:0]  OPCODE_FLUSH      = 4'd3;
+    localparam logic [3:0]  OPCODE_KEY_LOCK   = 4'd4;
     localparam logic [7:0]  WINDOW_LENGTH     = 8'd2;
     localparam logic [7:0]  KEY_LENGTH        = 8'd6;
     localparam logic [3:0]  MAX_SIZE_CODE     = 4'd12;
@@ -88,6 +89,10 @@
     logic [3:0]  header_index;
     logic [7:0]  header_length;
     logic        header_ok;
+    logic        lock_ok;
+    logic        key_lock;
+    logic        lock_taken;
+    logic        error_flag;
     logic [11:0] staged_mask;
     logic        word0_ok;
     logic        word1_ok;
@@ -119,11 +124,13 @@
         end
     end
 
+    assign lock_ok = (header_opcode == OPCODE_KEY_LOCK) && (header_index == 4'd0) && (cfg_data[15:0] == 16'd0);
+
     assign word0_ok = ((cfg_data & ~WINDOW_WORD0_USED) == 32'd0) && (cfg_data[3:0] <= MAX_SIZE_CODE) && ((cfg_data[31:13] & low_mask(cfg_data[3:0])) == 19'd0);
     assign staged_mask = 12'(low_mask(staging[0][3:0]));
     assign word1_ok = ((cfg_data & ~WINDOW_WORD1_USED) == 32'd0) && ((cfg_data[24:13] & staged_mask) == 12'd0);
     assign word_ok = !window_packet || ((word == 3'd0) ? word0_ok : word1_ok);
-    assign malformed_next = malformed || !word_ok;
+    assign malformed_next = malformed || !word_ok || (key_lock && !window_packet);
     assign last_word = (remaining == 8'd1);
 
     // ------------------------------------------------------------------------
@@ -133,12 +140,14 @@
     logic error_next;
     logic flush_next;
     logic clear_next;
+    logic lock_next;
 
     always_comb begin
         state_next = state;
         error_next = 1'b0;
         flush_next = 1'b0;
         clear_next = 1'b0;
+        lock_next  = 1'b0;
         case (state)
             SWEEP_START: begin
                 if (sweep_busy) begin
@@ -160,6 +169,7 @@
                         clear_next = 1'b1;
                     end else begin
                         error_next = 1'b1;
+                        lock_next  = lock_ok;
                     end
                 end
             end
@@ -203,18 +213,37 @@
         if (!rst_n) begin
             state        <= SWEEP_START;
             cfg_ready    <= 1'b0;
-            cfg_error    <= 1'b0;
+            error_flag   <= 1'b0;
             flush_start  <= 1'b0;
             buffer_clear <= 1'b0;
         end else begin
             state        <= state_next;
             cfg_ready    <= ((state_next == HEADER) || (state_next == PAYLOAD)) && !sweep_busy && !key_pending;
-            cfg_error    <= error_next;
+            error_flag   <= error_next;
             flush_start  <= flush_next;
             buffer_clear <= clear_next;
         end
     end
 
+    // ------------------------------------------------------------------------
+    // Key lock
+    // ------------------------------------------------------------------------
+    // The header decode is the configuration input's critical path, so a key
+    // lock keeps the error of an unknown header there and its pulse is dropped
+    // at the port, and a key write after the lock turns malformed at its
+    // payload words. Only rst_n clears the lock.
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            key_lock   <= 1'b0;
+            lock_taken <= 1'b0;
+        end else begin
+            key_lock   <= key_lock || lock_next;
+            lock_taken <= lock_next;
+        end
+    end
+
+    assign cfg_error = error_flag && !lock_taken;
+
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             remaining     <= '0;
