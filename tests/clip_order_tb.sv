// Unit testbench of the clipped flag against a clear, on the tail and configuration ring of release 2.1
`timescale 1ns / 1ps

module clip_order_tb;

  import ati_model_pkg::phase_of;
  import ati_model_pkg::pack_word;
  import ati_model_pkg::rha;
  import ati_model_pkg::sat16;
  import ati_model_pkg::signed16;

  localparam int WORD_DELAY = 12;
  localparam int VELOCITY_ROUNDING = WORD_DELAY - 3;
  localparam int DISPLACEMENT_ROUNDING = WORD_DELAY - 1;
  localparam int CLUTTER_LEAD = 6;
  localparam int FIRST_OFFSET = -12;
  localparam int LAST_OFFSET = 4;
  localparam int RING_CYCLES = 3;
  localparam int PLAN_EDGES = 12;
  localparam int SETTLE_EDGES = 5;
  localparam int TAKE_TIMEOUT = 200;
  localparam int REPORT_LIMIT = 10;

  // Every ring edge falls 3 ns after a clk edge and the ring period is three clk periods, so a load always
  // crosses with the same latency and the bench can aim its clear at one clk cycle.
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #5 clk = !clk;

  initial begin
    #8;
    forever begin
      ring_clk = 1'b1;
      #15;
      ring_clk = 1'b0;
      #15;
    end
  end

  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        ring_sin = 1'b0;
  logic        ring_shift = 1'b0;
  logic        ring_load = 1'b0;
  logic        ring_sout;
  logic [15:0] px_vel_scale = '0;
  logic [15:0] px_disp_scale = '0;
  logic        mask_valid = 1'b0;
  logic [3:0]  mask_line = '0;
  logic [4:0]  mask_column = '0;
  logic [55:0] mask_clutter = '0;
  logic        lc_valid = 1'b0;
  logic [55:0] lc_sum = '0;
  logic [7:0]  lc_index = '0;
  logic        word_valid;
  logic [63:0] word;
  logic        word_last;
  logic [2:0]  tail_words;
  logic        saturated;
  ati_pkg::cfg_t staged_cfg;

  tail u_tail (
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
    .lc_ref_valid   (1'b1),
    .lc_fallback    (1'b0),
    .lc_drop_count  (5'd0),
    .lc_index       (lc_index),
    .lc_strip_first (1'b1),
    .lc_strip_last  (1'b1),
    .word_valid     (word_valid),
    .word           (word),
    .word_last      (word_last),
    .tail_words     (tail_words),
    .saturated      (saturated)
  );

  config_ring u_ring (
    .clk        (clk),
    .rst_n      (rst_n),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .scan_en    (1'b0),
    .ring_sin   (ring_sin),
    .ring_shift (ring_shift),
    .ring_load  (ring_load),
    .ring_sout  (ring_sout),
    .err_header (1'b0),
    .err_length (1'b0),
    .err_strip  (1'b0),
    .saturated  (saturated),
    .staged_cfg (staged_cfg)
  );

  int errors = 0;

  task automatic fail(string text);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("Error: %s", text);
  endtask

  // The cycle that ends at clk edge n is cycle n, so the clipped register takes the clear and the saturation of
  // cycle n at edge n.
  int edges = 0;

  always @(posedge clk) edges <= edges + 1;

  task automatic wait_edge(int n);
    while (edges < n)
      @(posedge clk);
  endtask

  // look cells
  typedef enum int {NONE, VELOCITY, DISPLACEMENT, BOTH} kind_t;

  typedef struct {
    logic [27:0] look_x;
    logic [27:0] look_y;
    logic [27:0] clutter_x;
    logic [27:0] clutter_y;
    logic [15:0] vel_scale;
    logic [15:0] disp_scale;
    int          group;
    int          block;
  } cell_t;

  cell_t       look_at[int];
  cell_t       pixel_at[int];
  bit          saturation_at[int];
  logic [63:0] word_at[int];

  function automatic string kind_name(kind_t kind);
    case (kind)
      NONE:         return "no saturation";
      VELOCITY:     return "velocity";
      DISPLACEMENT: return "displacement";
      default:      return "velocity and displacement";
    endcase
  endfunction

  // The vectors put dphi between about 0.35 pi and 0.65 pi either way, so each kind's scales saturate exactly the
  // roundings that the kind names.
  function automatic cell_t make_cell(kind_t kind, int number);
    cell_t entry;
    logic [15:0] vel_scale;
    logic [15:0] disp_scale;
    case (number % 4)
      0: {entry.look_x, entry.look_y} = {28'sd0, 28'sd16777216};
      1: {entry.look_x, entry.look_y} = {28'sd0, -28'sd16777216};
      2: {entry.look_x, entry.look_y} = {-28'sd8388608, 28'sd16777216};
      default: {entry.look_x, entry.look_y} = {28'sd8388608, -28'sd16777216};
    endcase
    {entry.clutter_x, entry.clutter_y} = (number / 4) % 2 == 0 ? {28'sd16777216, 28'sd0}
                                                              : {28'sd16777216, 28'sd1048576};
    case (kind)
      NONE:         {vel_scale, disp_scale} = {16'h0400, 16'h0400};
      VELOCITY:     {vel_scale, disp_scale} = {16'h4000, 16'h0100};
      DISPLACEMENT: {vel_scale, disp_scale} = {16'h1000, 16'h4000};
      default:      {vel_scale, disp_scale} = {16'h4000, 16'h2000};
    endcase
    entry.vel_scale = number % 3 == 0 ? -vel_scale : vel_scale;
    entry.disp_scale = number % 5 < 2 ? -disp_scale : disp_scale;
    entry.group = number % 4;
    entry.block = (number / 4) % 8;
    return entry;
  endfunction

  // Puts the look cell in cycle start and its clutter pixel CLUTTER_LEAD cycles earlier, with the roundings and the
  // word that the model gives.
  task automatic schedule_cell(kind_t kind, int number, int start);
    cell_t entry;
    logic [15:0] look_phase;
    logic [15:0] clutter_phase;
    logic [15:0] difference;
    longint velocity;
    longint displacement;
    bit velocity_clips;
    bit displacement_clips;
    ati_pkg::cfg_t cfg;

    entry = make_cell(kind, number);
    look_phase = phase_of(signed'(entry.look_x), signed'(entry.look_y));
    clutter_phase = phase_of(signed'(entry.clutter_x), signed'(entry.clutter_y));
    difference = look_phase - clutter_phase;
    velocity = rha(signed16(difference) * signed16(entry.vel_scale), 12);
    displacement = rha(sat16(velocity) * signed16(entry.disp_scale), 12);
    velocity_clips = velocity != sat16(velocity);
    displacement_clips = displacement != sat16(displacement);
    if (velocity_clips != (kind inside {VELOCITY, BOTH}) || displacement_clips != (kind inside {DISPLACEMENT, BOTH}))
      $fatal(1, "clip_order_tb: cell %0d does not saturate as its kind (%s): velocity %0d, displacement %0d", number,
             kind_name(kind), velocity, displacement);

    cfg = ati_pkg::CFG_RESET;
    cfg.vel_scale = entry.vel_scale;
    cfg.disp_scale = entry.disp_scale;
    if (start - CLUTTER_LEAD <= edges + 1)
      $fatal(1, "clip_order_tb: cell %0d scheduled at cycle %0d, too late at cycle %0d", number, start, edges);
    pixel_at[start - CLUTTER_LEAD] = entry;
    look_at[start] = entry;
    if (velocity_clips)
      saturation_at[start + VELOCITY_ROUNDING] = 1;
    if (displacement_clips)
      saturation_at[start + DISPLACEMENT_ROUNDING] = 1;
    word_at[start + WORD_DELAY] = pack_word(look_phase, clutter_phase, cfg, 4 * entry.block + entry.group, 0, 1, 0);
  endtask

  // Inputs change at the falling edge of clk. Fields that are not valid carry random values.
  task automatic drive(int cycle);
    cell_t entry;
    mask_valid = pixel_at.exists(cycle);
    if (mask_valid) begin
      entry = pixel_at[cycle];
      mask_line = 4'(4 * entry.group);
      mask_column = 5'(4 * entry.block + 1);
      mask_clutter = {entry.clutter_y, entry.clutter_x};
    end else begin
      mask_line = 4'($urandom);
      mask_column = 5'($urandom);
      mask_clutter = {24'($urandom), $urandom};
    end

    lc_valid = look_at.exists(cycle);
    if (lc_valid) begin
      entry = look_at[cycle];
      lc_sum = {entry.look_y, entry.look_x};
      lc_index = 8'(4 * entry.block + entry.group);
      px_vel_scale = entry.vel_scale;
      px_disp_scale = entry.disp_scale;
    end else begin
      lc_sum = {24'($urandom), $urandom};
      lc_index = 8'($urandom);
      px_vel_scale = 16'($urandom);
      px_disp_scale = 16'($urandom);
    end
  endtask

  // monitor of the core side
  string         case_name = "start";
  bit            checking = 0;
  bit            load_clear = 0;
  ati_pkg::cfg_t staged_seen;
  int            take_cycle = -1;
  bit            flag_expected = 0;
  int            flag_checks = 0;
  int            saturations = 0;
  int            coincident = 0;
  int            words = 0;

  // Everything read here comes from registers, so it is stable at the falling edge.
  task automatic observe(int cycle);
    bit clear;
    bit saturation;
    bit expected;
    bit rounding;
    bit due;
    string after;

    clear = 0;
    if (staged_cfg !== staged_seen) begin
      take_cycle = cycle - 1;
      clear = load_clear;
      staged_seen = staged_cfg;
    end
    saturation = saturation_at.exists(cycle - 1);

    expected = (flag_expected & !clear) | saturation;
    if (saturation && clear) begin
      after = "a saturation in the cycle of a clear";
      coincident++;
    end
    else if (saturation)
      after = "a saturation";
    else if (clear)
      after = "a clear";
    else
      after = "neither a saturation nor a clear";
    // after a miss the flag is followed from the core's value, so that each wrong step is reported once
    flag_checks++;
    flag_expected = expected;
    if (u_ring.clipped !== expected) begin
      fail($sformatf("%s: clipped %b in the core after cycle %0d, expected %b after %s", case_name, u_ring.clipped,
                     cycle - 1, expected, after));
      flag_expected = u_ring.clipped === 1'b1;
    end

    rounding = saturation_at.exists(cycle);
    if (saturated !== rounding)
      fail($sformatf("%s: saturated %b in cycle %0d, expected %b", case_name, saturated, cycle, rounding));
    if (saturated === 1'b1)
      saturations++;

    due = word_at.exists(cycle);
    if (word_valid !== due)
      fail($sformatf("%s: word_valid %b in cycle %0d, expected %b", case_name, word_valid, cycle, due));
    else if (due) begin
      words++;
      if (word !== word_at[cycle])
        fail($sformatf("%s: word %h in cycle %0d, expected %h", case_name, word, cycle, word_at[cycle]));
    end
  endtask

  always @(negedge clk) begin
    if (checking)
      observe(edges + 1);
    drive(edges + 1);
  end

  // ring side
  int loads = 0;
  int status_reads = 0;

  // Shifts 64 bits in, LSB first, and returns the 64 that leave, whose bits 63:48 are the status captured just
  // before the first shift.
  task automatic shift_ring(logic [63:0] value, output logic [63:0] leaving);
    for (int i = 0; i < 64; i++) begin
      @(negedge ring_clk);
      leaving[i] = ring_sout;
      ring_sin = value[i];
      ring_shift = 1'b1;
    end
    @(negedge ring_clk);
    ring_shift = 1'b0;
    ring_sin = 1'b0;
  endtask

  // The status expected after every load: cfg_loaded set, the ring idle and no packet error.
  task automatic check_status(logic [63:0] leaving, bit clipped, string when);
    logic [15:0] expected;
    expected = {8'b0, clipped, 7'b000_0001};
    status_reads++;
    if (leaving[55] !== clipped)
      fail($sformatf("%s: status bit 55 reads %b on the ring %s, expected %b", case_name, leaving[55], when, clipped));
    else if (leaving[63:48] !== expected)
      fail($sformatf("%s: status %h on the ring %s, expected %h", case_name, leaving[63:48], when, expected));
  endtask

  // the set of a load, with its number in the CFAR multiple so that the staged set changes on every take
  function automatic logic [63:0] next_set(bit clear);
    loads++;
    return {16'h0, clear, 3'd0, 12'(16'h100 + loads), 16'h1000, 16'h1000};
  endfunction

  // The ring edge count 1 is the next rising edge. Returns the clk edge just before the accepting ring edge.
  task automatic pulse_load(int count, output int accept_edge);
    repeat (count - 1) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_load = 1'b1;
    @(posedge ring_clk);
    accept_edge = edges;
    @(negedge ring_clk);
    ring_load = 1'b0;
  endtask

  // a load without aim, leaving the status that came out
  int take_latency = -1;

  task automatic load_now(bit clear, output logic [63:0] leaving);
    int accept_edge;
    load_clear = clear;
    shift_ring(next_set(clear), leaving);
    take_cycle = -1;
    pulse_load(1, accept_edge);
    wait_edge(accept_edge + 1);
    while (take_cycle < 0 && edges < accept_edge + TAKE_TIMEOUT)
      @(posedge clk);
    if (take_cycle < 0)
      $fatal(1, "clip_order_tb: %s: the set accepted after clk edge %0d was not taken within %0d cycles", case_name,
             accept_edge, TAKE_TIMEOUT);
    if (take_latency < 0)
      take_latency = take_cycle - accept_edge;
  endtask

  task automatic settle(int cycle);
    wait_edge(cycle);
    repeat (SETTLE_EDGES) @(posedge ring_clk);
  endtask

  // cases
  int cases = 0;
  int number = 0;
  int same_cycle = 0;
  int in_flight_before = 0;
  int after_rounding = 0;
  int after_word = 0;

  // One case: the flag is brought to its starting value, a look cell is scheduled so that its last rounding falls
  // offset cycles before the clear (after it when offset is negative), the flag is checked in every cycle, and the
  // status is read on the ring once the flag has settled.
  task automatic run_case(kind_t kind, int offset, bit flag_before, bit clear);
    logic [63:0] leaving;
    int reference_edge;
    int accept_edge;
    int clear_cycle;
    int start;
    int last_rounding;
    bit flag_after;
    string load;
    string sign;
    string was;

    load = clear ? "clear" : "set without clear";
    sign = offset < 0 ? "" : "+";
    was = flag_before ? "set" : "clear";
    case_name = $sformatf("%s, %s at rounding%s%0d, flag %s before", kind_name(kind), load, sign, offset, was);

    load_now(1, leaving);
    if (flag_before) begin
      schedule_cell(BOTH, number++, edges + 2 * CLUTTER_LEAD);
      settle(edges + 2 * CLUTTER_LEAD + WORD_DELAY + 2);
    end else begin
      settle(edges + 1);
    end

    // the case's set; what leaves meanwhile is the starting status
    load_clear = clear;
    shift_ring(next_set(clear), leaving);
    check_status(leaving, flag_before, "before the case");

    @(posedge ring_clk);
    reference_edge = edges;
    clear_cycle = reference_edge + RING_CYCLES * PLAN_EDGES + take_latency;
    last_rounding = kind == VELOCITY ? VELOCITY_ROUNDING : DISPLACEMENT_ROUNDING;
    start = clear_cycle - offset - last_rounding;
    schedule_cell(kind, number++, start);

    take_cycle = -1;
    pulse_load(PLAN_EDGES, accept_edge);
    if (accept_edge != reference_edge + RING_CYCLES * PLAN_EDGES)
      $fatal(1, "clip_order_tb: %s: load accepted after clk edge %0d, planned after %0d", case_name, accept_edge,
             reference_edge + RING_CYCLES * PLAN_EDGES);
    wait_edge((clear_cycle > start + WORD_DELAY ? clear_cycle : start + WORD_DELAY) + 2);
    if (take_cycle != clear_cycle)
      fail($sformatf("%s: set taken in cycle %0d, aimed at cycle %0d", case_name, take_cycle, clear_cycle));

    // The flag marks the rounding, so it is set after the case exactly when a saturating rounding falls in or
    // after the cycle of the clear.
    if (clear)
      flag_after = kind != NONE && offset <= 0;
    else
      flag_after = flag_before || kind != NONE;
    if (u_ring.clipped !== flag_after)
      fail($sformatf("%s: clipped %b in the core after the case, expected %b", case_name, u_ring.clipped,
                     flag_after));

    settle(edges + 1);
    shift_ring(64'h0, leaving);
    check_status(leaving, flag_after, "after the case");

    cases++;
    if (kind != NONE && clear) begin
      if (offset == 0 || (kind == BOTH && offset == VELOCITY_ROUNDING - DISPLACEMENT_ROUNDING))
        same_cycle++;
      if (clear_cycle >= start && offset < 0)
        in_flight_before++;
      if (offset > 0 && clear_cycle <= start + WORD_DELAY)
        after_rounding++;
      if (clear_cycle > start + WORD_DELAY)
        after_word++;
    end
  endtask

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    staged_seen = staged_cfg;
    checking = 1;
    wait_edge(40);
    repeat (SETTLE_EDGES) @(posedge ring_clk);

    for (int kind = NONE; kind <= BOTH; kind++)
      for (int flag_before = 0; flag_before < 2; flag_before++)
        for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++)
          run_case(kind_t'(kind), offset, flag_before[0], 1);
    for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++)
      run_case(VELOCITY, offset, 1, 0);

    $display("cases: %0d, %0d with a saturation in the cycle of the clear, %0d with the clear while the look cell %s",
             cases, same_cycle, in_flight_before, "was in the tail before its rounding");
    $display("later clears: %0d after the rounding with the word still in the tail, %0d after the word left",
             after_rounding, after_word);
    $display("checks: %0d cycles of the flag, %0d saturations, %0d words, %0d status reads, %0d loads (latency %0d)",
             flag_checks, saturations, words, status_reads, loads, take_latency);
    if (coincident != same_cycle)
      fail($sformatf("%0d saturations seen in the cycle of a clear, %0d planned", coincident, same_cycle));
    if (errors == 0 && same_cycle > 0 && in_flight_before > 0 && after_rounding > 0 && after_word > 0
        && words == number) begin
      $display("UNIT PASS %0d cases, %0d with a saturation in the cycle of the clear", cases, coincident);
      $finish;
    end else begin
      $display("UNIT FAIL %0d cases, %0d errors, %0d of %0d words", cases, errors, words, number);
      $fatal(1, "clip_order_tb: failed");
    end
  end

endmodule
