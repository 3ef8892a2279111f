// ============================================================
//  dlu_scan_tb.sv   Scan shift and capture through every chain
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

  // Pulses are left out while clock_enable is 0, which changes only
  // while shift_clock is low
  logic clock_enable = 1'b1;
  wire  test_clock = shift_clock & clock_enable;

  // All three clocks in phase
  dlu dut (
    .clk           (test_clock),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .ring_clk      (test_clock),
    .ring_rst_n    (ring_rst_n),
    .ring_en       (ring_en),
    .ring_si       (ring_si),
    .ring_so       (ring_so),
    .tck           (test_clock),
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
  //  Capture
  // ----------------------------------------------------------

  // The check script names the flops of the output data register and
  // of its gate enable, pop = used[head] & finished[head] &
  // (~m_axis_tvalid | m_axis_tready), with chain and position (0 next
  // to scan_in), one per line of the file that +capture names.
  typedef struct {
    string role;
    int    index;
    int    chain;
    int    position;
  } placed_flop_t;

  placed_flop_t placed [$];
  int           length [CHAINS];
  int           shift_cycles;

  function automatic bit read_placed(string path);
    int    file;
    string role;
    int    index;
    int    chain;
    int    position;
    file = $fopen(path, "r");
    if (file == 0)
      return 1'b0;
    while ($fscanf(file, "%s %d %d %d", role, index, chain, position) == 4)
      placed.push_back('{role, index, chain, position});
    $fclose(file);
    return placed.size() > 0;
  endfunction

  // Pattern bit of one flop: every pop term 1, m_axis_tvalid 1 to hold
  // the gate shut or 0 to open it, and record[0] the inverse of the
  // output register so that each bit must change or keep.
  function automatic logic placed_value(placed_flop_t flop, bit open, logic [63:0] kept);
    case (flop.role)
      "data":     return kept[flop.index];
      "record":   return ~kept[flop.index];
      "used":     return 1'b1;
      "finished": return 1'b1;
      "head":     return 1'b0;
      "valid":    return ~open;
      default:    return 1'bx;
    endcase
  endfunction

  // Changes only while shift_clock is low
  task automatic hold_clock_for_a_cycle();
    clock_enable = 1'b0;
    @(negedge shift_clock);
    clock_enable = 1'b1;
  endtask

  task automatic capture_pattern(bit open, output int matched, output int unknown,
                                 output logic [63:0] port_wrong, output int enabled);
    logic [CHAINS-1:0] load [];
    logic [CHAINS-1:0] unload [];
    logic [63:0]       kept;
    logic [63:0]       want;
    logic [63:0]       at_port;
    realtime           capture_time;

    kept = {$urandom, $urandom};
    want = open ? ~kept : kept;
    load = new[shift_cycles];
    unload = new[shift_cycles];
    foreach (load[k])
      load[k] = CHAINS'($urandom);
    foreach (placed[n])
      load[shift_cycles - 1 - placed[n].position][placed[n].chain] = placed_value(placed[n], open, kept);

    // Load
    for (int k = 0; k < shift_cycles; k++) begin
      @(negedge shift_clock);
      scan_in <= load[k];
    end

    // One capture pulse, with scan_en steady for a whole cycle on either side
    @(negedge shift_clock);
    scan_en = 1'b0;
    hold_clock_for_a_cycle();
    @(posedge shift_clock);
    capture_time = $realtime;
    #(HALF / 2.0);
    at_port = m_axis_tdata;
    enabled = 0;
    for (int b = 0; b < sram_access_pkg::BANKS; b++)
      if (sram_access_pkg::enable_time[b] == capture_time)
        enabled++;
    @(negedge shift_clock);
    scan_en = 1'b1;
    hold_clock_for_a_cycle();

    // Unload, last flop of each chain first
    for (int k = 0; k < shift_cycles; k++) begin
      #(HALF - 5.0);
      unload[k] = scan_out;
      @(negedge shift_clock);
      scan_in <= '0;
    end

    matched = 0;
    unknown = 0;
    foreach (placed[n])
      if (placed[n].role == "data") begin
        logic bit_out;
        bit_out = unload[length[placed[n].chain] - 1 - placed[n].position][placed[n].chain];
        if ($isunknown(bit_out))
          unknown++;
        else if (bit_out === want[placed[n].index])
          matched++;
      end

    port_wrong = (at_port === want) ? '0 : at_port ^ want;
  endtask

  task automatic capture_test(output int errors);
    int          bits;
    int          matched;
    int          unknown;
    int          enabled;
    logic [63:0] wrong;
    string       text;

    errors = 0;
    bits = 0;
    foreach (placed[n])
      if (placed[n].role == "data")
        bits++;

    m_axis_tready = 1'b0;
    for (int open = 0; open <= 1; open++) begin
      capture_pattern(open, matched, unknown, wrong, enabled);
      text = open ? $sformatf("load: u_result.m_axis_tdata loaded %0d of %0d bits from u_result.record[0] with pop high (m_axis_tvalid 0)",
                              matched, bits)
                  : $sformatf("hold: u_result.m_axis_tdata kept %0d of %0d bits with pop low (m_axis_tvalid 1, m_axis_tready 0)",
                              matched, bits);
      text = $sformatf("%s, %0d unknown, port %s, %0d banks with a memory enable", text, unknown,
                       wrong == '0 ? "agrees" : $sformatf("differs in %016h", wrong), enabled);
      if (matched == bits && bits > 0 && wrong == '0 && enabled == 0)
        $display("SCAN capture %s ok", text);
      else begin
        $display("SCAN capture %s MISMATCH", text);
        errors++;
      end
    end
  endtask

  // ----------------------------------------------------------
  //  Shift
  // ----------------------------------------------------------

  initial begin
    int longest;
    int low;
    int high;
    int errors;
    string capture_path;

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

    if ($value$plusargs("capture=%s", capture_path)) begin
      int capture_errors;
      if (!read_placed(capture_path)) begin
        $display("SCAN FAIL: no flops for the capture test in %s", capture_path);
        errors++;
      end else begin
        foreach (expected[chain])
          length[chain] = expected[chain];
        shift_cycles = longest;
        capture_test(capture_errors);
        errors += capture_errors;
      end
    end

    if (errors == 0)
      $display("SCAN PASS");
    else
      $fatal(1, "SCAN FAIL: %0d chains wrong", errors);
    $finish;
  end

  initial begin
    #(2.0 * HALF * 10000);
    $fatal(1, "SCAN FAIL: watchdog");
  end

endmodule
