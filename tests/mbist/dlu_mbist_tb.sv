// ============================================================
//  dlu_mbist_tb.sv   Memory BIST through the TAP on the netlist
// ============================================================

`timescale 1ns/1ps

module dlu_mbist_tb;

  localparam real CLK_HALF   = 3.759;
  localparam real TCK_HALF   = 25.0;
  localparam real RING_HALF  = 25.0;
  localparam real DRIVE      = 10.0;
  localparam int  CYCLE_LIMIT = 6000;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        tck = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        trst_n = 1'b0;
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

  dlu dut (.*);

  // Clocks
  // tck and ring_clk start off the clk grid so that no edges of
  // different domains coincide in the zero-delay netlist.
  always #(CLK_HALF) clk = ~clk;
  initial begin
    #3.0;
    forever #(TCK_HALF) tck = ~tck;
  end
  initial begin
    #7.0;
    forever #(RING_HALF) ring_clk = ~ring_clk;
  end

  int errors = 0;

  task automatic fail(string message);
    errors++;
    $display("MBIST error at %0.1f ns: %s", $realtime, message);
  endtask

  // ----------------------------------------------------------
  //  TAP
  // ----------------------------------------------------------

  realtime update_time;

  // tms and tdi change DRIVE after the rising edge. tdo changes on
  // the falling edge, so it is read on the rising edge that shifts.
  task automatic tap_step(bit mode, bit data, output bit out);
    tms = mode;
    tdi = data;
    @(posedge tck);
    out = tdo;
    #(DRIVE);
  endtask

  task automatic tap_moves(bit [7:0] modes, int count);
    bit out;
    for (int k = 0; k < count; k++)
      tap_step(modes[k], 1'b0, out);
  endtask

  task automatic tap_shift_ir(logic [3:0] code);
    bit          out;
    logic [3:0]  captured;
    tap_moves(8'b0011, 4);
    for (int k = 0; k < 4; k++) begin
      tap_step(k == 3, code[k], out);
      captured[k] = out;
    end
    tap_moves(8'b01, 2);
    if (captured !== 4'b0001)
      fail($sformatf("Capture-IR gave %b, expected 0001", captured));
  endtask

  // The edge into Update-DR is taken as the request time.
  task automatic tap_shift_dr(logic [15:0] value, int length, output logic [15:0] captured);
    bit out;
    captured = '0;
    tap_moves(8'b001, 3);
    for (int k = 0; k < length; k++) begin
      tap_step(k == length - 1, value[k], out);
      captured[k] = out;
    end
    tms = 1'b1;
    @(posedge tck);
    update_time = $realtime;
    #(DRIVE);
    tap_moves(8'b0, 1);
  endtask

  task automatic read_status(output logic [12:0] status);
    logic [15:0] captured;
    tap_shift_ir(4'b1001);
    tap_shift_dr(16'd0, 13, captured);
    status = captured[12:0];
  endtask

  // ----------------------------------------------------------
  //  Run
  // ----------------------------------------------------------

  int          fault_memory;
  logic [11:0] expected_fail;
  logic [12:0] status;
  int          cycles;
  bit          lowered;

  initial begin
    expected_fail = '0;
    if ($value$plusargs("expect_fail=%d", fault_memory))
      expected_fail[fault_memory] = 1'b1;

    // Resets
    repeat (3) @(posedge ring_clk);
    #(DRIVE) ring_rst_n = 1'b1;
    @(posedge tck);
    #(DRIVE) trst_n = 1'b1;
    @(posedge clk);
    #1.0 rst_n = 1'b1;

    // Configuration reload
    cycles = 0;
    while (s_axis_tready !== 1'b1) begin
      @(negedge clk);
      if (++cycles > 2000) begin
        $display("MBIST FAIL: s_axis_tready not 1 within 2000 cycles of rst_n");
        $fatal(1);
      end
    end
    $display("MBIST configuration loaded after %0d cycles", cycles);

    @(posedge tck);
    #(DRIVE);
    tap_moves(8'b0, 1);
    read_status(status);
    if (status !== 13'd0)
      fail($sformatf("status before the run %b, expected all 0", status));

    // Request and count clk edges until s_axis_tready is back
    tap_shift_ir(4'b1000);
    fork
      begin
        logic [15:0] captured;
        tap_shift_dr(16'd1, 1, captured);
      end
      begin
        wait (update_time > 0);
        cycles = 0;
        lowered = 1'b0;
        forever begin
          @(posedge clk);
          cycles++;
          @(negedge clk);
          if (s_axis_tready === 1'b0)
            lowered = 1'b1;
          else if (s_axis_tready === 1'b1 && lowered)
            break;
          else if (s_axis_tready !== 1'b1)
            fail("s_axis_tready unknown during the run");
          if (cycles > 4 * CYCLE_LIMIT) begin
            $display("MBIST FAIL: no end of run within %0d cycles", 4 * CYCLE_LIMIT);
            $fatal(1);
          end
        end
      end
    join
    $display("FIGURE mbist_cycles %0d", cycles);
    if (cycles > CYCLE_LIMIT)
      fail($sformatf("run took %0d cycles, limit %0d", cycles, CYCLE_LIMIT));

    // Status
    read_status(status);
    $display("MBIST status done %b fail %b expected %b", status[0], status[12:1], expected_fail);
    if (status[0] !== 1'b1)
      fail("done bit not set");
    if (status[12:1] !== expected_fail)
      fail($sformatf("fail bits %b, expected %b", status[12:1], expected_fail));

    if (errors == 0)
      $display("MBIST PASS");
    else
      $fatal(1, "MBIST FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #1ms;
    $fatal(1, "MBIST FAIL: watchdog");
  end

endmodule
