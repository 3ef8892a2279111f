// ============================================================
//  dlu_ring.sv   Configuration ring and core handshake
// ============================================================

module dlu_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_en,
  input  logic        ring_si,
  output logic        ring_so,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic        cfg_valid,
  output logic [79:0] cfg_data,
  input  logic        cfg_take
);

  localparam logic [79:0] RESET_CONFIG = {10'd1023, 10'd0, 20'h10000, 20'h10000, 20'h10000};

  typedef enum logic [1:0] {
    INIT = 2'd0,
    IDLE = 2'd1,
    BUSY = 2'd2,
    WAIT = 2'd3
  } state_t;

  logic [79:0] shift;
  logic        shifting;
  logic        update;
  logic [79:0] kept;
  logic        kept_valid;
  logic [79:0] hold;
  logic        req;
  state_t      state;
  logic        ack_sync;
  logic        reload_sync;
  logic        req_sync;
  logic        ack;
  logic        reload;

  // ============================================================
  //  Ring side
  // ============================================================

  // Shift register
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      shift    <= RESET_CONFIG;
      shifting <= 1'b0;
    end else begin
      shifting <= ring_en;
      if (ring_en) begin
        shift <= {ring_si, shift[79:1]};
      end
    end
  end

  assign ring_so = shift[0];
  assign update  = shifting & ~ring_en;

  // Kept update
  logic kept_clk;

  dlu_clock_gate u_kept_gate (
    .clk         (ring_clk),
    .enable      (update),
    .test_enable (scan_en),
    .gclk        (kept_clk)
  );

  always_ff @(posedge kept_clk) begin
    kept <= shift;
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      kept_valid <= 1'b0;
    end else if (update) begin
      kept_valid <= 1'b1;
    end else if (state == IDLE) begin
      kept_valid <= 1'b0;
    end
  end

  // Offer state machine
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      state <= INIT;
      req   <= 1'b0;
    end else begin
      case (state)
        INIT: begin
          if (!ack_sync) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (kept_valid || reload_sync) begin
            req   <= 1'b1;
            state <= BUSY;
          end
        end
        BUSY: begin
          if (ack_sync) begin
            req   <= 1'b0;
            state <= WAIT;
          end
        end
        WAIT: begin
          if (!ack_sync) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= INIT;
        end
      endcase
    end
  end

  // Holding register
  // hold has no reset on purpose. A ring reset drops req at once, but the
  // core may still take the offer until its synchronizer sees req fall, so
  // an asynchronous reload of hold could hand it a torn value. INIT rewrites
  // hold on a clock edge once the handshake is idle.
  logic hold_init;
  logic hold_clk;

  assign hold_init = (state == INIT) & ~ack_sync;

  dlu_clock_gate u_hold_gate (
    .clk         (ring_clk),
    .enable      (hold_init | ((state == IDLE) & kept_valid)),
    .test_enable (scan_en),
    .gclk        (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold <= hold_init ? RESET_CONFIG : kept;
  end

  dlu_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (ack),
    .q     (ack_sync)
  );

  dlu_sync #(
    .WIDTH (1)
  ) u_reload_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (reload),
    .q     (reload_sync)
  );

  // ============================================================
  //  Core side
  // ============================================================

  dlu_sync #(
    .WIDTH (1)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else if (cfg_take) begin
      ack <= 1'b1;
    end else if (!req_sync) begin
      ack <= 1'b0;
    end
  end

  // Reload request
  // Set while the core is in reset and held until the core takes an offer,
  // so the ring sees it however the two resets overlap.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reload <= 1'b1;
    end else if (cfg_take) begin
      reload <= 1'b0;
    end
  end

  // hold is steady from before req rises until ack_sync falls, and the core
  // samples it only in a cycle of cfg_take, which needs req_sync.
  assign cfg_valid = req_sync & ~ack;
  assign cfg_data  = hold;

endmodule
