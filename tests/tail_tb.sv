// Unit testbench of tail against the model's phase and word functions
`timescale 1ns / 1ps

module tail_tb;

  import ati_model_pkg::phase_of;
  import ati_model_pkg::pack_word;
  import ati_model_pkg::rha;
  import ati_model_pkg::signed16;

  localparam int FIRST_STAGE = 4;
  localparam int PHASE_DELAY = 7;
  localparam int WORD_DELAY = 12;
  localparam int NEVER = 32'h7fff_ffff;
  localparam longint FULL_MAX = (longint'(1) << 27) - 1;
  localparam longint FULL_MIN = -(longint'(1) << 27);
  localparam int REPORT_LIMIT = 10;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [15:0] px_vel_scale = '0;
  logic [15:0] px_disp_scale = '0;
  logic        mask_valid = 1'b0;
  logic [3:0]  mask_line = '0;
  logic [4:0]  mask_column = '0;
  logic [55:0] mask_clutter = '0;
  logic        lc_valid = 1'b0;
  logic [55:0] lc_sum = '0;
  logic        lc_ref_valid = 1'b0;
  logic        lc_fallback = 1'b0;
  logic [4:0]  lc_drop_count = '0;
  logic [7:0]  lc_index = '0;
  logic        lc_strip_first = 1'b0;
  logic        lc_strip_last = 1'b0;
  logic        word_valid;
  logic [63:0] word;
  logic        word_last;
  logic [2:0]  tail_words;

  tail dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .px_vel_scale   (px_vel_scale),
    .px_disp_scale  (px_disp_scale),
    .mask_valid     (mask_valid),
    .mask_line      (mask_line),
    .mask_column    (mask_column),
    .mask_clutter   (mask_clutter),
    .lc_valid       (lc_valid),
    .lc_sum         (lc_sum),
    .lc_ref_valid   (lc_ref_valid),
    .lc_fallback    (lc_fallback),
    .lc_drop_count  (lc_drop_count),
    .lc_index       (lc_index),
    .lc_strip_first (lc_strip_first),
    .lc_strip_last  (lc_strip_last),
    .word_valid     (word_valid),
    .word           (word),
    .word_last      (word_last),
    .tail_words     (tail_words)
  );

  always #5 clk = !clk;

  // splitmix64, so that the stimulus is the same in every simulator
  longint unsigned random_state;

  function automatic longint unsigned random64();
    longint unsigned z;
    random_state += 64'h9e37_79b9_7f4a_7c15;
    z = random_state;
    z = (z ^ (z >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    z = (z ^ (z >> 27)) * 64'h94d0_49bb_1331_11eb;
    return z ^ (z >> 31);
  endfunction

  // uniform in low to high
  function automatic int pick(int low, int high);
    return low + int'(random64() % longint'(high - low + 1));
  endfunction

  function automatic longint pick_wide(longint low, longint high);
    return low + longint'(random64() % longint'(high - low + 1));
  endfunction

  typedef struct {
    longint x;
    longint y;
  } vector_t;

  function automatic longint near_full_scale();
    return pick(0, 1) ? FULL_MAX - pick(0, 4095) : FULL_MIN + pick(0, 4095);
  endfunction

  function automatic longint of_width(int bits);
    return pick_wide(-(longint'(1) << bits), (longint'(1) << bits) - 1);
  endfunction

  function automatic vector_t random_vector();
    vector_t v;
    case (pick(0, 15))
      0: v = '{0, 0};
      1: begin
        v.x = pick(0, 1) ? pick_wide(FULL_MIN, FULL_MAX) : 0;
        v.y = v.x == 0 ? pick_wide(FULL_MIN, FULL_MAX) : 0;
      end
      2, 3, 4, 5, 6, 7: v = '{pick_wide(FULL_MIN, FULL_MAX), pick_wide(FULL_MIN, FULL_MAX)};
      8, 9, 10: begin
        int bits = pick(2, 12);
        v = '{of_width(bits), of_width(bits)};
      end
      11, 12: v = '{near_full_scale(), near_full_scale()};
      default: v = '{of_width(pick(0, 27)), of_width(pick(0, 27))};
    endcase
    return v;
  endfunction

  // Most scales stay below 0.5, so that most velocities and displacements are not saturated.
  function automatic logic [15:0] random_scale();
    case (pick(0, 11))
      0: return 16'h1000;
      1: return 16'h7fff;
      2: return 16'h8000;
      3: return 16'h0000;
      4: return 16'hffff;
      5: return 16'(pick(-16, 16));
      6, 7: return 16'(random64());
      default: return 16'(pick(-2048, 2048));
    endcase
  endfunction

  // look cells, four a block in group order, so the cell of group g in block b is 4 b + g
  typedef struct {
    vector_t     sum;
    vector_t     clutter;
    bit          reference;
    bit          fallback;
    int          drops;
    int          index;
    bit          first;
    bit          last;
    int          block;
    int          group;
    logic [15:0] vel_scale;
    logic [15:0] disp_scale;
  } cell_t;

  // one cycle of stimulus, with the engine start due in it
  typedef struct {
    bit          reset;
    bit          pixel;
    logic [3:0]  line;
    logic [4:0]  column;
    int          block;
    int          look;
    int          look_group;
    int          look_block;
    logic [15:0] vel_scale;
    logic [15:0] disp_scale;
    bit          start;
    logic [2:0]  tag;
    bit          busy;
    bit          taken;
  } slot_t;

  typedef struct {
    int  tiles;
    bit  complete;
    bit  reference;
    bit  totals_zero;
    logic [15:0] vel_scale;
    logic [15:0] disp_scale;
  } strip_t;

  function automatic slot_t idle_slot();
    slot_t s;
    s.reset = 0;
    s.pixel = 0;
    s.line = '0;
    s.column = '0;
    s.block = -1;
    s.look = -1;
    s.look_group = 0;
    s.look_block = -1;
    s.vel_scale = '0;
    s.disp_scale = '0;
    s.start = 0;
    s.tag = '0;
    s.busy = 0;
    s.taken = 0;
    return s;
  endfunction

  // Expected job selection. A look cell takes the first stage in its cycle, otherwise a pixel of a block's second
  // or third column whose group has no clutter job yet takes it when it is free. A group's flag clears in the
  // cycle after the group's look phase is done.
  class start_rule;
    int    busy_until;
    bit    taken[4];
    int    clear_at[4];
    int    started_block[4];
    int    busy_holds;
    int    look_holds;
    string violation;

    function new();
      busy_holds = 0;
      look_holds = 0;
      violation = "";
      clear();
    endfunction

    function void clear();
      busy_until = -1;
      for (int g = 0; g < 4; g++) begin
        taken[g] = 0;
        clear_at[g] = NEVER;
        started_block[g] = -1;
      end
    endfunction

    function bit step(int cycle, slot_t s, output logic [2:0] tag);
      bit free;
      bit eligible;
      int group;
      tag = '0;
      for (int g = 0; g < 4; g++) begin
        if (clear_at[g] <= cycle) begin
          taken[g] = 0;
          clear_at[g] = NEVER;
        end
      end
      if (s.reset) begin
        clear();
        return 0;
      end

      free = cycle > busy_until;
      group = int'(s.line[3:2]);
      eligible = s.pixel && (s.column[1:0] == 2'd1 || s.column[1:0] == 2'd2) && !taken[group];

      if (s.look >= 0) begin
        if (!free)
          violation = "a look cell arrives while the first stage is busy";
        else if (!taken[s.look_group] || started_block[s.look_group] != s.look_block)
          violation = $sformatf("the look cell of group %0d has no clutter job of its block", s.look_group);
        if (eligible && free)
          look_holds++;
        busy_until = cycle + FIRST_STAGE - 1;
        clear_at[s.look_group] = cycle + PHASE_DELAY + 1;
        tag = {1'b1, 2'(s.look_group)};
        return 1;
      end

      if (eligible && !free)
        busy_holds++;
      if (!eligible || !free)
        return 0;
      busy_until = cycle + FIRST_STAGE - 1;
      taken[group] = 1;
      started_block[group] = s.block;
      tag = {1'b0, 2'(group)};
      return 1;
    endfunction
  endclass

  // stimulus
  slot_t timeline[$];
  cell_t cells[$];
  int    pending_at[$];
  int    pending_cell[$];

  // A look cell arrives 2 cycles after the mask shows its last pixel, so its slot is filled in when reached.
  function automatic void push(slot_t s);
    if (pending_at.size() > 0 && pending_at[0] == timeline.size()) begin
      void'(pending_at.pop_front());
      s.look = pending_cell.pop_front();
      s.look_group = cells[s.look].group;
      s.look_block = cells[s.look].block;
    end
    timeline.push_back(s);
  endfunction

  function automatic void wait_cycles(int count);
    repeat (count) push(idle_slot());
  endfunction

  function automatic void push_pixel(int block, int column, int line);
    slot_t s;
    s = idle_slot();
    s.pixel = 1;
    s.line = 4'(line);
    s.column = 5'(column);
    s.block = block;
    push(s);
    if (column % 4 == 3 && line % 4 == 3) begin
      pending_at.push_back(timeline.size() + 1);
      pending_cell.push_back(4 * block + line / 4);
    end
  endfunction

  // one column of a block: a gap at its start, then the pixels present, each after its bubbles
  typedef struct {
    int gap;
    bit present[16];
    int bubble[16];
  } column_t;

  function automatic column_t full_column(bit bubbles);
    column_t c;
    c.gap = bubbles && pick(0, 2) == 0 ? pick(1, 8) : 0;
    for (int line = 0; line < 16; line++) begin
      c.present[line] = 1;
      c.bubble[line] = bubbles && pick(0, 5) == 0 ? pick(1, 3) : 0;
    end
    return c;
  endfunction

  // column 4b + 1 with whole groups, leading pixels or random pixels missing
  function automatic column_t thinned_second();
    column_t c;
    c = full_column(pick(0, 3) == 0);
    for (int g = 0; g < 4; g++) begin
      int missing;
      case (pick(0, 5))
        0, 1: ;
        2: for (int line = 4 * g; line < 4 * g + 4; line++) c.present[line] = 0;
        3: begin
          missing = pick(1, 3);
          for (int line = 4 * g; line < 4 * g + missing; line++) c.present[line] = 0;
        end
        4: for (int line = 4 * g; line < 4 * g + 4; line++) c.present[line] = pick(0, 1);
        default: for (int line = 4 * g; line < 4 * g + 3; line++) c.present[line] = 0;
      endcase
    end
    return c;
  endfunction

  function automatic column_t thinned_third();
    column_t c;
    c = full_column(pick(0, 3) == 0);
    if (pick(0, 2) == 0)
      for (int line = 0; line < 16; line++) c.present[line] = pick(0, 3) != 0;
    return c;
  endfunction

  // A thinned block starts its second column with the first stage free and no group taken, because its first
  // column is whole. Thinnings that leave a group without a clutter job are drawn again.
  function automatic bit every_group_starts(column_t second, column_t third);
    start_rule rule;
    slot_t s;
    logic [2:0] tag;
    int cycle;
    column_t columns[2];
    rule = new();
    columns[0] = second;
    columns[1] = third;
    cycle = 0;
    for (int k = 0; k < 2; k++) begin
      cycle += columns[k].gap;
      for (int line = 0; line < 16; line++) begin
        if (columns[k].present[line]) begin
          cycle += columns[k].bubble[line];
          s = idle_slot();
          s.pixel = 1;
          s.line = 4'(line);
          s.column = 5'(k + 1);
          void'(rule.step(cycle, s, tag));
          cycle++;
        end
      end
    end
    return rule.taken[0] && rule.taken[1] && rule.taken[2] && rule.taken[3];
  endfunction

  function automatic cell_t make_cell(strip_t strip, int tile, int position, int group, int block);
    cell_t c;
    c.index = 32 * tile + 4 * position + group;
    c.first = c.index == 0;
    c.last = strip.complete && c.index == 32 * strip.tiles - 1;
    c.block = block;
    c.group = group;
    c.vel_scale = strip.vel_scale;
    c.disp_scale = strip.disp_scale;
    c.sum = random_vector();

    // reference choice, as the CFAR mask makes it
    c.reference = 0;
    c.fallback = 0;
    if (strip.reference) begin
      if (pick(0, 4) != 0) begin
        c.reference = 1;
      end else begin
        c.fallback = 1;
        c.reference = !strip.totals_zero;
      end
    end
    c.clutter = c.reference ? random_vector() : '{0, 0};
    c.drops = c.reference && pick(0, 2) != 0 ? pick(1, 16) : 0;
    return c;
  endfunction

  typedef enum int {DENSE, BUBBLES, THINNED, SKIPPED} kind_t;
  int kind_count[4] = '{0, 0, 0, 0};
  int thinning_retries = 0;

  // A skipped block lacks its first column, so its second column passes while the block before it still sends
  // look cells. The block before then has a last column without bubbles, so that its look cells keep the first
  // stage busy without a free cycle between them, as the first stage must be free for each of them.
  function automatic void make_block(strip_t strip, int tile, int position, kind_t kind, bit dense_last);
    column_t columns[4];
    int block;
    block = cells.size() / 4;
    for (int g = 0; g < 4; g++)
      cells.push_back(make_cell(strip, tile, position, g, block));

    case (kind)
      DENSE: begin
        for (int k = 0; k < 4; k++) columns[k] = full_column(0);
        if (position == 0)
          columns[0].gap = pick(0, 1);
      end
      BUBBLES: begin
        for (int k = 0; k < 4; k++) columns[k] = full_column(1);
        if (pick(0, 7) == 0)
          columns[0].gap = pick(20, 80);
      end
      THINNED: begin
        bit found;
        columns[0] = full_column(pick(0, 1));
        columns[3] = full_column(pick(0, 1));
        found = 0;
        for (int attempt = 0; attempt < 100 && !found; attempt++) begin
          columns[1] = thinned_second();
          columns[2] = thinned_third();
          found = every_group_starts(columns[1], columns[2]);
          if (!found)
            thinning_retries++;
        end
        if (!found) begin
          columns[1] = full_column(0);
          columns[2] = full_column(0);
        end
      end
      default: begin
        for (int k = 0; k < 4; k++) columns[k] = full_column(0);
        for (int line = 0; line < 16; line++) columns[0].present[line] = 0;
        columns[1].gap = pick(0, 2);
      end
    endcase
    if (dense_last)
      columns[3] = full_column(0);
    kind_count[kind]++;

    for (int k = 0; k < 4; k++) begin
      wait_cycles(columns[k].gap);
      for (int line = 0; line < 16; line++) begin
        if (columns[k].present[line]) begin
          wait_cycles(columns[k].bubble[line]);
          push_pixel(block, 4 * position + k, line);
        end
      end
    end
  endfunction

  // A core reset cuts the stream anywhere in the given block or up to 16 cycles past its end, half of the time
  // among the block's look cells, with phases and words in flight. Look cells not yet reached are dropped with the
  // stream.
  int reset_count = 0;

  function automatic void core_reset(int from);
    int cut;
    cut = pick(0, 1) ? pick(from, timeline.size() + 16) : pick(timeline.size() - 12, timeline.size() + 14);
    while (timeline.size() < cut)
      push(idle_slot());
    while (timeline.size() > cut)
      void'(timeline.pop_back());
    pending_at.delete();
    pending_cell.delete();
    repeat (pick(1, 3)) begin
      slot_t s;
      s = idle_slot();
      s.reset = 1;
      push(s);
    end
    wait_cycles(pick(0, 6));
    reset_count++;
  endfunction

  // strips of 1 to 3 tiles, now and then 8, until the tile count is reached
  function automatic void build(int tile_total, int reset_total);
    int tiles_made;
    int resets_made;
    bit after_reset;
    bit skip_next;
    slot_t s;

    s = idle_slot();
    s.reset = 1;
    repeat (3) push(s);
    tiles_made = 0;
    resets_made = 0;
    after_reset = 1;
    skip_next = 0;

    while (tiles_made < tile_total) begin
      strip_t strip;
      int blocks;
      int cut_block;
      strip.tiles = pick(0, 7) == 0 ? 8 : pick(1, 3);
      strip.complete = pick(0, 4) != 0;
      strip.reference = !after_reset && pick(0, 6) != 0;
      strip.totals_zero = pick(0, 5) == 0;
      strip.vel_scale = random_scale();
      strip.disp_scale = random_scale();
      blocks = 8 * strip.tiles;
      cut_block = blocks;
      if (resets_made < reset_total && tiles_made >= (resets_made + 1) * tile_total / (reset_total + 1)) begin
        cut_block = pick(0, blocks - 1);
        resets_made++;
      end
      after_reset = 0;

      for (int n = 0; n < blocks; n++) begin
        kind_t kind;
        bit skip_after;
        int from;
        case (pick(0, 9))
          0, 1, 2: kind = DENSE;
          3, 4, 5: kind = BUBBLES;
          default: kind = THINNED;
        endcase
        if (skip_next)
          kind = SKIPPED;
        skip_after = n != cut_block && pick(0, 9) == 0;
        from = timeline.size();
        make_block(strip, n / 8, n % 8, kind, skip_after);
        skip_next = skip_after;
        if (n == cut_block) begin
          core_reset(from);
          after_reset = 1;
          skip_next = 0;
          break;
        end
      end
      tiles_made += strip.tiles;
    end

    while (pending_at.size() > 0)
      push(idle_slot());
    wait_cycles(WORD_DELAY + 4);
  endfunction

  // The scales change to a strip's set at a random cycle after the previous strip's first look cell, up to the
  // strip's own first look cell, so the previous strip's later look cells see the new set on px_vel_scale.
  function automatic void assign_scales();
    int firsts[$];
    int from;
    logic [15:0] vel;
    logic [15:0] disp;
    foreach (timeline[c])
      if (timeline[c].look >= 0 && cells[timeline[c].look].first)
        firsts.push_back(c);
    from = 0;
    vel = random_scale();
    disp = random_scale();
    foreach (firsts[i]) begin
      int change;
      change = pick(i == 0 ? 0 : firsts[i - 1] + 1, firsts[i]);
      for (int c = from; c < change; c++) begin
        timeline[c].vel_scale = vel;
        timeline[c].disp_scale = disp;
      end
      from = change;
      vel = cells[timeline[firsts[i]].look].vel_scale;
      disp = cells[timeline[firsts[i]].look].disp_scale;
    end
    for (int c = from; c < timeline.size(); c++) begin
      timeline[c].vel_scale = vel;
      timeline[c].disp_scale = disp;
    end
  endfunction

  // Engine starts due. The run stops on stimulus that the tail is not made for, a look cell while the first stage
  // is busy or one whose group has no clutter job of its block.
  int busy_holds;
  int look_holds;

  function automatic void predict();
    start_rule rule;
    logic [2:0] tag;
    rule = new();
    foreach (timeline[c]) begin
      timeline[c].busy = c <= rule.busy_until;
      timeline[c].taken = rule.taken[timeline[c].line[3:2]] && rule.clear_at[timeline[c].line[3:2]] > c;
      timeline[c].start = rule.step(c, timeline[c], tag);
      timeline[c].tag = tag;
      if (rule.violation != "")
        $fatal(1, "tail_tb: stimulus the tail cannot take at cycle %0d: %s", c, rule.violation);
    end
    busy_holds = rule.busy_holds;
    look_holds = rule.look_holds;
  endfunction

  // drive one cycle, with random values on every field that is not valid
  task automatic drive(slot_t s);
    cell_t c;
    int group;
    rst_n = !s.reset;
    px_vel_scale = s.vel_scale;
    px_disp_scale = s.disp_scale;

    mask_valid = s.pixel;
    if (s.pixel) begin
      group = s.line / 4;
      c = cells[4 * s.block + group];
      mask_line = s.line;
      mask_column = s.column;
      mask_clutter = {28'(c.clutter.y), 28'(c.clutter.x)};
    end else begin
      mask_line = 4'(random64());
      mask_column = 5'(random64());
      mask_clutter = 56'(random64()) ^ (56'(random64()) << 28);
    end

    lc_valid = s.look >= 0;
    if (s.look >= 0) begin
      c = cells[s.look];
      lc_sum = {28'(c.sum.y), 28'(c.sum.x)};
      lc_ref_valid = c.reference;
      lc_fallback = c.fallback;
      lc_drop_count = 5'(c.drops);
      lc_index = 8'(c.index);
      lc_strip_first = c.first;
      lc_strip_last = c.last;
    end else begin
      lc_sum = 56'(random64()) ^ (56'(random64()) << 28);
      {lc_ref_valid, lc_fallback, lc_drop_count, lc_index, lc_strip_first, lc_strip_last} = 17'(random64());
    end
  endtask

  // scoreboard
  typedef struct {
    int look;
    int due;
  } flight_t;

  flight_t flight[$];
  int held = 0;
  int issued = 0;
  int checked = 0;
  int dropped = 0;
  int mismatches = 0;
  int contract_errors = 0;
  int velocity_saturated = 0;
  int displacement_saturated = 0;
  int fallback_words = 0;
  int unreferenced_words = 0;
  int clutter_starts = 0;
  int second_first = 0;
  int second_later = 0;
  int third_starts = 0;
  int other_starts = 0;

  task automatic contract_error(string text);
    contract_errors++;
    if (contract_errors <= REPORT_LIMIT)
      $display("Error: %s", text);
  endtask

  task automatic compare_word(cell_t c);
    ati_pkg::cfg_t cfg;
    logic [15:0] look_phase;
    logic [15:0] clutter_phase;
    logic [63:0] expected;
    longint velocity;
    longint displacement;

    cfg = '0;
    cfg.vel_scale = c.vel_scale;
    cfg.disp_scale = c.disp_scale;
    look_phase = phase_of(c.sum.x, c.sum.y);
    clutter_phase = c.reference ? phase_of(c.clutter.x, c.clutter.y) : 16'd0;
    expected = pack_word(look_phase, clutter_phase, cfg, c.index, c.drops, c.reference, c.fallback);
    checked++;

    velocity = rha(signed16(look_phase - clutter_phase) * signed16(c.vel_scale), 12);
    displacement = rha(signed16(expected[15:0]) * signed16(c.disp_scale), 12);
    if (velocity > 32767 || velocity < -32768)
      velocity_saturated++;
    if (displacement > 32767 || displacement < -32768)
      displacement_saturated++;
    if (c.fallback)
      fallback_words++;
    if (!c.reference)
      unreferenced_words++;

    if (word !== expected || word_last !== c.last) begin
      mismatches++;
      if (mismatches <= REPORT_LIMIT) begin
        $display("Error: word mismatch at index %0d (block %0d, group %0d): expected %h last %b, got %h last %b",
                 c.index, c.block, c.group, expected, c.last, word, word_last);
        $display("  dphi %0d, velocity %0d, displacement %0d expected; dphi %0d, velocity %0d, displacement %0d",
                 $signed(expected[47:32]), $signed(expected[15:0]), $signed(expected[31:16]), $signed(word[47:32]),
                 $signed(word[15:0]), $signed(word[31:16]));
      end
    end
  endtask

  // The tail's look and clutter starts and the engine's tag are read inside it, so that a job started in the wrong
  // cycle is seen where it happens and not only through a later word.
  task automatic check_start(int cycle, slot_t s);
    bit look;
    bit clutter;
    bit look_due;
    bit clutter_due;
    logic [2:0] tag;
    string place;
    string reason;
    look = dut.look_start === 1'b1;
    clutter = dut.clutter_start === 1'b1;
    tag = dut.engine_tag;
    look_due = s.start && s.tag[2];
    clutter_due = s.start && !s.tag[2];

    if (clutter) begin
      clutter_starts++;
      if (s.pixel && s.column[1:0] == 2'd1 && s.line[1:0] == 2'd0)
        second_first++;
      else if (s.pixel && s.column[1:0] == 2'd1)
        second_later++;
      else if (s.pixel && s.column[1:0] == 2'd2)
        third_starts++;
      else
        other_starts++;
    end

    if (look_due && !look)
      contract_error($sformatf("no look phase start at cycle %0d for index %0d", cycle, cells[s.look].index));
    else if (look && !look_due)
      contract_error($sformatf("look phase start at cycle %0d without a look cell", cycle));

    if (!s.pixel)
      place = "without a pixel";
    else
      place = $sformatf("for group %0d at line %0d of column %0d (4b+%0d)", s.line[3:2], s.line, s.column,
                          s.column[1:0]);
    if (s.look >= 0)
      reason = "as a look cell arrives";
    else if (!s.pixel)
      reason = "";
    else if (s.column[1:0] != 2'd1 && s.column[1:0] != 2'd2)
      reason = "outside a block's second and third columns";
    else if (s.taken)
      reason = "with the group's job already started";
    else if (s.busy)
      reason = "with the first stage busy";
    else
      reason = "";
    if (clutter_due && !clutter)
      contract_error($sformatf("no clutter start at cycle %0d %s", cycle, place));
    else if (clutter && !clutter_due)
      contract_error($sformatf("clutter start at cycle %0d %s, none due%s%s", cycle, place, reason == "" ? "" : " ",
                               reason));
    else if (s.start && tag !== s.tag)
      contract_error($sformatf("engine start with tag %b at cycle %0d, tag %b due", tag, cycle, s.tag));
  endtask

  // Inputs change at the falling edge and everything is sampled 1 ns later, away from the gated clocks' rising
  // edges, so the engine start read here is the one of the cycle just driven.
  task automatic check(int cycle, slot_t s);
    bit due;
    if (s.reset) begin
      if (word_valid !== 1'b0 || tail_words !== 3'd0)
        contract_error($sformatf("word_valid %b, tail_words %0d in reset at cycle %0d", word_valid, tail_words,
                                 cycle));
      dropped += flight.size();
      flight.delete();
      held = 0;
      return;
    end

    check_start(cycle, s);

    due = flight.size() > 0 && flight[0].due == cycle;
    if (word_valid !== due)
      contract_error($sformatf("word_valid %b at cycle %0d, %s", word_valid, cycle,
                               due ? "a word due" : "no word due"));
    if (tail_words !== 3'(held))
      contract_error($sformatf("tail_words %0d at cycle %0d with %0d look cells in the tail", tail_words, cycle,
                               held));
    if (due) begin
      if (word_valid === 1'b1)
        compare_word(cells[flight[0].look]);
      void'(flight.pop_front());
      held--;
    end
    if (s.look >= 0) begin
      flight.push_back('{s.look, cycle + WORD_DELAY});
      held++;
      issued++;
    end
  endtask

  // plusargs
  longint seed = 1;
  int tile_total = 96;
  int reset_total = 8;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("tiles=%d", tile_total));
    void'($value$plusargs("resets=%d", reset_total));
    random_state = unsigned'(seed);

    build(tile_total, reset_total);
    assign_scales();
    predict();

    foreach (timeline[c]) begin
      @(negedge clk);
      drive(timeline[c]);
      #1;
      check(c, timeline[c]);
    end

    if (flight.size() != 0)
      contract_error($sformatf("%0d words never left the tail", flight.size()));
    if (third_starts == 0)
      contract_error("no clutter phase started in column 4b+2");
    if (busy_holds == 0)
      contract_error("no pixel of a group without a clutter job passed while the first stage was busy");
    if (look_holds == 0)
      contract_error("no pixel of a group without a clutter job passed as a look cell arrived");

    $display("words: %0d at %0d cycles after lc_valid, %0d dropped by %0d core resets, %0d velocities and %0d %s",
             checked, WORD_DELAY, dropped, reset_count, velocity_saturated, displacement_saturated,
             "displacements saturated");
    $display("references: %0d words on the strip totals, %0d without a clutter vector", fallback_words,
             unreferenced_words);
    $display("clutter: %0d phases started, %0d at a group's first pixel of column 4b+1, %0d later in it, %0d %s",
             clutter_starts, second_first, second_later, third_starts, "in column 4b+2");
    $display("held off: %0d pixels of a group without a job with the first stage busy, %0d as a look cell arrived",
             busy_holds, look_holds);
    $display("blocks: %0d dense, %0d with bubbles, %0d thinned (%0d thinnings drawn again), %0d %s (seed %0d)",
             kind_count[DENSE], kind_count[BUBBLES], kind_count[THINNED], thinning_retries, kind_count[SKIPPED],
             "without their first column", seed);
    if (mismatches == 0 && contract_errors == 0 && other_starts == 0 && checked > 0
        && checked + dropped == issued) begin
      $display("UNIT PASS %0d words checked, %0d clutter phases started in column 4b+2", checked, third_starts);
      $finish;
    end else begin
      $display("UNIT FAIL %0d words checked of %0d, %0d mismatches, %0d contract errors", checked,
               issued - dropped, mismatches, contract_errors);
      $fatal(1, "tail_tb: failed");
    end
  end

endmodule
