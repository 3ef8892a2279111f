// ============================================================
//  dlu_ref_pkg.sv   Reference arithmetic of the unfolder
// ============================================================

package dlu_ref_pkg;

  // ----------------------------------------------------------
  //  Field positions
  // ----------------------------------------------------------

  localparam int FLAG_EDGE       = 56;
  localparam int FLAG_LENGTH     = 57;
  localparam int FLAG_ZERO_NOISE = 58;
  localparam int FLAG_ABORTED    = 59;

  // Release 1.1: bits 63:60 carry the number of result beats taken since
  // the end of the last core reset, modulo 16.
  localparam int SEQUENCE_LSB    = 60;

  // Release 2.2: bit 55 carries the configuration copy of the detection.
  localparam int CONFIG_BIT      = 55;

  localparam logic [79:0] RESET_CONFIG = {10'd1023, 10'd0, 20'h10000, 20'h10000, 20'h10000};

  typedef logic [63:0] beat_t;
  typedef beat_t       packet_t [0:96];

  function automatic logic [79:0] make_config(logic [19:0] r0, logic [19:0] r1, logic [19:0] r2,
                                              logic [9:0] h_lo, logic [9:0] h_hi);
    return {h_hi, h_lo, r2, r1, r0};
  endfunction

  function automatic beat_t make_header(logic [15:0] n0, logic [15:0] n1, logic [15:0] n2,
                                        logic [9:0] range_index, logic [5:0] angle);
    return {angle, range_index, n2, n1, n0};
  endfunction

  // ----------------------------------------------------------
  //  Catmull-Rom taps
  // ----------------------------------------------------------

  function automatic longint floor_div(longint num, longint den);
    longint quo;
    quo = num / den;
    if ((num % den != 0) && (num < 0))
      quo = quo - 1;
    return quo;
  endfunction

  // 64 w_k(p/64) scaled by 8192, then rounded half up
  function automatic int coefficient(int k, int p);
    longint p1, p2, p3, num;
    p1 = p;
    p2 = p1 * p1;
    p3 = p2 * p1;
    case (k)
      0:       num = -p3 + 128 * p2 - 4096 * p1;
      1:       num = 3 * p3 - 320 * p2 + 524288;
      2:       num = -3 * p3 + 256 * p2 + 4096 * p1;
      default: num = p3 - 64 * p2;
    endcase
    return int'(floor_div(num + 4096, 8192));
  endfunction

  int  coefficients [0:3][0:63];
  bit  coefficients_ready = 1'b0;

  function automatic void build_coefficients();
    for (int k = 0; k < 4; k++)
      for (int p = 0; p < 64; p++)
        coefficients[k][p] = coefficient(k, p);
    coefficients_ready = 1'b1;
  endfunction

  // ----------------------------------------------------------
  //  Noise scaling
  // ----------------------------------------------------------

  function automatic int unsigned scale_factor(logic [15:0] n_s, logic [15:0] m);
    if (n_s == m)
      return 32768;
    return (int'(m) * 32768) / int'(n_s);
  endfunction

  // ----------------------------------------------------------
  //  Likelihood of one hypothesis
  // ----------------------------------------------------------

  function automatic int likelihood(input int unsigned x [0:2][0:127], input logic [79:0] cfg, input int h);
    int total;
    total = 0;
    for (int s = 0; s < 3; s++) begin
      longint      product;
      logic [23:0] t;
      int q, i, p;
      longint acc;
      product = longint'(h - 512) * longint'(cfg[20*s +: 20]);
      t       = product[23:0];
      q       = int'(t[23:11]);
      i       = q / 64;
      p       = q % 64;
      acc     = 32;
      for (int k = 0; k < 4; k++)
        acc += longint'(coefficients[k][p]) * longint'(x[s][(i - 1 + k + 128) % 128]);
      acc = floor_div(acc, 64);
      if (acc > 0)
        total += int'(acc);
    end
    return total;
  endfunction

  // ----------------------------------------------------------
  //  Result of one well-formed detection
  // ----------------------------------------------------------

  function automatic beat_t unfold(input packet_t packet, input logic [79:0] cfg);
    beat_t            result;
    logic [15:0]      noise [0:2];
    logic [15:0]      m;
    int unsigned      x [0:2][0:127];
    int               h_lo, h_last, h_peak, l0, lm, lp, d, n, frac, level;
    logic [19:0]      velocity;

    if (!coefficients_ready)
      build_coefficients();

    result        = '0;
    result[48:39] = packet[0][57:48];
    result[54:49] = packet[0][63:58];

    for (int s = 0; s < 3; s++)
      noise[s] = packet[0][16*s +: 16];
    m = noise[0];
    if (noise[1] < m) m = noise[1];
    if (noise[2] < m) m = noise[2];
    if (m == 0) begin
      result[FLAG_ZERO_NOISE] = 1'b1;
      return result;
    end

    for (int s = 0; s < 3; s++) begin
      int unsigned f;
      f = scale_factor(noise[s], m);
      for (int b = 0; b < 128; b++) begin
        logic [15:0] bin;
        bin     = packet[1 + 32 * s + b / 4][16 * (b % 4) +: 16];
        x[s][b] = int'((longint'(bin) * longint'(f)) / 32768);
      end
    end

    h_lo   = int'(cfg[69:60]);
    h_last = (cfg[79:70] >= cfg[69:60]) ? int'(cfg[79:70]) : h_lo;

    h_peak = h_lo;
    l0     = likelihood(x, cfg, h_lo);
    for (int h = h_lo + 1; h <= h_last; h++) begin
      level = likelihood(x, cfg, h);
      if (level > l0) begin
        l0     = level;
        h_peak = h;
      end
    end

    frac = 0;
    if (h_peak == h_lo || h_peak == h_last) begin
      result[FLAG_EDGE] = 1'b1;
    end else begin
      lm = likelihood(x, cfg, h_peak - 1);
      lp = likelihood(x, cfg, h_peak + 1);
      d  = 2 * l0 - lm - lp;
      n  = lp - lm;
      if (n >= 0)
        frac = (n * 128) / d;
      else
        frac = -((-n * 128) / d);
    end

    velocity      = 20'((h_peak - 512) * 256 + frac);
    result[19:0]  = velocity;
    result[38:20] = 19'(l0);
    return result;
  endfunction

  // ----------------------------------------------------------
  //  Sequence of a result beat (release 1.1)
  // ----------------------------------------------------------

  // unfold and flagged give the beat of one detection with sequence and
  // CONFIG 0; its place at the port gives the sequence.
  function automatic beat_t with_sequence(beat_t result, longint taken_before);
    result[SEQUENCE_LSB +: 4] = 4'(taken_before);
    return result;
  endfunction

  // ----------------------------------------------------------
  //  Configuration copy of a result beat (release 2.2)
  // ----------------------------------------------------------

  function automatic beat_t with_config(beat_t result, bit copy);
    result[CONFIG_BIT] = copy;
    return result;
  endfunction

  // ----------------------------------------------------------
  //  Results of detections that are not swept
  // ----------------------------------------------------------

  function automatic beat_t flagged(beat_t header, bit length, bit aborted);
    beat_t result;
    result        = '0;
    result[48:39] = header[57:48];
    result[54:49] = header[63:58];
    if (aborted) begin
      result[FLAG_ABORTED] = 1'b1;
    end else begin
      result[FLAG_LENGTH] = length;
      if (header[15:0] == 0 || header[31:16] == 0 || header[47:32] == 0)
        result[FLAG_ZERO_NOISE] = 1'b1;
    end
    return result;
  endfunction

endpackage
