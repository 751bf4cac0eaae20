--- a/tb/dba_sched_model_pkg.sv
+++ b/tb/dba_sched_model_pkg.sv
@@ -7,6 +7,7 @@
   localparam int MAP_ALLOCS = 256;
   localparam bit [31:0] ID_VALUE = 32'hDBA5_0A00;
   localparam bit [13:0] BACKLOG_MAX = 14'h3FFF;
+  localparam int MIN_SPLIT = 16;
 
   // Cutoff outcomes
   localparam int CUTOFF_NONE = -1;
@@ -47,6 +48,11 @@
     bit [15:0] map_count;
     bit [11:0] now;
     bit cutoff_passed;
+    bit late;
+
+    // Late pops of the last map built
+    bit map_late_any;
+    bit map_late_last;
 
     // Maps built and not yet fully streamed
     beat_queue_t maps [$];
@@ -60,6 +66,7 @@
     int drops;
     int sweep_inserts;
     int sweep_misses;
+    int late_pops;
 
     string errors [$];
 
@@ -98,6 +105,9 @@
       map_count = '0;
       now = '0;
       cutoff_passed = 1'b0;
+      late = 1'b0;
+      map_late_any = 1'b0;
+      map_late_last = 1'b0;
       maps.delete();
       buffers_held = 0;
     endfunction
@@ -154,6 +164,13 @@
       return difference[11];
     endfunction
 
+    // An entry is late when now - deadline, as a signed 12-bit number, is positive
+    function bit entry_late(bit [21:0] entry);
+      bit [11:0] difference;
+      difference = now - entry[21:10];
+      return !difference[11] && difference != 0;
+    endfunction
+
     function void heap_insert(bit [21:0] entry);
       int position;
       position = heap.size();
@@ -288,6 +305,8 @@
       end
 
       p = now[0];
+      map_late_any = 1'b0;
+      map_late_last = 1'b0;
       left = capacity;
       cursor = start_time;
       previous_onu = -1;
@@ -301,6 +320,18 @@
         entry = heap.pop_front();
         i = entry[9:0];
 
+        // Flag a late pop, whatever then happens to the entry. The design may
+        // pop entries after the close and put them back. They come later in
+        // heap order, so while every live deadline lies within 1,023 ticks of
+        // now, none of them is late unless the last pop here was. The late
+        // run's check of entries popped after the close moves now by TIME
+        // so that this does not hold, and judges LATE itself.
+        map_late_last = entry_late(entry);
+        if (map_late_last) begin
+          map_late_any = 1'b1;
+          late_pops++;
+        end
+
         // Drop a disabled T-CONT
         need_enable(i, "pop");
         if (!tcont_enabled(i)) begin
@@ -316,7 +347,7 @@
         avail = left - ovh;
         status = (backlog[i] == 0 || credit[i] == 0);
         request = status ? 1 : ((backlog[i] < 14'(credit[i])) ? int'(backlog[i]) : int'(credit[i]));
-        if (avail < 1) begin
+        if (avail < 1 || (request > avail && avail < MIN_SPLIT)) begin
           heap_insert(entry);
           break;
         end
@@ -348,6 +379,7 @@
         end
       end
 
+      if (map_late_any) late = 1'b1;
       if (count == 0) beats.push_back(64'h1);
       maps.push_back(beats);
       buffers_held++;
@@ -448,7 +480,7 @@
           poll_enable = value[1];
           poll_shift = value[11:8];
         end
-        16'h0008: ;
+        16'h0008: if (strb[1] && data[8]) late = 1'b0;
         16'h000C: cutoff = 17'(merge(32'(cutoff), data, strb));
         16'h0010: capacity = 16'(merge(32'(capacity), data, strb));
         16'h0014: start_time = 16'(merge(32'(start_time), data, strb));
@@ -496,7 +528,7 @@
       case (a)
         16'h0000: data = ID_VALUE;
         16'h0004: data = ctrl_value();
-        16'h0008: data = {30'b0, heap_full(), 1'b1};
+        16'h0008: data = {23'b0, late, 6'b0, heap_full(), 1'b1};
         16'h000C: data = 32'(cutoff);
         16'h0010: data = 32'(capacity);
         16'h0014: data = 32'(start_time);
--- a/tb/dba_sched_tb.sv
+++ b/tb/dba_sched_tb.sv
@@ -7,6 +7,7 @@
   localparam int INIT_QUIET = 200;
   localparam int MAP_CYCLES_MAX = 600;
   localparam int APB_TIMEOUT = 4000;
+  localparam int LATE_SETTLE = 32;
 
   localparam bit [15:0] ADDR_ID = 16'h0000;
   localparam bit [15:0] ADDR_CTRL = 16'h0004;
@@ -174,6 +175,21 @@
   int apb_accesses = 0;
   bit verbose_maps = 1'b1;
 
+  // Late flag. A map with late pops sets the flag at some cycle between its
+  // cutoff and its close, so a STATUS access that meets that window is not
+  // judged on bit 8. A clear made in the window is decided only where a late
+  // pop certainly follows it, and leaves the flag unknown otherwise.
+  bit late_known = 1'b1;
+  bit late_window = 1'b0;
+  bit late_window_last = 1'b0;
+  longint late_window_cutoff = 0;
+  longint late_settle_cycle = -1;
+  int late_windows = 0;
+  bit late_clear_pending = 1'b0;
+  longint late_clear_cycle = 0;
+  int late_reads_checked = 0;
+  int late_reads_masked = 0;
+
   // Drive the report link from a queue
   typedef struct {
     bit [15:0] index;
@@ -242,6 +258,12 @@
     end
     if ($isunknown({rpt_ready, map_valid})) fail("rpt_ready or map_valid unknown");
 
+    // Close the late window once the map is seen closed
+    if (late_window && cycle > late_window_cutoff + 1) begin
+      if (rpt_ready === 1'b1 || (map_valid === 1'b1 && map_info.size() > 0 && map_info[0].cutoff == late_window_cutoff))
+        late_window_close();
+    end
+
     // Expect the report link held for the sweep and the map
     if (cycle == sweep_check_cycle && rpt_ready !== 1'b0) fail("rpt_ready high in the cycle after frame_sync");
     if (cycle == hold_check_cycle && rpt_ready !== 1'b0) fail("rpt_ready high in the cycle after a cutoff");
@@ -276,6 +298,7 @@
       return;
     end
     if (result < 0) return;
+    if (model.map_late_any) late_window_open();
     map_info.push_back('{result, cycle, held == 0});
     maps_built++;
     hold_check_cycle = cycle + 1;
@@ -283,6 +306,49 @@
     if (result == MAP_ALLOCS) full_maps++;
   endfunction
 
+  // Follow the late flag through a map with late pops
+  function automatic bit late_busy();
+    return late_window || cycle < late_settle_cycle;
+  endfunction
+
+  function automatic void late_window_open();
+    late_window = 1'b1;
+    late_window_last = model.map_late_last;
+    late_window_cutoff = cycle;
+    late_windows++;
+    late_known = 1'b1;
+    late_clear_pending = 1'b0;
+  endfunction
+
+  function automatic void late_window_close();
+    late_window = 1'b0;
+    late_settle_cycle = cycle + LATE_SETTLE;
+    if (late_clear_pending) begin
+      late_clear_pending = 1'b0;
+      if (late_window_last && late_clear_cycle + LATE_SETTLE < cycle) begin
+        model.late = 1'b1;
+        late_known = 1'b1;
+      end
+    end
+  endfunction
+
+  // Take a clear of the late flag. met is set when the access met a window.
+  function automatic void late_cleared(bit met);
+    if (!met) begin
+      late_known = 1'b1;
+    end else if (late_window) begin
+      late_clear_pending = 1'b1;
+      late_clear_cycle = cycle;
+      late_known = 1'b0;
+    end else begin
+      late_known = 1'b0;
+    end
+  endfunction
+
+  function automatic bit is_status(bit [15:0] address);
+    return {address[15:2], 2'b00} == ADDR_STATUS;
+  endfunction
+
   function automatic void map_edge();
     bit [63:0] expected;
     bit expected_last;
@@ -360,6 +426,10 @@
       frame_cycle = -1000000;
       sweep_check_cycle = -1;
       hold_check_cycle = -1;
+      late_known = 1'b1;
+      late_window = 1'b0;
+      late_settle_cycle = -1;
+      late_clear_pending = 1'b0;
       core_resets++;
     end
   end
@@ -447,10 +517,16 @@
     bit err;
     bit done;
     bit expected_err;
+    bit late_busy_before;
+    int late_windows_before;
+    late_busy_before = late_busy();
+    late_windows_before = late_windows;
     apb_access(1'b1, address, data, strb, rdata, err, done);
     if (!done) fail($sformatf("APB write to %h abandoned", address));
     expected_err = model.write(address, data, strb);
     if (err !== expected_err) fail($sformatf("APB write to %h: pslverr %b, expected %b", address, err, expected_err));
+    if (is_status(address) && strb[1] && data[8])
+      late_cleared(late_busy_before || late_busy() || late_windows != late_windows_before);
   endtask
 
   task automatic reg_read_check(bit [15:0] address);
@@ -460,9 +536,23 @@
     bit [31:0] expected;
     bit expected_err;
     bit known;
+    bit late_busy_before;
+    int late_windows_before;
+    late_busy_before = late_busy();
+    late_windows_before = late_windows;
     apb_access(1'b0, address, '0, '0, rdata, err, done);
     if (!done) fail($sformatf("APB read of %h abandoned", address));
     model.read(address, expected, expected_err, known);
+
+    // Judge LATE only where no map can be changing it
+    if (is_status(address)) begin
+      if (!late_known || late_busy_before || late_busy() || late_windows != late_windows_before) begin
+        expected[8] = rdata[8];
+        late_reads_masked++;
+      end else begin
+        late_reads_checked++;
+      end
+    end
     if (err !== expected_err) fail($sformatf("APB read of %h: pslverr %b, expected %b", address, err, expected_err));
     if (known && rdata !== expected) fail($sformatf("APB read of %h: got %h, expected %h", address, rdata, expected));
   endtask
@@ -1687,6 +1777,417 @@
     if (model.status_allocations != 1) fail($sformatf("bench: %0d status allocations, planned 1", model.status_allocations));
   endtask
 
+  // Wait until no map can still change the late flag
+  task automatic wait_late_settled();
+    while (late_busy()) @(posedge clk);
+  endtask
+
+  // Read STATUS where the run has planned the late flag
+  task automatic check_late(bit expected, string what);
+    int checked;
+    wait_late_settled();
+    if (!late_known) fail($sformatf("bench: late flag undecided after %s", what));
+    if (model.late != expected) fail($sformatf("bench: model has LATE %0d after %s, planned %0d", model.late, what, expected));
+    checked = late_reads_checked;
+    reg_read_check(ADDR_STATUS);
+    if (late_reads_checked == checked) fail($sformatf("bench: STATUS read after %s met a map", what));
+    $display("%0d: LATE %0d after %s", cycle, expected, what);
+  endtask
+
+  task automatic clear_late(bit [31:0] data, bit [3:0] strb);
+    wait_late_settled();
+    reg_write(ADDR_STATUS, data, strb);
+  endtask
+
+  // Size CAPACITY so that one allocation sees exactly avail words, with a
+  // request above avail (fits clear) or at most avail (fits set)
+  task automatic min_grant_frame(int avail, bit fits);
+    int first;
+    int k;
+    int used;
+    int next_overhead;
+    int next_request;
+    int capacity;
+    int count;
+    int offered;
+    beat_queue_t beats;
+    start_frame(3200);
+
+    // Offer two small and three large requests from idle T-CONTs
+    first = random_range(0, 39);
+    offered = 0;
+    for (int n = 0; n < 40 && offered < 5; n++) begin
+      int i;
+      int unsigned bytes;
+      i = 108 + (first + n) % 40;
+      if (model.queued[i] || model.live_inflight(i) != 0) continue;
+      if (offered < 2) bytes = random_range(1, 4 * (fits ? avail : 15));
+      else bytes = random_range(80, 800);
+      queue_report(i, bytes, random_range(0, 2));
+      offered++;
+    end
+    wait_reports();
+
+    // Find the allocation that meets the case, from a random start and then from the first
+    first = random_range(0, 2);
+    for (int pass = 0; pass < 2; pass++) begin
+      k = (pass == 0) ? first : 0;
+      do begin
+        model.plan_map(k, used, next_overhead, next_request);
+        if (next_request == 0) break;
+        if (fits ? (next_request <= avail) : (next_request > avail)) break;
+        k++;
+      end while (1'b1);
+      if (next_request != 0) break;
+    end
+    if (next_request == 0) fail($sformatf("bench: no entry for avail %0d (fits %0d)", avail, fits));
+    capacity = used + next_overhead + avail;
+    write_before_cutoff(ADDR_CAPACITY, capacity);
+    wait_until(cutoff_cycle() + 2);
+
+    // Check the model against the case
+    beats = model.maps[model.maps.size() - 1];
+    count = (beats[0] == 64'h1) ? 0 : beats.size();
+    if (!fits && avail < 16 && count != k)
+      fail($sformatf("bench: model made %0d allocations for a split of %0d words after %0d", count, avail, k));
+    if (!fits && avail >= 16 && (count != k + 1 || beats[k][31:16] != 16'(avail)))
+      fail($sformatf("bench: model did not split at %0d words", avail));
+    if (fits && (count < k + 1 || beats[k][31:16] != 16'(next_request)))
+      fail($sformatf("bench: model did not grant %0d words whole", next_request));
+    $display("%0d: avail %0d, request %0d at allocation %0d, capacity %0d: %0d allocations",
+             cycle, avail, next_request, k, capacity, count);
+    wait_maps();
+  endtask
+
+  // A clear of LATE that meets a late pop. Frames of MEET_LENGTH clk cycles,
+  // a whole number of common periods of clk and pclk (1,250 and 147 cycles),
+  // keep the clocks' phases, so that an APB access started at a fixed cycle of
+  // the frame reaches the core in a fixed cycle D. The heap holds one late
+  // entry, popped once a map in a cycle P after the cutoff, and CUTOFF =
+  // MEET_ACCESS + j moves P with the step j. A read of STATUS at D sees LATE
+  // set where P < D. A clear at D leaves it set where P > D, and where P = D
+  // if the set wins, as the interface document asks. A read and a clear of
+  // one step are then complementary; a clear that won would leave both 0
+  // where P = D, and the pop would be lost.
+  //
+  // The heap takes operations in slots two cycles apart, so P moves in steps
+  // of two cycles and meets D only where both have the slots' parity. Three
+  // series start the access on three consecutive pclk edges. Their D are 8
+  // or 9 cycles apart (pclk is 8.503 clk cycles), never 8 twice in a row, so
+  // at least one series has D of each parity and meets P = D.
+  localparam int MEET_LENGTH = 3750;
+  localparam int MEET_ACCESS = 2432;
+  localparam int MEET_SERIES = 3;
+  longint meet_phase = -1;
+  int meet_frames = 0;
+
+  task automatic meet_frame(int series, int j, bit clear, output bit flag);
+    bit [31:0] rdata;
+    bit err;
+    bit done;
+    longint phase;
+    real now_ns;
+    int pops_before;
+    reg_write(ADDR_CUTOFF, MEET_ACCESS + j);
+    start_frame(MEET_LENGTH);
+    pops_before = model.late_pops;
+    wait_until(frame_cycle + MEET_ACCESS);
+
+    // Both clocks must stand as in every other frame of the check
+    now_ns = $realtime;
+    phase = longint'((now_ns - pclk_period_ns * $floor(now_ns / pclk_period_ns)) * 1000.0);
+    if (meet_phase < 0) meet_phase = phase;
+    if (phase != meet_phase) fail($sformatf("bench: pclk phase %0d ps in a meet frame, expected %0d", phase, meet_phase));
+    repeat (series) @(negedge pclk);
+    apb_access(clear, ADDR_STATUS, 32'h0000_0100, clear ? 4'h2 : 4'h0, rdata, err, done);
+    if (!done || err) fail("bench: STATUS access in a meet frame failed");
+    wait_maps();
+    if (model.late_pops != pops_before + 1) fail($sformatf("bench: %0d late pops in a meet frame, expected 1",
+                                                           model.late_pops - pops_before));
+    wait_late_settled();
+    if (clear) begin
+      reg_read(ADDR_STATUS, rdata);
+      model.late = 1'b1;
+    end
+    flag = rdata[8];
+    $display("%0d: meet series %0d step %0d, %0s: LATE %0d", cycle, series, j, clear ? "clear" : "read", flag);
+    meet_frames++;
+
+    // Leave the flag clear for the next frame
+    clear_late(32'h0000_0100, 4'h2);
+    check_late(1'b0, "a clear after a meet frame");
+  endtask
+
+  // Find the first step from lo to hi at which a read misses the pop (P >= D),
+  // then clear at that step and the one before
+  task automatic meet_series(int series, int lo, int hi, output int first_miss);
+    int mid;
+    bit flag;
+    bit cleared;
+    bit read_flag [int];
+    meet_frame(series, lo, 1'b0, flag);
+    read_flag[lo] = flag;
+    meet_frame(series, hi, 1'b0, flag);
+    read_flag[hi] = flag;
+    if (!read_flag[lo] || read_flag[hi])
+      fail($sformatf("bench: the late pop did not cross the access of series %0d between steps %0d and %0d",
+                     series, lo, hi));
+    while (hi - lo > 1) begin
+      mid = (lo + hi) / 2;
+      meet_frame(series, mid, 1'b0, flag);
+      read_flag[mid] = flag;
+      if (flag) lo = mid;
+      else hi = mid;
+    end
+    first_miss = hi;
+    for (int j = hi - 1; j <= hi; j++) begin
+      meet_frame(series, j, 1'b1, cleared);
+      if (cleared == read_flag[j])
+        fail($sformatf("meet series %0d step %0d: a read gave LATE %0d and a clear left LATE %0d, a late pop %0s",
+                       series, j, read_flag[j], cleared, cleared ? "counted twice" : "lost"));
+    end
+    $display("%0d: meet series %0d: a read misses the pop from step %0d on", cycle, series, hi);
+  endtask
+
+  task automatic late_meet();
+    int first_miss [MEET_SERIES];
+    meet_series(0, -32, 31, first_miss[0]);
+    for (int series = 1; series < MEET_SERIES; series++)
+      meet_series(series, first_miss[0] + 8 * series - 4, first_miss[0] + 9 * series + 4, first_miss[series]);
+  endtask
+
+  // Late entries popped after the close. The map closes on the first entry by
+  // step 5 (CAPACITY 0), and the splitter has popped the next ones by then and
+  // puts them back. With now moved by TIME, the first entry is not late and
+  // those behind it are, which the heap order of entries within 1,023 ticks of
+  // now never gives. LATE must then be set, though no pop of the map proper
+  // is late, and stay clear where none of them is late.
+  task automatic late_after_close();
+    bit [11:0] first;
+    bit [11:0] behind;
+    bit [11:0] gap;
+    bit [11:0] time_value;
+    bit [31:0] rdata;
+    for (int i = 1; i < 9; i++) queue_report(i, 400);
+    wait_reports();
+    first = model.deadline[0];
+    behind = model.deadline[1];
+    gap = behind - first;
+    if (gap == 0 || gap[11]) fail("bench: the entries behind the first do not follow it");
+
+    // None late: now 10 ticks before the first deadline
+    time_value = first - 12'd10;
+    reg_write(ADDR_CTRL, 32'h0);
+    reg_write(ADDR_TIME, 32'(time_value));
+    reg_write(ADDR_CTRL, 32'h1);
+    start_frame(MEET_LENGTH);
+    wait_maps();
+    check_late(1'b0, "a map closed on an entry 10 ticks early, with entries behind it 10 and more early");
+
+    // Those behind late: now more than 2,047 ticks past their deadline less the gap
+    time_value = first - 12'd2048 + (gap >> 1);
+    reg_write(ADDR_CTRL, 32'h0);
+    reg_write(ADDR_TIME, 32'(time_value));
+    reg_write(ADDR_CTRL, 32'h1);
+    if (model.entry_late({first, 10'd0}) || !model.entry_late({behind, 10'd1}))
+      fail("bench: TIME does not make the entries behind the first late and the first not");
+    start_frame(MEET_LENGTH);
+    wait_maps();
+    wait_late_settled();
+    if (model.late) fail("bench: the model found a late pop before the close");
+    reg_read(ADDR_STATUS, rdata);
+    $display("%0d: now %0d, first deadline %0d, behind %0d: LATE %0d", cycle, model.now, first, behind, rdata[8]);
+    if (rdata[8] !== 1'b1) fail("LATE not set by late entries popped after the close");
+    model.late = 1'b1;
+    clear_late(32'h0000_0100, 4'h2);
+    check_late(1'b0, "a clear");
+  endtask
+
+  // Late-grant flag and minimum grant
+  task automatic run_late();
+    int overheads [8] = '{0, 3, 1, 5, 2, 0, 7, 1};
+    int differences [5] = '{0, 2048, 4095, 2047, 1};
+    bit [11:0] deadline;
+    int skips_before;
+    int length;
+    length = 3200;
+    power_on();
+    check_late(1'b0, "reset");
+
+    // Budget 0 for most, 1 and 9 for the aging T-CONTs, 200 for the grant set
+    foreach (overheads[n]) write_overhead(n, overheads[n]);
+    for (int i = 0; i < 108; i++) begin
+      int budget;
+      budget = (i == 100) ? 1 : ((i == 101) ? 9 : 0);
+      write_config(i, config_value(1'b1, 2000 + i, i % 4, budget, 200, 200, 4000));
+    end
+    for (int i = 108; i < 148; i++) write_config(i, config_value(1'b1, 3000 + i, 4 + i % 4, 200, 300, 300, 4000));
+    reg_write(ADDR_CUTOFF, 2400);
+    reg_write(ADDR_CAPACITY, 65535);
+    reg_write(ADDR_START, 1000);
+    reg_write(ADDR_CTRL, 32'h1);
+
+    // Pop entries exactly at their deadline
+    start_frame(length);
+    for (int i = 0; i < 8; i++) queue_report(i, random_range(40, 400), i % 3);
+    wait_reports();
+    wait_maps();
+    check_late(1'b0, "8 grants at their deadline");
+
+    // Age an entry at zero capacity until it is late
+    start_frame(length);
+    write_before_cutoff(ADDR_CAPACITY, 0);
+    queue_report(100, 400);
+    wait_reports();
+    wait_maps();
+    check_late(1'b0, "a pop one frame before the deadline");
+    start_frame(length);
+    wait_maps();
+    check_late(1'b0, "a pop at the deadline");
+    start_frame(length);
+    wait_maps();
+    check_late(1'b1, "a pop one frame late, put back");
+
+    // Clear only with pstrb[1] and pwdata[8] both set
+    clear_late(32'hFFFF_FFFF, 4'b1101);
+    check_late(1'b1, "a write with pstrb[1] clear");
+    clear_late(32'hFFFF_FEFF, 4'hF);
+    check_late(1'b1, "a write with pwdata[8] clear");
+    clear_late(32'h0000_0100, 4'b0010);
+    check_late(1'b0, "a write of 1 to bit 8");
+
+    // Set the flag again, then grant the late entry
+    start_frame(length);
+    wait_maps();
+    check_late(1'b1, "a pop two frames late, put back");
+    clear_late(32'hFFFF_FFFF, 4'hF);
+    check_late(1'b0, "a clear");
+    start_frame(length);
+    write_before_cutoff(ADDR_CAPACITY, 65535);
+    wait_maps();
+    check_late(1'b1, "a grant three frames late");
+    clear_late(32'h0000_0100, 4'b0110);
+    check_late(1'b0, "a clear");
+
+    // Set now against a deadline with ENABLE clear
+    start_frame(length);
+    write_before_cutoff(ADDR_CAPACITY, 0);
+    queue_report(101, 400);
+    wait_reports();
+    deadline = model.deadline[101];
+    wait_maps();
+    check_late(1'b0, "a pop nine frames before the deadline");
+    foreach (differences[k]) begin
+      bit [11:0] time_value;
+      time_value = deadline + 12'(differences[k]) - 12'd1;
+      reg_write(ADDR_CTRL, 32'h0);
+      reg_write(ADDR_TIME, 32'(time_value));
+      reg_write(ADDR_CTRL, 32'h1);
+      start_frame(length);
+      wait_maps();
+      check_late(differences[k] == 2047 || differences[k] == 1, $sformatf("a pop with now - deadline = %0d", differences[k]));
+      if (model.late) begin
+        clear_late(32'h0000_0100, 4'h2);
+        check_late(1'b0, "a clear");
+      end
+    end
+
+    // Skip a cutoff with both map buffers held, so that entries age unpopped
+    map_ready_mode = 1;
+    start_frame(length);
+    write_before_cutoff(ADDR_CAPACITY, 65535);
+    wait_until(cutoff_cycle() + 2);
+    check_late(1'b1, "a late grant into a held buffer");
+    clear_late(32'h0000_0100, 4'h2);
+    check_late(1'b0, "a clear");
+    start_frame(length);
+    wait_until(cutoff_cycle() + 2);
+    for (int i = 8; i < 16; i++) queue_report(i, random_range(40, 400), 0);
+    wait_reports();
+    skips_before = skipped;
+    start_frame(length);
+    wait_until(cutoff_cycle() + 2);
+    if (skipped != skips_before + 1) fail("bench: cutoff not skipped with both buffers held");
+    check_late(1'b0, "a skipped cutoff with 8 entries one frame late");
+    map_ready_mode = 0;
+    wait_maps();
+    start_frame(length);
+    wait_maps();
+    check_late(1'b1, "8 grants two frames late after a skipped cutoff");
+    reg_read_check(ADDR_SKIP);
+    clear_late(32'hFFFF_FFFF, 4'hF);
+    check_late(1'b0, "a clear");
+
+    // Drop a late entry of a disabled T-CONT
+    start_frame(length);
+    write_before_cutoff(ADDR_CAPACITY, 0);
+    queue_report(16, 400);
+    wait_reports();
+    wait_maps();
+    check_late(1'b0, "a pop at the deadline");
+    reg_write(config_address(16) + 16'd4, 32'h0, 4'b1000);
+    start_frame(length);
+    wait_maps();
+    check_late(1'b1, "a late entry of a disabled T-CONT dropped");
+    clear_late(32'h0000_0100, 4'h2);
+    check_late(1'b0, "a clear");
+    reg_write(config_address(16) + 16'd4, 32'h8000_0000, 4'b1000);
+    check_state(16);
+
+    // Clear while a map pops late entries, then while one pops none
+    start_frame(length);
+    for (int i = 0; i < 100; i++) queue_report(i, random_range(40, 400), 0);
+    wait_reports();
+    wait_maps();
+    check_late(1'b0, "100 entries at their deadline, first put back");
+    start_frame(length);
+    write_before_cutoff(ADDR_CAPACITY, 65535);
+    wait_until(cutoff_cycle());
+    reg_write(ADDR_STATUS, 32'h0000_0100, 4'h2);
+    $display("%0d: flag cleared %0d cycles after the cutoff, map closes %0s", cycle, cycle - cutoff_cycle(),
+             late_window ? "later" : "earlier");
+    wait_maps();
+    check_late(1'b1, "a clear followed by 100 late pops");
+    start_frame(length);
+    for (int i = 102; i < 108; i++) queue_report(i, random_range(40, 400), 0);
+    wait_reports();
+    wait_until(cutoff_cycle());
+    reg_write(ADDR_STATUS, 32'h0000_0100, 4'h2);
+    wait_maps();
+    check_late(1'b0, "a clear during a map with no late pop");
+
+    // Close on a split under 16 words, split at 16, grant small requests whole
+    for (int avail = 1; avail <= 16; avail++) min_grant_frame(avail, 1'b0);
+    min_grant_frame(15, 1'b1);
+    min_grant_frame(7, 1'b1);
+    min_grant_frame(1, 1'b1);
+    start_frame(length);
+    write_before_cutoff(ADDR_CAPACITY, 65535);
+    wait_maps();
+    finish_checks(16);
+    for (int i = 108; i < 148; i += 3) check_state(i);
+    check_late(1'b0, "the grant frames");
+
+    // Directed checks on a small heap after a core reset: a clear that meets a
+    // late pop, then late entries popped after the close
+    core_reset(8);
+    wait_init();
+    write_overhead(0, 0);
+    for (int i = 0; i < 9; i++) write_config(i, config_value(1'b1, 500 + i, 0, (i == 0) ? 0 : 200, 300, 300, 4000));
+    reg_write(ADDR_CUTOFF, MEET_ACCESS);
+    reg_write(ADDR_CAPACITY, 0);
+    reg_write(ADDR_CTRL, 32'h1);
+    start_frame(MEET_LENGTH);
+    queue_report(0, 400);
+    wait_reports();
+    wait_maps();
+    check_late(1'b0, "one entry popped at its deadline");
+    late_meet();
+    late_after_close();
+    finish_checks(8);
+    check_late(1'b0, "the directed checks");
+  endtask
+
   task automatic run_test(string test);
     case (test)
       "workload": run_workload();
@@ -1702,6 +2203,7 @@
       "poll": run_poll();
       "enable_clear": run_enable_clear();
       "zero_credit": run_zero_credit();
+      "late": run_late();
       default: fail($sformatf("unknown test %s", test));
     endcase
   endtask
@@ -1810,8 +2312,20 @@
     apb_resets = 0;
     apb_accesses = 0;
     verbose_maps = 1'b1;
+    late_known = 1'b1;
+    late_window = 1'b0;
+    late_window_last = 1'b0;
+    late_window_cutoff = 0;
+    late_settle_cycle = -1;
+    late_windows = 0;
+    late_clear_pending = 1'b0;
+    late_clear_cycle = 0;
+    late_reads_checked = 0;
+    late_reads_masked = 0;
     report_pause = 1'b0;
     report_idle = 0;
+    meet_phase = -1;
+    meet_frames = 0;
     beats_taken.delete();
   endtask
 
@@ -1848,6 +2362,8 @@
                skipped, apb_accesses);
       $display("%0d allocations, %0d status, %0d splits, %0d core resets, %0d APB resets",
                model.allocations, model.status_allocations, model.splits, core_resets, apb_resets);
+      $display("%0d late pops, STATUS reads judged on LATE %0d, not judged %0d, %0d meet frames",
+               model.late_pops, late_reads_checked, late_reads_masked, meet_frames);
       if (tests.size() > 1) $display("dba_sched_tb: test %s passed, %0d of %0d", tests[t], t + 1, tests.size());
     end
     if (!failed) $display("BENCH PASS");
