// ============================================================
//  scan_power_tb.sv   Random-fill scan shift with a dump window
// ============================================================

`timescale 1ns/1ps

module dlu_scan_power_tb;

  localparam real HALF = 20.0;

  logic        shift_clock = 1'b0;
  logic [63:0] s_axis_tdata = '0;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        ring_so;
  logic        tdo;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  // Every clock runs at the 25 MHz shift rate, resets released
  dlu dut (
    .clk           (shift_clock),
    .rst_n         (1'b1),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (1'b0),
    .s_axis_tlast  (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (1'b0),
    .ring_clk      (shift_clock),
    .ring_rst_n    (1'b1),
    .ring_en       (1'b0),
    .ring_si       (1'b0),
    .ring_so       (ring_so),
    .tck           (shift_clock),
    .trst_n        (1'b1),
    .tms           (1'b1),
    .tdi           (1'b0),
    .tdo           (tdo),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #(HALF) shift_clock = ~shift_clock;

  // ----------------------------------------------------------
  //  Shift
  // ----------------------------------------------------------

  // The chains are filled with random bits first, so that the window
  // starts from a random state with no X left in any chain.
  initial begin
    int    fill;
    int    window;
    string dump;

    if (!$value$plusargs("fill=%d", fill) || !$value$plusargs("window=%d", window) ||
        !$value$plusargs("dump=%s", dump)) begin
      $display("SCAN POWER FAIL: +fill, +window and +dump are needed");
      $fatal(1);
    end

    repeat (fill) begin
      @(negedge shift_clock);
      scan_in <= 8'($urandom);
    end
    @(negedge shift_clock);
    if ($isunknown(scan_out)) begin
      $display("SCAN POWER FAIL: scan_out is %b after %0d cycles", scan_out, fill);
      $fatal(1);
    end

    $dumpfile(dump);
    $dumpvars(0, dut);
    $display("SCAN POWER window from %0t", $time);
    repeat (window) begin
      scan_in <= 8'($urandom);
      @(negedge shift_clock);
      if ($isunknown(scan_out)) begin
        $display("SCAN POWER FAIL: scan_out is %b at %0t", scan_out, $time);
        $fatal(1);
      end
    end
    $display("SCAN POWER window to %0t", $time);
    $dumpflush;
    $display("SCAN POWER PASS");
    $finish;
  end

endmodule
