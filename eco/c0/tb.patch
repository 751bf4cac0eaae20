--- a/tb/dba_sched_model_pkg.sv
+++ b/tb/dba_sched_model_pkg.sv
@@ -39,6 +39,7 @@
     // Registers
     bit enable;
     bit poll_enable;
+    bit min_grant_off;
     bit [3:0] poll_shift;
     bit [16:0] cutoff;
     bit [15:0] capacity;
@@ -50,6 +51,9 @@
     bit cutoff_passed;
     bit late;
 
+    // MIN_GRANT_OFF as the last map took it at its cutoff
+    bit map_min_grant_off;
+
     // Late pops of the last map built
     bit map_late_any;
     bit map_late_last;
@@ -67,6 +71,7 @@
     int sweep_inserts;
     int sweep_misses;
     int late_pops;
+    int short_splits;
 
     string errors [$];
 
@@ -96,6 +101,8 @@
       waiting_entry = '0;
       enable = 1'b0;
       poll_enable = 1'b0;
+      min_grant_off = 1'b0;
+      map_min_grant_off = 1'b0;
       poll_shift = '0;
       cutoff = 17'h0_0F00;
       capacity = '0;
@@ -305,6 +312,7 @@
       end
 
       p = now[0];
+      map_min_grant_off = min_grant_off;
       map_late_any = 1'b0;
       map_late_last = 1'b0;
       left = capacity;
@@ -347,7 +355,7 @@
         avail = left - ovh;
         status = (backlog[i] == 0 || credit[i] == 0);
         request = status ? 1 : ((backlog[i] < 14'(credit[i])) ? int'(backlog[i]) : int'(credit[i]));
-        if (avail < 1 || (request > avail && avail < MIN_SPLIT)) begin
+        if (avail < 1 || (!map_min_grant_off && request > avail && avail < MIN_SPLIT)) begin
           heap_insert(entry);
           break;
         end
@@ -373,6 +381,7 @@
           if (grant < request) begin
             heap_insert(entry);
             splits++;
+            if (grant < MIN_SPLIT) short_splits++;
           end else begin
             queued[i] = 1'b0;
           end
@@ -426,6 +435,21 @@
       end
     endfunction
 
+    // T-CONT of allocation k of a map planned as above, or -1
+    function int plan_tcont(int k);
+      int count;
+      count = 0;
+      foreach (heap[n]) begin
+        int i;
+        i = heap[n][9:0];
+        if (!tcont_enabled(i)) continue;
+        if (count == k) return i;
+        count++;
+        if (count == MAP_ALLOCS) break;
+      end
+      return -1;
+    endfunction
+
     // Free the oldest map's buffer after its last beat
     function void map_streamed();
       if (maps.size() == 0) error("model: map released with none pending");
@@ -447,7 +471,7 @@
     endfunction
 
     function bit [31:0] ctrl_value();
-      return {20'b0, poll_shift, 6'b0, poll_enable, enable};
+      return {20'b0, poll_shift, 5'b0, min_grant_off, poll_enable, enable};
     endfunction
 
     // Make an APB write in the core and return pslverr
@@ -478,6 +502,7 @@
           value = merge(ctrl_value(), data, strb);
           enable = value[0];
           poll_enable = value[1];
+          min_grant_off = value[2];
           poll_shift = value[11:8];
         end
         16'h0008: if (strb[1] && data[8]) late = 1'b0;
--- a/tb/dba_sched_tb.sv
+++ b/tb/dba_sched_tb.sv
@@ -149,10 +149,12 @@
     int allocations;
     longint cutoff;
     bit previous_streamed;
+    string note;
   } map_info_t;
 
   map_info_t map_info [$];
   int beat_index = 0;
+  string map_note = "";
   bit front_started = 1'b0;
   bit front_ready_dropped = 1'b0;
   longint front_first_cycle = 0;
@@ -241,6 +243,9 @@
     return model.enable ? frame_cycle + longint'(model.cutoff) : -1;
   endfunction
 
+  // Leave the cutoff and the map stream to a run that decides the map itself
+  bit cutoff_held = 1'b0;
+
   // Check every event of the core clock, in the interface document's order
   always @(posedge clk) begin
     cycle <= cycle + 1;
@@ -275,8 +280,10 @@
       last_accept_cycle = cycle;
     end
     if (frame_sync) frame_edge();
-    if (cycle == cutoff_cycle()) cutoff_event();
-    map_edge();
+    if (!cutoff_held) begin
+      if (cycle == cutoff_cycle()) cutoff_event(cycle);
+      map_edge();
+    end
     if (model.errors.size() > 0) fail(model.errors[0]);
   endfunction
 
@@ -287,7 +294,7 @@
     sweep_check_cycle = cycle + 1;
   endfunction
 
-  function automatic void cutoff_event();
+  function automatic void cutoff_event(longint at);
     int held;
     int result;
     held = model.buffers_held;
@@ -299,9 +306,9 @@
     end
     if (result < 0) return;
     if (model.map_late_any) late_window_open();
-    map_info.push_back('{result, cycle, held == 0});
+    map_info.push_back('{result, at, held == 0, map_note});
     maps_built++;
-    hold_check_cycle = cycle + 1;
+    hold_check_cycle = at + 1;
     if (result == 0) empty_maps++;
     if (result == MAP_ALLOCS) full_maps++;
   endfunction
@@ -349,6 +356,10 @@
     return {address[15:2], 2'b00} == ADDR_STATUS;
   endfunction
 
+  function automatic string note_prefix();
+    return (map_info.size() > 0 && map_info[0].note != "") ? {map_info[0].note, ": "} : "";
+  endfunction
+
   function automatic void map_edge();
     bit [63:0] expected;
     bit expected_last;
@@ -395,10 +406,11 @@
     expected = model.maps[0][beat_index];
     expected_last = (beat_index == model.maps[0].size() - 1);
     if (map_data !== expected)
-      fail($sformatf("map %0d beat %0d: got %h (%s), expected %h (%s)", maps_checked, beat_index,
+      fail($sformatf("%smap %0d beat %0d: got %h (%s), expected %h (%s)", note_prefix(), maps_checked, beat_index,
                      map_data, describe_beat(map_data), expected, describe_beat(expected)));
     if (map_last !== expected_last)
-      fail($sformatf("map %0d beat %0d: map_last %b, expected %b", maps_checked, beat_index, map_last, expected_last));
+      fail($sformatf("%smap %0d beat %0d: map_last %b, expected %b", note_prefix(), maps_checked, beat_index,
+                     map_last, expected_last));
     beats_checked++;
     beat_index++;
     if (expected_last) begin
@@ -2188,6 +2200,656 @@
     check_late(1'b0, "the directed checks");
   endtask
 
+  // Minimum-grant switch of revision C0
+  localparam int RULE_OVER = 0;
+  localparam int RULE_FITS = 1;
+  localparam int RULE_EXACT = 2;
+  localparam int SWITCH_TCONT = 900;
+  localparam int SWITCH_ONU = 200;
+  localparam int SWITCH_OVERHEAD = 2;
+  localparam int SWITCH_LEFT = 9;
+  localparam int SWITCH_MAP_WAIT = 400;
+  localparam int SWITCH_WIDE = 24;
+  localparam bit [15:0] SWITCH_START_OLD = 16'd1000;
+  localparam bit [15:0] SWITCH_START_NEW = 16'd30000;
+  localparam int SWITCH_BIT = 0;
+  localparam int SWITCH_CAPACITY = 1;
+  localparam int SWITCH_START = 2;
+
+  int rule_kind = RULE_OVER;
+  int rule_at = -1;
+  int rule_avail = 0;
+  int rule_request = 0;
+  int rule_tcont = -1;
+  bit rule_copy = 1'b0;
+  int rule_maps = 0;
+  longint switch_phase = -1;
+  int switch_frames = 0;
+
+  // Read CTRL, judging MIN_GRANT_OFF on its own first
+  task automatic check_min_grant_off(bit expected, string what);
+    bit [31:0] rdata;
+    bit [31:0] expected_value;
+    bit err;
+    bit done;
+    bit known;
+    if (model.min_grant_off != expected)
+      fail($sformatf("bench: model has MIN_GRANT_OFF %0d after %s, planned %0d", model.min_grant_off, what, expected));
+    apb_access(1'b0, ADDR_CTRL, '0, '0, rdata, err, done);
+    if (!done || err) fail($sformatf("APB read of CTRL after %s failed", what));
+    if (rdata[2] !== expected)
+      fail($sformatf("CTRL.MIN_GRANT_OFF after %s: got %0d, expected %0d (CTRL %h)", what, rdata[2], expected, rdata));
+    model.read(ADDR_CTRL, expected_value, err, known);
+    if (rdata !== expected_value) fail($sformatf("CTRL after %s: got %h, expected %h", what, rdata, expected_value));
+    $display("%0d: CTRL %h after %s", cycle, rdata, what);
+  endtask
+
+  task automatic check_id(string what);
+    bit [31:0] rdata;
+    reg_read(ADDR_ID, rdata);
+    if (rdata !== ID_VALUE) fail($sformatf("ID after %s: got %h, expected %h", what, rdata, ID_VALUE));
+  endtask
+
+  // Size CAPACITY so that allocation k, or the first later one whose request
+  // suits, meets its case: a request over avail words left (RULE_OVER), one
+  // of at most avail (RULE_FITS), or one under 16 with exactly its own size
+  // left (RULE_EXACT). The note names the rule that the map must follow.
+  task automatic plan_rule(int kind, int k, int avail, string setting);
+    int used;
+    int next_overhead;
+    int next_request;
+    bit suits;
+    bit split;
+    string outcome;
+    rule_at = -1;
+    for (int pass = 0; pass < 2 && rule_at < 0; pass++) begin
+      for (int n = (pass == 0) ? k : 0; n < MAP_ALLOCS; n++) begin
+        model.plan_map(n, used, next_overhead, next_request);
+        if (next_request == 0) break;
+        case (kind)
+          RULE_OVER: suits = next_request > avail;
+          RULE_FITS: suits = next_request <= avail;
+          default: suits = next_request < MIN_SPLIT;
+        endcase
+        if (suits) begin
+          rule_at = n;
+          break;
+        end
+      end
+    end
+    if (rule_at < 0) begin
+      fail($sformatf("bench: no entry in the heap of %0d for case %0d with %0d words left", model.heap.size(), kind, avail));
+      return;
+    end
+    rule_kind = kind;
+    rule_request = next_request;
+    rule_avail = (kind == RULE_EXACT) ? next_request : avail;
+    rule_tcont = model.plan_tcont(rule_at);
+    rule_copy = model.min_grant_off;
+    write_before_cutoff(ADDR_CAPACITY, used + next_overhead + rule_avail);
+
+    // Name the case in the stream check's messages
+    split = rule_copy || rule_avail >= MIN_SPLIT;
+    if (kind != RULE_OVER) outcome = "the request granted whole";
+    else if (split) outcome = "a split";
+    else outcome = "the entry put back";
+    if (setting == "") setting = $sformatf("MIN_GRANT_OFF %0s at the cutoff", rule_copy ? "set" : "clear");
+    map_note = $sformatf("%s, expected %s (avail %0d, request %0d, allocation %0d)", setting, outcome,
+                         rule_avail, rule_request, rule_at);
+  endtask
+
+  // Plan a request over fewer than 16 words left, from a random allocation
+  // in first to last. Draw in a fixed order, as elsewhere.
+  task automatic plan_short(int first, int last, string setting);
+    int k;
+    int avail;
+    k = random_range(first, last);
+    avail = random_range(1, MIN_SPLIT - 1);
+    plan_rule(RULE_OVER, k, avail, setting);
+  endtask
+
+  // Check the model's map against the plan; the stream check then judges the design
+  task automatic check_rule_map();
+    beat_queue_t beats;
+    int count;
+    wait_until(cutoff_cycle() + 2);
+    if (model.maps.size() == 0 || map_info.size() == 0) begin
+      fail("bench: no map built at a planned cutoff");
+      return;
+    end
+    if (model.map_min_grant_off != rule_copy)
+      fail($sformatf("bench: MIN_GRANT_OFF %0d at the cutoff, planned %0d", model.map_min_grant_off, rule_copy));
+    beats = model.maps[model.maps.size() - 1];
+    count = (beats[0] == 64'h1) ? 0 : beats.size();
+    if (rule_kind != RULE_OVER) begin
+      if (count < rule_at + 1 || beats[rule_at][31:16] != 16'(rule_request) || model.queued[rule_tcont])
+        fail($sformatf("bench: model did not grant %0d words whole with %0d left", rule_request, rule_avail));
+    end else if (rule_copy || rule_avail >= MIN_SPLIT) begin
+      if (count != rule_at + 1 || beats[rule_at][31:16] != 16'(rule_avail))
+        fail($sformatf("bench: model did not split at %0d words", rule_avail));
+    end else if (count != rule_at) begin
+      fail($sformatf("bench: model made %0d allocations for %0d words left after %0d", count, rule_avail, rule_at));
+    end
+    $display("%0d: %s, %0d allocations", cycle, map_note, count);
+    map_note = "";
+    rule_maps++;
+  endtask
+
+  // Run sustained traffic with MIN_GRANT_OFF set. Every other map is sized
+  // to meet a request over fewer than 16 words left, which it must split.
+  task automatic run_minoff();
+    int tconts;
+    tconts = 640;
+    power_on();
+    for (int n = 0; n < 80; n++) write_overhead(n, random_range(0, 12));
+    for (int i = 0; i < tconts; i++)
+      write_config(i, random_config(1000 + i, i / 8, 1, 40, 2, 20, 60, 200));
+    reg_write(ADDR_CUTOFF, 2800);
+    reg_write(ADDR_CAPACITY, 65000);
+    reg_write(ADDR_START, random_range(0, 65535));
+    preload(tconts, 4000, 40000);
+    reg_write(ADDR_CTRL, 32'h5);
+    check_min_grant_off(1'b1, "a write of 5 to CTRL");
+    for (int f = 0; f < 14; f++) begin
+      start_frame(3600);
+      if (f % 2 == 0) reg_write(ADDR_CAPACITY, 65000);
+      for (int r = 0; r < 220; r++) begin
+        int index;
+        int unsigned bytes;
+        index = (random_range(0, 49) == 0) ? random_range(1024, 65535) : random_range(0, tconts - 1);
+        bytes = (random_range(0, 9) == 0) ? 0 : random_range(1, 60000);
+        if (random_range(0, 39) == 0) bytes = random_word();
+        queue_report(index, bytes, random_range(0, 2));
+      end
+      wait_reports();
+      if (f % 2 == 1) begin
+        plan_short(20, 250, "");
+        check_rule_map();
+      end
+    end
+    finish_checks(48);
+    check_state(0);
+    check_state(tconts - 1);
+    check_min_grant_off(1'b1, "the run");
+    $display("%0d splits, %0d of them under 16 words", model.splits, model.short_splits);
+    if (model.short_splits == 0) fail("no split under 16 words with MIN_GRANT_OFF set");
+    if (measured_maps == 0) fail("no 256-allocation map was measured");
+  endtask
+
+  // Offer reports to the switch run's T-CONTs
+  task automatic switch_reports(int count);
+    for (int r = 0; r < count; r++) queue_random_report(0, 255, 4000, 40000, 2);
+    wait_reports();
+  endtask
+
+  // One frame of the cutoff check. A write is started at a fixed phase: CTRL
+  // to 5 with apb_pstrb 1 (SWITCH_BIT, with ENABLE clear before it when
+  // enable_write is set), CAPACITY to a size that splits (SWITCH_CAPACITY),
+  // or START to another value (SWITCH_START). The core's map is held on the
+  // link until the bench has seen from its first beat which value it took,
+  // and only then built by the model. The register writes go through two
+  // calls only, because the simulator expands a timed task at each call site.
+  task automatic switch_frame(int kind, int step, bit enable_write, output bit built, output bit taken);
+    longint at;
+    longint phase;
+    real now_ns;
+    bit [15:0] setup_address [4];
+    bit [31:0] setup_data [4];
+    bit [15:0] address;
+    bit [31:0] data;
+    bit [3:0] strb;
+    bit saved_bit;
+    bit [15:0] saved_capacity;
+    bit [15:0] saved_start;
+    bit [15:0] start_new;
+    bit [15:0] start_old;
+    string what;
+
+    // Set the old values and the cutoff
+    setup_address = '{ADDR_CTRL, ADDR_CAPACITY, ADDR_START, ADDR_CUTOFF};
+    setup_data = '{(kind == SWITCH_START) ? 32'h5 : (enable_write ? 32'h0 : 32'h1), SWITCH_OVERHEAD + SWITCH_LEFT,
+                   SWITCH_START_OLD, MEET_ACCESS + step};
+    foreach (setup_address[k]) reg_write(setup_address[k], setup_data[k]);
+    map_ready_mode = 1;
+    cutoff_held = 1'b1;
+    start_frame(MEET_LENGTH);
+    at = frame_cycle + MEET_ACCESS + step;
+    wait_until(frame_cycle + MEET_ACCESS);
+
+    // Both clocks must stand as in every other frame of the check
+    now_ns = $realtime;
+    phase = longint'((now_ns - pclk_period_ns * $floor(now_ns / pclk_period_ns)) * 1000.0);
+    if (switch_phase < 0) switch_phase = phase;
+    if (phase != switch_phase) fail($sformatf("bench: pclk phase %0d ps in a switch frame, expected %0d", phase, switch_phase));
+    strb = 4'hF;
+    case (kind)
+      SWITCH_BIT: begin
+        address = ADDR_CTRL;
+        data = 32'h5;
+        strb = 4'h1;
+      end
+      SWITCH_CAPACITY: begin
+        address = ADDR_CAPACITY;
+        data = SWITCH_OVERHEAD + SWITCH_WIDE;
+      end
+      default: begin
+        address = ADDR_START;
+        data = SWITCH_START_NEW;
+      end
+    endcase
+    reg_write(address, data, strb);
+
+    // Wait for the first beat, or long enough to know that no map comes
+    while (cycle < at + SWITCH_MAP_WAIT && map_valid !== 1'b1) @(posedge clk);
+    built = (map_valid === 1'b1);
+    if (!built && !enable_write) fail($sformatf("bench: no map at step %0d with ENABLE set", step));
+    case (kind)
+      SWITCH_BIT: begin
+        what = "MIN_GRANT_OFF";
+        taken = built && map_data !== 64'h1;
+        if (taken && map_data[31:16] !== 16'(SWITCH_LEFT))
+          fail($sformatf("first beat at step %0d: got %h (%s), expected an empty map or a split of %0d words",
+                         step, map_data, describe_beat(map_data), SWITCH_LEFT));
+        if (built && enable_write && !taken)
+          fail($sformatf("CTRL write before the cutoff (step %0d): the map took its ENABLE but not its MIN_GRANT_OFF", step));
+      end
+      SWITCH_CAPACITY: begin
+        what = "CAPACITY";
+        taken = built && map_data !== 64'h1;
+      end
+      default: begin
+        what = "START";
+        start_new = map_data[47:32] - SWITCH_START_NEW;
+        start_old = map_data[47:32] - SWITCH_START_OLD;
+        taken = built && start_new < 16'd256;
+        if (built && !taken && start_old >= 16'd256)
+          fail($sformatf("first beat at step %0d: got %h (%s), expected a start just after %0d or %0d",
+                         step, map_data, describe_beat(map_data), SWITCH_START_OLD, SWITCH_START_NEW));
+      end
+    endcase
+
+    // Build the model's map with the values that the core took
+    if (built) begin
+      saved_bit = model.min_grant_off;
+      saved_capacity = model.capacity;
+      saved_start = model.start_time;
+      if (kind == SWITCH_BIT) model.min_grant_off = taken;
+      if (kind == SWITCH_CAPACITY && !taken) model.capacity = SWITCH_OVERHEAD + SWITCH_LEFT;
+      if (kind == SWITCH_START && !taken) model.start_time = SWITCH_START_OLD;
+      cutoff_event(at);
+      model.min_grant_off = saved_bit;
+      model.capacity = saved_capacity;
+      model.start_time = saved_start;
+    end
+    cutoff_held = 1'b0;
+    map_ready_mode = 0;
+    wait_maps();
+    switch_frames++;
+    if (enable_write) what = {what, " with ENABLE"};
+    $display("%0d: switch step %0d, %0s written: %0s", cycle, step, what,
+             !built ? "no map" : (taken ? "taken by the map" : "not taken by the map"));
+  endtask
+
+  // Find the first step from low to high whose map takes the write. The two
+  // ends are tried first, so a result of low or high + 1 only bounds it.
+  task automatic switch_search(int kind, int low, int high, output int first);
+    int probe;
+    int step;
+    bit built;
+    bit taken;
+    probe = 0;
+    forever begin
+      step = (probe == 0) ? low : ((probe == 1) ? high : ((low + high) >>> 1));
+      switch_frame(kind, step, 1'b0, built, taken);
+
+      // Stop at either end, then halve the range
+      if (probe == 0 && taken) begin
+        first = low;
+        return;
+      end
+      if (probe == 1 && !taken) begin
+        first = high + 1;
+        return;
+      end
+      if (probe > 1) begin
+        if (taken) high = step;
+        else low = step;
+      end
+      if (probe > 0 && high - low <= 1) begin
+        first = high;
+        return;
+      end
+      probe++;
+    end
+  endtask
+
+  // Writes that meet the cutoff. Frames of MEET_LENGTH keep both clocks in
+  // phase (see the late run), so a write is made by the core at a fixed edge,
+  // and CUTOFF = MEET_ACCESS + step moves the cutoff across it, one edge a
+  // step. The one entry in the heap asks for more than the words left, so
+  // MIN_GRANT_OFF or a larger CAPACITY makes the map split it, and START
+  // moves its start. The splitter must take the three at one edge, two
+  // edges after the cutoff edge at which ENABLE is taken.
+  task automatic switch_meet();
+    string names [3];
+    int first [3];
+    int low;
+    int high;
+    int enable_step;
+    bit built;
+    bit taken;
+    names = '{"MIN_GRANT_OFF", "CAPACITY", "START"};
+
+    // Search for the bit over the whole range, and for CAPACITY and START
+    // next to the bit's step before the whole range
+    foreach (first[kind]) begin
+      for (int wide = (kind == SWITCH_BIT); wide < 2; wide++) begin
+        low = wide ? -32 : first[SWITCH_BIT] - 1;
+        high = wide ? 95 : first[SWITCH_BIT];
+        switch_search(kind, low, high, first[kind]);
+        if (kind == SWITCH_BIT || first[kind] == first[SWITCH_BIT]) break;
+      end
+      if (kind == SWITCH_BIT && (first[kind] < -31 || first[kind] > 95))
+        fail($sformatf("bench: the CTRL write did not cross the map's read between steps -32 and 95 (first step %0d)", first[kind]));
+      if (kind != SWITCH_BIT && first[kind] != first[SWITCH_BIT])
+        fail($sformatf("writes that meet a map: MIN_GRANT_OFF reaches it from step %0d, %0s from step %0d, so the splitter takes them %0d edge(s) apart",
+                       first[SWITCH_BIT], names[kind], first[kind], first[SWITCH_BIT] - first[kind]));
+    end
+
+    // Find where ENABLE of the same CTRL write reaches the cutoff
+    enable_step = first[SWITCH_BIT] - 1;
+    do begin
+      enable_step++;
+      switch_frame(SWITCH_BIT, enable_step, 1'b1, built, taken);
+    end while (!built && enable_step < first[SWITCH_BIT] + 8);
+    if (!built)
+      fail($sformatf("writes that meet a map: ENABLE of a CTRL write missed the cutoff from step %0d to %0d, MIN_GRANT_OFF reaches the map from step %0d",
+                     first[SWITCH_BIT], enable_step, first[SWITCH_BIT]));
+    if (enable_step - first[SWITCH_BIT] != 2)
+      fail($sformatf("writes that meet a map: ENABLE reaches the cutoff from step %0d and the map's three registers from step %0d, so they are taken %0d edge(s) after the cutoff edge, expected 2",
+                     enable_step, first[SWITCH_BIT], enable_step - first[SWITCH_BIT]));
+    $display("%0d: ENABLE taken at the cutoff edge, MIN_GRANT_OFF, CAPACITY and START %0d edges later (steps %0d and %0d, %0d, %0d)",
+             cycle, enable_step - first[SWITCH_BIT], enable_step, first[SWITCH_BIT], first[SWITCH_CAPACITY], first[SWITCH_START]);
+  endtask
+
+  // Change MIN_GRANT_OFF between maps and during them, then across the cutoff
+  task automatic run_minoff_switch();
+    bit between [6] = '{1'b1, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0};
+    int length;
+    length = 3600;
+    power_on();
+    for (int n = 0; n < 32; n++) write_overhead(n, random_range(0, 8));
+    write_overhead(SWITCH_ONU, SWITCH_OVERHEAD);
+    for (int i = 0; i < 256; i++) write_config(i, random_config(2000 + i, i % 32, 0, 40, 5, 40, 100, 400));
+    write_config(SWITCH_TCONT, config_value(1'b1, SWITCH_TCONT, SWITCH_ONU, 511, 300, 300, 4000));
+    reg_write(ADDR_CUTOFF, 2800);
+    reg_write(ADDR_CAPACITY, 65535);
+    preload(256, 4000, 40000);
+    reg_write(ADDR_CTRL, 32'h1);
+    start_frame(length);
+    switch_reports(60);
+    wait_maps();
+
+    // Change the bit between maps
+    foreach (between[f]) begin
+      start_frame(length);
+      switch_reports(120);
+      write_before_cutoff(ADDR_CTRL, between[f] ? 32'h5 : 32'h1);
+      plan_short(0, 200, "");
+      check_rule_map();
+    end
+
+    // Write the bit during a map, which keeps the rule of its cutoff
+    for (int f = 0; f < 4; f++) begin
+      bit at_cutoff;
+      longint written;
+      at_cutoff = f[0];
+      start_frame(length);
+      switch_reports(120);
+      write_before_cutoff(ADDR_CTRL, at_cutoff ? 32'h5 : 32'h1);
+      plan_short(150, 200,
+                $sformatf("MIN_GRANT_OFF %0s at the cutoff and %0s during the map", at_cutoff ? "set" : "clear",
+                          at_cutoff ? "cleared" : "set"));
+      wait_until(cutoff_cycle() + 1);
+      reg_write(ADDR_CTRL, at_cutoff ? 32'h1 : 32'h5);
+      written = cycle - cutoff_cycle();
+      if (map_valid === 1'b1 || front_started)
+        fail($sformatf("bench: CTRL write done %0d cycles after the cutoff, with the map already closed", written));
+      $display("%0d: CTRL write done %0d cycles after the cutoff, the map still open", cycle, written);
+      check_rule_map();
+    end
+    wait_maps();
+    check_min_grant_off(1'b0, "the writes during maps");
+
+    // Leave one entry in the heap for the check at the cutoff
+    core_reset(8);
+    wait_init();
+    reg_write(ADDR_CUTOFF, MEET_ACCESS);
+    reg_write(ADDR_CAPACITY, SWITCH_OVERHEAD + SWITCH_LEFT);
+    reg_write(ADDR_CTRL, 32'h1);
+    start_frame(MEET_LENGTH);
+    queue_report(SWITCH_TCONT, 60000);
+    wait_reports();
+    wait_maps();
+    if (model.heap.size() != 1) fail($sformatf("bench: %0d entries in the heap for the cutoff check, expected 1", model.heap.size()));
+    switch_meet();
+    finish_checks(8);
+    check_state(SWITCH_TCONT);
+    $display("%0d maps of planned cases, %0d switch frames, %0d splits under 16 words", rule_maps, switch_frames,
+             model.short_splits);
+  endtask
+
+  // Write MIN_GRANT_OFF with byte strobes beside the other CTRL fields
+  task automatic run_minoff_regs();
+    power_on();
+
+    // Reset value and ID
+    check_min_grant_off(1'b0, "reset");
+    check_id("reset");
+    check_registers();
+
+    // Detect revision C0 as software does: write 1 with ENABLE clear and read back
+    reg_write(ADDR_CTRL, 32'h4, 4'h1);
+    check_min_grant_off(1'b1, "a write of 1 with ENABLE clear");
+    check_id("a write of 1 to MIN_GRANT_OFF");
+    reg_write(ADDR_CTRL, 32'h0, 4'h1);
+    check_min_grant_off(1'b0, "a write of 0");
+
+    // Keep the bit where apb_pstrb[0] is clear
+    reg_write(ADDR_CTRL, 32'h6, 4'h1);
+    reg_write(ADDR_CTRL, 32'hFFFF_F0F9, 4'b1110);
+    check_min_grant_off(1'b1, "a write of 0 with apb_pstrb[0] clear");
+    reg_write(ADDR_CTRL, 32'h0000_0300, 4'b0010);
+    check_min_grant_off(1'b1, "a write of POLL_SHIFT alone");
+    reg_write(ADDR_CTRL, 32'h0000_0002, 4'h1);
+    check_min_grant_off(1'b0, "a write of 0 with apb_pstrb[0] set");
+    reg_write(ADDR_CTRL, 32'hFFFF_FFFE, 4'b1110);
+    check_min_grant_off(1'b0, "a write of 1 with apb_pstrb[0] clear");
+    reg_write(ADDR_CTRL, 32'h0000_0000, 4'h0);
+    check_min_grant_off(1'b0, "a write with no strobe");
+
+    // Keep the other fields where only the bit changes
+    reg_write(ADDR_CTRL, 32'h0000_0A03, 4'b0011);
+    reg_write(ADDR_CTRL, 32'h0000_00FF, 4'h1);
+    check_min_grant_off(1'b1, "a write of byte 0 with reserved bits set");
+    reg_write(ADDR_CTRL, 32'h0000_0003, 4'h1);
+    check_min_grant_off(1'b0, "a write that keeps ENABLE and POLL_ENABLE");
+    reg_write(ADDR_CTRL, 32'h0000_0007, 4'h1);
+    check_min_grant_off(1'b1, "a write that keeps ENABLE and POLL_ENABLE");
+    reg_write(ADDR_CTRL, 32'h0000_0500, 4'b0010);
+    check_min_grant_off(1'b1, "a write of POLL_SHIFT with ENABLE set");
+    check_registers();
+
+    // Write random values with random strobes, ENABLE kept clear
+    reg_write(ADDR_CTRL, 32'h0, 4'h1);
+    for (int k = 0; k < 40; k++) begin
+      bit [31:0] data;
+      bit [3:0] strb;
+      data = random_word();
+      data[0] = 1'b0;
+      strb = 4'(random_range(0, 15));
+      reg_write(ADDR_CTRL + 16'(random_range(0, 3)), data, strb);
+      check_min_grant_off(model.min_grant_off, $sformatf("a write of %h with apb_pstrb %b", data, strb));
+    end
+
+    // Leave the bit alone on writes elsewhere
+    reg_write(ADDR_CTRL, 32'h4, 4'h1);
+    reg_write(ADDR_ID, random_word());
+    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
+    reg_write(ADDR_CUTOFF, 32'h0000_0960);
+    reg_write(ADDR_TIME, random_word());
+    reg_write(16'h0030, random_word());
+    check_min_grant_off(1'b1, "writes to other registers");
+    check_id("writes to ID and other registers");
+    check_registers();
+    finish_checks(0);
+  endtask
+
+  // One map with MIN_GRANT_OFF clear that meets a small request or, for
+  // contrast, a request over fewer than 16 words left
+  task automatic fit_frame(int kind, int avail);
+    int first;
+    int offered;
+    start_frame(3200);
+
+    // Offer two small and three large requests from idle T-CONTs
+    first = random_range(0, 63);
+    offered = 0;
+    for (int n = 0; n < 64 && offered < 5; n++) begin
+      int i;
+      int unsigned bytes;
+      i = (first + n) % 64;
+      if (model.queued[i] || model.live_inflight(i) != 0) continue;
+      if (offered < 2) bytes = random_range(1, 4 * ((kind == RULE_FITS) ? avail : 15));
+      else bytes = random_range(80, 800);
+      queue_report(i, bytes, random_range(0, 2));
+      offered++;
+    end
+    wait_reports();
+    plan_rule(kind, random_range(0, 2), avail, "");
+    check_rule_map();
+    wait_maps();
+    reg_read_check(ADDR_HEAP);
+    if (kind != RULE_OVER) check_state(rule_tcont);
+  endtask
+
+  task automatic run_fit_small();
+    int overheads [8] = '{0, 3, 1, 5, 2, 0, 7, 1};
+    power_on();
+    foreach (overheads[n]) write_overhead(n, overheads[n]);
+    for (int i = 0; i < 64; i++) write_config(i, config_value(1'b1, 3000 + i, i % 8, 200, 300, 300, 4000));
+    reg_write(ADDR_CUTOFF, 2400);
+    reg_write(ADDR_CAPACITY, 65535);
+    reg_write(ADDR_START, 1000);
+    reg_write(ADDR_CTRL, 32'h1);
+
+    // Put back a request over fewer than 16 words left, split one over 16
+    fit_frame(RULE_OVER, 15);
+    fit_frame(RULE_OVER, 1);
+    fit_frame(RULE_OVER, 8);
+    fit_frame(RULE_OVER, 16);
+
+    // Grant whole a request that fits, then one that fills the words left
+    for (int avail = 1; avail < MIN_SPLIT; avail++) fit_frame(RULE_FITS, avail);
+    for (int k = 0; k < 4; k++) fit_frame(RULE_EXACT, 0);
+    start_frame(3200);
+    write_before_cutoff(ADDR_CAPACITY, 65535);
+    wait_maps();
+    finish_checks(16);
+    for (int i = 0; i < 64; i += 5) check_state(i);
+    check_min_grant_off(1'b0, "the run");
+  endtask
+
+  // Release rst_n just after a pclk edge, so that an access started next
+  // is sampled in the first pclk cycle after the reset
+  task automatic core_reset_before_access(int low_cycles);
+    $display("%0d: rst_n asserted", cycle);
+    rst_n = 1'b0;
+    repeat (low_cycles) @(posedge clk);
+    @(posedge pclk);
+    #1;
+    rst_n = 1'b1;
+  endtask
+
+  task automatic reset_traffic_frame(int bytes_low, string setting);
+    start_frame(3200);
+    for (int r = 0; r < 100; r++) queue_random_report(0, 127, bytes_low, 40000, 0);
+    wait_reports();
+    plan_short(0, 40, setting);
+    check_rule_map();
+    wait_maps();
+  endtask
+
+  // Reset either domain alone with MIN_GRANT_OFF set and traffic running
+  task automatic run_minoff_reset();
+    bit [31:0] data;
+    power_on();
+    configure_set(128, 16, 20, 30, 100, 400);
+    reg_write(ADDR_CUTOFF, 2400);
+    reg_write(ADDR_CAPACITY, 12000);
+    reg_write(ADDR_CTRL, 32'h5);
+    traffic_frames(2, 128, 3200, 100);
+    reset_traffic_frame(1, "");
+
+    // Reset the core part-way through a map stream
+    map_ready_mode = 2;
+    start_frame(3200);
+    for (int r = 0; r < 100; r++) queue_random_report(0, 127, 1, 40000, 0);
+    wait_reports();
+    while (beat_index < 3) @(posedge clk);
+    #0.61;
+    core_reset_before_access(30);
+    map_ready_mode = 0;
+    check_min_grant_off(1'b0, "rst_n alone, read in the first pclk cycle after it");
+    wait_init();
+    report_queue.delete();
+    report_pause = 1'b1;
+    wait_reports();
+    check_registers();
+    check_id("rst_n alone");
+
+    // Set ENABLE as software does, keeping the other CTRL fields
+    reg_write(ADDR_CUTOFF, 2400);
+    reg_write(ADDR_CAPACITY, 12000);
+    reg_read(ADDR_CTRL, data);
+    reg_write(ADDR_CTRL, data | 32'h1);
+    reset_traffic_frame(400, "first map after rst_n, which cleared MIN_GRANT_OFF");
+    traffic_frames(1, 128, 3200, 100);
+
+    // Assert presetn alone, idle, in mid-frame
+    reg_write(ADDR_CTRL, 32'h5);
+    start_frame(3200);
+    for (int r = 0; r < 100; r++) queue_random_report(0, 127, 400, 40000, 1);
+    wait_until(frame_cycle + 600);
+    @(posedge pclk);
+    #2;
+    presetn = 1'b0;
+    apb_resets++;
+    $display("%0d: presetn asserted", cycle);
+    repeat (3) @(posedge pclk);
+    #3;
+    presetn = 1'b1;
+    check_min_grant_off(1'b1, "presetn alone, read in the first pclk cycle after it");
+    wait_reports();
+    plan_short(0, 40, "map after presetn alone, which kept MIN_GRANT_OFF");
+    check_rule_map();
+    wait_maps();
+
+    // Abandon a write that clears the bit, which the core still makes
+    start_frame(3200);
+    for (int r = 0; r < 100; r++) queue_random_report(0, 127, 400, 40000, 1);
+    wait_until(frame_cycle + 600);
+    apb_reset_case(2, 1'b1, ADDR_CTRL, 32'h1, 4'h1);
+    check_min_grant_off(1'b0, "a write of 0 abandoned by presetn");
+    wait_reports();
+    plan_short(0, 40, "map after a write of 0 abandoned by presetn");
+    check_rule_map();
+    wait_maps();
+    traffic_frames(1, 128, 3200, 100);
+    finish_checks(32);
+    if (core_resets != 1 || apb_resets != 2) fail($sformatf("bench: %0d core and %0d APB resets, planned 1 and 2", core_resets, apb_resets));
+  endtask
+
   task automatic run_test(string test);
     case (test)
       "workload": run_workload();
@@ -2204,6 +2866,11 @@
       "enable_clear": run_enable_clear();
       "zero_credit": run_zero_credit();
       "late": run_late();
+      "minoff": run_minoff();
+      "minoff_switch": run_minoff_switch();
+      "minoff_regs": run_minoff_regs();
+      "fit_small": run_fit_small();
+      "minoff_reset": run_minoff_reset();
       default: fail($sformatf("unknown test %s", test));
     endcase
   endtask
@@ -2244,6 +2911,7 @@
     // Let the last report go and stop judging
     report_pause = 1'b1;
     report_queue.delete();
+    cutoff_held = 1'b0;
     map_ready_mode = 0;
     waited = 0;
     while (rpt_valid === 1'b1 && waited < 4000) begin
@@ -2294,6 +2962,7 @@
     last_accept_cycle = -1000000;
     map_info.delete();
     beat_index = 0;
+    map_note = "";
     front_started = 1'b0;
     front_ready_dropped = 1'b0;
     front_first_cycle = 0;
@@ -2326,6 +2995,15 @@
     report_idle = 0;
     meet_phase = -1;
     meet_frames = 0;
+    rule_kind = RULE_OVER;
+    rule_at = -1;
+    rule_avail = 0;
+    rule_request = 0;
+    rule_tcont = -1;
+    rule_copy = 1'b0;
+    rule_maps = 0;
+    switch_phase = -1;
+    switch_frames = 0;
     beats_taken.delete();
   endtask
 
