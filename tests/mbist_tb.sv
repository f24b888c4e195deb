// Fault testbench of the memory test: ati_engine with a behavioural macro model that carries one fault
`timescale 1ns / 1ps

module mbist_tb;

  import sram_faults::*;

  localparam real    PERIOD = 7.69;
  localparam longint RUN_CYCLES = 7430;
  localparam int     OPERATIONS = 7424;
  localparam int     FIRST_EDGE = 4;
  localparam int     SELECT_RISE = 2;
  localparam int     SELECT_FALL = 7428;
  localparam int     FUNCTION_CYCLES = 1500;
  localparam int     SHIFT_CYCLES = 400;
  localparam logic [63:0] EVEN_BITS = 64'h5555_5555_5555_5555;
  localparam logic [63:0] ODD_BITS = 64'haaaa_aaaa_aaaa_aaaa;

  // ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [63:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tuser = 1'b0;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b1;
  logic        m_axis_tlast;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        ring_sin = 1'b0;
  logic        ring_shift = 1'b0;
  logic        ring_load = 1'b0;
  logic        ring_sout;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        mbist_start = 1'b0;
  logic        mbist_done;
  logic [5:0]  mbist_fail;

  ati_engine dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_sin      (ring_sin),
    .ring_shift    (ring_shift),
    .ring_load     (ring_load),
    .ring_sout     (ring_sout),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .mbist_start   (mbist_start),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail)
  );

  always #(PERIOD / 2.0) clk = !clk;

  initial begin
    #13.37;
    forever #20.0 ring_clk = !ring_clk;
  end

  longint edges = 0;

  always @(posedge clk)
    edges++;

  // reports
  string label;
  int    errors = 0;

  task automatic fail(string text);
    errors++;
    $display("Error: %s: %s", label, text);
  endtask

  // the run as the plan orders it
  typedef struct {
    string       element;
    bit          write;
    logic [7:0]  address;
    logic [63:0] data;
    logic [63:0] mask;
  } operation_t;

  operation_t plan[$];

  function automatic logic [63:0] pattern(bit even, bit odd);
    return {32{odd, even}};
  endfunction

  function automatic void add(string element, bit write, int address, bit even, bit odd, logic [63:0] mask);
    operation_t operation;
    operation.element = element;
    operation.write = write;
    operation.address = 8'(address);
    operation.data = pattern(even, odd);
    operation.mask = mask;
    plan.push_back(operation);
  endfunction

  // March C- on the solid and the checkerboard background, then the mask phase. A read drives its expected bits on
  // the data pins, and a masked write drives the shut half with the inverse of what it holds.
  function automatic void build_plan();
    string phases[2] = '{"solid", "checkerboard"};
    string names[6] = '{"up (w0)", "up (r0, w1)", "up (r1, w0)", "down (r0, w1)", "down (r1, w0)", "up (r0)"};
    for (int phase = 0; phase < 2; phase++) begin
      for (int element = 0; element < 6; element++) begin
        for (int step = 0; step < 256; step++) begin
          string name;
          int address;
          bit even;
          bit odd;
          name = {phases[phase], ", ", names[element]};
          address = element == 3 || element == 4 ? 255 - step : step;
          even = phase == 1 ? address[0] : 1'b0;
          odd = phase == 1 ? !address[0] : 1'b0;
          case (element)
            0: add(name, 1, address, even, odd, '1);
            1, 3: begin
              add(name, 0, address, even, odd, '1);
              add(name, 1, address, !even, !odd, '1);
            end
            2, 4: begin
              add(name, 0, address, !even, !odd, '1);
              add(name, 1, address, even, odd, '1);
            end
            default: add(name, 0, address, even, odd, '1);
          endcase
        end
      end
    end
    for (int address = 0; address < 256; address++)
      add("mask, up (w0)", 1, address, 0, 0, '1);
    for (int address = 0; address < 256; address++) begin
      add("mask, up (wE1, r)", 1, address, 1, 1, EVEN_BITS);
      add("mask, up (wE1, r)", 0, address, 1, 0, '1);
    end
    for (int address = 0; address < 256; address++) begin
      add("mask, up (wO1, r)", 1, address, 0, 1, ODD_BITS);
      add("mask, up (wO1, r)", 0, address, 1, 1, '1);
    end
    for (int address = 0; address < 256; address++) begin
      add("mask, up (wE0, r)", 1, address, 0, 0, EVEN_BITS);
      add("mask, up (wE0, r)", 0, address, 0, 1, '1);
    end
    for (int address = 0; address < 256; address++) begin
      add("mask, up (wO0, r)", 1, address, 1, 0, ODD_BITS);
      add("mask, up (wO0, r)", 0, address, 0, 0, '1);
    end
  endfunction

  function automatic string operation_text(operation_t operation);
    if (!operation.write)
      return $sformatf("read of address %0d, data %h", operation.address, operation.data);
    return $sformatf("write of address %0d, data %h, mask %h", operation.address, operation.data, operation.mask);
  endfunction

  function automatic string access_text(access_t entry);
    string port;
    port = entry.bist ? "BIST port" : "function port";
    if (!entry.write)
      return $sformatf("read of address %0d, data %h on the %s", entry.address, entry.data, port);
    return $sformatf("write of address %0d, data %h, mask %h on the %s", entry.address, entry.data, entry.mask, port);
  endfunction

  // resets and stimulus, on the clk fall; test_mode changes only in a core reset
  realtime reset_from_ns;
  realtime reset_to_ns;

  task automatic core_reset(int cycles, bit mode);
    @(negedge clk);
    rst_n = 1'b0;
    reset_from_ns = $realtime;
    #1.0;
    if (mbist_done !== 1'b0 || mbist_fail !== 6'b000000)
      fail($sformatf("mbist_done %b mbist_fail %b in core reset", mbist_done, mbist_fail));
    repeat (cycles) @(negedge clk);
    test_mode = mode;
    @(negedge clk);
    rst_n = 1'b1;
    reset_to_ns = $realtime;
    repeat (20) @(negedge clk);
  endtask

  // One run from a one-cycle pulse of mbist_start. The pins are compared in every cycle, then the accesses at
  // every macro and the changes of its port select with the plan, and the contents of the banks without the fault.
  int runs = 0;
  int seen_fault [BANKS];

  task automatic memory_run(logic [5:0] want);
    longint rise;
    realtime rise_at;
    longint length;
    logic [5:0] ended;
    int pin_misses;
    bit done_fell;
    runs++;
    accesses.delete();
    selects.delete();
    @(negedge clk);
    mbist_start = 1'b1;
    rise = edges + 1;
    rise_at = $realtime + PERIOD / 2.0;
    @(negedge clk);
    mbist_start = 1'b0;

    // pins, read a quarter period after each edge from E1 on
    length = -1;
    ended = 'x;
    pin_misses = 0;
    done_fell = 0;
    while (edges < rise + RUN_CYCLES + 20) begin
      longint cycle;
      @(posedge clk);
      #(PERIOD / 4.0);
      cycle = edges - rise;
      if (length < 0 && mbist_done === 1'b1 && done_fell) begin
        length = cycle;
        ended = mbist_fail;
      end else if (length < 0 && (mbist_done !== 1'b0 || mbist_fail !== 6'b000000)) begin
        if (pin_misses++ == 0)
          fail($sformatf("run %0d, cycle %0d: mbist_done %b mbist_fail %b during the run", runs, cycle, mbist_done,
                         mbist_fail));
      end else if (length < 0) begin
        done_fell = 1;
      end else if (mbist_done !== 1'b1 || mbist_fail !== ended) begin
        if (pin_misses++ == 0)
          fail($sformatf("run %0d, cycle %0d: mbist_done %b mbist_fail %b after mbist_done rose with %b", runs, cycle,
                         mbist_done, mbist_fail, ended));
      end
    end

    // the verdict first, then the length
    if (length >= 0 && ended !== want)
      fail($sformatf("run %0d: mbist_fail %b when mbist_done rose, expected %b", runs, ended, want));
    if (length < 0)
      fail($sformatf("run %0d: no mbist_done within %0d cycles", runs, RUN_CYCLES + 20));
    else if (length != RUN_CYCLES)
      fail($sformatf("run %0d: mbist_done rose after %0d cycles, expected %0d", runs, length, RUN_CYCLES));
    $display("run %0d: mbist_done after %0d cycles, mbist_fail %b, expected %0d cycles and %b", runs, length, ended,
             RUN_CYCLES, want);
    check_accesses(rise_at);
    check_selects(rise_at);
    check_contents();
  endtask

  function automatic longint edge_of(realtime at, realtime rise_at);
    return longint'((at - rise_at) / PERIOD);
  endfunction

  // A_BIST_EN rises at E2 and falls at E7,428, and no access comes at the edge of a change or the one after it.
  task automatic check_selects(realtime rise_at);
    int misses;
    misses = 0;
    for (int bank = 0; bank < BANKS; bank++) begin
      string seen;
      int changes;
      bit right;
      seen = "";
      changes = 0;
      right = 1;
      foreach (selects[index]) begin
        longint at_edge;
        if (selects[index].bank != bank)
          continue;
        at_edge = edge_of(selects[index].at, rise_at);
        seen = {seen, $sformatf(" %s at E%0d", selects[index].value === 1'b1 ? "rose" : "fell", at_edge)};
        right &= changes == 0 ? selects[index].value === 1'b1 && at_edge == SELECT_RISE
                              : selects[index].value === 1'b0 && at_edge == SELECT_FALL;
        changes++;
        foreach (accesses[k]) begin
          longint access_edge;
          access_edge = edge_of(accesses[k].at, rise_at);
          if (accesses[k].bank == bank && (access_edge == at_edge || access_edge == at_edge + 1)) begin
            if (misses++ < 3)
              fail($sformatf("run %0d: %s took a %s at E%0d, beside the change of A_BIST_EN at E%0d", runs,
                             bank_name(bank), access_text(accesses[k]), access_edge, at_edge));
          end
        end
      end
      if (!right || changes != 2) begin
        if (misses++ < 3)
          fail($sformatf("run %0d: A_BIST_EN of %s%s, expected rose at E%0d fell at E%0d", runs, bank_name(bank),
                         seen == "" ? " never changed" : seen, SELECT_RISE, SELECT_FALL));
      end
    end
    $display("run %0d: A_BIST_EN rose at E%0d and fell at E%0d at each macro with no access beside, %0d misses", runs,
             SELECT_RISE, SELECT_FALL, misses);
  endtask

  // Operation k reaches the macro at edge E4 + k. The read data are compared as well, which shows that the fault
  // was seen at the pins.
  task automatic check_accesses(realtime rise_at);
    int misses;
    string seen;
    misses = 0;
    for (int bank = 0; bank < BANKS; bank++) begin
      int bank_misses;
      int k;
      bank_misses = 0;
      seen_fault[bank] = 0;
      k = -1;
      foreach (accesses[index]) begin
        access_t entry;
        operation_t operation;
        real offset;
        longint at_edge;
        bit wrong;
        if (accesses[index].bank != bank)
          continue;
        k++;
        entry = accesses[index];
        offset = (entry.at - rise_at) / PERIOD;
        at_edge = edge_of(entry.at, rise_at);
        if (k >= plan.size()) begin
          if (bank_misses++ < 3)
            fail($sformatf("run %0d: %s, access %0d past the plan at E%0d: %s", runs, bank_name(bank), k, at_edge,
                           access_text(entry)));
          continue;
        end
        operation = plan[k];
        wrong = !entry.bist || entry.write != operation.write || entry.address != operation.address
          || at_edge != FIRST_EDGE + k || offset - real'(at_edge) > 0.001 || offset - real'(at_edge) < -0.001;
        wrong |= entry.data != operation.data || (operation.write && entry.mask != operation.mask);
        if (wrong) begin
          if (bank_misses++ < 3)
            fail($sformatf("run %0d: %s, operation %0d (%s): %s at E%0d, expected %s at E%0d", runs, bank_name(bank),
                           k, operation.element, access_text(entry), at_edge, operation_text(operation),
                           FIRST_EDGE + k));
        end
        if (!operation.write && !entry.write && entry.address == operation.address
            && entry.read_data != operation.data)
          seen_fault[bank]++;
      end
      if (k + 1 != OPERATIONS) begin
        bank_misses++;
        fail($sformatf("run %0d: %s took %0d accesses, expected %0d", runs, bank_name(bank), k + 1, OPERATIONS));
      end
      misses += bank_misses;
    end
    seen = "";
    foreach (seen_fault[bank]) begin
      if (seen_fault[bank] > 0)
        seen = {seen, $sformatf(" %s %0d", bank_name(bank), seen_fault[bank])};
      if (bank != fault_bank && seen_fault[bank] > 0)
        fail($sformatf("run %0d: %0d reads of %s, which has no fault, returned other data than the plan's",
                       runs, seen_fault[bank], bank_name(bank)));
    end
    if (fault_bank >= 0 && seen_fault[fault_bank] == 0)
      fail($sformatf("run %0d: no read of %s returned other data than the plan's, so the fault never showed", runs,
                     bank_name(fault_bank)));
    $display("run %0d: %0d operations at each of the %0d macros against the plan, %0d misses; reads that saw the fault:%s",
             runs, OPERATIONS, BANKS, misses, seen == "" ? " none" : seen);
  endtask

  task automatic check_contents();
    foreach (contents[bank]) begin
      int words;
      int first;
      words = 0;
      first = -1;
      if (bank == fault_bank)
        continue;
      for (int word = 0; word < WORDS; word++) begin
        if (contents[bank][word] != 64'h0) begin
          words++;
          if (first < 0)
            first = word;
        end
      end
      if (words > 0)
        fail($sformatf("run %0d: %s holds %0d words other than 0 after the run, first word %0d with %h", runs,
                       bank_name(bank), words, first, contents[bank][first]));
    end
  endtask

  // a tile on s_axis with a strip start, one beat a cycle while s_axis_tready is high, until feeding falls
  bit feeding = 0;
  int fed_beats = 0;

  task automatic feed_tile();
    int k;
    bit accepted;
    k = 0;
    @(negedge clk);
    while (feeding && k <= 512) begin
      s_axis_tvalid = 1'b1;
      s_axis_tuser = k == 0;
      s_axis_tlast = k == 512;
      s_axis_tdata = k == 0 ? 64'h1_0000_0000 : {$urandom, $urandom};
      #(PERIOD / 4.0);
      accepted = s_axis_tready === 1'b1;
      @(negedge clk);
      if (accepted) begin
        fed_beats++;
        k++;
      end
    end
    s_axis_tvalid = 1'b0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
  endtask

  // Scan test after a run. test_mode rises in a core reset and holds every macro on its BIST port: with scan_en low
  // a tile comes in, which must not reach the banks, and with scan_en high another tile comes in and mbist_start
  // rises, and neither may reach the arrays while the chains shift. Every edge from the reset to the last shift is
  // judged; the capture edge after it is not. The first tile's words have all left before the shift, and the second
  // tile is still incomplete at its end, so the reader stays idle while scan_en holds every clock gate open. The
  // RTL's check of the word timing would fail otherwise, although nothing of the function counts in shift mode.
  task automatic scan_windows();
    logic [63:0] saved [BANKS][WORDS];
    realtime from_ns;
    realtime to_ns;
    int function_beats;
    int touched;
    int moved;
    int changed;
    saved = contents;
    accesses.delete();
    selects.delete();
    from_ns = $realtime;
    core_reset(4, 1'b1);

    feeding = 1;
    fed_beats = 0;
    fork
      feed_tile();
      begin
        repeat (FUNCTION_CYCLES) @(negedge clk);
        feeding = 0;
      end
    join
    function_beats = fed_beats;

    scan_en = 1'b1;
    feeding = 1;
    fed_beats = 0;
    fork
      feed_tile();
      begin
        repeat (30) @(negedge clk);
        mbist_start = 1'b1;
      end
      begin
        for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
          @(negedge clk);
          scan_in = 8'($urandom);
        end
        to_ns = $realtime;
        feeding = 0;
        scan_en = 1'b0;
        scan_in = '0;
        mbist_start = 1'b0;
      end
    join

    touched = 0;
    foreach (accesses[k]) begin
      if (accesses[k].at > from_ns && accesses[k].at < to_ns) begin
        if (touched++ < 3)
          fail($sformatf("scan: %s took a %s at %0.2f ns", bank_name(accesses[k].bank), access_text(accesses[k]),
                         accesses[k].at));
      end
    end
    moved = 0;
    foreach (selects[k]) begin
      if (selects[k].at < to_ns && (selects[k].at < reset_from_ns || selects[k].at > reset_to_ns)) begin
        if (moved++ < 3)
          fail($sformatf("scan: A_BIST_EN of %s changed to %b at %0.2f ns, outside the core reset",
                         bank_name(selects[k].bank), selects[k].value, selects[k].at));
      end
    end
    changed = 0;
    foreach (contents[bank]) begin
      for (int word = 0; word < WORDS; word++) begin
        if (contents[bank][word] != saved[bank][word]) begin
          if (changed++ < 3)
            fail($sformatf("scan: word %0d of %s changed from %h to %h", word, bank_name(bank), saved[bank][word],
                           contents[bank][word]));
        end
      end
    end
    $display("scan: test_mode high, %0d cycles with scan_en low and %0d with it high; the loader took %0d and %0d beats",
             FUNCTION_CYCLES, SHIFT_CYCLES, function_beats, fed_beats);
    $display("scan: %0d accesses, %0d changes of A_BIST_EN outside the core reset, %0d words changed", touched,
             moved, changed);
    if (function_beats != 513 || fed_beats < 100 || fed_beats > 512)
      fail($sformatf("scan: the loader took %0d and %0d beats, expected a whole tile and part of another",
                     function_beats, fed_beats));
  endtask

  initial begin
    #(PERIOD * 300000.0);
    $display("Error: watchdog");
    $display("UNIT FAIL watchdog");
    $finish;
  end

  initial begin
    logic [5:0] want;
    string fault_text;
    setup();
    label = fault == NONE ? "clean" : fault_name;
    fault_text = describe();
    build_plan();
    if (plan.size() != OPERATIONS)
      fail($sformatf("the plan has %0d operations, expected %0d", plan.size(), OPERATIONS));
    $display("fault: %s", fault_text);

    // resets
    repeat (4) @(negedge clk);
    ring_rst_n = 1'b1;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (20) @(negedge clk);
    foreach (strays[i])
      fail($sformatf("the macro model %s is in none of the six banks", strays[i]));
    foreach (models[bank]) begin
      if (models[bank] != 1)
        fail($sformatf("%0d macro models in %s", models[bank], bank_name(bank)));
    end
    if (mbist_done !== 1'b0 || mbist_fail !== 6'b000000)
      fail($sformatf("mbist_done %b mbist_fail %b after reset", mbist_done, mbist_fail));

    // A faulty bank is taken clean again for a second run, which must clear its sticky bit without a reset.
    want = fault_bank >= 0 ? 6'(1 << fault_bank) : 6'b000000;
    memory_run(want);
    if (fault == NONE) begin
      scan_windows();
      core_reset(4, 1'b0);
    end else begin
      fault_bank = -1;
      $display("fault taken out for run 2");
    end
    memory_run(6'b000000);

    if (errors == 0)
      $display("UNIT PASS %s", fault_text);
    else
      $display("UNIT FAIL %s, %0d errors", fault_text, errors);
    $finish;
  end

endmodule
