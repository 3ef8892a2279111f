--- a/model/dlu_model.py
+++ b/model/dlu_model.py
@@ -53,6 +53,10 @@
 SEQUENCE_MODULO = 16
 SEQUENCE_MASK = (SEQUENCE_MODULO - 1) << SEQUENCE_SHIFT
 
+# Release 2.2: bit 55 carries the configuration copy of the detection.
+CONFIG_SHIFT = 55
+CONFIG_MASK = 1 << CONFIG_SHIFT
+
 RATIO_ONE = 0x10000
 
 
@@ -89,7 +93,7 @@
         return cls(ratios, (value >> 60) & 0x3FF, (value >> 70) & 0x3FF)
 
     def __eq__(self, other):
-        return self.pack() == other.pack()
+        return isinstance(other, Config) and self.pack() == other.pack()
 
     def __repr__(self):
         ratios = ", ".join(f"0x{r:05X}" for r in self.ratios)
@@ -215,11 +219,11 @@
 #  Result beat
 # ------------------------------------------------------------
 
-def pack_result(velocity=0, peak=0, range_index=0, angle=0, flags=0, sequence=0):
+def pack_result(velocity=0, peak=0, range_index=0, angle=0, flags=0, sequence=0, config=0):
     assert -(1 << 19) <= velocity < 1 << 19 and 0 <= peak < 1 << 19
-    assert 0 <= sequence < SEQUENCE_MODULO
+    assert 0 <= sequence < SEQUENCE_MODULO and config in (0, 1)
     return ((velocity & 0xFFFFF) | (peak << 20) | (range_index << 39)
-            | (angle << 49) | flags | (sequence << SEQUENCE_SHIFT))
+            | (angle << 49) | (config << CONFIG_SHIFT) | flags | (sequence << SEQUENCE_SHIFT))
 
 
 def with_sequence(beat, taken_before):
@@ -227,6 +231,10 @@
     return (beat & ~SEQUENCE_MASK) | (taken_before % SEQUENCE_MODULO) << SEQUENCE_SHIFT
 
 
+def with_config(beat, bit):
+    return (beat & ~CONFIG_MASK) | bit << CONFIG_SHIFT
+
+
 def number_results(results, taken_before=0):
     """Gives each result in port order its sequence. Every result counts,
     whatever its flags; taken_before is the count since the last core reset."""
@@ -247,21 +255,22 @@
         "zero_noise": (beat >> 58) & 1,
         "aborted": (beat >> 59) & 1,
         "sequence": (beat >> SEQUENCE_SHIFT) & (SEQUENCE_MODULO - 1),
-        "reserved": (beat >> 55) & 1,
+        "config": (beat >> CONFIG_SHIFT) & 1,
     }
 
 
-def aborted_result(header, sequence=0):
+def aborted_result(header, sequence=0, config=0):
     _, range_index, angle = parse_header(header)
-    return pack_result(range_index=range_index, angle=angle, flags=FLAG_ABORTED, sequence=sequence)
+    return pack_result(range_index=range_index, angle=angle, flags=FLAG_ABORTED,
+                       sequence=sequence, config=config)
 
 
 # ------------------------------------------------------------
 #  Detection
 # ------------------------------------------------------------
 
-# The result of one detection, with sequence 0: its place in the stream
-# gives the sequence (number_results).
+# The result of one detection, with sequence and CONFIG 0: its place in
+# the stream gives the sequence (number_results), and its copy CONFIG.
 def process_detection(beats, config):
     noise, range_index, angle = parse_header(beats[0])
 
@@ -290,10 +299,81 @@
     return packets
 
 
-# Results of a stream sent after a core reset, numbered from taken_before
+# Results of a stream sent after a core reset, numbered from taken_before.
+# The configuration is the one reloaded by that reset, so CONFIG is 1.
 def process_stream(stream, config, taken_before=0):
-    return number_results([process_detection(packet, config) for packet in split_packets(stream)],
-                          taken_before)
+    return number_results([with_config(process_detection(packet, config), 1)
+                           for packet in split_packets(stream)], taken_before)
+
+
+# ------------------------------------------------------------
+#  Configuration copies (release 2.2)
+# ------------------------------------------------------------
+
+class Core:
+    """The ring's offers and the core's two configuration copies, event by
+    event. A packet is stored at its header, and leaves the store when its
+    sweep ends (sweep) or when a memory BIST run is granted (abort). Results
+    collect in port order in results."""
+
+    def __init__(self):
+        self.offered_last = RESET_CONFIG
+        self.offer = None
+        self.kept = None
+        self.results = []
+        self.core_reset()
+
+    # rst_n: the ring offers its kept update, else the one it offered last
+    def core_reset(self):
+        if self.kept is not None:
+            self.offered_last = self.kept
+        self.current = self.offered_last
+        self.bit = 1
+        self.offer = None
+        self.kept = None
+        self.stored = []
+        self.taken = 0
+
+    # ring_rst_n: the offer is withdrawn and the core keeps its copies
+    def ring_reset(self):
+        self.offered_last = RESET_CONFIG
+        self.offer = None
+        self.kept = None
+
+    def update(self, config):
+        if self.offer is None:
+            self.offer = config
+            self.offered_last = config
+        else:
+            self.kept = config
+        self.take()
+
+    def take(self):
+        while self.offer is not None and all(bit == self.bit for bit, _, _ in self.stored):
+            self.current = self.offer
+            self.bit ^= 1
+            self.offer = self.kept
+            self.kept = None
+            if self.offer is not None:
+                self.offered_last = self.offer
+
+    def packet(self, beats):
+        self.stored.append((self.bit, self.current, beats))
+
+    def sweep(self):
+        bit, config, beats = self.stored.pop(0)
+        self.emit(with_config(process_detection(beats, config), bit))
+        self.take()
+
+    def abort(self):
+        for bit, _, beats in self.stored:
+            self.emit(aborted_result(beats[0], config=bit))
+        self.stored = []
+        self.take()
+
+    def emit(self, beat):
+        self.results.append(with_sequence(beat, self.taken))
+        self.taken += 1
 
 
 # ------------------------------------------------------------
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -13,7 +13,7 @@
 import dlu_model as model
 import gen_cases
 import gen_rom
-from dlu_model import Config
+from dlu_model import RESET_CONFIG, Config
 
 ROOT = os.path.join(HERE, "..")
 ONE = model.RATIO_ONE
@@ -77,10 +77,10 @@
     assert beat == 0x017FFFFFFFFFFFFF
     fields = model.unpack_result(model.pack_result(-33000, 1234, 5, 6, model.FLAG_LENGTH))
     assert (fields["velocity"], fields["peak"], fields["range"], fields["angle"]) == (-33000, 1234, 5, 6)
-    assert fields["length"] == 1 and fields["edge"] == 0 and fields["reserved"] == 0
+    assert fields["length"] == 1 and fields["edge"] == 0 and fields["config"] == 0
     assert fields["sequence"] == 0
     fields = model.unpack_result(model.pack_result(5, 6, 7, 8, model.FLAG_ABORTED, sequence=15))
-    assert fields["sequence"] == 15 and fields["aborted"] == 1 and fields["reserved"] == 0
+    assert fields["sequence"] == 15 and fields["aborted"] == 1 and fields["config"] == 0
     assert (fields["velocity"], fields["peak"], fields["range"], fields["angle"]) == (5, 6, 7, 8)
 
 
@@ -118,13 +118,178 @@
         for n, (beat, alone) in enumerate(zip(results, plain)):
             fields = model.unpack_result(beat)
             assert fields["sequence"] == (taken_before + n) % 16
-            assert beat & ~model.SEQUENCE_MASK == alone
+            assert beat & ~model.SEQUENCE_MASK == model.with_config(alone, 1)
             assert model.unpack_result(alone)["sequence"] == 0
     assert [model.unpack_result(b)["sequence"] for b in model.number_results(plain[:18])] \
         == list(range(16)) + [0, 1]
 
 
 # ------------------------------------------------------------
+#  Configuration copies (release 2.2)
+# ------------------------------------------------------------
+
+NARROW = Config(h_lo=500, h_hi=530)
+WIDE = Config(h_lo=300, h_hi=700)
+
+
+def configs(results):
+    return [model.unpack_result(beat)["config"] for beat in results]
+
+
+def swept_with(config, bit):
+    beats = detection((50, 50, 50), hand_spectra())
+    return model.with_config(model.process_detection(beats, config), bit)
+
+
+def test_config_field():
+    beat = model.pack_result(-1, 0x7FFFF, 0x3FF, 0x3F, model.FLAG_EDGE, sequence=15, config=1)
+    assert beat == 0xF1FFFFFFFFFFFFFF
+    assert model.with_config(beat, 0) == 0xF17FFFFFFFFFFFFF
+    assert model.with_config(model.with_config(beat, 0), 1) == beat
+    assert model.unpack_result(beat)["config"] == 1
+    header = model.make_header((1, 2, 3), 0x155, 0x2A)
+    assert model.aborted_result(header, 9, 1) == model.with_config(model.aborted_result(header, 9), 1)
+
+
+def test_config_after_reset():
+    # The reload gives 1, and every configuration taken later inverts it,
+    # an equal value too.
+    core = model.Core()
+    good = detection((50, 50, 50), hand_spectra())
+    core.update(HAND_CONFIG)
+    for config in (NARROW, NARROW, WIDE):
+        core.packet(good)
+        core.sweep()
+        core.update(config)
+    core.packet(good)
+    core.sweep()
+    assert configs(core.results) == [0, 1, 0, 1]
+    assert core.results[0] == swept_with(HAND_CONFIG, 0)
+    assert core.results[3] & ~model.SEQUENCE_MASK == swept_with(WIDE, 1)
+
+    # rst_n at either value restarts at 1 with the ring's value
+    for updates in (0, 1):
+        for _ in range(updates):
+            core.update(NARROW)
+        core.core_reset()
+        core.packet(good)
+        core.sweep()
+        assert core.results[-1] == swept_with(NARROW if updates else WIDE, 1)
+
+
+def test_update_waits_for_previous_copy():
+    core = model.Core()
+    good = detection((50, 50, 50), hand_spectra())
+
+    # Stored detections all on the current copy: taken at once
+    for _ in range(3):
+        core.packet(good)
+    core.update(NARROW)
+    assert core.current == NARROW and core.bit == 0
+
+    # The next waits until the three on the reset copy have left, and of
+    # the two written behind it only the later is taken.
+    core.packet(good)
+    core.update(WIDE)
+    core.update(HAND_CONFIG)
+    core.update(WIDE)
+    core.packet(good)
+    for _ in range(2):
+        core.sweep()
+        assert core.current == NARROW
+    core.sweep()
+    assert core.current == WIDE and core.bit == 1 and core.offer == WIDE and core.kept is None
+
+    # The second WIDE waits in turn for the two on NARROW.
+    core.packet(good)
+    core.sweep()
+    assert core.bit == 1
+    core.sweep()
+    assert core.bit == 0 and core.offer is None
+    core.packet(good)
+    core.sweep()
+    core.sweep()
+    assert configs(core.results) == [1, 1, 1, 0, 0, 1, 0]
+    want = [(RESET_CONFIG, 1)] * 3 + [(NARROW, 0), (NARROW, 0), (WIDE, 1), (WIDE, 0)]
+    assert [beat & ~model.SEQUENCE_MASK for beat in core.results] \
+        == [swept_with(config, bit) for config, bit in want]
+    assert [model.unpack_result(beat)["sequence"] for beat in core.results] == list(range(7))
+
+
+def test_config_resets():
+    core = model.Core()
+    good = detection((50, 50, 50), hand_spectra())
+
+    # ring_rst_n withdraws the waiting offer, and the core keeps its copies.
+    core.packet(good)
+    core.update(NARROW)
+    core.update(WIDE)
+    core.ring_reset()
+    core.sweep()
+    core.packet(good)
+    core.sweep()
+    assert core.current == NARROW and configs(core.results) == [1, 0]
+
+    # rst_n then reloads the reset value.
+    core.core_reset()
+    assert core.current == RESET_CONFIG and core.bit == 1 and core.taken == 0
+
+    # rst_n with an offer waiting reloads the kept update, else the offer.
+    core.packet(good)
+    core.update(WIDE)
+    core.update(NARROW)
+    assert core.offer == NARROW
+    core.core_reset()
+    assert core.current == NARROW and core.bit == 1
+    core.packet(good)
+    core.update(WIDE)
+    core.update(NARROW)
+    core.update(HAND_CONFIG)
+    core.core_reset()
+    assert core.current == HAND_CONFIG and core.bit == 1
+    assert core.offer is None and core.kept is None
+
+
+def test_config_unswept_results():
+    core = model.Core()
+    good = detection((50, 50, 50), hand_spectra())
+    zero = detection((50, 0, 50), hand_spectra(), 7, 3)
+
+    # LENGTH and ZERO_NOISE carry their copy.
+    core.packet(good[:40])
+    core.update(NARROW)
+    core.packet(zero)
+    core.sweep()
+    core.sweep()
+    fields = [model.unpack_result(beat) for beat in core.results]
+    assert [(f["length"], f["zero_noise"], f["config"]) for f in fields] == [(1, 0, 1), (0, 1, 0)]
+
+    # A memory BIST abort with both copies stored keeps each one's bit.
+    core.packet(good)
+    core.update(WIDE)
+    core.packet(zero)
+    core.packet(good[:1])
+    core.abort()
+    assert core.current == WIDE and core.bit == 1
+    fields = [model.unpack_result(beat) for beat in core.results[2:]]
+    assert [(f["aborted"], f["config"], f["sequence"]) for f in fields] == [(1, 0, 2), (1, 1, 3), (1, 1, 4)]
+    assert core.results[3] == model.aborted_result(zero[0], 3, 1)
+
+
+def test_stream_config():
+    good = detection((50, 50, 50), hand_spectra())
+    stream = stream_of(good) + stream_of(good[:20])
+    results = model.process_stream(stream, HAND_CONFIG)
+    core = model.Core()
+    core.update(HAND_CONFIG)
+    core.core_reset()
+    for beats in model.split_packets(stream):
+        core.packet(beats)
+        core.sweep()
+    assert results == core.results and configs(results) == [1, 1]
+
+
+# ------------------------------------------------------------
 #  Scaling and positions
 # ------------------------------------------------------------
 
@@ -223,11 +388,13 @@
 
 
 def test_case_sequences():
-    # Each case starts after a core reset: result n carries n mod 16.
+    # Each case starts after a core reset that loads its configuration:
+    # result n carries n mod 16, and CONFIG 1.
     wraps = 0
     for name in gen_cases.CASES:
         results = [int(line, 16) for line in gen_cases.render(name)[f"{name}.results.hex"].split()]
         assert [r >> model.SEQUENCE_SHIFT for r in results] == [n % 16 for n in range(len(results))], name
+        assert configs(results) == [1] * len(results), name
         wraps += len(results) // 16
     assert wraps >= 4
     flags = [model.unpack_result(int(line, 16))
--- a/tb/dlu_ref_pkg.sv
+++ b/tb/dlu_ref_pkg.sv
@@ -17,6 +17,9 @@
   // the end of the last core reset, modulo 16.
   localparam int SEQUENCE_LSB    = 60;
 
+  // Release 2.2: bit 55 carries the configuration copy of the detection.
+  localparam int CONFIG_BIT      = 55;
+
   localparam logic [79:0] RESET_CONFIG = {10'd1023, 10'd0, 20'h10000, 20'h10000, 20'h10000};
 
   typedef logic [63:0] beat_t;
@@ -182,13 +185,22 @@
   //  Sequence of a result beat (release 1.1)
   // ----------------------------------------------------------
 
-  // unfold and flagged give the beat of one detection with sequence 0;
-  // its place at the port gives the sequence.
+  // unfold and flagged give the beat of one detection with sequence and
+  // CONFIG 0; its place at the port gives the sequence.
   function automatic beat_t with_sequence(beat_t result, longint taken_before);
     result[SEQUENCE_LSB +: 4] = 4'(taken_before);
     return result;
   endfunction
 
+  // ----------------------------------------------------------
+  //  Configuration copy of a result beat (release 2.2)
+  // ----------------------------------------------------------
+
+  function automatic beat_t with_config(beat_t result, bit copy);
+    result[CONFIG_BIT] = copy;
+    return result;
+  endfunction
+
   // ----------------------------------------------------------
   //  Results of detections that are not swept
   // ----------------------------------------------------------
--- a/tb/dlu_tb.sv
+++ b/tb/dlu_tb.sv
@@ -110,6 +110,9 @@
   task automatic finish_run();
     -> memory_report;
     wait (memory_reported);
+    $display("copy: CONFIG checked on %0d results, not judged on %0d", config_checked, config_unchecked);
+    if (results_seen > 0 && config_checked == 0)
+      fail("CONFIG was checked on no result");
     if (errors == 0)
       $display("BENCH PASS");
     else
@@ -152,6 +155,18 @@
   int           config_floor;
   int           last_config_used;
 
+  // Release 2.2: for each entry of config_history, the CONFIG that its
+  // detections carry since the last core reset (-1 while not known), and
+  // whether the core took it (-1 not known, 0 skipped, 1 taken). A core
+  // reset adds the reloaded value as an entry of its own.
+  int           config_bit [$];
+  int           config_taken [$];
+  int           reload_index;
+  bit           ring_was_reset;
+  int           result_copy_log [$];
+  longint       config_checked;
+  longint       config_unchecked;
+
   beat_t        result_log [$];
   longint       result_cycle_log [$];
   realtime      result_time_log [$];
@@ -229,10 +244,71 @@
     end
   endtask
 
+  function automatic void config_entry(logic [79:0] value);
+    config_history.push_back(value);
+    config_time.push_back($realtime);
+    config_bit.push_back(-1);
+    config_taken.push_back(-1);
+  endfunction
+
+  // CONFIG of entry j: that of the latest earlier entry whose bit is
+  // known, inverted once for each entry taken after it up to j, or -1
+  // where the fate of an entry between them is not known.
+  function automatic int config_expected(int j);
+    int flips;
+    if (config_bit[j] >= 0)
+      return config_bit[j];
+    flips = 1;
+    for (int i = j - 1; i >= reload_index; i--) begin
+      if (config_bit[i] >= 0)
+        return config_bit[i] ^ (flips % 2);
+      if (config_taken[i] < 0)
+        return -1;
+      flips += config_taken[i];
+    end
+    return -1;
+  endfunction
+
+  // Folds the CONFIG of candidate j into copy: -2 before the first
+  // candidate, -1 once two differ or one is not known.
+  function automatic int config_join(int copy, int j);
+    int bit_j;
+    bit_j = config_expected(j);
+    if (copy == -2)
+      return bit_j;
+    return (copy == bit_j) ? copy : -1;
+  endfunction
+
+  task automatic check_config(expect_t entry, int copy, beat_t data);
+    result_copy_log.push_back(copy);
+    if (copy < 0) begin
+      config_unchecked++;
+      return;
+    end
+    config_checked++;
+    if (data[CONFIG_BIT] !== copy[0])
+      fail($sformatf("packet %0d (header cycle %0d, configurations %0d to %0d): CONFIG %b, expected %0d (beat %016h)",
+                     entry.packet, entry.header_cycle, entry.config_low, entry.config_high,
+                     data[CONFIG_BIT], copy, data));
+  endtask
+
+  // An ABORTED beat does not show its configuration, so its CONFIG is
+  // checked only where every configuration that it may use agrees.
+  function automatic int config_unseen(expect_t entry);
+    int copy;
+    copy = -2;
+    for (int j = entry.config_low; j <= entry.config_high; j++)
+      if (j >= last_config_used && config_taken[j] != 0)
+        copy = config_join(copy, j);
+    return (copy == -2) ? -1 : copy;
+  endfunction
+
   task automatic result_taken(logic [63:0] data);
     expect_t entry;
     beat_t   want;
     int      matched;
+    int      match_count;
+    int      copy;
     string   wanted;
     longint  taken_before;
 
@@ -256,59 +332,79 @@
     if (expect_queue.size() == 0) begin
       fail($sformatf("result %016h beyond the expected count", data));
       result_config_log.push_back(-1);
+      result_copy_log.push_back(-1);
       return;
     end
     entry = expect_queue.pop_front();
 
     if (entry.may_abort && aborting) begin
       want = with_sequence(flagged(packet_data[97 * entry.packet], 1'b0, 1'b1), taken_before);
-      if (data !== want)
+      if (with_config(data, 1'b0) !== want)
         fail($sformatf("packet %0d: expected ABORTED %016h after an earlier abort, got %016h",
                        entry.packet, want, data));
+      check_config(entry, config_unseen(entry), data);
       aborted_count++;
       result_config_log.push_back(-1);
       return;
     end
     if (entry.may_abort && data[FLAG_ABORTED] === 1'b1) begin
       want = with_sequence(flagged(packet_data[97 * entry.packet], 1'b0, 1'b1), taken_before);
-      if (data !== want)
+      if (with_config(data, 1'b0) !== want)
         fail($sformatf("packet %0d: expected ABORTED %016h, got %016h", entry.packet, want, data));
+      check_config(entry, config_unseen(entry), data);
       aborting = 1'b1;
       aborted_count++;
       result_config_log.push_back(-1);
       return;
     end
 
-    // Case files count the sequence from the core reset before the case.
+    // Case files count the sequence from the core reset before the case,
+    // and carry CONFIG 1 from the reload.
     if (packet_fixed[entry.packet]) begin
       if (data !== packet_fixed_result[entry.packet])
         fail($sformatf("packet %0d (header cycle %0d): expected %016h, got %016h",
                        entry.packet, entry.header_cycle, packet_fixed_result[entry.packet], data));
       result_config_log.push_back(entry.config_high);
+      result_copy_log.push_back(packet_fixed_result[entry.packet][CONFIG_BIT]);
+      config_checked++;
       return;
     end
 
-    matched = -1;
-    wanted  = "";
+    // The beat is matched without CONFIG, which is checked after: a beat
+    // that one configuration alone gives fixes the CONFIG of that one.
+    matched     = -1;
+    match_count = 0;
+    copy        = -2;
+    wanted      = "";
     for (int j = entry.config_low; j <= entry.config_high; j++) begin
       want = with_sequence(expected_result(entry.packet, j), taken_before);
       wanted = {wanted, $sformatf(" %016h", want)};
-      if (data === want && matched < 0 && j >= last_config_used)
-        matched = j;
+      if (with_config(data, 1'b0) === want && j >= last_config_used && config_taken[j] != 0) begin
+        if (matched < 0)
+          matched = j;
+        match_count++;
+        copy = config_join(copy, j);
+      end
     end
     if (matched < 0) begin
       string other;
       other = "";
       foreach (config_history[j])
-        if (data === with_sequence(expected_result(entry.packet, j), taken_before))
+        if (with_config(data, 1'b0) === with_sequence(expected_result(entry.packet, j), taken_before))
           other = {other, $sformatf(" %0d", j)};
       if (other != "")
         $display("note: the result matches configuration%s", other);
       fail($sformatf("packet %0d (header cycle %0d, configurations %0d to %0d from %0d): expected%s, got %016h",
                      entry.packet, entry.header_cycle, entry.config_low, entry.config_high,
                      last_config_used, wanted, data));
+      result_copy_log.push_back(-1);
     end else begin
       last_config_used = matched;
+      check_config(entry, (match_count == 1 && copy < 0) ? -1 : copy, data);
+      if (match_count == 1) begin
+        config_taken[matched] = 1;
+        config_bit[matched]   = (copy < 0) ? data[CONFIG_BIT] : copy;
+      end
     end
     result_config_log.push_back(matched);
   endtask
@@ -369,6 +465,9 @@
         else if (m_axis_tdata[SEQUENCE_LSB +: 4] !== held_data[SEQUENCE_LSB +: 4])
           fail($sformatf("sequence changed from %0d to %0d while m_axis_tready was low",
                          held_data[SEQUENCE_LSB +: 4], m_axis_tdata[SEQUENCE_LSB +: 4]));
+        else if (m_axis_tdata[CONFIG_BIT] !== held_data[CONFIG_BIT])
+          fail($sformatf("CONFIG changed from %b to %b while m_axis_tready was low",
+                         held_data[CONFIG_BIT], m_axis_tdata[CONFIG_BIT]));
         else if (m_axis_tdata !== held_data)
           fail($sformatf("m_axis_tdata changed from %016h to %016h before the beat was taken",
                          held_data, m_axis_tdata));
@@ -701,8 +800,8 @@
     ring_en = 1'b0;
     ring_si = 1'b0;
     @(posedge ring_clk);
-    config_history.push_back(value);
-    config_time.push_back($realtime);
+    config_entry(value);
+    ring_was_reset = 1'b0;
     if (verbose)
       $display("ring: update %0d = %020h at cycle %0d", config_history.size() - 1, value, cycle);
     #(RING_DRIVE_NS);
@@ -719,6 +818,7 @@
   task automatic ring_settle();
     repeat (8) ring_align();
     config_floor = config_history.size() - 1;
+    config_taken[config_floor] = 1;
   endtask
 
   task automatic configure(logic [79:0] value);
@@ -737,6 +837,9 @@
 
   localparam real TAP_DRIVE_NS = 10.0;
 
+  // Version 2 from release 2.2
+  localparam logic [31:0] IDCODE_VALUE = 32'h2D1A0001;
+
   tap_state_t tap_state;
   realtime    tap_update_time;
   realtime    tck_fall_time;
@@ -850,6 +953,9 @@
   //  Resets and start-up
   // ==========================================================
 
+  // The reload gives CONFIG 1 to the ring's latest write, or to the reset
+  // value after a ring reset. Where a ring reset overlaps, the entry's
+  // value may be wrong, and the runs that do so use no detection on it.
   task automatic core_reset(int length);
     rst_n = 1'b0;
     sequence_count = 0;
@@ -859,11 +965,22 @@
     hold_pending = 1'b0;
     aborting     = 1'b0;
     clk_wait(length);
+    foreach (config_bit[j]) begin
+      config_bit[j]   = -1;
+      config_taken[j] = -1;
+    end
+    config_entry(ring_was_reset ? RESET_CONFIG : config_history[config_history.size() - 1]);
+    reload_index               = config_history.size() - 1;
+    config_bit[reload_index]   = 1;
+    config_taken[reload_index] = 1;
+    config_floor               = reload_index;
+    last_config_used           = reload_index;
     rst_n = 1'b1;
   endtask
 
   task automatic ring_reset(int length);
     ring_align();
+    ring_was_reset = 1'b1;
     ring_rst_n = 1'b0;
     ring_en    = 1'b0;
     repeat (length) ring_align();
@@ -1244,6 +1361,7 @@
     logic [79:0] shifted_out;
     logic [79:0] values [0:7];
     int          first_index;
+    int          first;
     int          count;
     longint      older;
 
@@ -1255,6 +1373,7 @@
     // Fill the store, then write while every stored detection uses the
     // current copy: the update is taken at once.
     count = 60;
+    first = result_log.size();
     send_random(count, CONFIG_WORKLOAD);
     wait_for(headers_taken, 20, 20000, "a full store");
     while (ready_low_run < 150)
@@ -1267,6 +1386,7 @@
     ring_write(values[1]);
     ring_write(values[2]);
     ring_write(values[3]);
+    config_taken[first_index + 2] = 0;
     drain(count * 700);
 
     if (used_count(first_index + 2) != 0)
@@ -1275,6 +1395,9 @@
       fail("no detection used the first write taken during traffic");
     if (used_count(first_index + 3) == 0)
       fail("no detection used the latest write");
+    config_report(first, "four copies in use, a write skipped");
+    if (config_changes(first) != 3)
+      fail($sformatf("CONFIG changed %0d times over four copies in use, expected 3", config_changes(first)));
 
     // Quiet block: the latest write applies to every new header.
     config_floor = config_history.size() - 1;
@@ -1328,6 +1451,7 @@
     ring_align();
     ring_shift(CONFIG_DOUBLED, 80, shifted_out);
     ring_shift(CONFIG_HALVED, 1, shifted_out);
+    config_taken[config_history.size() - 2] = 1;
     ring_settle();
     send_random(3, CONFIG_HALVED);
     drain(3 * 700);
@@ -1388,8 +1512,8 @@
       captured[k] = out;
     end
     tap_moves(16'b01, 2);
-    if (captured[31:0] !== 32'h1D1A0001)
-      fail($sformatf("IDCODE %08h straight after trst_n, expected 1d1a0001", captured[31:0]));
+    if (captured[31:0] !== IDCODE_VALUE)
+      fail($sformatf("IDCODE %08h straight after trst_n, expected %08h", captured[31:0], IDCODE_VALUE));
   endtask
 
   task automatic ring_write_after_release(logic [79:0] value);
@@ -1463,6 +1587,10 @@
       config_floor = earlier;
       send_random(1, CONFIG_WORKLOAD);
       drain(700);
+
+      // A write that the detection did not use was withdrawn.
+      if (config_taken[earlier + 1] < 0)
+        config_taken[earlier + 1] = 0;
       configure(random_config());
       send_random(1, CONFIG_WORKLOAD);
       drain(700);
@@ -1508,7 +1636,7 @@
     tap_idcode_after_release();
     tap_reset_by_tms();
     tap_shift_dr(64'hFFFF_FFFF, 32, captured);
-    if (captured[31:0] !== 32'h1D1A0001)
+    if (captured[31:0] !== IDCODE_VALUE)
       fail($sformatf("IDCODE %08h after Test-Logic-Reset", captured[31:0]));
 
     // Capture-IR pattern, seen while loading each instruction
@@ -1516,7 +1644,7 @@
     if (ir !== 4'b0001)
       fail($sformatf("Capture-IR pattern %b", ir));
     tap_shift_dr(64'h0, 32, captured);
-    if (captured[31:0] !== 32'h1D1A0001)
+    if (captured[31:0] !== IDCODE_VALUE)
       fail($sformatf("IDCODE %08h after loading IDCODE", captured[31:0]));
 
     // BYPASS and the codes that select it
@@ -1553,7 +1681,7 @@
       captured[k] = out;
     end
     tap_moves(16'b01, 2);
-    if (captured[31:0] !== 32'h1D1A0001)
+    if (captured[31:0] !== IDCODE_VALUE)
       fail($sformatf("IDCODE %08h read across Pause-DR", captured[31:0]));
 
     // Pause-IR on the way in, Capture to Exit1 on both sides
@@ -1569,7 +1697,7 @@
     tap_moves(16'b0110_1011, 8);
     tap_moves(16'b01101, 5);
     tap_shift_dr(64'h0, 32, captured);
-    if (captured[31:0] !== 32'h1D1A0001)
+    if (captured[31:0] !== IDCODE_VALUE)
       fail($sformatf("IDCODE %08h after the pause and exit paths", captured[31:0]));
 
     // Traffic goes on while the TAP is in use
@@ -1842,10 +1970,11 @@
     $readmemh({base, ".config.hex"}, case_config);
     $readmemh({base, ".results.hex"}, case_results);
 
-    // The files count the sequence from 0, as after a core reset.
+    // The files count the sequence from 0, as after a core reset, and
+    // CONFIG 1, as the reload of the case's configuration.
+    configure(case_config[0]);
     core_reset(4);
     wait_ready(400, "configuration reload before a case");
-    configure(case_config[0]);
     first_result = result_log.size();
     next         = 0;
     result_index = 0;
@@ -1872,7 +2001,7 @@
       packet_fixed[packet]        = 1'b1;
       packet_fixed_result[packet] = case_results[result_index];
       own = (length != 97) ? flagged(words[0], 1'b1, 1'b0) : unfold(words, case_config[0]);
-      own = with_sequence(own, result_index);
+      own = with_config(with_sequence(own, result_index), 1'b1);
       if (own !== case_results[result_index])
         fail($sformatf("case %s result %0d: file %016h, bench reference %016h",
                        name, result_index, case_results[result_index], own));
@@ -2159,30 +2288,213 @@
   endtask
 
   // ==========================================================
+  //  Configuration copy (release 2.2)
+  // ==========================================================
+
+  // Every result is checked in result_taken wherever the bench knows the
+  // copies that the core took; the runs below check that the cases of
+  // the specification were judged.
+
+  function automatic int config_changes(int first);
+    int changes;
+    changes = 0;
+    for (int k = first + 1; k < result_log.size(); k++)
+      if (result_log[k][CONFIG_BIT] !== result_log[k - 1][CONFIG_BIT])
+        changes++;
+    return changes;
+  endfunction
+
+  // Results from first on whose CONFIG was checked as copy, with the
+  // given flag or with any beat for -1
+  function automatic int checked_with(int first, int flag, int copy);
+    int count;
+    count = 0;
+    for (int k = first; k < result_log.size(); k++)
+      if (result_copy_log[k] == copy && (flag < 0 || result_log[k][flag] === 1'b1))
+        count++;
+    return count;
+  endfunction
+
+  function automatic void config_report(int first, string what);
+    string runs;
+    int    length;
+    runs   = "";
+    length = 0;
+    for (int k = first; k < result_log.size(); k++) begin
+      length++;
+      if (k == result_log.size() - 1 || result_log[k + 1][CONFIG_BIT] !== result_log[k][CONFIG_BIT]) begin
+        runs   = {runs, $sformatf(" %b x%0d", result_log[k][CONFIG_BIT], length)};
+        length = 0;
+      end
+    end
+    $display("copy: %s: CONFIG%s, %0d checked", what, runs,
+             checked_with(first, -1, 0) + checked_with(first, -1, 1));
+  endfunction
+
+  // copy_core_reset: rst_n alone in mid-traffic at CONFIG 1 and at
+  // CONFIG 0, then LENGTH and ZERO_NOISE results among the first
+  task automatic test_copy_core_reset();
+    longint start;
+    int     first;
+    core_reset(4);
+    wait_ready(400, "configuration reload");
+    for (int copy = 1; copy >= 0; copy--) begin
+      // The reloaded value written again still inverts CONFIG.
+      if (copy == 0)
+        configure(config_history[config_history.size() - 1]);
+      first = result_log.size();
+      start = results_seen;
+      send_random(6, CONFIG_WORKLOAD);
+      wait_for(results_seen, start + 2, 6 * 700, "traffic");
+      clk_wait($urandom_range(200, 10));
+      config_report(first, "before rst_n");
+      if (checked_with(first, -1, copy) < 2 || checked_with(first, -1, 1 - copy) != 0)
+        fail($sformatf("%0d results checked at CONFIG %0d before rst_n, expected 2 or more and no other",
+                       checked_with(first, -1, copy), copy));
+      core_reset(4);
+      first = result_log.size();
+      send_mixed(5, CONFIG_WORKLOAD);
+      drain(5 * 700 + 1000);
+      config_report(first, "after rst_n");
+      if (result_log.size() <= first)
+        fail("no result after rst_n");
+      else if (result_copy_log[first] != 1 || result_log[first][CONFIG_BIT] !== 1'b1)
+        fail($sformatf("first result after rst_n at CONFIG %0d carries CONFIG %b, expected 1",
+                       copy, result_log[first][CONFIG_BIT]));
+      if (checked_with(first, -1, 1) != 5)
+        fail($sformatf("%0d of 5 results after rst_n checked at CONFIG 1", checked_with(first, -1, 1)));
+    end
+  endtask
+
+  // copy_ring_reset: the store held full on one copy, a write taken at
+  // once, a second write left waiting and withdrawn by ring_rst_n
+  task automatic test_copy_ring_reset();
+    int first;
+    int withdrawn;
+    int held;
+    configure(CONFIG_WORKLOAD);
+    first     = result_log.size();
+    sink_mode = SINK_STOP;
+    send_random(24, CONFIG_WORKLOAD);
+    wait_for(headers_taken, headers_taken + 16, 16 * 700, "a full store");
+    while (ready_low_run < 600)
+      clk_wait(1);
+    ring_write(CONFIG_NARROW);
+    ring_settle();
+    ring_write(CONFIG_WORKLOAD);
+    withdrawn = config_history.size() - 1;
+    ring_reset(2);
+    config_taken[withdrawn] = 0;
+    repeat (8) ring_align();
+    sink_mode = SINK_READY;
+    drain(24 * 700);
+    send_random(2, CONFIG_WORKLOAD);
+    drain(2 * 700);
+    config_report(first, "ring_rst_n with a write waiting");
+    held = result_copy_log[first];
+    if (held < 0 || config_changes(first) != 1 || result_copy_log[result_log.size() - 1] != 1 - held)
+      fail("CONFIG did not change once, from the held copy to the one taken, across ring_rst_n");
+    if (used_count(withdrawn) != 0)
+      fail("a detection used the write that ring_rst_n withdrew");
+
+    // The core took nothing from the ring reset.
+    configure(CONFIG_WORKLOAD);
+    first = result_log.size();
+    send_random(2, CONFIG_WORKLOAD);
+    drain(2 * 700);
+    if (checked_with(first, -1, held) != 2)
+      fail($sformatf("after the withdrawn write, the next one did not give back CONFIG %0d on 2 results", held));
+  endtask
+
+  // copy_mbist: a memory BIST run granted while a detection at CONFIG 1
+  // is swept and detections of both copies are stored
+  task automatic test_copy_mbist();
+    longint headers_before;
+    longint start;
+    int     first;
+    core_reset(4);
+    wait_ready(400, "configuration reload");
+    tap_reset_by_tms();
+    mbist_request(1'b0);
+    first = result_log.size();
+    headers_before = headers_taken;
+    send_random(30, CONFIG_WORKLOAD);
+    wait_for(headers_taken, headers_before + 12, 30000, "stored detections");
+    ring_write(config_history[config_history.size() - 1]);
+    ring_settle();
+    wait_for(headers_taken, headers_taken + 2, 3000, "detections on the new copy");
+    for (int k = 0; k < expect_queue.size(); k++)
+      expect_queue[k].may_abort = 1'b1;
+    aborted_count = 0;
+    mbist_request(1'b1);
+    for (int k = 0; k < expect_queue.size(); k++)
+      expect_queue[k].may_abort = 1'b1;
+    start = cycle;
+    while (s_axis_tready === 1'b1 && cycle - start < 2000)
+      clk_wait(1);
+    wait_ready(3 * MBIST_LIMIT, "the end of the memory BIST run");
+    drain(30 * 700 + 2000);
+    aborting = 1'b0;
+    mbist_request(1'b0);
+    config_report(first, "memory BIST abort");
+    if (checked_with(first, FLAG_ABORTED, 1) == 0 || checked_with(first, FLAG_ABORTED, 0) == 0)
+      fail($sformatf("ABORTED results checked: %0d at CONFIG 1, %0d at CONFIG 0, expected some of each",
+                     checked_with(first, FLAG_ABORTED, 1), checked_with(first, FLAG_ABORTED, 0)));
+    for (int k = first; k < result_log.size(); k++)
+      if (result_log[k][FLAG_ABORTED] === 1'b1) begin
+        if (result_copy_log[k] != 1)
+          fail($sformatf("the first ABORTED result, swept at the grant, was checked as CONFIG %0d, expected 1",
+                         result_copy_log[k]));
+        break;
+      end
+  endtask
+
+  // copy_unswept: LENGTH and ZERO_NOISE results at both values of CONFIG
+  task automatic test_copy_unswept();
+    int first;
+    configure(CONFIG_WORKLOAD);
+    first = result_log.size();
+    send_mixed(10, CONFIG_WORKLOAD);
+    drain(10 * 700 + 1000);
+    configure(CONFIG_WORKLOAD);
+    send_mixed(10, CONFIG_WORKLOAD);
+    drain(10 * 700 + 1000);
+    config_report(first, "LENGTH and ZERO_NOISE");
+    for (int copy = 0; copy <= 1; copy++)
+      if (checked_with(first, FLAG_LENGTH, copy) == 0 || checked_with(first, FLAG_ZERO_NOISE, copy) == 0)
+        fail($sformatf("CONFIG %0d checked on %0d LENGTH and %0d ZERO_NOISE results, expected some of each",
+                       copy, checked_with(first, FLAG_LENGTH, copy), checked_with(first, FLAG_ZERO_NOISE, copy)));
+  endtask
+
+  // ==========================================================
   //  Run selection
   // ==========================================================
 
   task automatic run_test(string name);
     case (name)
-      "workload":       test_workload();
-      "latency":        test_latency();
-      "mbist":          test_mbist();
-      "mbist_fault":    test_mbist_fault();
-      "stalls":         test_stalls();
-      "edges":          test_edges();
-      "backpressure":   test_backpressure();
-      "config":         test_config();
-      "resets":         test_resets();
-      "malformed":      test_malformed();
-      "tap":            test_tap();
-      "cases":          test_cases();
-      "seq_wrap":       test_seq_wrap();
-      "seq_core_reset": test_seq_core_reset();
-      "seq_ring_reset": test_seq_ring_reset();
-      "seq_tap_reset":  test_seq_tap_reset();
-      "seq_hold":       test_seq_hold();
-      "seq_mbist":      test_seq_mbist();
-      default:          fail($sformatf("unknown test %s", name));
+      "workload":        test_workload();
+      "latency":         test_latency();
+      "mbist":           test_mbist();
+      "mbist_fault":     test_mbist_fault();
+      "stalls":          test_stalls();
+      "edges":           test_edges();
+      "backpressure":    test_backpressure();
+      "config":          test_config();
+      "resets":          test_resets();
+      "malformed":       test_malformed();
+      "tap":             test_tap();
+      "cases":           test_cases();
+      "seq_wrap":        test_seq_wrap();
+      "seq_core_reset":  test_seq_core_reset();
+      "seq_ring_reset":  test_seq_ring_reset();
+      "seq_tap_reset":   test_seq_tap_reset();
+      "seq_hold":        test_seq_hold();
+      "seq_mbist":       test_seq_mbist();
+      "copy_core_reset": test_copy_core_reset();
+      "copy_ring_reset": test_copy_ring_reset();
+      "copy_mbist":      test_copy_mbist();
+      "copy_unswept":    test_copy_unswept();
+      default:           fail($sformatf("unknown test %s", name));
     endcase
   endtask
 
@@ -2251,8 +2563,13 @@
     tap_state            = TLR;
     tap_update_time      = 0;
     tck_fall_time        = 0;
-    config_history.push_back(RESET_CONFIG);
-    config_time.push_back(0);
+    config_checked       = 0;
+    config_unchecked     = 0;
+    ring_was_reset       = 1'b0;
+    config_entry(RESET_CONFIG);
+    reload_index         = 0;
+    config_bit[0]        = 1;
+    config_taken[0]      = 1;
 
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -34,6 +34,10 @@
 at the first result of the case as after a core reset: result ``n`` of the
 file carries ``n mod 16``. A testbench applies ``rst_n`` before each case.
 
+From release 2.2 every result carries ``CONFIG`` 1 in bit 55, since the case
+configuration is the one that the core reloads after that reset. A testbench
+therefore writes the configuration to the ring before ``rst_n``.
+
 The configuration must be loaded through the ring before the first beat and
 is not changed within a case. A testbench should read the beat file as
 65-bit words and the configuration as 80-bit words.
