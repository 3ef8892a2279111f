// ============================================================
//  dlu_store.sv   Detection slots, configuration and BIST grant
// ============================================================

module dlu_store (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cfg_valid,
  input  logic [79:0] cfg_data,
  output logic        cfg_take,

  input  logic        header_held,
  output logic        slot_free,
  output logic [3:0]  alloc_slot,
  input  logic        alloc,
  input  logic [9:0]  alloc_range,
  input  logic [5:0]  alloc_angle,

  input  logic        complete,
  input  logic [3:0]  complete_slot,
  input  logic        complete_length,
  input  logic        complete_zero,

  output logic        head_ready,
  output logic [3:0]  head_slot,
  output logic        head_length,
  output logic        head_zero,
  output logic        head_aborted,
  output logic [9:0]  head_range,
  output logic [5:0]  head_angle,
  output logic [59:0] head_ratio,
  output logic [71:0] head_start,
  output logic [9:0]  head_first,
  output logic [9:0]  head_last,
  output logic        head_short,
  output logic        head_config,
  input  logic        release_slot,

  input  logic        port_idle_next,
  output logic        input_open_next,
  input  logic        mbist_request,
  input  logic        mbist_done,
  input  logic        quiet,
  output logic        abort,
  output logic        mbist_start
);

  typedef enum logic [1:0] {
    IDLE,
    PENDING,
    GRANTED,
    RUNNING
  } bist_state_t;

  // Slot state
  logic [15:0] occupied;
  logic [15:0] written;
  logic [15:0] copy;
  logic [15:0] aborted;
  logic [15:0] length;
  logic [15:0] zero;
  logic [9:0]  range_index [16];
  logic [5:0]  angle [16];
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [3:0]  next_pointer;
  logic        current;
  logic        aborting;
  bist_state_t bist_state;

  assign next_pointer = read_pointer + 4'd1;
  assign alloc_slot = write_pointer;
  assign slot_free = ~occupied[write_pointer];
  assign head_slot = read_pointer;
  assign head_ready = occupied[read_pointer] & written[read_pointer];
  assign head_length = length[read_pointer];
  assign head_zero = zero[read_pointer];
  assign head_aborted = aborted[read_pointer] | aborting;
  assign head_range = range_index[read_pointer];
  assign head_angle = angle[read_pointer];
  assign aborting = bist_state == GRANTED;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupied      <= 16'd0;
      write_pointer <= 4'd0;
      read_pointer  <= 4'd0;
    end else begin
      if (alloc) begin
        occupied[write_pointer] <= 1'b1;
        write_pointer           <= write_pointer + 4'd1;
      end
      if (release_slot) begin
        occupied[read_pointer] <= 1'b0;
        read_pointer           <= next_pointer;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      if (aborting && occupied[i]) begin
        aborted[i] <= 1'b1;
      end
    end
    if (alloc) begin
      written[write_pointer]     <= 1'b0;
      aborted[write_pointer]     <= aborting;
      copy[write_pointer]        <= current ^ cfg_take;
      range_index[write_pointer] <= alloc_range;
      angle[write_pointer]       <= alloc_angle;
    end
    if (complete) begin
      written[complete_slot] <= 1'b1;
      length[complete_slot]  <= complete_length;
      zero[complete_slot]    <= complete_zero;
    end
  end

  // Configuration copies
  logic [19:0] ratio [2][3];
  logic [23:0] start [2][3];
  logic [9:0]  first [2];
  logic [9:0]  last [2];
  logic        short_range [2];
  logic [9:0]  span;
  logic        previous_used;
  logic        loaded;
  logic        preparing;
  logic [3:0]  prepare_bit;
  logic [9:0]  multiplier;
  logic        head_copy;

  always_comb begin
    previous_used = 1'b0;
    for (int i = 0; i < 16; i++) begin
      if (occupied[i] && copy[i] != current) begin
        previous_used = 1'b1;
      end
    end
  end

  assign cfg_take = cfg_valid & ~previous_used & ~preparing & ~header_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current     <= 1'b0;
      loaded      <= 1'b0;
      preparing   <= 1'b0;
      prepare_bit <= 4'd0;
    end else begin
      if (cfg_take) begin
        current     <= ~current;
        preparing   <= 1'b1;
        prepare_bit <= 4'd9;
      end else if (preparing) begin
        prepare_bit <= prepare_bit - 4'd1;
        if (prepare_bit == 4'd0) begin
          preparing <= 1'b0;
          loaded    <= 1'b1;
        end
      end
    end
  end

  assign span = cfg_data[79:70] - cfg_data[69:60];

  // Start position of the first hypothesis, ((h_lo - 512) * r) mod 2^24,
  // formed bit by bit from the top in the copy that was just taken
  always_ff @(posedge clk) begin
    if (cfg_take) begin
      multiplier <= {~cfg_data[69], cfg_data[68:60]};
    end else if (preparing) begin
      multiplier <= {multiplier[8:0], 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_take) begin
      ratio[~current][0] <= cfg_data[19:0];
      ratio[~current][1] <= cfg_data[39:20];
      ratio[~current][2] <= cfg_data[59:40];
      first[~current]    <= cfg_data[69:60];
      last[~current]     <= (cfg_data[79:70] >= cfg_data[69:60]) ? cfg_data[79:70] : cfg_data[69:60];
      short_range[~current] <= (cfg_data[79:70] < cfg_data[69:60]) | (span[9:6] == 4'd0);
      for (int s = 0; s < 3; s++) begin
        start[~current][s] <= 24'd0;
      end
    end else if (preparing) begin
      for (int s = 0; s < 3; s++) begin
        if (!multiplier[9]) begin
          start[current][s] <= {start[current][s][22:0], 1'b0};
        end else if (prepare_bit == 4'd9) begin
          start[current][s] <= {start[current][s][22:0], 1'b0} - {4'd0, ratio[current][s]};
        end else begin
          start[current][s] <= {start[current][s][22:0], 1'b0} + {4'd0, ratio[current][s]};
        end
      end
    end
  end

  // The head's copy bit is kept in a register, because it selects every
  // configuration bit on the way into the sweep's start adders.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_copy <= 1'b0;
    end else if (alloc && write_pointer == (release_slot ? next_pointer : read_pointer)) begin
      head_copy <= current ^ cfg_take;
    end else if (release_slot) begin
      head_copy <= copy[next_pointer];
    end
  end

  assign head_ratio = {ratio[head_copy][2], ratio[head_copy][1], ratio[head_copy][0]};
  assign head_start = {start[head_copy][2], start[head_copy][1], start[head_copy][0]};
  assign head_first = first[head_copy];
  assign head_last = last[head_copy];
  assign head_short = short_range[head_copy];

  // The head's copy leaves with its result as CONFIG (release 2.2)
  assign head_config = head_copy;

  // Memory BIST grant
  logic request_delayed;
  logic request_rise;
  logic store_empty;

  assign request_rise = mbist_request & ~request_delayed;
  assign store_empty = ~(|occupied);
  assign input_open_next = loaded & ((bist_state == IDLE) | ((bist_state == PENDING) & ~port_idle_next));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_delayed <= 1'b0;
      bist_state      <= IDLE;
      abort           <= 1'b0;
      mbist_start     <= 1'b0;
    end else begin
      request_delayed <= mbist_request;
      abort           <= (bist_state == PENDING) & port_idle_next;
      mbist_start     <= 1'b0;
      case (bist_state)
        IDLE: begin
          if (request_rise) begin
            bist_state <= PENDING;
          end
        end
        PENDING: begin
          if (port_idle_next) begin
            bist_state <= GRANTED;
          end
        end
        GRANTED: begin
          if (store_empty && quiet && !abort) begin
            mbist_start <= 1'b1;
            bist_state  <= RUNNING;
          end
        end
        default: begin
          if (mbist_done && !mbist_start) begin
            bist_state <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
