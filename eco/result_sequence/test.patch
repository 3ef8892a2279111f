diff -ruN a/model/dlu_model.py b/model/dlu_model.py
--- a/model/dlu_model.py
+++ b/model/dlu_model.py
@@ -47,6 +47,12 @@
 FLAG_ZERO_NOISE = 1 << 58
 FLAG_ABORTED = 1 << 59
 
+# Release 1.1: bits 63:60 count the result beats taken since the end of
+# the last core reset, modulo 16.
+SEQUENCE_SHIFT = 60
+SEQUENCE_MODULO = 16
+SEQUENCE_MASK = (SEQUENCE_MODULO - 1) << SEQUENCE_SHIFT
+
 RATIO_ONE = 0x10000
 
 
@@ -209,10 +215,22 @@
 #  Result beat
 # ------------------------------------------------------------
 
-def pack_result(velocity=0, peak=0, range_index=0, angle=0, flags=0):
+def pack_result(velocity=0, peak=0, range_index=0, angle=0, flags=0, sequence=0):
     assert -(1 << 19) <= velocity < 1 << 19 and 0 <= peak < 1 << 19
+    assert 0 <= sequence < SEQUENCE_MODULO
     return ((velocity & 0xFFFFF) | (peak << 20) | (range_index << 39)
-            | (angle << 49) | flags)
+            | (angle << 49) | flags | (sequence << SEQUENCE_SHIFT))
+
+
+def with_sequence(beat, taken_before):
+    """The beat as it leaves after taken_before beats since the last core reset."""
+    return (beat & ~SEQUENCE_MASK) | (taken_before % SEQUENCE_MODULO) << SEQUENCE_SHIFT
+
+
+def number_results(results, taken_before=0):
+    """Gives each result in port order its sequence. Every result counts,
+    whatever its flags; taken_before is the count since the last core reset."""
+    return [with_sequence(beat, taken_before + n) for n, beat in enumerate(results)]
 
 
 def unpack_result(beat):
@@ -228,19 +246,22 @@
         "length": (beat >> 57) & 1,
         "zero_noise": (beat >> 58) & 1,
         "aborted": (beat >> 59) & 1,
-        "reserved": (beat >> 55) & 1 | (beat >> 60),
+        "sequence": (beat >> SEQUENCE_SHIFT) & (SEQUENCE_MODULO - 1),
+        "reserved": (beat >> 55) & 1,
     }
 
 
-def aborted_result(header):
+def aborted_result(header, sequence=0):
     _, range_index, angle = parse_header(header)
-    return pack_result(range_index=range_index, angle=angle, flags=FLAG_ABORTED)
+    return pack_result(range_index=range_index, angle=angle, flags=FLAG_ABORTED, sequence=sequence)
 
 
 # ------------------------------------------------------------
 #  Detection
 # ------------------------------------------------------------
 
+# The result of one detection, with sequence 0: its place in the stream
+# gives the sequence (number_results).
 def process_detection(beats, config):
     noise, range_index, angle = parse_header(beats[0])
 
@@ -269,8 +290,10 @@
     return packets
 
 
-def process_stream(stream, config):
-    return [process_detection(packet, config) for packet in split_packets(stream)]
+# Results of a stream sent after a core reset, numbered from taken_before
+def process_stream(stream, config, taken_before=0):
+    return number_results([process_detection(packet, config) for packet in split_packets(stream)],
+                          taken_before)
 
 
 # ------------------------------------------------------------
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -323,6 +323,23 @@
     return config, packets
 
 
+# Enough results to wrap the sequence twice (release 1.1), on a narrow range
+# so that each sweep is short. Flagged results stand at and around each
+# wrap, since every result counts.
+def case_sequence():
+    rng = random.Random(1012)
+    config = Config(WORKLOAD_RATIOS, 505, 515)
+    means = (700, 900, 1100)
+    flagged = {14: (51, means), 15: (97, (0, 900, 1100)), 16: (99, means),
+               31: (40, (700, 0, 1100)), 32: (1, means), 33: (97, (700, 900, 0))}
+    packets = []
+    for n in range(36):
+        length, noise = flagged.get(n, (model.BEATS, means))
+        spectra = folded_target(rng, config, rng.uniform(-8.0, 8.0), means, 25.0)
+        packets.append(packet(random_header(rng, noise), spectra, length, fill=rng))
+    return config, packets
+
+
 def case_random_a():
     return random_case(1010, 6, False)
 
@@ -343,6 +360,7 @@
     "scaling": case_scaling,
     "random_a": case_random_a,
     "random_b": case_random_b,
+    "sequence": case_sequence,
 }
 
 
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -78,6 +78,50 @@
     fields = model.unpack_result(model.pack_result(-33000, 1234, 5, 6, model.FLAG_LENGTH))
     assert (fields["velocity"], fields["peak"], fields["range"], fields["angle"]) == (-33000, 1234, 5, 6)
     assert fields["length"] == 1 and fields["edge"] == 0 and fields["reserved"] == 0
+    assert fields["sequence"] == 0
+    fields = model.unpack_result(model.pack_result(5, 6, 7, 8, model.FLAG_ABORTED, sequence=15))
+    assert fields["sequence"] == 15 and fields["aborted"] == 1 and fields["reserved"] == 0
+    assert (fields["velocity"], fields["peak"], fields["range"], fields["angle"]) == (5, 6, 7, 8)
+
+
+# ------------------------------------------------------------
+#  Result sequence (release 1.1)
+# ------------------------------------------------------------
+
+def test_sequence_field():
+    beat = model.pack_result(-1, 0x7FFFF, 0x3FF, 0x3F, model.FLAG_EDGE, sequence=15)
+    assert beat == 0xF17FFFFFFFFFFFFF
+    assert model.with_sequence(beat, 0) == 0x017FFFFFFFFFFFFF
+    assert model.with_sequence(beat, 16) == 0x017FFFFFFFFFFFFF
+    assert model.with_sequence(beat, 37) == 0x517FFFFFFFFFFFFF
+    try:
+        model.pack_result(sequence=16)
+    except AssertionError:
+        pass
+    else:
+        raise AssertionError("sequence 16 packed")
+    header = model.make_header((1, 2, 3), 0x155, 0x2A)
+    assert model.aborted_result(header, 9) == model.with_sequence(model.aborted_result(header), 9)
+    assert model.unpack_result(model.aborted_result(header, 9))["sequence"] == 9
+
+
+def test_sequence_counts_every_result():
+    # Good, LENGTH, ZERO_NOISE and both, 40 results: wraps twice.
+    good = detection((50, 50, 50), hand_spectra())
+    zero = detection((50, 0, 50), hand_spectra(), 7, 3)
+    packets = [good, good[:1], zero, zero[:60], good + [0, 0]] * 8
+    stream = [beat for beats in packets for beat in stream_of(beats)]
+    plain = [model.process_detection(beats, HAND_CONFIG) for beats in packets]
+    for taken_before in (0, 5, 16, 33):
+        results = model.process_stream(stream, HAND_CONFIG, taken_before)
+        assert len(results) == 40
+        for n, (beat, alone) in enumerate(zip(results, plain)):
+            fields = model.unpack_result(beat)
+            assert fields["sequence"] == (taken_before + n) % 16
+            assert beat & ~model.SEQUENCE_MASK == alone
+            assert model.unpack_result(alone)["sequence"] == 0
+    assert [model.unpack_result(b)["sequence"] for b in model.number_results(plain[:18])] \
+        == list(range(16)) + [0, 1]
 
 
 # ------------------------------------------------------------
@@ -178,6 +222,20 @@
             assert handle.read() == text, f"tests/cases/{name} is stale"
 
 
+def test_case_sequences():
+    # Each case starts after a core reset: result n carries n mod 16.
+    wraps = 0
+    for name in gen_cases.CASES:
+        results = [int(line, 16) for line in gen_cases.render(name)[f"{name}.results.hex"].split()]
+        assert [r >> model.SEQUENCE_SHIFT for r in results] == [n % 16 for n in range(len(results))], name
+        wraps += len(results) // 16
+    assert wraps >= 4
+    flags = [model.unpack_result(int(line, 16))
+             for line in gen_cases.render("sequence")["sequence.results.hex"].split()]
+    for n in (14, 15, 16, 31, 32, 33):
+        assert flags[n]["length"] or flags[n]["zero_noise"], n
+
+
 # ------------------------------------------------------------
 #  Runner
 # ------------------------------------------------------------
diff -ruN a/tb/dlu_ref_pkg.sv b/tb/dlu_ref_pkg.sv
--- a/tb/dlu_ref_pkg.sv
+++ b/tb/dlu_ref_pkg.sv
@@ -13,6 +13,10 @@
   localparam int FLAG_ZERO_NOISE = 58;
   localparam int FLAG_ABORTED    = 59;
 
+  // Release 1.1: bits 63:60 carry the number of result beats taken since
+  // the end of the last core reset, modulo 16.
+  localparam int SEQUENCE_LSB    = 60;
+
   localparam logic [79:0] RESET_CONFIG = {10'd1023, 10'd0, 20'h10000, 20'h10000, 20'h10000};
 
   typedef logic [63:0] beat_t;
@@ -174,6 +178,17 @@
     return result;
   endfunction
 
+  // ----------------------------------------------------------
+  //  Sequence of a result beat (release 1.1)
+  // ----------------------------------------------------------
+
+  // unfold and flagged give the beat of one detection with sequence 0;
+  // its place at the port gives the sequence.
+  function automatic beat_t with_sequence(beat_t result, longint taken_before);
+    result[SEQUENCE_LSB +: 4] = 4'(taken_before);
+    return result;
+  endfunction
+
   // ----------------------------------------------------------
   //  Results of detections that are not swept
   // ----------------------------------------------------------
diff -ruN a/tb/dlu_tb.sv b/tb/dlu_tb.sv
--- a/tb/dlu_tb.sv
+++ b/tb/dlu_tb.sv
@@ -166,6 +166,11 @@
   longint       first_valid_cycle;
   longint       latency_last;
 
+  // Release 1.1: result beats taken since the end of the last core reset,
+  // whose count modulo 16 every beat must carry, and the wraps seen.
+  longint       sequence_count;
+  longint       sequence_wraps;
+
   // ==========================================================
   //  Clock-domain driver and monitor
   // ==========================================================
@@ -227,6 +232,7 @@
     beat_t   want;
     int      matched;
     string   wanted;
+    longint  taken_before;
 
     if (verbose)
       $display("result %0d: %016h at cycle %0d", result_log.size(), data, cycle);
@@ -235,6 +241,16 @@
     result_cycle_log.push_back(cycle);
     result_time_log.push_back($realtime);
 
+    // Every beat counts, whatever its flags and whether or not one was
+    // expected; the comparisons below take the expected sequence too.
+    taken_before = sequence_count;
+    if (data[SEQUENCE_LSB +: 4] !== taken_before[3:0])
+      fail($sformatf("result %0d since rst_n: sequence %0d, expected %0d (beat %016h)",
+                     taken_before, data[SEQUENCE_LSB +: 4], taken_before[3:0], data));
+    if (taken_before[3:0] == 4'd0 && taken_before > 0)
+      sequence_wraps++;
+    sequence_count++;
+
     if (expect_queue.size() == 0) begin
       fail($sformatf("result %016h beyond the expected count", data));
       result_config_log.push_back(-1);
@@ -243,7 +259,7 @@
     entry = expect_queue.pop_front();
 
     if (entry.may_abort && aborting) begin
-      want = flagged(packet_data[97 * entry.packet], 1'b0, 1'b1);
+      want = with_sequence(flagged(packet_data[97 * entry.packet], 1'b0, 1'b1), taken_before);
       if (data !== want)
         fail($sformatf("packet %0d: expected ABORTED %016h after an earlier abort, got %016h",
                        entry.packet, want, data));
@@ -252,7 +268,7 @@
       return;
     end
     if (entry.may_abort && data[FLAG_ABORTED] === 1'b1) begin
-      want = flagged(packet_data[97 * entry.packet], 1'b0, 1'b1);
+      want = with_sequence(flagged(packet_data[97 * entry.packet], 1'b0, 1'b1), taken_before);
       if (data !== want)
         fail($sformatf("packet %0d: expected ABORTED %016h, got %016h", entry.packet, want, data));
       aborting = 1'b1;
@@ -261,6 +277,7 @@
       return;
     end
 
+    // Case files count the sequence from the core reset before the case.
     if (packet_fixed[entry.packet]) begin
       if (data !== packet_fixed_result[entry.packet])
         fail($sformatf("packet %0d (header cycle %0d): expected %016h, got %016h",
@@ -272,7 +289,7 @@
     matched = -1;
     wanted  = "";
     for (int j = entry.config_low; j <= entry.config_high; j++) begin
-      want = expected_result(entry.packet, j);
+      want = with_sequence(expected_result(entry.packet, j), taken_before);
       wanted = {wanted, $sformatf(" %016h", want)};
       if (data === want && matched < 0 && j >= last_config_used)
         matched = j;
@@ -281,7 +298,7 @@
       string other;
       other = "";
       foreach (config_history[j])
-        if (data === expected_result(entry.packet, j))
+        if (data === with_sequence(expected_result(entry.packet, j), taken_before))
           other = {other, $sformatf(" %0d", j)};
       if (other != "")
         $display("note: the result matches configuration%s", other);
@@ -347,10 +364,19 @@
       if (hold_pending && rst_n === 1'b1) begin
         if (m_axis_tvalid !== 1'b1)
           fail("m_axis_tvalid fell before the beat was taken");
+        else if (m_axis_tdata[SEQUENCE_LSB +: 4] !== held_data[SEQUENCE_LSB +: 4])
+          fail($sformatf("sequence changed from %0d to %0d while m_axis_tready was low",
+                         held_data[SEQUENCE_LSB +: 4], m_axis_tdata[SEQUENCE_LSB +: 4]));
         else if (m_axis_tdata !== held_data)
           fail($sformatf("m_axis_tdata changed from %016h to %016h before the beat was taken",
                          held_data, m_axis_tdata));
       end
+      // A beat waiting at the port already carries the count of the beats
+      // taken before it (a taken beat is checked in result_taken).
+      if (rst_n === 1'b1 && m_axis_tvalid === 1'b1 && m_axis_tready !== 1'b1
+          && m_axis_tdata[SEQUENCE_LSB +: 4] !== sequence_count[3:0])
+        fail($sformatf("waiting beat %016h carries sequence %0d, expected %0d",
+                       m_axis_tdata, m_axis_tdata[SEQUENCE_LSB +: 4], sequence_count[3:0]));
       if (rst_n === 1'b1 && in_packet && s_axis_tready !== 1'b1 && cycle - last_header_cycle == 22)
         fail($sformatf("s_axis_tready low in mid-packet %0d cycles after the header", cycle - last_header_cycle));
       if (scan_out !== 8'h00)
@@ -693,6 +719,7 @@
 
   task automatic core_reset(int length);
     rst_n = 1'b0;
+    sequence_count = 0;
     expect_queue.delete();
     flush_source();
     in_packet    = 1'b0;
@@ -1665,9 +1692,13 @@
     int           first_result;
     source_beat_t beat;
 
-    base = {"tests/cases/", name};
+    // The ECO bench runs on a copy of the sources, whose case files carry
+    // the sequence: +case_dir names their folder.
+    base = "tests/cases";
+    void'($value$plusargs("case_dir=%s", base));
+    base = {base, "/", name};
     if (!file_exists({base, ".beats.hex"})) begin
-      $display("cases: %s not found, skipped", name);
+      fail($sformatf("case %s not found in %s", name, base));
       return;
     end
     for (int k = 0; k < CASE_BEATS; k++)
@@ -1678,6 +1709,9 @@
     $readmemh({base, ".config.hex"}, case_config);
     $readmemh({base, ".results.hex"}, case_results);
 
+    // The files count the sequence from 0, as after a core reset.
+    core_reset(4);
+    wait_ready(400, "configuration reload before a case");
     configure(case_config[0]);
     first_result = result_log.size();
     next         = 0;
@@ -1705,6 +1739,7 @@
       packet_fixed[packet]        = 1'b1;
       packet_fixed_result[packet] = case_results[result_index];
       own = (length != 97) ? flagged(words[0], 1'b1, 1'b0) : unfold(words, case_config[0]);
+      own = with_sequence(own, result_index);
       if (own !== case_results[result_index])
         fail($sformatf("case %s result %0d: file %016h, bench reference %016h",
                        name, result_index, case_results[result_index], own));
@@ -1725,17 +1760,314 @@
   task automatic test_cases();
     string names [$];
     names = '{"workload", "edges", "edges_single", "edges_reversed", "edges_narrow", "stalls",
-              "stalls_partial", "malformed", "scaling", "random_a", "random_b"};
+              "stalls_partial", "malformed", "scaling", "random_a", "random_b", "sequence"};
     foreach (names[k])
       run_case(names[k]);
   endtask
 
   // ==========================================================
+  //  Result sequence (release 1.1)
+  // ==========================================================
+
+  // Every beat is checked in result_taken and while it waits at the port;
+  // the runs below put the count where the specification's rules meet.
+
+  // Detections with LENGTH (early or late tlast) and ZERO_NOISE results
+  // among them, every one counting like a swept one.
+  task automatic send_mixed(int count, logic [79:0] cfg);
+    beat_t words [0:96];
+    for (int k = 0; k < count; k++) begin
+      random_detection(words, cfg);
+      if (k % 5 == 4)
+        words[0][16 * (k % 3) +: 16] = 16'd0;
+      if (k % 3 == 2)
+        send_malformed(words, (k % 2 == 0) ? 96 : 10 + k, (k % 2 == 0) ? 1 : 0);
+      else
+        send(words);
+    end
+  endtask
+
+  task automatic check_first_after_reset(int first, string what);
+    if (result_log.size() <= first)
+      fail($sformatf("no result after rst_n (%s)", what));
+    else if (result_log[first][SEQUENCE_LSB +: 4] !== 4'd0)
+      fail($sformatf("first beat after rst_n (%s) carries sequence %0d, expected 0",
+                     what, result_log[first][SEQUENCE_LSB +: 4]));
+  endtask
+
+  // Waits for results until the count is away from 0 modulo 16, so that
+  // a count cleared by what follows is seen.
+  task automatic sequence_off_zero(string what);
+    if (sequence_count[3:0] == 4'd0) begin
+      if (expect_queue.size() == 0)
+        send_random(1, CONFIG_WORKLOAD);
+      wait_for(results_seen, results_seen + 1, 2000, what);
+    end
+  endtask
+
+  // seq_wrap: 40 results under sustained input, sink always ready, with
+  // LENGTH and ZERO_NOISE results among them; the count wraps twice.
+  task automatic test_seq_wrap();
+    longint wraps_before;
+    int     base;
+    int     count;
+    count = 40;
+    configure(CONFIG_WORKLOAD);
+    sink_mode    = SINK_READY;
+    wraps_before = sequence_wraps;
+    base         = result_log.size();
+    send_mixed(count, CONFIG_WORKLOAD);
+    drain(count * 700 + 2000);
+    if (result_log.size() - base != count)
+      fail($sformatf("%0d results for %0d detections", result_log.size() - base, count));
+    if (sequence_wraps - wraps_before < 2)
+      fail($sformatf("the sequence wrapped %0d times in %0d results", sequence_wraps - wraps_before, count));
+    $display("seq_wrap: %0d results, sequence %0d to %0d, %0d wraps", count,
+             result_log[base][SEQUENCE_LSB +: 4], result_log[base + count - 1][SEQUENCE_LSB +: 4],
+             sequence_wraps - wraps_before);
+  endtask
+
+  // seq_core_reset: rst_n (4 cycles) in mid-traffic clears the count.
+  task automatic test_seq_core_reset();
+    int first;
+    configure(CONFIG_WORKLOAD);
+
+    // From a reset, eleven results (0 to 10), then rst_n in the cycle after
+    // the eleventh is taken, with the next sweeps running
+    core_reset(4);
+    wait_ready(400, "configuration reload");
+    send_mixed(16, CONFIG_WORKLOAD);
+    wait_for(sequence_count, 11, 16 * 700, "eleven results after rst_n");
+    core_reset(4);
+
+    // The sink stays ready across the release, so a beat valid in the first
+    // cycle after it would be taken and counted; headers are offered from
+    // that cycle and wait for the reload. The first result carries 0.
+    first = result_log.size();
+    send_random(3, CONFIG_WORKLOAD);
+    drain(4 * 700);
+    check_first_after_reset(first, "in mid-traffic");
+
+    // rst_n while a beat waits at the port with sequence 3
+    sink_mode = SINK_STOP;
+    send_random(3, CONFIG_WORKLOAD);
+    wait_valid(2000, "a held result");
+    clk_wait(100);
+    if (m_axis_tdata[SEQUENCE_LSB +: 4] !== 4'd3)
+      fail($sformatf("held beat carries sequence %0d, expected 3", m_axis_tdata[SEQUENCE_LSB +: 4]));
+    core_reset(4);
+    sink_mode = SINK_READY;
+    first = result_log.size();
+    send_mixed(18, CONFIG_WORKLOAD);
+    drain(18 * 700 + 1000);
+    check_first_after_reset(first, "with a beat held");
+    if (result_log.size() - first != 18 || sequence_count != 18)
+      fail($sformatf("%0d results after rst_n, count %0d, for 18 detections", result_log.size() - first, sequence_count));
+  endtask
+
+  // seq_ring_reset: ring_rst_n (2 ring_clk cycles) alone leaves the count.
+  task automatic test_seq_ring_reset();
+    longint start;
+    configure(CONFIG_WORKLOAD);
+    start = results_seen;
+    send_random(6, CONFIG_WORKLOAD);
+    wait_for(results_seen, start + 2, 6 * 700, "traffic");
+    sequence_off_zero("a count away from 0");
+    $display("seq_ring_reset: ring_rst_n in mid-traffic at sequence %0d", sequence_count[3:0]);
+    ring_reset(2);
+    drain(6 * 700);
+
+    // ring_rst_n while a beat waits at the port
+    sink_mode = SINK_STOP;
+    send_random(2, CONFIG_WORKLOAD);
+    wait_valid(2000, "a held result");
+    sequence_off_zero("a count away from 0");
+    ring_reset(2);
+    clk_wait(200);
+    sink_mode = SINK_READY;
+    drain(2 * 700);
+
+    // The ring works after its reset, and the count goes on.
+    configure(CONFIG_WORKLOAD);
+    send_random(2, CONFIG_WORKLOAD);
+    drain(2 * 700);
+  endtask
+
+  // seq_tap_reset: trst_n (2 tck cycles) alone leaves the count.
+  task automatic test_seq_tap_reset();
+    longint start;
+    configure(CONFIG_WORKLOAD);
+    start = results_seen;
+    send_random(6, CONFIG_WORKLOAD);
+    wait_for(results_seen, start + 2, 6 * 700, "traffic");
+    sequence_off_zero("a count away from 0");
+    $display("seq_tap_reset: trst_n in mid-traffic at sequence %0d", sequence_count[3:0]);
+    tap_reset(2);
+    tap_idcode_after_release();
+    drain(6 * 700);
+
+    // trst_n while a beat waits at the port
+    sink_mode = SINK_STOP;
+    send_random(2, CONFIG_WORKLOAD);
+    wait_valid(2000, "a held result");
+    sequence_off_zero("a count away from 0");
+    tap_reset(2);
+    clk_wait(200);
+    sink_mode = SINK_READY;
+    drain(2 * 700);
+  endtask
+
+  // seq_hold: beats held under back-pressure keep their sequence, and the
+  // count moves only on a beat taken.
+  task automatic test_seq_hold();
+    configure(CONFIG_NARROW);
+
+    // Batches held for 300 cycles, then taken in a row
+    for (int round = 0; round < 3; round++) begin
+      int     base;
+      int     in_a_row;
+      longint target;
+      base      = result_log.size();
+      target    = lasts_taken + 6;
+      sink_mode = SINK_STOP;
+      send_random(6, CONFIG_NARROW);
+      wait_for(lasts_taken, target, 6 * 400 + 1000, "a held batch");
+      clk_wait(300);
+      if (m_axis_tvalid !== 1'b1)
+        fail("no beat waits at the port under back-pressure");
+      else if (m_axis_tdata[SEQUENCE_LSB +: 4] !== sequence_count[3:0])
+        fail($sformatf("held beat carries sequence %0d, expected %0d",
+                       m_axis_tdata[SEQUENCE_LSB +: 4], sequence_count[3:0]));
+      sink_mode = SINK_READY;
+      drain(6 * 400 + 1000);
+      if (result_log.size() - base != 6)
+        fail($sformatf("%0d results for a batch of 6", result_log.size() - base));
+      in_a_row = 0;
+      for (int k = base + 1; k < result_log.size(); k++)
+        if (result_cycle_log[k] == result_cycle_log[k - 1] + 1)
+          in_a_row++;
+      $display("seq_hold: batch %0d held at sequence %0d, %0d beats taken in consecutive cycles",
+               round, result_log[base][SEQUENCE_LSB +: 4], in_a_row);
+    end
+
+    // Random back-pressure, then single-cycle ready pulses, across wraps
+    sink_mode          = SINK_RANDOM;
+    sink_ready_percent = 30;
+    send_mixed(20, CONFIG_NARROW);
+    drain(20 * 700 + 2000);
+    sink_ready_percent = 5;
+    send_mixed(14, CONFIG_NARROW);
+    drain(14 * 700 + 4000);
+    sink_mode = SINK_READY;
+  endtask
+
+  // seq_mbist: a memory BIST run leaves the count, and its ABORTED
+  // results count like any other.
+  task automatic mbist_abort_run(int count, int stored, bit hold_sink);
+    longint headers_before;
+    longint start;
+    headers_before = headers_taken;
+    send_random(count, CONFIG_WORKLOAD);
+    wait_for(headers_taken, headers_before + stored, 30000, "stored detections");
+    for (int k = 0; k < expect_queue.size(); k++)
+      expect_queue[k].may_abort = 1'b1;
+    aborted_count = 0;
+    if (hold_sink)
+      sink_mode = SINK_STOP;
+    mbist_request(1'b1);
+    for (int k = 0; k < expect_queue.size(); k++)
+      expect_queue[k].may_abort = 1'b1;
+    if (hold_sink) begin
+      wait_valid(2000, "a result held at the request");
+      clk_wait(300);
+      sink_mode = SINK_READY;
+    end
+    start = cycle;
+    while (s_axis_tready === 1'b1 && cycle - start < 2000)
+      clk_wait(1);
+    wait_ready(3 * MBIST_LIMIT, "the end of the memory BIST run");
+    drain(count * 700 + 2000);
+    aborting = 1'b0;
+    mbist_request(1'b0);
+    $display("seq_mbist: %0d of %0d detections aborted, sequence %0d after the run",
+             aborted_count, count, sequence_count[3:0]);
+    if (aborted_count == 0)
+      fail("no stored detection was aborted by the memory BIST run");
+  endtask
+
+  task automatic test_seq_mbist();
+    longint cycles;
+    longint low_cycles;
+    int     few_aborted;
+    configure(CONFIG_WORKLOAD);
+    tap_reset_by_tms();
+    mbist_request(1'b0);
+
+    // Idle run with the count away from 0
+    send_random(3, CONFIG_WORKLOAD);
+    drain(3 * 700);
+    sequence_off_zero("a count away from 0");
+    mbist_request(1'b1);
+    mbist_run_cycles(tap_update_time, cycles, low_cycles);
+    mbist_request(1'b0);
+    send_random(2, CONFIG_WORKLOAD);
+    drain(2 * 700);
+
+    // A full store aborted, with the sink stopped at the request so that
+    // the ABORTED beats wait at the port; then a few aborted, fewer than
+    // 16, so that a count that skipped them would show.
+    mbist_abort_run(24, 18, 1'b1);
+    mbist_abort_run(4, 2, 1'b0);
+    few_aborted = aborted_count;
+    if (few_aborted % 16 == 0)
+      fail($sformatf("%0d results aborted in the short run, a multiple of 16", few_aborted));
+    send_random(2, CONFIG_WORKLOAD);
+    drain(2 * 700);
+  endtask
+
+  // ==========================================================
   //  Run selection
   // ==========================================================
 
+  task automatic run_test(string name);
+    case (name)
+      "workload":       test_workload();
+      "latency":        test_latency();
+      "mbist":          test_mbist();
+      "mbist_fault":    test_mbist_fault();
+      "stalls":         test_stalls();
+      "edges":          test_edges();
+      "backpressure":   test_backpressure();
+      "config":         test_config();
+      "resets":         test_resets();
+      "malformed":      test_malformed();
+      "tap":            test_tap();
+      "cases":          test_cases();
+      "seq_wrap":       test_seq_wrap();
+      "seq_core_reset": test_seq_core_reset();
+      "seq_ring_reset": test_seq_ring_reset();
+      "seq_tap_reset":  test_seq_tap_reset();
+      "seq_hold":       test_seq_hold();
+      "seq_mbist":      test_seq_mbist();
+      default:          fail($sformatf("unknown test %s", name));
+    endcase
+  endtask
+
+  // +test=A+B runs A and then B in one run, since a sign-off bench has
+  // twelve runs at most.
+  function automatic void split_tests(string list, ref string names [$]);
+    int start;
+    start = 0;
+    for (int k = 0; k <= list.len(); k++)
+      if (k == list.len() || list[k] == "+") begin
+        names.push_back(list.substr(start, k - 1));
+        start = k + 1;
+      end
+  endfunction
+
   initial begin
-    real limit_us;
+    real   limit_us;
+    string tests [$];
 
     rst_n         = 1'b0;
     ring_rst_n    = 1'b0;
@@ -1781,6 +2113,8 @@
     last_header_cycle    = 0;
     first_valid_cycle    = 0;
     latency_last         = 0;
+    sequence_count       = 0;
+    sequence_wraps       = 0;
     tap_state            = TLR;
     tap_update_time      = 0;
     tck_fall_time        = 0;
@@ -1789,6 +2123,7 @@
 
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
+    split_tests(test_name, tests);
     verbose = $test$plusargs("verbose");
     seed = 1;
     void'($value$plusargs("seed=%d", seed));
@@ -1804,21 +2139,8 @@
     join_none
 
     start_up();
-    case (test_name)
-      "workload":     test_workload();
-      "latency":      test_latency();
-      "mbist":        test_mbist();
-      "mbist_fault":  test_mbist_fault();
-      "stalls":       test_stalls();
-      "edges":        test_edges();
-      "backpressure": test_backpressure();
-      "config":       test_config();
-      "resets":       test_resets();
-      "malformed":    test_malformed();
-      "tap":          test_tap();
-      "cases":        test_cases();
-      default:        fail($sformatf("unknown test %s", test_name));
-    endcase
+    foreach (tests[k])
+      run_test(tests[k]);
     clk_wait(20);
     if (expect_queue.size() != 0)
       fail($sformatf("%0d results never came", expect_queue.size()));
diff -ruN a/tests/cases/README.rst b/tests/cases/README.rst
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -30,6 +30,10 @@
    ``NAME.results.hex``    16      one expected result beat per header, in header order
    ======================  ======  ======================================================
 
+From release 1.1 each result carries ``sequence`` in bits 63:60, counted from 0
+at the first result of the case as after a core reset: result ``n`` of the
+file carries ``n mod 16``. A testbench applies ``rst_n`` before each case.
+
 The configuration must be loaded through the ring before the first beat and
 is not changed within a case. A testbench should read the beat file as
 65-bit words and the configuration as 80-bit words.
@@ -65,4 +69,7 @@
                                                  from 1 to 65,535, with a scale factor of 0
    ``random_a``        6           425           random ratios and range, sparse random spectra
    ``random_b``        6           678           as ``random_a``, with one ratio of 0
+   ``sequence``        36          6             range 505 to 515, the ``sequence`` wraps twice;
+                                                 results 14 to 16 and 31 to 33 have ``LENGTH``
+                                                 or ``ZERO_NOISE`` or both
    ==================  ==========  ============  ===================================================
