// ============================================================
//  dlu_reset_check_tb.sv   Four-state check of outputs after reset
// ============================================================

`timescale 1ns/1ps

module dlu_reset_check_tb;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        tck = 1'b0;
  logic        rst_n;
  logic        ring_rst_n;
  logic        trst_n;
  logic [63:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tready = 1'b1;
  logic        ring_en = 1'b0;
  logic        ring_si = 1'b0;
  logic        ring_so;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        tdo;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  int          errors = 0;

  dlu dut (.*);

  // Clocks
  always #3.759 clk = ~clk;
  always #25.0 ring_clk = ~ring_clk;
  always #25.0 tck = ~tck;

  // Control outputs after reset
  task automatic check_outputs(input string when);
    if ($isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast, ring_so, tdo, scan_out})) begin
      errors++;
      $display("XCHECK unknown control output %s: tready=%b tvalid=%b tlast=%b ring_so=%b tdo=%b scan_out=%b",
               when, s_axis_tready, m_axis_tvalid, m_axis_tlast, ring_so, tdo, scan_out);
    end
  endtask

  initial begin
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    trst_n = 1'b0;
    #5;
    check_outputs("during reset");

    // Minimum lengths: 2 ring_clk and tck cycles cover 4 clk cycles
    #100;
    @(posedge ring_clk);
    ring_rst_n <= 1'b1;
    @(posedge tck);
    trst_n <= 1'b1;
    @(posedge clk);
    rst_n <= 1'b1;
    check_outputs("at release");

    // Reload from the ring and TAP idle
    repeat (400) begin
      @(negedge clk);
      check_outputs($sformatf("at %0t", $time));
    end

    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $fatal(1, "XCHECK FAIL: %0d unknown samples", errors);
    end
    $finish;
  end

endmodule
