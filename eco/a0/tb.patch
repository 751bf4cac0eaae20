--- a/tb/dba_sched_model_pkg.sv
+++ b/tb/dba_sched_model_pkg.sv
@@ -297,6 +297,7 @@
         int i;
         bit [7:0] onu;
         bit burst;
+        bit status;
         entry = heap.pop_front();
         i = entry[9:0];
 
@@ -313,7 +314,8 @@
         burst = (count == 0) || (int'(onu) != previous_onu);
         ovh = burst ? int'(overhead(onu)) : 0;
         avail = left - ovh;
-        request = (backlog[i] == 0) ? 1 : ((backlog[i] < 14'(credit[i])) ? int'(backlog[i]) : int'(credit[i]));
+        status = (backlog[i] == 0 || credit[i] == 0);
+        request = status ? 1 : ((backlog[i] < 14'(credit[i])) ? int'(backlog[i]) : int'(credit[i]));
         if (avail < 1) begin
           heap_insert(entry);
           break;
@@ -330,7 +332,7 @@
         allocations++;
 
         // Charge the T-CONT
-        if (backlog[i] == 0) begin
+        if (status) begin
           queued[i] = 1'b0;
           status_allocations++;
         end else begin
@@ -379,7 +381,7 @@
         if (!tcont_enabled(i)) continue;
         onu = onu_of(i);
         ovh = (count == 0 || int'(onu) != previous_onu) ? int'(overhead(onu)) : 0;
-        request = (backlog[i] == 0) ? 1 : ((backlog[i] < 14'(credit[i])) ? int'(backlog[i]) : int'(credit[i]));
+        request = (backlog[i] == 0 || credit[i] == 0) ? 1 : ((backlog[i] < 14'(credit[i])) ? int'(backlog[i]) : int'(credit[i]));
         if (count == k) begin
           next_overhead = ovh;
           next_request = request;
--- a/tb/dba_sched_tb.sv
+++ b/tb/dba_sched_tb.sv
@@ -96,8 +96,16 @@
   // Draw pseudo-random numbers, the same in every simulator. Each process
   // has its own stream (0 scenario, 1 report link, 2 map_ready, 3 APB), so
   // that the order in which a simulator runs them changes nothing.
-  bit [63:0] random_state [4] = '{64'h9E37_79B9_7F4A_7C15, 64'hD1B5_4A32_D192_ED03,
-                                  64'h8CB9_2BA7_2F3D_8DD7, 64'hABC9_8388_FB8F_AC03};
+  localparam bit [63:0] RANDOM_START [4] = '{64'h9E37_79B9_7F4A_7C15, 64'hD1B5_4A32_D192_ED03,
+                                             64'h8CB9_2BA7_2F3D_8DD7, 64'hABC9_8388_FB8F_AC03};
+  bit [63:0] random_state [4] = RANDOM_START;
+
+  function automatic void seed_streams(int seed);
+    foreach (random_state[k]) begin
+      random_state[k] = RANDOM_START[k] ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
+      void'(random_word(k));
+    end
+  endfunction
 
   function automatic int unsigned random_word(int stream = 0);
     random_state[stream] ^= random_state[stream] << 13;
@@ -370,6 +378,9 @@
     end
   end
 
+  // Words of the configuration and the burst table written since power-on
+  bit memory_written [bit [15:0]];
+
   // APB requester. Signals change on the falling edge of pclk, away from
   // the edge that samples them. presetn abandons the access, which then
   // returns done = 0.
@@ -387,6 +398,8 @@
 
     // Drive the setup phase
     @(negedge pclk);
+    if (write && address >= CONFIG_BASE && (address < STATE_BASE || address >= BURST_BASE))
+      memory_written[{address[15:2], 2'b00}] = 1'b1;
     apb_paddr = address;
     apb_pwrite = write;
     apb_pwdata = write ? data : random_word(3);
@@ -1499,6 +1512,181 @@
     if (model.status_allocations == 0) fail("no poll was made");
   endtask
 
+  // Keep the beats transferred on the allocation link, with map_last, for
+  // runs that judge a map themselves
+  bit [64:0] beats_taken [$];
+
+  always @(posedge clk) begin
+    if (checks_on && map_valid === 1'b1 && map_ready === 1'b1) beats_taken.push_back({map_last, map_data});
+  end
+
+  function automatic bit [63:0] beat_value(int alloc_id, bit burst, int start, int grant, int onu);
+    return {14'(alloc_id), 1'b1, burst, 16'(start), 16'(grant), 8'(onu), 8'h00};
+  endfunction
+
+  // Wait until the sweep has ended and the report link is open again
+  task automatic wait_sweep();
+    do @(posedge clk); while (rpt_ready !== 1'b1);
+  endtask
+
+  // Read HEAP_COUNT and judge it against a planned count and the model
+  task automatic expect_heap_count(int count, string what);
+    bit [31:0] data;
+    if (model.heap.size() != count)
+      fail($sformatf("bench: model holds %0d entries after %s, planned %0d", model.heap.size(), what, count));
+    reg_read(ADDR_HEAP, data);
+    $display("%0d: HEAP_COUNT %0d after %s", cycle, data, what);
+    if (data !== 32'(count)) fail($sformatf("HEAP_COUNT %0d after %s, expected %0d", data, what, count));
+  endtask
+
+  // Read a state word and judge its fields against planned values and the
+  // whole word against the model
+  task automatic expect_state(int i, bit queued, bit [11:0] deadline, bit [13:0] backlog, bit [11:0] credit,
+                              bit [11:0] inflight_odd, bit [11:0] inflight_even, string what);
+    bit [31:0] low;
+    bit [31:0] high;
+    bit [63:0] word;
+    bit [63:0] planned;
+    planned = {queued, deadline, backlog, credit, inflight_odd, inflight_even, 1'b0};
+    if (model.state_word(i) != planned)
+      fail($sformatf("bench: model has state %h for T-CONT %0d after %s, planned %h", model.state_word(i), i, what, planned));
+    reg_read(state_address(i), low);
+    reg_read(state_address(i) + 16'd4, high);
+    word = {high, low};
+    $display("%0d: T-CONT %0d after %s: queued %0d, deadline %0d, backlog %0d, credit %0d, inflight %0d and %0d",
+             cycle, i, what, word[63], word[62:51], word[50:37], word[36:25], word[24:13], word[12:1]);
+    if (word !== planned)
+      fail($sformatf("T-CONT %0d after %s: queued %0d, deadline %0d, backlog %0d, credit %0d, inflight %0d and %0d; expected %0d, %0d, %0d, %0d, %0d and %0d",
+                     i, what, word[63], word[62:51], word[50:37], word[36:25], word[24:13], word[12:1],
+                     queued, deadline, backlog, credit, inflight_odd, inflight_even));
+  endtask
+
+  // Judge beat k of the last map against a planned beat
+  task automatic expect_beat(int k, bit [63:0] planned, bit last, string what);
+    if (k >= beats_taken.size()) begin
+      fail($sformatf("%s: %0d beats, expected beat %0d (%s)", what, beats_taken.size(), k, describe_beat(planned)));
+      return;
+    end
+    if (beats_taken[k][63:0] !== planned || beats_taken[k][64] !== last)
+      fail($sformatf("%s beat %0d: got %h (%s) last %0d, expected %h (%s) last %0d", what, k, beats_taken[k][63:0],
+                     describe_beat(beats_taken[k][63:0]), beats_taken[k][64], planned, describe_beat(planned), last));
+  endtask
+
+  // Take a report while ENABLE is clear, which changes only the backlog
+  task automatic run_enable_clear();
+    bit [11:0] deadline;
+    bit [11:0] inflight_odd;
+    bit [11:0] inflight_even;
+    power_on();
+    write_overhead(0, 1);
+    write_config(9, config_value(1'b1, 9, 0, 5, 100, 0, 1000));
+    reg_write(ADDR_CUTOFF, 2400);
+    reg_write(ADDR_CAPACITY, 0);
+    reg_write(ADDR_START, 0);
+    reg_write(ADDR_CTRL, 32'h1);
+
+    // Give T-CONT 9 credit with no backlog
+    start_frame(random_range(3100, 3200));
+    wait_sweep();
+    expect_state(9, 1'b0, 12'd0, 14'd0, 12'd100, 12'd0, 12'd0, "the first sweep");
+
+    // Clear ENABLE, then report 400 bytes 50 cycles after the write
+    reg_write(ADDR_CTRL, 32'h0);
+    wait_cycles(50);
+    queue_report(9, 400);
+    wait_reports();
+    wait_until(last_accept_cycle + 100);
+    expect_heap_count(0, "a report taken with ENABLE clear");
+    expect_state(9, 1'b0, 12'd0, 14'd100, 12'd100, 12'd0, 12'd0, "a report taken with ENABLE clear");
+    wait_maps();
+
+    // Sweep once more with ENABLE clear, which adds no credit and inserts nothing
+    start_frame(random_range(3100, 3200));
+    wait_sweep();
+    expect_heap_count(0, "a sweep with ENABLE clear");
+    expect_state(9, 1'b0, 12'd0, 14'd100, 12'd100, 12'd0, 12'd0, "a sweep with ENABLE clear");
+
+    // Set ENABLE again, so the next sweep inserts T-CONT 9
+    reg_write(ADDR_CTRL, 32'h1);
+    start_frame(random_range(3100, 3200));
+    wait_sweep();
+    deadline = model.now + 12'd5;
+    expect_heap_count(1, "the first sweep with ENABLE set again");
+    expect_state(9, 1'b1, deadline, 14'd100, 12'd200, 12'd0, 12'd0, "the first sweep with ENABLE set again");
+
+    // Grant the backlog whole
+    write_before_cutoff(ADDR_CAPACITY, 1000);
+    beats_taken.delete();
+    wait_maps();
+    expect_beat(0, beat_value(9, 1'b1, 1, 100, 0), 1'b1, "map after ENABLE set again");
+    if (beats_taken.size() != 1) fail($sformatf("map after ENABLE set again: %0d beats, expected 1", beats_taken.size()));
+    inflight_odd = model.now[0] ? 12'd100 : 12'd0;
+    inflight_even = model.now[0] ? 12'd0 : 12'd100;
+    expect_state(9, 1'b0, deadline, 14'd0, 12'd100, inflight_odd, inflight_even, "a grant of 100 words");
+    expect_heap_count(0, "a grant of 100 words");
+    finish_checks(0);
+  endtask
+
+  // Pop an entry whose credit has fallen to 0 while it waited
+  task automatic run_zero_credit();
+    bit [63:0] word;
+    bit [11:0] deadline_low;
+    bit [11:0] deadline_high;
+    bit [11:0] inflight_odd;
+    bit [11:0] inflight_even;
+    power_on();
+    write_overhead(0, 4);
+    write_config(3, config_value(1'b1, 3, 0, 0, 200, 0, 1000));
+    write_config(4, config_value(1'b1, 4, 0, 1, 200, 0, 1000));
+    reg_write(ADDR_CUTOFF, 2400);
+    reg_write(ADDR_CAPACITY, 0);
+    reg_write(ADDR_CTRL, 32'h1);
+
+    // Queue T-CONTs 3 and 4 with 200 words each, and hold them at zero capacity
+    start_frame(random_range(3100, 3200));
+    wait_sweep();
+    queue_report(3, 800);
+    queue_report(4, 800);
+    wait_reports();
+    deadline_low = model.now;
+    deadline_high = model.now + 12'd1;
+    expect_heap_count(2, "reports for T-CONTs 3 and 4");
+    expect_state(3, 1'b1, deadline_low, 14'd200, 12'd200, 12'd0, 12'd0, "its report");
+    expect_state(4, 1'b1, deadline_high, 14'd200, 12'd200, 12'd0, 12'd0, "its report");
+    wait_maps();
+    expect_heap_count(2, "a map of zero capacity");
+
+    // Cap the credit of T-CONT 3 at 0 while it waits
+    word = config_value(1'b1, 3, 0, 0, 200, 0, 0);
+    reg_write(config_address(3), word[31:0]);
+    start_frame(random_range(3100, 3200));
+    wait_sweep();
+    expect_state(3, 1'b1, deadline_low, 14'd200, 12'd0, 12'd0, 12'd0, "a sweep with max_credit 0");
+    expect_state(4, 1'b1, deadline_high, 14'd200, 12'd400, 12'd0, 12'd0, "a sweep with max_credit 1000");
+
+    // Build a map of 1000 words: a status allocation for T-CONT 3, then T-CONT 4
+    write_before_cutoff(ADDR_CAPACITY, 1000);
+    beats_taken.delete();
+    wait_maps();
+    expect_beat(0, beat_value(3, 1'b1, 4, 1, 0), 1'b0, "map with a queued T-CONT of no credit");
+    expect_beat(1, beat_value(4, 1'b0, 5, 200, 0), 1'b1, "map with a queued T-CONT of no credit");
+    if (beats_taken.size() != 2)
+      fail($sformatf("map with a queued T-CONT of no credit: %0d beats, expected 2", beats_taken.size()));
+    inflight_odd = model.now[0] ? 12'd200 : 12'd0;
+    inflight_even = model.now[0] ? 12'd0 : 12'd200;
+    expect_state(3, 1'b0, deadline_low, 14'd200, 12'd0, 12'd0, 12'd0, "a status allocation");
+    expect_state(4, 1'b0, deadline_high, 14'd0, 12'd200, inflight_odd, inflight_even, "a grant of 200 words");
+    expect_heap_count(0, "the map");
+
+    // Sweep again: T-CONT 3 keeps its backlog with no credit and is not queued
+    start_frame(random_range(3100, 3200));
+    wait_sweep();
+    expect_heap_count(0, "a sweep that finds T-CONT 3 with no credit");
+    expect_state(3, 1'b0, deadline_low, 14'd200, 12'd0, 12'd0, 12'd0, "a sweep with max_credit 0");
+    finish_checks(0);
+    if (model.status_allocations != 1) fail($sformatf("bench: %0d status allocations, planned 1", model.status_allocations));
+  endtask
+
   task automatic run_test(string test);
     case (test)
       "workload": run_workload();
@@ -1512,34 +1700,157 @@
       "wrap": run_wrap();
       "regs": run_regs();
       "poll": run_poll();
+      "enable_clear": run_enable_clear();
+      "zero_credit": run_zero_credit();
       default: fail($sformatf("unknown test %s", test));
     endcase
   endtask
 
-  // Stop a run that hangs
-  initial begin
-    repeat (400000) @(posedge clk);
-    fail("watchdog: run did not finish in 400,000 cycles");
+  // Stop a test that hangs
+  longint test_start_cycle = 0;
+
+  initial forever begin
+    @(posedge clk);
+    if (cycle - test_start_cycle >= 400000) fail("watchdog: run did not finish in 400,000 cycles");
   end
 
+  // Least common multiple of two periods in ps
+  function automatic longint common_period_ps(longint a, longint b);
+    longint x;
+    longint y;
+    longint t;
+    x = a;
+    y = b;
+    while (y != 0) begin
+      t = x % y;
+      x = y;
+      y = t;
+    end
+    return a / x * b;
+  endfunction
+
+  // Return the design, the bench and the model to power-on between the tests
+  // of a list
+  task automatic restart_bench(int seed);
+    bit [31:0] rdata;
+    bit err;
+    bit done;
+    int waited;
+    longint align_ps;
+    longint now_ps;
+
+    // Let the last report go and stop judging
+    report_pause = 1'b1;
+    report_queue.delete();
+    map_ready_mode = 0;
+    waited = 0;
+    while (rpt_valid === 1'b1 && waited < 4000) begin
+      @(posedge clk);
+      waited++;
+    end
+    if (rpt_valid === 1'b1) fail("bench: a report still offered at the end of a test");
+    checks_on = 1'b0;
+    $display("%0d: restarting the bench", cycle);
+
+    // Clear every word of the configuration and the burst table that was
+    // written. rst_n keeps both, and a test must find them as at power-on.
+    rst_n = 1'b0;
+    repeat (8) @(posedge clk);
+    #0.37;
+    rst_n = 1'b1;
+    wait_init();
+    foreach (memory_written[address]) begin
+      apb_access(1'b1, address, 32'h0, 4'hF, rdata, err, done);
+      if (!done) fail($sformatf("bench: clearing %h after a test failed", address));
+    end
+    $display("%0d: %0d words of the configuration and the burst table cleared", cycle, memory_written.size());
+    memory_written.delete();
+
+    // Hold both resets, then wait for the clocks to stand as at time 0
+    rst_n = 1'b0;
+    presetn = 1'b0;
+    frame_sync = 1'b0;
+    apb_idle();
+    apb_paddr = '0;
+    apb_pwrite = 1'b0;
+    apb_pwdata = '0;
+    apb_pstrb = '0;
+    apb_pprot = '0;
+    repeat (4) @(posedge pclk);
+    align_ps = common_period_ps(2 * longint'(clk_period_ns * 500.0), 2 * longint'(pclk_period_ns * 500.0));
+    now_ps = longint'($realtime * 1000.0);
+    #(real'(align_ps - now_ps % align_ps) / 1000.0);
+
+    // Restart the model and the bench's bookkeeping
+    model = new();
+    seed_streams(seed);
+    test_start_cycle = cycle;
+    frame_cycle = -1000000;
+    sweep_check_cycle = -1;
+    hold_check_cycle = -1;
+    release_cycle = 0;
+    last_accept_cycle = -1000000;
+    map_info.delete();
+    beat_index = 0;
+    front_started = 1'b0;
+    front_ready_dropped = 1'b0;
+    front_first_cycle = 0;
+    hold_pending = 1'b0;
+    frames = 0;
+    reports_accepted = 0;
+    maps_built = 0;
+    maps_checked = 0;
+    beats_checked = 0;
+    skipped = 0;
+    empty_maps = 0;
+    full_maps = 0;
+    measured_maps = 0;
+    max_map_cycles = -1;
+    core_resets = 0;
+    apb_resets = 0;
+    apb_accesses = 0;
+    verbose_maps = 1'b1;
+    report_pause = 1'b0;
+    report_idle = 0;
+    beats_taken.delete();
+  endtask
+
+  // Run one test, or a list of them separated by commas, each from power-on
   initial begin
-    string test;
+    string list;
+    string tests [$];
     int seed;
-    if (!$value$plusargs("test=%s", test)) test = "workload";
+    int first;
+    if (!$value$plusargs("test=%s", list)) list = "workload";
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
-    foreach (random_state[k]) begin
-      random_state[k] ^= 64'(seed) * 64'hBF58_476D_1CE4_E5B9;
-      void'(random_word(k));
+    first = 0;
+    for (int k = 0; k <= list.len(); k++) begin
+      if (k == list.len() || list[k] == ",") begin
+        tests.push_back(list.substr(first, k - 1));
+        first = k + 1;
+      end
     end
-    $display("dba_sched_tb: test %s, seed %0d", test, seed);
-    run_test(test);
-    if (!failed) begin
+    seed_streams(seed);
+
+    foreach (tests[t]) begin
+      if (t > 0) restart_bench(seed);
+      $display("dba_sched_tb: test %s, seed %0d", tests[t], seed);
+
+      // Run the test in a process of its own. The simulator would otherwise
+      // nest the code of every test inside this loop, which makes the
+      // generated C++ much larger and slower to compile.
+      fork
+        run_test(tests[t]);
+      join
+      if (failed) break;
       $display("%0d cycles: %0d frames, %0d reports, %0d maps (%0d empty, %0d of 256), %0d beats, %0d skipped, %0d APB accesses",
-               cycle, frames, reports_accepted, maps_checked, empty_maps, full_maps, beats_checked, skipped, apb_accesses);
+               cycle - test_start_cycle, frames, reports_accepted, maps_checked, empty_maps, full_maps, beats_checked,
+               skipped, apb_accesses);
       $display("%0d allocations, %0d status, %0d splits, %0d core resets, %0d APB resets",
                model.allocations, model.status_allocations, model.splits, core_resets, apb_resets);
-      $display("BENCH PASS");
+      if (tests.size() > 1) $display("dba_sched_tb: test %s passed, %0d of %0d", tests[t], t + 1, tests.size());
     end
+    if (!failed) $display("BENCH PASS");
     $finish;
   end
 
