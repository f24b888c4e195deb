// Unit testbench of the loader (stream_in) with the reader and the four tile banks
`timescale 1ns / 1ps

module stream_in_tb;

  import ati_pkg::*;

  localparam int FORE_DELAY = TAPS + 1;
  localparam int REPORT_LIMIT = 10;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [63:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tuser = 1'b0;
  cfg_t        staged_cfg = CFG_RESET;
  logic        out_room = 1'b1;

  logic             err_header;
  logic             err_length;
  logic             err_strip;
  logic [1:0]       fore_write;
  logic [8:0]       fore_write_address;
  logic [31:0]      fore_write_data;
  logic [1:0]       aft_write;
  logic [8:0]       aft_write_address;
  logic [31:0]      aft_write_data;
  logic [1:0]       tile_full;
  logic [1:0]       tile_done;
  logic [1:0][15:0] tile_offset;
  logic [1:0][15:0] tile_drift;
  logic [1:0][2:0]  tile_position;
  logic [1:0]       tile_strip_last;
  logic [1:0]       tile_reference;
  cfg_t [1:0]       tile_cfg;

  logic [1:0]       fore_read;
  logic [8:0]       fore_read_address;
  logic [1:0]       aft_read;
  logic [8:0]       aft_read_address;
  logic [31:0]      read_data [4];

  stream_in u_loader (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .s_axis_tdata       (s_axis_tdata),
    .s_axis_tvalid      (s_axis_tvalid),
    .s_axis_tready      (s_axis_tready),
    .s_axis_tlast       (s_axis_tlast),
    .s_axis_tuser       (s_axis_tuser),
    .staged_cfg         (staged_cfg),
    .err_header         (err_header),
    .err_length         (err_length),
    .err_strip          (err_strip),
    .fore_write         (fore_write),
    .fore_write_address (fore_write_address),
    .fore_write_data    (fore_write_data),
    .aft_write          (aft_write),
    .aft_write_address  (aft_write_address),
    .aft_write_data     (aft_write_data),
    .tile_full          (tile_full),
    .tile_done          (tile_done),
    .tile_offset        (tile_offset),
    .tile_drift         (tile_drift),
    .tile_position      (tile_position),
    .tile_strip_last    (tile_strip_last),
    .tile_reference     (tile_reference),
    .tile_cfg           (tile_cfg)
  );

  // banks 0 and 1 are fore, 2 and 3 aft
  for (genvar b = 0; b < 4; b++) begin : g_bank
    tile_bank u_bank (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (1'b0),
      .test_mode     (1'b0),
      .write_enable  (b < 2 ? fore_write[b % 2] : aft_write[b % 2]),
      .write_address (b < 2 ? fore_write_address : aft_write_address),
      .write_data    (b < 2 ? fore_write_data : aft_write_data),
      .read_enable   (b < 2 ? fore_read[b % 2] : aft_read[b % 2]),
      .read_address  (b < 2 ? fore_read_address : aft_read_address),
      .read_data     (read_data[b]),
      .mbist_operation ('0),
      .mbist_fail    ()
    );
  end

  /* verilator lint_off PINCONNECTEMPTY */
  tile_reader u_reader (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .tile_full         (tile_full),
    .tile_done         (tile_done),
    .tile_offset       (tile_offset),
    .tile_drift        (tile_drift),
    .tile_position     (tile_position),
    .tile_strip_last   (tile_strip_last),
    .tile_reference    (tile_reference),
    .tile_cfg          (tile_cfg),
    .out_room          (out_room),
    .fore_read         (fore_read),
    .fore_read_address (fore_read_address),
    .aft_read          (aft_read),
    .aft_read_address  (aft_read_address),
    .pixel_valid       (),
    .pixel_pair        (),
    .pixel_line        (),
    .pixel_column      (),
    .pixel_tile        (),
    .pixel_strip_first (),
    .pixel_strip_last  (),
    .pixel_reference   (),
    .pixel_cfg         (),
    .pixel_phase       (),
    .pixel_carry       (),
    .pixel_pop         (),
    .prefetch_valid    (),
    .prefetch_pair     (),
    .prefetch_window   (),
    .prefetch_queue    ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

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

  // errors
  int errors = 0;
  int cycle = 0;

  task automatic fail(string text);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("Error: %s", text);
  endtask

  // Model of the strip rules, stepped at every accepted beat
  typedef struct {
    logic [63:0] header;
    logic [63:0] beats [512];
    int          position;
    bit          strip_last;
    bit          reference;
    cfg_t        cfg;
    int          pair;
  } tile_t;

  bit          open_tile;
  bit          open_keep;
  int          open_beats;
  tile_t       open;
  bit          expecting;
  bit          dropping;
  int          next_position;
  cfg_t        strip_cfg;
  bit          strip_reference;
  bit          last_complete;
  int          last_tiles;
  int          write_pair;

  tile_t       handoffs[$];
  logic [2:0]  error_queue[$];

  int tiles_kept = 0;
  int references = 0;
  int no_references = 0;
  int size_changes_seen = 0;
  int aborted_starts = 0;
  int aborted_then_matched = 0;
  int errors_seen [3] = '{0, 0, 0};
  int start_tiles;
  bit start_taken;

  function automatic void model_reset();
    open_tile = 1'b0;
    open_keep = 1'b0;
    open_beats = 0;
    dropping = 1'b1;
    next_position = 0;
    strip_cfg = CFG_RESET;
    strip_reference = 1'b0;
    last_complete = 1'b0;
    last_tiles = 0;
    write_pair = 0;
    start_tiles = -1;
    start_taken = 1'b0;
    error_queue.delete();
    handoffs.delete();
  endfunction

  // error vector bits: 2 strip, 1 length, 0 header
  task automatic model_beat(logic [63:0] data, bit user, bit last);
    logic [2:0] raised;
    bit mid_strip;
    raised = '0;
    mid_strip = !dropping && next_position != 0;

    if (user) begin
      if (open_tile)
        raised[0] = 1'b1;
      open_tile = 1'b0;
      if (last) begin
        raised[1] = 1'b1;
      end else begin
        bit start;
        start = data[32];
        open_tile = 1'b1;
        open_beats = 0;
        open.header = data;
        open_keep = start || mid_strip;
        open.position = start ? 0 : next_position;
        if (start) begin
          if (mid_strip) begin
            raised[2] = 1'b1;
            last_complete = 1'b0;
          end
          if (!mid_strip && last_complete && !start_taken && start_tiles == int'(staged_cfg.strip_tiles_m1)
              && last_tiles != start_tiles)
            aborted_then_matched++;
          dropping = 1'b0;
          next_position = 0;
          strip_cfg = staged_cfg;
          strip_reference = !mid_strip && last_complete && last_tiles == int'(staged_cfg.strip_tiles_m1);
          start_tiles = int'(staged_cfg.strip_tiles_m1);
          start_taken = 1'b0;
        end else if (!dropping && next_position == 0) begin
          raised[2] = 1'b1;
          dropping = 1'b1;
        end
      end
    end else if (!open_tile) begin
      raised[0] = 1'b1;
    end else begin
      open.beats[open_beats] = data;
      open_beats++;
      if (open_beats == 512) begin
        open_tile = 1'b0;
        if (!last)
          raised[1] = 1'b1;
        if (open_keep) begin
          open.strip_last = open.position == int'(strip_cfg.strip_tiles_m1);
          open.reference = strip_reference;
          open.cfg = strip_cfg;
          open.pair = write_pair;
          handoffs.push_back(open);
          write_pair = 1 - write_pair;
          tiles_kept++;
          if (open.position == 0)
            start_taken = 1'b1;
          if (open.strip_last) begin
            next_position = 0;
            last_complete = 1'b1;
            last_tiles = int'(strip_cfg.strip_tiles_m1);
          end else begin
            next_position = open.position + 1;
          end
        end
      end else if (last) begin
        raised[1] = 1'b1;
        open_tile = 1'b0;
      end
    end

    if (raised != 0)
      error_queue.push_back(raised);
  endtask

  // stimulus: one beat, held until taken
  task automatic send(logic [63:0] data, bit user, bit last);
    s_axis_tdata <= data;
    s_axis_tuser <= user;
    s_axis_tlast <= last;
    s_axis_tvalid <= 1'b1;
    @(posedge clk);
    while (s_axis_tready !== 1'b1)
      @(posedge clk);
    model_beat(data, user, last);
    @(negedge clk);
    s_axis_tvalid <= 1'b0;
    if (pick(0, 15) == 0)
      repeat (pick(1, 3)) @(negedge clk);
  endtask

  function automatic logic [63:0] pixel_data();
    return random64();
  endfunction

  function automatic logic [63:0] header_data(bit start);
    logic [63:0] data;
    data = random64();
    data[32] = start;
    // offsets and drifts of any value, with small ones more often
    if (pick(0, 1) == 0)
      data[15:0] = 16'(pick(-4096, 4096));
    if (pick(0, 1) == 0)
      data[31:16] = 16'(pick(-2000, 2000));
    return data;
  endfunction

  // packet kinds
  typedef enum int {WHOLE, EARLY_LAST, NO_LAST, CUT, HEADER_LAST, STRAY} kind_t;

  task automatic send_packet(kind_t kind, bit start);
    int length;
    if (kind == STRAY) begin
      repeat (pick(1, 3)) send(pixel_data(), 1'b0, 1'b0);
      return;
    end
    if (kind == HEADER_LAST) begin
      send(header_data(start), 1'b1, 1'b1);
      return;
    end
    send(header_data(start), 1'b1, 1'b0);
    length = kind == EARLY_LAST || kind == CUT ? pick(1, 511) : 512;
    for (int beat = 0; beat < length; beat++)
      send(pixel_data(), 1'b0, kind == NO_LAST ? 1'b0 : (kind == EARLY_LAST ? beat == length - 1 : beat == 511));
  endtask

  // wait until the loader holds no beat, then change the strip length
  task automatic settle();
    @(negedge clk);
    while (u_loader.hold_valid || u_loader.skid_valid)
      @(negedge clk);
  endtask

  task automatic set_tiles(int tiles);
    settle();
    staged_cfg.strip_tiles_m1 = 3'(tiles - 1);
    staged_cfg.vel_scale = 16'(random64());
    staged_cfg.disp_scale = 16'(random64());
    staged_cfg.cfar_multiple = 12'(random64());
  endtask

  task automatic core_reset();
    settle();
    repeat (2) @(negedge clk);
    rst_n <= 1'b0;
    repeat (pick(1, 4)) @(negedge clk);
    model_reset();
    flush_reads();
    rst_n <= 1'b1;
    repeat (2) @(negedge clk);
  endtask

  // output holds: out_room low for a while, so the reader stops at a column start and both pairs fill
  bit holds_on = 1'b1;
  int hold_left = 0;

  always @(negedge clk) begin
    if (holds_on && hold_left == 0 && pick(0, 999) == 0)
      hold_left = pick(200, 1500);
    if (hold_left > 0) begin
      out_room <= 1'b0;
      hold_left--;
    end else begin
      out_room <= 1'b1;
    end
  end

  // checks at every negative edge
  logic [1:0] full_before = '0;
  logic [1:0] held_history [FORE_DELAY + 1];
  tile_t      in_pair [2];
  bit         pair_loaded [2] = '{1'b0, 1'b0};

  typedef struct {
    int   bank;
    int   address;
    int   due;
  } read_t;

  read_t reads[$];
  int fore_reads = 0;
  int aft_reads = 0;
  int held_drops = 0;
  int handoff_count = 0;

  function automatic void flush_reads();
    reads.delete();
    full_before = '0;
    foreach (held_history[k])
      held_history[k] = '0;
  endfunction

  function automatic logic [31:0] expected_read(int bank, int address);
    logic [63:0] beat;
    beat = in_pair[bank % 2].beats[address];
    return bank < 2 ? beat[31:0] : beat[63:32];
  endfunction

  always @(negedge clk) begin
    logic [1:0] held;
    logic [2:0] raised;
    cycle++;
    if (rst_n) begin
      held = tile_full & ~tile_done;

      // the loader writes a pair only once the reader is done with it, the fore half TAPS + 1 cycles late
      for (int p = 0; p < 2; p++) begin
        if (aft_write[p] && held[p])
          fail($sformatf("aft write into pair %0d at cycle %0d while the reader holds it", p, cycle));
        if (fore_write[p] && held_history[FORE_DELAY - 1][p])
          fail($sformatf("fore write into pair %0d at cycle %0d while the reader held it", p, cycle));
      end
      if (u_loader.tile_beat && !u_loader.tile_keep && held[u_loader.write_pair])
        held_drops++;
      for (int k = FORE_DELAY; k > 0; k--)
        held_history[k] = held_history[k - 1];
      held_history[0] = held;

      // one read a cycle per channel, never of a bank in the cycle it is written
      if (fore_read == 2'b11)
        fail($sformatf("fore reads of both pairs at cycle %0d", cycle));
      if (aft_read == 2'b11)
        fail($sformatf("aft reads of both pairs at cycle %0d", cycle));
      for (int p = 0; p < 2; p++) begin
        if (fore_read[p] && fore_write[p])
          fail($sformatf("fore bank %0d read and written at cycle %0d", p, cycle));
        if (aft_read[p] && aft_write[p])
          fail($sformatf("aft bank %0d read and written at cycle %0d", p, cycle));
      end

      // hand-offs in order, with the tags of their strip
      for (int p = 0; p < 2; p++) begin
        if (tile_full[p] && !full_before[p]) begin
          tile_t t;
          handoff_count++;
          if (handoffs.size() == 0) begin
            fail($sformatf("hand-off into pair %0d at cycle %0d, none expected", p, cycle));
          end else begin
            t = handoffs.pop_front();
            if (t.pair != p)
              fail($sformatf("hand-off %0d into pair %0d at cycle %0d, expected pair %0d", handoff_count, p, cycle,
                             t.pair));
            if (tile_offset[p] !== t.header[15:0] || tile_drift[p] !== t.header[31:16])
              fail($sformatf("hand-off %0d: offset %h drift %h, expected %h %h", handoff_count, tile_offset[p],
                             tile_drift[p], t.header[15:0], t.header[31:16]));
            if (tile_position[p] !== 3'(t.position) || tile_strip_last[p] !== t.strip_last)
              fail($sformatf("hand-off %0d: position %0d last %b, expected %0d %b", handoff_count,
                             tile_position[p], tile_strip_last[p], t.position, t.strip_last));
            if (tile_reference[p] !== t.reference)
              fail($sformatf("hand-off %0d at cycle %0d (strip position %0d): reference %b, expected %b",
                             handoff_count, cycle, t.position, tile_reference[p], t.reference));
            if (tile_cfg[p] !== t.cfg)
              fail($sformatf("hand-off %0d: set %h, expected %h", handoff_count, tile_cfg[p], t.cfg));
            if (t.position == 0) begin
              if (t.reference)
                references++;
              else
                no_references++;
            end
            in_pair[p] = t;
            pair_loaded[p] = 1'b1;
          end
        end
      end
      full_before = tile_full;

      // read data against the tile handed off into the pair
      while (reads.size() > 0 && reads[0].due == cycle) begin
        read_t r;
        r = reads.pop_front();
        if (read_data[r.bank] !== expected_read(r.bank, r.address))
          fail($sformatf("%s bank %0d read of address %0d at cycle %0d gave %h, expected %h",
                         r.bank < 2 ? "fore" : "aft", r.bank % 2, r.address, cycle - 2, read_data[r.bank],
                         expected_read(r.bank, r.address)));
      end
      for (int p = 0; p < 2; p++) begin
        if (fore_read[p]) begin
          if (!pair_loaded[p])
            fail($sformatf("fore read of pair %0d at cycle %0d, which holds no tile", p, cycle));
          reads.push_back('{p, int'(fore_read_address), cycle + 2});
          fore_reads++;
        end
        if (aft_read[p]) begin
          if (!pair_loaded[p])
            fail($sformatf("aft read of pair %0d at cycle %0d, which holds no tile", p, cycle));
          reads.push_back('{p + 2, int'(aft_read_address), cycle + 2});
          aft_reads++;
        end
      end

      // packet errors in order
      raised = {err_strip, err_length, err_header};
      if (raised != 3'b000) begin
        for (int e = 0; e < 3; e++)
          if (raised[e])
            errors_seen[e]++;
        if (error_queue.size() == 0)
          fail($sformatf("errors %b (strip, length, header) at cycle %0d, none expected", raised, cycle));
        else if (error_queue.pop_front() != raised)
          fail($sformatf("errors %b (strip, length, header) at cycle %0d out of turn", raised, cycle));
      end
    end
  end

  // strips: mostly well formed, each rule of the interface's table now and then
  task automatic send_strip(int tiles, bit malformed);
    for (int t = 0; t < tiles; t++) begin
      kind_t kind;
      bit start;
      kind = WHOLE;
      start = t == 0;
      if (malformed) begin
        case (pick(0, 9))
          0: kind = EARLY_LAST;
          1: kind = NO_LAST;
          2: kind = CUT;
          3: kind = HEADER_LAST;
          4: send_packet(STRAY, 1'b0);
          5: start = !start;
          default: ;
        endcase
      end
      send_packet(kind, start);
    end
  endtask

  // a complete strip of one length, a first tile of another length that is cut short, then a strip of that other
  // length, which must find no reference, since its previous accepted strip had the first length
  task automatic aborted_start(int first, int second, kind_t cut);
    set_tiles(first);
    send_strip(first, 1'b0);
    set_tiles(second);
    send_packet(cut, 1'b1);
    send_strip(second, 1'b0);
    send_strip(second, 1'b0);
  endtask

  // both pairs handed off while the output is held, then a tile dropped for a clear strip start where a first tile
  // is due, whose beats are taken at once, so the loader must not write them into the held pair
  task automatic dropped_while_held();
    settle();
    while (tile_full != 2'b00)
      @(negedge clk);
    hold_left = 2500;
    set_tiles(1);
    send_packet(WHOLE, 1'b1);
    send_packet(WHOLE, 1'b1);
    send_packet(WHOLE, 1'b0);
    hold_left = 0;
    send_strip(1, 1'b0);
  endtask

  longint seed = 1;
  int strip_total = 120;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("strips=%d", strip_total));
    random_state = unsigned'(seed);
    model_reset();

    repeat (4) @(negedge clk);
    rst_n <= 1'b1;
    repeat (2) @(negedge clk);

    // directed cases first
    holds_on = 1'b0;
    aborted_start(1, 2, EARLY_LAST);
    aborted_start(2, 1, CUT);
    aborted_start(3, 3, EARLY_LAST);
    dropped_while_held();
    holds_on = 1'b1;

    for (int s = 0; s < strip_total; s++) begin
      int tiles;
      tiles = pick(0, 3) == 0 ? pick(1, 8) : pick(1, 3);
      if (s == 0 || pick(0, 2) == 0)
        set_tiles(tiles);
      else
        tiles = int'(staged_cfg.strip_tiles_m1) + 1;
      if (pick(0, 24) == 0)
        core_reset();
      send_strip(tiles, pick(0, 3) == 0);
      if (pick(0, 40) == 0) begin
        // a core reset inside a tile, whose remaining beats then find no tile open
        send(header_data(1'b1), 1'b1, 1'b0);
        repeat (pick(1, 100)) send(pixel_data(), 1'b0, 1'b0);
        core_reset();
        repeat (pick(1, 5)) send(pixel_data(), 1'b0, 1'b0);
      end
    end

    holds_on = 1'b0;
    repeat (3000) @(negedge clk);

    if (handoffs.size() != 0)
      fail($sformatf("%0d tiles never handed off", handoffs.size()));
    if (error_queue.size() != 0)
      fail($sformatf("%0d packet errors never raised", error_queue.size()));
    if (aborted_then_matched == 0)
      fail("no strip followed a cut first tile of the same length after a complete strip of another length");
    if (held_drops == 0)
      fail("no beat of a dropped tile came while the reader held the write pair");

    $display("tiles: %0d handed off, %0d strips with a reference, %0d without", tiles_kept, references,
             no_references);
    $display("errors: %0d header, %0d length, %0d strip", errors_seen[0], errors_seen[1], errors_seen[2]);
    $display("reads: %0d fore, %0d aft checked against their tiles", fore_reads, aft_reads);
    $display("cases: %0d strips after a cut first tile of their length, %0d dropped beats with the pair held %s",
             aborted_then_matched, held_drops, $sformatf("(seed %0d)", seed));
    if (errors == 0) begin
      $display("UNIT PASS %0d tiles, %0d reads checked", tiles_kept, fore_reads + aft_reads);
      $finish;
    end else begin
      $display("UNIT FAIL %0d errors", errors);
      $fatal(1, "stream_in_tb: failed");
    end
  end

  initial begin
    #100ms;
    $display("Error: watchdog, the run did not end");
    $fatal(1, "stream_in_tb: watchdog");
  end

endmodule
