--- a/tb/hron_mmu_control_cases.svh
+++ b/tb/hron_mmu_control_cases.svh
@@ -197,6 +197,115 @@
     foreach (list[index]) traffic.push_back(page_traffic(list[index], start));
   endtask
 
+  // Requests offered at once after rst_n: real mode, and a translation that takes a segment
+  // fault because rst_n cleared the SLB.
+  task automatic offer_after_clk_reset();
+    issue_raw(random_range(0, 7), random64(), REAL);
+    issue_raw(segments[0].thread, pages[0].ea, LOAD);
+    for (int number = 0; number < 4; number++) issue_raw(random_range(0, 7), random64(), REAL | 5'(random32()));
+  endtask
+
+  // Reads CONFIG_STATUS back to back through a pulse of rst_n and the start-up after it, until
+  // the unit is ready. No register is written, so pending must read 0 in every read. A write
+  // of CONTROL with the value it holds must then set it.
+  task automatic pending_over_clk_reset(bit inhibit);
+    logic [31:0] status;
+    logic [31:0] control;
+    realtime start;
+    bit done = 0;
+    int during = 0;
+    int after = 0;
+    int pending_set = 0;
+    int forced;
+    string what = "first requests after a pulse of rst_n without a write";
+    wait_settled();
+    fork
+      while (!done) begin
+        bit low;
+        ahb_read(REG_CONFIG_STATUS, status);
+        low = (rst_n === 1'b0);
+        if (low) during++;
+        else if (during > 0) after++;
+        if (status[0] == 1'b1) begin
+          pending_set++;
+          if (pending_set == 1)
+            fail($sformatf("CONFIG_STATUS.pending reads 1 %s rst_n with no register written", low ? "during" : "after"));
+        end
+      end
+      begin
+        cycles(4);
+        pulse_clk_reset(40);
+        start = $realtime;
+        offer_after_clk_reset();
+        wait_ready(1500);
+        cycles(4);
+        done = 1;
+      end
+    join
+    note($sformatf("CONFIG_STATUS read %0d times during rst_n and %0d times after it, %0d with pending set", during, after,
+                   pending_set));
+    if (during == 0 || after == 0) fail("bench: CONFIG_STATUS not read both during rst_n and in the start-up after it");
+    wait_quiet();
+    forced = check_wimg(start, $realtime, inhibit, what);
+    if (inhibit) expect_forced(forced, what);
+
+    write_control_read_back({31'b0, inhibit}, status, control);
+    if (status[0] != 1'b1) fail("CONFIG_STATUS.pending not set right after a CONTROL write that follows the start-up");
+    if (control != {31'b0, inhibit}) fail($sformatf("CONTROL reads %h after the start-up, expected %0d", control, inhibit));
+    wait_settled();
+  endtask
+
+  // CONTROL written around the end of rst_n, with a new value each time. An offset up to zero
+  // ends the write that many hclk edges before rst_n rises, so that its copy can still be
+  // crossing at the rise. Pending read right after the rise shows whether it was. A positive
+  // offset starts the write that many hclk edges after the rise, while the start-up copy is
+  // crossing.
+  task automatic control_across_clk_reset_end(int first_offset, int last_offset);
+    int open_at_rise = 0;
+    for (int offset = first_offset; offset <= last_offset; offset++) begin
+      logic [31:0] status;
+      realtime start;
+      int forced;
+      bit value;
+      string what;
+      ahb_read(REG_CONTROL, status);
+      value = !status[0];
+      what = $sformatf("CONTROL written with %0d at offset %0d from the end of rst_n", value, offset);
+      #(period_ns * (0.1 + 0.8 * random_range(0, 100) / 100.0));
+      rst_n = 0;
+      cycles(random_range(6, 20));
+      if (offset <= 0) begin
+        ahb_write(REG_CONTROL, {31'b0, value});
+        repeat (-offset) @(posedge hclk);
+        #(hclk_ns * (0.1 + 0.8 * random_range(0, 100) / 100.0));
+        rst_n = 1;
+        start = $realtime;
+        offer_after_clk_reset();
+        ahb_read(REG_CONFIG_STATUS, status);
+        if (status[0] == 1'b1) open_at_rise++;
+      end
+      else begin
+        #(period_ns * (0.1 + 0.8 * random_range(0, 100) / 100.0));
+        rst_n = 1;
+        repeat (offset) @(posedge hclk);
+        ahb_write(REG_CONTROL, {31'b0, value});
+        wait_settled();
+        start = $realtime;
+        offer_after_clk_reset();
+      end
+      wait_ready(1500);
+      wait_quiet();
+      forced = check_wimg(start, $realtime, value, what);
+      if (value) expect_forced(forced, what);
+      ahb_expect(REG_CONTROL, {31'b0, value}, what);
+      wait_settled();
+    end
+    if (first_offset <= 0) begin
+      note($sformatf("%0d writes of CONTROL still pending when rst_n rose", open_at_rise));
+      if (open_at_rise == 0) fail("bench: no CONTROL write was still pending when rst_n rose");
+    end
+  endtask
+
   task automatic test_control();
     int first_extra;
     int reload_first;
@@ -449,6 +558,20 @@
       if (value) expect_forced(forced, what);
     end
 
+    // CONFIG_STATUS over a pulse of rst_n and its start-up copy, with inhibit set
+    set_inhibit(1);
+    pending_over_clk_reset(1);
+
+    // CONTROL written across the end of rst_n. The sweep runs again under two more seeds of
+    // the generator, so that the write and the rst_n edges fall at other phases of the clocks,
+    // without a bench run of its own for each seed.
+    control_across_clk_reset_end(-6, 6);
+    for (int pass = 1; pass <= 2; pass++) begin
+      random_seed(seed + 1000 * pass);
+      control_across_clk_reset_end(-6, 6);
+    end
+    load_all_segments();
+
     // Twin pages touched alike, one set with inhibit set and one with it clear, must give the
     // same L2 reads and R/C stores
     for (int number = 0; number < 8; number++) begin
