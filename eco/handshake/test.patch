--- a/tb/dlu_tb.sv
+++ b/tb/dlu_tb.sv
@@ -20,8 +20,14 @@
   logic ring_clk = 1'b0;
   logic tck      = 1'b0;
 
+  // Tests that set their own clocks go back to these
+  real period_given;
+  real ring_period_given;
+
   initial begin
     void'($value$plusargs("period_ns=%f", period_ns));
+    period_given      = period_ns;
+    ring_period_given = ring_period_ns;
     #(1.3);
     forever #(period_ns / 2.0) clk = ~clk;
   end
@@ -177,6 +183,21 @@
   bit           ring_was_reset;
   int           result_copy_log [$];
   longint       config_checked;
+  // Release 3.3: an update whose edge falls in a reload is either merged
+  // into the reload (CONFIG 1) or taken after it (inverted). The order of
+  // results tells which: reload_first is the first entry that a result
+  // used since the reload, and rise_header is set once a header is taken
+  // in the cycle after s_axis_tready rises, whose result must use the
+  // reload.
+  bit           config_free [$];
+  bit           config_update [$];
+  int           reload_first = -1;
+  bit           rise_header;
+  longint       rise_cycle;
+  bit           rise_pending;
+  longint       rise_checked;
+  longint       rise_header_cycles [$];
+  bit           reload_open;
   longint       config_unchecked;
 
   beat_t        result_log [$];
@@ -245,12 +266,17 @@
       entry.config_high  = config_history.size() - 1;
       entry.may_abort    = 1'b0;
       expect_queue.push_back(entry);
+      if (rise_pending && cycle == rise_cycle + 1) begin
+        rise_header = 1'b1;
+        rise_header_cycles.push_back(cycle);
+      end
       headers_taken++;
       if (verbose)
         $display("header of packet %0d taken at cycle %0d, configurations %0d to %0d",
                  beat.packet, cycle, entry.config_low, entry.config_high);
       last_header_cycle = cycle;
     end
+    rise_pending = 1'b0;
     in_packet = !beat.last;
     if (beat.last) begin
       lasts_taken++;
@@ -264,6 +290,8 @@
     config_time.push_back($realtime);
     config_bit.push_back(-1);
     config_taken.push_back(-1);
+    config_free.push_back(1'b0);
+    config_update.push_back(1'b0);
   endfunction
 
   // CONFIG of entry j: that of the latest earlier entry whose bit is
@@ -273,11 +301,17 @@
     int flips;
     if (config_bit[j] >= 0)
       return config_bit[j];
+    if (config_free[j]) begin
+      if (reload_first == j || (reload_first < 0 && rise_header))
+        return 1;
+      if (reload_first < 0 || reload_first > j)
+        return -1;
+    end
     flips = 1;
     for (int i = j - 1; i >= reload_index; i--) begin
       if (config_bit[i] >= 0)
         return config_bit[i] ^ (flips % 2);
-      if (config_taken[i] < 0)
+      if (config_taken[i] < 0 || (config_free[i] && config_taken[i] != 0))
         return -1;
       flips += config_taken[i];
     end
@@ -358,6 +392,19 @@
     end
     entry = expect_queue.pop_front();
 
+    // Headers lost to a core reset leave their cycles behind
+    while (rise_header_cycles.size() > 0 && rise_header_cycles[0] < entry.header_cycle)
+      void'(rise_header_cycles.pop_front());
+    if (rise_header_cycles.size() > 0 && rise_header_cycles[0] == entry.header_cycle) begin
+      void'(rise_header_cycles.pop_front());
+      if (data[FLAG_ABORTED] !== 1'b1) begin
+        rise_checked++;
+        if (data[CONFIG_BIT] !== 1'b1)
+          fail($sformatf("packet %0d (header cycle %0d, taken as s_axis_tready rose): CONFIG %b, expected 1 (beat %016h)",
+                         entry.packet, entry.header_cycle, data[CONFIG_BIT], data));
+      end
+    end
+
     // Sweeps run in header order, so only a LENGTH or ZERO_NOISE result
     // that was complete at the grant may follow an ABORTED one.
     if (entry.may_abort && aborting && (swept(entry.packet) || !queue_kept(entry.packet))) begin
@@ -423,6 +470,8 @@
       result_copy_log.push_back(-1);
     end else begin
       last_config_used = matched;
+      if (reload_first < 0 && matched >= reload_index)
+        reload_first = matched;
       result_learn(entry, cycle);
       check_config(entry, (match_count == 1 && copy < 0) ? -1 : copy, data);
       if (match_count == 1) begin
@@ -657,6 +706,7 @@
   always @(memory_report) begin
     sweep_end();
     memory_totals();
+    reload_totals();
     memory_reported = 1'b1;
   end
 
@@ -837,12 +887,22 @@
     ring_en = 1'b0;
     ring_si = 1'b0;
     @(posedge ring_clk);
+    ring_update(value);
+    #(RING_DRIVE_NS);
+  endtask
+
+  // At an update edge. A ring reset over the edge leaves no update.
+  function automatic void ring_update(logic [79:0] value);
+    if (ring_rst_n !== 1'b1)
+      return;
     config_entry(value);
+    config_update[config_history.size() - 1] = 1'b1;
     ring_was_reset = 1'b0;
+    if (rst_n === 1'b1 && reload_open)
+      config_free[config_history.size() - 1] = 1'b1;
     if (verbose)
       $display("ring: update %0d = %020h at cycle %0d", config_history.size() - 1, value, cycle);
-    #(RING_DRIVE_NS);
-  endtask
+  endfunction
 
   task automatic ring_write(logic [79:0] value);
     logic [79:0] shifted_out;
@@ -874,8 +934,8 @@
 
   localparam real TAP_DRIVE_NS = 10.0;
 
-  // Version 3 from release 3.1
-  localparam logic [31:0] IDCODE_VALUE = 32'h3D1A0001;
+  // Version 4 from release 3.3
+  localparam logic [31:0] IDCODE_VALUE = 32'h4D1A0001;
 
   tap_state_t tap_state;
   realtime    tap_update_time;
@@ -1048,9 +1108,16 @@
   // ==========================================================
 
   // The reload gives CONFIG 1 to the ring's latest write, or to the reset
-  // value after a ring reset. Where a ring reset overlaps, the entry's
-  // value may be wrong, and the runs that do so use no detection on it.
+  // value after a ring reset. A ring reset asserted in the reload adds the
+  // reset value as a second candidate, because the core may have taken
+  // the offer before it.
   task automatic core_reset(int length);
+    core_reset_assert();
+    clk_wait(length);
+    core_reset_release();
+  endtask
+
+  task automatic core_reset_assert();
     rst_n = 1'b0;
     sequence_count = 0;
     expect_queue.delete();
@@ -1059,7 +1126,9 @@
     hold_pending = 1'b0;
     aborting     = 1'b0;
     run_reset();
-    clk_wait(length);
+  endtask
+
+  task automatic core_reset_release();
     foreach (config_bit[j]) begin
       config_bit[j]   = -1;
       config_taken[j] = -1;
@@ -1070,14 +1139,26 @@
     config_taken[reload_index] = 1;
     config_floor               = reload_index;
     last_config_used           = reload_index;
+    reload_first               = -1;
+    rise_header                = 1'b0;
+    rise_pending               = 1'b0;
+    reload_open                = !request_bit;
     rst_n = 1'b1;
     if (request_bit)
       run_arm(cycle + 2);
   endtask
 
+  function automatic void ring_reset_model();
+    if (ring_rst_n === 1'b1 && rst_n === 1'b1 && reload_open) begin
+      config_entry(RESET_CONFIG);
+      config_bit[config_history.size() - 1] = 1;
+    end
+    ring_was_reset = 1'b1;
+  endfunction
+
   task automatic ring_reset(int length);
     ring_align();
-    ring_was_reset = 1'b1;
+    ring_reset_model();
     ring_rst_n = 1'b0;
     ring_en    = 1'b0;
     repeat (length) ring_align();
@@ -1105,6 +1186,7 @@
         clk_wait(2);
         checking = 1'b1;
         clk_wait(4);
+        reload_open = 1'b1;
         rst_n = 1'b1;
       end
       ring_reset(3);
@@ -2061,6 +2143,7 @@
   endtask
 
   task automatic run_arm(longint request_cycle);
+    reload_open = 1'b0;
     if (!run_judged)
       fail($sformatf("memory BIST request at cycle %0d before the last run was judged", request_cycle));
     run_state       = RUN_PENDING;
@@ -3672,6 +3755,920 @@
   endtask
 
   // ==========================================================
+  //  Reload and resets (release 3.3)
+  // ==========================================================
+
+  // s_axis_tready rises within RELOAD_RING_PERIODS ring_clk periods and
+  // RELOAD_CLK_CYCLES clk cycles of the later of the rst_n and ring_rst_n
+  // releases. A run request still at 1 at the release starts a run
+  // instead, and that rise is not timed.
+  localparam int RELOAD_RING_PERIODS = 8;
+  localparam int RELOAD_CLK_CYCLES   = 20;
+
+  realtime ring_rise_time      = 0.0;
+  longint  ring_edges          = 0;
+  realtime core_release_time   = 0.0;
+  longint  core_release_cycle  = 0;
+  longint  core_release_edges  = 0;
+  realtime ring_release_time   = 0.0;
+  longint  ring_release_cycle  = 0;
+  longint  ring_release_edges  = 0;
+  longint  reload_count        = 0;
+  realtime reload_worst        = 0.0;
+  longint  reload_worst_edges  = 0;
+  longint  reload_worst_cycles = 0;
+  longint  reload_worst_at     = 0;
+  string   reload_worst_test   = "";
+
+  always @(posedge ring_clk) begin
+    ring_edges++;
+    ring_rise_time = $realtime;
+  end
+
+  always @(posedge rst_n) begin
+    core_release_time  = $realtime;
+    core_release_cycle = cycle;
+    core_release_edges = ring_edges;
+  end
+
+  always @(posedge ring_rst_n) begin
+    ring_release_time  = $realtime;
+    ring_release_cycle = cycle;
+    ring_release_edges = ring_edges;
+  end
+
+  always @(posedge s_axis_tready)
+    if (reload_open && rst_n === 1'b1)
+      reload_timed();
+
+  task automatic reload_timed();
+    realtime from;
+    realtime limit;
+    longint  edges;
+    longint  cycles;
+    from   = core_release_time;
+    edges  = ring_edges - core_release_edges;
+    cycles = cycle - core_release_cycle;
+    if (ring_rst_n === 1'b1 && ring_release_time > from) begin
+      from   = ring_release_time;
+      edges  = ring_edges - ring_release_edges;
+      cycles = cycle - ring_release_cycle;
+    end
+    reload_open  = 1'b0;
+    rise_cycle   = cycle;
+    rise_pending = 1'b1;
+    reload_count++;
+    if ($realtime - from > reload_worst) begin
+      reload_worst        = $realtime - from;
+      reload_worst_edges  = edges;
+      reload_worst_cycles = cycles;
+      reload_worst_at     = cycle;
+      reload_worst_test   = test_running;
+    end
+    limit = RELOAD_RING_PERIODS * ring_period_ns + RELOAD_CLK_CYCLES * period_ns;
+    if ($realtime - from > limit)
+      fail($sformatf("s_axis_tready rose %0.1f ns after the later release (%0d ring_clk edges, %0d clk cycles), limit %0d ring_clk periods and %0d clk cycles (%0.1f ns)",
+                     $realtime - from, edges, cycles, RELOAD_RING_PERIODS, RELOAD_CLK_CYCLES, limit));
+  endtask
+
+  task automatic reload_totals();
+    $display("reload: %0d headers checked at CONFIG 1 as s_axis_tready rose", rise_checked);
+    $display("reload: %0d timed, longest %0.1f ns after the later release (%0d ring_clk edges, %0d clk cycles) in %s at cycle %0d, limit %0d ring_clk periods and %0d clk cycles",
+             reload_count, reload_worst, reload_worst_edges, reload_worst_cycles,
+             reload_worst_test == "" ? "start-up" : reload_worst_test, reload_worst_at,
+             RELOAD_RING_PERIODS, RELOAD_CLK_CYCLES);
+  endtask
+
+  // ----------------------------------------------------------
+  //  Clocks, ring writes and resets
+  // ----------------------------------------------------------
+
+  task automatic clocks_set(real clk_ns, real ring_ns);
+    period_ns      = clk_ns;
+    ring_period_ns = ring_ns;
+    repeat (2) ring_align();
+    clk_wait(2);
+  endtask
+
+  task automatic clocks_restore();
+    clocks_set(period_given, ring_period_given);
+  endtask
+
+  // The ring's shift register as the tests below leave it
+  logic [79:0] ring_register = RESET_CONFIG;
+
+  task automatic ring_write_full(logic [79:0] value);
+    ring_write(value);
+    ring_register = value;
+  endtask
+
+  // One shift and the update after it: the register moves by one place
+  // and its new value is an update of its own. The bit shifted into bit
+  // 79 is 0 unless that gives the value in force or the reset value.
+  task automatic ring_write_bit(logic [79:0] current, output logic [79:0] value);
+    value = {1'b0, ring_register[79:1]};
+    if (value == current || value == RESET_CONFIG)
+      value[79] = 1'b1;
+    ring_register = value;
+    ring_align();
+    ring_en = 1'b1;
+    ring_si = value[79];
+    ring_align();
+    ring_en = 1'b0;
+    ring_si = 1'b0;
+    @(posedge ring_clk);
+    ring_update(value);
+    #(RING_DRIVE_NS);
+  endtask
+
+  // Rising ring_clk edges that see ring_rst_n low, counted apart from
+  // the drivers
+  longint ring_low_edges = 0;
+
+  always @(posedge ring_clk)
+    if (ring_rst_n === 1'b0)
+      ring_low_edges++;
+
+  // ring_rst_n from any moment, released at the drive point after the
+  // length-th rising edge that sees it low
+  task automatic ring_reset_now(int length);
+    longint low_before;
+    ring_reset_model();
+    ring_rst_n    = 1'b0;
+    ring_en       = 1'b0;
+    ring_register = RESET_CONFIG;
+    low_before    = ring_low_edges;
+    repeat (length) @(posedge ring_clk);
+    #(RING_DRIVE_NS);
+    ring_rst_n = 1'b1;
+    if (ring_low_edges - low_before != length)
+      fail($sformatf("ring_rst_n meant to last %0d ring_clk edges spanned %0d",
+                     length, ring_low_edges - low_before));
+  endtask
+
+  typedef enum int {RESETS_CORE, RESETS_RING, RESETS_CORE_RING, RESETS_RING_CORE} resets_t;
+
+  // Assertions of a pair are this many clk cycles apart
+  localparam int RESET_LAG = 2;
+
+  // rst_n for four clk periods from any moment
+  task automatic core_reset_now();
+    core_reset_assert();
+    #(4 * period_ns);
+    core_reset_release();
+  endtask
+
+  // Both resets at their minimum lengths from the present moment, which
+  // need not be a drive point of clk
+  task automatic resets_now(resets_t kind);
+    case (kind)
+      RESETS_CORE: core_reset_now();
+      RESETS_RING: ring_reset_now(2);
+      RESETS_CORE_RING:
+        fork
+          core_reset_now();
+          begin
+            #(RESET_LAG * period_ns);
+            ring_reset_now(2);
+          end
+        join
+      default:
+        fork
+          ring_reset_now(2);
+          begin
+            #(RESET_LAG * period_ns);
+            core_reset_now();
+          end
+        join
+    endcase
+  endtask
+
+  function automatic string resets_name(resets_t kind);
+    case (kind)
+      RESETS_CORE:      return "rst_n";
+      RESETS_RING:      return "ring_rst_n";
+      RESETS_CORE_RING: return "rst_n then ring_rst_n";
+      default:          return "ring_rst_n then rst_n";
+    endcase
+  endfunction
+
+  // ----------------------------------------------------------
+  //  Detections and their judgement
+  // ----------------------------------------------------------
+
+  // Detections are built by a process of their own, because the
+  // simulator inlines a task at every call and unfold is large.
+  logic [79:0] build_values [$];
+  int          build_peak;
+  bit          build_short;
+  bit          build_done   = 1'b0;
+  bit          build_seeded = 1'b0;
+  event        build_request;
+
+  always @(build_request) begin
+    if (!build_seeded)
+      seed_process("detections");
+    build_seeded = 1'b1;
+    if (build_short)
+      build_short_packet();
+    else
+      build_distinct();
+    build_done = 1'b1;
+  end
+
+  // A detection with its peak at hypothesis build_peak under the first
+  // value, whose result differs under each value listed. Values that give
+  // equal results whatever the data are tried a bounded number of times.
+  task automatic build_distinct();
+    beat_t   words [0:96];
+    packet_t packet;
+    beat_t   results [$];
+    beat_t   result;
+    bit      clash;
+    int      tries;
+    tries = 0;
+    do begin
+      make_detection(words, build_values[0], build_peak, 20000, 1000, 16'd500, 16'd600, 16'd550);
+      for (int k = 0; k < 97; k++)
+        packet[k] = words[k];
+      results.delete();
+      clash = 1'b0;
+      foreach (build_values[i]) begin
+        bit repeated;
+        repeated = 1'b0;
+        for (int m = 0; m < i; m++)
+          if (build_values[m] == build_values[i])
+            repeated = 1'b1;
+        if (repeated)
+          continue;
+        result = unfold(packet, build_values[i]);
+        foreach (results[r])
+          if (results[r] === result)
+            clash = 1'b1;
+        results.push_back(result);
+      end
+      tries++;
+    end while (clash && tries < 20);
+    send(words);
+  endtask
+
+  // A packet of 11 beats, whose result shows CONFIG without a sweep
+  task automatic build_short_packet();
+    beat_t words [0:96];
+    random_detection(words, RESET_CONFIG);
+    send_malformed(words, 10, 0);
+  endtask
+
+  task automatic send_distinct(logic [79:0] values [$], int peak);
+    build_values = values;
+    build_peak   = peak;
+    build_short  = 1'b0;
+    build_done   = 1'b0;
+    -> build_request;
+    wait (build_done);
+  endtask
+
+  task automatic send_short();
+    build_short = 1'b1;
+    build_done  = 1'b0;
+    -> build_request;
+    wait (build_done);
+  endtask
+
+  // Whether every copy that a header taken now may use is the reset value
+  function automatic bit reset_only();
+    for (int j = config_floor; j < config_history.size(); j++)
+      if (j >= last_config_used && config_taken[j] != 0 && config_history[j] != RESET_CONFIG)
+        return 1'b0;
+    return 1'b1;
+  endfunction
+
+  // One detection as soon as the port takes it and one twelve ring_clk
+  // periods after its header, both drained. The second is a short packet
+  // where short is set or only the reset value can follow: its CONFIG
+  // still shows a second take, and a sweep of the full range would cost
+  // 512 cycles.
+  task automatic detections_after(logic [79:0] values [$], int peak, string what, output int first,
+                                  input bit short = 1'b0);
+    first = result_log.size();
+    send_distinct(values, peak);
+    wait_for(headers_taken, headers_taken + 1, 3000, what);
+    repeat (12) ring_align();
+    if (short || reset_only())
+      send_short();
+    else
+      send_distinct(values, peak);
+    drain(3000);
+  endtask
+
+  // Results first to first + count - 1 all unfolded with value and
+  // checked at CONFIG copy
+  task automatic copies_expected(int first, int count, logic [79:0] value, int copy, string what);
+    if (result_log.size() - first != count) begin
+      fail($sformatf("%s: %0d results, expected %0d", what, result_log.size() - first, count));
+      return;
+    end
+    for (int k = first; k < first + count; k++) begin
+      if (result_config_log[k] < 0 || config_history[result_config_log[k]] != value)
+        fail($sformatf("%s: result %0d of %0d not unfolded with %020h", what, k - first + 1, count, value));
+      else if (result_copy_log[k] != copy)
+        fail($sformatf("%s: result %0d of %0d checked at CONFIG %0d, expected %0d",
+                       what, k - first + 1, count, result_copy_log[k], copy));
+    end
+  endtask
+
+  // Once the handshakes have ended, the copy in force is the one that the
+  // latest result used, and no later entry was taken.
+  function automatic void copies_settle();
+    config_floor = last_config_used;
+    for (int j = last_config_used + 1; j < config_history.size(); j++)
+      if (config_taken[j] < 0)
+        config_taken[j] = 0;
+  endfunction
+
+  // After a failed point the bench's copies may be out of step with the
+  // core's, so both resets in turn give the reset value before the next.
+  task automatic point_end(int errors_before, string what);
+    if (errors > errors_before) begin
+      $display("note: the failures above came with %s", what);
+      sink_mode = SINK_READY;
+      ring_align();
+      ring_reset_now(2);
+      core_reset(4);
+      wait_ready(400, "the reload after a failed point");
+    end
+    copies_settle();
+  endtask
+
+  // ----------------------------------------------------------
+  //  Input configurations
+  // ----------------------------------------------------------
+
+  // Ratios at most 1 except CONFIG_POWER_UP's r2
+  localparam logic [79:0] CONFIG_POWER_UP = {10'd148, 10'd141, 20'hEA197, 20'h0FEFC, 20'h0F5E9};
+  localparam logic [79:0] CONFIG_HELD     = {10'd427, 10'd300, 20'h083D9, 20'h0B867, 20'h08F78};
+  localparam logic [79:0] CONFIG_TAKEN    = {10'd427, 10'd300, 20'h0E000, 20'h0A000, 20'h0C000};
+  localparam logic [79:0] CONFIG_OFFERED  = {10'd427, 10'd300, 20'h0D800, 20'h0F000, 20'h09000};
+  localparam logic [79:0] CONFIG_KEPT     = {10'd460, 10'd330, 20'h0A400, 20'h0C800, 20'h0F800};
+
+  // A range of one whose one-place moves stay ranges of one, so that
+  // sweeps on them take a few cycles
+  localparam logic [79:0] CONFIG_SINGLE   = {10'd101, 10'd900, 20'h0C350, 20'h0A7A3, 20'h0E1B5};
+
+  // ----------------------------------------------------------
+  //  reload_power_up
+  // ----------------------------------------------------------
+
+  // The three resets together, the ring and the TAP released first, and
+  // the ring written while rst_n is still low
+  task automatic test_reload_power_up();
+    logic [79:0] values [$];
+    int          first;
+    clocks_set(6.666, 50.13);
+    values = {CONFIG_POWER_UP, RESET_CONFIG, config_history[config_floor]};
+    core_reset_assert();
+    fork
+      ring_reset(2);
+      tap_reset(2);
+    join
+    ring_write_full(CONFIG_POWER_UP);
+    clk_wait(23);
+    first = result_log.size();
+    send_distinct(values, 144);
+    core_reset_release();
+    wait_for(headers_taken, headers_taken + 1, 1000, "the first header after the reload");
+    repeat (12) ring_align();
+    send_distinct(values, 144);
+    drain(2000);
+    config_report(first, "ring written before the rst_n release");
+    copies_expected(first, 2, CONFIG_POWER_UP, 1, "ring written before the rst_n release");
+    clocks_restore();
+  endtask
+
+  // ----------------------------------------------------------
+  //  reload_kept_update
+  // ----------------------------------------------------------
+
+  // rst_n while an update is offered and a later one is kept behind it
+  task automatic test_reload_kept_update();
+    logic [79:0] values [$];
+    longint      target;
+    int          first;
+    clocks_set(7.5, 50.2);
+    configure(CONFIG_HELD);
+    sink_mode = SINK_STOP;
+    target    = headers_taken + 10;
+    for (int k = 0; k < 10; k++)
+      send_distinct({CONFIG_HELD}, 360);
+    wait_for(headers_taken, target, 10 * 400, "ten headers on one copy");
+    configure(CONFIG_TAKEN);
+    ring_write(CONFIG_OFFERED);
+    ring_write_full(CONFIG_KEPT);
+    repeat (2) ring_align();
+    core_reset(6);
+    sink_mode = SINK_READY;
+    values = {CONFIG_KEPT, CONFIG_OFFERED, CONFIG_TAKEN, CONFIG_HELD, RESET_CONFIG};
+    first  = result_log.size();
+    send_distinct(values, 360);
+    wait_for(headers_taken, headers_taken + 1, 1000, "the first header after the reload");
+    repeat (12) ring_align();
+    send_distinct(values, 360);
+    drain(2000);
+    config_report(first, "update kept behind an offer");
+    copies_expected(first, 2, CONFIG_KEPT, 1, "update kept behind an offer");
+    clocks_restore();
+  endtask
+
+  // ----------------------------------------------------------
+  //  reload_twice
+  // ----------------------------------------------------------
+
+  task automatic reload_twice_check(logic [79:0] value, string what);
+    int first;
+    detections_after({value, RESET_CONFIG}, 360, what, first);
+    config_report(first, what);
+    copies_expected(first, 2, value, 1, what);
+    copies_settle();
+  endtask
+
+  // A second rst_n just after a reload, inside one, and near the take of
+  // an ordinary update
+  task automatic test_reload_twice();
+    longint      released;
+    longint      length;
+    logic [79:0] value;
+    clocks_set(6.666, 50.26);
+    configure(CONFIG_HELD);
+
+    core_reset(5);
+    wait_ready(400, "the first reload");
+    clk_wait(1);
+    core_reset(4);
+    reload_twice_check(CONFIG_HELD, "rst_n one cycle after the reload");
+
+    for (int lead = 2; lead <= 11; lead += 3) begin
+      core_reset(4);
+      released = cycle;
+      wait_ready(400, "a reload");
+      length = cycle - released;
+      clk_wait(20);
+      core_reset(4);
+      clk_wait(length - lead);
+      core_reset(4);
+      reload_twice_check(CONFIG_HELD, $sformatf("rst_n %0d cycles before the reload's expected end", lead));
+    end
+
+    for (int delay = 4; delay <= 16; delay += 3) begin
+      value = (delay % 2 == 0) ? CONFIG_TAKEN : CONFIG_OFFERED;
+      ring_write_full(value);
+      clk_wait(delay);
+      core_reset(4);
+      reload_twice_check(value, $sformatf("rst_n %0d cycles after an update edge", delay));
+    end
+    clocks_restore();
+  endtask
+
+  // ----------------------------------------------------------
+  //  reset_sweep_update, reset_sweep_reload, reset_sweep_reload_ring
+  // ----------------------------------------------------------
+
+  // Offsets of the update sweep run from a ring_clk period before the
+  // update edge to the end of its handshake, and those of the reload
+  // sweep from within the first rst_n to past the end of the reload's
+  // handshake, each in clk cycles. The register is written whole every
+  // SWEEP_REWRITE points, before one-place moves thin it out.
+  localparam int SWEEP_UPDATE_FIRST = -8;
+  localparam int SWEEP_UPDATE_LAST  = 56;
+  localparam int SWEEP_RELOAD_LAST  = 72;
+  localparam int SWEEP_INSIDE_LAST  = 72;
+  localparam int SWEEP_LAG_FIRST    = -25;
+  localparam int SWEEP_LAG_LAST     = 10;
+  localparam int SWEEP_REWRITE      = 12;
+
+  int sweep_points;
+
+  // The results of one point: rst_n alone leaves the latest update in
+  // force, and two swept detections differ only where the second used an
+  // update whose edge came after the rst_n release. A short second packet
+  // shows CONFIG alone.
+  task automatic sweep_judge(resets_t kind, logic [79:0] latest, int first, string what);
+    int index [2];
+    bit swept;
+    if (result_log.size() - first != 2) begin
+      fail($sformatf("%s: %0d results, expected 2", what, result_log.size() - first));
+      return;
+    end
+    index[0] = result_config_log[first];
+    index[1] = result_config_log[first + 1];
+    swept    = (result_log[first + 1][FLAG_LENGTH] !== 1'b1);
+    if (index[0] < 0 || index[1] < 0)
+      return;
+    if (kind == RESETS_CORE && config_history[index[swept]] != latest)
+      fail($sformatf("%s: the detection after the handshakes was unfolded with %020h, expected the latest update %020h",
+                     what, config_history[index[swept]], latest));
+    if (swept && config_history[index[0]] != config_history[index[1]]
+        && !(config_update[index[1]] && index[1] > index[0] && index[1] > reload_index))
+      fail($sformatf("%s: the two detections were unfolded with %020h and %020h, though no update was taken between them",
+                     what, config_history[index[0]], config_history[index[1]]));
+  endtask
+
+  // The copy in force written whole where it is the reset value or the
+  // register has moved SWEEP_REWRITE times
+  task automatic sweep_base();
+    if (config_history[config_floor] == RESET_CONFIG || sweep_points % SWEEP_REWRITE == 0) begin
+      configure(CONFIG_SINGLE);
+      ring_register = CONFIG_SINGLE;
+    end
+    sweep_points++;
+  endtask
+
+  // Resets asserted offset cycles after the clk cycle of an update edge
+  task automatic sweep_update_point(resets_t kind, int offset);
+    logic [79:0] current;
+    logic [79:0] value;
+    realtime     edge_at;
+    longint      edge_cycle;
+    int          first;
+    int          errors_before;
+    string       what;
+    errors_before = errors;
+    sweep_base();
+    current = config_history[config_floor];
+    what    = $sformatf("%s %0d cycles from the update edge", resets_name(kind), offset);
+    ring_align();
+    edge_at    = ring_rise_time + 3 * ring_period_ns;
+    edge_cycle = cycle_at(edge_at);
+    fork
+      ring_write_bit(current, value);
+      begin
+        while (cycle < edge_cycle + offset)
+          clk_wait(1);
+        resets_now(kind);
+      end
+    join
+    detections_after({value, current, RESET_CONFIG}, 900, what, first);
+    sweep_judge(kind, value, first, what);
+    point_end(errors_before, what);
+  endtask
+
+  // Resets asserted half_cycles halves of a clk period after the release
+  // of a first rst_n. Every CONFIG after a reload is 1, so the second
+  // detection is a short packet.
+  task automatic sweep_reload_point(resets_t kind, int half_cycles);
+    logic [79:0] current;
+    int          first;
+    int          errors_before;
+    string       what;
+    errors_before = errors;
+    if (ring_was_reset || config_history[config_floor] == RESET_CONFIG) begin
+      ring_write_bit(config_history[config_floor], current);
+      ring_settle();
+    end
+    current = config_history[config_floor];
+    what    = $sformatf("%s %0.1f cycles from the release of a first rst_n", resets_name(kind), half_cycles / 2.0);
+    sweep_points++;
+    fork
+      core_reset(4);
+      begin
+        #((4 + half_cycles / 2.0) * period_ns);
+        resets_now(kind);
+      end
+    join
+    clk_wait(1);
+    detections_after({current, RESET_CONFIG}, 900, what, first, 1'b1);
+    sweep_judge(kind, current, first, what);
+    point_end(errors_before, what);
+  endtask
+
+  // An update edge delay clk cycles after the rst_n release. The resets
+  // are placed against the edge, because the edge can only fall on a
+  // rising edge of ring_clk.
+  task automatic sweep_inside_point(resets_t kind, int delay);
+    logic [79:0] current;
+    logic [79:0] value;
+    realtime     edge_at;
+    longint      edge_cycle;
+    int          periods;
+    int          first;
+    int          errors_before;
+    string       what;
+    errors_before = errors;
+    sweep_base();
+    current = config_history[config_floor];
+    what    = $sformatf("update edge %0d cycles after the release of %s", delay, resets_name(kind));
+    ring_align();
+    periods    = $ceil((delay + 6) * period_ns / ring_period_ns);
+    edge_at    = ring_rise_time + (periods + 3) * ring_period_ns;
+    edge_cycle = cycle_at(edge_at);
+    fork
+      begin
+        repeat (periods) ring_align();
+        ring_write_bit(current, value);
+      end
+      begin
+        while (cycle < edge_cycle - delay - 4)
+          clk_wait(1);
+        resets_now(kind);
+      end
+    join
+    detections_after({value, current, RESET_CONFIG}, 900, what, first);
+    sweep_judge(kind, value, first, what);
+    point_end(errors_before, what);
+  endtask
+
+  task automatic test_reset_sweep_update();
+    longint start;
+    start = cycle;
+    clocks_set(6.666, 50.13);
+    sweep_points = 0;
+    for (int kind = RESETS_CORE; kind <= RESETS_RING_CORE; kind++)
+      for (int offset = SWEEP_UPDATE_FIRST; offset <= SWEEP_UPDATE_LAST; offset++)
+        sweep_update_point(resets_t'(kind), offset);
+    for (int kind = RESETS_CORE; kind <= RESETS_CORE_RING; kind += RESETS_CORE_RING - RESETS_CORE)
+      for (int delay = 0; delay <= SWEEP_INSIDE_LAST; delay++)
+        sweep_inside_point(resets_t'(kind), delay);
+    configure(CONFIG_WORKLOAD);
+    clocks_restore();
+    $display("reset_sweep_update: %0d points in %0d cycles", sweep_points, cycle - start);
+  endtask
+
+  task automatic reload_sweep(string name, resets_t kinds [$], int step);
+    longint start;
+    start = cycle;
+    clocks_set(6.666, 50.26);
+    configure(CONFIG_SINGLE);
+    ring_register = CONFIG_SINGLE;
+    sweep_points  = 0;
+    foreach (kinds[k]) begin
+      int first_half;
+      case (kinds[k])
+        RESETS_RING:      first_half = -6;
+        RESETS_RING_CORE: first_half = 2 * (1 - RESET_LAG);
+        default:          first_half = 2;
+      endcase
+      for (int half_cycles = first_half; half_cycles <= 2 * SWEEP_RELOAD_LAST; half_cycles += step)
+        sweep_reload_point(kinds[k], half_cycles);
+    end
+    configure(CONFIG_WORKLOAD);
+    clocks_restore();
+    $display("%s: %0d points in %0d cycles", name, sweep_points, cycle - start);
+  endtask
+
+  // A second rst_n is placed in steps of half a clk cycle, because its
+  // hazard lasts about one cycle at a phase of ring_clk that the points
+  // do not control. ring_rst_n first moves in whole cycles.
+  task automatic test_reset_sweep_reload();
+    reload_sweep("reset_sweep_reload", {RESETS_CORE, RESETS_CORE_RING}, 1);
+  endtask
+
+  // ring_rst_n released lag clk cycles after rst_n (before it where lag
+  // is negative). ring_rst_n is asserted at a drive point, so that it is
+  // released two ring_clk periods on, and rst_n is placed against that.
+  task automatic sweep_lag_point(int lag);
+    logic [79:0] current;
+    int          first;
+    int          errors_before;
+    string       what;
+    errors_before = errors;
+    if (ring_was_reset || config_history[config_floor] == RESET_CONFIG) begin
+      ring_write_bit(config_history[config_floor], current);
+      ring_settle();
+    end
+    current = config_history[config_floor];
+    what    = $sformatf("ring_rst_n released %0d cycles after rst_n", lag);
+    sweep_points++;
+    ring_align();
+    fork
+      ring_reset_now(2);
+      begin
+        #(2 * ring_period_ns - (lag + 4) * period_ns);
+        core_reset_now();
+      end
+    join
+    clk_wait(1);
+    detections_after({current, RESET_CONFIG}, 900, what, first, 1'b1);
+    sweep_judge(RESETS_RING_CORE, current, first, what);
+    if (result_log.size() - first == 2 && result_config_log[first] >= 0
+        && config_history[result_config_log[first]] != RESET_CONFIG)
+      fail($sformatf("%s: the first detection was unfolded with %020h, expected the reset value",
+                     what, config_history[result_config_log[first]]));
+    point_end(errors_before, what);
+  endtask
+
+  task automatic test_reset_sweep_reload_ring();
+    longint start;
+    reload_sweep("reset_sweep_reload_ring", {RESETS_RING, RESETS_RING_CORE}, 2);
+    start = cycle;
+    clocks_set(6.666, 50.26);
+    configure(CONFIG_SINGLE);
+    ring_register = CONFIG_SINGLE;
+    sweep_points  = 0;
+    for (int lag = SWEEP_LAG_FIRST; lag <= SWEEP_LAG_LAST; lag++)
+      sweep_lag_point(lag);
+    configure(CONFIG_WORKLOAD);
+    clocks_restore();
+    $display("reset_sweep_reload_ring: %0d lag points in %0d cycles", sweep_points, cycle - start);
+  endtask
+
+  // ----------------------------------------------------------
+  //  ring_reset_take
+  // ----------------------------------------------------------
+
+  // An offer waits for the last detection on the previous copy, whose
+  // sweep waits for room at a stopped result port. The port is opened so
+  // that the take comes due offset cycles after the clk cycle of a
+  // ring_rst_n asserted phase ns from a rising ring_clk edge, with or
+  // without a header held at that moment. The take's cycle from the
+  // opening is found first with a header placed at each side of it,
+  // since a header taken in the cycle of a take or later uses the new
+  // copy. At 7.5 ns that cycle moved by up to two cycles between points,
+  // so the offsets reach four cycles and more on either side.
+  localparam int  TAKE_FIRST   = -4;
+  localparam int  TAKE_LAST    = 5;
+  localparam int  TAKE_LIMIT   = 400;
+  localparam real TAKE_PHASES [5] = '{-3.3, -1.0, 1.0, 3.3, -25.0};
+
+  int take_points;
+  int take_due;
+
+  // A header whose handshake the bench records in cycle at
+  task automatic send_header_at(logic [79:0] values [$], longint at);
+    int index;
+    index = source_queue.size();
+    send_distinct(values, 900);
+    source_queue[index].at_cycle = at - 1;
+  endtask
+
+  // Five short packets fill the result queue and the output register, and
+  // a sixth detection waits for its sweep. The next copy is taken at once
+  // and the one after it is offered and waits. The copy held is always
+  // CONFIG_SINGLE, because the take's cycle depends on it.
+  int take_offered;
+
+  task automatic take_setup(output logic [79:0] held, output logic [79:0] taken, output logic [79:0] offered);
+    longint target;
+    if (ring_was_reset || config_history[config_floor] != CONFIG_SINGLE) begin
+      ring_write_full(CONFIG_SINGLE);
+      ring_settle();
+    end
+    take_points++;
+    held      = config_history[config_floor];
+    sink_mode = SINK_STOP;
+    target    = headers_taken + 6;
+    repeat (5)
+      send_short();
+    send_distinct({held}, 900);
+    wait_for(headers_taken, target, 3000, "six headers on one copy");
+    ring_write_bit(held, taken);
+    config_floor               = config_history.size() - 1;
+    config_taken[config_floor] = 1;
+    ring_write_bit(taken, offered);
+    take_offered = config_history.size() - 1;
+    repeat (10) ring_align();
+  endtask
+
+  // The held copy is written again while a point's results drain, and
+  // taken once they have left.
+  task automatic take_rewrite();
+    repeat (4) ring_align();
+    ring_write_full(CONFIG_SINGLE);
+  endtask
+
+  task automatic take_settle();
+    if (config_history[config_history.size() - 1] == CONFIG_SINGLE)
+      ring_settle();
+  endtask
+
+  // A header at open + due: whether it used the offered copy
+  task automatic take_probe(int due, output bit late);
+    logic [79:0] held;
+    logic [79:0] taken;
+    logic [79:0] offered;
+    int          first;
+    longint      open;
+    first = result_log.size();
+    take_setup(held, taken, offered);
+    open = cycle + 2;
+    while (cycle < open)
+      clk_wait(1);
+    sink_mode = SINK_READY;
+    send_header_at({offered, taken}, open + due);
+    fork
+      drain(3000);
+      take_rewrite();
+    join
+    late = (result_log.size() == first + 7 && result_config_log[first + 6] >= 0
+            && config_history[result_config_log[first + 6]] == offered);
+
+    // With the port open the offer is taken, after the probe or before it
+    config_taken[take_offered] = 1;
+    take_settle();
+  endtask
+
+  task automatic take_calibrate();
+    int low;
+    int high;
+    bit late;
+    low  = 1;
+    high = TAKE_LIMIT;
+    take_probe(high, late);
+    if (!late) begin
+      fail($sformatf("the waiting offer was not taken within %0d cycles of opening the result port", TAKE_LIMIT));
+      take_due = TAKE_LIMIT;
+      return;
+    end
+    while (high - low > 1) begin
+      take_probe((low + high) / 2, late);
+      if (late)
+        high = (low + high) / 2;
+      else
+        low = (low + high) / 2;
+    end
+    take_due = high;
+    $display("ring_reset_take: the take comes %0d cycles after the result port opens (clk %0.3f ns, ring_clk %0.2f ns)",
+             take_due, period_ns, ring_period_ns);
+  endtask
+
+  // A take due this many cycles before the ring reset, or earlier, has
+  // completed, so only the offered copy may follow. The margin covers the
+  // spread of the calibration.
+  localparam int TAKE_DONE_OFFSET = -2;
+
+  task automatic take_point(real phase, int offset, bit held_header);
+    logic [79:0] held;
+    logic [79:0] taken;
+    logic [79:0] offered;
+    realtime     edge_at;
+    realtime     reset_at;
+    longint      reset_cycle;
+    longint      open;
+    int          first;
+    int          errors_before;
+    string       what;
+    errors_before = errors;
+    what = $sformatf("ring_rst_n %0.1f ns from a ring_clk edge, take due %0d cycles after it%s",
+                     phase, offset, held_header ? ", a header held" : "");
+    take_setup(held, taken, offered);
+    edge_at     = ring_rise_time + ring_period_ns * $ceil((take_due + 40) * period_ns / ring_period_ns);
+    reset_at    = edge_at + phase;
+    reset_cycle = cycle_at(reset_at);
+    open        = reset_cycle + offset - take_due;
+    fork
+      begin
+        while (cycle < open)
+          clk_wait(1);
+        sink_mode = SINK_READY;
+        if (held_header)
+          send_header_at({taken, offered, held, RESET_CONFIG}, open + take_due - 1);
+      end
+      begin
+        #(reset_at - $realtime);
+        ring_reset_now(2);
+      end
+    join
+    clk_wait(1);
+
+    // Offer taken before the reset
+    if (offset <= TAKE_DONE_OFFSET)
+      for (int j = config_history.size() - 1; j >= config_floor; j--)
+        if (config_history[j] == offered && config_update[j]) begin
+          config_floor = j;
+          break;
+        end
+
+    fork
+      detections_after({taken, offered, held, RESET_CONFIG}, 900, what, first);
+      take_rewrite();
+    join
+    point_end(errors_before, what);
+    take_settle();
+  endtask
+
+  task automatic take_sweep(real phases [$]);
+    take_calibrate();
+    for (int header = 0; header <= 1; header++)
+      foreach (phases[k])
+        for (int offset = TAKE_FIRST; offset <= TAKE_LAST; offset++)
+          take_point(phases[k], offset, header);
+  endtask
+
+  task automatic test_ring_reset_take();
+    longint start;
+    real    phases [$];
+    start       = cycle;
+    take_points = 0;
+    clocks_set(6.666, 50.09);
+    foreach (TAKE_PHASES[k])
+      phases.push_back(TAKE_PHASES[k]);
+    take_sweep(phases);
+    clocks_set(7.5, 50.2);
+    take_sweep({-3.3, 1.0});
+    configure(CONFIG_WORKLOAD);
+    clocks_restore();
+    $display("ring_reset_take: %0d points in %0d cycles", take_points, cycle - start);
+  endtask
+
+  // ==========================================================
   //  Run selection
   // ==========================================================
 
@@ -3723,6 +4720,13 @@
   always @(test_event) if (test_running == "tap_update")      begin seed_process(test_running); test_tap_update();      test_busy = 1'b0; end
   always @(test_event) if (test_running == "request_clear")   begin seed_process(test_running); test_request_clear();   test_busy = 1'b0; end
   always @(test_event) if (test_running == "mbist_tap_reset") begin seed_process(test_running); test_mbist_tap_reset(); test_busy = 1'b0; end
+  always @(test_event) if (test_running == "reload_power_up")    begin seed_process(test_running); test_reload_power_up();    test_busy = 1'b0; end
+  always @(test_event) if (test_running == "reload_kept_update") begin seed_process(test_running); test_reload_kept_update(); test_busy = 1'b0; end
+  always @(test_event) if (test_running == "reload_twice")       begin seed_process(test_running); test_reload_twice();       test_busy = 1'b0; end
+  always @(test_event) if (test_running == "reset_sweep_update") begin seed_process(test_running); test_reset_sweep_update(); test_busy = 1'b0; end
+  always @(test_event) if (test_running == "reset_sweep_reload") begin seed_process(test_running); test_reset_sweep_reload(); test_busy = 1'b0; end
+  always @(test_event) if (test_running == "ring_reset_take")    begin seed_process(test_running); test_ring_reset_take();    test_busy = 1'b0; end
+  always @(test_event) if (test_running == "reset_sweep_reload_ring") begin seed_process(test_running); test_reset_sweep_reload_ring(); test_busy = 1'b0; end
 
   task automatic run_test(string name);
     if (!test_known(name)) begin
@@ -3766,6 +4770,13 @@
       "tap_update":      return 1'b1;
       "request_clear":   return 1'b1;
       "mbist_tap_reset": return 1'b1;
+      "reload_power_up":    return 1'b1;
+      "reload_kept_update": return 1'b1;
+      "reload_twice":       return 1'b1;
+      "reset_sweep_update": return 1'b1;
+      "reset_sweep_reload": return 1'b1;
+      "ring_reset_take":    return 1'b1;
+      "reset_sweep_reload_ring": return 1'b1;
       default:           return 1'b0;
     endcase
   endfunction
@@ -3853,6 +4864,7 @@
     config_checked       = 0;
     config_unchecked     = 0;
     ring_was_reset       = 1'b0;
+    reload_open          = 1'b0;
     config_entry(RESET_CONFIG);
     reload_index         = 0;
     config_bit[0]        = 1;
--- a/tests/tap/dlu_tap_timing_tb.sv
+++ b/tests/tap/dlu_tap_timing_tb.sv
@@ -48,7 +48,7 @@
   localparam logic [3:0]  TEST_LOGIC_RESET = 4'h0;
   localparam logic [3:0]  UPDATE_DR        = 4'h8;
   localparam logic [3:0]  UPDATE_IR        = 4'hF;
-  localparam logic [31:0] IDCODE_VALUE     = 32'h3D1A0001;
+  localparam logic [31:0] IDCODE_VALUE     = 32'h4D1A0001;
   localparam real         CLK_PERIOD       = 6.666;
   localparam int          MARCH_CYCLES     = 5120;
   localparam int          MBIST_LIMIT      = 6000;
@@ -348,7 +348,7 @@
     step(1'b0, 1'b0);  // Run-Test/Idle
     wait_ready("s_axis_tready after the configuration load");
 
-    // IDCODE version 3 after trst_n
+    // IDCODE version 4 after trst_n
     scan_dr(32, 32'd0, read);
     expect_word("IDCODE after trst_n", read, IDCODE_VALUE);
 
