--- a/rtl/xip_cfg_parser.sv
+++ b/rtl/xip_cfg_parser.sv
@@ -35,6 +35,7 @@
     localparam logic [3:0]  OPCODE_WINDOW     = 4'd1;
     localparam logic [3:0]  OPCODE_KEY        = 4'd2;
     localparam logic [3:0]  OPCODE_FLUSH      = 4'd3;
+    localparam logic [3:0]  OPCODE_KEY_LOCK   = 4'd4;
     localparam logic [7:0]  WINDOW_LENGTH     = 8'd2;
     localparam logic [7:0]  KEY_LENGTH        = 8'd6;
     localparam logic [3:0]  MAX_SIZE_CODE     = 4'd12;
@@ -82,6 +83,8 @@
     logic [3:0]  header_index;
     logic [7:0]  header_length;
     logic        header_ok;
+    logic        lock_ok;
+    logic        key_lock;
     logic [11:0] staged_mask;
     logic        word0_ok;
     logic        word1_ok;
@@ -99,7 +102,7 @@
                 header_ok = (header_length == WINDOW_LENGTH) && (32'(header_index) < NUM_WINDOWS);
             end
             OPCODE_KEY: begin
-                header_ok = (header_length == KEY_LENGTH) && (header_index < 4'd4);
+                header_ok = (header_length == KEY_LENGTH) && (header_index < 4'd4) && !key_lock;
             end
             OPCODE_FLUSH: begin
                 header_ok = (header_length == 8'd0) && (header_index == 4'd0);
@@ -113,6 +116,9 @@
         end
     end
 
+    // Decoded apart from header_ok, so that a key lock leaves the malformed flag as before
+    assign lock_ok = (header_opcode == OPCODE_KEY_LOCK) && (header_index == 4'd0) && (cfg_data[15:0] == 16'd0);
+
     assign word0_ok = ((cfg_data & ~WINDOW_WORD0_USED) == 32'd0) && (cfg_data[3:0] <= MAX_SIZE_CODE) && ((cfg_data[31:13] & low_mask(cfg_data[3:0])) == 19'd0);
     assign staged_mask = 12'(low_mask(staging[0][3:0]));
     assign word1_ok = ((cfg_data & ~WINDOW_WORD1_USED) == 32'd0) && ((cfg_data[24:13] & staged_mask) == 12'd0);
@@ -127,12 +133,14 @@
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
@@ -152,6 +160,8 @@
                         state_next = SWEEP_START;
                         flush_next = 1'b1;
                         clear_next = 1'b1;
+                    end else if (lock_ok) begin
+                        lock_next = 1'b1;
                     end else begin
                         error_next = 1'b1;
                     end
@@ -209,6 +219,15 @@
         end
     end
 
+    // Only rst_n clears the key lock
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            key_lock <= 1'b0;
+        end else if (lock_next) begin
+            key_lock <= 1'b1;
+        end
+    end
+
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             remaining     <= '0;
