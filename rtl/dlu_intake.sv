// ============================================================
//  dlu_intake.sv   Spectrum input, scaling and store writes
// ============================================================

module dlu_intake (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  output logic        port_idle_next,
  input  logic        input_open_next,
  output logic        header_held,

  input  logic        slot_free,
  input  logic [3:0]  alloc_slot,
  output logic        alloc,
  output logic [9:0]  alloc_range,
  output logic [5:0]  alloc_angle,

  output logic        complete,
  output logic [3:0]  complete_slot,
  output logic        complete_length,
  output logic        complete_zero,

  output logic [11:0] wr_en,
  output logic [7:0]  wr_addr,
  output logic [31:0] wr_data_even,
  output logic [31:0] wr_data_odd,

  output logic        idle
);

  typedef enum logic [1:0] {
    HEADER,
    DIVIDE,
    DATA,
    DISCARD
  } state_t;

  // Skid buffer
  logic        take;
  logic        pop;
  logic        out_valid;
  logic [63:0] out_data;
  logic        out_last;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_last;
  logic        skid_valid_next;
  logic        in_packet;
  logic        in_packet_next;
  logic        header_room;

  assign take = s_axis_tvalid & s_axis_tready;
  assign in_packet_next = take ? ~s_axis_tlast : in_packet;
  assign port_idle_next = ~in_packet_next;
  assign skid_valid_next = skid_valid ? ~pop : (take & out_valid & ~pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axis_tready <= 1'b0;
      out_valid     <= 1'b0;
      skid_valid    <= 1'b0;
      in_packet     <= 1'b0;
    end else begin
      s_axis_tready <= input_open_next & ~skid_valid_next & (~port_idle_next | header_room);
      skid_valid    <= skid_valid_next;
      in_packet     <= in_packet_next;
      if (pop) begin
        out_valid <= skid_valid | take;
      end else if (!out_valid) begin
        out_valid <= take;
      end
    end
  end

  logic out_load;
  logic out_clk;
  logic skid_load;
  logic skid_clk;

  assign out_load = (pop & skid_valid) | (take & (pop | ~out_valid));
  assign skid_load = take & out_valid & ~pop;

  dlu_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gclk        (out_clk)
  );

  dlu_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gclk        (skid_clk)
  );

  always_ff @(posedge out_clk) begin
    if (pop && skid_valid) begin
      out_data <= skid_data;
      out_last <= skid_last;
    end else begin
      out_data <= s_axis_tdata;
      out_last <= s_axis_tlast;
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= s_axis_tdata;
    skid_last <= s_axis_tlast;
  end

  // Headers taken at the port and not yet given a slot. A configuration
  // update waits while one is held, so that the header keeps the copy
  // that was current in the cycle of its handshake.
  logic [1:0] headers_held;
  logic [1:0] headers_held_next;

  assign headers_held_next = headers_held + {1'b0, take & ~in_packet} - {1'b0, alloc};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      headers_held <= 2'd0;
    end else begin
      headers_held <= headers_held_next;
    end
  end

  assign header_held = headers_held != 2'd0;

  // The port takes a header only when its slot is already free, so that
  // a full store holds the input off at the header beat
  assign header_room = slot_free & ~alloc & (headers_held_next == 2'd0);

  // Packet sequencing
  state_t      state;
  logic [6:0]  beat;
  logic [4:0]  divide_count;
  logic [3:0]  slot;
  logic        zero_noise;
  logic [15:0] noise [3];
  logic        header_zero;

  assign header_zero = (out_data[15:0] == 16'd0) | (out_data[31:16] == 16'd0) | (out_data[47:32] == 16'd0);

  always_comb begin
    case (state)
      HEADER:  pop = out_valid & slot_free;
      DIVIDE:  pop = 1'b0;
      default: pop = out_valid;
    endcase
  end

  assign alloc = (state == HEADER) & pop;
  assign alloc_range = out_data[57:48];
  assign alloc_angle = out_data[63:58];

  // Scale factor dividers
  logic [15:0] minimum;
  logic [15:0] remainder [3];
  logic [14:0] quotient [3];
  logic [2:0]  equal;
  logic [15:0] factor [3];
  logic [15:0] factor_current;
  logic [16:0] remainder_shifted [3];
  logic [16:0] difference [3];

  always_comb begin
    minimum = noise[0];
    if (noise[1] < minimum) begin
      minimum = noise[1];
    end
    if (noise[2] < minimum) begin
      minimum = noise[2];
    end
  end

  for (genvar s = 0; s < 3; s++) begin : g_divider
    assign remainder_shifted[s] = {remainder[s], 1'b0};
    assign difference[s] = remainder_shifted[s] - {1'b0, noise[s]};
    assign factor[s] = equal[s] ? 16'h8000 : {1'b0, quotient[s]};

    always_ff @(posedge clk) begin
      if (state == DIVIDE && divide_count == 5'd0) begin
        remainder[s] <= minimum;
        equal[s]     <= noise[s] == minimum;
      end else if (state == DIVIDE && divide_count != 5'd16) begin
        remainder[s] <= difference[s][16] ? remainder_shifted[s][15:0] : difference[s][15:0];
        quotient[s]  <= {quotient[s][13:0], ~difference[s][16]};
      end
    end
  end

  // Header and factor registers
  logic header_clk;

  dlu_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (alloc),
    .test_enable (scan_en),
    .gclk        (header_clk)
  );

  always_ff @(posedge header_clk) begin
    noise[0]   <= out_data[15:0];
    noise[1]   <= out_data[31:16];
    noise[2]   <= out_data[47:32];
    zero_noise <= header_zero;
    slot       <= alloc_slot;
  end

  always_ff @(posedge clk) begin
    if (state == DIVIDE && divide_count == 5'd16) begin
      factor_current <= factor[0];
    end else if (state == DATA && pop && beat == 7'd31) begin
      factor_current <= factor[1];
    end else if (state == DATA && pop && beat == 7'd63) begin
      factor_current <= factor[2];
    end
  end

  // The quotient bits of the equal sub-frame are never used, so the
  // dividers run for every header, zero noise included.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= HEADER;
      beat         <= 7'd0;
      divide_count <= 5'd0;
    end else begin
      case (state)
        HEADER: begin
          if (pop && !out_last) begin
            state        <= DIVIDE;
            divide_count <= 5'd0;
          end
        end
        DIVIDE: begin
          divide_count <= divide_count + 5'd1;
          // A packet that ends on its first data beat is flagged and never
          // swept, so its factors are not waited for. The next header then
          // keeps its own 20-cycle bound.
          if (divide_count == 5'd16 || (out_valid && out_last)) begin
            state <= DATA;
            beat  <= 7'd0;
          end
        end
        DATA: begin
          if (pop) begin
            beat <= beat + 7'd1;
            if (out_last) begin
              state <= HEADER;
            end else if (beat == 7'd95) begin
              state <= DISCARD;
            end
          end
        end
        default: begin
          if (pop && out_last) begin
            state <= HEADER;
          end
        end
      endcase
    end
  end

  // Scaling and write request
  logic        write;
  logic [1:0]  subframe;
  logic [15:0] scaled [4];

  assign write = (state == DATA) & pop;
  assign subframe = beat[6:5];

  for (genvar j = 0; j < 4; j++) begin : g_scale
    logic [31:0] product;

    assign product = out_data[16*j +: 16] * factor_current;
    assign scaled[j] = product[30:15];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en <= 12'd0;
    end else begin
      for (int s = 0; s < 3; s++) begin
        for (int b = 0; b < 4; b++) begin
          wr_en[4*s+b] <= write & (subframe == s[1:0]) & (beat[0] == b[1]);
        end
      end
    end
  end

  logic write_clk;

  dlu_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write),
    .test_enable (scan_en),
    .gclk        (write_clk)
  );

  always_ff @(posedge write_clk) begin
    wr_addr      <= {slot, beat[4:1]};
    wr_data_even <= {scaled[1], scaled[0]};
    wr_data_odd  <= {scaled[3], scaled[2]};
  end

  // Slot completion, one cycle after the last write is registered
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      complete <= 1'b0;
    end else begin
      complete <= pop & out_last;
    end
  end

  always_ff @(posedge clk) begin
    if (pop && out_last) begin
      if (state == HEADER) begin
        complete_slot   <= alloc_slot;
        complete_length <= 1'b1;
        complete_zero   <= header_zero;
      end else begin
        complete_slot   <= slot;
        complete_length <= (state == DISCARD) | (beat != 7'd95);
        complete_zero   <= zero_noise;
      end
    end
  end

  assign idle = (state == HEADER) & ~out_valid & ~skid_valid & ~complete & ~(|wr_en);

endmodule
