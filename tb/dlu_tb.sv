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
    -> memory_report;
    wait (memory_reported);
    $display("copy: CONFIG checked on %0d results, not judged on %0d", config_checked, config_unchecked);
    if (results_seen > 0 && config_checked == 0)
      fail("CONFIG was checked on no result");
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
    longint      at_cycle;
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
  longint       packet_header_take [$];
  longint       packet_last_take [$];

  source_beat_t source_queue [$];
  expect_t      expect_queue [$];

  logic [79:0]  config_history [$];
  realtime      config_time [$];
  int           config_floor;
  int           last_config_used;

  // Release 2.2: for each entry of config_history, the CONFIG that its
  // detections carry since the last core reset (-1 while not known), and
  // whether the core took it (-1 not known, 0 skipped, 1 taken). A core
  // reset adds the reloaded value as an entry of its own.
  int           config_bit [$];
  int           config_taken [$];
  int           reload_index;
  bit           ring_was_reset;
  int           result_copy_log [$];
  longint       config_checked;
  longint       config_unchecked;

  beat_t        result_log [$];
  longint       result_cycle_log [$];
  longint       result_ready_log [$];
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

  // Release 1.1: result beats taken since the end of the last core reset,
  // whose count modulo 16 every beat must carry, and the wraps seen.
  longint       sequence_count;
  longint       sequence_wraps;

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
  longint sink_ready_from;
  realtime clk_edge_period;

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

  function automatic void config_entry(logic [79:0] value);
    config_history.push_back(value);
    config_time.push_back($realtime);
    config_bit.push_back(-1);
    config_taken.push_back(-1);
  endfunction

  // CONFIG of entry j: that of the latest earlier entry whose bit is
  // known, inverted once for each entry taken after it up to j, or -1
  // where the fate of an entry between them is not known.
  function automatic int config_expected(int j);
    int flips;
    if (config_bit[j] >= 0)
      return config_bit[j];
    flips = 1;
    for (int i = j - 1; i >= reload_index; i--) begin
      if (config_bit[i] >= 0)
        return config_bit[i] ^ (flips % 2);
      if (config_taken[i] < 0)
        return -1;
      flips += config_taken[i];
    end
    return -1;
  endfunction

  // Folds the CONFIG of candidate j into copy: -2 before the first
  // candidate, -1 once two differ or one is not known.
  function automatic int config_join(int copy, int j);
    int bit_j;
    bit_j = config_expected(j);
    if (copy == -2)
      return bit_j;
    return (copy == bit_j) ? copy : -1;
  endfunction

  task automatic check_config(expect_t entry, int copy, beat_t data);
    result_copy_log.push_back(copy);
    if (copy < 0) begin
      config_unchecked++;
      return;
    end
    config_checked++;
    if (data[CONFIG_BIT] !== copy[0])
      fail($sformatf("packet %0d (header cycle %0d, configurations %0d to %0d): CONFIG %b, expected %0d (beat %016h)",
                     entry.packet, entry.header_cycle, entry.config_low, entry.config_high,
                     data[CONFIG_BIT], copy, data));
  endtask

  // An ABORTED beat does not show its configuration, so its CONFIG is
  // checked only where every configuration that it may use agrees.
  function automatic int config_unseen(expect_t entry);
    int copy;
    copy = -2;
    for (int j = entry.config_low; j <= entry.config_high; j++)
      if (j >= last_config_used && config_taken[j] != 0)
        copy = config_join(copy, j);
    return (copy == -2) ? -1 : copy;
  endfunction

  task automatic result_taken(logic [63:0] data);
    expect_t entry;
    beat_t   want;
    int      matched;
    int      match_count;
    int      copy;
    string   wanted;
    longint  taken_before;

    if (verbose)
      $display("result %0d: %016h at cycle %0d", result_log.size(), data, cycle);
    result_log.push_back(data);
    results_seen++;
    result_cycle_log.push_back(cycle);
    result_ready_log.push_back(sink_ready_from);
    result_time_log.push_back($realtime);

    // Every beat counts, whatever its flags and whether or not one was
    // expected; the comparisons below take the expected sequence too.
    taken_before = sequence_count;
    if (data[SEQUENCE_LSB +: 4] !== taken_before[3:0])
      fail($sformatf("result %0d since rst_n: sequence %0d, expected %0d (beat %016h)",
                     taken_before, data[SEQUENCE_LSB +: 4], taken_before[3:0], data));
    if (taken_before[3:0] == 4'd0 && taken_before > 0)
      sequence_wraps++;
    sequence_count++;

    if (second_run_watch && data[FLAG_ABORTED] === 1'b1) begin
      fail($sformatf("ABORTED result %016h after the run with a request raised in it: a second run", data));
      second_run_watch = 1'b0;
    end

    if (expect_queue.size() == 0) begin
      fail($sformatf("result %016h beyond the expected count", data));
      result_config_log.push_back(-1);
      result_copy_log.push_back(-1);
      return;
    end
    entry = expect_queue.pop_front();

    // Sweeps run in header order, so only a LENGTH or ZERO_NOISE result
    // that was complete at the grant may follow an ABORTED one.
    if (entry.may_abort && aborting && (swept(entry.packet) || !queue_kept(entry.packet))) begin
      want = with_sequence(flagged(packet_data[97 * entry.packet], 1'b0, 1'b1), taken_before);
      if (with_config(data, 1'b0) !== want)
        fail($sformatf("packet %0d: expected ABORTED %016h after an earlier abort, got %016h",
                       entry.packet, want, data));
      check_config(entry, config_unseen(entry), data);
      aborted_count++;
      result_config_log.push_back(-1);
      return;
    end
    if (entry.may_abort && data[FLAG_ABORTED] === 1'b1) begin
      want = with_sequence(flagged(packet_data[97 * entry.packet], 1'b0, 1'b1), taken_before);
      if (with_config(data, 1'b0) !== want)
        fail($sformatf("packet %0d: expected ABORTED %016h, got %016h", entry.packet, want, data));
      check_config(entry, config_unseen(entry), data);
      aborting = 1'b1;
      aborted_count++;
      result_config_log.push_back(-1);
      return;
    end

    // Case files count the sequence from the core reset before the case,
    // and carry CONFIG 1 from the reload.
    if (packet_fixed[entry.packet]) begin
      if (data !== packet_fixed_result[entry.packet])
        fail($sformatf("packet %0d (header cycle %0d): expected %016h, got %016h",
                       entry.packet, entry.header_cycle, packet_fixed_result[entry.packet], data));
      result_config_log.push_back(entry.config_high);
      result_copy_log.push_back(packet_fixed_result[entry.packet][CONFIG_BIT]);
      config_checked++;
      return;
    end

    // The beat is matched without CONFIG, which is checked after: a beat
    // that one configuration alone gives fixes the CONFIG of that one.
    matched     = -1;
    match_count = 0;
    copy        = -2;
    wanted      = "";
    for (int j = entry.config_low; j <= entry.config_high; j++) begin
      want = with_sequence(expected_result(entry.packet, j), taken_before);
      wanted = {wanted, $sformatf(" %016h", want)};
      if (with_config(data, 1'b0) === want && j >= last_config_used && config_taken[j] != 0) begin
        if (matched < 0)
          matched = j;
        match_count++;
        copy = config_join(copy, j);
      end
    end
    if (matched < 0) begin
      string other;
      other = "";
      foreach (config_history[j])
        if (with_config(data, 1'b0) === with_sequence(expected_result(entry.packet, j), taken_before))
          other = {other, $sformatf(" %0d", j)};
      if (other != "")
        $display("note: the result matches configuration%s", other);
      fail($sformatf("packet %0d (header cycle %0d, configurations %0d to %0d from %0d): expected%s, got %016h",
                     entry.packet, entry.header_cycle, entry.config_low, entry.config_high,
                     last_config_used, wanted, data));
      result_copy_log.push_back(-1);
    end else begin
      last_config_used = matched;
      result_learn(entry, cycle);
      check_config(entry, (match_count == 1 && copy < 0) ? -1 : copy, data);
      if (match_count == 1) begin
        config_taken[matched] = 1;
        config_bit[matched]   = (copy < 0) ? data[CONFIG_BIT] : copy;
      end
    end
    result_config_log.push_back(matched);
  endtask

  task automatic source_step();
    if (s_axis_tvalid === 1'b1 && ready_seen) begin
      beat_taken(source_queue.pop_front());
      s_axis_tvalid = 1'b0;
    end
    if (s_axis_tvalid !== 1'b1 && source_enabled && source_queue.size() > 0
        && cycle >= source_queue[0].at_cycle) begin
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
        else if (m_axis_tdata[SEQUENCE_LSB +: 4] !== held_data[SEQUENCE_LSB +: 4])
          fail($sformatf("sequence changed from %0d to %0d while m_axis_tready was low",
                         held_data[SEQUENCE_LSB +: 4], m_axis_tdata[SEQUENCE_LSB +: 4]));
        else if (m_axis_tdata[CONFIG_BIT] !== held_data[CONFIG_BIT])
          fail($sformatf("CONFIG changed from %b to %b while m_axis_tready was low",
                         held_data[CONFIG_BIT], m_axis_tdata[CONFIG_BIT]));
        else if (m_axis_tdata !== held_data)
          fail($sformatf("m_axis_tdata changed from %016h to %016h before the beat was taken",
                         held_data, m_axis_tdata));
      end
      // A beat waiting at the port already carries the count of the beats
      // taken before it (a taken beat is checked in result_taken).
      if (rst_n === 1'b1 && m_axis_tvalid === 1'b1 && m_axis_tready !== 1'b1
          && m_axis_tdata[SEQUENCE_LSB +: 4] !== sequence_count[3:0])
        fail($sformatf("waiting beat %016h carries sequence %0d, expected %0d",
                       m_axis_tdata, m_axis_tdata[SEQUENCE_LSB +: 4], sequence_count[3:0]));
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
    if (m_axis_tready !== 1'b1)
      sink_ready_from = cycle + 1;
    grant_step();
  endtask

  always @(posedge clk) begin
    cycle++;
    if (cycle == 1)
      seed_process("driver");
    if (edge_time >= 0.0)
      clk_edge_period = $realtime - edge_time;
    edge_time = $realtime;
    #(0.2 * period_ns);
    source_step();
    sink_step();
    #(0.2 * period_ns);
    sample_step();
    memory_step();
  end

  // ==========================================================
  //  Memory reads
  // ==========================================================

  // Each bank's rd_en and rd_addr reach its macro as B_MEN, B_REN and
  // B_ADDR, and the macro model logs the edge and address of every
  // functional read and the edge of every write. A bank reads again
  // only when its word changes, except in the first cycle of a sweep and
  // the first cycle after a gap, where dlu_hyp reads every bank. Such a
  // cycle is the only one in which all twelve banks read after a cycle
  // without any read, so it is recognized at the pins. A sweep keeps its
  // slot in rd_addr[7:4], so a restart on the same slot resumes it.
  localparam int BANKS = sram_access_pkg::BANKS;

  realtime          edge_time;
  logic [BANKS-1:0] reads_before;
  bit               sweep_open;
  int               sweep_count;
  logic [3:0]       sweep_slot;
  logic [7:0]       last_address [BANKS];
  int               sweep_reads  [BANKS];
  longint           read_total   [BANKS];
  longint           write_total  [BANKS];

  task automatic memory_reset();
    reads_before = '0;
    sweep_open   = 1'b0;
    sweep_count  = 0;
    sweep_slot   = '0;
    for (int b = 0; b < BANKS; b++) begin
      last_address[b] = '0;
      sweep_reads[b]  = 0;
      read_total[b]   = 0;
      write_total[b]  = 0;
    end
  endtask

  task automatic memory_models_present();
    for (int b = 0; b < BANKS; b++)
      if (!sram_access_pkg::present[b])
        fail($sformatf("READ FAIL: no memory model logs the accesses of bank %0d", b));
  endtask

  // The models register their banks at time 0
  initial begin
    edge_time = -1.0;
    memory_reset();
    #1;
    memory_models_present();
  end

  task automatic sweep_end();
    string counts;
    if (sweep_open && verbose) begin
      counts = "";
      for (int b = 0; b < BANKS; b++)
        counts = {counts, $sformatf(" %0d", sweep_reads[b])};
      $display("sweep %0d, slot %0d: reads per bank%s", sweep_count, sweep_slot, counts);
    end
    for (int b = 0; b < BANKS; b++)
      sweep_reads[b] = 0;
    sweep_open = 1'b0;
  endtask

  task automatic memory_step();
    logic [BANKS-1:0] reading;
    logic [7:0]       address;
    bit               restart;

    // Core reset ends every sweep
    if (rst_n !== 1'b1) begin
      sweep_end();
      reads_before = '0;
      return;
    end

    for (int b = 0; b < BANKS; b++) begin
      reading[b] = (sram_access_pkg::read_time[b] == edge_time);
      if (sram_access_pkg::write_time[b] == edge_time)
        write_total[b]++;
    end

    restart = (&reading) && (reads_before == '0);
    if (restart)
      queue_sweep_seen(sram_access_pkg::read_address[0][7:4]);
    if (restart && !(sweep_open && sram_access_pkg::read_address[0][7:4] == sweep_slot)) begin
      sweep_end();
      sweep_open = 1'b1;
      sweep_count++;
      sweep_slot = sram_access_pkg::read_address[0][7:4];
    end

    for (int b = 0; b < BANKS; b++) begin
      if (!reading[b])
        continue;
      address = sram_access_pkg::read_address[b];
      if (!sweep_open)
        fail($sformatf("READ FAIL: bank %0d read address %0d outside a sweep", b, address));
      else if (!restart && address == last_address[b])
        fail($sformatf("READ FAIL: bank %0d read address %0d again in sweep %0d", b, address, sweep_count));
      last_address[b] = address;
      sweep_reads[b]++;
      read_total[b]++;
    end
    reads_before = reading;
  endtask

  // Totals come from a process of their own, since the simulator
  // inlines finish_run into every test and the copies add up.
  event memory_report;
  bit   memory_reported = 1'b0;

  always @(memory_report) begin
    sweep_end();
    memory_totals();
    memory_reported = 1'b1;
  end

  task automatic memory_totals();
    longint reads;
    longint writes;
    reads  = 0;
    writes = 0;
    for (int b = 0; b < BANKS; b++) begin
      $display("memory bank %2d: %6d reads %6d writes", b, read_total[b], write_total[b]);
      reads  += read_total[b];
      writes += write_total[b];
    end
    $display("memory total:   %6d reads %6d writes in %0d sweeps", reads, writes, sweep_count);
  endtask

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
    packet_header_take.push_back(-1);
    packet_last_take.push_back(-1);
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
      beat.at_cycle = 0;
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
    config_entry(value);
    ring_was_reset = 1'b0;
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
    config_taken[config_floor] = 1;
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

  // Version 2 from release 2.2
  localparam logic [31:0] IDCODE_VALUE = 32'h2D1A0001;

  tap_state_t tap_state;
  realtime    tap_update_time;
  realtime    tck_fall_time;
  realtime    tck_rise_time;
  bit         tdo_checking;

  // The registers that decide the run request, as the TAP holds them
  logic [3:0] tap_ir_shift;
  logic [3:0] tap_ir;
  bit         tap_dr_bit;
  bit         request_bit;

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
    tap_model_edge(earlier, data);
    #(TAP_DRIVE_NS);
    out = tdo;
    if (earlier != SHIFT_DR && earlier != SHIFT_IR && tdo !== 1'b0)
      fail($sformatf("tdo %b outside Shift-IR and Shift-DR (state %s)", tdo, earlier.name()));
    if ($isunknown(tdo))
      fail("tdo unknown");
  endtask

  // The request register loads on the rising edge that leaves Update-DR
  task automatic tap_model_edge(tap_state_t earlier, bit data);
    case (earlier)
      TLR:      tap_ir = 4'b0001;
      CAP_IR:   tap_ir_shift = 4'b0001;
      SHIFT_IR: tap_ir_shift = {data, tap_ir_shift[3:1]};
      UPD_IR:   tap_ir = tap_ir_shift;
      CAP_DR:   tap_dr_bit = request_bit;
      SHIFT_DR: tap_dr_bit = data;
      UPD_DR:   if (tap_ir == 4'b1000) request_update(tap_dr_bit);
      default:  ;
    endcase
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

  // The update edge is the sixth rising edge of tck in tap_shift_dr
  task automatic mbist_request(bit value);
    logic [63:0] captured;
    tap_instruction(4'b1000);
    while (!request_edge_clear(tck_rise_time + 6 * tck_period_ns))
      tap_moves(16'b0, 1);
    tap_shift_dr(64'(value), 1, captured);
  endtask

  // The request is shifted in and held in Pause-DR, so that its update
  // edge can be placed at a chosen cycle by mbist_fire.
  task automatic mbist_arm(bit value);
    bit out;
    tap_instruction(4'b1000);
    tap_moves(16'b001, 3);
    tap_cycle(1'b1, value, out);
    tap_cycle(1'b0, 1'b0, out);
  endtask

  task automatic mbist_fire(int waits);
    tap_moves(16'b0, waits);
    tap_moves(16'b011, 3);
  endtask

  task automatic mbist_status(output logic [12:0] status);
    logic [63:0] captured;
    tap_instruction(4'b1001);
    tap_shift_dr(64'd0, 13, captured);
    status = captured[12:0];
  endtask

  always @(negedge tck)
    tck_fall_time = $realtime;

  always @(posedge tck)
    tck_rise_time = $realtime;

  always @(tdo) begin
    if (tdo_checking && trst_n === 1'b1 && $realtime != tck_fall_time && $realtime > 0)
      fail($sformatf("tdo changed to %b away from a falling edge of tck", tdo));
  end

  // ==========================================================
  //  Resets and start-up
  // ==========================================================

  // The reload gives CONFIG 1 to the ring's latest write, or to the reset
  // value after a ring reset. Where a ring reset overlaps, the entry's
  // value may be wrong, and the runs that do so use no detection on it.
  task automatic core_reset(int length);
    rst_n = 1'b0;
    sequence_count = 0;
    expect_queue.delete();
    flush_source();
    in_packet    = 1'b0;
    hold_pending = 1'b0;
    aborting     = 1'b0;
    run_reset();
    clk_wait(length);
    foreach (config_bit[j]) begin
      config_bit[j]   = -1;
      config_taken[j] = -1;
    end
    config_entry(ring_was_reset ? RESET_CONFIG : config_history[config_history.size() - 1]);
    reload_index               = config_history.size() - 1;
    config_bit[reload_index]   = 1;
    config_taken[reload_index] = 1;
    config_floor               = reload_index;
    last_config_used           = reload_index;
    rst_n = 1'b1;
    if (request_bit)
      run_arm(cycle + 2);
  endtask

  task automatic ring_reset(int length);
    ring_align();
    ring_was_reset = 1'b1;
    ring_rst_n = 1'b0;
    ring_en    = 1'b0;
    repeat (length) ring_align();
    ring_rst_n = 1'b1;
  endtask

  // tms stays 1, so that the TAP keeps Test-Logic-Reset after the release
  // until the next operation, as the tracker has it.
  task automatic tap_reset(int length);
    tap_align();
    trst_n    = 1'b0;
    tms       = 1'b1;
    tap_state = TLR;
    tap_ir      = 4'b0001;
    tap_dr_bit  = 1'b0;
    request_bit = 1'b0;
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
    int          first;
    int          count;
    longint      older;

    for (int k = 0; k < 8; k++)
      values[k] = random_config();
    configure(CONFIG_WORKLOAD);
    first_index = config_history.size();

    // Fill the store, then write while every stored detection uses the
    // current copy: the update is taken at once.
    count = 60;
    first = result_log.size();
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
    config_taken[first_index + 2] = 0;
    drain(count * 700);

    if (used_count(first_index + 2) != 0)
      fail("a skipped ring write was used by a detection");
    if (used_count(first_index) == 0)
      fail("no detection used the first write taken during traffic");
    if (used_count(first_index + 3) == 0)
      fail("no detection used the latest write");
    config_report(first, "four copies in use, a write skipped");
    if (config_changes(first) != 3)
      fail($sformatf("CONFIG changed %0d times over four copies in use, expected 3", config_changes(first)));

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
    config_taken[config_history.size() - 2] = 1;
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
    if (captured[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE %08h straight after trst_n, expected %08h", captured[31:0], IDCODE_VALUE));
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

      // A write that the detection did not use was withdrawn.
      if (config_taken[earlier + 1] < 0)
        config_taken[earlier + 1] = 0;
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
    if (captured[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE %08h after Test-Logic-Reset", captured[31:0]));

    // Capture-IR pattern, seen while loading each instruction
    tap_shift_ir(4'b0001, ir);
    if (ir !== 4'b0001)
      fail($sformatf("Capture-IR pattern %b", ir));
    tap_shift_dr(64'h0, 32, captured);
    if (captured[31:0] !== IDCODE_VALUE)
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
    if (captured[31:0] !== IDCODE_VALUE)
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
    if (captured[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE %08h after the pause and exit paths", captured[31:0]));

    // Traffic goes on while the TAP is in use
    configure(CONFIG_WORKLOAD);
    send_random(2, CONFIG_WORKLOAD);
    for (int k = 0; k < 4; k++)
      tap_shift_dr(64'h0, 32, captured);
    drain(2 * 700);
  endtask

  // ==========================================================
  //  tap_after_reset
  // ==========================================================

  // A 1 on tms keeps Test-Logic-Reset alone, so the IDCODE read that
  // follows is right only where the TAP and the tracker both stand there.
  task automatic tap_idcode_in_reset(string when);
    logic [31:0] captured;
    bit          out;
    tap_moves(16'b00101, 5);
    for (int k = 0; k < 32; k++) begin
      tap_cycle(k == 31, 1'b0, out);
      captured[k] = out;
    end
    tap_moves(16'b01, 2);
    if (captured !== IDCODE_VALUE)
      fail($sformatf("IDCODE %08h read from Test-Logic-Reset %s, expected %08h", captured, when, IDCODE_VALUE));
  endtask

  // The TAP after trst_n, once with tck running on and once from the
  // first rising edge after the release
  task automatic test_tap_after_reset();
    tap_reset(2);
    repeat (8) tap_align();
    tap_idcode_in_reset("eight tck cycles after trst_n");
    tap_reset(2);
    tap_idcode_in_reset("in the first tck cycle after trst_n");
  endtask

  // ==========================================================
  //  mbist
  // ==========================================================

  localparam int MARCH_CYCLES = 2 * 10 * 256;
  localparam int MBIST_LIMIT  = 6000;

  // The grant is found from the bench's own clocks and ports. The TAP
  // loads the request at the rising tck edge that leaves Update-DR, in
  // cycle C. The synchronizer's second stage is 1 from edge C + 2, and
  // s_axis_tready still follows the traffic in cycles C + 2 and C + 3.
  // The grant is the edge after the first cycle from C + 3 that ends with
  // no packet in progress, and s_axis_tready is 0 from it until the run
  // has ended. A request edge must lie at least REQUEST_CLEAR_NS from both
  // clk edges, so that the synchronizer's outcome is decided, except in
  // request_edges, which accepts either outcome.
  localparam real REQUEST_CLEAR_NS = 1.0;

  // Result queue and output register (interface specification 7.3)
  localparam int QUEUE_RESULTS = 5;

  // A well-formed detection is swept in 512 cycles or more
  localparam int SWEEP_CYCLES = 512;

  // Scale-factor stall after a header (interface specification 2.3)
  localparam int STALL_CYCLES = 20;

  typedef enum int {RUN_IDLE, RUN_PENDING, RUN_GRANTED, RUN_ENDED} run_state_t;

  run_state_t run_state;
  bit         run_judged;
  bit         rise_in_run;
  bit         port_in_packet;
  int         port_beat;
  int         port_packet;
  bit         run_ready [8];
  string      run_port_at_first;
  longint     run_request;
  realtime    request_offset;
  longint     run_grant;
  longint     run_end;
  realtime    run_end_time;
  longint     run_first_low;
  int         run_base;
  int         run_packets [$];
  bit         second_run_watch;

  // ----------------------------------------------------------
  //  Result queue model
  // ----------------------------------------------------------

  // At the grant every result not yet taken is judged complete, open or
  // undecided. A sweep's start is its first read at the memory pins, and
  // its result is complete as many cycles later as the quickest result
  // of the same configuration took to reach the port. A detection that
  // is not swept is complete once the sweep ahead of it has run its
  // SWEEP_CYCLES. Within QUEUE_MARGIN cycles of either edge the model
  // does not decide, and the queue and output register hold at most
  // QUEUE_RESULTS results.
  typedef enum int {QUEUE_OPEN, QUEUE_COMPLETE, QUEUE_UNDECIDED} queue_state_t;

  localparam int QUEUE_MARGIN = 4;

  int           header_slot;
  int           packet_slot    [int];
  longint       sweep_start    [int];
  int           sweep_waiting  [$];
  longint       result_delay   [string];
  queue_state_t queue_state    [int];
  int           run_complete;
  int           run_undecided;
  longint       stall_last     [int];

  function automatic bit queue_kept(int packet);
    return queue_state.exists(packet) && queue_state[packet] == QUEUE_COMPLETE;
  endfunction

  function automatic bit swept(int packet);
    return !packet_length_flag[packet] && packet_data[97 * packet][15:0] != 0
           && packet_data[97 * packet][31:16] != 0 && packet_data[97 * packet][47:32] != 0;
  endfunction

  // The configuration's value where every copy that the detection may
  // use holds the same, else an empty string
  function automatic string queue_key(expect_t entry);
    string key;
    string other;
    key = "";
    for (int j = entry.config_low; j <= entry.config_high; j++)
      if (j >= last_config_used && config_taken[j] != 0) begin
        other = $sformatf("%020h", config_history[j]);
        if (key != "" && other != key)
          return "";
        key = other;
      end
    return key;
  endfunction

  function automatic void result_learn(expect_t entry, longint taken);
    string key;
    key = queue_key(entry);
    if (key != "" && sweep_start.exists(entry.packet)
        && (!result_delay.exists(key) || taken - sweep_start[entry.packet] < result_delay[key]))
      result_delay[key] = taken - sweep_start[entry.packet];
  endfunction

  // A read of every bank after a cycle without reads, on the slot of the
  // next detection to be swept
  function automatic void queue_sweep_seen(logic [3:0] slot);
    if (sweep_waiting.size() > 0 && packet_slot[sweep_waiting[0]] == int'(slot)) begin
      sweep_start[sweep_waiting[0]] = cycle;
      void'(sweep_waiting.pop_front());
    end
  endfunction

  function automatic queue_state_t swept_state(expect_t entry);
    longint start;
    longint done;
    string  key;
    if (!sweep_start.exists(entry.packet))
      return QUEUE_OPEN;
    start = sweep_start[entry.packet];
    if (run_grant <= start + SWEEP_CYCLES - QUEUE_MARGIN)
      return QUEUE_OPEN;
    key = queue_key(entry);
    if (key == "" || !result_delay.exists(key))
      return QUEUE_UNDECIDED;
    done = start + result_delay[key] - 1;
    if (run_grant >= done + QUEUE_MARGIN)
      return QUEUE_COMPLETE;
    if (run_grant <= done - QUEUE_MARGIN)
      return QUEUE_OPEN;
    return QUEUE_UNDECIDED;
  endfunction

  // sweep_end is the end of the latest sweep ahead, -1 for none and -2
  // for one not started
  function automatic queue_state_t unswept_state(int packet, longint sweep_end);
    longint last;
    last = packet_last_take[packet];
    if (sweep_end == -2 || last < 0 || run_grant <= last)
      return QUEUE_OPEN;
    if (sweep_end >= 0 && run_grant <= sweep_end - QUEUE_MARGIN)
      return QUEUE_OPEN;
    if (run_grant >= sweep_end + QUEUE_MARGIN && run_grant >= last + 2 * QUEUE_MARGIN)
      return QUEUE_COMPLETE;
    return QUEUE_UNDECIDED;
  endfunction

  // Detections still waiting for a sweep are aborted with the store.
  function automatic void queue_model();
    longint       sweep_end;
    queue_state_t state;
    run_complete  = 0;
    run_undecided = 0;
    sweep_end     = -1;
    foreach (expect_queue[k]) begin
      int packet;
      packet = expect_queue[k].packet;
      if (k >= QUEUE_RESULTS)
        state = QUEUE_OPEN;
      else if (swept(packet))
        state = swept_state(expect_queue[k]);
      else
        state = unswept_state(packet, sweep_end);
      if (swept(packet))
        sweep_end = sweep_start.exists(packet) ? sweep_start[packet] + SWEEP_CYCLES : -2;
      queue_state[packet] = state;
      run_complete  += (state == QUEUE_COMPLETE);
      run_undecided += (state == QUEUE_UNDECIDED);
    end
    sweep_waiting.delete();
  endfunction

  function automatic longint cycle_at(realtime moment);
    return cycle + longint'($floor((moment - edge_time) / clk_edge_period));
  endfunction

  function automatic realtime cycle_offset(realtime moment);
    realtime span;
    span = moment - edge_time;
    return span - $floor(span / clk_edge_period) * clk_edge_period;
  endfunction

  function automatic bit request_edge_clear(realtime moment);
    realtime offset;
    offset = cycle_offset(moment);
    return offset >= REQUEST_CLEAR_NS && clk_edge_period - offset >= REQUEST_CLEAR_NS;
  endfunction

  // request_edges places update edges within REQUEST_CLEAR_NS of a clk
  // edge E on purpose. The synchronizer's first stage may take such an
  // edge at E or at E + 1 (section 7.3 for an edge just before E and just
  // after it), so the run is armed for E and may move on by one cycle.
  bit request_near   = 1'b0;
  bit grant_may_slip = 1'b0;

  // Called at the update edge of MBIST_CTRL
  task automatic request_update(bit value);
    realtime offset;
    offset = $realtime - edge_time;
    request_offset = offset;
    if (value && !request_bit && !request_near
        && (offset < REQUEST_CLEAR_NS || clk_edge_period - offset < REQUEST_CLEAR_NS))
      fail($sformatf("request update edge %0.3f ns after a clk edge, closer than %0.1f ns to one",
                     offset, REQUEST_CLEAR_NS));
    if (value && !request_bit && rst_n === 1'b1) begin
      if (run_state == RUN_PENDING || run_state == RUN_GRANTED)
        rise_in_run = 1'b1;
      else if (request_near) begin
        run_arm((offset < clk_edge_period / 2.0) ? cycle - 1 : cycle);
        grant_may_slip = 1'b1;
      end else
        run_arm(cycle);
    end
    if (!value)
      second_run_watch = 1'b0;
    request_bit = value;
  endtask

  task automatic run_arm(longint request_cycle);
    if (!run_judged)
      fail($sformatf("memory BIST request at cycle %0d before the last run was judged", request_cycle));
    run_state       = RUN_PENDING;
    grant_may_slip  = 1'b0;
    run_judged      = 1'b0;
    rise_in_run     = 1'b0;
    second_run_watch = 1'b0;
    run_request     = request_cycle;
    run_grant       = -1;
    run_end         = -1;
    run_first_low   = -1;
    run_packets.delete();
    if (verbose)
      $display("mbist: request edge in cycle %0d", request_cycle);
  endtask

  // A core reset stops the run. With the request still 1 and the release
  // in cycle K, the core sees it rise as if its edge fell in cycle K + 2,
  // so the grant is K + 6 (interface specification 7.3).
  task automatic run_reset();
    run_state  = RUN_IDLE;
    run_judged = 1'b1;
    second_run_watch = 1'b0;
  endtask

  task automatic grant_step();
    bit take;
    if (rst_n !== 1'b1) begin
      port_in_packet = 1'b0;
      header_slot    = 0;
      sweep_waiting.delete();
      return;
    end

    take = (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1);
    if (take) begin
      port_packet = source_queue[0].packet;
      if (!port_in_packet) begin
        packet_header_take[port_packet] = cycle;
        port_beat = 0;
        packet_slot[port_packet] = header_slot;
        header_slot = (header_slot + 1) % 16;
        if (swept(port_packet))
          sweep_waiting.push_back(port_packet);
      end else begin
        port_beat++;
      end
      if (s_axis_tlast === 1'b1)
        packet_last_take[port_packet] = cycle;
      port_in_packet = (s_axis_tlast !== 1'b1);
    end
    if (port_in_packet && s_axis_tready !== 1'b1)
      stall_last[port_packet] = cycle;

    // After a run with a request raised in it, s_axis_tready falls only in
    // a scale-factor stall or at a store that may be full.
    if (second_run_watch && s_axis_tready !== 1'b1 && cycle - last_header_cycle > STALL_CYCLES
        && headers_taken - results_seen < 16) begin
      fail($sformatf("s_axis_tready 0 at cycle %0d, %0d cycles after the last header, after the run with a request raised in it: a second run",
                     cycle, cycle - last_header_cycle));
      second_run_watch = 1'b0;
    end

    if ((run_state == RUN_PENDING || run_state == RUN_GRANTED) && cycle >= run_request
        && cycle < run_request + 8)
      run_ready[cycle - run_request] = (s_axis_tready === 1'b1);
    if (run_state == RUN_PENDING && cycle == run_request + 2) begin
      if (take)
        run_port_at_first = $sformatf("beat %0d of packet %0d taken", port_beat, port_packet);
      else if (port_in_packet)
        run_port_at_first = $sformatf("packet %0d in progress after beat %0d, s_axis_tready %b",
                                      port_packet, port_beat, s_axis_tready);
      else
        run_port_at_first = $sformatf("no packet in progress, s_axis_tready %b", s_axis_tready);
    end

    if (run_state != RUN_IDLE && run_state != RUN_ENDED && run_first_low < 0
        && cycle >= run_request && s_axis_tready !== 1'b1)
      run_first_low = cycle;

    // A near edge that E + 1 took leaves s_axis_tready 1 at the grant for E
    if (grant_may_slip && run_state == RUN_GRANTED && cycle == run_grant) begin
      grant_may_slip = 1'b0;
      if (s_axis_tready === 1'b1 && run_grant == run_request + 4) begin
        run_request++;
        run_state = RUN_PENDING;
      end
    end

    case (run_state)
      RUN_PENDING: begin
        if (cycle >= run_request + 3 && !port_in_packet) begin
          run_grant = cycle + 1;
          run_state = RUN_GRANTED;
        end
      end
      RUN_GRANTED: begin
        if (cycle == run_grant) begin
          run_base = results_seen;
          foreach (expect_queue[k]) begin
            expect_queue[k].may_abort = 1'b1;
            run_packets.push_back(expect_queue[k].packet);
          end
          queue_model();
        end
        if (s_axis_tready === 1'b1) begin
          if (cycle == run_grant)
            fail($sformatf("s_axis_tready 1 at the memory BIST grant, cycle %0d (request edge in cycle %0d)",
                           cycle, run_request));
          run_end      = cycle;
          run_end_time = edge_time + 0.3 * period_ns;
          run_state    = RUN_ENDED;
          second_run_watch = rise_in_run;
        end
      end
      default: ;
    endcase
  endtask

  // Waiting and judging run in a process of their own, since the
  // simulator inlines a task at every call and the copies add up.
  event  run_wait_event;
  bit    run_wait_busy = 1'b0;
  bit    run_wait_judge;
  string run_wait_what;

  always @(run_wait_event) begin
    mbist_wait_body(run_wait_what);
    if (run_wait_judge)
      mbist_judge_body(run_wait_what);
    run_wait_busy = 1'b0;
  end

  task automatic run_wait_call(string what, bit judge);
    run_wait_what  = what;
    run_wait_judge = judge;
    run_wait_busy  = 1'b1;
    -> run_wait_event;
    wait (!run_wait_busy);
  endtask

  // Waits for the end of the run from the request
  task automatic mbist_wait_run(string what);
    run_wait_call(what, 1'b0);
  endtask

  task automatic mbist_judge(string what);
    run_wait_call(what, 1'b1);
  endtask

  task automatic mbist_wait_body(string what);
    longint start;
    if (run_judged) begin
      fail($sformatf("no memory BIST request rose for %s", what));
      finish_run();
    end
    start = cycle;
    while (run_state == RUN_PENDING) begin
      clk_wait(1);
      if (cycle - start > 2000) begin
        fail($sformatf("no memory BIST grant within 2000 cycles of the request (%s)", what));
        finish_run();
      end
    end
    start = cycle;
    while (run_state == RUN_GRANTED) begin
      clk_wait(1);
      if (cycle - start > 3 * MBIST_LIMIT) begin
        fail($sformatf("s_axis_tready did not return after the memory BIST run (%s)", what));
        finish_run();
      end
    end
    if (run_state != RUN_ENDED) begin
      fail($sformatf("no memory BIST run after the request (%s)", what));
      finish_run();
    end
  endtask

  // Judges the last run once the results of the detections that it found
  // in the block have been taken. Results complete before the grant keep
  // their values, and with the sink ready they leave by the cycle after
  // it. A LENGTH or ZERO_NOISE result alone can be complete behind an
  // ABORTED one, and it leaves by the cycle after the result ahead. The
  // others are ABORTED and leave from the second cycle after it. The run
  // starts once the last ABORTED result is in the result queue, which is
  // at most QUEUE_RESULTS cycles before that result is taken with the
  // sink ready.
  task automatic mbist_judge_body(string what);
    int      count;
    int      kept;
    int      aborted;
    longint  handed;
    longint  from;
    longint  latest;
    string   measured;

    count = run_packets.size();
    if (results_seen < run_base + count) begin
      fail($sformatf("%s: %0d results of the detections at the grant not taken", what,
                     run_base + count - results_seen));
      finish_run();
    end

    kept    = 0;
    aborted = 0;
    handed  = run_grant;
    for (int k = 0; k < count; k++) begin
      int          packet;
      logic [63:0] data;
      bit          well_formed;
      data   = result_log[run_base + k];
      packet = run_packets[k];
      well_formed = !packet_length_flag[packet] && packet_data[97 * packet][15:0] != 0
                    && packet_data[97 * packet][31:16] != 0 && packet_data[97 * packet][47:32] != 0;
      if (data[FLAG_ABORTED] === 1'b1) begin
        aborted++;
        handed = result_cycle_log[run_base + k];
        if (handed < run_grant + 2)
          fail($sformatf("%s: packet %0d ABORTED at cycle %0d, before the grant at %0d had acted",
                         what, packet, handed, run_grant));
        if (queue_state[packet] == QUEUE_COMPLETE)
          fail($sformatf("%s: packet %0d ABORTED, though its result was complete at the grant at %0d",
                         what, packet, run_grant));
      end else begin
        if (aborted > 0 && (well_formed || queue_state[packet] != QUEUE_COMPLETE))
          fail($sformatf("%s: packet %0d not ABORTED after an ABORTED one", what, packet));
        if (queue_state[packet] == QUEUE_OPEN)
          fail($sformatf("%s: packet %0d kept its result, which was not complete at the grant at %0d",
                         what, packet, run_grant));
        kept++;
        if (result_ready_log[run_base + k] <= run_grant) begin
          if (result_cycle_log[run_base + k] > run_grant + kept
              && (k == 0 || well_formed || result_cycle_log[run_base + k] > result_cycle_log[run_base + k - 1] + 1))
            fail($sformatf("%s: packet %0d kept its result but left at cycle %0d, the sink ready from the grant at %0d",
                           what, packet, result_cycle_log[run_base + k], run_grant));
        end else if (kept > QUEUE_RESULTS) begin
          fail($sformatf("%s: %0d results kept at the grant, more than the queue and output register hold",
                         what, kept));
        end
        if (well_formed && packet_last_take[packet] >= run_grant - SWEEP_CYCLES)
          fail($sformatf("%s: packet %0d, last beat at cycle %0d, kept its result at the grant at %0d",
                         what, packet, packet_last_take[packet], run_grant));
      end
    end

    // The last ABORTED result entered the queue at most QUEUE_RESULTS
    // cycles before it was taken, and at least one cycle before, since it
    // passes the output register. The March C- minimum counts from the
    // earliest of these cycles and the limit from the latest.
    if (aborted > 0) begin
      from   = handed - QUEUE_RESULTS;
      latest = handed - 1;
      if (result_ready_log[run_base + count - 1] > from)
        fail($sformatf("%s: the sink was stopped after cycle %0d, so the run's start is not known", what, from));
      measured = $sformatf("from the last ABORTED result at %0d", handed);
      if (run_end - from < MARCH_CYCLES)
        fail($sformatf("%s: run ended %0d cycles after the last ABORTED result entered the queue, a March C- run needs %0d",
                       what, run_end - from, MARCH_CYCLES));
      if (run_end - latest > MBIST_LIMIT)
        fail($sformatf("%s: run ended %0d cycles after the last ABORTED result entered the queue at the latest, limit %0d",
                       what, run_end - latest, MBIST_LIMIT));
    end else begin
      measured = $sformatf("from the request edge in cycle %0d", run_request);
      if (run_end - run_grant < MARCH_CYCLES)
        fail($sformatf("%s: s_axis_tready low for %0d cycles from the grant, a March C- run needs %0d",
                       what, run_end - run_grant, MARCH_CYCLES));
      if (run_end - run_request > MBIST_LIMIT)
        fail($sformatf("%s: run ended %0d cycles after the request edge, limit %0d",
                       what, run_end - run_request, MBIST_LIMIT));
    end
    $display("mbist %s: request edge in cycle %0d, grant at %0d, end at %0d, %0d of %0d ABORTED, %0d cycles %s",
             what, run_request, run_grant, run_end, aborted, count,
             run_end - ((aborted > 0) ? handed : run_request), measured);
    $display("mbist %s: queue model at the grant, %0d of %0d complete, %0d undecided",
             what, run_complete, count, run_undecided);
    run_judged = 1'b1;
  endtask


  // With the source idle after a run whose request rose again in it,
  // neither s_axis_tready nor the status shows a second run.
  localparam int SECOND_RUN_CYCLES = 300;

  task automatic no_second_run(string what);
    fork
      begin
        bit low;
        low = 1'b0;
        repeat (SECOND_RUN_CYCLES) begin
          clk_wait(1);
          if (s_axis_tready !== 1'b1 && !low)
            fail($sformatf("%s: s_axis_tready %b at cycle %0d with the source idle: a second run",
                           what, s_axis_tready, cycle));
          low |= (s_axis_tready !== 1'b1);
        end
      end
      begin
        tap_align();
        mbist_check_status(1'b1, 12'd0, {"after ", what, ", a second run"});
      end
    join
  endtask

  task automatic mbist_check_status(bit done, logic [11:0] fails, string when);
    logic [12:0] status;
    mbist_status(status);
    if (status !== {fails, done})
      fail($sformatf("MBIST_STATUS %013b %s, expected %013b", status, when, {fails, done}));
  endtask

  // Returns the clk cycles from the tck edge that enters Update-DR to the
  // end of the run, and those from the grant.
  task automatic mbist_run_cycles(realtime update_time, output longint cycles, output longint low_cycles);
    mbist_wait_run("memory BIST run");
    cycles     = longint'((run_end_time - update_time) / period_ns);
    low_cycles = run_end - run_grant;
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
    mbist_judge("idle run");
    note_idle_run("idle run");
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
    aborted_count = 0;
    mbist_request(1'b1);
    request_cycle  = cycle;
    lasts_before   = lasts_taken;
    headers_before = headers_taken;
    mbist_run_cycles(tap_update_time, cycles, low_cycles);
    if (lasts_taken > lasts_before + 1)
      fail($sformatf("%0d packets ended after the request", lasts_taken - lasts_before));
    if (headers_taken > headers_before + 1)
      fail($sformatf("%0d headers taken after the request", headers_taken - headers_before));
    if (low_cycles < MARCH_CYCLES)
      fail($sformatf("s_axis_tready low for %0d cycles, a March C- run needs %0d", low_cycles, MARCH_CYCLES));
    drain(30 * 700);
    aborting = 1'b0;
    mbist_judge("run in mid-traffic");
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
    mbist_judge("run with trst_n");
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
    if (!rise_in_run)
      fail("the request written during the run did not rise during it");
    mbist_judge("run with a request raised in it");
    no_second_run("the run with a request raised in it");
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

  // Cycles from the grant to the end of the last idle run whose grant the
  // ports showed, with s_axis_tready 1 in the cycle before it and 0 from it
  longint idle_run_cycles = -1;

  task automatic note_idle_run(string what);
    if (run_packets.size() != 0 || run_grant != run_request + 4 || !run_ready[3] || run_first_low != run_grant)
      fail($sformatf("%s: the ports did not show the grant at %0d (s_axis_tready 0 from %0d)", what,
                     run_grant, run_first_low));
    else
      idle_run_cycles = run_end - run_grant;
  endtask

  // Status reads start four tck cycles after the release, clear of the
  // synchronizer, and poll until done. No traffic is sent meanwhile.
  // The configuration reload hides the grant at K + 6, so the check is
  // on the end of the run, which must follow it by as many cycles as the
  // idle run noted before.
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
    mbist_judge("run that follows rst_n");
    if (idle_run_cycles < 0) begin
      fail("run that follows rst_n: no idle run whose grant the ports showed");
      return;
    end
    if (run_grant != released + 6 || run_end != run_grant + idle_run_cycles)
      fail($sformatf("run that follows rst_n: s_axis_tready back at cycle %0d, expected K + 6 + %0d = %0d with rst_n released in cycle K = %0d",
                     run_end, idle_run_cycles, released + 6 + idle_run_cycles, released));
    $display("mbist run that follows rst_n: released in cycle K = %0d, s_axis_tready back at K + %0d, grant K + 6 and %0d cycles as in the idle run",
             released, run_end - released, idle_run_cycles);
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
    mbist_judge("run with a stuck bit");
    note_idle_run("run with a stuck bit");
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
    mbist_judge("second run with a stuck bit");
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
  //  request_edges
  // ==========================================================

  localparam int EDGE_SEARCH_TCK = 2000;

  // An idle run whose request's update edge lies within REQUEST_CLEAR_NS
  // before or after the clk edge that starts cycle E. The grant is E + 3
  // or E + 4, the first cycle with s_axis_tready 0.
  task automatic near_edge_request(bit after);
    int      waits;
    realtime moment;
    realtime distance;
    realtime seen;
    longint  nearest;
    string   side;
    string   what;

    side = after ? "after" : "before";
    mbist_request(1'b0);
    mbist_arm(1'b1);
    waits = 0;
    forever begin
      moment   = tck_rise_time + (3 + waits) * tck_period_ns;
      distance = after ? cycle_offset(moment) : clk_edge_period - cycle_offset(moment);
      if (distance >= 0.05 && distance < REQUEST_CLEAR_NS)
        break;
      waits++;
      if (waits > EDGE_SEARCH_TCK) begin
        fail($sformatf("no update edge within %0.1f ns %s a clk edge in %0d tck cycles", REQUEST_CLEAR_NS, side,
                       EDGE_SEARCH_TCK));
        finish_run();
      end
    end
    nearest = cycle_at(moment) + (after ? 0 : 1);
    what    = $sformatf("update edge %0.3f ns %s the clk edge of cycle E = %0d", distance, side, nearest);

    request_near = 1'b1;
    mbist_fire(waits);
    request_near = 1'b0;
    seen = after ? request_offset : clk_edge_period - request_offset;
    if (seen >= REQUEST_CLEAR_NS || (request_offset < clk_edge_period / 2.0) != after)
      fail($sformatf("%s: the edge fell %0.3f ns into its cycle", what, request_offset));
    mbist_wait_run(what);

    if ((run_grant != nearest + 3 && run_grant != nearest + 4) || run_first_low != run_grant)
      fail($sformatf("%s: grant at cycle %0d and s_axis_tready 0 from %0d, expected both at E + 3 = %0d or E + 4 = %0d",
                     what, run_grant, run_first_low, nearest + 3, nearest + 4));
    $display("request_edges: %s, grant at E + %0d, s_axis_tready 0 from E + %0d", what, run_grant - nearest,
             run_first_low - nearest);
    mbist_judge(what);
    mbist_check_status(1'b1, 12'd0, {"after the run of the ", what});
  endtask

  task automatic test_request_edges();
    configure(CONFIG_WORKLOAD);
    tap_reset_by_tms();
    near_edge_request(1'b0);
    near_edge_request(1'b1);
    mbist_request(1'b0);
  endtask

  // ==========================================================
  //  mbist_phases
  // ==========================================================

  // Each phase places the request's update edge in cycle C, so that the
  // synchronizer's second stage is 1 from cycle R = C + 2, and sets the
  // traffic around R. Every edge lies in the middle half of a clk cycle,
  // the band of the idle phase that checks the computed cycles.
  typedef enum int {
    PHASE_IDLE, PHASE_HEADER, PHASE_STALL, PHASE_LAST, PHASE_MID_PACKET,
    PHASE_BETWEEN, PHASE_FULL_STORE, PHASE_BEHIND_SWEEP, PHASE_RISE_IN_RUN
  } phase_t;

  // The grant behind a sweep falls this many cycles before the swept
  // packet's result would reach the port, while it is in the pipeline
  localparam int BEHIND_CYCLES = 10;

  task automatic phase_plan(int lead, output int waits, output longint request);
    realtime moment;
    realtime offset;
    waits = 0;
    forever begin
      moment = tck_rise_time + (3 + waits) * tck_period_ns;
      offset = cycle_offset(moment);
      if (cycle_at(moment) >= cycle + lead && offset >= 0.25 * clk_edge_period
          && offset <= 0.75 * clk_edge_period)
        break;
      waits++;
    end
    request = cycle_at(moment);
  endtask

  // The newest packet's header and last beat wait for the given cycles
  task automatic hold_newest(longint header_at, longint last_at);
    source_queue[source_queue.size() - 97].at_cycle = header_at;
    source_queue[source_queue.size() - 1].at_cycle  = last_at;
  endtask

  function automatic string relative(longint at, longint first);
    return $sformatf("R%s%0d", (at >= first) ? "+" : "-", (at >= first) ? at - first : first - at);
  endfunction

  task automatic phase_expect(string what, string event_name, longint seen, longint wanted, longint first);
    if (seen != wanted)
      fail($sformatf("phase %s: %s at cycle %0d (%s), placed at %0d (%s)", what, event_name, seen,
                     relative(seen, first), wanted, relative(wanted, first)));
  endtask

  task automatic mbist_phase(phase_t kind, int offset);
    string   what;
    int      waits;
    int      lead;
    longint  request;
    longint  first;
    longint  headers_before;
    int      packet;
    int      next_packet;
    int      waiting;
    longint  latency;
    longint  stall;
    beat_t   words [0:96];

    case (kind)
      PHASE_IDLE:         what = "idle";
      PHASE_HEADER:       what = $sformatf("header at R%s%0d", (offset < 0) ? "-" : "+", (offset < 0) ? -offset : offset);
      PHASE_STALL:        what = "scale-factor stall";
      PHASE_LAST:         what = $sformatf("last beat at R%s%0d", (offset < 0) ? "-" : "+", (offset < 0) ? -offset : offset);
      PHASE_MID_PACKET:   what = "mid-packet";
      PHASE_BETWEEN:      what = "between packets";
      PHASE_FULL_STORE:   what = "full store";
      PHASE_BEHIND_SWEEP: what = "malformed behind a sweep";
      default:            what = "rise in a run";
    endcase

    mbist_request(1'b0);
    aborted_count  = 0;
    headers_before = headers_taken;
    mbist_arm(1'b1);

    // Traffic ahead of the plan
    if (kind == PHASE_BETWEEN) begin
      send_random(3, CONFIG_WORKLOAD);
      wait_for(lasts_taken, lasts_taken + 3, 3000, "three packets");
      clk_wait(30);
    end
    if (kind == PHASE_FULL_STORE) begin
      sink_mode = SINK_STOP;
      waiting   = packet_length_flag.size() + 21;
      send_random(22, CONFIG_WORKLOAD);
      wait_for(headers_taken, headers_before + 21, 30000, "a full store");
      while (ready_low_run < 40)
        clk_wait(1);
    end
    if (kind == PHASE_BEHIND_SWEEP) begin
      send_random(1, CONFIG_WORKLOAD);
      drain(2000);
      latency = result_cycle_log[result_cycle_log.size() - 1] - packet_last_take[packet_length_flag.size() - 1];
    end

    case (kind)
      PHASE_HEADER:       lead = 8;
      PHASE_STALL:        lead = 16;
      PHASE_LAST:         lead = 160;
      PHASE_MID_PACKET:   lead = 80;
      PHASE_BEHIND_SWEEP: lead = latency + 200;
      default:            lead = 4;
    endcase
    phase_plan(lead, waits, request);
    first = request + 2;

    // Traffic placed against R
    packet = packet_length_flag.size();
    case (kind)
      PHASE_HEADER: begin
        send_random(1, CONFIG_WORKLOAD);
        hold_newest(first + offset, 0);
      end
      PHASE_STALL: begin
        send_random(1, CONFIG_WORKLOAD);
        hold_newest(first - 8, 0);
      end
      PHASE_LAST: begin
        send_random(2, CONFIG_WORKLOAD);
        source_queue[0].at_cycle  = first + offset - 150;
        source_queue[96].at_cycle = first + offset;
      end
      PHASE_MID_PACKET: begin
        send_random(1, CONFIG_WORKLOAD);
        hold_newest(first - 60, 0);
      end
      PHASE_BEHIND_SWEEP: begin
        send_random(1, CONFIG_WORKLOAD);
        hold_newest(first + 2 - latency + BEHIND_CYCLES - 150, first + 2 - latency + BEHIND_CYCLES);
        random_detection(words, CONFIG_WORKLOAD);
        send_malformed(words, 1, 0);
      end
      default: ;
    endcase

    mbist_fire(waits);
    if (run_request != request)
      fail($sformatf("phase %s: request edge in cycle %0d, computed %0d", what, run_request, request));

    // A request that rises in the run, and a sink that is ready again
    // 300 cycles after the grant
    if (kind == PHASE_RISE_IN_RUN || kind == PHASE_FULL_STORE) begin
      while (run_state == RUN_PENDING)
        clk_wait(1);
      while (cycle < run_grant + 300)
        clk_wait(1);
      if (kind == PHASE_FULL_STORE)
        sink_mode = SINK_READY;
      else begin
        mbist_request(1'b0);
        mbist_request(1'b1);
      end
    end
    mbist_wait_run(what);

    $display("mbist_phases %s: request edge %0.3f ns into cycle %0d, R = %0d, at R %s; grant at %0d (%s), s_axis_tready 0 from %0d",
             what, request_offset, request, first, run_port_at_first, run_grant, relative(run_grant, first),
             run_first_low);

    // The placed event and its outcome
    case (kind)
      PHASE_IDLE, PHASE_BETWEEN, PHASE_RISE_IN_RUN: begin
        phase_expect(what, "grant", run_grant, first + 2, first);
        phase_expect(what, "first cycle with s_axis_tready 0", run_first_low, first + 2, first);
      end
      PHASE_FULL_STORE: begin
        phase_expect(what, "grant", run_grant, first + 2, first);
        if (run_ready[2] || run_ready[3])
          fail($sformatf("phase %s: s_axis_tready %b%b at R and R+1 with a header waiting", what,
                         run_ready[2], run_ready[3]));
      end
      PHASE_HEADER: begin
        if (offset <= 1) begin
          phase_expect(what, "header", packet_header_take[packet], first + offset, first);
          phase_expect(what, "grant", run_grant, packet_last_take[packet] + 1, first);
        end else begin
          phase_expect(what, "header", packet_header_take[packet], run_end, first);
          phase_expect(what, "grant", run_grant, first + 2, first);
        end
      end
      PHASE_STALL: begin
        phase_expect(what, "header", packet_header_take[packet], first - 8, first);
        stall = stall_last.exists(packet) ? stall_last[packet] - packet_header_take[packet] : 0;
        $display("mbist_phases %s: s_axis_tready 0 up to %0d cycles after the header", what, stall);
        if (stall > STALL_CYCLES)
          fail($sformatf("phase %s: s_axis_tready 0 %0d cycles after the header, beyond the scale-factor stall of %0d",
                         what, stall, STALL_CYCLES));
        phase_expect(what, "grant", run_grant, packet_last_take[packet] + 1, first);
      end
      PHASE_LAST: begin
        next_packet = packet + 1;
        phase_expect(what, "last beat", packet_last_take[packet], first + offset, first);
        phase_expect(what, "next header", packet_header_take[next_packet],
                     (offset <= 0) ? first + offset + 1 : run_end, first);
        phase_expect(what, "grant", run_grant,
                     (offset <= 0) ? packet_last_take[next_packet] + 1 : first + 2, first);
      end
      PHASE_MID_PACKET: begin
        phase_expect(what, "header", packet_header_take[packet], first - 60, first);
        phase_expect(what, "grant", run_grant, packet_last_take[packet] + 1, first);
      end
      PHASE_BEHIND_SWEEP: begin
        phase_expect(what, "grant", run_grant, first + 2, first);
        if (queue_state[packet] != QUEUE_OPEN || queue_state[packet + 1] != QUEUE_COMPLETE)
          fail($sformatf("phase %s: grant at %0d not between the end of packet %0d's sweep and its result",
                         what, run_grant, packet));
      end
      default: ;
    endcase
    if (kind == PHASE_FULL_STORE)
      phase_expect(what, "waiting header", packet_header_take[waiting], run_end, first);
    if ((kind == PHASE_FULL_STORE || kind == PHASE_BEHIND_SWEEP) && run_undecided > 0)
      fail($sformatf("phase %s: %0d results undecided by the queue model at the grant", what, run_undecided));
    if (kind == PHASE_RISE_IN_RUN) begin
      if (!rise_in_run)
        fail($sformatf("phase %s: the request did not rise in the run", what));
      no_second_run({"phase ", what});
    end

    // The first packet after the run
    send_random(1, CONFIG_WORKLOAD);
    drain(30 * 700 + 2000);
    aborting = 1'b0;
    mbist_judge(what);
    mbist_check_status(1'b1, 12'd0, {"after phase ", what});

    // LENGTH after the ABORTED result of the sweep ahead
    if (kind == PHASE_BEHIND_SWEEP)
      foreach (run_packets[k])
        if (run_packets[k] == packet + 1
            && (k == 0 || result_log[run_base + k - 1][FLAG_ABORTED] !== 1'b1
                || result_log[run_base + k][FLAG_LENGTH] !== 1'b1 || result_log[run_base + k][FLAG_ABORTED] !== 1'b0))
          fail($sformatf("phase %s: packet %0d gave %016h, expected LENGTH after an ABORTED result",
                         what, packet + 1, result_log[run_base + k]));
  endtask

  task automatic test_mbist_phases();
    phase_t kinds   [14] = '{PHASE_IDLE, PHASE_HEADER, PHASE_HEADER, PHASE_HEADER, PHASE_HEADER,
                             PHASE_STALL, PHASE_LAST, PHASE_LAST, PHASE_LAST, PHASE_MID_PACKET,
                             PHASE_BETWEEN, PHASE_FULL_STORE, PHASE_BEHIND_SWEEP, PHASE_RISE_IN_RUN};
    int     offsets [14] = '{0, -1, 0, 1, 2, 0, -1, 0, 1, 0, 0, 0, 0, 0};
    configure(CONFIG_WORKLOAD);
    tap_reset_by_tms();
    foreach (kinds[k])
      mbist_phase(kinds[k], offsets[k]);

    // The tests after this one start with no run since the core reset
    mbist_request(1'b0);
    core_reset(4);
    wait_ready(400, "configuration reload after the phases");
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

    // Case files are read from tests/cases, or from the folder that
    // +case_dir names.
    base = "tests/cases";
    void'($value$plusargs("case_dir=%s", base));
    base = {base, "/", name};
    if (!file_exists({base, ".beats.hex"})) begin
      fail($sformatf("case %s not found in %s", name, base));
      return;
    end
    for (int k = 0; k < CASE_BEATS; k++)
      case_beats[k] = {4'hF, 64'd0};
    for (int k = 0; k < 1024; k++)
      case_results[k] = '0;
    $readmemh({base, ".beats.hex"}, case_beats);
    $readmemh({base, ".config.hex"}, case_config);
    $readmemh({base, ".results.hex"}, case_results);

    // The files count the sequence from 0, as after a core reset, and
    // CONFIG 1, as the reload of the case's configuration.
    configure(case_config[0]);
    core_reset(4);
    wait_ready(400, "configuration reload before a case");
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
      own = with_config(with_sequence(own, result_index), 1'b1);
      if (own !== case_results[result_index])
        fail($sformatf("case %s result %0d: file %016h, bench reference %016h",
                       name, result_index, case_results[result_index], own));
      for (int k = start; k < next; k++) begin
        beat.data   = case_beats[k][63:0];
        beat.last   = case_beats[k][64];
        beat.header = (k == start);
        beat.gap    = 0;
        beat.packet = packet;
        beat.at_cycle = 0;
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
              "stalls_partial", "malformed", "scaling", "random_a", "random_b", "sequence"};
    foreach (names[k])
      run_case(names[k]);
  endtask

  // ==========================================================
  //  Result sequence (release 1.1)
  // ==========================================================

  // Every beat is checked in result_taken and while it waits at the port;
  // the runs below put the count where the specification's rules meet.

  // Detections with LENGTH (early or late tlast) and ZERO_NOISE results
  // among them, every one counting like a swept one.
  task automatic send_mixed(int count, logic [79:0] cfg);
    beat_t words [0:96];
    for (int k = 0; k < count; k++) begin
      random_detection(words, cfg);
      if (k % 5 == 4)
        words[0][16 * (k % 3) +: 16] = 16'd0;
      if (k % 3 == 2)
        send_malformed(words, (k % 2 == 0) ? 96 : 10 + k, (k % 2 == 0) ? 1 : 0);
      else
        send(words);
    end
  endtask

  task automatic check_first_after_reset(int first, string what);
    if (result_log.size() <= first)
      fail($sformatf("no result after rst_n (%s)", what));
    else if (result_log[first][SEQUENCE_LSB +: 4] !== 4'd0)
      fail($sformatf("first beat after rst_n (%s) carries sequence %0d, expected 0",
                     what, result_log[first][SEQUENCE_LSB +: 4]));
  endtask

  // Waits for results until the count is away from 0 modulo 16, so that
  // a count cleared by what follows is seen.
  task automatic sequence_off_zero(string what);
    if (sequence_count[3:0] == 4'd0) begin
      if (expect_queue.size() == 0)
        send_random(1, CONFIG_WORKLOAD);
      wait_for(results_seen, results_seen + 1, 2000, what);
    end
  endtask

  // seq_wrap: 40 results under sustained input, sink always ready, with
  // LENGTH and ZERO_NOISE results among them; the count wraps twice.
  task automatic test_seq_wrap();
    longint wraps_before;
    int     base;
    int     count;
    count = 40;
    configure(CONFIG_WORKLOAD);
    sink_mode    = SINK_READY;
    wraps_before = sequence_wraps;
    base         = result_log.size();
    send_mixed(count, CONFIG_WORKLOAD);
    drain(count * 700 + 2000);
    if (result_log.size() - base != count)
      fail($sformatf("%0d results for %0d detections", result_log.size() - base, count));
    if (sequence_wraps - wraps_before < 2)
      fail($sformatf("the sequence wrapped %0d times in %0d results", sequence_wraps - wraps_before, count));
    $display("seq_wrap: %0d results, sequence %0d to %0d, %0d wraps", count,
             result_log[base][SEQUENCE_LSB +: 4], result_log[base + count - 1][SEQUENCE_LSB +: 4],
             sequence_wraps - wraps_before);
  endtask

  // seq_core_reset: rst_n (4 cycles) in mid-traffic clears the count.
  task automatic test_seq_core_reset();
    int first;
    configure(CONFIG_WORKLOAD);

    // From a reset, eleven results (0 to 10), then rst_n in the cycle after
    // the eleventh is taken, with the next sweeps running
    core_reset(4);
    wait_ready(400, "configuration reload");
    send_mixed(16, CONFIG_WORKLOAD);
    wait_for(sequence_count, 11, 16 * 700, "eleven results after rst_n");
    core_reset(4);

    // The sink stays ready across the release, so a beat valid in the first
    // cycle after it would be taken and counted; headers are offered from
    // that cycle and wait for the reload. The first result carries 0.
    first = result_log.size();
    send_random(3, CONFIG_WORKLOAD);
    drain(4 * 700);
    check_first_after_reset(first, "in mid-traffic");

    // rst_n while a beat waits at the port with sequence 3
    sink_mode = SINK_STOP;
    send_random(3, CONFIG_WORKLOAD);
    wait_valid(2000, "a held result");
    clk_wait(100);
    if (m_axis_tdata[SEQUENCE_LSB +: 4] !== 4'd3)
      fail($sformatf("held beat carries sequence %0d, expected 3", m_axis_tdata[SEQUENCE_LSB +: 4]));
    core_reset(4);
    sink_mode = SINK_READY;
    first = result_log.size();
    send_mixed(18, CONFIG_WORKLOAD);
    drain(18 * 700 + 1000);
    check_first_after_reset(first, "with a beat held");
    if (result_log.size() - first != 18 || sequence_count != 18)
      fail($sformatf("%0d results after rst_n, count %0d, for 18 detections", result_log.size() - first, sequence_count));
  endtask

  // seq_ring_reset: ring_rst_n (2 ring_clk cycles) alone leaves the count.
  task automatic test_seq_ring_reset();
    longint start;
    configure(CONFIG_WORKLOAD);
    start = results_seen;
    send_random(6, CONFIG_WORKLOAD);
    wait_for(results_seen, start + 2, 6 * 700, "traffic");
    sequence_off_zero("a count away from 0");
    $display("seq_ring_reset: ring_rst_n in mid-traffic at sequence %0d", sequence_count[3:0]);
    ring_reset(2);
    drain(6 * 700);

    // ring_rst_n while a beat waits at the port
    sink_mode = SINK_STOP;
    send_random(2, CONFIG_WORKLOAD);
    wait_valid(2000, "a held result");
    sequence_off_zero("a count away from 0");
    ring_reset(2);
    clk_wait(200);
    sink_mode = SINK_READY;
    drain(2 * 700);

    // The ring works after its reset, and the count goes on.
    configure(CONFIG_WORKLOAD);
    send_random(2, CONFIG_WORKLOAD);
    drain(2 * 700);
  endtask

  // seq_tap_reset: trst_n (2 tck cycles) alone leaves the count.
  task automatic test_seq_tap_reset();
    longint start;
    configure(CONFIG_WORKLOAD);
    start = results_seen;
    send_random(6, CONFIG_WORKLOAD);
    wait_for(results_seen, start + 2, 6 * 700, "traffic");
    sequence_off_zero("a count away from 0");
    $display("seq_tap_reset: trst_n in mid-traffic at sequence %0d", sequence_count[3:0]);
    tap_reset(2);
    tap_idcode_after_release();
    drain(6 * 700);

    // trst_n while a beat waits at the port
    sink_mode = SINK_STOP;
    send_random(2, CONFIG_WORKLOAD);
    wait_valid(2000, "a held result");
    sequence_off_zero("a count away from 0");
    tap_reset(2);
    clk_wait(200);
    sink_mode = SINK_READY;
    drain(2 * 700);
  endtask

  // seq_hold: beats held under back-pressure keep their sequence, and the
  // count moves only on a beat taken.
  task automatic test_seq_hold();
    configure(CONFIG_NARROW);

    // Batches held for 300 cycles, then taken in a row
    for (int round = 0; round < 3; round++) begin
      int     base;
      int     in_a_row;
      longint target;
      base      = result_log.size();
      target    = lasts_taken + 6;
      sink_mode = SINK_STOP;
      send_random(6, CONFIG_NARROW);
      wait_for(lasts_taken, target, 6 * 400 + 1000, "a held batch");
      clk_wait(300);
      if (m_axis_tvalid !== 1'b1)
        fail("no beat waits at the port under back-pressure");
      else if (m_axis_tdata[SEQUENCE_LSB +: 4] !== sequence_count[3:0])
        fail($sformatf("held beat carries sequence %0d, expected %0d",
                       m_axis_tdata[SEQUENCE_LSB +: 4], sequence_count[3:0]));
      sink_mode = SINK_READY;
      drain(6 * 400 + 1000);
      if (result_log.size() - base != 6)
        fail($sformatf("%0d results for a batch of 6", result_log.size() - base));
      in_a_row = 0;
      for (int k = base + 1; k < result_log.size(); k++)
        if (result_cycle_log[k] == result_cycle_log[k - 1] + 1)
          in_a_row++;
      $display("seq_hold: batch %0d held at sequence %0d, %0d beats taken in consecutive cycles",
               round, result_log[base][SEQUENCE_LSB +: 4], in_a_row);
    end

    // Random back-pressure, then single-cycle ready pulses, across wraps
    sink_mode          = SINK_RANDOM;
    sink_ready_percent = 30;
    send_mixed(20, CONFIG_NARROW);
    drain(20 * 700 + 2000);
    sink_ready_percent = 5;
    send_mixed(14, CONFIG_NARROW);
    drain(14 * 700 + 4000);
    sink_mode = SINK_READY;
  endtask

  // seq_mbist: a memory BIST run leaves the count, and its ABORTED
  // results count like any other.
  task automatic mbist_abort_run(int count, int stored, bit hold_sink);
    longint headers_before;
    headers_before = headers_taken;
    send_random(count, CONFIG_WORKLOAD);
    wait_for(headers_taken, headers_before + stored, 30000, "stored detections");
    aborted_count = 0;
    if (hold_sink)
      sink_mode = SINK_STOP;
    mbist_request(1'b1);
    if (hold_sink) begin
      wait_valid(2000, "a result held at the request");
      clk_wait(300);
      sink_mode = SINK_READY;
    end
    mbist_wait_run("the end of the memory BIST run");
    drain(count * 700 + 2000);
    aborting = 1'b0;
    mbist_judge($sformatf("run with %0d of %0d detections stored", stored, count));
    mbist_request(1'b0);
    $display("seq_mbist: %0d of %0d detections aborted, sequence %0d after the run",
             aborted_count, count, sequence_count[3:0]);
    if (aborted_count == 0)
      fail("no stored detection was aborted by the memory BIST run");
  endtask

  task automatic test_seq_mbist();
    longint cycles;
    longint low_cycles;
    int     few_aborted;
    configure(CONFIG_WORKLOAD);
    tap_reset_by_tms();
    mbist_request(1'b0);

    // Idle run with the count away from 0
    send_random(3, CONFIG_WORKLOAD);
    drain(3 * 700);
    sequence_off_zero("a count away from 0");
    mbist_request(1'b1);
    mbist_run_cycles(tap_update_time, cycles, low_cycles);
    mbist_judge("idle run with the count away from 0");
    mbist_request(1'b0);
    send_random(2, CONFIG_WORKLOAD);
    drain(2 * 700);

    // A full store aborted, with the sink stopped at the request so that
    // the ABORTED beats wait at the port; then a few aborted, fewer than
    // 16, so that a count that skipped them would show.
    mbist_abort_run(24, 18, 1'b1);
    mbist_abort_run(4, 2, 1'b0);
    few_aborted = aborted_count;
    if (few_aborted % 16 == 0)
      fail($sformatf("%0d results aborted in the short run, a multiple of 16", few_aborted));
    send_random(2, CONFIG_WORKLOAD);
    drain(2 * 700);
  endtask

  // ==========================================================
  //  Configuration copy (release 2.2)
  // ==========================================================

  // Every result is checked in result_taken wherever the bench knows the
  // copies that the core took; the runs below check that the cases of
  // the specification were judged.

  function automatic int config_changes(int first);
    int changes;
    changes = 0;
    for (int k = first + 1; k < result_log.size(); k++)
      if (result_log[k][CONFIG_BIT] !== result_log[k - 1][CONFIG_BIT])
        changes++;
    return changes;
  endfunction

  // Results from first on whose CONFIG was checked as copy, with the
  // given flag or with any beat for -1
  function automatic int checked_with(int first, int flag, int copy);
    int count;
    count = 0;
    for (int k = first; k < result_log.size(); k++)
      if (result_copy_log[k] == copy && (flag < 0 || result_log[k][flag] === 1'b1))
        count++;
    return count;
  endfunction

  function automatic void config_report(int first, string what);
    string runs;
    int    length;
    runs   = "";
    length = 0;
    for (int k = first; k < result_log.size(); k++) begin
      length++;
      if (k == result_log.size() - 1 || result_log[k + 1][CONFIG_BIT] !== result_log[k][CONFIG_BIT]) begin
        runs   = {runs, $sformatf(" %b x%0d", result_log[k][CONFIG_BIT], length)};
        length = 0;
      end
    end
    $display("copy: %s: CONFIG%s, %0d checked", what, runs,
             checked_with(first, -1, 0) + checked_with(first, -1, 1));
  endfunction

  // copy_core_reset: rst_n alone in mid-traffic at CONFIG 1 and at
  // CONFIG 0, then LENGTH and ZERO_NOISE results among the first
  task automatic test_copy_core_reset();
    longint start;
    int     first;
    core_reset(4);
    wait_ready(400, "configuration reload");
    for (int copy = 1; copy >= 0; copy--) begin
      // The reloaded value written again still inverts CONFIG.
      if (copy == 0)
        configure(config_history[config_history.size() - 1]);
      first = result_log.size();
      start = results_seen;
      send_random(6, CONFIG_WORKLOAD);
      wait_for(results_seen, start + 2, 6 * 700, "traffic");
      clk_wait($urandom_range(200, 10));
      config_report(first, "before rst_n");
      if (checked_with(first, -1, copy) < 2 || checked_with(first, -1, 1 - copy) != 0)
        fail($sformatf("%0d results checked at CONFIG %0d before rst_n, expected 2 or more and no other",
                       checked_with(first, -1, copy), copy));
      core_reset(4);
      first = result_log.size();
      send_mixed(5, CONFIG_WORKLOAD);
      drain(5 * 700 + 1000);
      config_report(first, "after rst_n");
      if (result_log.size() <= first)
        fail("no result after rst_n");
      else if (result_copy_log[first] != 1 || result_log[first][CONFIG_BIT] !== 1'b1)
        fail($sformatf("first result after rst_n at CONFIG %0d carries CONFIG %b, expected 1",
                       copy, result_log[first][CONFIG_BIT]));
      if (checked_with(first, -1, 1) != 5)
        fail($sformatf("%0d of 5 results after rst_n checked at CONFIG 1", checked_with(first, -1, 1)));
    end
  endtask

  // copy_ring_reset: the store held full on one copy, a write taken at
  // once, a second write left waiting and withdrawn by ring_rst_n
  task automatic test_copy_ring_reset();
    int first;
    int withdrawn;
    int held;
    configure(CONFIG_WORKLOAD);
    first     = result_log.size();
    sink_mode = SINK_STOP;
    send_random(24, CONFIG_WORKLOAD);
    wait_for(headers_taken, headers_taken + 16, 16 * 700, "a full store");
    while (ready_low_run < 600)
      clk_wait(1);
    ring_write(CONFIG_NARROW);
    ring_settle();
    ring_write(CONFIG_WORKLOAD);
    withdrawn = config_history.size() - 1;
    ring_reset(2);
    config_taken[withdrawn] = 0;
    repeat (8) ring_align();
    sink_mode = SINK_READY;
    drain(24 * 700);
    send_random(2, CONFIG_WORKLOAD);
    drain(2 * 700);
    config_report(first, "ring_rst_n with a write waiting");
    held = result_copy_log[first];
    if (held < 0 || config_changes(first) != 1 || result_copy_log[result_log.size() - 1] != 1 - held)
      fail("CONFIG did not change once, from the held copy to the one taken, across ring_rst_n");
    if (used_count(withdrawn) != 0)
      fail("a detection used the write that ring_rst_n withdrew");

    // The core took nothing from the ring reset.
    configure(CONFIG_WORKLOAD);
    first = result_log.size();
    send_random(2, CONFIG_WORKLOAD);
    drain(2 * 700);
    if (checked_with(first, -1, held) != 2)
      fail($sformatf("after the withdrawn write, the next one did not give back CONFIG %0d on 2 results", held));
  endtask

  // copy_mbist: a memory BIST run granted while a detection at CONFIG 1
  // is swept and detections of both copies are stored
  task automatic test_copy_mbist();
    longint headers_before;
    int     first;
    core_reset(4);
    wait_ready(400, "configuration reload");
    tap_reset_by_tms();
    mbist_request(1'b0);
    first = result_log.size();
    headers_before = headers_taken;
    send_random(30, CONFIG_WORKLOAD);
    wait_for(headers_taken, headers_before + 12, 30000, "stored detections");
    ring_write(config_history[config_history.size() - 1]);
    ring_settle();
    wait_for(headers_taken, headers_taken + 2, 3000, "detections on the new copy");
    aborted_count = 0;
    mbist_request(1'b1);
    mbist_wait_run("the end of the memory BIST run");
    drain(30 * 700 + 2000);
    aborting = 1'b0;
    mbist_judge("run on both copies");
    mbist_request(1'b0);
    config_report(first, "memory BIST abort");
    if (checked_with(first, FLAG_ABORTED, 1) == 0 || checked_with(first, FLAG_ABORTED, 0) == 0)
      fail($sformatf("ABORTED results checked: %0d at CONFIG 1, %0d at CONFIG 0, expected some of each",
                     checked_with(first, FLAG_ABORTED, 1), checked_with(first, FLAG_ABORTED, 0)));
    for (int k = first; k < result_log.size(); k++)
      if (result_log[k][FLAG_ABORTED] === 1'b1) begin
        if (result_copy_log[k] != 1)
          fail($sformatf("the first ABORTED result, swept at the grant, was checked as CONFIG %0d, expected 1",
                         result_copy_log[k]));
        break;
      end
  endtask

  // copy_unswept: LENGTH and ZERO_NOISE results at both values of CONFIG
  task automatic test_copy_unswept();
    int first;
    configure(CONFIG_WORKLOAD);
    first = result_log.size();
    send_mixed(10, CONFIG_WORKLOAD);
    drain(10 * 700 + 1000);
    configure(CONFIG_WORKLOAD);
    send_mixed(10, CONFIG_WORKLOAD);
    drain(10 * 700 + 1000);
    config_report(first, "LENGTH and ZERO_NOISE");
    for (int copy = 0; copy <= 1; copy++)
      if (checked_with(first, FLAG_LENGTH, copy) == 0 || checked_with(first, FLAG_ZERO_NOISE, copy) == 0)
        fail($sformatf("CONFIG %0d checked on %0d LENGTH and %0d ZERO_NOISE results, expected some of each",
                       copy, checked_with(first, FLAG_LENGTH, copy), checked_with(first, FLAG_ZERO_NOISE, copy)));
  endtask

  // ==========================================================
  //  Run selection
  // ==========================================================

  // Each test runs in a process of its own, since the simulator inlines
  // every task that a process calls and one process holding them all
  // compiles for far too long.
  event  test_event;
  string test_running;
  bit    test_busy = 1'b0;

  // Some simulators give each process a generator of its own, so every
  // test process and the driver seed theirs from +seed. The generator is
  // seeded again after the logged draw, so that the stimulus starts with
  // the value logged.
  task automatic seed_process(string name);
    int unsigned first;
    void'($urandom(seed));
    first = $urandom;
    void'($urandom(seed));
    $display("seed: %s, seed %0d, first draw %08h", name, seed, first);
  endtask

  always @(test_event) if (test_running == "workload")        begin seed_process(test_running); test_workload();        test_busy = 1'b0; end
  always @(test_event) if (test_running == "latency")         begin seed_process(test_running); test_latency();         test_busy = 1'b0; end
  always @(test_event) if (test_running == "mbist")           begin seed_process(test_running); test_mbist();           test_busy = 1'b0; end
  always @(test_event) if (test_running == "mbist_fault")     begin seed_process(test_running); test_mbist_fault();     test_busy = 1'b0; end
  always @(test_event) if (test_running == "mbist_phases")    begin seed_process(test_running); test_mbist_phases();    test_busy = 1'b0; end
  always @(test_event) if (test_running == "stalls")          begin seed_process(test_running); test_stalls();          test_busy = 1'b0; end
  always @(test_event) if (test_running == "edges")           begin seed_process(test_running); test_edges();           test_busy = 1'b0; end
  always @(test_event) if (test_running == "backpressure")    begin seed_process(test_running); test_backpressure();    test_busy = 1'b0; end
  always @(test_event) if (test_running == "config")          begin seed_process(test_running); test_config();          test_busy = 1'b0; end
  always @(test_event) if (test_running == "resets")          begin seed_process(test_running); test_resets();          test_busy = 1'b0; end
  always @(test_event) if (test_running == "malformed")       begin seed_process(test_running); test_malformed();       test_busy = 1'b0; end
  always @(test_event) if (test_running == "tap")             begin seed_process(test_running); test_tap();             test_busy = 1'b0; end
  always @(test_event) if (test_running == "cases")           begin seed_process(test_running); test_cases();           test_busy = 1'b0; end
  always @(test_event) if (test_running == "seq_wrap")        begin seed_process(test_running); test_seq_wrap();        test_busy = 1'b0; end
  always @(test_event) if (test_running == "seq_core_reset")  begin seed_process(test_running); test_seq_core_reset();  test_busy = 1'b0; end
  always @(test_event) if (test_running == "seq_ring_reset")  begin seed_process(test_running); test_seq_ring_reset();  test_busy = 1'b0; end
  always @(test_event) if (test_running == "seq_tap_reset")   begin seed_process(test_running); test_seq_tap_reset();   test_busy = 1'b0; end
  always @(test_event) if (test_running == "seq_hold")        begin seed_process(test_running); test_seq_hold();        test_busy = 1'b0; end
  always @(test_event) if (test_running == "seq_mbist")       begin seed_process(test_running); test_seq_mbist();       test_busy = 1'b0; end
  always @(test_event) if (test_running == "copy_core_reset") begin seed_process(test_running); test_copy_core_reset(); test_busy = 1'b0; end
  always @(test_event) if (test_running == "copy_ring_reset") begin seed_process(test_running); test_copy_ring_reset(); test_busy = 1'b0; end
  always @(test_event) if (test_running == "copy_mbist")      begin seed_process(test_running); test_copy_mbist();      test_busy = 1'b0; end
  always @(test_event) if (test_running == "copy_unswept")    begin seed_process(test_running); test_copy_unswept();    test_busy = 1'b0; end
  always @(test_event) if (test_running == "tap_after_reset") begin seed_process(test_running); test_tap_after_reset(); test_busy = 1'b0; end
  always @(test_event) if (test_running == "request_edges")   begin seed_process(test_running); test_request_edges();   test_busy = 1'b0; end

  task automatic run_test(string name);
    if (!test_known(name)) begin
      fail($sformatf("unknown test %s", name));
      return;
    end
    test_running = name;
    test_busy    = 1'b1;
    -> test_event;
    wait (!test_busy);
  endtask

  function automatic bit test_known(string name);
    case (name)
      "workload":        return 1'b1;
      "latency":         return 1'b1;
      "mbist":           return 1'b1;
      "mbist_fault":     return 1'b1;
      "mbist_phases":    return 1'b1;
      "stalls":          return 1'b1;
      "edges":           return 1'b1;
      "backpressure":    return 1'b1;
      "config":          return 1'b1;
      "resets":          return 1'b1;
      "malformed":       return 1'b1;
      "tap":             return 1'b1;
      "cases":           return 1'b1;
      "seq_wrap":        return 1'b1;
      "seq_core_reset":  return 1'b1;
      "seq_ring_reset":  return 1'b1;
      "seq_tap_reset":   return 1'b1;
      "seq_hold":        return 1'b1;
      "seq_mbist":       return 1'b1;
      "copy_core_reset": return 1'b1;
      "copy_ring_reset": return 1'b1;
      "copy_mbist":      return 1'b1;
      "copy_unswept":    return 1'b1;
      "tap_after_reset": return 1'b1;
      "request_edges":   return 1'b1;
      default:           return 1'b0;
    endcase
  endfunction

  // +test=A+B runs A and then B in one run, since a sign-off bench has
  // twelve runs at most.
  function automatic void split_tests(string list, ref string names [$]);
    int start;
    start = 0;
    for (int k = 0; k <= list.len(); k++)
      if (k == list.len() || list[k] == "+") begin
        names.push_back(list.substr(start, k - 1));
        start = k + 1;
      end
  endfunction

  initial begin
    real   limit_us;
    string tests [$];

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
    sink_ready_from      = 0;
    clk_edge_period      = period_ns;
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
    sequence_count       = 0;
    sequence_wraps       = 0;
    tap_state            = TLR;
    tap_update_time      = 0;
    tck_fall_time        = 0;
    tck_rise_time        = 0;
    tap_ir               = 4'b0001;
    tap_ir_shift         = 4'b0001;
    tap_dr_bit           = 1'b0;
    request_bit          = 1'b0;
    port_in_packet       = 1'b0;
    port_beat            = 0;
    port_packet          = 0;
    run_state            = RUN_IDLE;
    run_judged           = 1'b1;
    rise_in_run          = 1'b0;
    second_run_watch     = 1'b0;
    header_slot          = 0;
    config_checked       = 0;
    config_unchecked     = 0;
    ring_was_reset       = 1'b0;
    config_entry(RESET_CONFIG);
    reload_index         = 0;
    config_bit[0]        = 1;
    config_taken[0]      = 1;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    split_tests(test_name, tests);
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
    foreach (tests[k])
      run_test(tests[k]);
    clk_wait(20);
    if (expect_queue.size() != 0)
      fail($sformatf("%0d results never came", expect_queue.size()));
    finish_run();
  end

endmodule
