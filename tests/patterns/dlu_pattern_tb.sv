// ============================================================
//  dlu_pattern_tb.sv   Scan patterns in the tester's sequence
// ============================================================

`timescale 1ns/1ps

module dlu_pattern_tb;

  localparam int  CHAINS       = 8;
  localparam int  DOMAINS      = 3;
  localparam real SHIFT_PERIOD = 40.0;
  localparam real HALF         = 20.0;
  localparam real STROBE_LEAD  = 5.0;
  localparam real SKEW_LIMIT   = 1.0;

  // Capture periods of clk, ring_clk and tck
  localparam real CAPTURE_PERIOD [DOMAINS] = '{6.666, 7.518, 7.518};

  // Pin skew settings in shift: delay of clk, ring_clk and tck
  localparam int  SKEWS = 4;
  localparam real SKEW [SKEWS][DOMAINS] = '{'{0.0, 1.0, 0.0},
                                            '{1.0, 0.0, 1.0},
                                            '{0.0, 0.0, 1.0},
                                            '{1.0, 0.0, 0.0}};

  logic [DOMAINS-1:0] clocks = '0;
  logic               scan_en = 1'b1;
  logic [CHAINS-1:0]  scan_in = '0;
  logic [CHAINS-1:0]  scan_out;
  logic               s_axis_tready;
  logic [63:0]        m_axis_tdata;
  logic               m_axis_tvalid;
  logic               m_axis_tlast;
  logic               ring_so;
  logic               tdo;

  // Resets inactive, test mode, every other input steady
  dlu dut (
    .clk           (clocks[0]),
    .rst_n         (1'b1),
    .s_axis_tdata  (64'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tlast  (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (1'b0),
    .ring_clk      (clocks[1]),
    .ring_rst_n    (1'b1),
    .ring_en       (1'b0),
    .ring_si       (1'b0),
    .ring_so       (ring_so),
    .tck           (clocks[2]),
    .trst_n        (1'b1),
    .tms           (1'b1),
    .tdi           (1'b0),
    .tdo           (tdo),
    .test_mode     (1'b1),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  int  patterns;
  int  cycles;
  int  load_file;
  int  unload_file;
  real scan_en_after_capture;
  bit  scan_en_fault;

  // ----------------------------------------------------------
  //  Clocks
  // ----------------------------------------------------------

  task automatic pulse(int domain, real delay, real width);
    fork
      begin
        #(delay);
        clocks[domain] = 1'b1;
        #(width);
        clocks[domain] = 1'b0;
      end
    join_none
  endtask

  // scan_in changes with every clock low. scan_out is strobed before
  // the earliest rising edge.
  task automatic shift_cycle(logic [CHAINS-1:0] value, int skew, output logic [CHAINS-1:0] seen);
    scan_in = value;
    for (int domain = 0; domain < DOMAINS; domain++)
      pulse(domain, HALF + SKEW[skew][domain], HALF);
    #(HALF - STROBE_LEAD);
    seen = scan_out;
    #(SHIFT_PERIOD - HALF + STROBE_LEAD);
  endtask

  // ----------------------------------------------------------
  //  Capture
  // ----------------------------------------------------------

  // One cycle of the domain's capture waveform: a single pulse, high
  // for half the capture period. scan_en falls with every clock low, a
  // whole shift cycle before the pulse, and scan_out is strobed only
  // after a whole shift cycle of steady scan_en.
  task automatic capture(int domain, bit early_enable);
    real period;
    period = CAPTURE_PERIOD[domain];
    #(2.0 * SKEW_LIMIT);
    scan_en = 1'b0;
    #(SHIFT_PERIOD);
    clocks[domain] = 1'b1;
    if (early_enable) begin
      #(scan_en_after_capture);
      scan_en = 1'b1;
      #(period / 2.0 - scan_en_after_capture);
      clocks[domain] = 1'b0;
    end else begin
      #(period / 2.0);
      clocks[domain] = 1'b0;
      #(SKEW_LIMIT);
      scan_en = 1'b1;
    end
    #(SHIFT_PERIOD);
  endtask

  // ----------------------------------------------------------
  //  Patterns
  // ----------------------------------------------------------

  // The load file holds, for each pattern, a line with the capture
  // domain and the skew setting, then one hex scan_in value for each
  // shift cycle. The last block is the shift that unloads the last
  // pattern, with domain -1.
  initial begin
    string load_path;
    string unload_path;
    int    domain;
    int    skew;
    int    previous;
    logic [CHAINS-1:0] value;
    logic [CHAINS-1:0] seen;

    if (!$value$plusargs("patterns=%d", patterns) || !$value$plusargs("cycles=%d", cycles) ||
        !$value$plusargs("load=%s", load_path) || !$value$plusargs("unload=%s", unload_path))
      $fatal(1, "PATTERNS FAIL: +patterns, +cycles, +load and +unload are needed");
    scan_en_fault = $value$plusargs("scan_en_after_capture=%f", scan_en_after_capture);

    load_file = $fopen(load_path, "r");
    unload_file = $fopen(unload_path, "w");
    if (load_file == 0 || unload_file == 0)
      $fatal(1, "PATTERNS FAIL: cannot open %s or %s", load_path, unload_path);

    previous = -1;
    for (int pattern = 0; pattern <= patterns; pattern++) begin
      if ($fscanf(load_file, "%d %d", domain, skew) != 2 || skew < 0 || skew >= SKEWS ||
          domain >= DOMAINS || (domain < 0) != (pattern == patterns))
        $fatal(1, "PATTERNS FAIL: bad header of pattern %0d in %s", pattern, load_path);

      for (int cycle = 0; cycle < cycles; cycle++) begin
        if ($fscanf(load_file, "%h", value) != 1)
          $fatal(1, "PATTERNS FAIL: pattern %0d ends at cycle %0d in %s", pattern, cycle, load_path);
        shift_cycle(value, skew, seen);
        if (previous >= 0)
          $fwrite(unload_file, "%0d %0d %b\n", previous, cycle, seen);
      end

      if (domain >= 0) begin
        capture(domain, scan_en_fault && pattern == 0);
        $display("PATTERNS pattern %0d captured on domain %0d, skew setting %0d", pattern, domain, skew);
      end
      previous = pattern;
    end

    $fclose(unload_file);
    $display("PATTERNS DONE %0d patterns of %0d cycles at %0t", patterns, cycles, $time);
    $finish;
  end

endmodule
