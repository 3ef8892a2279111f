// ============================================================
//  dlu_scan_tb.sv   Scan shift through every chain
// ============================================================

`timescale 1ns/1ps

module dlu_scan_tb;

  localparam int  CHAINS = 8;
  localparam real HALF   = 20.0;

  logic        shift_clock = 1'b0;
  logic        rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;
  logic        trst_n = 1'b1;
  logic [63:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tready = 1'b0;
  logic        ring_en = 1'b0;
  logic        ring_si = 1'b0;
  logic        ring_so;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        tdo;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  // All three clocks in phase
  dlu dut (
    .clk           (shift_clock),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .ring_clk      (shift_clock),
    .ring_rst_n    (ring_rst_n),
    .ring_en       (ring_en),
    .ring_si       (ring_si),
    .ring_so       (ring_so),
    .tck           (shift_clock),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #(HALF) shift_clock = ~shift_clock;

  // The shift constraints give scan_en two cycles to reach scan_out,
  // so scan_out is strobed only after a whole cycle of steady scan_en.
  realtime scan_en_changed = -1.0e9;

  always @(scan_en)
    scan_en_changed = $realtime;

  int               expected [CHAINS];
  int               cycles;
  logic [CHAINS-1:0] sent [];
  logic [CHAINS-1:0] seen [];

  // ----------------------------------------------------------
  //  Measurement
  // ----------------------------------------------------------

  // The delay at which scan_out repeats scan_in in every cycle
  // after it, or -1 where no delay up to half the run fits.
  function automatic int measured_length(int chain);
    for (int delay = 1; delay <= cycles / 2; delay++) begin
      bit fits = 1'b1;
      for (int k = delay; k < cycles && fits; k++)
        if (seen[k][chain] !== sent[k - delay][chain])
          fits = 1'b0;
      if (fits)
        return delay;
    end
    return -1;
  endfunction

  function automatic int unknown_after(int chain, int flush);
    int count = 0;
    for (int k = flush; k < cycles; k++)
      if ($isunknown(seen[k][chain]))
        count++;
    return count;
  endfunction

  // ----------------------------------------------------------
  //  Shift
  // ----------------------------------------------------------

  initial begin
    int longest;
    int low;
    int high;
    int errors;

    longest = 0;
    low = 1 << 30;
    high = 0;
    errors = 0;

    foreach (expected[chain]) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected[chain])) begin
        $display("SCAN FAIL: no expected length for chain %0d", chain);
        $fatal(1);
      end
      longest = expected[chain] > longest ? expected[chain] : longest;
    end
    cycles = 3 * longest + 64;
    sent = new[cycles];
    seen = new[cycles];
    foreach (sent[k])
      sent[k] = CHAINS'($urandom);

    // scan_in changes on the falling edge, scan_out is strobed 5 ns
    // before the rising edge that takes the same cycle's scan_in.
    for (int k = 0; k < cycles; k++) begin
      @(negedge shift_clock);
      scan_in <= sent[k];
      #(HALF - 5.0);
      strobe_after_steady_enable : assert (scan_en === 1'b1 && $realtime - scan_en_changed >= 2.0 * HALF)
        else $error("SCAN FAIL: scan_out strobed %0.1f ns after scan_en changed", $realtime - scan_en_changed);
      seen[k] = scan_out;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      int    length;
      int    unknown;
      string verdict;
      length = measured_length(chain);
      unknown = unknown_after(chain, expected[chain]);
      verdict = (length == expected[chain] && unknown == 0) ? "ok" : "MISMATCH";
      $display("SCAN chain %0d measured %0d expected %0d unknown %0d %s",
               chain, length, expected[chain], unknown, verdict);
      if (verdict != "ok")
        errors++;
      if (length > 0) begin
        low = length < low ? length : low;
        high = length > high ? length : high;
      end
    end
    if (high - low > 1) begin
      $display("SCAN chains differ by more than one flop");
      errors++;
    end

    $display("SCAN shifted %0d cycles", cycles);
    if (errors == 0)
      $display("SCAN PASS");
    else
      $fatal(1, "SCAN FAIL: %0d chains wrong", errors);
    $finish;
  end

  initial begin
    #(2.0 * HALF * 4000);
    $fatal(1, "SCAN FAIL: watchdog");
  end

endmodule
