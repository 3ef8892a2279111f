// ============================================================
//  sram_model.sv   Two-port 256x32 SRAM with rules, faults and access log
// ============================================================

`timescale 1ns/1ps

// Latest functional access of each store bank and latest edge with a
// memory enable pin high, for the testbenches
package sram_access_pkg;

  localparam int BANKS = 12;

  bit         present      [BANKS] = '{default: 1'b0};
  realtime    read_time    [BANKS] = '{default: -1.0};
  logic [7:0] read_address [BANKS] = '{default: 8'd0};
  realtime    write_time   [BANKS] = '{default: -1.0};
  realtime    enable_time  [BANKS] = '{default: -1.0};

endpackage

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
  string       instance_path;

  initial instance_path = $sformatf("%m");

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

  // ----------------------------------------------------------
  //  Access log
  // ----------------------------------------------------------

  // The bank is the number after g_bank in the instance path, found in
  // the RTL hierarchy and in the flattened names of a netlist alike.
  int bank = -1;

  initial begin
    string path;
    int    start;
    path  = letters_and_digits($sformatf("%m"));
    start = -1;
    for (int k = 0; k + 5 <= path.len(); k++)
      if (start < 0 && path.substr(k, k + 4) == "gbank")
        start = k + 5;
    if (start >= 0 && start < path.len() && path[start] >= "0" && path[start] <= "9") begin
      bank = 0;
      for (int k = start; k < path.len() && path[k] >= "0" && path[k] <= "9"; k++)
        bank = 10 * bank + (path[k] - "0");
    end
    if (bank >= 0 && bank < sram_access_pkg::BANKS)
      sram_access_pkg::present[bank] = 1'b1;
    else
      bank = -1;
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
  //  Usage rules
  // ----------------------------------------------------------

  // Rules of the RM_IHPSG13_2P_256x32_c2_bm_bist datasheet. A port's
  // first clock edge is judged by the tie rule alone, because it takes
  // the power-up state of the registers ahead of the pins before any
  // reset has acted.
  int violations = 0;

  task automatic violation(string message);
    violations++;
    if (violations <= 8)
      $error("sram_model: %s at %0.3f ns: %s", instance_path, $realtime, message);
    if (violations == 8)
      $error("sram_model: %s: further violations not printed", instance_path);
  endtask

  // Operation of each port at its latest edge
  int          a_edges = 0;
  realtime     a_time = -1.0;
  bit          a_write;
  bit          a_read;
  logic [7:0]  a_at;
  logic [31:0] a_data;
  logic [31:0] a_mask;
  logic        a_enable_before;
  logic        a_men_before;
  logic        a_bist_men_before;

  int          b_edges = 0;
  realtime     b_time = -1.0;
  bit          b_write;
  bit          b_read;
  logic [7:0]  b_at;
  logic [31:0] b_data;
  logic [31:0] b_mask;
  logic        b_enable_before;
  logic        b_men_before;
  logic        b_bist_men_before;

  // Read data is unknown after a read that met a write on the other port
  realtime     a_read_time = -1.0;
  realtime     b_read_time = -1.0;
  realtime     a_spoiled_time = -2.0;
  realtime     b_spoiled_time = -2.0;

  // Introduction and Macro Interface Signal List: A_DLY and B_DLY
  // must always be tied to 1.
  function automatic string tie_fault(string pin, logic level);
    return level === 1'b1 ? "" : $sformatf("%s is %b, it must be tied to 1", pin, level);
  endfunction

  // Operation Tables, note under each port's tables: one cycle before
  // and after a change of the port's BIST_EN, MEN and BIST_MEN must
  // both be 0.
  function automatic string guard_fault(string port, logic enable_before, logic enable,
                                        logic men_before, logic bist_men_before, logic men, logic bist_men);
    if (enable === enable_before ||
        (men_before === 1'b0 && bist_men_before === 1'b0 && men === 1'b0 && bist_men === 1'b0))
      return "";
    return $sformatf("%s_BIST_EN changed from %b to %b with MEN %b and BIST_MEN %b in the cycle before, %b and %b in the cycle after, where both must be 0",
                     port, enable_before, enable, men_before, bist_men_before, men, bist_men);
  endfunction

  // Introduction: the ports have no conflict handling, so a write on
  // one port meeting a read or a write of the same address on the other
  // in the same cycle leaves the read data and the written bits unknown.
  // Both ports take their clock from one net here, so the same cycle is
  // an edge at the same time.
  function automatic bit collision();
    return a_time == b_time && a_at === b_at && ((a_write && (b_write || b_read)) || (b_write && a_read));
  endfunction

  function automatic string collision_text();
    return $sformatf("port A %s and port B %s address %0d in the same cycle, there is no conflict handling",
                     a_write ? "writes" : "reads", b_write ? "writes" : "reads", a_at);
  endfunction

  function automatic logic [31:0] collided_word(logic [31:0] word);
    logic [31:0] both;
    both = a_mask & b_mask;
    return stored(a_at, (word & ~(a_mask | b_mask)) | (a_data & a_mask & ~both)
                        | (b_data & b_mask & ~both) | ({32{1'bx}} & both));
  endfunction

  // ----------------------------------------------------------
  //  Ports A and B
  // ----------------------------------------------------------

  // A write with the read enable also set returns the written word.
  always @(posedge a_clk) begin
    string fault;

    if (a_men == 1'b1 && a_wen == 1'b1) begin
      memory[a_addr] <= stored(a_addr, (memory[a_addr] & ~a_bm) | (a_din & a_bm));
      if (a_ren == 1'b1)
        read_a <= stored(a_addr, (memory[a_addr] & ~a_bm) | (a_din & a_bm));
    end else if (a_men == 1'b1 && a_ren == 1'b1) begin
      read_a <= memory[a_addr];
    end

    fault = tie_fault("A_DLY", A_DLY);
    if (fault != "")
      violation(fault);
    if (a_edges >= 2) begin
      fault = guard_fault("A", a_enable_before, A_BIST_EN, a_men_before, a_bist_men_before,
                          A_MEN, A_BIST_MEN);
      if (fault != "")
        violation(fault);
    end
    a_enable_before   = A_BIST_EN;
    a_men_before      = A_MEN;
    a_bist_men_before = A_BIST_MEN;

    a_write = a_men == 1'b1 && a_wen == 1'b1;
    a_read  = a_men == 1'b1 && a_ren == 1'b1;
    a_at    = a_addr;
    a_data  = a_din;
    a_mask  = a_bm;
    if (a_read)
      a_read_time = $realtime;
    a_time = $realtime;
    a_edges++;
    if (bank >= 0 && A_BIST_EN === 1'b0 && a_write)
      sram_access_pkg::write_time[bank] = $realtime;
    if (bank >= 0 && (A_MEN === 1'b1 || A_BIST_MEN === 1'b1))
      sram_access_pkg::enable_time[bank] = $realtime;

    if (a_edges >= 2 && b_edges >= 2 && collision()) begin
      violation(collision_text());
      if (a_read && b_write)
        a_spoiled_time = $realtime;
      if (b_read && a_write)
        b_spoiled_time = $realtime;
      if (a_write && b_write)
        memory[a_at] <= collided_word(memory[a_at]);
    end
  end

  always @(posedge b_clk) begin
    string fault;

    if (b_men == 1'b1 && b_wen == 1'b1) begin
      memory[b_addr] <= stored(b_addr, (memory[b_addr] & ~b_bm) | (b_din & b_bm));
      if (b_ren == 1'b1)
        read_b <= stored(b_addr, (memory[b_addr] & ~b_bm) | (b_din & b_bm));
    end else if (b_men == 1'b1 && b_ren == 1'b1) begin
      read_b <= memory[b_addr];
    end

    fault = tie_fault("B_DLY", B_DLY);
    if (fault != "")
      violation(fault);
    if (b_edges >= 2) begin
      fault = guard_fault("B", b_enable_before, B_BIST_EN, b_men_before, b_bist_men_before,
                          B_MEN, B_BIST_MEN);
      if (fault != "")
        violation(fault);
    end
    b_enable_before   = B_BIST_EN;
    b_men_before      = B_MEN;
    b_bist_men_before = B_BIST_MEN;

    b_write = b_men == 1'b1 && b_wen == 1'b1;
    b_read  = b_men == 1'b1 && b_ren == 1'b1;
    b_at    = b_addr;
    b_data  = b_din;
    b_mask  = b_bm;
    if (b_read)
      b_read_time = $realtime;
    b_time = $realtime;
    b_edges++;
    if (bank >= 0 && B_BIST_EN === 1'b0 && b_read) begin
      sram_access_pkg::read_time[bank]    = $realtime;
      sram_access_pkg::read_address[bank] = b_addr;
    end
    if (bank >= 0 && (B_MEN === 1'b1 || B_BIST_MEN === 1'b1))
      sram_access_pkg::enable_time[bank] = $realtime;

    if (a_edges >= 2 && b_edges >= 2 && collision()) begin
      violation(collision_text());
      if (a_read && b_write)
        a_spoiled_time = $realtime;
      if (b_read && a_write)
        b_spoiled_time = $realtime;
      if (a_write && b_write)
        memory[b_at] <= collided_word(memory[b_at]);
    end
  end

  assign A_DOUT = a_read_time == a_spoiled_time ? {32{1'bx}} : read_a;
  assign B_DOUT = b_read_time == b_spoiled_time ? {32{1'bx}} : read_b;

endmodule
