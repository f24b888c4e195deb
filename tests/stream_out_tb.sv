// Unit testbench of the output FIFO (stream_out) under output holds and core resets
`timescale 1ns / 1ps

module stream_out_tb;

  localparam int ROOM_LIMIT = 8;
  localparam int DEPTH = ati_pkg::OUT_FIFO_DEPTH;
  localparam int WORD_DELAY = 12;
  localparam int REPORT_LIMIT = 10;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        word_valid = 1'b0;
  logic [63:0] word = '0;
  logic        word_last = 1'b0;
  logic [2:0]  tail_words = '0;
  logic        out_room;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b0;
  logic        m_axis_tlast;

  stream_out dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .word_valid    (word_valid),
    .word          (word),
    .word_last     (word_last),
    .tail_words    (tail_words),
    .out_room      (out_room),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast)
  );

  always #5 clk = !clk;

  // random numbers
  longint unsigned random_state;

  function automatic longint unsigned random64();
    longint unsigned z;
    random_state += 64'h9e37_79b9_7f4a_7c15;
    z = random_state;
    z = (z ^ (z >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    z = (z ^ (z >> 27)) * 64'h94d0_49bb_1331_11eb;
    return z ^ (z >> 31);
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(random64() % longint'(high - low + 1));
  endfunction

  int errors = 0;
  int cycle = 0;

  task automatic fail(string text);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("Error: %s", text);
  endtask

  // scoreboard: words pushed and not yet taken, the FIFO and the output register together
  logic [64:0] expected[$];
  logic [64:0] idle_value = '0;
  int pushed = 0;
  int taken = 0;
  int full_cycles = 0;
  int full_pops_at_nine = 0;
  int resets = 0;
  int lost = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (m_axis_tvalid && m_axis_tready) begin
        if (expected.size() == 0) begin
          fail($sformatf("word %h taken at cycle %0d, none expected", m_axis_tdata, cycle));
        end else begin
          logic [64:0] front;
          front = expected.pop_front();
          if ({m_axis_tlast, m_axis_tdata} !== front)
            fail($sformatf("word %0d at cycle %0d: %h last %b, expected %h last %b", taken, cycle, m_axis_tdata,
                           m_axis_tlast, front[63:0], front[64]));
          idle_value = front;
        end
        taken++;
      end
      if (word_valid) begin
        expected.push_back({word_last, word});
        pushed++;
      end
      if (dut.stored == 4'(DEPTH - 1) && dut.head == 4'd9 && dut.store_pop)
        full_pops_at_nine++;
    end
  end

  // checks, after the inputs of the cycle are driven
  task automatic check();
    int held;
    held = expected.size();
    if (held == DEPTH)
      full_cycles++;
    if (held > DEPTH)
      fail($sformatf("%0d words held at cycle %0d, more than %0d", held, cycle, DEPTH));
    if (m_axis_tvalid !== (held > 0))
      fail($sformatf("m_axis_tvalid %b at cycle %0d with %0d words held", m_axis_tvalid, cycle, held));
    if (out_room !== (held + int'(tail_words) <= ROOM_LIMIT))
      fail($sformatf("out_room %b at cycle %0d with %0d words held and %0d in the tail", out_room, cycle, held,
                     tail_words));
    // an idle output keeps the last word taken, or zero after a reset
    if (m_axis_tvalid === 1'b0 && {m_axis_tlast, m_axis_tdata} !== idle_value)
      fail($sformatf("idle output at cycle %0d: %h last %b, expected %h last %b", cycle, m_axis_tdata,
                     m_axis_tlast, idle_value[63:0], idle_value[64]));
  endtask

  // Producer: a burst of four look cells starts only while out_room is high, as the reader starts column 4b+3,
  // and each word is counted in tail_words from then on until it is pushed 12 or more cycles later.
  int due[$];
  int next_burst = 0;
  int hold_left = 0;
  bit holds_on = 1'b1;
  int busy_percent = 10;

  task automatic drive();
    word_valid <= 1'b0;
    word <= random64();
    word_last <= pick(0, 1);
    if (!rst_n) begin
      due.delete();
      tail_words <= '0;
    end else begin
      if (out_room && cycle >= next_burst && pick(0, 3) == 0) begin
        int at;
        at = cycle + WORD_DELAY + pick(0, 2);
        for (int k = 0; k < 4; k++) begin
          due.push_back(at);
          at += 4 + (pick(0, 3) == 0 ? 1 : 0);
        end
        next_burst = cycle + pick(48, 120);
      end
      if (due.size() > 0 && due[0] <= cycle) begin
        void'(due.pop_front());
        word_valid <= 1'b1;
        word_last <= pick(0, 7) == 0;
      end
      tail_words <= 3'(due.size());
    end

    // output ready: random, with long holds
    if (holds_on && hold_left == 0 && pick(0, 299) == 0)
      hold_left = pick(60, 700);
    if (hold_left > 0) begin
      hold_left--;
      m_axis_tready <= 1'b0;
    end else begin
      m_axis_tready <= pick(0, 99) >= busy_percent;
    end
  endtask

  task automatic core_reset();
    rst_n <= 1'b0;
    lost += expected.size() + due.size();
    resets++;
    repeat (pick(1, 4)) begin
      @(negedge clk);
      cycle++;
      drive();
    end
    expected.delete();
    idle_value = '0;
    rst_n <= 1'b1;
  endtask

  longint seed = 1;
  int cycle_total = 200000;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycle_total));
    random_state = unsigned'(seed);

    repeat (3) @(negedge clk);
    rst_n <= 1'b1;

    while (cycle < cycle_total) begin
      @(negedge clk);
      cycle++;
      if (cycle % 20000 == 0)
        busy_percent = pick(0, 60);
      if (pick(0, 4999) == 0)
        core_reset();
      drive();
      #2;
      if (rst_n)
        check();
    end

    holds_on = 1'b0;
    busy_percent = 0;
    next_burst = cycle_total * 2;
    repeat (200) begin
      @(negedge clk);
      cycle++;
      drive();
      #2;
      check();
    end

    if (expected.size() != 0)
      fail($sformatf("%0d words never left", expected.size()));
    if (full_cycles == 0)
      fail("the FIFO and the output register were never full");
    if (resets == 0)
      fail("no core reset");

    $display("words: %0d pushed, %0d taken, %0d dropped by %0d core resets", pushed, taken, lost, resets);
    $display("full: %0d cycles with %0d words held, %0d pops of entry 9 from a full FIFO (seed %0d)", full_cycles,
             DEPTH, full_pops_at_nine, seed);
    if (errors == 0) begin
      $display("UNIT PASS %0d words checked", taken);
      $finish;
    end else begin
      $display("UNIT FAIL %0d errors", errors);
      $fatal(1, "stream_out_tb: failed");
    end
  end

  initial begin
    #100ms;
    $display("Error: watchdog, the run did not end");
    $fatal(1, "stream_out_tb: watchdog");
  end

endmodule
