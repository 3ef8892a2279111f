--- a/tb/dlu_tb.sv
+++ b/tb/dlu_tb.sv
@@ -31,9 +31,18 @@
     forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
   end
 
+  // tck keeps its level for tck_held half periods where a test sets it
+  int tck_held = 0;
+
   initial begin
     #(31.7);
-    forever #(tck_period_ns / 2.0) tck = ~tck;
+    forever begin
+      #(tck_period_ns / 2.0);
+      if (tck_held > 0)
+        tck_held--;
+      else
+        tck = ~tck;
+    end
   end
 
   // ==========================================================
@@ -865,8 +874,8 @@
 
   localparam real TAP_DRIVE_NS = 10.0;
 
-  // Version 2 from release 2.2
-  localparam logic [31:0] IDCODE_VALUE = 32'h2D1A0001;
+  // Version 3 from release 3.1
+  localparam logic [31:0] IDCODE_VALUE = 32'h3D1A0001;
 
   tap_state_t tap_state;
   realtime    tap_update_time;
@@ -926,20 +935,33 @@
       fail("tdo unknown");
   endtask
 
-  // The request register loads on the rising edge that leaves Update-DR
+  // Capture and shift act on the rising edge that leaves the state
   task automatic tap_model_edge(tap_state_t earlier, bit data);
     case (earlier)
-      TLR:      tap_ir = 4'b0001;
       CAP_IR:   tap_ir_shift = 4'b0001;
       SHIFT_IR: tap_ir_shift = {data, tap_ir_shift[3:1]};
-      UPD_IR:   tap_ir = tap_ir_shift;
       CAP_DR:   tap_dr_bit = request_bit;
       SHIFT_DR: tap_dr_bit = data;
-      UPD_DR:   if (tap_ir == 4'b1000) request_update(tap_dr_bit);
       default:  ;
     endcase
   endtask
 
+  // The instruction and the request load on the falling edge in
+  // Update-IR and Update-DR, and Test-Logic-Reset clears both there. The
+  // tracker holds between tap_cycle calls, because every sequence ends
+  // in a state that tms keeps.
+  always @(negedge tck) begin
+    case (tap_state)
+      TLR: begin
+        tap_ir      = 4'b0001;
+        request_bit = 1'b0;
+      end
+      UPD_IR:  tap_ir = tap_ir_shift;
+      UPD_DR:  if (tap_ir == 4'b1000) request_update(tap_dr_bit);
+      default: ;
+    endcase
+  end
+
   task automatic tap_moves(bit [15:0] modes, int count);
     bit out;
     for (int k = 0; k < count; k++)
@@ -978,11 +1000,12 @@
       fail($sformatf("Capture-IR pattern %b, expected 0001", captured));
   endtask
 
-  // The update edge is the sixth rising edge of tck in tap_shift_dr
+  // The update edge is the falling edge after the fifth rising edge of
+  // tck in tap_shift_dr
   task automatic mbist_request(bit value);
     logic [63:0] captured;
     tap_instruction(4'b1000);
-    while (!request_edge_clear(tck_rise_time + 6 * tck_period_ns))
+    while (!request_edge_clear(tck_rise_time + 5.5 * tck_period_ns))
       tap_moves(16'b0, 1);
     tap_shift_dr(64'(value), 1, captured);
   endtask
@@ -1825,8 +1848,8 @@
   localparam int MBIST_LIMIT  = 6000;
 
   // The grant is found from the bench's own clocks and ports. The TAP
-  // loads the request at the rising tck edge that leaves Update-DR, in
-  // cycle C. The synchronizer's second stage is 1 from edge C + 2, and
+  // loads the request at the falling tck edge in Update-DR, in cycle C.
+  // The synchronizer's second stage is 1 from edge C + 2, and
   // s_axis_tready still follows the traffic in cycles C + 2 and C + 3.
   // The grant is the edge after the first cycle from C + 3 that ends with
   // no packet in progress, and s_axis_tready is 0 from it until the run
@@ -2588,7 +2611,7 @@
     mbist_arm(1'b1);
     waits = 0;
     forever begin
-      moment   = tck_rise_time + (3 + waits) * tck_period_ns;
+      moment   = tck_rise_time + (2.5 + waits) * tck_period_ns;
       distance = after ? cycle_offset(moment) : clk_edge_period - cycle_offset(moment);
       if (distance >= 0.05 && distance < REQUEST_CLEAR_NS)
         break;
@@ -2649,7 +2672,7 @@
     realtime offset;
     waits = 0;
     forever begin
-      moment = tck_rise_time + (3 + waits) * tck_period_ns;
+      moment = tck_rise_time + (2.5 + waits) * tck_period_ns;
       offset = cycle_offset(moment);
       if (cycle_at(moment) >= cycle + lead && offset >= 0.25 * clk_edge_period
           && offset <= 0.75 * clk_edge_period)
@@ -2884,6 +2907,241 @@
   endtask
 
   // ==========================================================
+  //  TAP of release 3.1
+  // ==========================================================
+
+  // Loads an instruction from Run-Test/Idle and goes from Update-IR
+  // straight through Select-DR-Scan and Capture-DR into Shift-DR
+  task automatic tap_instruction_to_dr(logic [3:0] code);
+    bit         out;
+    logic [3:0] captured;
+    tap_moves(16'b0011, 4);
+    for (int k = 0; k < 4; k++) begin
+      tap_cycle(k == 3, code[k], out);
+      captured[k] = out;
+    end
+    if (captured !== 4'b0001)
+      fail($sformatf("Capture-IR pattern %b, expected 0001", captured));
+    tap_moves(16'b0011, 4);
+  endtask
+
+  task automatic tap_read_idcode(string when);
+    logic [31:0] captured;
+    bit          out;
+    for (int k = 0; k < 32; k++) begin
+      tap_cycle(k == 31, 1'b0, out);
+      captured[k] = out;
+    end
+    tap_moves(16'b01, 2);
+    if (captured !== IDCODE_VALUE)
+      fail($sformatf("IDCODE %08h %s, expected %08h", captured, when, IDCODE_VALUE));
+  endtask
+
+  // Reads MBIST_CTRL and shifts the bit read back in before the edge
+  // that takes tdi, so that Update-DR leaves the request as it found it.
+  // tdo shows the bit from the falling edge in Shift-DR. The update edge
+  // is placed clear of clk edges as in mbist_request, because a design
+  // that kept a 1 gets it written back as a request.
+  task automatic mbist_ctrl_echo(bit expected, string when);
+    bit out;
+    bit value;
+    tap_instruction(4'b1000);
+    while (!request_edge_clear(tck_rise_time + 5.5 * tck_period_ns))
+      tap_moves(16'b0, 1);
+    tap_moves(16'b001, 3);
+    @(negedge tck);
+    #1;
+    value = tdo;
+    if (value !== expected)
+      fail($sformatf("MBIST_CTRL %b %s, expected %b", value, when, expected));
+    tap_cycle(1'b1, value, out);
+    tap_moves(16'b01, 2);
+  endtask
+
+  // tap_idcode: IDCODE after trst_n and after Test-Logic-Reset, each
+  // entered with another instruction loaded
+  task automatic test_tap_idcode();
+    logic [63:0] captured;
+
+    // Test-Logic-Reset through tms first, from whatever state the test
+    // before this one left the TAP in.
+    tap_reset_by_tms();
+    tap_instruction(4'b1111);
+    tap_reset_by_tms();
+    tap_shift_dr(64'h0, 32, captured);
+    if (captured[31:0] !== IDCODE_VALUE)
+      fail($sformatf("IDCODE %08h after Test-Logic-Reset through tms from BYPASS, expected %08h",
+                     captured[31:0], IDCODE_VALUE));
+
+    // One falling edge of tck in Test-Logic-Reset
+    tap_instruction(4'b1001);
+    tap_moves(16'b0111, 4);
+    tap_shift_dr(64'h0, 32, captured);
+    if (captured[31:0] !== IDCODE_VALUE)
+      fail($sformatf("IDCODE %08h after one tck cycle in Test-Logic-Reset from MBIST_STATUS, expected %08h",
+                     captured[31:0], IDCODE_VALUE));
+
+    tap_instruction(4'b1000);
+    tap_reset(2);
+    tap_idcode_after_release();
+
+    // IDCODE in force at the Capture-DR that follows Update-IR at once
+    tap_instruction(4'b1111);
+    tap_instruction_to_dr(4'b0001);
+    tap_read_idcode("read straight after Update-IR");
+  endtask
+
+  // tap_update: the request loads on the falling edge of tck in
+  // Update-DR. tck is held high in Update-DR for two periods or more,
+  // so that an earlier load would show as a grant, and low after the
+  // falling edge, so that the grant must come before the rising edge
+  // that leaves. The grant is C + 4 from the cycle C of the falling
+  // edge, which lies at the given fraction of a clk cycle.
+  task automatic tap_update_run(real band_low, real band_high);
+    bit          out;
+    int          held;
+    realtime     fall_at;
+    real         offset;
+    longint      fall_cycle;
+    logic [63:0] captured;
+    string       what;
+
+    mbist_request(1'b0);
+    tap_instruction_to_dr(4'b1000);
+    tap_cycle(1'b1, 1'b1, out);
+    tap_cycle(1'b1, 1'b0, out);
+
+    held = 4;
+    forever begin
+      fall_at = tck_rise_time + (held + 1) * tck_period_ns / 2.0;
+      offset  = cycle_offset(fall_at) / clk_edge_period;
+      if (offset >= band_low && offset <= band_high)
+        break;
+      held++;
+    end
+    tck_held   = held;
+    fall_cycle = cycle_at(fall_at);
+    what       = $sformatf("falling edge in Update-DR %0.2f into cycle %0d", offset, fall_cycle);
+
+    while (cycle < fall_cycle) begin
+      clk_wait(1);
+      if (s_axis_tready !== 1'b1) begin
+        fail($sformatf("%s: s_axis_tready 0 in cycle %0d with tck still high in Update-DR", what, cycle));
+        break;
+      end
+    end
+
+    // tck low for three periods and a half, then Run-Test/Idle
+    wait (tck === 1'b0);
+    #1;
+    tck_held = 6;
+    if (run_state != RUN_PENDING || run_request != fall_cycle)
+      fail($sformatf("%s: the bench saw the request rise in cycle %0d", what, run_request));
+    tap_cycle(1'b0, 1'b0, out);
+    if (run_first_low != fall_cycle + 4)
+      fail($sformatf("%s: s_axis_tready 0 from cycle %0d, expected C + 4 = %0d", what, run_first_low,
+                     fall_cycle + 4));
+    if (run_first_low < 0 || run_first_low >= cycle_at(tck_rise_time))
+      fail($sformatf("%s: no grant before the rising edge that leaves Update-DR in cycle %0d", what,
+                     cycle_at(tck_rise_time)));
+    $display("tap_update: %s, s_axis_tready 0 from cycle %0d, rising edge out of Update-DR in cycle %0d",
+             what, run_first_low, cycle_at(tck_rise_time));
+
+    mbist_wait_run(what);
+    mbist_judge(what);
+    tap_instruction(4'b1000);
+    tap_shift_dr(64'd1, 1, captured);
+    if (captured[0] !== 1'b1)
+      fail($sformatf("%s: MBIST_CTRL %b after the run, expected the 1 loaded in Update-DR", what, captured[0]));
+    mbist_check_status(1'b1, 12'd0, "after a request loaded with tck held");
+    mbist_request(1'b0);
+  endtask
+
+  task automatic test_tap_update();
+    configure(CONFIG_WORKLOAD);
+    tap_update_run(0.15, 0.45);
+    tap_update_run(0.55, 0.85);
+  endtask
+
+  // request_clear: Test-Logic-Reset through tms clears a request at
+  // 1 and keeps the status of the finished run, and a core reset after
+  // it starts no run. The shortest visit has one falling edge of tck in
+  // the state.
+  task automatic request_clear_run(bit shortest);
+    int     first;
+    int     aborted;
+    longint released;
+    string  how;
+
+    how = shortest ? "one tck cycle in Test-Logic-Reset" : "Test-Logic-Reset through tms";
+    mbist_request(1'b1);
+    mbist_wait_run({"run before ", how});
+    mbist_judge({"run before ", how});
+    if (shortest)
+      tap_moves(16'b0111, 4);
+    else
+      tap_reset_by_tms();
+    mbist_ctrl_echo(1'b0, {"after ", how});
+    mbist_check_status(1'b1, 12'd0, {"after ", how});
+
+    core_reset(4);
+    released = cycle;
+    wait_ready(400, {"configuration reload after ", how});
+    first = result_log.size();
+    send_random(4, CONFIG_WORKLOAD);
+    drain(4 * 700);
+    aborted = 0;
+    for (int k = first; k < result_log.size(); k++)
+      if (result_log[k][FLAG_ABORTED] === 1'b1)
+        aborted++;
+    if (aborted > 0)
+      fail($sformatf("%0d of %0d results ABORTED after rst_n that followed %s", aborted,
+                     result_log.size() - first, how));
+    if (cycle - released > 4 * 600 + 600)
+      fail($sformatf("4 detections took %0d cycles after rst_n that followed %s", cycle - released, how));
+    mbist_check_status(1'b0, 12'd0, {"after rst_n that followed ", how});
+  endtask
+
+  task automatic test_request_clear();
+    configure(CONFIG_WORKLOAD);
+    request_clear_run(1'b0);
+    request_clear_run(1'b1);
+  endtask
+
+  // mbist_tap_reset: Test-Logic-Reset through tms in a run on a memory
+  // with a stuck bit. The run goes on to its end, its status is read
+  // after it, and the cleared request starts no run at rst_n.
+  task automatic test_mbist_tap_reset();
+    int     index;
+    longint cycles;
+    longint low_cycles;
+    index = 7;
+    void'($value$plusargs("fault_index=%d", index));
+    configure(CONFIG_WORKLOAD);
+    mbist_request(1'b0);
+    mbist_request(1'b1);
+    fork
+      mbist_run_cycles(tap_update_time, cycles, low_cycles);
+      begin
+        repeat (20) tap_align();
+        tap_reset_by_tms();
+        repeat (20) tap_align();
+        mbist_check_status(1'b0, 12'd0, "in a run after Test-Logic-Reset through tms");
+      end
+    join
+    if (low_cycles < MARCH_CYCLES)
+      fail($sformatf("run with Test-Logic-Reset through tms lasted %0d cycles, a March C- run needs %0d",
+                     low_cycles, MARCH_CYCLES));
+    mbist_judge("run with Test-Logic-Reset through tms");
+    mbist_check_status(1'b1, 12'(1) << index, "after Test-Logic-Reset through tms in a run");
+    mbist_ctrl_echo(1'b0, "after Test-Logic-Reset through tms in a run");
+
+    core_reset(4);
+    wait_ready(400, "configuration reload after Test-Logic-Reset through tms in a run");
+    mbist_check_status(1'b0, 12'd0, "after rst_n that followed the run");
+  endtask
+
+  // ==========================================================
   //  cases
   // ==========================================================
 
@@ -3461,6 +3719,10 @@
   always @(test_event) if (test_running == "copy_unswept")    begin seed_process(test_running); test_copy_unswept();    test_busy = 1'b0; end
   always @(test_event) if (test_running == "tap_after_reset") begin seed_process(test_running); test_tap_after_reset(); test_busy = 1'b0; end
   always @(test_event) if (test_running == "request_edges")   begin seed_process(test_running); test_request_edges();   test_busy = 1'b0; end
+  always @(test_event) if (test_running == "tap_idcode")      begin seed_process(test_running); test_tap_idcode();      test_busy = 1'b0; end
+  always @(test_event) if (test_running == "tap_update")      begin seed_process(test_running); test_tap_update();      test_busy = 1'b0; end
+  always @(test_event) if (test_running == "request_clear")   begin seed_process(test_running); test_request_clear();   test_busy = 1'b0; end
+  always @(test_event) if (test_running == "mbist_tap_reset") begin seed_process(test_running); test_mbist_tap_reset(); test_busy = 1'b0; end
 
   task automatic run_test(string name);
     if (!test_known(name)) begin
@@ -3500,6 +3762,10 @@
       "copy_unswept":    return 1'b1;
       "tap_after_reset": return 1'b1;
       "request_edges":   return 1'b1;
+      "tap_idcode":      return 1'b1;
+      "tap_update":      return 1'b1;
+      "request_clear":   return 1'b1;
+      "mbist_tap_reset": return 1'b1;
       default:           return 1'b0;
     endcase
   endfunction
--- a/tests/tap/dlu_tap_timing_tb.sv
+++ b/tests/tap/dlu_tap_timing_tb.sv
@@ -2,13 +2,10 @@
 //  dlu_tap_timing_tb.sv   TAP steps against IEEE 1149.1
 // ============================================================
 //
-// Checks, on the RTL of the whole block, each step where the TAP's
-// timing departs from IEEE 1149.1 as the Interface Specification,
-// section 6.3, lists it, and the cycle in which the core sees a run
-// request that is still 1 when rst_n is released (section 7.3). The
-// TAP's registers are read through the hierarchy, so the bench runs on
-// the RTL only. It ends with "TAP CHECK PASS", or stops with
-// "TAP CHECK FAIL".
+// On the RTL the TAP's registers are read through the hierarchy. With
+// NETLIST defined the bench runs on a gate-level netlist and checks
+// only what the ports show. It ends with "TAP CHECK PASS", or stops
+// with "TAP CHECK FAIL".
 
 `timescale 1ns/1ps
 
@@ -42,20 +39,47 @@
   int          errors = 0;
   int          checks = 0;
   int          edges = 0;
+  realtime     clk_rise_time = 0.0;
 
-  localparam logic [3:0] IR_IDCODE     = 4'b0001;
-  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
-  localparam logic [3:0] TEST_LOGIC_RESET = 4'h0;
-  localparam logic [3:0] UPDATE_DR        = 4'h8;
-  localparam logic [3:0] UPDATE_IR        = 4'hF;
+  localparam logic [3:0]  IR_IDCODE        = 4'b0001;
+  localparam logic [3:0]  IR_MBIST_CTRL    = 4'b1000;
+  localparam logic [3:0]  IR_MBIST_STATUS  = 4'b1001;
+  localparam logic [3:0]  IR_BYPASS        = 4'b1111;
+  localparam logic [3:0]  TEST_LOGIC_RESET = 4'h0;
+  localparam logic [3:0]  UPDATE_DR        = 4'h8;
+  localparam logic [3:0]  UPDATE_IR        = 4'hF;
+  localparam logic [31:0] IDCODE_VALUE     = 32'h3D1A0001;
+  localparam real         CLK_PERIOD       = 6.666;
+  localparam int          MARCH_CYCLES     = 5120;
+  localparam int          MBIST_LIMIT      = 6000;
 
   dlu dut (.*);
 
-  // Release 3.0's core clock; ring_clk and tck at 50 ns
+  // Release 3.0's core clock; ring_clk and tck at 50 ns. tck keeps its
+  // level for tck_held half periods where the bench sets it.
+  int tck_held = 0;
+
   always #3.333 clk = ~clk;
   always #25.0 ring_clk = ~ring_clk;
-  always #25.0 tck = ~tck;
-  always @(posedge clk) edges <= edges + 1;
+
+  always begin
+    #25.0;
+    if (tck_held > 0)
+      tck_held--;
+    else
+      tck = ~tck;
+  end
+
+  always @(posedge clk) begin
+    edges <= edges + 1;
+    clk_rise_time = $realtime;
+  end
+
+  // Rising edges of the moved flops' clock
+  int clock_rises = 0;
+`ifndef NETLIST
+  always @(posedge dut.u_tap.tck_out) clock_rises++;
+`endif
 
   task automatic expect_value(input string name, input logic [3:0] got, input logic [3:0] want);
     checks++;
@@ -67,6 +91,16 @@
     end
   endtask
 
+  task automatic expect_word(input string name, input logic [31:0] got, input logic [31:0] want);
+    checks++;
+    if (got !== want) begin
+      errors++;
+      $display("FAIL tap: %s: %08h, expected %08h", name, got, want);
+    end else begin
+      $display("PASS tap: %s: %08h", name, got);
+    end
+  endtask
+
   // One TAP step: tms and tdi change at the falling edge, as a tester
   // drives them (at once where tck is already low), and the step ends
   // 1 ns after the rising edge.
@@ -80,23 +114,225 @@
     #1;
   endtask
 
-  // From Run-Test/Idle, load MBIST_CTRL, ending in Update-IR 1 ns after
-  // its falling edge.
-  task automatic load_ctrl_to_update_ir();
+  // From Run-Test/Idle, load an instruction, ending 1 ns after the
+  // rising edge into Update-IR
+  task automatic ir_to_update(input logic [3:0] code);
     step(1'b1, 1'b0);  // Select-DR-Scan
     step(1'b1, 1'b0);  // Select-IR-Scan
     step(1'b0, 1'b0);  // Capture-IR
     step(1'b0, 1'b0);  // Shift-IR
-    step(1'b0, 1'b0);  // bit 0
-    step(1'b0, 1'b0);  // bit 1
-    step(1'b0, 1'b0);  // bit 2
-    step(1'b1, 1'b1);  // bit 3, Exit1-IR
+    for (int n = 0; n < 4; n++) begin
+      step(n == 3, code[n]);
+    end
     step(1'b1, 1'b0);  // Update-IR
-    @(negedge tck);
+  endtask
+
+  task automatic scan_ir(input logic [3:0] code);
+    ir_to_update(code);
+    step(1'b0, 1'b0);  // Run-Test/Idle
+  endtask
+
+  // From Run-Test/Idle, shift a data register, reading tdo 1 ns after
+  // each falling edge in Shift-DR, and end in Run-Test/Idle. With echo
+  // each bit read is shifted back in, so that Update-DR leaves the
+  // register as it was.
+  task automatic scan_dr(input int length, input logic [31:0] value, output logic [31:0] read,
+                         input bit echo = 1'b0);
+    read = '0;
+    step(1'b1, 1'b0);  // Select-DR-Scan
+    step(1'b0, 1'b0);  // Capture-DR
+    step(1'b0, 1'b0);  // Shift-DR
+    for (int n = 0; n < length; n++) begin
+      @(negedge tck);
+      #1;
+      read[n] = tdo;
+      step(n == length - 1, echo ? tdo : value[n]);
+    end
+    step(1'b1, 1'b0);  // Update-DR
+    step(1'b0, 1'b0);  // Run-Test/Idle
+  endtask
+
+  task automatic read_status(output logic [12:0] status);
+    logic [31:0] read;
+    scan_ir(IR_MBIST_STATUS);
+    scan_dr(13, 32'd0, read);
+    status = read[12:0];
+  endtask
+
+  // Half periods to hold tck after the present edge, two periods or
+  // more, so that the next edge lies 1.5 ns or more from a clk edge
+  function automatic int hold_clear_of_clk();
+    int      held;
+    realtime moment;
+    real     offset;
+    held = 4;
+    forever begin
+      moment = $realtime - 1.0 + (held + 1) * 25.0;
+      offset = moment - clk_rise_time;
+      offset = offset - CLK_PERIOD * $floor(offset / CLK_PERIOD);
+      if (offset >= 1.5 && offset <= CLK_PERIOD - 1.5)
+        return held;
+      held++;
+    end
+  endfunction
+
+  // s_axis_tready must rise within the configuration load
+  task automatic wait_ready(input string name);
+    int start;
+    start = edges;
+    while (s_axis_tready !== 1'b1 && edges - start < 400) begin
+      @(posedge clk);
+      #1;
+    end
+    expect_value(name, {3'b0, s_axis_tready}, 4'd1);
+  endtask
+
+  // Cycles with s_axis_tready at 0 from now until it returns
+  task automatic wait_run(output int low);
+    low = 0;
+    while (s_axis_tready !== 1'b1 && low < 3 * MBIST_LIMIT) begin
+      @(posedge clk);
+      #1;
+      low++;
+    end
+  endtask
+
+  int          k;
+  int          c;
+  int          low;
+  bit          early;
+  logic [31:0] read;
+  logic [12:0] status;
+
+  // ============================================================
+  //  test_mode changes
+  // ============================================================
+
+  // Instruction and request that the TAP must hold, and the case number
+  logic [3:0]  ir_now;
+  logic        request_now;
+  int          rule_case = 0;
+
+  // A change of test_mode to the level of tck is a rising edge of the
+  // moved flops' clock (section 6.3). The check is made 1 ns later.
+  task automatic change_test_mode(input logic value, input string where);
+    int    rises;
+    string name;
+    rises = clock_rises;
+    name  = $sformatf("test_mode case %0d: %0d to %0d with tck %s %s", rule_case, !value, value,
+                      tck ? "high" : "low", where);
+    test_mode = value;
     #1;
+`ifndef NETLIST
+    checks++;
+    if (dut.u_tap.ir !== ir_now || dut.u_tap.request !== request_now
+        || clock_rises - rises != (value === tck)) begin
+      errors++;
+      $display("FAIL tap: %s: instruction %b, request %b, %0d rising edges, expected %b, %b, %0d", name,
+               dut.u_tap.ir, dut.u_tap.request, clock_rises - rises, ir_now, request_now, value === tck);
+    end else begin
+      $display("PASS tap: %s: instruction %b, request %b, %0d rising edges", name, ir_now, request_now,
+               clock_rises - rises);
+    end
+`endif
   endtask
 
-  int k;
+  // Watches edges C + 1 to C + 6 from the present cycle C and gives the
+  // first n with s_axis_tready 0 after it, 0 for none, or 15 where tck
+  // moved meanwhile
+  task automatic grant_edge(output int first);
+    logic level;
+    level = tck;
+    first = 0;
+    for (int n = 1; n <= 6; n++) begin
+      @(posedge clk);
+      #1;
+      if (tck !== level)
+        first = 15;
+      else if (first == 0 && s_axis_tready !== 1'b1)
+        first = n;
+    end
+  endtask
+
+  // From Run-Test/Idle, the TAP goes to Update-IR or Update-DR with
+  // value and test_mode at mode, and tck is held at level there while
+  // test_mode changes. The update is pending unless the falling edge has
+  // loaded it (test_mode 0, tck low). A change to the level of tck loads
+  // it at once, and a request of 1 so loaded is granted at C + 4 with tck
+  // still held.
+  task automatic rule_run(input bit on_dr, input logic mode, input logic level, input logic [3:0] value);
+    string where;
+    bit    loaded;
+    int    first;
+
+    rule_case++;
+    where = on_dr ? $sformatf("in Update-DR with bit %b", value[0]) : $sformatf("in Update-IR with %b", value);
+    if (mode) begin
+      @(negedge tck);
+      #1;
+      change_test_mode(1'b1, "in Run-Test/Idle");
+    end
+    if (on_dr) begin
+      step(1'b1, 1'b0);      // Select-DR-Scan
+      step(1'b0, 1'b0);      // Capture-DR
+      step(1'b0, 1'b0);      // Shift-DR
+      step(1'b1, value[0]);  // Exit1-DR
+      step(1'b1, 1'b0);      // Update-DR
+    end else begin
+      ir_to_update(value);
+    end
+    if (!level) begin
+      @(negedge tck);
+      #1;
+    end
+    tck_held = hold_clear_of_clk();
+    @(posedge clk);
+    #3.0;
+    c = edges;
+
+    loaded = !(mode && level);
+    if (loaded && on_dr)
+      request_now = value[0];
+    else if (loaded)
+      ir_now = value;
+    change_test_mode(!mode, where);
+
+    // Back to test_mode 0 with tck high. After 0 to 1 with tck high the
+    // return waits two clk edges, so that a load at the return instead
+    // of the change would move the grant.
+    if (!mode && level) begin
+      fork
+        if (on_dr)
+          grant_edge(first);
+        begin
+          repeat (2) @(posedge clk);
+          #3.0;
+          change_test_mode(1'b0, {where, ", back"});
+        end
+      join
+    end else if (on_dr && value[0]) begin
+      grant_edge(first);
+    end
+    if (on_dr && value[0])
+      expect_value($sformatf("test_mode case %0d: first edge C + n with s_axis_tready 0, tck held %s (0 for none)",
+                             rule_case, level ? "high" : "low"), 4'(first), loaded ? 4'd4 : 4'd0);
+
+    step(1'b0, 1'b0);  // Run-Test/Idle
+    if (!loaded && on_dr)
+      request_now = value[0];
+    else if (!loaded)
+      ir_now = value;
+    if (!mode && !level)
+      change_test_mode(1'b0, "in Run-Test/Idle");
+
+    // A request of 1 starts a run, which ends before the next case
+    if (on_dr && value[0]) begin
+      repeat (10) @(posedge clk);
+      wait_run(low);
+      scan_dr(1, 32'd0, read);
+      request_now = 1'b0;
+    end
+  endtask
 
   initial begin
     rst_n = 1'b0;
@@ -110,64 +346,162 @@
     @(posedge clk);
     rst_n <= 1'b1;
     step(1'b0, 1'b0);  // Run-Test/Idle
+    wait_ready("s_axis_tready after the configuration load");
 
-    // Update-IR: the instruction loads on the rising edge that leaves it
-    load_ctrl_to_update_ir();
-    expect_value("Update-IR state at its falling edge", dut.u_tap.state, UPDATE_IR);
-    expect_value("instruction at the falling edge in Update-IR", dut.u_tap.ir, IR_IDCODE);
-    step(1'b0, 1'b0);  // Run-Test/Idle
-    expect_value("instruction after the rising edge that leaves Update-IR", dut.u_tap.ir, IR_MBIST_CTRL);
+    // IDCODE version 3 after trst_n
+    scan_dr(32, 32'd0, read);
+    expect_word("IDCODE after trst_n", read, IDCODE_VALUE);
+
+    // Update-IR: the instruction loads on the falling edge, with tck
+    // held high for two periods before it
+    ir_to_update(IR_MBIST_CTRL);
+    tck_held = 4;
+`ifndef NETLIST
+    expect_value("Update-IR state after its rising edge", dut.u_tap.state, UPDATE_IR);
+    expect_value("instruction after the rising edge into Update-IR", dut.u_tap.ir, IR_IDCODE);
+    #100;
+    expect_value("instruction with tck held high in Update-IR", dut.u_tap.ir, IR_IDCODE);
+`endif
+    @(negedge tck);
+    #1;
+`ifndef NETLIST
+    expect_value("instruction 1 ns after the falling edge in Update-IR", dut.u_tap.ir, IR_MBIST_CTRL);
+`endif
 
-    // Update-DR: the request loads on the rising edge that leaves it
+    // Update-DR straight from Update-IR: the request loads on the
+    // falling edge, and the grant follows at C + 4 from its cycle C
     step(1'b1, 1'b0);  // Select-DR-Scan
+`ifndef NETLIST
+    expect_value("instruction after the rising edge that leaves Update-IR", dut.u_tap.ir, IR_MBIST_CTRL);
+`endif
     step(1'b0, 1'b0);  // Capture-DR
     step(1'b0, 1'b0);  // Shift-DR
     step(1'b1, 1'b1);  // bit 0 = 1, Exit1-DR
     step(1'b1, 1'b0);  // Update-DR
-    @(negedge tck);
-    #1;
-    expect_value("Update-DR state at its falling edge", dut.u_tap.state, UPDATE_DR);
-    expect_value("request at the falling edge in Update-DR", {3'b0, dut.u_tap.request}, 4'd0);
+    tck_held = hold_clear_of_clk();
+`ifndef NETLIST
+    expect_value("Update-DR state after its rising edge", dut.u_tap.state, UPDATE_DR);
+    expect_value("request after the rising edge into Update-DR", {3'b0, dut.u_tap.request}, 4'd0);
+`endif
+    early = 1'b0;
+    while (tck === 1'b1) begin
+      @(posedge clk or negedge tck);
+      #1;
+      if (tck === 1'b1 && s_axis_tready !== 1'b1)
+        early = 1'b1;
+    end
+    expect_value("s_axis_tready 0 with tck held high in Update-DR", {3'b0, early}, 4'd0);
+    c = edges;
+    tck_held = 8;
+    $display("INFO tap: falling edge in Update-DR in cycle C = %0d", c);
+`ifndef NETLIST
+    expect_value("request 1 ns after the falling edge in Update-DR", {3'b0, dut.u_tap.request}, 4'd1);
+`endif
+    for (int n = 1; n <= 6; n++) begin
+      @(posedge clk);
+      #1;
+      expect_value($sformatf("s_axis_tready after edge C + %0d, tck low", n), {3'b0, s_axis_tready},
+                   (n >= 4) ? 4'd0 : 4'd1);
+`ifndef NETLIST
+      expect_value($sformatf("mbist_request after edge C + %0d", n), {3'b0, dut.mbist_request},
+                   (n >= 2) ? 4'd1 : 4'd0);
+      expect_value($sformatf("grant after edge C + %0d", n),
+                   {3'b0, dut.u_store.bist_state == dut.u_store.GRANTED}, (n == 4 || n == 5) ? 4'd1 : 4'd0);
+`endif
+    end
     step(1'b0, 1'b0);  // Run-Test/Idle
+`ifndef NETLIST
     expect_value("request after the rising edge that leaves Update-DR", {3'b0, dut.u_tap.request}, 4'd1);
+`endif
 
-    // Test-Logic-Reset through tms: the instruction becomes IDCODE at the
-    // first rising edge in the state, and the request is kept
+    // Test-Logic-Reset through tms during the run: the instruction
+    // becomes IDCODE and the request 0 at the falling edge there, and
+    // the run goes on
+    repeat (10) step(1'b0, 1'b0);
     step(1'b1, 1'b0);  // Select-DR-Scan
     step(1'b1, 1'b0);  // Select-IR-Scan
     step(1'b1, 1'b0);  // Test-Logic-Reset
+`ifndef NETLIST
     expect_value("state after three tms ones from Run-Test/Idle", dut.u_tap.state, TEST_LOGIC_RESET);
-    expect_value("instruction in the first cycle of Test-Logic-Reset", dut.u_tap.ir, IR_MBIST_CTRL);
+    expect_value("instruction after the rising edge into Test-Logic-Reset", dut.u_tap.ir, IR_MBIST_CTRL);
+    expect_value("request after the rising edge into Test-Logic-Reset", {3'b0, dut.u_tap.request}, 4'd1);
+`endif
+    @(negedge tck);
+    #1;
+`ifndef NETLIST
+    expect_value("instruction 1 ns after the falling edge in Test-Logic-Reset", dut.u_tap.ir, IR_IDCODE);
+    expect_value("request 1 ns after the falling edge in Test-Logic-Reset", {3'b0, dut.u_tap.request}, 4'd0);
+`endif
     expect_value("tdo in Test-Logic-Reset", {3'b0, tdo}, 4'd0);
-    step(1'b1, 1'b0);  // stays
-    expect_value("instruction after the first rising edge in Test-Logic-Reset", dut.u_tap.ir, IR_IDCODE);
-    step(1'b1, 1'b0);
-    expect_value("request after Test-Logic-Reset through tms", {3'b0, dut.u_tap.request}, 4'd1);
-
-    // rst_n released with the request at 1: the reset synchronizer ends
-    // the core reset after the edge of K + 2, and the request's
-    // synchronizer gives 1 from R = K + 4; the grant is R + 2
+    repeat (3) step(1'b1, 1'b0);
+    step(1'b0, 1'b0);  // Run-Test/Idle
+    expect_value("s_axis_tready in the run after Test-Logic-Reset", {3'b0, s_axis_tready}, 4'd0);
+    scan_dr(32, 32'd0, read);
+    expect_word("IDCODE after Test-Logic-Reset through tms from MBIST_CTRL", read, IDCODE_VALUE);
+    wait_run(low);
+    $display("INFO tap: s_axis_tready back %0d cycles after C + 4", edges - c - 4);
+    expect_value("run ended, March C- length or more from the grant",
+                 {3'b0, edges - c - 4 >= MARCH_CYCLES && edges - c <= MBIST_LIMIT}, 4'd1);
+    read_status(status);
+    expect_value("MBIST_STATUS done after the run", {3'b0, status[0]}, 4'd1);
+    expect_word("MBIST_STATUS fail bits after the run", {20'd0, status[12:1]}, 32'd0);
+    scan_ir(IR_MBIST_CTRL);
+    scan_dr(1, 32'd0, read, 1'b1);
+    expect_value("MBIST_CTRL after Test-Logic-Reset through tms", {3'b0, read[0]}, 4'd0);
+
+    // rst_n after the request was cleared: no run
     @(posedge clk);
     rst_n <= 1'b0;
     repeat (6) @(posedge clk);
     #3.0;
     rst_n = 1'b1;
     k = edges;
-    $display("INFO tap: rst_n released in cycle K = %0d", k);
+    $display("INFO tap: rst_n released in cycle K = %0d, request 0", k);
+    for (int n = 1; n <= 7; n++) begin
+      @(posedge clk);
+      #1;
+`ifndef NETLIST
+      expect_value($sformatf("request 0: mbist_request after edge K + %0d", n), {3'b0, dut.mbist_request}, 4'd0);
+      expect_value($sformatf("request 0: grant after edge K + %0d", n),
+                   {3'b0, dut.u_store.bist_state == dut.u_store.GRANTED}, 4'd0);
+`endif
+    end
+    wait_ready("s_axis_tready after rst_n with the request cleared");
+
+    // rst_n released with a request written since Test-Logic-Reset: the
+    // reset synchronizer ends the core reset after the edge of K + 2,
+    // and the request's synchronizer gives 1 from R = K + 4; the grant
+    // is R + 2
+    @(posedge clk);
+    rst_n <= 1'b0;
+    scan_ir(IR_MBIST_CTRL);
+    scan_dr(1, 32'd1, read);
+    @(posedge clk);
+    #3.0;
+    rst_n = 1'b1;
+    k = edges;
+    $display("INFO tap: rst_n released in cycle K = %0d, request 1", k);
     for (int n = 1; n <= 7; n++) begin
       @(posedge clk);
       #1;
+`ifndef NETLIST
       expect_value($sformatf("core reset released after edge K + %0d", n), {3'b0, dut.core_rst_n},
                    (n >= 2) ? 4'd1 : 4'd0);
       expect_value($sformatf("mbist_request after edge K + %0d", n), {3'b0, dut.mbist_request},
                    (n >= 4) ? 4'd1 : 4'd0);
       expect_value($sformatf("grant after edge K + %0d", n),
                    {3'b0, dut.u_store.bist_state == dut.u_store.GRANTED}, (n == 6 || n == 7) ? 4'd1 : 4'd0);
+`endif
       expect_value($sformatf("s_axis_tready after edge K + %0d", n), {3'b0, s_axis_tready}, 4'd0);
     end
+    wait_run(low);
+    expect_value("run after rst_n with the request at 1, March C- length or more",
+                 {3'b0, edges - k - 6 >= MARCH_CYCLES && edges - k <= MBIST_LIMIT + 100}, 4'd1);
+    read_status(status);
+    expect_value("MBIST_STATUS done after the run that follows rst_n", {3'b0, status[0]}, 4'd1);
 
     // tdo with test_mode 0: bit 0 of IDCODE at the falling edge in Shift-DR
-    step(1'b0, 1'b0);  // Run-Test/Idle
+    scan_ir(IR_IDCODE);
     step(1'b1, 1'b0);  // Select-DR-Scan
     step(1'b0, 1'b0);  // Capture-DR
     step(1'b0, 1'b0);  // Shift-DR
@@ -182,8 +516,17 @@
     step(1'b1, 1'b0);  // Update-DR
     step(1'b0, 1'b0);  // Run-Test/Idle
 
-    // tdo with test_mode 1: bit 0 from the rising edge that ends the
-    // first Shift-DR cycle
+    // test_mode 1, with the request at 0 and the core held in reset so
+    // that no run starts: tdo, the instruction and the request take the
+    // rising edge of tck. test_mode rises with tck low and falls with
+    // tck high (section 6.3).
+    scan_ir(IR_MBIST_CTRL);
+    scan_dr(1, 32'd0, read);
+    @(posedge clk);
+    rst_n <= 1'b0;
+    scan_ir(IR_IDCODE);
+    @(negedge tck);
+    #1;
     test_mode = 1'b1;
     step(1'b1, 1'b0);  // Select-DR-Scan
     step(1'b0, 1'b0);  // Capture-DR
@@ -196,19 +539,173 @@
     step(1'b1, 1'b0);  // Exit1-DR
     step(1'b1, 1'b0);  // Update-DR
     step(1'b0, 1'b0);  // Run-Test/Idle
+    ir_to_update(IR_MBIST_CTRL);
+    @(negedge tck);
+    #1;
+`ifndef NETLIST
+    expect_value("test_mode 1: instruction at the falling edge in Update-IR", dut.u_tap.ir, IR_IDCODE);
+`endif
+    step(1'b1, 1'b0);  // Select-DR-Scan
+`ifndef NETLIST
+    expect_value("test_mode 1: instruction after the rising edge that leaves Update-IR", dut.u_tap.ir,
+                 IR_MBIST_CTRL);
+`endif
+    step(1'b0, 1'b0);  // Capture-DR
+    step(1'b0, 1'b0);  // Shift-DR
+    step(1'b1, 1'b1);  // Exit1-DR, bit 0 = 1
+    step(1'b1, 1'b0);  // Update-DR
+    @(negedge tck);
+    #1;
+`ifndef NETLIST
+    expect_value("test_mode 1: request at the falling edge in Update-DR", {3'b0, dut.u_tap.request}, 4'd0);
+`endif
+    step(1'b0, 1'b0);  // Run-Test/Idle
+`ifndef NETLIST
+    expect_value("test_mode 1: request after the rising edge that leaves Update-DR",
+                 {3'b0, dut.u_tap.request}, 4'd1);
+`endif
+
+    // Both loads at the ports before the clear. test_mode falls with tck
+    // high for the read and rises again with tck low. MBIST_CTRL read with
+    // echo gives all ones, which neither IDCODE nor BYPASS can give.
+    test_mode = 1'b0;
+    scan_dr(32, 32'd0, read, 1'b1);
+    expect_word("MBIST_CTRL loaded with test_mode 1, before Test-Logic-Reset", read, 32'hFFFFFFFF);
+    @(negedge tck);
+    #1;
+    test_mode = 1'b1;
+
+    step(1'b1, 1'b0);  // Select-DR-Scan
+    step(1'b1, 1'b0);  // Select-IR-Scan
+    step(1'b1, 1'b0);  // Test-Logic-Reset
+    @(negedge tck);
+    #1;
+`ifndef NETLIST
+    expect_value("test_mode 1: instruction at the first falling edge in Test-Logic-Reset", dut.u_tap.ir,
+                 IR_MBIST_CTRL);
+    expect_value("test_mode 1: request at the first falling edge in Test-Logic-Reset",
+                 {3'b0, dut.u_tap.request}, 4'd1);
+`endif
+    step(1'b1, 1'b0);  // stays
+`ifndef NETLIST
+    expect_value("test_mode 1: instruction after the first rising edge in Test-Logic-Reset", dut.u_tap.ir,
+                 IR_IDCODE);
+    expect_value("test_mode 1: request after the first rising edge in Test-Logic-Reset",
+                 {3'b0, dut.u_tap.request}, 4'd0);
+`endif
+    step(1'b0, 1'b0);  // Run-Test/Idle
     test_mode = 1'b0;
 
+    // The same clear at the ports. The IDCODE read shifts every bit back
+    // in, so that a TAP left on MBIST_CTRL keeps its request for the
+    // read that follows.
+    scan_dr(32, 32'd0, read, 1'b1);
+    expect_word("IDCODE after Test-Logic-Reset through tms with test_mode 1", read, IDCODE_VALUE);
+    scan_ir(IR_MBIST_CTRL);
+    scan_dr(1, 32'd0, read, 1'b1);
+    expect_value("MBIST_CTRL after Test-Logic-Reset through tms with test_mode 1", {3'b0, read[0]}, 4'd0);
+
+    // trst_n with test_mode 1, after MBIST_CTRL and a request of 1 were
+    // loaded in test mode and read at the ports as above. test_mode stays
+    // 1 until Run-Test/Idle, so the rising edge in Test-Logic-Reset clears
+    // too, and the ports see either clear.
+    scan_ir(IR_IDCODE);
+    @(negedge tck);
+    #1;
+    test_mode = 1'b1;
+    scan_ir(IR_MBIST_CTRL);
+    scan_dr(1, 32'd1, read);
+    test_mode = 1'b0;
+    scan_dr(32, 32'd0, read, 1'b1);
+    expect_word("MBIST_CTRL loaded with test_mode 1, before trst_n", read, 32'hFFFFFFFF);
+    @(negedge tck);
+    #1;
+    test_mode = 1'b1;
+    #10;
+    trst_n = 1'b0;
+    #1;
+`ifndef NETLIST
+    expect_value("test_mode 1: instruction 1 ns after trst_n falls", dut.u_tap.ir, IR_IDCODE);
+    expect_value("test_mode 1: request 1 ns after trst_n falls", {3'b0, dut.u_tap.request}, 4'd0);
+`endif
+    repeat (2) @(posedge tck);
+    @(negedge tck);
+    trst_n <= 1'b1;
+    step(1'b0, 1'b0);  // Run-Test/Idle
+    test_mode = 1'b0;
+    scan_dr(32, 32'd0, read, 1'b1);
+    expect_word("IDCODE after trst_n with test_mode 1", read, IDCODE_VALUE);
+    scan_ir(IR_MBIST_CTRL);
+    scan_dr(1, 32'd0, read, 1'b1);
+    expect_value("MBIST_CTRL after trst_n with test_mode 1", {3'b0, read[0]}, 4'd0);
+
+    @(posedge clk);
+    rst_n <= 1'b1;
+    wait_ready("s_axis_tready after test_mode 1");
+
+    // IDCODE after Test-Logic-Reset through tms from BYPASS
+    scan_ir(IR_BYPASS);
+    repeat (5) step(1'b1, 1'b0);
+    step(1'b0, 1'b0);  // Run-Test/Idle
+    scan_dr(32, 32'd0, read);
+    expect_word("IDCODE after Test-Logic-Reset through tms from BYPASS", read, IDCODE_VALUE);
+
     // trst_n: instruction and request cleared at once, between edges
-    load_ctrl_to_update_ir();
-    step(1'b0, 1'b0);  // Run-Test/Idle, MBIST_CTRL
+    scan_ir(IR_MBIST_CTRL);
+    scan_dr(1, 32'd1, read);
+`ifndef NETLIST
     expect_value("instruction before trst_n", dut.u_tap.ir, IR_MBIST_CTRL);
     expect_value("request before trst_n", {3'b0, dut.u_tap.request}, 4'd1);
+`endif
     #10;
     trst_n = 1'b0;
     #1;
+`ifndef NETLIST
     expect_value("state 1 ns after trst_n falls", dut.u_tap.state, TEST_LOGIC_RESET);
     expect_value("instruction 1 ns after trst_n falls", dut.u_tap.ir, IR_IDCODE);
     expect_value("request 1 ns after trst_n falls", {3'b0, dut.u_tap.request}, 4'd0);
+`endif
+    repeat (2) @(posedge tck);
+    @(negedge tck);
+    trst_n <= 1'b1;
+    step(1'b0, 1'b0);  // Run-Test/Idle
+    scan_dr(32, 32'd0, read);
+    expect_word("IDCODE after trst_n from MBIST_CTRL", read, IDCODE_VALUE);
+    scan_ir(IR_MBIST_CTRL);
+    scan_dr(1, 32'd0, read);
+    expect_value("MBIST_CTRL after trst_n", {3'b0, read[0]}, 4'd0);
+
+    // test_mode changes with an update pending (section 6.3): 1 to 0
+    // with tck high and 0 to 1 with tck low leave the instruction and the
+    // request as they were, and the other two load them at once. The
+    // run of the request written before trst_n ends first.
+    wait_run(low);
+    ir_now      = IR_MBIST_CTRL;
+    request_now = 1'b0;
+    rule_run(1'b0, 1'b0, 1'b1, IR_MBIST_STATUS);
+    rule_run(1'b0, 1'b1, 1'b1, IR_MBIST_CTRL);
+    rule_run(1'b0, 1'b1, 1'b0, IR_MBIST_STATUS);
+    rule_run(1'b0, 1'b0, 1'b0, IR_MBIST_CTRL);
+    rule_run(1'b1, 1'b0, 1'b1, 4'd1);
+    rule_run(1'b1, 1'b1, 1'b1, 4'd1);
+    rule_run(1'b1, 1'b1, 1'b0, 4'd1);
+    rule_run(1'b1, 1'b0, 1'b0, 4'd0);
+
+    // With trst_n low both levels are allowed: the rising edges reach the
+    // moved flops, and the reset holds them
+    rule_case++;
+    tck_held = 4;
+    #10;
+    trst_n = 1'b0;
+    ir_now = IR_IDCODE;
+    #10;
+    change_test_mode(1'b1, "and trst_n low");
+    @(negedge tck);
+    tck_held = 2;
+    #10;
+    change_test_mode(1'b0, "and trst_n low");
+    trst_n = 1'b1;
+    step(1'b0, 1'b0);  // Run-Test/Idle
 
     if (errors == 0) begin
       $display("TAP CHECK PASS: %0d checks", checks);
