--- a/tb/awasa_xip_tb_tests.svh
+++ b/tb/awasa_xip_tb_tests.svh
@@ -1739,21 +1739,306 @@
 endtask
 
 // ----------------------------------------------------------------------------
+// config_order: reads that wait across a window write and a key write
+// ----------------------------------------------------------------------------
+// Window 0 maps 128 KiB at ORDER_BASE onto flash ORDER_OFFSET through key
+// slot 1, and window 2 maps the whole flash at OTHER_BASE through slot 2. A
+// read of window 0 waits for a fill whose keystream has not started while a
+// window write changes window 0 and a key write then rewrites slot 1. It must
+// be answered under one configuration that the block held while it waited,
+// so the old window's flash word under the new key is wrong. The control
+// cases take the key write first, and the new key is then allowed.
+localparam logic [31:0] ORDER_BASE   = 32'h1000_0000;
+localparam logic [24:0] ORDER_OFFSET = 25'h010_0000;
+localparam logic [31:0] OTHER_BASE   = 32'h3000_0000;
+localparam int          ORDER_KINDS  = 4;   // enable, offset, key slot, base
+localparam int          ORDER_MODES  = 3;   // queued, joined, prefetch taken over
+localparam int          ORDER_STEPS  = 6;
+
+int order_count;
+int order_reached [ORDER_KINDS][ORDER_MODES];
+int order_half_reached [2];
+int order_outcome [2][3];
+
+function automatic string order_kind_name(input int kind);
+  case (kind)
+    0: return "enable";
+    1: return "offset";
+    2: return "key slot";
+    default: return "base";
+  endcase
+endfunction
+
+function automatic string order_mode_name(input int mode);
+  case (mode)
+    0: return "demand fill queued behind another";
+    1: return "read joined to a queued fill";
+    default: return "demand that took over a prefetch";
+  endcase
+endfunction
+
+// Window 0 as each kind of case changes it, or as it is restored
+task automatic order_window(input int kind, input int gap);
+  case (kind)
+    0: window_write(0, ORDER_BASE, 4, ORDER_OFFSET, 1, 0, gap);
+    1: window_write(0, ORDER_BASE, 4, ORDER_OFFSET + 25'h002_0000, 1, 1, gap);
+    2: window_write(0, ORDER_BASE, 4, ORDER_OFFSET, 3, 1, gap);
+    3: window_write(0, ORDER_BASE + 32'h0004_0000, 4, ORDER_OFFSET, 1, 1, gap);
+    default: window_write(0, ORDER_BASE, 4, ORDER_OFFSET, 1, 1, gap);
+  endcase
+endtask
+
+task automatic wait_taken(input int id);
+  while (reads[id].take_cycle < 0 && !reads[id].dropped)
+    @(posedge clk);
+endtask
+
+task automatic wait_flash_open(input int known, input int limit);
+  int waited;
+  waited = 0;
+  while (txn_flash.size() <= known && waited < limit) begin
+    @(posedge clk);
+    waited++;
+  end
+endtask
+
+function automatic bit has_text(input string text, input string part);
+  for (int i = 0; i + part.len() <= text.len(); i++)
+    if (text.substr(i, i + part.len() - 1) == part)
+      return 1;
+  return 0;
+endfunction
+
+// A read is checked against every configuration from the one in effect when
+// its address phase ended to the newest whose last word was taken before it
+// completed. The outcome is 0 for a configuration from before the case's
+// packets, 1 for a later one with OKAY and 2 for ERROR.
+task automatic order_check(input int id, input string label, input int first_packet, output int outcome);
+  int low;
+  int high;
+  logic [24:0] flash;
+  logic [1:0] slot;
+  string answer;
+  string allowed;
+  string seen;
+
+  outcome = -1;
+  if (!reads[id].done) begin
+    bench_fail($sformatf("%s: read of %08h never completed", label, reads[id].address));
+    return;
+  end
+  low = version_low(reads[id].take_cycle);
+  high = version_high(reads[id].complete_cycle);
+  if (high < low)
+    high = low;
+  allowed = "";
+  for (int v = low; v <= high; v++) begin
+    if (map_address(version_config[v], reads[id].address, flash, slot)) begin
+      answer = $sformatf(" %08h", expected_word(version_config[v], flash, slot));
+      if (outcome < 0 && !reads[id].error && reads[id].data === expected_word(version_config[v], flash, slot))
+        outcome = v < first_packet ? 0 : 1;
+    end else begin
+      answer = " ERROR";
+      if (outcome < 0 && reads[id].error)
+        outcome = 2;
+    end
+    if (!has_text(allowed, answer))
+      allowed = {allowed, answer};
+  end
+  if (outcome >= 0)
+    return;
+
+  seen = reads[id].error ? "ERROR" : $sformatf("OKAY %08h", reads[id].data);
+  if (!reads[id].error && map_address(version_config[low], reads[id].address, flash, slot)
+      && reads[id].data === expected_word(version_config[high], flash, slot))
+    seen = {seen, $sformatf(", flash word %07h of the old window under the new key", flash)};
+  bench_fail($sformatf("%s: read of %08h (cycle %0d to %0d) %s, allowed%s", label, reads[id].address,
+                       reads[id].take_cycle, reads[id].complete_cycle, seen, allowed));
+endtask
+
+// One case. The packets follow the last waiting read's address phase after
+// a delay: the window write, then the key write, or the other way round in
+// a control case.
+task automatic order_case(input int kind, input int mode, input int step, input bit control);
+  int id_first;
+  int id_wait;
+  int id_join;
+  int id_last;
+  int id_again [2];
+  int known;
+  int first_packet;
+  int outcome;
+  int fill;
+  int word;
+  logic [31:0] line;
+  logic [31:0] other;
+  logic [24:0] wait_flash;
+  logic [1:0] slot;
+  logic [127:0] key;
+  logic [63:0] nonce;
+  string change;
+  string label;
+
+  line = ORDER_BASE + 32'((3654 + 37 * order_count) % 4094) * 32'd32;
+  other = OTHER_BASE + 32'h00f4_be80 + 32'(order_count) * 32'h2040;
+  word = (7 + order_count) % 8;
+  if (control)
+    change = "key write first";
+  else
+    change = {order_kind_name(kind), " changed"};
+  label = $sformatf("config_order case %0d (%s, %s, step %0d)", order_count, change, order_mode_name(mode), step);
+  order_count++;
+
+  // waiting reads
+  known = txn_flash.size();
+  id_join = -1;
+  if (mode < 2) begin
+    read_word(1, other, 0, id_first);
+    wait_flash_open(known, 400);
+    if (txn_flash.size() <= known)
+      bench_fail($sformatf("%s: no flash read for %08h", label, other));
+    read_word(0, line + 32'(4 * word), 0, id_wait);
+    wait_taken(id_wait);
+    if (mode == 1) begin
+      wait_read(id_first);
+      read_word(1, line + 32'(4 * ((word + 3) % 8)), 0, id_join);
+      wait_taken(id_join);
+    end
+  end else begin
+    read_word(0, line + 32'(4 * word), 0, id_first);
+    wait_read(id_first);
+    line = line + 32'd32;
+    read_word(0, line + 32'(4 * ((word + 5) % 8)), 0, id_wait);
+    wait_taken(id_wait);
+  end
+  id_last = id_join >= 0 ? id_join : id_wait;
+
+  // packets
+  wait_cycles(mode == 0 ? 5 * step : 2 * step);
+  first_packet = version_config.size();
+  key = {rnd32(), rnd32(), rnd32(), rnd32()};
+  nonce = {rnd32(), rnd32()};
+  if (control) begin
+    key_write(1, key, nonce, 0);
+    order_window(kind, step % 3);
+  end else begin
+    order_window(kind, 0);
+    key_write(1, key, nonce, step % 3);
+  end
+  wait_read(id_first);
+  wait_read(id_wait);
+  if (id_join >= 0)
+    wait_read(id_join);
+  wait_cfg_idle();
+
+  // answers
+  order_check(id_first, label, first_packet, outcome);
+  order_check(id_wait, label, first_packet, outcome);
+  if (outcome >= 0)
+    order_outcome[control][outcome]++;
+  if (id_join >= 0) begin
+    order_check(id_join, label, first_packet, outcome);
+    if (outcome >= 0)
+      order_outcome[control][outcome]++;
+  end
+
+  // The case meets the hazard when the fill of the waiting line starts
+  // after the key write's last word, so no keystream of it came before.
+  if (!control && version_config.size() == first_packet + 2) begin
+    void'(map_address(version_config[first_packet - 1], reads[id_last].address, wait_flash, slot));
+    fill = -1;
+    for (int t = known; t < txn_flash.size() && fill < 0; t++)
+      if (txn_flash[t][24:5] == wait_flash[24:5])
+        fill = t;
+    if (fill >= 0 && reads[id_last].take_cycle < version_take[first_packet]
+        && txn_start_cycle[fill] > version_take[first_packet + 1]) begin
+      order_reached[kind][mode]++;
+      order_half_reached[reads[id_wait].address[4]]++;
+      if (id_join >= 0)
+        order_half_reached[reads[id_join].address[4]]++;
+    end
+  end
+
+  // Window 0 is restored with slot 1's new key kept, and both half-lines of
+  // the waiting line must then come from the new key alone.
+  order_window(ORDER_KINDS, 0);
+  wait_cfg_idle();
+  read_word(0, line + 32'(4 * word), 0, id_again[0]);
+  read_word(1, line + 32'(4 * ((word + 4) % 8)), 0, id_again[1]);
+  for (int k = 0; k < 2; k++) begin
+    wait_read(id_again[k]);
+    order_check(id_again[k], {label, " read again"}, version_config.size(), outcome);
+  end
+
+  // slot 1 as before
+  key_write(1, slot_key_default[1], slot_nonce_default[1], 0);
+  settle();
+endtask
+
+task automatic test_config_order();
+  string group;
+
+  prologue();
+  order_count = 0;
+  for (int kind = 0; kind < ORDER_KINDS; kind++)
+    for (int mode = 0; mode < ORDER_MODES; mode++)
+      order_reached[kind][mode] = 0;
+  for (int control = 0; control < 2; control++)
+    for (int outcome = 0; outcome < 3; outcome++)
+      order_outcome[control][outcome] = 0;
+  order_half_reached[0] = 0;
+  order_half_reached[1] = 0;
+
+  order_window(ORDER_KINDS, 0);
+  window_write(2, OTHER_BASE, 12, 25'h000_0000, 2, 1, 0);
+  settle();
+
+  for (int step = 0; step < ORDER_STEPS; step++)
+    for (int mode = 0; mode < ORDER_MODES; mode++) begin
+      for (int kind = 0; kind < ORDER_KINDS; kind++)
+        order_case(kind, mode, step, 0);
+      order_case(step % ORDER_KINDS, mode, step, 1);
+    end
+
+  // every kind and mode, and a word of each half-line, must meet the hazard
+  for (int kind = 0; kind < ORDER_KINDS; kind++)
+    for (int mode = 0; mode < ORDER_MODES; mode++) begin
+      $display("INFO: config_order %s changed, %s: %0d of %0d cases with the fill after both packets",
+               order_kind_name(kind), order_mode_name(mode), order_reached[kind][mode], ORDER_STEPS);
+      if (order_reached[kind][mode] == 0)
+        bench_fail($sformatf("config_order %s changed, %s: no case had its fill start after the key write",
+                             order_kind_name(kind), order_mode_name(mode)));
+    end
+  for (int half = 0; half < 2; half++) begin
+    $display("INFO: config_order %0d waiting reads of half-line %0d with the fill after both packets",
+             order_half_reached[half], half);
+    if (order_half_reached[half] == 0)
+      bench_fail($sformatf("config_order: no waiting read of half-line %0d had its fill start after the key write", half));
+  end
+  for (int control = 0; control < 2; control++) begin
+    group = control ? "control cases" : "cases";
+    $display("INFO: config_order %s: %0d answers under the configuration before the packets, %0d OKAY under a later one, %0d ERROR",
+             group, order_outcome[control][0], order_outcome[control][1], order_outcome[control][2]);
+  end
+endtask
+
+// ----------------------------------------------------------------------------
 // Test selection
 // ----------------------------------------------------------------------------
 task automatic run_test();
   case (test_name)
-    "basic":      test_basic();
-    "workload":   test_workload();
-    "config":     test_config();
-    "prefetch":   test_prefetch();
-    "errors":     test_errors();
-    "reset_core": test_reset_core();
-    "reset_phy":  test_reset_phy();
-    "reset_both": test_reset_both();
-    "latency":    test_latency();
-    "cases":      test_cases();
-    "protocol":   test_protocol();
-    default:      bench_fail($sformatf("unknown test %s", test_name));
+    "basic":        test_basic();
+    "workload":     test_workload();
+    "config":       test_config();
+    "prefetch":     test_prefetch();
+    "errors":       test_errors();
+    "reset_core":   test_reset_core();
+    "reset_phy":    test_reset_phy();
+    "reset_both":   test_reset_both();
+    "latency":      test_latency();
+    "cases":        test_cases();
+    "protocol":     test_protocol();
+    "config_order": test_config_order();
+    default:        bench_fail($sformatf("unknown test %s", test_name));
   endcase
 endtask
