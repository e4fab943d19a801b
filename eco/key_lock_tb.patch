--- a/tb/awasa_xip_tb.sv
+++ b/tb/awasa_xip_tb.sv
@@ -234,6 +234,13 @@
   int          reset_sweep_end_cycle;
   int          sweep_kind;
   int          sweep_longest [3];
+  bit          key_locked;
+  int          lock_ready_until;
+  int          cfg_header_cycle;
+  int          packet_opcode [$];
+  bit          packet_bad [$];
+  int          packet_first [$];
+  int          packet_last [$];
 
   // flash transactions
   int          flash_k;
@@ -283,6 +290,7 @@
   int          window_write_count;
   int          key_write_count;
   int          flush_count;
+  int          key_lock_count;
   real         words_per_cycle;
   bit          throughput_measured;
 
@@ -299,8 +307,8 @@
   task automatic finish_run();
     $display("INFO: %0d reads, %0d sure hits, %0d measured misses, %0d flash reads (%0d cut short)",
              reads.size(), hit_count, miss_count, txn_count, txn_cut_count);
-    $display("INFO: %0d window writes, %0d key writes, %0d flushes, %0d malformed packets",
-             window_write_count, key_write_count, flush_count, malformed_count);
+    $display("INFO: %0d window writes, %0d key writes, %0d flushes, %0d key locks, %0d malformed packets",
+             window_write_count, key_write_count, flush_count, key_lock_count, malformed_count);
     $display("INFO: %0d stream-buffer checks, %0d ERROR responses, %0d flash reads ended by a reset",
              stream_checks, error_count, txn_reset_count());
     $display("INFO: longest sweep after rst_n %0d, key write %0d, flush %0d cycles",
@@ -453,6 +461,8 @@
     cfg_queue.delete();
     cfg_gap_queue.delete();
     cfg_gap_left = -1;
+    key_locked = 0;
+    lock_ready_until = -1;
     cleared = '0;
     push_version(cleared, cycle, cycle);
     clear_residency();
--- a/tb/awasa_xip_tb_cfg.svh
+++ b/tb/awasa_xip_tb_cfg.svh
@@ -36,6 +36,10 @@
   cfg_push(cfg_header(3, 0, 0), gap);
 endtask
 
+task automatic key_lock(input int gap);
+  cfg_push(cfg_header(4, 0, 0), gap);
+endtask
+
 // One malformed packet of the given kind, taken whole
 task automatic malformed_packet(input int kind, input int gap);
   case (kind)
@@ -138,8 +142,8 @@
   bad = header[15:0] != 16'd0;
   case (opcode)
     1: bad = bad || length != 2 || index >= NUM_WINDOWS;
-    2: bad = bad || length != 6 || index > 3;
-    3: bad = bad || length != 0 || index != 0;
+    2: bad = bad || length != 6 || index > 3 || key_locked;
+    3, 4: bad = bad || length != 0 || index != 0;
     default: bad = 1;
   endcase
   if (!bad && opcode == 1) begin
@@ -153,12 +157,25 @@
     end
   end
 
+  packet_opcode.push_back(opcode);
+  packet_bad.push_back(bad);
+  packet_first.push_back(cfg_header_cycle);
+  packet_last.push_back(take_cycle);
   if (bad) begin
     cfg_error_expected = 1;
     malformed_count++;
     return;
   end
 
+  // A key lock is seen at no port, so the configuration history, the stream
+  // buffer expectations and cfg_ready carry on as before it.
+  if (opcode == 4) begin
+    key_locked = 1;
+    key_lock_count++;
+    lock_ready_until = take_cycle + 3;
+    return;
+  end
+
   next = current_config;
   case (opcode)
     1: begin
@@ -262,6 +279,8 @@
       bench_fail("cfg_ready low 3 cycles after a window write");
     cfg_ready_by = -1;
   end
+  if (lock_ready_until >= cycle && cfg_ready !== 1'b1)
+    bench_fail("cfg_ready low after a key lock");
   if (cfg_ready === 1'b1) begin
     for (int v = version_ready.size() - 1; v >= 0 && version_ready[v] == INT_MAX; v--)
       if (version_take[v] < cycle)
@@ -284,7 +303,10 @@
 
   // word taken
   if (cfg_valid && cfg_ready === 1'b1) begin
+    lock_ready_until = -1;
     cfg_packet.push_back(cfg_data);
+    if (cfg_packet.size() == 1)
+      cfg_header_cycle = cycle;
     if (cfg_packet.size() == 1 + int'(cfg_packet[0][23:16])) begin
       if (cfg_packet[0][31:28] != 4'd1)
         sweep_start_cycle = cycle;
--- a/tb/awasa_xip_tb_tests.svh
+++ b/tb/awasa_xip_tb_tests.svh
@@ -16,9 +16,14 @@
 localparam logic [31:0] SMALL_BASE  = 32'h0800_0000;   // window 3, 8 KiB, flash 0x0004000, slot 3
 localparam logic [31:0] STREAM_BASE = 32'h0004_0000;   // 8 KiB in window 0 for the throughput run
 
+localparam logic [31:0] KEY_LOCK_WORD = 32'h4000_0000;   // header of a well-formed key lock
+
 int          fresh_index;
 logic [127:0] slot_key_default [4];
 logic [63:0]  slot_nonce_default [4];
+string       lock_case_name;
+int          lock_case_fails;
+int          lock_cases_run;
 
 function automatic logic [31:0] fresh_line();
   int set;
@@ -124,6 +129,16 @@
   sweep_kind = 0;
   for (int k = 0; k < 3; k++)
     sweep_longest[k] = 0;
+  key_locked = 0;
+  lock_ready_until = -1;
+  cfg_header_cycle = -1;
+  packet_opcode.delete();
+  packet_bad.delete();
+  packet_first.delete();
+  packet_last.delete();
+  lock_case_name = "";
+  lock_case_fails = 0;
+  lock_cases_run = 0;
 
   phy_rx_data = 16'd0;
   phy_rx_valid = 1'b0;
@@ -168,6 +183,7 @@
   window_write_count = 0;
   key_write_count = 0;
   flush_count = 0;
+  key_lock_count = 0;
   words_per_cycle = 0.0;
   throughput_measured = 0;
   fresh_index = 0;
@@ -671,6 +687,7 @@
   read_lines(0, CODE_BASE + 32'h8, 16, 32);
   read_lines(1, DATA_BASE + 32'hc, 16, 32);
   settle();
+  key_lock_effects();
 endtask
 
 // A key write for slot 1 lands at a different point of a fill in window 1
@@ -1669,6 +1686,7 @@
   flush_cache(3);
   loop_reads(0, CODE_BASE + 32'h100, 40);
   settle();
+  key_lock_sequence();
 endtask
 
 // ----------------------------------------------------------------------------
@@ -1739,6 +1757,296 @@
 endtask
 
 // ----------------------------------------------------------------------------
+// Key lock
+// ----------------------------------------------------------------------------
+// The lock shows only in the key writes that follow it, so each case ends with
+// a key write whose outcome the packet checker knows: malformed while the
+// bench holds the lock, accepted otherwise. A block that judges it the other
+// way fails on cfg_error and cfg_ready, and later on data decrypted under the
+// wrong key.
+task automatic lock_case(input string name);
+  lock_case_name = name;
+  lock_case_fails = fail_count;
+endtask
+
+task automatic lock_case_end();
+  wait_ports_idle();
+  wait_cfg_idle();
+  lock_cases_run++;
+  if (fail_count > lock_case_fails)
+    $display("INFO: key-lock case failed: %s", lock_case_name);
+endtask
+
+// Key write of slot 3 with a new key
+task automatic key_probe(input int gap);
+  key_write(3, {rnd32(), rnd32(), rnd32(), rnd32()}, {rnd32(), rnd32()}, gap);
+endtask
+
+// After a flush, one read in each default window is fetched again and must be
+// decrypted under its slot's key as the checker holds it
+task automatic check_keys(input string what);
+  int id [4];
+  logic [31:0] address [4];
+  logic [24:0] flash;
+  logic [1:0] slot;
+  logic [31:0] expected;
+  string result;
+  flush_cache(0);
+  wait_cfg_idle();
+  address[0] = CODE_BASE + 32'(rnd(128)) * 32'd32 + 32'(4 * rnd(8));
+  address[1] = DATA_BASE + 32'(rnd(64)) * 32'd32 + 32'(4 * rnd(8));
+  address[2] = fresh_line() + 32'(4 * rnd(8));
+  address[3] = SMALL_BASE + 32'(130 + rnd(124)) * 32'd32 + 32'(4 * rnd(8));
+  for (int w = 0; w < 4; w++)
+    read_word(w % 2, address[w], 0, id[w]);
+  wait_ports_idle();
+  for (int w = 0; w < 4; w++) begin
+    if (!map_address(current_config, address[w], flash, slot)) begin
+      bench_fail($sformatf("%s: %08h is in no window", what, address[w]));
+      continue;
+    end
+    expected = expected_word(current_config, flash, slot);
+    result = reads[id[w]].error ? "ERROR" : $sformatf("%08h", reads[id[w]].data);
+    if (reads[id[w]].error || reads[id[w]].data !== expected)
+      bench_fail($sformatf("%s: read of %08h gave %s, expected %08h under slot %0d's key", what, address[w],
+                           result, expected, slot));
+  end
+endtask
+
+// A read that loads a half-line into the stream buffer, a key lock, and a
+// read of the next word, which must come from the buffer
+task automatic lock_between_reads(input string what);
+  int id;
+  int checks;
+  logic [31:0] address;
+  address = CODE_BASE + 32'(rnd(120)) * 32'd32 + (chance(50) ? 32'd16 : 32'd0);
+  read_word(0, address, 0, id);
+  wait_read(id);
+  checks = stream_checks;
+  key_lock(0);
+  wait_cfg_idle();
+  wait_cycles(4);
+  read_word(0, address + 32'd4, 0, id);
+  wait_read(id);
+  if (stream_checks != checks + 1)
+    bench_fail($sformatf("%s: read of %08h was not checked as a stream-buffer hit", what, address + 32'd4));
+endtask
+
+// rst_n, with packets queued for the first cycle after its release
+task automatic lock_reset(input bit lock_first);
+  settle();
+  fork
+    core_reset(0.0);
+    begin
+      wait (rst_n == 1'b0);
+      wait_cycles(2);
+      if (lock_first)
+        key_lock(0);
+      default_keys(0);
+      default_windows(0);
+    end
+  join
+  wait_cfg_idle();
+  settle();
+endtask
+
+// Latest packet of an opcode in the history, or -1
+function automatic int latest_packet(input int opcode);
+  for (int k = packet_opcode.size() - 1; k >= 0; k--)
+    if (packet_opcode[k] == opcode)
+      return k;
+  return -1;
+endfunction
+
+// config run: what the lock changes and what it leaves
+task automatic key_lock_effects();
+  int id;
+  int start;
+  int length;
+  logic [31:0] address;
+
+  // malformed key locks and zero-length headers of unused opcodes set no lock
+  for (int opcode = 0; opcode < 16; opcode++) begin
+    if (opcode >= 1 && opcode <= 4)
+      continue;
+    lock_case($sformatf("header with opcode %0d, index 0 and length 0", opcode));
+    cfg_push(cfg_header(opcode, 0, 0), rnd(2));
+    key_probe(0);
+    lock_case_end();
+  end
+  for (int i = 1; i < 16; i++) begin
+    lock_case($sformatf("key lock with index %0d", i));
+    cfg_push(cfg_header(4, i, 0), rnd(2));
+    key_probe(0);
+    lock_case_end();
+  end
+  for (int i = 0; i < 4; i++) begin
+    case (i)
+      0: length = 1;
+      1: length = 2;
+      2: length = 6;
+      default: length = 255;
+    endcase
+    lock_case($sformatf("key lock with length %0d", length));
+    cfg_push(cfg_header(4, 0, length), rnd(2));
+    for (int n = 0; n < length; n++)
+      cfg_push(n % 2 ? rnd32() : KEY_LOCK_WORD, 0);
+    key_probe(0);
+    lock_case_end();
+  end
+  for (int b = 0; b <= 16; b++) begin
+    lock_case(b < 16 ? $sformatf("key lock with reserved bit %0d", b) : "key lock with every reserved bit");
+    cfg_push(cfg_header(4, 0, 0) | (b < 16 ? 32'd1 << b : 32'h0000_ffff), rnd(2));
+    key_probe(0);
+    lock_case_end();
+  end
+  key_write(3, slot_key_default[3], slot_nonce_default[3], 0);
+  check_keys("key writes after malformed key locks");
+  settle();
+  warm_hot_lines();
+
+  // the lock keeps the stream buffers, cfg_ready, windows and keys
+  lock_case("key lock between two reads of one half-line");
+  lock_between_reads(lock_case_name);
+  lock_case_end();
+
+  // every key write is malformed from now on, and the old keys stay
+  lock_case("key writes after a key lock");
+  for (int s = 0; s < 4; s++)
+    key_write(s, {rnd32(), rnd32(), rnd32(), rnd32()}, {rnd32(), rnd32()}, rnd(3));
+  lock_case_end();
+  check_keys("old keys after a key lock");
+
+  // window writes and flushes still take effect
+  lock_case("window write and flush after a key lock");
+  window_write(3, 32'h4000_0000, 0, 25'h0800000, 0, 1, 0);
+  wait_cfg_idle();
+  read_word(1, 32'h4000_0000 + 32'(130 + rnd(124)) * 32'd32, 0, id);
+  wait_read(id);
+  if (reads[id].error)
+    bench_fail($sformatf("window write after a key lock: read of %08h got ERROR", reads[id].address));
+  window_write(3, SMALL_BASE, 0, 25'h0004000, 3, 1, 0);
+  settle();
+  address = CODE_BASE + 32'(rnd(128)) * 32'd32;
+  read_word(0, address, 0, id);
+  wait_read(id);
+  settle();
+  start = cycle;
+  flush_cache(0);
+  wait_cfg_idle();
+  read_word(0, address, 0, id);
+  wait_read(id);
+  settle();
+  if (count_txn_line(flash_of(address), start) < 1)
+    bench_fail($sformatf("flush after a key lock: read of %08h was not fetched again", address));
+  lock_case_end();
+
+  // a second key lock is accepted and changes nothing
+  warm_hot_lines();
+  lock_case("second key lock");
+  lock_between_reads(lock_case_name);
+  key_probe(0);
+  lock_case_end();
+
+  // only rst_n clears the lock
+  lock_case("phy_rst_n during the lock");
+  settle();
+  phy_reset(0.0);
+  wait_cycles(PHY_RESET_SEEN + 2);
+  settle();
+  key_probe(0);
+  lock_case_end();
+  lock_case("rst_n during the lock, then key writes");
+  lock_reset(0);
+  check_keys(lock_case_name);
+  key_probe(0);
+  key_write(3, slot_key_default[3], slot_nonce_default[3], 0);
+  lock_case_end();
+  settle();
+  $display("INFO: %0d key-lock cases, %0d key locks taken", lock_cases_run, key_lock_count);
+endtask
+
+// cases run: a key lock at each point of the packet sequence
+task automatic key_lock_sequence();
+  int k;
+
+  // payload words equal to a key-lock header; window word 0 below is a
+  // disabled 8 KiB window at 0x40000000
+  lock_case("payload words equal to a key-lock header");
+  window_write(3, 32'h4000_0000, 0, 25'h0000000, 0, 0, 0);
+  cfg_push(cfg_header(1, 2, 2), 0);
+  cfg_push({19'h40000, 5'd0, 1'b1, 1'b0, 2'd0, 4'd3}, 0);
+  cfg_push(KEY_LOCK_WORD, 0);
+  key_write(3, {4{KEY_LOCK_WORD}}, {2{KEY_LOCK_WORD}}, 0);
+  cfg_push(cfg_header(2, 4 + rnd(12), 6), 0);
+  for (int n = 0; n < 6; n++)
+    cfg_push(KEY_LOCK_WORD, 0);
+  key_probe(0);
+  window_write(3, SMALL_BASE, 0, 25'h0004000, 3, 1, 0);
+  key_write(3, slot_key_default[3], slot_nonce_default[3], 0);
+  lock_case_end();
+  check_keys("key writes after payload words equal to a key-lock header");
+
+  // a key lock right after the last word of each kind of packet, then rst_n
+  // during the lock and the default keys written again
+  for (int i = 0; i < 4; i++) begin
+    case (i)
+      0: begin
+        lock_case("key lock right after a window write");
+        window_write(1, DATA_BASE, 8, 25'h0200000, 1, 1, 0);
+      end
+      1: begin
+        lock_case("key lock right after a key write");
+        key_write(1, slot_key_default[1], slot_nonce_default[1], 0);
+      end
+      2: begin
+        lock_case("key lock right after a malformed window write");
+        cfg_push(cfg_header(1, rnd(NUM_WINDOWS), 2), 0);
+        cfg_push({19'h40000, 5'd0, 1'b1, 1'b0, 2'd0, 4'd3}, 0);
+        cfg_push(32'd1 << rnd(13), 0);
+      end
+      default: begin
+        lock_case("key lock right after a malformed key write");
+        cfg_push(cfg_header(2, 4 + rnd(12), 6), 0);
+        for (int n = 0; n < 6; n++)
+          cfg_push(rnd32(), 0);
+      end
+    endcase
+    key_lock(0);
+    key_probe(0);
+    lock_case_end();
+    k = latest_packet(4);
+    if (k >= 1)
+      $display("INFO: %s: taken %0d cycles after the last word", lock_case_name, packet_first[k] - packet_last[k - 1]);
+    if (k < 1 || packet_bad[k] || k + 1 >= packet_opcode.size())
+      bench_fail($sformatf("%s: no key lock in the packet history", lock_case_name));
+    else if (i >= 2 && packet_first[k] != packet_last[k - 1] + 1)
+      bench_fail($sformatf("%s: key lock taken %0d cycles after the last word, expected 1", lock_case_name,
+                           packet_first[k] - packet_last[k - 1]));
+    else if (packet_first[k + 1] != packet_last[k] + 1)
+      bench_fail($sformatf("%s: key write header taken %0d cycles after the key lock, expected 1", lock_case_name,
+                           packet_first[k + 1] - packet_last[k]));
+    lock_reset(0);
+    check_keys($sformatf("%s, then rst_n", lock_case_name));
+  end
+
+  // a key lock offered in the first cycle after rst_n is taken when
+  // cfg_ready rises, and the key writes behind it are malformed
+  lock_case("key lock in the first cycle after rst_n");
+  lock_reset(1);
+  key_probe(0);
+  lock_case_end();
+  k = latest_packet(4);
+  if (k < 0 || packet_first[k] != reset_sweep_end_cycle)
+    bench_fail($sformatf("key lock offered at the release of rst_n taken at cycle %0d, cfg_ready rose at %0d",
+                         k < 0 ? -1 : packet_first[k], reset_sweep_end_cycle));
+  check_keys("keys cleared by rst_n and locked");
+  lock_reset(0);
+  check_keys("keys after rst_n cleared the lock");
+  $display("INFO: %0d key-lock cases, %0d key locks taken", lock_cases_run, key_lock_count);
+endtask
+
+// ----------------------------------------------------------------------------
 // Test selection
 // ----------------------------------------------------------------------------
 task automatic run_test();
