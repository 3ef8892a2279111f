// ============================================================
//  dlu_tap_timing_tb.sv   TAP steps against IEEE 1149.1
// ============================================================
//
// Checks, on the RTL of the whole block, each step where the TAP's
// timing departs from IEEE 1149.1 as the Interface Specification,
// section 6.3, lists it, and the cycle in which the core sees a run
// request that is still 1 when rst_n is released (section 7.3). The
// TAP's registers are read through the hierarchy, so the bench runs on
// the RTL only. It ends with "TAP CHECK PASS", or stops with
// "TAP CHECK FAIL".

`timescale 1ns/1ps

module dlu_tap_timing_tb;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        tck = 1'b0;
  logic        rst_n;
  logic        ring_rst_n;
  logic        trst_n;
  logic [63:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tready = 1'b1;
  logic        ring_en = 1'b0;
  logic        ring_si = 1'b0;
  logic        ring_so;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        tdo;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  int          errors = 0;
  int          checks = 0;
  int          edges = 0;

  localparam logic [3:0] IR_IDCODE     = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] TEST_LOGIC_RESET = 4'h0;
  localparam logic [3:0] UPDATE_DR        = 4'h8;
  localparam logic [3:0] UPDATE_IR        = 4'hF;

  dlu dut (.*);

  // Release 3.0's core clock; ring_clk and tck at 50 ns
  always #3.333 clk = ~clk;
  always #25.0 ring_clk = ~ring_clk;
  always #25.0 tck = ~tck;
  always @(posedge clk) edges <= edges + 1;

  task automatic expect_value(input string name, input logic [3:0] got, input logic [3:0] want);
    checks++;
    if (got !== want) begin
      errors++;
      $display("FAIL tap: %s: %b, expected %b", name, got, want);
    end else begin
      $display("PASS tap: %s: %b", name, got);
    end
  endtask

  // One TAP step: tms and tdi change at the falling edge, as a tester
  // drives them (at once where tck is already low), and the step ends
  // 1 ns after the rising edge.
  task automatic step(input logic m, input logic d);
    if (tck) begin
      @(negedge tck);
    end
    tms = m;
    tdi = d;
    @(posedge tck);
    #1;
  endtask

  // From Run-Test/Idle, load MBIST_CTRL, ending in Update-IR 1 ns after
  // its falling edge.
  task automatic load_ctrl_to_update_ir();
    step(1'b1, 1'b0);  // Select-DR-Scan
    step(1'b1, 1'b0);  // Select-IR-Scan
    step(1'b0, 1'b0);  // Capture-IR
    step(1'b0, 1'b0);  // Shift-IR
    step(1'b0, 1'b0);  // bit 0
    step(1'b0, 1'b0);  // bit 1
    step(1'b0, 1'b0);  // bit 2
    step(1'b1, 1'b1);  // bit 3, Exit1-IR
    step(1'b1, 1'b0);  // Update-IR
    @(negedge tck);
    #1;
  endtask

  int k;

  initial begin
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    trst_n = 1'b0;
    #120;
    @(posedge ring_clk);
    ring_rst_n <= 1'b1;
    @(negedge tck);
    trst_n <= 1'b1;
    @(posedge clk);
    rst_n <= 1'b1;
    step(1'b0, 1'b0);  // Run-Test/Idle

    // Update-IR: the instruction loads on the rising edge that leaves it
    load_ctrl_to_update_ir();
    expect_value("Update-IR state at its falling edge", dut.u_tap.state, UPDATE_IR);
    expect_value("instruction at the falling edge in Update-IR", dut.u_tap.ir, IR_IDCODE);
    step(1'b0, 1'b0);  // Run-Test/Idle
    expect_value("instruction after the rising edge that leaves Update-IR", dut.u_tap.ir, IR_MBIST_CTRL);

    // Update-DR: the request loads on the rising edge that leaves it
    step(1'b1, 1'b0);  // Select-DR-Scan
    step(1'b0, 1'b0);  // Capture-DR
    step(1'b0, 1'b0);  // Shift-DR
    step(1'b1, 1'b1);  // bit 0 = 1, Exit1-DR
    step(1'b1, 1'b0);  // Update-DR
    @(negedge tck);
    #1;
    expect_value("Update-DR state at its falling edge", dut.u_tap.state, UPDATE_DR);
    expect_value("request at the falling edge in Update-DR", {3'b0, dut.u_tap.request}, 4'd0);
    step(1'b0, 1'b0);  // Run-Test/Idle
    expect_value("request after the rising edge that leaves Update-DR", {3'b0, dut.u_tap.request}, 4'd1);

    // Test-Logic-Reset through tms: the instruction becomes IDCODE at the
    // first rising edge in the state, and the request is kept
    step(1'b1, 1'b0);  // Select-DR-Scan
    step(1'b1, 1'b0);  // Select-IR-Scan
    step(1'b1, 1'b0);  // Test-Logic-Reset
    expect_value("state after three tms ones from Run-Test/Idle", dut.u_tap.state, TEST_LOGIC_RESET);
    expect_value("instruction in the first cycle of Test-Logic-Reset", dut.u_tap.ir, IR_MBIST_CTRL);
    expect_value("tdo in Test-Logic-Reset", {3'b0, tdo}, 4'd0);
    step(1'b1, 1'b0);  // stays
    expect_value("instruction after the first rising edge in Test-Logic-Reset", dut.u_tap.ir, IR_IDCODE);
    step(1'b1, 1'b0);
    expect_value("request after Test-Logic-Reset through tms", {3'b0, dut.u_tap.request}, 4'd1);

    // rst_n released with the request at 1: the reset synchronizer ends
    // the core reset after the edge of K + 2, and the request's
    // synchronizer gives 1 from R = K + 4; the grant is R + 2
    @(posedge clk);
    rst_n <= 1'b0;
    repeat (6) @(posedge clk);
    #3.0;
    rst_n = 1'b1;
    k = edges;
    $display("INFO tap: rst_n released in cycle K = %0d", k);
    for (int n = 1; n <= 7; n++) begin
      @(posedge clk);
      #1;
      expect_value($sformatf("core reset released after edge K + %0d", n), {3'b0, dut.core_rst_n},
                   (n >= 2) ? 4'd1 : 4'd0);
      expect_value($sformatf("mbist_request after edge K + %0d", n), {3'b0, dut.mbist_request},
                   (n >= 4) ? 4'd1 : 4'd0);
      expect_value($sformatf("grant after edge K + %0d", n),
                   {3'b0, dut.u_store.bist_state == dut.u_store.GRANTED}, (n == 6 || n == 7) ? 4'd1 : 4'd0);
      expect_value($sformatf("s_axis_tready after edge K + %0d", n), {3'b0, s_axis_tready}, 4'd0);
    end

    // tdo with test_mode 0: bit 0 of IDCODE at the falling edge in Shift-DR
    step(1'b0, 1'b0);  // Run-Test/Idle
    step(1'b1, 1'b0);  // Select-DR-Scan
    step(1'b0, 1'b0);  // Capture-DR
    step(1'b0, 1'b0);  // Shift-DR
    expect_value("tdo after the rising edge into Shift-DR, test_mode 0", {3'b0, tdo}, 4'd0);
    @(negedge tck);
    #1;
    expect_value("tdo after the falling edge in Shift-DR, test_mode 0", {3'b0, tdo}, 4'd1);
    step(1'b1, 1'b0);  // Exit1-DR
    @(negedge tck);
    #1;
    expect_value("tdo after the falling edge in Exit1-DR", {3'b0, tdo}, 4'd0);
    step(1'b1, 1'b0);  // Update-DR
    step(1'b0, 1'b0);  // Run-Test/Idle

    // tdo with test_mode 1: bit 0 from the rising edge that ends the
    // first Shift-DR cycle
    test_mode = 1'b1;
    step(1'b1, 1'b0);  // Select-DR-Scan
    step(1'b0, 1'b0);  // Capture-DR
    step(1'b0, 1'b0);  // Shift-DR
    @(negedge tck);
    #1;
    expect_value("tdo after the falling edge in Shift-DR, test_mode 1", {3'b0, tdo}, 4'd0);
    step(1'b0, 1'b0);  // shift, stays
    expect_value("tdo after the rising edge that ends the first Shift-DR cycle, test_mode 1", {3'b0, tdo}, 4'd1);
    step(1'b1, 1'b0);  // Exit1-DR
    step(1'b1, 1'b0);  // Update-DR
    step(1'b0, 1'b0);  // Run-Test/Idle
    test_mode = 1'b0;

    // trst_n: instruction and request cleared at once, between edges
    load_ctrl_to_update_ir();
    step(1'b0, 1'b0);  // Run-Test/Idle, MBIST_CTRL
    expect_value("instruction before trst_n", dut.u_tap.ir, IR_MBIST_CTRL);
    expect_value("request before trst_n", {3'b0, dut.u_tap.request}, 4'd1);
    #10;
    trst_n = 1'b0;
    #1;
    expect_value("state 1 ns after trst_n falls", dut.u_tap.state, TEST_LOGIC_RESET);
    expect_value("instruction 1 ns after trst_n falls", dut.u_tap.ir, IR_IDCODE);
    expect_value("request 1 ns after trst_n falls", {3'b0, dut.u_tap.request}, 4'd0);

    if (errors == 0) begin
      $display("TAP CHECK PASS: %0d checks", checks);
    end else begin
      $fatal(1, "TAP CHECK FAIL: %0d of %0d checks", errors, checks);
    end
    $finish;
  end

endmodule
