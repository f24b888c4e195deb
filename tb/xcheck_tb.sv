// Four-state check: once both resets have acted, no control output of ati_engine is ever unknown again.
`timescale 1ns/1ps
module xcheck_tb;

  localparam realtime PERIOD = 8.51;
  localparam realtime RING_PERIOD = 40.0;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n;
  logic ring_rst_n;
  logic [63:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tuser = 1'b0;
  logic m_axis_tready = 1'b0;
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
  int words = 0;
  int lasts = 0;
  bit judging = 1'b0;
  bit ready_random = 1'b0;

  ati_engine dut (.*);

  always #(PERIOD / 2.0) clk = ~clk;
  always #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;

  // control outputs, every core cycle once both resets have acted
  // scan_out carries no function while scan_en is low, so it is not judged.
  always @(posedge clk) begin
    if (judging) begin
      checked++;
      if ($isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast, ring_sout})) begin
        unknown++;
        if (unknown <= 10)
          $display("XCHECK unknown control output at %0t: tready=%b tvalid=%b tlast=%b sout=%b",
                   $time, s_axis_tready, m_axis_tvalid, m_axis_tlast, ring_sout);
      end
      if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
        words++;
        if (m_axis_tlast === 1'b1)
          lasts++;
      end
    end
  end

  // output ready: low through the resets and the first tile, then low one cycle in four
  always @(negedge clk) begin
    if (ready_random)
      m_axis_tready <= ($urandom % 4) != 0;
  end

  // one beat, held until taken
  task automatic send(input logic [63:0] data, input logic user, input logic last);
    s_axis_tdata <= data;
    s_axis_tuser <= user;
    s_axis_tlast <= last;
    s_axis_tvalid <= 1'b1;
    @(posedge clk);
    while (s_axis_tready !== 1'b1)
      @(posedge clk);
    s_axis_tvalid <= 1'b0;
  endtask

  task automatic send_tile(input int first_beat, input bit strip_start);
    send({31'd0, strip_start, 16'd0, 16'd0}, 1'b1, 1'b0);
    for (int beat = first_beat; beat < 512; beat++)
      send({16'(beat * 7), 16'(beat * 5), 16'(beat * 3), 16'(beat)}, 1'b0, beat == 511);
  endtask

  // a set shifted in LSB first, then taken
  task automatic ring_load_set(input logic [63:0] value);
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      @(negedge ring_clk);
      ring_shift = 1'b1;
      ring_sin = value[bit_index];
    end
    @(negedge ring_clk);
    ring_shift = 1'b0;
    ring_sin = 1'b0;
    ring_load = 1'b1;
    @(negedge ring_clk);
    ring_load = 1'b0;
  endtask

  initial begin
    #1ms;
    $error("XCHECK FAIL: watchdog, the run did not end");
    $finish;
  end

  // Both resets start unknown and fall before the first clock edge, so the flops see an asynchronous reset edge.
  initial begin
    #1.0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (8) @(posedge clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(posedge clk);
    #(PERIOD * 0.3);
    rst_n = 1'b1;
    judging = 1'b1;

    // one tile a strip: vs = ds = 1.0, m = 4.0, N = 1
    repeat (20) @(negedge ring_clk);
    ring_load_set({16'd0, 1'b0, 3'd0, 12'h040, 16'h1000, 16'h1000});
    repeat (20) @(negedge ring_clk);

    // two complete strips, the first against a stopped output
    send_tile(0, 1'b1);
    ready_random = 1'b1;
    send_tile(0, 1'b1);
    repeat (1500) @(posedge clk);

    // core reset within a tile, then the rest of its beats, which find no tile open
    fork
      send_tile(0, 1'b1);
      begin
        repeat (300) @(posedge clk);
        #(PERIOD * 0.2);
        rst_n = 1'b0;
        repeat (5) @(posedge clk);
        #(PERIOD * 0.3);
        rst_n = 1'b1;
      end
    join

    // ring reset under traffic, and one tile of an eight-tile strip after the core reset
    fork
      send_tile(0, 1'b1);
      begin
        repeat (100) @(posedge clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b0;
        repeat (3) @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join
    repeat (1500) @(posedge clk);

    $display("FIGURE xcheck_cycles %0d", checked);
    $display("FIGURE xcheck_unknown_cycles %0d", unknown);
    $display("FIGURE xcheck_words %0d", words);
    if (checked < 4000)
      $error("XCHECK FAIL: only %0d cycles judged", checked);
    else if (unknown != 0)
      $error("XCHECK FAIL: %0d of %0d cycles had an unknown control output", unknown, checked);
    else if (words != 96 || lasts != 2)
      $error("XCHECK FAIL: %0d words with %0d strip ends, expected 96 and 2", words, lasts);
    else
      $display("XCHECK PASS: %0d cycles, no unknown control output", checked);
    $finish;
  end

endmodule
