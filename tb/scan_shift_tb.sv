// Scan shift through every chain of the final netlist: a random pattern goes in at scan_in[i] and must leave
// scan_out[i] exactly len_i shift cycles later. The chain lengths come from the layout flow as +len0=N ... +len7=N.
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 8;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic [63:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tuser = 1'b0;
  logic m_axis_tready = 1'b0;
  logic ring_sin = 1'b0;
  logic ring_shift = 1'b0;
  logic ring_load = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [7:0] scan_in = '0;
  wire s_axis_tready;
  wire [63:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  wire ring_sout;
  wire [7:0] scan_out;

  int length [CHAINS];
  int longest = 0;
  int errors = 0;
  bit pattern [CHAINS][$];

  ati_engine dut (.*);

  // shift mode: both clocks at 40 ns, in phase
  initial begin
    forever begin
      #20.0;
      clk = ~clk;
      ring_clk = ~ring_clk;
    end
  end

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("len%0d=%%d", chain), length[chain])) begin
        $error("SCAN FAIL: no +len%0d given", chain);
        $finish;
      end
      if (length[chain] < 1) begin
        $error("SCAN FAIL: chain %0d has length %0d", chain, length[chain]);
        $finish;
      end
      if (length[chain] > longest)
        longest = length[chain];
    end

    // flush, then shift a random pattern
    for (int cycle = 0; cycle < longest + 4; cycle++) begin
      @(negedge clk);
      scan_in = '0;
    end
    for (int cycle = 0; cycle < 2 * longest + 8; cycle++) begin
      @(negedge clk);
      scan_in = 8'($urandom);
      for (int chain = 0; chain < CHAINS; chain++)
        pattern[chain].push_back(scan_in[chain]);
      @(posedge clk);
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int sent;
        bit expected;
        sent = pattern[chain].size() - length[chain];
        expected = sent >= 0 ? pattern[chain][sent] : 1'b0;
        if (scan_out[chain] !== expected) begin
          errors++;
          if (errors <= 20)
            $display("SCAN mismatch chain %0d cycle %0d: got %b, expected %b", chain, cycle, scan_out[chain], expected);
        end
      end
    end

    $display("FIGURE scan_longest_chain %0d", longest);
    $display("FIGURE scan_mismatches %0d", errors);
    if (errors == 0)
      $display("SCAN PASS: %0d chains, longest %0d", CHAINS, longest);
    else
      $error("SCAN FAIL: %0d mismatches", errors);
    $finish;
  end

endmodule
