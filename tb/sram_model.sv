// ============================================================
//  sram_model.sv   Two-port 256x32 SRAM with a fault option
// ============================================================

`timescale 1ns/1ps

module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [7:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [7:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  logic [31:0] memory [0:255];
  logic [31:0] read_a;
  logic [31:0] read_b;

  // ----------------------------------------------------------
  //  Fault selection
  // ----------------------------------------------------------

  // The instance is matched on its path with every character but
  // letters and digits removed, so that the flattened names of a
  // netlist select the same memory as the RTL hierarchy.
  bit          faulty;
  int          fault_address;
  int          fault_bit;
  int          fault_value;
  logic [31:0] fault_mask;

  function automatic string letters_and_digits(string text);
    string kept;
    kept = "";
    for (int k = 0; k < text.len(); k++) begin
      byte c;
      c = text[k];
      if ((c >= "a" && c <= "z") || (c >= "A" && c <= "Z") || (c >= "0" && c <= "9"))
        kept = {kept, string'(c)};
    end
    return kept;
  endfunction

  function automatic bit contains(string text, string part);
    if (part.len() == 0 || part.len() > text.len())
      return 1'b0;
    for (int k = 0; k + part.len() <= text.len(); k++)
      if (text.substr(k, k + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  initial begin
    string name;
    string path;
    faulty        = 1'b0;
    fault_address = 37;
    fault_bit     = 5;
    fault_value   = 1;
    if ($value$plusargs("fault_memory=%s", name)) begin
      path   = $sformatf("%m");
      faulty = contains(letters_and_digits(path), letters_and_digits(name));
      void'($value$plusargs("fault_address=%d", fault_address));
      void'($value$plusargs("fault_bit=%d", fault_bit));
      void'($value$plusargs("fault_value=%d", fault_value));
      if (faulty)
        $display("sram_model: bit %0d of word %0d stuck at %0d in %s",
                 fault_bit, fault_address, fault_value, path);
    end
    fault_mask = faulty ? (32'd1 << fault_bit) : 32'd0;
  end

  function automatic logic [31:0] stored(logic [7:0] address, logic [31:0] word);
    if (faulty && address == 8'(fault_address))
      return (word & ~fault_mask) | (fault_value != 0 ? fault_mask : 32'd0);
    return word;
  endfunction

  // ----------------------------------------------------------
  //  Port selection
  // ----------------------------------------------------------

  wire        a_clk  = A_BIST_EN ? A_BIST_CLK  : A_CLK;
  wire        a_men  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  wire        a_wen  = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  wire        a_ren  = A_BIST_EN ? A_BIST_REN  : A_REN;
  wire [7:0]  a_addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [31:0] a_din  = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  wire [31:0] a_bm   = A_BIST_EN ? A_BIST_BM   : A_BM;

  wire        b_clk  = B_BIST_EN ? B_BIST_CLK  : B_CLK;
  wire        b_men  = B_BIST_EN ? B_BIST_MEN  : B_MEN;
  wire        b_wen  = B_BIST_EN ? B_BIST_WEN  : B_WEN;
  wire        b_ren  = B_BIST_EN ? B_BIST_REN  : B_REN;
  wire [7:0]  b_addr = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  wire [31:0] b_din  = B_BIST_EN ? B_BIST_DIN  : B_DIN;
  wire [31:0] b_bm   = B_BIST_EN ? B_BIST_BM   : B_BM;

  // ----------------------------------------------------------
  //  Ports A and B
  // ----------------------------------------------------------

  // A write with the read enable also set returns the written word.
  always @(posedge a_clk) begin
    if (a_men == 1'b1 && a_wen == 1'b1) begin
      memory[a_addr] <= stored(a_addr, (memory[a_addr] & ~a_bm) | (a_din & a_bm));
      if (a_ren == 1'b1)
        read_a <= stored(a_addr, (memory[a_addr] & ~a_bm) | (a_din & a_bm));
    end else if (a_men == 1'b1 && a_ren == 1'b1) begin
      read_a <= memory[a_addr];
    end
  end

  always @(posedge b_clk) begin
    if (b_men == 1'b1 && b_wen == 1'b1) begin
      memory[b_addr] <= stored(b_addr, (memory[b_addr] & ~b_bm) | (b_din & b_bm));
      if (b_ren == 1'b1)
        read_b <= stored(b_addr, (memory[b_addr] & ~b_bm) | (b_din & b_bm));
    end else if (b_men == 1'b1 && b_ren == 1'b1) begin
      read_b <= memory[b_addr];
    end
  end

  assign A_DOUT = read_a;
  assign B_DOUT = read_b;

endmodule
