// ============================================================
//  dlu_bank.sv   Store memory with read capture register
// ============================================================

module dlu_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data,
  input  logic        bist_en,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_compare,
  input  logic        bist_expect,
  output logic        bist_error
);

  logic [31:0] macro_dout;
  logic        read_pending;
  logic        capture_clk;

  dlu_sram_2p u_sram (
    .clk        (clk),
    .a_men      (wr_en & ~test_mode),
    .a_wen      (wr_en),
    .a_addr     (wr_addr),
    .a_din      (wr_data),
    .b_men      (rd_en & ~test_mode),
    .b_ren      (rd_en),
    .b_addr     (rd_addr),
    .b_dout     (macro_dout),
    .bist_en    (bist_en),
    .a_bist_men (bist_write & ~test_mode),
    .a_bist_wen (bist_write),
    .a_bist_din ({32{bist_data}}),
    .b_bist_men (bist_read & ~test_mode),
    .b_bist_ren (bist_read),
    .bist_addr  (bist_addr)
  );

  // Read capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= rd_en | bist_read;
    end
  end

  // Functional and BIST reads both open the gate of the capture register
  dlu_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gclk        (capture_clk)
  );

  // Only this register loads the macro output, to keep the read path short
  always_ff @(posedge capture_clk) begin
    rd_data <= macro_dout;
  end

  // BIST compare
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_error <= 1'b0;
    end else begin
      bist_error <= bist_compare & (rd_data != {32{bist_expect}});
    end
  end

endmodule
