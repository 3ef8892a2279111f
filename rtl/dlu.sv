// ============================================================
//  dlu.sv   Doppler velocity unfolder top level
// ============================================================

module dlu #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_en,
  input  logic        ring_si,
  output logic        ring_so,

  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Scan chains are stitched after synthesis
  assign scan_out = 8'd0;

  // ----------------------------------------------------------
  //  Reset and control interfaces
  // ----------------------------------------------------------

  logic        core_rst_n;
  logic        cfg_valid;
  logic [79:0] cfg_data;
  logic        cfg_take;
  logic        mbist_request;
  logic        mbist_start;
  logic        mbist_done;
  logic [11:0] mbist_fail;
  logic [11:0] bist_en;
  logic        bist_write;
  logic        bist_read;
  logic [7:0]  bist_addr;
  logic        bist_data;
  logic        bist_compare;
  logic        bist_expect;
  logic [11:0] bist_error;

  dlu_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  dlu_ring u_ring (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_en    (ring_en),
    .ring_si    (ring_si),
    .ring_so    (ring_so),
    .clk        (clk),
    .scan_en    (scan_en),
    .rst_n      (core_rst_n),
    .cfg_valid  (cfg_valid),
    .cfg_data   (cfg_data),
    .cfg_take   (cfg_take)
  );

  dlu_tap u_tap (
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .test_mode     (test_mode),
    .tdo           (tdo),
    .clk           (clk),
    .rst_n         (core_rst_n),
    .mbist_request (mbist_request),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail)
  );

  dlu_mbist u_mbist (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .start        (mbist_start),
    .busy         (),
    .done         (mbist_done),
    .fail         (mbist_fail),
    .bist_en      (bist_en),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_error   (bist_error)
  );

  // ----------------------------------------------------------
  //  Intake and store
  // ----------------------------------------------------------

  logic        port_idle_next;
  logic        input_open_next;
  logic        slot_free;
  logic [3:0]  alloc_slot;
  logic        alloc;
  logic [9:0]  alloc_range;
  logic [5:0]  alloc_angle;
  logic        complete_write;
  logic [3:0]  complete_slot;
  logic        complete_length;
  logic        complete_zero;
  logic [11:0] wr_en;
  logic [7:0]  wr_addr;
  logic [31:0] wr_data_even;
  logic [31:0] wr_data_odd;
  logic        intake_idle;
  logic        header_held;

  logic        head_ready;
  logic [3:0]  head_slot;
  logic        head_length;
  logic        head_zero;
  logic        head_aborted;
  logic [9:0]  head_range;
  logic [5:0]  head_angle;
  logic [59:0] head_ratio;
  logic [71:0] head_start;
  logic [9:0]  head_first;
  logic [9:0]  head_last;
  logic        head_short;
  logic        head_config;
  logic        release_slot;
  logic        abort;
  logic        reading;

  dlu_intake u_intake (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tready   (s_axis_tready),
    .port_idle_next  (port_idle_next),
    .input_open_next (input_open_next),
    .header_held     (header_held),
    .slot_free       (slot_free),
    .alloc_slot      (alloc_slot),
    .alloc           (alloc),
    .alloc_range     (alloc_range),
    .alloc_angle     (alloc_angle),
    .complete        (complete_write),
    .complete_slot   (complete_slot),
    .complete_length (complete_length),
    .complete_zero   (complete_zero),
    .wr_en           (wr_en),
    .wr_addr         (wr_addr),
    .wr_data_even    (wr_data_even),
    .wr_data_odd     (wr_data_odd),
    .idle            (intake_idle)
  );

  dlu_store u_store (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .cfg_valid       (cfg_valid),
    .cfg_data        (cfg_data),
    .cfg_take        (cfg_take),
    .header_held     (header_held),
    .slot_free       (slot_free),
    .alloc_slot      (alloc_slot),
    .alloc           (alloc),
    .alloc_range     (alloc_range),
    .alloc_angle     (alloc_angle),
    .complete        (complete_write),
    .complete_slot   (complete_slot),
    .complete_length (complete_length),
    .complete_zero   (complete_zero),
    .head_ready      (head_ready),
    .head_slot       (head_slot),
    .head_length     (head_length),
    .head_zero       (head_zero),
    .head_aborted    (head_aborted),
    .head_range      (head_range),
    .head_angle      (head_angle),
    .head_ratio      (head_ratio),
    .head_start      (head_start),
    .head_first      (head_first),
    .head_last       (head_last),
    .head_short      (head_short),
    .head_config     (head_config),
    .release_slot    (release_slot),
    .port_idle_next  (port_idle_next),
    .input_open_next (input_open_next),
    .mbist_request   (mbist_request),
    .mbist_done      (mbist_done),
    .quiet           (intake_idle & ~reading),
    .abort           (abort),
    .mbist_start     (mbist_start)
  );

  // ----------------------------------------------------------
  //  Sweep
  // ----------------------------------------------------------

  logic                 room;
  logic                 reserve;
  logic                 reserve_done;
  logic [2:0]           reserve_flags;
  logic [11:0]          rd_en;
  logic [95:0]          rd_addr;
  logic [383:0]         rd_data;
  logic                 xbar_valid;
  logic [LANES-1:0]     xbar_lanes;
  logic [5:0]           xbar_rotate;
  logic [9*LANES-1:0]   xbar_offset;
  logic [18*LANES-1:0]  xbar_phase;
  logic                 side_valid;
  logic [LANES-1:0]     side_lanes;
  logic [9:0]           side_hypothesis;
  logic                 side_first;
  logic                 side_last;

  dlu_hyp #(
    .LANES (LANES)
  ) u_hyp (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .head_ready      (head_ready),
    .head_slot       (head_slot),
    .head_length     (head_length),
    .head_zero       (head_zero),
    .head_aborted    (head_aborted),
    .head_ratio      (head_ratio),
    .head_start      (head_start),
    .head_first      (head_first),
    .head_last       (head_last),
    .head_short      (head_short),
    .release_slot    (release_slot),
    .room            (room),
    .reserve         (reserve),
    .reserve_done    (reserve_done),
    .reserve_flags   (reserve_flags),
    .abort           (abort),
    .rd_en           (rd_en),
    .rd_addr         (rd_addr),
    .xbar_valid      (xbar_valid),
    .xbar_lanes      (xbar_lanes),
    .xbar_rotate     (xbar_rotate),
    .xbar_offset     (xbar_offset),
    .xbar_phase      (xbar_phase),
    .side_valid      (side_valid),
    .side_lanes      (side_lanes),
    .side_hypothesis (side_hypothesis),
    .side_first      (side_first),
    .side_last       (side_last),
    .reading         (reading)
  );

  // Memory b of sub-frame s is bank 4s + b
  for (genvar m = 0; m < 12; m++) begin : g_bank
    dlu_bank u_bank (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .test_mode    (test_mode),
      .scan_en      (scan_en),
      .wr_en        (wr_en[m]),
      .wr_addr      (wr_addr),
      .wr_data      ((m % 2 == 0) ? wr_data_even : wr_data_odd),
      .rd_en        (rd_en[m]),
      .rd_addr      (rd_addr[8*m +: 8]),
      .rd_data      (rd_data[32*m +: 32]),
      .bist_en      (bist_en[m]),
      .bist_write   (bist_write),
      .bist_read    (bist_read),
      .bist_addr    (bist_addr),
      .bist_data    (bist_data),
      .bist_compare (bist_compare),
      .bist_expect  (bist_expect),
      .bist_error   (bist_error[m])
    );
  end

  // ----------------------------------------------------------
  //  Interpolation
  // ----------------------------------------------------------

  logic [51*LANES-1:0] power;

  for (genvar s = 0; s < 3; s++) begin : g_subframe
    logic [LANES-1:0]    tap_valid;
    logic [64*LANES-1:0] taps;
    logic [20*LANES-1:0] coefficients;

    dlu_xbar #(
      .LANES (LANES)
    ) u_xbar (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .scan_en   (scan_en),
      .valid     (xbar_valid),
      .lanes     (xbar_lanes),
      .words     (rd_data[128*s +: 128]),
      .rotate    (xbar_rotate[2*s +: 2]),
      .offset    (xbar_offset[3*LANES*s +: 3*LANES]),
      .phase     (xbar_phase[6*LANES*s +: 6*LANES]),
      .tap_valid (tap_valid),
      .taps         (taps),
      .coefficients (coefficients)
    );

    for (genvar k = 0; k < LANES; k++) begin : g_lane
      dlu_interp u_interp (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .valid     (tap_valid[k]),
        .taps         (taps[64*k +: 64]),
        .coefficients (coefficients[20*k +: 20]),
        .power     (power[17*(LANES*s+k) +: 17])
      );
    end
  end

  // ----------------------------------------------------------
  //  Peak, refinement and result
  // ----------------------------------------------------------

  logic [19*LANES-1:0] likelihood;
  logic                likelihood_valid;
  logic [LANES-1:0]    likelihood_lanes;
  logic [9:0]          likelihood_hypothesis;
  logic                likelihood_first;
  logic                likelihood_last;
  logic                peak_done;
  logic [18:0]         peak;
  logic [18:0]         peak_left;
  logic [18:0]         peak_right;
  logic [9:0]          peak_hypothesis;
  logic                peak_edge;
  logic                refine_complete;
  logic [19:0]         refine_velocity;
  logic [18:0]         refine_peak;
  logic                refine_edge;

  dlu_likelihood #(
    .LANES (LANES)
  ) u_likelihood (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .abort          (abort),
    .power          (power),
    .valid          (side_valid),
    .lanes          (side_lanes),
    .hypothesis     (side_hypothesis),
    .first          (side_first),
    .last           (side_last),
    .likelihood     (likelihood),
    .out_valid      (likelihood_valid),
    .out_lanes      (likelihood_lanes),
    .out_hypothesis (likelihood_hypothesis),
    .out_first      (likelihood_first),
    .out_last       (likelihood_last)
  );

  dlu_peak #(
    .LANES (LANES)
  ) u_peak (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .abort           (abort),
    .likelihood      (likelihood),
    .valid           (likelihood_valid),
    .lanes           (likelihood_lanes),
    .hypothesis      (likelihood_hypothesis),
    .first           (likelihood_first),
    .last            (likelihood_last),
    .done            (peak_done),
    .peak            (peak),
    .left            (peak_left),
    .right           (peak_right),
    .peak_hypothesis (peak_hypothesis),
    .edge_flag       (peak_edge)
  );

  dlu_refine u_refine (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .abort           (abort),
    .done            (peak_done),
    .peak            (peak),
    .left            (peak_left),
    .right           (peak_right),
    .peak_hypothesis (peak_hypothesis),
    .edge_flag       (peak_edge),
    .complete        (refine_complete),
    .velocity        (refine_velocity),
    .complete_peak   (refine_peak),
    .complete_edge   (refine_edge)
  );

  dlu_result u_result (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .reserve           (reserve),
    .reserve_done      (reserve_done),
    .reserve_flags     (reserve_flags),
    .reserve_range     (head_range),
    .reserve_angle     (head_angle),
    .reserve_config    (head_config),
    .room              (room),
    .complete          (refine_complete),
    .complete_velocity (refine_velocity),
    .complete_peak     (refine_peak),
    .complete_edge     (refine_edge),
    .abort             (abort),
    .m_axis_tdata      (m_axis_tdata),
    .m_axis_tvalid     (m_axis_tvalid),
    .m_axis_tlast      (m_axis_tlast),
    .m_axis_tready     (m_axis_tready)
  );

endmodule
