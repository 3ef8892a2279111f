// ============================================================
//  dlu_tb.sv   Self-checking testbench of the unfolder
// ============================================================

`timescale 1ns/1ps

module dlu_tb;

  import dlu_ref_pkg::*;

  // ==========================================================
  //  Clocks
  // ==========================================================

  real period_ns = 7.518;
  real ring_period_ns = 50.0;
  real tck_period_ns  = 50.0;

  logic clk      = 1'b0;
  logic ring_clk = 1'b0;
  logic tck      = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    #(1.3);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(11.9);
    forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
  end

  initial begin
    #(31.7);
    forever #(tck_period_ns / 2.0) tck = ~tck;
  end

  // ==========================================================
  //  Device under test
  // ==========================================================

  logic        rst_n;
  logic [63:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tlast;
  wire         s_axis_tready;
  wire  [63:0] m_axis_tdata;
  wire         m_axis_tvalid;
  wire         m_axis_tlast;
  logic        m_axis_tready;
  logic        ring_rst_n;
  logic        ring_en;
  logic        ring_si;
  wire         ring_so;
  logic        trst_n;
  logic        tms;
  logic        tdi;
  wire         tdo;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  wire  [7:0]  scan_out;

  dlu dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_en       (ring_en),
    .ring_si       (ring_si),
    .ring_so       (ring_so),
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================
  //  Run state
  // ==========================================================

  string test_name;
  bit    verbose;
  int    seed;
  int    errors;
  int    max_errors;

  task automatic fail(string message);
    errors++;
    if (errors <= max_errors)
      $display("BENCH FAIL %0.1f ns cycle %0d: %s", $realtime, cycle, message);
    if (errors == max_errors)
      $display("BENCH FAIL further errors suppressed");
  endtask

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $error("BENCH FAIL %0d errors in %s", errors, test_name);
    $finish(0);
  endtask

  // ==========================================================
  //  Packets and expectations
  // ==========================================================

  typedef struct {
    logic [63:0] data;
    bit          last;
    bit          header;
    int          gap;
    int          packet;
  } source_beat_t;

  typedef struct {
    int          packet;
    longint      header_cycle;
    int          config_low;
    int          config_high;
    bit          may_abort;
  } expect_t;

  // Packet n occupies entries 97 n to 97 n + 96 of packet_data.
  beat_t        packet_data [$];
  bit           packet_length_flag [$];
  bit           packet_fixed [$];
  beat_t        packet_fixed_result [$];
  longint       packet_last_cycle [$];

  source_beat_t source_queue [$];
  expect_t      expect_queue [$];

  logic [79:0]  config_history [$];
  realtime      config_time [$];
  int           config_floor;
  int           last_config_used;

  beat_t        result_log [$];
  longint       result_cycle_log [$];
  realtime      result_time_log [$];
  int           result_config_log [$];
  int           aborted_count;
  bit           aborting;

  longint       headers_taken;
  longint       results_seen;
  longint       lasts_taken;
  longint       beats_taken;
  longint       last_beat_cycle;
  longint       last_header_cycle;
  longint       first_valid_cycle;
  longint       latency_last;

  // ==========================================================
  //  Clock-domain driver and monitor
  // ==========================================================

  longint cycle;
  bit     checking;
  bit     source_enabled;
  int     source_stall_percent;
  int     sink_mode;
  int     sink_ready_percent;
  int     gap_left;
  bit     ready_seen;
  bit     hold_pending;
  logic [63:0] held_data;
  bit     valid_before;
  bit     taken_before;
  int     ready_low_run;
  bit     in_packet;

  localparam int SINK_READY  = 0;
  localparam int SINK_STOP   = 1;
  localparam int SINK_RANDOM = 2;

  function automatic beat_t expected_result(int packet, int config_index);
    packet_t words;
    if (packet_length_flag[packet])
      return flagged(packet_data[97 * packet], 1'b1, 1'b0);
    for (int k = 0; k < 97; k++)
      words[k] = packet_data[97 * packet + k];
    return unfold(words, config_history[config_index]);
  endfunction

  task automatic beat_taken(source_beat_t beat);
    expect_t entry;
    beats_taken++;
    if (beat.header) begin
      entry.packet       = beat.packet;
      entry.header_cycle = cycle;
      entry.config_low   = config_floor;
      entry.config_high  = config_history.size() - 1;
      entry.may_abort    = 1'b0;
      expect_queue.push_back(entry);
      headers_taken++;
      if (verbose)
        $display("header of packet %0d taken at cycle %0d, configurations %0d to %0d",
                 beat.packet, cycle, entry.config_low, entry.config_high);
      last_header_cycle = cycle;
    end
    in_packet = !beat.last;
    if (beat.last) begin
      lasts_taken++;
      last_beat_cycle = cycle;
      packet_last_cycle[beat.packet] = cycle;
    end
  endtask

  task automatic result_taken(logic [63:0] data);
    expect_t entry;
    beat_t   want;
    int      matched;
    string   wanted;

    if (verbose)
      $display("result %0d: %016h at cycle %0d", result_log.size(), data, cycle);
    result_log.push_back(data);
    results_seen++;
    result_cycle_log.push_back(cycle);
    result_time_log.push_back($realtime);

    if (expect_queue.size() == 0) begin
      fail($sformatf("result %016h beyond the expected count", data));
      result_config_log.push_back(-1);
      return;
    end
    entry = expect_queue.pop_front();

    if (entry.may_abort && aborting) begin
      want = flagged(packet_data[97 * entry.packet], 1'b0, 1'b1);
      if (data !== want)
        fail($sformatf("packet %0d: expected ABORTED %016h after an earlier abort, got %016h",
                       entry.packet, want, data));
      aborted_count++;
      result_config_log.push_back(-1);
      return;
    end
    if (entry.may_abort && data[FLAG_ABORTED] === 1'b1) begin
      want = flagged(packet_data[97 * entry.packet], 1'b0, 1'b1);
      if (data !== want)
        fail($sformatf("packet %0d: expected ABORTED %016h, got %016h", entry.packet, want, data));
      aborting = 1'b1;
      aborted_count++;
      result_config_log.push_back(-1);
      return;
    end

    if (packet_fixed[entry.packet]) begin
      if (data !== packet_fixed_result[entry.packet])
        fail($sformatf("packet %0d (header cycle %0d): expected %016h, got %016h",
                       entry.packet, entry.header_cycle, packet_fixed_result[entry.packet], data));
      result_config_log.push_back(entry.config_high);
      return;
    end

    matched = -1;
    wanted  = "";
    for (int j = entry.config_low; j <= entry.config_high; j++) begin
      want = expected_result(entry.packet, j);
      wanted = {wanted, $sformatf(" %016h", want)};
      if (data === want && matched < 0 && j >= last_config_used)
        matched = j;
    end
    if (matched < 0) begin
      string other;
      other = "";
      foreach (config_history[j])
        if (data === expected_result(entry.packet, j))
          other = {other, $sformatf(" %0d", j)};
      if (other != "")
        $display("note: the result matches configuration%s", other);
      fail($sformatf("packet %0d (header cycle %0d, configurations %0d to %0d from %0d): expected%s, got %016h",
                     entry.packet, entry.header_cycle, entry.config_low, entry.config_high,
                     last_config_used, wanted, data));
    end else begin
      last_config_used = matched;
    end
    result_config_log.push_back(matched);
  endtask

  task automatic source_step();
    if (s_axis_tvalid === 1'b1 && ready_seen) begin
      beat_taken(source_queue.pop_front());
      s_axis_tvalid = 1'b0;
    end
    if (s_axis_tvalid !== 1'b1 && source_enabled && source_queue.size() > 0) begin
      if (gap_left < 0)
        gap_left = source_queue[0].gap;
      if (gap_left > 0) begin
        gap_left--;
      end else if (source_stall_percent == 0 || $urandom_range(99) >= source_stall_percent) begin
        s_axis_tvalid = 1'b1;
        s_axis_tdata  = source_queue[0].data;
        s_axis_tlast  = source_queue[0].last;
        gap_left      = -1;
      end
    end
    if (s_axis_tvalid !== 1'b1) begin
      s_axis_tvalid = 1'b0;
      s_axis_tlast  = 1'b0;
    end
  endtask

  task automatic sink_step();
    case (sink_mode)
      SINK_READY: m_axis_tready = 1'b1;
      SINK_STOP:  m_axis_tready = 1'b0;
      default:    m_axis_tready = ($urandom_range(99) < sink_ready_percent);
    endcase
  endtask

  task automatic sample_step();
    ready_seen = (s_axis_tready === 1'b1);

    if (checking) begin
      if (rst_n !== 1'b1) begin
        if (s_axis_tready !== 1'b0)
          fail($sformatf("s_axis_tready %b while rst_n is low", s_axis_tready));
        if (m_axis_tvalid !== 1'b0)
          fail($sformatf("m_axis_tvalid %b while rst_n is low", m_axis_tvalid));
      end
      if ($isunknown({s_axis_tready, m_axis_tvalid}))
        fail($sformatf("unknown handshake output: s_axis_tready %b m_axis_tvalid %b",
                       s_axis_tready, m_axis_tvalid));
      if (m_axis_tvalid === 1'b1) begin
        if (m_axis_tlast !== 1'b1)
          fail($sformatf("m_axis_tlast %b with m_axis_tvalid", m_axis_tlast));
        if ($isunknown(m_axis_tdata))
          fail($sformatf("unknown m_axis_tdata %016h", m_axis_tdata));
      end
      if (hold_pending && rst_n === 1'b1) begin
        if (m_axis_tvalid !== 1'b1)
          fail("m_axis_tvalid fell before the beat was taken");
        else if (m_axis_tdata !== held_data)
          fail($sformatf("m_axis_tdata changed from %016h to %016h before the beat was taken",
                         held_data, m_axis_tdata));
      end
      if (rst_n === 1'b1 && in_packet && s_axis_tready !== 1'b1 && cycle - last_header_cycle == 22)
        fail($sformatf("s_axis_tready low in mid-packet %0d cycles after the header", cycle - last_header_cycle));
      if (scan_out !== 8'h00)
        fail($sformatf("scan_out %02h in functional operation", scan_out));
    end

    if (m_axis_tvalid === 1'b1 && (!valid_before || taken_before)) begin
      first_valid_cycle = cycle;
      if (packet_last_cycle.size() > 0 && expect_queue.size() > 0)
        latency_last = cycle - packet_last_cycle[expect_queue[0].packet];
    end
    valid_before = (m_axis_tvalid === 1'b1);
    taken_before = (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1);

    if (rst_n === 1'b1 && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1)
      result_taken(m_axis_tdata);
    hold_pending = (rst_n === 1'b1 && m_axis_tvalid === 1'b1 && m_axis_tready !== 1'b1);
    held_data    = m_axis_tdata;
    ready_low_run = (s_axis_tready === 1'b1) ? 0 : ready_low_run + 1;
  endtask

  always @(posedge clk) begin
    cycle++;
    #(0.2 * period_ns);
    source_step();
    sink_step();
    #(0.2 * period_ns);
    sample_step();
  end

  // Test threads act at 0.3 of the period, after the driver has taken
  // account of the edge and before the monitor samples the outputs.
  task automatic clk_wait(int count);
    repeat (count) @(posedge clk);
    #(0.3 * period_ns);
  endtask

  task automatic wait_for(ref longint counter, input longint target, input longint limit, input string what);
    longint start;
    start = cycle;
    while (counter < target) begin
      clk_wait(1);
      if (cycle - start > limit) begin
        fail($sformatf("timeout after %0d cycles waiting for %s (%0d of %0d)", limit, what, counter, target));
        finish_run();
      end
    end
  endtask

  task automatic wait_ready(longint limit, string what);
    longint start;
    start = cycle;
    while (s_axis_tready !== 1'b1) begin
      clk_wait(1);
      if (cycle - start > limit) begin
        fail($sformatf("timeout after %0d cycles waiting for s_axis_tready (%s)", limit, what));
        finish_run();
      end
    end
  endtask

  task automatic drain(longint limit);
    longint start;
    start = cycle;
    while (source_queue.size() > 0 || s_axis_tvalid === 1'b1 || expect_queue.size() > 0) begin
      clk_wait(1);
      if (cycle - start > limit) begin
        fail($sformatf("timeout after %0d cycles: %0d beats unsent, %0d results outstanding",
                       limit, source_queue.size(), expect_queue.size()));
        finish_run();
      end
    end
    clk_wait(4);
  endtask

  task automatic flush_source();
    source_queue.delete();
    s_axis_tvalid = 1'b0;
    s_axis_tlast  = 1'b0;
    gap_left      = -1;
  endtask

  // ==========================================================
  //  Packet construction
  // ==========================================================

  function automatic int add_packet(beat_t words [0:96], bit length_flag);
    int index;
    index = packet_length_flag.size();
    for (int k = 0; k < 97; k++)
      packet_data.push_back(words[k]);
    packet_length_flag.push_back(length_flag);
    packet_fixed.push_back(1'b0);
    packet_fixed_result.push_back('0);
    packet_last_cycle.push_back(-1);
    return index;
  endfunction

  task automatic queue_beats(int packet, int count, int last_at, int extra, int gap);
    source_beat_t beat;
    for (int k = 0; k < count + extra; k++) begin
      beat.data   = (k < 97) ? packet_data[97 * packet + k] : 64'($urandom) << 32 | 64'($urandom);
      beat.last   = (k == last_at);
      beat.header = (k == 0);
      beat.gap    = (k == 0) ? gap : 0;
      beat.packet = packet;
      source_queue.push_back(beat);
    end
  endtask

  // A well-formed packet of 97 beats
  task automatic send(beat_t words [0:96], int gap = 0);
    queue_beats(add_packet(words, 1'b0), 97, 96, 0, gap);
  endtask

  // Early tlast on beat last_at (below 96), or none on beat 96 and
  // extra beats after it with tlast on the final one.
  task automatic send_malformed(beat_t words [0:96], int last_at, int extra, int gap = 0);
    int packet;
    packet = add_packet(words, 1'b1);
    if (last_at < 96)
      queue_beats(packet, last_at + 1, last_at, 0, gap);
    else
      queue_beats(packet, 97, 96 + extra, extra, gap);
  endtask

  function automatic logic [15:0] clip16(longint value);
    if (value < 0) return 16'd0;
    if (value > 65535) return 16'hFFFF;
    return 16'(value);
  endfunction

  // Spectra with a bump at the folded position of hypothesis peak_h in
  // each sub-frame over a low random floor.
  function automatic void make_detection(output beat_t words [0:96], input logic [79:0] cfg,
                                         input int peak_h, input int amplitude, input int floor_level,
                                         input logic [15:0] n0, input logic [15:0] n1, input logic [15:0] n2);
    logic [15:0] power [0:2][0:127];
    for (int s = 0; s < 3; s++) begin
      longint position;
      int     centre;
      position = longint'(peak_h - 512) * longint'(cfg[20 * s +: 20]);
      centre   = int'((position >>> 17) & 127);
      for (int b = 0; b < 128; b++)
        power[s][b] = 16'(floor_level == 0 ? 0 : $urandom_range(floor_level));
      for (int d = -2; d <= 2; d++) begin
        int value;
        value = amplitude / (1 + 3 * d * d) + $urandom_range(amplitude / 16 + 1);
        power[s][(centre + d + 128) % 128] = clip16(longint'(power[s][(centre + d + 128) % 128]) + value);
      end
    end
    words[0] = make_header(n0, n1, n2, 10'($urandom), 6'($urandom));
    for (int s = 0; s < 3; s++)
      for (int k = 0; k < 32; k++)
        words[1 + 32 * s + k] = {power[s][4 * k + 3], power[s][4 * k + 2], power[s][4 * k + 1], power[s][4 * k]};
  endfunction

  function automatic void random_detection(output beat_t words [0:96], input logic [79:0] cfg);
    logic [15:0] noise [0:2];
    for (int s = 0; s < 3; s++)
      noise[s] = 16'($urandom_range(4000, 200));
    if ($urandom_range(3) == 0)
      noise[$urandom_range(2)] = noise[$urandom_range(2)];
    make_detection(words, cfg, $urandom_range(1023), $urandom_range(30000, 4000),
                   $urandom_range(2000), noise[0], noise[1], noise[2]);
  endfunction

  // ==========================================================
  //  Configuration ring
  // ==========================================================

  localparam real RING_DRIVE_NS = 10.0;

  task automatic ring_align();
    @(posedge ring_clk);
    #(RING_DRIVE_NS);
  endtask

  // Shifts value in, captures what leaves on ring_so and ends with
  // the update edge. The caller is at a drive point of ring_clk.
  task automatic ring_shift(logic [79:0] value, int count, output logic [79:0] shifted_out);
    shifted_out = '0;
    for (int k = 0; k < count; k++) begin
      shifted_out[k] = ring_so;
      ring_en = 1'b1;
      ring_si = value[k];
      ring_align();
    end
    ring_en = 1'b0;
    ring_si = 1'b0;
    @(posedge ring_clk);
    config_history.push_back(value);
    config_time.push_back($realtime);
    if (verbose)
      $display("ring: update %0d = %020h at cycle %0d", config_history.size() - 1, value, cycle);
    #(RING_DRIVE_NS);
  endtask

  task automatic ring_write(logic [79:0] value);
    logic [79:0] shifted_out;
    ring_align();
    ring_shift(value, 80, shifted_out);
  endtask

  // With no stored detection on the previous copy the core takes an
  // update within a few ring cycles.
  task automatic ring_settle();
    repeat (8) ring_align();
    config_floor = config_history.size() - 1;
  endtask

  task automatic configure(logic [79:0] value);
    ring_write(value);
    ring_settle();
  endtask

  // ==========================================================
  //  TAP
  // ==========================================================

  typedef enum int {
    TLR, RTI, SEL_DR, CAP_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPD_DR,
    SEL_IR, CAP_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPD_IR
  } tap_state_t;

  localparam real TAP_DRIVE_NS = 10.0;

  tap_state_t tap_state;
  realtime    tap_update_time;
  realtime    tck_fall_time;
  bit         tdo_checking;

  function automatic tap_state_t tap_next(tap_state_t state, bit mode);
    case (state)
      TLR:      return mode ? TLR      : RTI;
      RTI:      return mode ? SEL_DR   : RTI;
      SEL_DR:   return mode ? SEL_IR   : CAP_DR;
      CAP_DR:   return mode ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: return mode ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return mode ? UPD_DR   : PAUSE_DR;
      PAUSE_DR: return mode ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return mode ? UPD_DR   : SHIFT_DR;
      UPD_DR:   return mode ? SEL_DR   : RTI;
      SEL_IR:   return mode ? TLR      : CAP_IR;
      CAP_IR:   return mode ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: return mode ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return mode ? UPD_IR   : PAUSE_IR;
      PAUSE_IR: return mode ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return mode ? UPD_IR   : SHIFT_IR;
      default:  return mode ? SEL_DR   : RTI;
    endcase
  endfunction

  task automatic tap_align();
    @(posedge tck);
    #(TAP_DRIVE_NS);
  endtask

  // One tck cycle from a drive point: returns tdo as sampled by the
  // edge that takes tms and tdi, and checks it is 0 outside shifting.
  task automatic tap_cycle(bit mode, bit data, output bit out);
    tap_state_t earlier;
    earlier = tap_state;
    tms = mode;
    tdi = data;
    @(posedge tck);
    tap_state = tap_next(tap_state, mode);
    if (tap_state == UPD_DR)
      tap_update_time = $realtime;
    #(TAP_DRIVE_NS);
    out = tdo;
    if (earlier != SHIFT_DR && earlier != SHIFT_IR && tdo !== 1'b0)
      fail($sformatf("tdo %b outside Shift-IR and Shift-DR (state %s)", tdo, earlier.name()));
    if ($isunknown(tdo))
      fail("tdo unknown");
  endtask

  task automatic tap_moves(bit [15:0] modes, int count);
    bit out;
    for (int k = 0; k < count; k++)
      tap_cycle(modes[k], 1'b0, out);
  endtask

  task automatic tap_reset_by_tms();
    tap_moves(16'b011111, 6);
  endtask

  task automatic tap_shift_ir(logic [3:0] code, output logic [3:0] captured);
    bit out;
    tap_moves(16'b0011, 4);
    for (int k = 0; k < 4; k++) begin
      tap_cycle(k == 3, code[k], out);
      captured[k] = out;
    end
    tap_moves(16'b01, 2);
  endtask

  task automatic tap_shift_dr(logic [63:0] value, int length, output logic [63:0] captured);
    bit out;
    captured = '0;
    tap_moves(16'b001, 3);
    for (int k = 0; k < length; k++) begin
      tap_cycle(k == length - 1, value[k], out);
      captured[k] = out;
    end
    tap_moves(16'b01, 2);
  endtask

  task automatic tap_instruction(logic [3:0] code);
    logic [3:0] captured;
    tap_shift_ir(code, captured);
    if (captured !== 4'b0001)
      fail($sformatf("Capture-IR pattern %b, expected 0001", captured));
  endtask

  task automatic mbist_request(bit value);
    logic [63:0] captured;
    tap_instruction(4'b1000);
    tap_shift_dr(64'(value), 1, captured);
  endtask

  task automatic mbist_status(output logic [12:0] status);
    logic [63:0] captured;
    tap_instruction(4'b1001);
    tap_shift_dr(64'd0, 13, captured);
    status = captured[12:0];
  endtask

  always @(negedge tck)
    tck_fall_time = $realtime;

  always @(tdo) begin
    if (tdo_checking && trst_n === 1'b1 && $realtime != tck_fall_time && $realtime > 0)
      fail($sformatf("tdo changed to %b away from a falling edge of tck", tdo));
  end

  // ==========================================================
  //  Resets and start-up
  // ==========================================================

  task automatic core_reset(int length);
    rst_n = 1'b0;
    expect_queue.delete();
    flush_source();
    in_packet    = 1'b0;
    hold_pending = 1'b0;
    aborting     = 1'b0;
    clk_wait(length);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset(int length);
    ring_align();
    ring_rst_n = 1'b0;
    ring_en    = 1'b0;
    repeat (length) ring_align();
    ring_rst_n = 1'b1;
  endtask

  task automatic tap_reset(int length);
    tap_align();
    trst_n    = 1'b0;
    tap_state = TLR;
    repeat (length) tap_align();
    trst_n = 1'b1;
    tap_state = TLR;
  endtask

  task automatic start_up();
    fork
      begin
        clk_wait(2);
        checking = 1'b1;
        clk_wait(4);
        rst_n = 1'b1;
      end
      ring_reset(3);
      tap_reset(3);
    join
    tdo_checking = 1'b1;
    wait_ready(400, "configuration load after start-up");
  endtask

  // ==========================================================
  //  Common configurations
  // ==========================================================

  localparam logic [79:0] CONFIG_WORKLOAD = {10'd1023, 10'd0, 20'h0B000, 20'h0D000, 20'h10000};
  localparam logic [79:0] CONFIG_STALLS   = {10'd1023, 10'd0, 20'hFFFFF, 20'hB4000, 20'h78000};
  localparam logic [79:0] CONFIG_PARTIAL  = {10'd1023, 10'd0, 20'h6C000, 20'h60000, 20'h78000};
  localparam logic [79:0] CONFIG_NARROW   = {10'd530, 10'd490, 20'h0B000, 20'h0D000, 20'h10000};

  // One shift towards bit 0 turns the first value into the second.
  localparam logic [79:0] CONFIG_DOUBLED  = {10'd1022, 10'd0, 20'h0B000, 20'h0D000, 20'h10000};
  localparam logic [79:0] CONFIG_HALVED   = {10'd511, 10'd0, 20'h05800, 20'h06800, 20'h08000};

  task automatic send_random(int count, logic [79:0] cfg, int gap = 0);
    beat_t words [0:96];
    for (int k = 0; k < count; k++) begin
      random_detection(words, cfg);
      send(words, gap);
    end
  endtask

  // ==========================================================
  //  workload
  // ==========================================================

  task automatic test_workload();
    int      count;
    int      first;
    int      last;
    real     mean;
    count = 28;
    configure(CONFIG_WORKLOAD);
    send_random(count, CONFIG_WORKLOAD);
    drain(count * 700 + 2000);
    if (result_log.size() != count)
      fail($sformatf("%0d results for %0d detections", result_log.size(), count));

    // Skip the first results, which leave before the store has filled.
    first = 6;
    last  = count - 3;
    mean  = real'(result_cycle_log[last] - result_cycle_log[first]) / real'(last - first);
    $display("FIGURE detection_cycles %0d", longint'(mean + 0.5));
    $display("FIGURE workload_start_ns %0d", longint'(result_time_log[first]));
    $display("FIGURE workload_end_ns %0d", longint'(result_time_log[last]));
    if (mean > 540.0)
      fail($sformatf("%0.1f cycles per detection under sustained input, limit 540", mean));
  endtask

  // ==========================================================
  //  latency
  // ==========================================================

  task automatic test_latency();
    beat_t words [0:96];
    longint worst;
    configure(CONFIG_WORKLOAD);

    random_detection(words, CONFIG_WORKLOAD);
    send(words);
    drain(2000);
    $display("FIGURE result_latency_cycles %0d", latency_last);
    if (latency_last > 560 || latency_last <= 0)
      fail($sformatf("result latency %0d cycles, limit 560", latency_last));

    worst = latency_last;
    for (int gap = 1; gap <= 15; gap++) begin
      random_detection(words, CONFIG_WORKLOAD);
      send(words, gap);
    end
    drain(16 * 700);

    // Idle gaps again, each packet alone, so the gate closes between them
    for (int gap = 1; gap <= 15; gap += 2) begin
      random_detection(words, CONFIG_WORKLOAD);
      send(words, gap);
      drain(2000);
      if (latency_last > 560)
        fail($sformatf("result latency %0d cycles after an idle block, limit 560", latency_last));
      if (latency_last > worst)
        worst = latency_last;
    end
  endtask

  // ==========================================================
  //  stalls
  // ==========================================================

  task automatic measure_sweeps(logic [79:0] cfg, int count, int low, int high);
    longint start;
    int     base;
    real    mean;
    configure(cfg);
    base = result_log.size();
    send_random(count, cfg);
    drain(count * 1300 + 2000);
    mean = real'(result_cycle_log[base + count - 1] - result_cycle_log[base + 3]) / real'(count - 4);
    $display("stalls: %0.1f cycles per detection with ratios %05h %05h %05h",
             mean, cfg[19:0], cfg[39:20], cfg[59:40]);
    if (mean < low || mean > high)
      fail($sformatf("%0.1f cycles per detection, expected %0d to %0d", mean, low, high));
  endtask

  task automatic test_stalls();
    // Lane 1 lies eight power ahead in sub-frame 2, so it never fits.
    measure_sweeps(CONFIG_STALLS, 10, 1000, 1100);
    measure_sweeps(CONFIG_PARTIAL, 8, 512, 1100);
    measure_sweeps({10'd900, 10'd100, 20'h60000, 20'hF0000, 20'h08000}, 6, 0, 1100);
  endtask

  // ==========================================================
  //  edges
  // ==========================================================

  task automatic test_edges();
    beat_t words [0:96];
    logic [79:0] equal_ratios;

    configure(CONFIG_WORKLOAD);
    make_detection(words, CONFIG_WORKLOAD, 0, 30000, 100, 16'd500, 16'd600, 16'd700);
    send(words);
    drain(2000);
    make_detection(words, CONFIG_WORKLOAD, 1023, 30000, 100, 16'd500, 16'd500, 16'd500);
    send(words);
    drain(2000);
    make_detection(words, CONFIG_WORKLOAD, 1, 30000, 100, 16'd900, 16'd300, 16'd300);
    send(words);
    make_detection(words, CONFIG_WORKLOAD, 1022, 30000, 100, 16'd1, 16'd65535, 16'd2);
    send(words);
    make_detection(words, CONFIG_WORKLOAD, 0, 30000, 0, 16'd7, 16'd7, 16'd8);
    send(words);
    make_detection(words, CONFIG_WORKLOAD, 1023, 60000, 0, 16'd100, 16'd100, 16'd100);
    send(words);

    // All-zero, saturated and alternating spectra
    for (int k = 0; k < 97; k++)
      words[k] = '0;
    words[0] = make_header(16'd10, 16'd20, 16'd30, 10'd1023, 6'd63);
    send(words);
    for (int k = 1; k < 97; k++)
      words[k] = '1;
    send(words);
    for (int k = 1; k < 97; k++)
      words[k] = {16'hFFFF, 16'h0000, 16'hFFFF, 16'h0000};
    words[0] = make_header(16'd1000, 16'd1000, 16'd1000, 10'd5, 6'd1);
    send(words);

    // Zero noise in each sub-frame, and the largest noise
    for (int s = 0; s < 3; s++) begin
      logic [15:0] noise [0:2];
      for (int t = 0; t < 3; t++)
        noise[t] = (t == s) ? 16'd0 : 16'd1234;
      make_detection(words, CONFIG_WORKLOAD, 300, 30000, 100, noise[0], noise[1], noise[2]);
      send(words);
    end
    make_detection(words, CONFIG_WORKLOAD, 700, 30000, 100, 16'hFFFF, 16'hFFFE, 16'hFFFF);
    send(words);
    drain(14 * 700);

    // Equal ratios make the likelihood repeat every 256 hypotheses
    equal_ratios = {10'd1023, 10'd0, 20'h10000, 20'h10000, 20'h10000};
    configure(equal_ratios);
    make_detection(words, equal_ratios, 600, 30000, 50, 16'd300, 16'd300, 16'd300);
    send(words);
    for (int k = 1; k < 97; k++)
      words[k] = {4{16'd2000}};
    send(words);
    drain(3 * 700);

    // Range of one, and h_hi below h_lo
    configure({10'd600, 10'd600, 20'h0B000, 20'h0D000, 20'h10000});
    send_random(3, CONFIG_WORKLOAD);
    drain(3 * 700);
    configure({10'd300, 10'd700, 20'h0B000, 20'h0D000, 20'h10000});
    send_random(3, CONFIG_WORKLOAD);
    drain(3 * 700);

    // A narrow range with peaks inside, beside and beyond each end
    configure({10'd520, 10'd500, 20'h0B000, 20'h0D000, 20'h10000});
    for (int k = 0; k < 9; k++) begin
      int peaks [0:8];
      peaks = '{480, 499, 500, 501, 510, 519, 520, 521, 540};
      make_detection(words, CONFIG_WORKLOAD, peaks[k], 30000, 200, 16'd400, 16'd500, 16'd450);
      send(words, k % 3);
    end
    drain(9 * 700);

    // Full range and the top ratio
    configure({10'd1023, 10'd0, 20'hFFFFF, 20'h00000, 20'h00001});
    send_random(2, CONFIG_WORKLOAD);
    drain(2 * 1300);
  endtask

  // ==========================================================
  //  malformed
  // ==========================================================

  task automatic test_malformed();
    beat_t words [0:96];
    int    early [0:3];
    early = '{0, 1, 50, 95};
    configure(CONFIG_WORKLOAD);

    foreach (early[k]) begin
      random_detection(words, CONFIG_WORKLOAD);
      send_malformed(words, early[k], 0);
      send_random(1, CONFIG_WORKLOAD);
    end
    for (int extra = 1; extra <= 4; extra += 3) begin
      random_detection(words, CONFIG_WORKLOAD);
      send_malformed(words, 96, extra);
      send_random(1, CONFIG_WORKLOAD);
    end

    // Zero noise with and without a length error
    random_detection(words, CONFIG_WORKLOAD);
    words[0][31:16] = 16'd0;
    send_malformed(words, 40, 0);
    send(words);
    words[0][47:32] = 16'd0;
    send_malformed(words, 96, 2);
    send_random(1, CONFIG_WORKLOAD);
    drain(16 * 700);

    // The same again with gaps and a stalling source
    source_stall_percent = 30;
    random_detection(words, CONFIG_WORKLOAD);
    send_malformed(words, 1, 0, 3);
    random_detection(words, CONFIG_WORKLOAD);
    send_malformed(words, 96, 1, 2);
    send_random(2, CONFIG_WORKLOAD, 1);
    drain(4 * 900);
    source_stall_percent = 0;
  endtask

  // ==========================================================
  //  backpressure
  // ==========================================================

  task automatic test_backpressure();
    int count;
    count = 40;
    configure(CONFIG_WORKLOAD);
    sink_mode = SINK_STOP;
    send_random(count, CONFIG_WORKLOAD);
    clk_wait(20 * 540);
    if (result_log.size() != 0)
      fail("a result was taken while m_axis_tready was low");
    $display("backpressure: %0d headers taken with no result taken", headers_taken);
    if (headers_taken > 32 || ready_low_run < 5000)
      fail($sformatf("input not held off by a full store: %0d headers taken, s_axis_tready low for %0d cycles",
                     headers_taken, ready_low_run));

    sink_mode          = SINK_RANDOM;
    sink_ready_percent = 30;
    clk_wait(4000);
    sink_ready_percent = 80;
    drain(count * 700);
    sink_mode = SINK_READY;
    if (result_log.size() != count)
      fail($sformatf("%0d results for %0d detections", result_log.size(), count));

    // Short batches held at the port, so that the last sweep of each one
    // completes behind results that are already waiting
    configure(CONFIG_NARROW);
    for (int k = 0; k < 10; k++) begin
      int sizes [0:9];
      int unswept [0:9];
      sizes   = '{3, 3, 2, 4, 3, 5, 1, 3, 3, 6};
      unswept = '{-1, -1, 0, 1, 1, 2, -1, 0, 1, 4};
      hold_batch(sizes[k], unswept[k], k % 2);
    end

    // rst_n while a result waits at the port and the next sweep runs
    configure(CONFIG_WORKLOAD);
    sink_mode = SINK_STOP;
    send_random(3, CONFIG_WORKLOAD);
    wait_valid(2000, "the first held result");
    clk_wait(100);
    core_reset(4);
    wait_ready(400, "configuration reload");
    clk_wait(700);
    if (m_axis_tvalid !== 1'b0)
      fail("m_axis_tvalid is 1 after rst_n with nothing sent since");
    sink_mode = SINK_READY;
    send_random(2, CONFIG_WORKLOAD);
    drain(2 * 700);
  endtask

  task automatic wait_valid(longint limit, string what);
    longint start;
    start = cycle;
    while (m_axis_tvalid !== 1'b1) begin
      clk_wait(1);
      if (cycle - start > limit) begin
        fail($sformatf("timeout after %0d cycles waiting for m_axis_tvalid (%s)", limit, what));
        finish_run();
      end
    end
  endtask

  // The sink stays stopped until every sweep of the batch has ended.
  // Packet unswept_at has zero noise, or an early tlast if early_end.
  task automatic hold_batch(int count, int unswept_at, bit early_end);
    beat_t  words [0:96];
    longint target;
    target    = lasts_taken + count;
    sink_mode = SINK_STOP;
    for (int k = 0; k < count; k++) begin
      random_detection(words, CONFIG_NARROW);
      if (k == unswept_at && early_end) begin
        send_malformed(words, 60, 0);
      end else begin
        if (k == unswept_at)
          words[0][31:16] = 16'd0;
        send(words);
      end
    end
    wait_for(lasts_taken, target, count * 400 + 1000, "a held batch");
    clk_wait(400);
    sink_mode = SINK_READY;
    drain(count * 400 + 1000);
  endtask

  // ==========================================================
  //  config
  // ==========================================================

  function automatic logic [79:0] random_config();
    logic [79:0] value;
    value[19:0]  = 20'($urandom_range(20'h10000, 20'h08000));
    value[39:20] = 20'($urandom_range(20'h10000, 20'h08000));
    value[59:40] = 20'($urandom_range(20'h10000, 20'h08000));
    value[69:60] = 10'($urandom_range(200));
    value[79:70] = 10'($urandom_range(1023, 800));
    return value;
  endfunction

  function automatic int used_count(int index);
    int count;
    count = 0;
    foreach (result_config_log[k])
      if (result_config_log[k] == index)
        count++;
    return count;
  endfunction

  task automatic test_config();
    logic [79:0] shifted_out;
    logic [79:0] values [0:7];
    int          first_index;
    int          count;
    longint      older;

    for (int k = 0; k < 8; k++)
      values[k] = random_config();
    configure(CONFIG_WORKLOAD);
    first_index = config_history.size();

    // Fill the store, then write while every stored detection uses the
    // current copy: the update is taken at once.
    count = 60;
    send_random(count, CONFIG_WORKLOAD);
    wait_for(headers_taken, 20, 20000, "a full store");
    while (ready_low_run < 150)
      clk_wait(1);
    ring_write(values[0]);
    ring_settle();

    // The next update waits for the older detections; of two writes
    // behind it only the later is taken.
    ring_write(values[1]);
    ring_write(values[2]);
    ring_write(values[3]);
    drain(count * 700);

    if (used_count(first_index + 2) != 0)
      fail("a skipped ring write was used by a detection");
    if (used_count(first_index) == 0)
      fail("no detection used the first write taken during traffic");
    if (used_count(first_index + 3) == 0)
      fail("no detection used the latest write");

    // Quiet block: the latest write applies to every new header.
    config_floor = config_history.size() - 1;
    send_random(2, CONFIG_WORKLOAD);
    drain(2 * 700);

    // Read back the last value while writing the next
    ring_align();
    ring_shift(values[4], 80, shifted_out);
    if (shifted_out !== values[3])
      fail($sformatf("ring read-back %020h, expected %020h", shifted_out, values[3]));
    ring_settle();
    ring_align();
    ring_shift(values[5], 80, shifted_out);
    if (shifted_out !== values[4])
      fail($sformatf("ring read-back %020h, expected %020h", shifted_out, values[4]));
    ring_settle();
    send_random(2, CONFIG_WORKLOAD);
    drain(2 * 700);

    // A short write moves the register by the bits shifted in.
    ring_align();
    ring_shift({40'd0, values[6][39:0]}, 40, shifted_out);
    if (shifted_out[39:0] !== values[5][39:0])
      fail($sformatf("ring read-back %010h after a short write, expected %010h",
                     shifted_out[39:0], values[5][39:0]));
    config_history[config_history.size() - 1] = {values[6][39:0], values[5][79:40]};
    ring_settle();
    send_random(2, CONFIG_WORKLOAD);
    drain(2 * 700);

    // ring_rst_n after an odd number of writes: the core keeps its copy.
    configure(values[7]);
    if ((config_history.size() - 1) % 2 == 0)
      configure(values[0]);
    ring_reset(2);
    repeat (8) ring_align();
    send_random(3, CONFIG_WORKLOAD);
    drain(3 * 700);

    ring_align();
    ring_shift(CONFIG_WORKLOAD, 80, shifted_out);
    if (shifted_out !== RESET_CONFIG)
      fail($sformatf("ring read-back %020h after ring_rst_n, expected the reset value", shifted_out));
    ring_settle();
    send_random(3, CONFIG_WORKLOAD);
    drain(3 * 700);

    // A one-bit write straight after a full one is kept while the first
    // is offered, and ends as the current copy.
    ring_align();
    ring_shift(CONFIG_DOUBLED, 80, shifted_out);
    ring_shift(CONFIG_HALVED, 1, shifted_out);
    ring_settle();
    send_random(3, CONFIG_HALVED);
    drain(3 * 700);

    // Sustained traffic across two writes: once every detection on the
    // older copy has left, the second write is taken at once.
    configure(values[1]);
    count = 60;
    older = headers_taken;
    send_random(count, CONFIG_WORKLOAD);
    wait_for(headers_taken, older + 20, 20000, "a full store");
    ring_write(values[2]);
    ring_settle();
    older = headers_taken;
    wait_for(results_seen, older + 1, 20000, "the detections on the older copy");
    ring_write(values[3]);
    ring_settle();
    drain(count * 700);

    // rst_n alone: the reload gives the ring's value.
    clk_wait(5);
    core_reset(4);
    wait_ready(400, "configuration reload");
    send_random(2, CONFIG_WORKLOAD);
    drain(2 * 700);
  endtask

  // ==========================================================
  //  resets
  // ==========================================================

  // The first beat is offered in the cycle after release and must wait
  // for the configuration reload.
  task automatic check_reload_wait();
    longint released;
    released = cycle;
    send_random(1, CONFIG_WORKLOAD);
    clk_wait(1);
    while (s_axis_tready !== 1'b1) begin
      clk_wait(1);
      if (cycle - released > 400) begin
        fail("no configuration reload within 400 cycles of rst_n");
        finish_run();
      end
    end
    if (cycle - released < 3)
      fail($sformatf("s_axis_tready rose %0d cycles after rst_n, before a reload", cycle - released));
  endtask

  task automatic tap_idcode_after_release();
    logic [63:0] captured;
    bit          out;
    tap_moves(16'b0010, 4);
    if (tap_state != SHIFT_DR)
      fail("bench TAP tracker is not in Shift-DR");
    for (int k = 0; k < 32; k++) begin
      tap_cycle(k == 31, 1'b0, out);
      captured[k] = out;
    end
    tap_moves(16'b01, 2);
    if (captured[31:0] !== 32'h1D1A0001)
      fail($sformatf("IDCODE %08h straight after trst_n, expected 1d1a0001", captured[31:0]));
  endtask

  task automatic ring_write_after_release(logic [79:0] value);
    logic [79:0] shifted_out;
    ring_shift(value, 80, shifted_out);
    if (shifted_out !== RESET_CONFIG)
      fail($sformatf("ring read %020h straight after ring_rst_n, expected the reset value", shifted_out));
  endtask

  task automatic test_resets();
    logic [79:0] value;
    logic [79:0] shifted_out;
    configure(CONFIG_WORKLOAD);

    // rst_n alone in mid-traffic
    send_random(6, CONFIG_WORKLOAD);
    wait_for(headers_taken, 3, 5000, "traffic");
    clk_wait($urandom_range(90, 10));
    core_reset(4);
    check_reload_wait();
    send_random(2, CONFIG_WORKLOAD);
    drain(4 * 700);

    // ring_rst_n alone in mid-traffic, then a write from the first edge
    value = random_config();
    send_random(4, CONFIG_WORKLOAD);
    wait_for(headers_taken, headers_taken + 2, 5000, "traffic");
    ring_reset(2);
    ring_write_after_release(value);
    drain(6 * 700);
    ring_settle();
    send_random(2, CONFIG_WORKLOAD);
    drain(2 * 700);

    // trst_n alone in mid-traffic, then Shift-DR from the first edge
    send_random(3, CONFIG_WORKLOAD);
    wait_for(headers_taken, headers_taken + 1, 5000, "traffic");
    tap_reset(2);
    tap_idcode_after_release();
    drain(4 * 700);

    // All three together, each at its minimum length
    value = random_config();
    send_random(4, CONFIG_WORKLOAD);
    wait_for(headers_taken, headers_taken + 2, 5000, "traffic");
    fork
      core_reset(4);
      begin
        ring_reset(2);
        ring_write_after_release(value);
      end
      begin
        tap_reset(2);
        tap_idcode_after_release();
      end
    join
    wait_ready(400, "configuration reload");
    ring_settle();
    send_random(2, CONFIG_WORKLOAD);
    drain(2 * 700);

    // ring_rst_n at each ring cycle of a transfer to the core
    for (int delay = 0; delay < 6; delay++) begin
      int earlier;
      earlier = config_history.size() - 1;
      ring_align();
      ring_shift(random_config(), 80, shifted_out);
      repeat (delay) ring_align();
      ring_reset(2);
      repeat (8) ring_align();
      config_floor = earlier;
      send_random(1, CONFIG_WORKLOAD);
      drain(700);
      configure(random_config());
      send_random(1, CONFIG_WORKLOAD);
      drain(700);
    end

    // rst_n at each few clk cycles of a transfer: the reload still gives
    // the value written.
    for (int delay = 0; delay < 60; delay += 5) begin
      ring_align();
      ring_shift(random_config(), 80, shifted_out);
      clk_wait(delay);
      core_reset(4);
      wait_ready(400, "configuration reload");
      config_floor = config_history.size() - 1;
      send_random(1, CONFIG_WORKLOAD);
      drain(700);
    end

    // Both at once during a transfer
    ring_align();
    ring_shift(random_config(), 80, shifted_out);
    fork
      core_reset(4);
      ring_reset(2);
    join
    wait_ready(400, "configuration reload");
    configure(CONFIG_WORKLOAD);
    send_random(2, CONFIG_WORKLOAD);
    drain(2 * 700);
  endtask

  // ==========================================================
  //  tap
  // ==========================================================

  task automatic test_tap();
    logic [63:0] captured;
    logic [3:0]  ir;
    logic [63:0] pattern;

    // IDCODE after trst_n and again after Test-Logic-Reset
    tap_reset(2);
    tap_idcode_after_release();
    tap_reset_by_tms();
    tap_shift_dr(64'hFFFF_FFFF, 32, captured);
    if (captured[31:0] !== 32'h1D1A0001)
      fail($sformatf("IDCODE %08h after Test-Logic-Reset", captured[31:0]));

    // Capture-IR pattern, seen while loading each instruction
    tap_shift_ir(4'b0001, ir);
    if (ir !== 4'b0001)
      fail($sformatf("Capture-IR pattern %b", ir));
    tap_shift_dr(64'h0, 32, captured);
    if (captured[31:0] !== 32'h1D1A0001)
      fail($sformatf("IDCODE %08h after loading IDCODE", captured[31:0]));

    // BYPASS and the codes that select it
    pattern = {$urandom, $urandom};
    for (int k = 0; k < 16; k++) begin
      if (k == 4'b0001 || k == 4'b1000 || k == 4'b1001)
        continue;
      tap_instruction(4'(k));
      tap_shift_dr(pattern, 40, captured);
      if (captured[39:0] !== {pattern[38:0], 1'b0})
        fail($sformatf("code %b: bypass read %010h for %010h", 4'(k), captured[39:0], pattern[39:0]));
      pattern = {pattern[62:0], pattern[63] ^ pattern[61]};
    end

    // MBIST_STATUS earlier any run, and MBIST_CTRL capture
    mbist_check_status(1'b0, 12'd0, "earlier any run");
    tap_instruction(4'b1000);
    tap_shift_dr(64'h0, 1, captured);
    if (captured[0] !== 1'b0)
      fail("MBIST_CTRL captured a request earlier any was written");

    // Pause states keep the register and the instruction
    tap_instruction(4'b0001);
    tap_moves(16'b001, 3);
    for (int k = 0; k < 8; k++) begin
      bit out;
      tap_cycle(k == 7, 1'b0, out);
      captured[k] = out;
    end
    tap_moves(16'b0100, 4);
    for (int k = 8; k < 32; k++) begin
      bit out;
      tap_cycle(k == 31, 1'b0, out);
      captured[k] = out;
    end
    tap_moves(16'b01, 2);
    if (captured[31:0] !== 32'h1D1A0001)
      fail($sformatf("IDCODE %08h read across Pause-DR", captured[31:0]));

    // Pause-IR on the way in, Capture to Exit1 on both sides
    tap_moves(16'b0100_1011, 8);
    for (int k = 0; k < 4; k++) begin
      bit out;
      tap_cycle(k == 3, k == 0, out);
      ir[k] = out;
    end
    tap_moves(16'b01, 2);
    if (ir !== 4'b0001)
      fail($sformatf("Capture-IR pattern %b read after Pause-IR", ir));
    tap_moves(16'b0110_1011, 8);
    tap_moves(16'b01101, 5);
    tap_shift_dr(64'h0, 32, captured);
    if (captured[31:0] !== 32'h1D1A0001)
      fail($sformatf("IDCODE %08h after the pause and exit paths", captured[31:0]));

    // Traffic goes on while the TAP is in use
    configure(CONFIG_WORKLOAD);
    send_random(2, CONFIG_WORKLOAD);
    for (int k = 0; k < 4; k++)
      tap_shift_dr(64'h0, 32, captured);
    drain(2 * 700);
  endtask

  // ==========================================================
  //  mbist
  // ==========================================================

  localparam int MARCH_CYCLES = 2 * 10 * 256;
  localparam int MBIST_LIMIT  = 6000;

  task automatic mbist_check_status(bit done, logic [11:0] fails, string when);
    logic [12:0] status;
    mbist_status(status);
    if (status !== {fails, done})
      fail($sformatf("MBIST_STATUS %013b %s, expected %013b", status, when, {fails, done}));
  endtask

  // Waits for s_axis_tready to fall and rise again with a header waiting;
  // returns the clk cycles from the request's Update-DR edge.
  task automatic mbist_run_cycles(realtime update_time, output longint cycles, output longint low_cycles);
    longint start;
    longint fell;
    start = cycle;
    while (s_axis_tready === 1'b1) begin
      clk_wait(1);
      if (cycle - start > 2000) begin
        fail("s_axis_tready did not fall for the memory BIST run");
        finish_run();
      end
    end
    fell = cycle;
    while (s_axis_tready !== 1'b1) begin
      clk_wait(1);
      if (cycle - fell > 3 * MBIST_LIMIT) begin
        fail("s_axis_tready did not return after the memory BIST run");
        finish_run();
      end
    end
    cycles     = longint'(($realtime - update_time) / period_ns);
    low_cycles = cycle - fell;
  endtask

  task automatic test_mbist();
    longint      cycles;
    longint      low_cycles;
    longint      request_cycle;
    longint      lasts_before;
    longint      headers_before;
    logic [63:0] captured;

    configure(CONFIG_WORKLOAD);
    tap_reset_by_tms();
    mbist_check_status(1'b0, 12'd0, "earlier any run");

    // Idle run
    mbist_request(1'b1);
    fork
      mbist_run_cycles(tap_update_time, cycles, low_cycles);
      begin
        tap_align();
        mbist_check_status(1'b0, 12'd0, "during the run");
      end
    join
    $display("FIGURE mbist_cycles %0d", cycles);
    if (low_cycles < MARCH_CYCLES)
      fail($sformatf("s_axis_tready low for %0d cycles, a March C- run needs %0d", low_cycles, MARCH_CYCLES));
    if (cycles > MBIST_LIMIT + 100)
      fail($sformatf("memory BIST took %0d cycles from the request, limit %0d", cycles, MBIST_LIMIT));
    mbist_check_status(1'b1, 12'd0, "after a run on good memories");

    // The request stays high: no second run, and traffic flows.
    send_random(3, CONFIG_WORKLOAD);
    drain(3 * 700);
    mbist_request(1'b0);
    mbist_check_status(1'b1, 12'd0, "after clearing the request");

    // Request in mid-traffic: the packet in progress completes, the
    // stored detections are aborted in order, and traffic resumes.
    send_random(30, CONFIG_WORKLOAD);
    wait_for(headers_taken, 20, 30000, "a full store");
    while (s_axis_tready !== 1'b1 || beats_taken % 97 < 30)
      clk_wait(1);
    for (int k = 0; k < expect_queue.size(); k++)
      expect_queue[k].may_abort = 1'b1;
    aborted_count = 0;
    mbist_request(1'b1);
    request_cycle  = cycle;
    lasts_before   = lasts_taken;
    headers_before = headers_taken;
    for (int k = 0; k < expect_queue.size(); k++)
      expect_queue[k].may_abort = 1'b1;
    mbist_run_cycles(tap_update_time, cycles, low_cycles);
    if (lasts_taken > lasts_before + 1)
      fail($sformatf("%0d packets ended after the request", lasts_taken - lasts_before));
    if (headers_taken > headers_before + 1)
      fail($sformatf("%0d headers taken after the request", headers_taken - headers_before));
    if (low_cycles < MARCH_CYCLES)
      fail($sformatf("s_axis_tready low for %0d cycles, a March C- run needs %0d", low_cycles, MARCH_CYCLES));
    drain(30 * 700);
    aborting = 1'b0;
    if (aborted_count == 0)
      fail("no stored detection was aborted by the memory BIST run");
    $display("mbist: %0d detections aborted", aborted_count);
    mbist_check_status(1'b1, 12'd0, "after a run in mid-traffic");

    // trst_n during a run: the run continues and clears the request.
    mbist_request(1'b0);
    mbist_request(1'b1);
    fork
      mbist_run_cycles(tap_update_time, cycles, low_cycles);
      begin
        repeat (20) tap_align();
        tap_reset(2);
        tap_moves(16'b0, 1);
      end
    join
    if (low_cycles < MARCH_CYCLES)
      fail($sformatf("run after trst_n lasted %0d cycles", low_cycles));
    mbist_check_status(1'b1, 12'd0, "after trst_n during a run");
    tap_instruction(4'b1000);
    tap_shift_dr(64'h0, 1, captured);
    if (captured[0] !== 1'b0)
      fail("trst_n did not clear the run request");

    // A request that rises during a run starts nothing.
    mbist_request(1'b1);
    fork
      mbist_run_cycles(tap_update_time, cycles, low_cycles);
      begin
        repeat (10) tap_align();
        mbist_request(1'b0);
        mbist_request(1'b1);
      end
    join
    request_cycle = cycle;
    send_random(4, CONFIG_WORKLOAD);
    drain(4 * 700 + 2 * MBIST_LIMIT);
    if (cycle - request_cycle > 4 * 600 + 600)
      fail($sformatf("4 detections took %0d cycles after a run: a request raised during the run started another",
                     cycle - request_cycle));

    // rst_n during a run stops it and clears the status.
    mbist_request(1'b0);
    mbist_request(1'b1);
    repeat (40) tap_align();
    mbist_request(1'b0);
    clk_wait(3);
    core_reset(4);
    wait_ready(400, "configuration reload after rst_n during a run");
    mbist_check_status(1'b0, 12'd0, "after rst_n during a run");
    send_random(2, CONFIG_WORKLOAD);
    drain(2 * 700);

    // rst_n during a run with the request left at 1 starts a new run.
    mbist_request(1'b1);
    repeat (40) tap_align();
    clk_wait(3);
    core_reset(4);
    mbist_run_after_reset(12'd0);
    mbist_request(1'b0);
    send_random(2, CONFIG_WORKLOAD);
    drain(2 * 700);
  endtask

  // Status reads start four tck cycles after the release, clear of the
  // synchronizer, and poll until done. No traffic is sent meanwhile.
  task automatic mbist_run_after_reset(logic [11:0] fails);
    logic [12:0] status;
    longint      released;
    released = cycle;
    repeat (4) tap_align();
    mbist_check_status(1'b0, 12'd0, "in the run that follows rst_n");
    do begin
      if (cycle - released > MBIST_LIMIT + 1000) begin
        fail("no memory BIST run after rst_n with the request still 1");
        finish_run();
      end
      mbist_status(status);
    end while (status[0] !== 1'b1);
    if (cycle - released < MARCH_CYCLES)
      fail($sformatf("done %0d cycles after rst_n, a March C- run needs %0d", cycle - released, MARCH_CYCLES));
    if (status !== {fails, 1'b1})
      fail($sformatf("MBIST_STATUS %013b after the run that follows rst_n, expected %013b", status, {fails, 1'b1}));
    wait_ready(400, "the end of the run that follows rst_n");
  endtask

  task automatic test_mbist_fault();
    int          index;
    longint      cycles;
    longint      low_cycles;
    index = 7;
    void'($value$plusargs("fault_index=%d", index));
    configure(CONFIG_WORKLOAD);
    tap_reset_by_tms();
    mbist_request(1'b1);
    mbist_run_cycles(tap_update_time, cycles, low_cycles);
    mbist_check_status(1'b1, 12'(1) << index, "with a stuck bit planted");

    // A second run clears done and the fail bits while it runs.
    mbist_request(1'b0);
    mbist_request(1'b1);
    fork
      mbist_run_cycles(tap_update_time, cycles, low_cycles);
      begin
        tap_align();
        mbist_check_status(1'b0, 12'd0, "during a second run");
      end
    join
    mbist_check_status(1'b1, 12'(1) << index, "after a second run");

    // The request is still 1 at the release of rst_n.
    core_reset(4);
    mbist_run_after_reset(12'(1) << index);
    mbist_request(1'b0);
    core_reset(4);
    wait_ready(400, "configuration reload");
    mbist_check_status(1'b0, 12'd0, "after rst_n");
  endtask

  // ==========================================================
  //  cases
  // ==========================================================

  localparam int CASE_BEATS = 16384;

  logic [67:0] case_beats [0:CASE_BEATS-1];
  logic [79:0] case_config [0:0];
  logic [63:0] case_results [0:1023];

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  // Splits the beat file into packets by the rules for malformed
  // packets, queues every beat as given, and checks each result both
  // against the file and against the bench's own arithmetic.
  task automatic run_case(string name);
    string        base;
    int           next;
    int           result_index;
    int           first_result;
    source_beat_t beat;

    base = {"tests/cases/", name};
    if (!file_exists({base, ".beats.hex"})) begin
      $display("cases: %s not found, skipped", name);
      return;
    end
    for (int k = 0; k < CASE_BEATS; k++)
      case_beats[k] = {4'hF, 64'd0};
    for (int k = 0; k < 1024; k++)
      case_results[k] = '0;
    $readmemh({base, ".beats.hex"}, case_beats);
    $readmemh({base, ".config.hex"}, case_config);
    $readmemh({base, ".results.hex"}, case_results);

    configure(case_config[0]);
    first_result = result_log.size();
    next         = 0;
    result_index = 0;
    while (next < CASE_BEATS && case_beats[next][67:64] != 4'hF) begin
      beat_t words [0:96];
      int    length;
      int    packet;
      int    start;
      bit    ended;
      beat_t own;
      start  = next;
      length = 0;
      ended  = 1'b0;
      for (int k = 0; k < 97; k++)
        words[k] = '0;
      while (!ended) begin
        if (length < 97)
          words[length] = case_beats[next][63:0];
        ended = case_beats[next][64];
        length++;
        next++;
      end
      packet = add_packet(words, length != 97);
      packet_fixed[packet]        = 1'b1;
      packet_fixed_result[packet] = case_results[result_index];
      own = (length != 97) ? flagged(words[0], 1'b1, 1'b0) : unfold(words, case_config[0]);
      if (own !== case_results[result_index])
        fail($sformatf("case %s result %0d: file %016h, bench reference %016h",
                       name, result_index, case_results[result_index], own));
      for (int k = start; k < next; k++) begin
        beat.data   = case_beats[k][63:0];
        beat.last   = case_beats[k][64];
        beat.header = (k == start);
        beat.gap    = 0;
        beat.packet = packet;
        source_queue.push_back(beat);
      end
      result_index++;
    end
    drain(result_index * 1300 + 2000);
    $display("cases: %s, %0d results", name, result_log.size() - first_result);
  endtask

  task automatic test_cases();
    string names [$];
    names = '{"workload", "edges", "edges_single", "edges_reversed", "edges_narrow", "stalls",
              "stalls_partial", "malformed", "scaling", "random_a", "random_b"};
    foreach (names[k])
      run_case(names[k]);
  endtask

  // ==========================================================
  //  Run selection
  // ==========================================================

  initial begin
    real limit_us;

    rst_n         = 1'b0;
    ring_rst_n    = 1'b0;
    trst_n        = 1'b0;
    s_axis_tdata  = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast  = 1'b0;
    m_axis_tready = 1'b1;
    ring_en       = 1'b0;
    ring_si       = 1'b0;
    tms           = 1'b1;
    tdi           = 1'b0;
    test_mode     = 1'b0;
    scan_en       = 1'b0;
    scan_in       = '0;

    errors               = 0;
    max_errors           = 20;
    cycle                = 0;
    checking             = 1'b0;
    tdo_checking         = 1'b0;
    source_enabled       = 1'b1;
    source_stall_percent = 0;
    sink_mode            = SINK_READY;
    sink_ready_percent   = 100;
    gap_left             = -1;
    ready_seen           = 1'b0;
    hold_pending         = 1'b0;
    held_data            = '0;
    valid_before         = 1'b0;
    taken_before         = 1'b0;
    ready_low_run        = 0;
    in_packet            = 1'b0;
    config_floor         = 0;
    last_config_used     = 0;
    aborted_count        = 0;
    aborting             = 1'b0;
    headers_taken        = 0;
    results_seen         = 0;
    lasts_taken          = 0;
    beats_taken          = 0;
    last_beat_cycle      = 0;
    last_header_cycle    = 0;
    first_valid_cycle    = 0;
    latency_last         = 0;
    tap_state            = TLR;
    tap_update_time      = 0;
    tck_fall_time        = 0;
    config_history.push_back(RESET_CONFIG);
    config_time.push_back(0);

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    verbose = $test$plusargs("verbose");
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    limit_us = 3000.0;
    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: %s still running after %0.0f us", test_name, limit_us));
        finish_run();
      end
    join_none

    start_up();
    case (test_name)
      "workload":     test_workload();
      "latency":      test_latency();
      "mbist":        test_mbist();
      "mbist_fault":  test_mbist_fault();
      "stalls":       test_stalls();
      "edges":        test_edges();
      "backpressure": test_backpressure();
      "config":       test_config();
      "resets":       test_resets();
      "malformed":    test_malformed();
      "tap":          test_tap();
      "cases":        test_cases();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    clk_wait(20);
    if (expect_queue.size() != 0)
      fail($sformatf("%0d results never came", expect_queue.size()));
    finish_run();
  end

endmodule
