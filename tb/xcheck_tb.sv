// Four-state check: after both resets, no control output of ati_engine is unknown.
`timescale 1ns/1ps
module xcheck_tb;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [63:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tuser = 1'b0;
  logic m_axis_tready = 1'b1;
  logic ring_sin = 1'b0;
  logic ring_shift = 1'b0;
  logic ring_load = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire s_axis_tready;
  wire [63:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  wire ring_sout;
  wire [7:0] scan_out;

  int checked = 0;
  int unknown = 0;
  bit judging = 1'b0;

  ati_engine dut (.*);

  always #4.255 clk = ~clk;
  always #20.0 ring_clk = ~ring_clk;

  // control outputs, every core cycle once both resets have acted
  always @(posedge clk) begin
    if (judging) begin
      checked++;
      if ($isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast, ring_sout, scan_out})) begin
        unknown++;
        if (unknown <= 10)
          $display("XCHECK unknown control output at %0t: tready=%b tvalid=%b tlast=%b sout=%b scan_out=%b",
                   $time, s_axis_tready, m_axis_tvalid, m_axis_tlast, ring_sout, scan_out);
      end
    end
  end

  // one beat, held until taken
  task automatic send(input logic [63:0] data, input logic user, input logic last);
    s_axis_tdata <= data;
    s_axis_tuser <= user;
    s_axis_tlast <= last;
    s_axis_tvalid <= 1'b1;
    @(posedge clk);
    while (!s_axis_tready)
      @(posedge clk);
    s_axis_tvalid <= 1'b0;
  endtask

  initial begin
    #2ms;
    $display("XCHECK FAIL: watchdog, the run did not end");
    $finish;
  end

  initial begin
    repeat (8) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge ring_clk);
    ring_rst_n <= 1'b1;
    repeat (4) @(posedge ring_clk);
    judging = 1'b1;

    // two tiles of one-tile strips, then drain
    for (int tile = 0; tile < 2; tile++) begin
      send({31'd0, 1'b1, 16'd0, 16'd0}, 1'b1, 1'b0);
      for (int beat = 0; beat < 512; beat++)
        send({16'(beat * 7), 16'(beat * 5), 16'(beat * 3), 16'(beat)}, 1'b0, beat == 511);
    end
    repeat (1500) @(posedge clk);

    if (checked < 1000)
      $display("XCHECK FAIL: only %0d cycles judged", checked);
    else if (unknown != 0)
      $display("XCHECK FAIL: %0d of %0d cycles had an unknown control output", unknown, checked);
    else
      $display("XCHECK PASS: %0d cycles, no unknown control output", checked);
    $finish;
  end

endmodule
