// Self-checking top-level testbench of ati_engine
`timescale 1ns / 1ps

module ati_engine_tb;

  import ati_pkg::*;
  import ati_model_pkg::*;

  // xorshift generator, so that stimulus does not follow the simulator's seed
  class prng;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9e37_79b9_7f4a_7c15;
      if (state == 0)
        state = 1;
    endfunction

    function longint unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int range(int count);
      return int'(next() % longint'(count));
    endfunction

    function int span(int low, int high);
      return low + range(high - low + 1);
    endfunction
  endclass

  // A pixel whose look cell, with all 16 pixels alike, has exactly the given phase. At offset 0 and drift 0 the
  // interpolator passes the aft sample through, and a fore sample of 16384 + 0j makes z exactly 128 times the
  // conjugate of the aft sample. The model's CORDIC picks the aft sample. A class keeps the search out of line.
  class phase_search;
    static function logic [63:0] pixel(logic [15:0] phase, int tries = 200);
      real angle;
      int base_real;
      int base_imag;
      angle = 3.14159265358979 * real'($signed(phase)) / 32768.0;
      base_real = int'(16000.0 * $cos(angle));
      base_imag = -int'(16000.0 * $sin(angle));
      for (int step = 0; step < tries; step++) begin
        int aft_real;
        int aft_imag;
        aft_real = base_real + (step / 40 + 1) / 2 * (step / 40 % 2 ? 1 : -1);
        aft_imag = base_imag + (step % 40 + 1) / 2 * (step % 2 ? 1 : -1);
        if (phase_of(16 * rha(longint'(16384) * aft_real, 7), 16 * rha(-longint'(16384) * aft_imag, 7)) == phase)
          return {16'(aft_imag), 16'(aft_real), 16'h0000, 16'h4000};
      end
      $error("bench: no aft sample gives phase %0d", $signed(phase));
      return '0;
    endfunction
  endclass

  typedef struct {
    logic [63:0] data;
    bit          user;
    bit          last;
    int          gap;
  } beat_t;

  localparam int KIND_CLUTTER = 0;
  localparam int KIND_FULL = 1;
  localparam int KIND_MIN = 2;
  localparam int KIND_INTERP = 3;
  localparam int KIND_OPPOSITE = 4;
  localparam int KIND_TINY = 5;

  typedef struct {
    int          kind;
    int          amplitude;
    int          noise;
    int          cosine;
    int          sine;
    logic [31:0] targets;
    int          target_amplitude;
  } scene_t;

  typedef struct {
    realtime at;
    cfg_t    cfg;
    bit      load;
  } set_event_t;

  localparam realtime RING_PERIOD = 40.0;

  // ports
  logic        clk;
  logic        rst_n;
  logic [63:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tready;
  logic        s_axis_tlast;
  logic        s_axis_tuser;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready;
  logic        m_axis_tlast;
  logic        ring_clk;
  logic        ring_rst_n;
  logic        ring_sin;
  logic        ring_shift;
  logic        ring_load;
  logic        ring_sout;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  ati_engine dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .s_axis_tdata (s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast (s_axis_tlast),
    .s_axis_tuser (s_axis_tuser),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast (m_axis_tlast),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .ring_sin     (ring_sin),
    .ring_shift   (ring_shift),
    .ring_load    (ring_load),
    .ring_sout    (ring_sout),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // clocks
  real period_ns = 8.51;

  initial begin
    clk = 1'b0;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // the ring clock starts at an odd phase so that its edges walk across the core clock
  initial begin
    ring_clk = 1'b0;
    #13.37;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // bench state
  ati_model model;

  // one generator per process, so that the draws do not depend on the order in which processes wake
  prng rng;
  prng rng_port;
  prng rng_stall;
  string test_name;
  int seed = 1;
  int errors = 0;
  longint cycle = 0;
  bit judging = 0;
  int release_checks = 0;
  realtime deadline_ns = 1.0e9;
  int status_checks = 0;

  // input side
  beat_t pending[$];
  bit beat_active = 0;
  beat_t current;
  int gap_left = 0;
  bit idle_garbage = 0;
  longint pixels_accepted = 0;
  int headers_accepted = 0;
  int headers_pushed = 0;
  longint header_cycle[$];
  realtime header_ns[$];
  longint header_pixels[$];
  longint tile_end_cycle[$];
  bit ready_low_seen = 0;
  longint last_progress = 0;

  // output side
  bit ready_hold = 0;
  bit burst_hold = 0;
  bit bursts_on = 0;
  bit bursts_done = 0;
  int ready_random_pct = 0;
  int words_seen = 0;
  longint head_valid_cycle = -1;
  bit latency_on = 0;
  int latency_max = -1;
  int latency_min = 1 << 30;
  bit hold_pending = 0;
  logic [63:0] hold_data;
  logic hold_last;
  longint read_cycle[$];

  // configuration and status
  set_event_t set_events[$];
  logic [63:0] ring_image = '0;
  logic [47:0] ring_image_care = '1;
  bit core_in_reset = 1;
  realtime core_reset_on_ns = 0.0;
  realtime core_reset_off_ns = 0.0;
  realtime last_load_ns = -1.0e6;
  realtime busy_drop_ns = -1.0e6;
  bit exp_cfg_loaded = 0;
  realtime loaded_settle_ns = 0.0;
  bit exp_overrun = 0;
  realtime overrun_settle_ns = 0.0;
  realtime flags_settle_ns = 0.0;

  // either-set window sweep
  bit window_on = 0;
  cfg_t window_old;
  cfg_t window_new;
  ati_model window_model;
  realtime window_header_ns;
  cfg_t window_due;
  bit window_either;
  logic [63:0] window_words[$];
  bit window_lasts[$];
  realtime clk_rise_ns = 0.0;

  always @(posedge clk)
    clk_rise_ns = $realtime;

  // reporting
  task automatic fail(string message);
    errors++;
    $error("%s", message);
  endtask

  function automatic string word_fields(logic [63:0] word, logic last);
    return $sformatf("vel %0d disp %0d phase %0d idx %0d drops %0d det %0b ref %0b fb %0b last %0b",
                     $signed(word[15:0]), $signed(word[31:16]), $signed(word[47:32]), word[55:48], word[60:56],
                     word[61], word[62], word[63], last);
  endfunction

  function automatic realtime clk_cycles(real count);
    return count * period_ns;
  endfunction

  // assignment patterns are avoided here because one simulator rounds a realtime member in them
  task automatic push_event(realtime at, cfg_t cfg, bit load);
    set_event_t entry;
    entry.at = at;
    entry.cfg = cfg;
    entry.load = load;
    set_events.push_back(entry);
  endtask

  // staged set seen by a header accepted at time t
  function automatic void set_at(input realtime t, output cfg_t cfg, output bit either);
    cfg = CFG_RESET;
    either = 0;
    foreach (set_events[i]) begin
      if (set_events[i].load) begin
        if (t > set_events[i].at + clk_cycles(10))
          cfg = set_events[i].cfg;
        else if (t >= set_events[i].at)
          either = 1;
      end else if (t > set_events[i].at) begin
        cfg = CFG_RESET;
        either = 0;
      end
    end
  endfunction

  // input driver and port monitor, once a cycle
  task automatic drive();
    if (!beat_active && pending.size() > 0) begin
      current = pending.pop_front();
      beat_active = 1;
      gap_left = current.gap;
    end
    if (beat_active && gap_left == 0) begin
      s_axis_tvalid = 1'b1;
      s_axis_tdata = current.data;
      s_axis_tuser = current.user;
      s_axis_tlast = current.last;
    end else begin
      s_axis_tvalid = 1'b0;
      if (beat_active)
        gap_left--;
      if (idle_garbage) begin
        s_axis_tdata = rng_port.next();
        s_axis_tuser = rng_port.range(2);
        s_axis_tlast = rng_port.range(2);
      end
    end
    m_axis_tready = !(ready_hold || burst_hold || (ready_random_pct > 0 && rng_port.range(100) < ready_random_pct));
  endtask

  task automatic take_beat(realtime edge_ns);
    cfg_t cfg;
    bit either;
    bit [2:0] flags_before;
    int queued;
    queued = model.expected.size();
    flags_before = {model.err_strip, model.err_length, model.err_header};
    set_at(edge_ns, cfg, either);

    // In the window sweep the main model takes the old set and window_model the new one, and the strip's words
    // decide which was used.
    if (window_on) begin
      if (s_axis_tuser && s_axis_tdata[32] && !s_axis_tlast && window_header_ns < 0.0) begin
        window_header_ns = edge_ns;
        window_due = cfg;
        window_either = either;
      end
      window_model.accept(s_axis_tdata, s_axis_tuser, s_axis_tlast, window_new, 0);
      cfg = window_old;
      either = 0;
    end
    model.accept(s_axis_tdata, s_axis_tuser, s_axis_tlast, cfg, either);
    if ({model.err_strip, model.err_length, model.err_header} != flags_before)
      flags_settle_ns = edge_ns + clk_cycles(24) + 4 * RING_PERIOD;
    if (model.timing_conflict) begin
      fail($sformatf("bench: a strip start at %0t ns falls within 10 cycles of a load", edge_ns));
      model.timing_conflict = 0;
    end
    if (s_axis_tuser) begin
      headers_accepted++;
      header_cycle.push_back(cycle);
      header_ns.push_back(edge_ns);
      header_pixels.push_back(pixels_accepted);
    end else begin
      pixels_accepted++;
      if (s_axis_tlast)
        tile_end_cycle.push_back(cycle);
    end
    for (int i = queued; i < model.expected.size(); i++) begin
      int local_index;
      int last_pixel;
      local_index = model.expected[i].index % 32;
      last_pixel = 16 * (4 * (local_index / 4) + 3) + 4 * (local_index % 4) + 3;
      read_cycle.push_back(cycle + READ_START + last_pixel);
    end
  endtask

  task automatic check_word();
    expected_t head;
    longint read_at;
    if (model.expected.size() == 0) begin
      fail($sformatf("unexpected word at cycle %0d: %s", cycle, word_fields(m_axis_tdata, m_axis_tlast)));
      return;
    end
    head = model.expected.pop_front();
    read_at = read_cycle.pop_front();
    words_seen++;
    if (m_axis_tdata !== head.word || m_axis_tlast !== head.last)
      fail($sformatf("strip %0d tile %0d (position %0d) look cell %0d: expected %s, got %s",
                     head.strip, head.tile, head.position, head.index, word_fields(head.word, head.last),
                     word_fields(m_axis_tdata, m_axis_tlast)));
    if (latency_on) begin
      int latency;
      latency = int'(head_valid_cycle - read_at);
      if (latency > latency_max)
        latency_max = latency;
      if (latency < latency_min)
        latency_min = latency;
    end
    head_valid_cycle = -1;
  endtask

  task automatic sample();
    realtime edge_ns;
    bit s_fire;
    bit m_fire;
    edge_ns = $realtime + period_ns / 4.0;

    // reset behaviour of the stream ports
    if (judging && (rst_n === 1'b0 || release_checks > 0)) begin
      if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0)
        fail($sformatf("s_axis_tready %b m_axis_tvalid %b in or just after core reset at cycle %0d",
                       s_axis_tready, m_axis_tvalid, cycle));
    end
    if (release_checks > 0 && rst_n === 1'b1)
      release_checks--;
    if (!judging || rst_n !== 1'b1)
      return;
    if ($isunknown(s_axis_tready) || $isunknown(m_axis_tvalid)) begin
      fail($sformatf("unknown s_axis_tready %b or m_axis_tvalid %b at cycle %0d", s_axis_tready, m_axis_tvalid,
                     cycle));
      return;
    end

    // input
    s_fire = s_axis_tvalid && s_axis_tready;
    if (!s_axis_tready)
      ready_low_seen = 1;
    if (s_fire) begin
      take_beat(edge_ns);
      beat_active = 0;
      last_progress = cycle;
    end

    // output
    if (hold_pending) begin
      if (m_axis_tvalid !== 1'b1 || m_axis_tdata !== hold_data || m_axis_tlast !== hold_last)
        fail($sformatf("m_axis word changed before it moved at cycle %0d", cycle));
    end
    m_fire = m_axis_tvalid && m_axis_tready;
    if (m_axis_tvalid && head_valid_cycle < 0)
      head_valid_cycle = cycle;
    if (m_fire && window_on) begin
      window_words.push_back(m_axis_tdata);
      window_lasts.push_back(m_axis_tlast);
      head_valid_cycle = -1;
    end else if (m_fire) begin
      check_word();
      last_progress = cycle;
    end
    hold_pending = m_axis_tvalid && !m_axis_tready;
    hold_data = m_axis_tdata;
    hold_last = m_axis_tlast;
  endtask

  initial begin
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b1;
    forever begin
      @(negedge clk);
      cycle++;
      drive();
      #(period_ns / 4.0);
      sample();
      if ($realtime > deadline_ns || (judging && cycle - last_progress > 40000)) begin
        fail($sformatf("watchdog at cycle %0d: %0d words outstanding", cycle, model.expected.size()));
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // stimulus
  function automatic logic [15:0] clip16(int value);
    if (value > 32767)
      return 16'h7fff;
    if (value < -32768)
      return 16'h8000;
    return 16'(value);
  endfunction

  function automatic scene_t clutter(int amplitude, real angle);
    scene_t scene;
    scene.kind = KIND_CLUTTER;
    scene.amplitude = amplitude;
    scene.noise = amplitude / 8;
    scene.cosine = int'(1024.0 * $cos(angle));
    scene.sine = int'(1024.0 * $sin(angle));
    scene.targets = '0;
    scene.target_amplitude = 20000;
    return scene;
  endfunction

  function automatic scene_t with_targets(scene_t scene, logic [31:0] targets);
    scene.targets = targets;
    return scene;
  endfunction

  function automatic scene_t of_kind(int kind);
    scene_t scene;
    scene = clutter(1500, 0.7);
    scene.kind = kind;
    return scene;
  endfunction

  function automatic logic [63:0] pixel(scene_t scene, int column, int line);
    int fr, fi, ar, ai;
    int look;
    look = 4 * (column / 4) + line / 4;
    if (scene.targets[look]) begin
      int size;
      size = scene.target_amplitude;
      fr = rng.range(2) ? rng.span(size / 2, size) : -rng.span(size / 2, size);
      fi = rng.range(2) ? rng.span(size / 2, size) : -rng.span(size / 2, size);
      ar = (fr * 800 - fi * 640) / 1024;
      ai = (fr * 640 + fi * 800) / 1024;
      return {clip16(ai), clip16(ar), clip16(fi), clip16(fr)};
    end
    case (scene.kind)
      KIND_FULL:
        return rng.next();
      KIND_MIN:
        return {4{16'h8000}};
      KIND_INTERP: begin
        logic [15:0] alternate;
        logic [31:0] fore;
        alternate = line[0] ? 16'h8000 : 16'h7fff;
        fore = 32'(rng.next());
        return {(line[1] ? alternate : ~alternate), alternate, fore};
      end
      KIND_OPPOSITE:
        return {16'h7fff, 16'h7fff, 16'h8000, 16'h8000};
      KIND_TINY: begin
        logic [63:0] word;
        for (int part = 0; part < 4; part++)
          word[16 * part +: 16] = 16'(rng.span(-2, 2));
        return word;
      end
      default: begin
        fr = rng.span(-scene.amplitude, scene.amplitude);
        fi = rng.span(-scene.amplitude, scene.amplitude);
        ar = (fr * scene.cosine - fi * scene.sine) / 1024 + rng.span(-scene.noise, scene.noise);
        ai = (fr * scene.sine + fi * scene.cosine) / 1024 + rng.span(-scene.noise, scene.noise);
        return {clip16(ai), clip16(ar), clip16(fi), clip16(fr)};
      end
    endcase
  endfunction

  task automatic push_beat(logic [63:0] data, bit user, bit last, int gap = 0);
    beat_t beat;
    beat.data = data;
    beat.user = user;
    beat.last = last;
    beat.gap = gap;
    pending.push_back(beat);
    headers_pushed += user;
  endtask

  function automatic logic [63:0] header(logic [15:0] offset, logic [15:0] drift, bit strip_start);
    logic [63:0] data;
    data = rng.next();
    data[15:0] = offset;
    data[31:16] = drift;
    data[32] = strip_start;
    return data;
  endfunction

  task automatic send_tile(logic [15:0] offset, logic [15:0] drift, bit strip_start, scene_t scene,
                           int first_gap = 0, int gap = 0);
    push_beat(header(offset, drift, strip_start), 1, 0, first_gap);
    for (int k = 0; k < 512; k++)
      push_beat(pixel(scene, k / 16, k % 16), 0, k == 511, gap);
  endtask

  task automatic send_strip(int tiles, logic [15:0] offset, logic [15:0] drift, scene_t scene, int first_gap = 0,
                            int gap = 0);
    for (int t = 0; t < tiles; t++)
      send_tile(offset, drift, t == 0, scene, t == 0 ? first_gap : gap, gap);
  endtask

  // a tile whose look cells have the given phases
  task automatic send_phase_tile(logic [15:0] phases[32], bit strip_start);
    logic [63:0] looks[32];
    foreach (phases[i])
      looks[i] = phase_search::pixel(phases[i], 200);
    push_beat(header(16'h0000, 16'h0000, strip_start), 1, 0);
    for (int k = 0; k < 512; k++)
      push_beat(looks[4 * (k / 64) + (k % 16) / 4], 0, k == 511);
  endtask

  // pixel beats of a tile from beat first to beat last, tlast where asked
  task automatic send_pixels(int first, int last, int tlast_at, scene_t scene);
    for (int k = first; k <= last; k++)
      push_beat(pixel(scene, (k / 16) % 32, k % 16), 0, k == tlast_at, 0);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_sent();
    wait (pending.size() == 0 && !beat_active);
  endtask

  task automatic wait_headers(int count);
    wait (headers_accepted >= count);
  endtask

  task automatic drain(string label);
    longint start;
    wait_sent();
    start = cycle;
    while (model.expected.size() > 0 && cycle - start < 30000)
      @(posedge clk);
    if (model.expected.size() > 0)
      fail($sformatf("%s: %0d words never came, next look cell %0d", label, model.expected.size(),
                     model.expected[0].index));
    wait_cycles(64);
  endtask

  // configuration ring
  function automatic cfg_t make_cfg(logic [15:0] vel_scale, logic [15:0] disp_scale, logic [11:0] multiple,
                                    int tiles);
    cfg_t cfg;
    cfg.vel_scale = vel_scale;
    cfg.disp_scale = disp_scale;
    cfg.cfar_multiple = multiple;
    cfg.strip_tiles_m1 = 3'(tiles - 1);
    return cfg;
  endfunction

  function automatic logic [63:0] ring_value(cfg_t cfg, bit clear);
    logic [63:0] value;
    value = rng.next();
    value[15:0] = cfg.vel_scale;
    value[31:16] = cfg.disp_scale;
    value[43:32] = cfg.cfar_multiple;
    value[46:44] = cfg.strip_tiles_m1;
    value[47] = clear;
    return value;
  endfunction

  function automatic void expected_status(input realtime capture, output logic [15:0] value,
                                          output logic [15:0] care);
    value = '0;
    care = 16'hff80;
    if (capture >= loaded_settle_ns) begin
      care[0] = 1;
      value[0] = exp_cfg_loaded;
    end
    if (capture >= overrun_settle_ns) begin
      care[1] = 1;
      value[1] = exp_overrun;
    end
    // the acknowledge needs two ring_clk edges to pass the synchronizer, so busy shows in two captures
    if (capture >= last_load_ns + 1.0 && capture <= last_load_ns + 2 * RING_PERIOD + 1.0
        && busy_drop_ns < last_load_ns) begin
      care[2] = 1;
      value[2] = 1;
    end else if (capture >= last_load_ns + 5 * RING_PERIOD - 1.0 || capture >= busy_drop_ns + RING_PERIOD
                 && busy_drop_ns > last_load_ns) begin
      care[2] = 1;
      value[2] = 0;
    end
    if (core_in_reset && capture > core_reset_on_ns + 1.0) begin
      care[3] = 1;
      value[3] = 1;
    end else if (!core_in_reset && capture > core_reset_off_ns + clk_cycles(20) + 4 * RING_PERIOD) begin
      care[3] = 1;
      value[3] = 0;
    end
    if (capture >= flags_settle_ns) begin
      care[6:4] = '1;
      value[4] = model.err_header;
      value[5] = model.err_length;
      value[6] = model.err_strip;
    end
  endfunction

  function automatic string status_fields(logic [15:0] status);
    return $sformatf("loaded %b overrun %b busy %b core_reset %b header %b length %b strip %b", status[0], status[1],
                     status[2], status[3], status[4], status[5], status[6]);
  endfunction

  // Shift a value into the ring and check what comes out. With now set, the caller stands on a falling edge of
  // ring_clk and the first shift comes on the next rising edge.
  task automatic ring_shift_in(logic [63:0] value, bit check, string label, bit now = 0);
    logic [63:0] seen;
    realtime capture;
    logic [15:0] want;
    logic [15:0] care;
    for (int k = 0; k < 64; k++) begin
      if (k > 0 || !now)
        @(negedge ring_clk);
      if (k == 0)
        capture = $realtime - RING_PERIOD / 2.0;
      seen[k] = ring_sout;
      ring_load = 1'b0;
      ring_shift = 1'b1;
      ring_sin = value[k];
    end
    @(negedge ring_clk);
    ring_shift = 1'b0;
    ring_sin = 1'b0;
    if (((seen[47:0] ^ ring_image[47:0]) & ring_image_care) !== 48'h0)
      fail($sformatf("%s: ring register read back %h, expected %h with care %h", label, seen[47:0],
                     ring_image[47:0], ring_image_care));
    ring_image = value;
    ring_image_care = '1;
    if (check) begin
      expected_status(capture, want, care);
      status_checks++;
      if (((seen[63:48] ^ want) & care) !== 16'h0000)
        fail($sformatf("%s: status %b (%s), expected %b with care %b", label, seen[63:48],
                       status_fields(seen[63:48]), want, care));
    end
  endtask

  task automatic read_status(string label);
    ring_shift_in(ring_image, 1, label);
  endtask

  // bookkeeping of a load edge
  task automatic note_load(realtime at_ns, cfg_t cfg, bit clear);
    if (at_ns < last_load_ns + 5 * RING_PERIOD || core_in_reset
        || at_ns < core_reset_off_ns + clk_cycles(20) + 4 * RING_PERIOD)
      fail("bench: load pulsed while the ring may be busy or see the core in reset");
    push_event(at_ns, cfg, 1);
    last_load_ns = at_ns;
    exp_cfg_loaded = 1;
    loaded_settle_ns = at_ns + clk_cycles(12) + 4 * RING_PERIOD;
    if (clear) begin
      exp_overrun = 0;
      overrun_settle_ns = at_ns + 1.0;
      fork
        begin
          #(clk_cycles(10));
          model.clear_errors();
          flags_settle_ns = $realtime + 4 * RING_PERIOD;
        end
      join_none
    end
  endtask

  task automatic note_refused(realtime at_ns);
    exp_overrun = 1;
    overrun_settle_ns = at_ns + 1.0;
  endtask

  // pulse ring_load on the next ring edge
  task automatic ring_pulse(cfg_t cfg, bit clear, bit refused = 0);
    @(negedge ring_clk);
    ring_load = 1'b1;
    if (refused)
      note_refused($realtime + RING_PERIOD / 2.0);
    else
      note_load($realtime + RING_PERIOD / 2.0, cfg, clear);
    @(negedge ring_clk);
    ring_load = 1'b0;
  endtask

  task automatic load_set(cfg_t cfg, bit clear = 0, bit check = 1, int idle = 8);
    ring_shift_in(ring_value(cfg, clear), check, "load");
    ring_pulse(cfg, clear);
    repeat (idle) @(negedge ring_clk);
  endtask

  // An accepted load with clear, then another ring_load that busy must refuse: on the next ring_clk edge (kind 0),
  // on the edge after with the same bits (1) or with the bits moved by one shift (2), or on both edges (3). The
  // status is then read from the capture two edges after the load, where busy must still be set.
  task automatic load_and_retry(cfg_t cfg, int kind, string label);
    logic [63:0] value;
    value = ring_value(cfg, 1);
    ring_shift_in(value, 1, label);
    @(negedge ring_clk);
    ring_load = 1'b1;
    note_load($realtime + RING_PERIOD / 2.0, cfg, 1);
    @(negedge ring_clk);
    if (kind == 0 || kind == 3)
      note_refused($realtime + RING_PERIOD / 2.0);
    else
      ring_load = 1'b0;

    // bit 47 takes the status bit 0 captured on the load edge
    if (kind == 2) begin
      ring_shift = 1'b1;
      ring_sin = 1'(rng.range(2));
      ring_image[46:0] = value[47:1];
      ring_image_care[47] = 1'b0;
    end
    @(negedge ring_clk);
    ring_shift = 1'b0;
    ring_sin = 1'b0;
    if (kind == 0) begin
      ring_load = 1'b0;
      ring_shift_in(ring_image, 1, $sformatf("%s, busy", label));
    end else begin
      ring_load = 1'b1;
      note_refused($realtime + RING_PERIOD / 2.0);
      @(negedge ring_clk);
      ring_load = 1'b0;
      ring_shift_in(ring_image, 1, $sformatf("%s, busy", label), 1);
    end
  endtask

  // resets
  task automatic core_reset_pulse(int cycles);
    @(posedge clk);
    #(period_ns / 8.0);
    rst_n = 1'b0;
    core_in_reset = 1;
    core_reset_on_ns = $realtime;
    busy_drop_ns = $realtime;
    model.core_reset();
    read_cycle.delete();
    head_valid_cycle = -1;
    hold_pending = 0;
    push_event($realtime, CFG_RESET, 0);
    exp_cfg_loaded = 0;
    loaded_settle_ns = $realtime + 4 * RING_PERIOD;
    flags_settle_ns = $realtime + 4 * RING_PERIOD;
    #0.001;
    if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0)
      fail($sformatf("s_axis_tready %b m_axis_tvalid %b not low at once in core reset", s_axis_tready,
                     m_axis_tvalid));
    repeat (cycles) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    core_in_reset = 0;
    core_reset_off_ns = $realtime;
    release_checks = 2;
  endtask

  task automatic ring_reset_pulse(int cycles, bit poke_after);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_shift = 1'b0;
    ring_load = 1'b0;
    exp_overrun = 0;
    overrun_settle_ns = $realtime + RING_PERIOD;
    busy_drop_ns = $realtime;
    ring_image = '0;
    #1.0;
    if (ring_sout !== 1'b0)
      fail("ring_sout not 0 in ring reset");
    repeat (cycles) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    if (poke_after) begin
      // both edges after the release must be ignored, so neither load is offered nor refused
      ring_load = 1'b1;
      @(negedge ring_clk);
      @(negedge ring_clk);
      ring_load = 1'b0;
    end
    repeat (2) @(negedge ring_clk);
  endtask

  task automatic start();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_sin = 1'b0;
    ring_shift = 1'b0;
    ring_load = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    core_in_reset = 1;
    repeat (2) @(negedge clk);
    judging = 1;
    repeat (8) @(posedge clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    core_in_reset = 0;
    core_reset_off_ns = $realtime;
    release_checks = 2;
    repeat (12) @(negedge ring_clk);
  endtask

  // reader cycles lost to double advances before the fore read of beat k
  function automatic int reader_bubbles(logic [15:0] offset, logic [15:0] drift, int beat);
    int per_column;
    int in_column;
    per_column = double_advances(offset, drift) / 32;
    in_column = 0;
    for (int line = 1; line <= beat % 16; line++) begin
      if ((line_position(offset, drift, line) >>> 16) - (line_position(offset, drift, line - 1) >>> 16) == 2)
        in_column++;
    end
    return per_column * (beat / 16) + in_column;
  endfunction

  // figures
  function automatic int rate(int first, int last);
    return int'((1000 * (header_pixels[last] - header_pixels[first])) / (header_cycle[last] - header_cycle[first]));
  endfunction

  task automatic check_rate(string label, int first, int last, int bound);
    longint cycles;
    int tiles;
    cycles = header_cycle[last] - header_cycle[first];
    tiles = last - first;
    $display("%s: %0d cycles over %0d tiles, %0d pairs per 1000 cycles, bound %0d cycles per tile", label, cycles,
             tiles, rate(first, last), bound);
    if (cycles > longint'(bound) * tiles)
      fail($sformatf("%s: %0d cycles for %0d tiles, more than %0d each", label, cycles, tiles, bound));
  endtask

  task automatic window_figures(realtime from_ns, realtime to_ns);
    $display("FIGURE window_start_ns %0d", longint'(from_ns));
    $display("FIGURE window_end_ns %0d", longint'(to_ns));
  endtask

  // tests
  task automatic test_workload();
    cfg_t cfg;
    logic [15:0] offsets[3];
    int pairs;
    offsets = '{16'h0000, 16'h1800, 16'h2800};
    start();
    cfg = make_cfg(16'h1a3c, 16'h0d05, 12'h028, 5);
    load_set(cfg);
    latency_on = 1;

    // offsets 0, 1.5 and 2.5 samples at zero drift
    for (int group = 0; group < 3; group++) begin
      for (int t = 0; t < 5; t++)
        send_tile(offsets[group], 16'h0000, t == 0,
                  with_targets(clutter(1500, 0.4 + group), 32'(rng.next() & rng.next())));
    end
    drain("workload");

    for (int group = 0; group < 3; group++)
      check_rate($sformatf("offset group %0d", group), 5 * group + 1, 5 * group + 4, 513);
    pairs = rate(2, 14);
    $display("FIGURE pairs_per_kcycle %0d", pairs);
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("latency from %0d to %0d cycles", latency_min, latency_max);
    window_figures(header_ns[2], header_ns[14]);
    if (pairs < 998)
      fail($sformatf("throughput %0d pairs per 1000 cycles, below 998", pairs));
    if (latency_max > 34 || latency_max < 0)
      fail($sformatf("latency %0d cycles, above 34", latency_max));
  endtask

  task automatic test_quarter();
    cfg_t base;
    cfg_t first;
    cfg_t second;
    start();
    base = make_cfg(16'h0c40, 16'h1800, 12'h030, 2);
    first = make_cfg(16'h5a5a, 16'ha5a5, 12'h0a5, 4);
    second = make_cfg(16'h2f0d, 16'hf3c1, 12'h031, 2);
    load_set(base);

    // one valid beat in four
    for (int s = 0; s < 3; s++)
      send_strip(2, 16'(16'h0400 * s), 16'h0000, with_targets(clutter(1200, 1.1), 32'h0000_0410 << s), 3, 3);

    // two loads within tile 2, the third strip takes the second set
    // the status captured on the fifth ring edge after the first load must show busy clear
    wait_headers(3);
    wait_cycles(40);
    load_set(first, 0, 1, 4);
    load_set(second);
    if (headers_accepted != 3)
      fail("bench: both loads should fall within tile 2");
    drain("quarter");
    read_status("quarter end");
    window_figures(header_ns[1], header_ns[5]);
  endtask

  task automatic test_idle();
    cfg_t base;
    cfg_t later;
    realtime from_ns;
    start();
    base = make_cfg(16'h1000, 16'h0800, 12'h040, 2);
    later = make_cfg(16'h3123, 16'hf0f0, 12'h024, 2);
    load_set(base);
    read_status("idle start");

    // idle with the trunk running
    wait_cycles(16);
    from_ns = $realtime;
    wait_cycles(6000);
    window_figures(from_ns, $realtime);

    // load during idle, then traffic
    load_set(later);
    send_strip(2, 16'h0000, 16'h0000, clutter(1500, -0.5));
    send_strip(2, 16'h0000, 16'h0000, with_targets(clutter(1500, -0.5), 32'h0010_0001));
    drain("idle");
    read_status("idle end");
  endtask

  task automatic test_drift();
    cfg_t cfg;
    logic [15:0] offsets[6];
    logic [15:0] drifts[6];
    int tiles;
    offsets = '{16'h0000, 16'h0e66, 16'h0800, 16'he000, 16'h7fff, 16'h8000};
    drifts = '{16'hfc00, 16'h0400, 16'h4000, 16'h7fff, 16'h7fff, 16'h8000};
    start();
    cfg = make_cfg(16'h0f00, 16'h1100, 12'h02c, 2);
    load_set(cfg);

    // five tiles per header, strips of two
    tiles = 0;
    for (int group = 0; group < 6; group++) begin
      for (int t = 0; t < 5; t++) begin
        send_tile(offsets[group], drifts[group], tiles % 2 == 0,
                  with_targets(clutter(1400, 0.3 * group), 32'h0100_0000 >> t));
        tiles++;
      end
    end
    drain("drift");

    for (int group = 0; group < 6; group++) begin
      int advances;
      int bound;
      advances = double_advances(offsets[group], drifts[group]);
      bound = advances + 512 > 513 ? advances + 512 : 513;
      check_rate($sformatf("offset %h drift %h, %0d double advances", offsets[group], drifts[group], advances),
                 5 * group + 2, 5 * group + 4, bound);
    end
    $display("FIGURE drift_pairs_per_kcycle %0d", rate(1, 4));
  endtask

  task automatic test_holds();
    cfg_t cfg;
    start();
    cfg = make_cfg(16'h2000, 16'h0c00, 12'h026, 4);
    load_set(cfg);
    idle_garbage = 1;

    // Reader gaps before block 0 of a tile: at zero drift the reader waits one cycle for every tile, and a pause
    // of g cycles before a header makes that gap g + 1
    for (int tile = 0; tile < 12; tile++)
      send_tile(16'h0000, 16'h0000, tile % 4 == 0, with_targets(clutter(1500, 2.0), 32'h0001_0001 << tile), tile);
    drain("tile gaps");

    // Reader holds at column starts. The output is stalled from a tile's first words on and released at a phase
    // that moves by one cycle from tile to tile, so holds of 1 to 11 cycles come at the column where the FIFO and
    // the tail first hold nine words. A pause before each header keeps the reader waiting for every tile, so its
    // schedule is known. The last twelve tiles, at a drift of nearly half a sample, have double advances on
    // every odd line from line 3, and so in the 13 cycles before every group boundary.
    bursts_done = 0;
    fork
      begin
        for (int tile = 12; tile < 36; tile++) begin
          longint first_read;
          longint release_at;
          wait (tile_end_cycle.size() > tile);
          first_read = tile_end_cycle[tile] + READ_START;
          if (tile < 24)
            release_at = first_read + 208 + tile - 24;
          else
            release_at = first_read + 192 + reader_bubbles(16'h0000, 16'h7fff, 192) + tile - 16;
          while (cycle < first_read + 30)
            @(posedge clk);
          burst_hold = 1;
          while (cycle < release_at)
            @(posedge clk);
          burst_hold = 0;
        end
        bursts_done = 1;
      end
    join_none
    for (int tile = 12; tile < 36; tile++)
      send_tile(16'h0000, tile < 24 ? 16'h0000 : 16'h7fff, tile % 4 == 0,
                with_targets(clutter(1500, 2.0), 32'h0001_0001 << (tile % 16)), tile <= 24 ? 120 : 350);
    wait (bursts_done);
    drain("release sweep");

    // random stalls
    bursts_on = 1;
    bursts_done = 0;
    fork
      begin
        while (bursts_on) begin
          wait_cycles(rng_stall.span(40, 120));
          burst_hold = 1;
          wait_cycles(rng_stall.span(150, 260));
          burst_hold = 0;
        end
        bursts_done = 1;
      end
    join_none
    for (int s = 0; s < 2; s++)
      send_strip(4, s < 1 ? 16'h0e66 : 16'h0ccd, 16'h0400, with_targets(clutter(1500, 2.0), 32'h8000_0001 << s));
    wait_sent();
    bursts_on = 0;
    wait (bursts_done);

    // long back-pressure, the input must be held off
    ready_low_seen = 0;
    ready_hold = 1;
    send_strip(4, 16'h0000, 16'h0000, clutter(1500, 2.0));
    wait_cycles(3000);
    if (!ready_low_seen)
      fail("s_axis_tready stayed high through 3000 cycles of m_axis back-pressure");
    ready_hold = 0;

    // short back-pressure
    ready_random_pct = 30;
    send_strip(4, 16'h1234, 16'hff00, with_targets(clutter(1500, 2.0), 32'h0000_8000));
    drain("holds");
    ready_random_pct = 0;
  endtask

  task automatic test_resets();
    cfg_t set_a, set_b, set_c, set_d, set_e, set_f, set_g, set_h, set_i, set_j;
    scene_t scene;
    scene = with_targets(clutter(1500, -1.2), 32'h0400_0080);
    set_a = make_cfg(16'h1800, 16'h0a00, 12'h02a, 2);
    set_b = make_cfg(16'h0b00, 16'h1c00, 12'h030, 2);
    set_c = make_cfg(16'h0a11, 16'h1e22, 12'h022, 2);
    set_d = make_cfg(16'h1a11, 16'h0e22, 12'h026, 2);
    set_e = make_cfg(16'h1311, 16'h1322, 12'h02e, 2);
    set_f = make_cfg(16'h2311, 16'h0322, 12'h028, 2);
    set_g = make_cfg(16'h7000, 16'h7000, 12'h001, 1);
    set_h = make_cfg(16'h0d00, 16'h0e00, 12'h029, 2);
    set_i = make_cfg(16'h6000, 16'h6000, 12'h002, 1);
    set_j = make_cfg(16'h0e80, 16'h0f80, 12'h027, 2);
    start();

    // core reset mid-tile after one load; the rest of the tile and its strip are dropped
    load_set(set_a);
    send_strip(2, 16'h0000, 16'h0000, scene);
    send_strip(2, 16'h0000, 16'h0000, scene);
    wait_headers(3);
    wait (pixels_accepted >= 2 * 512 + 200);
    core_reset_pulse(4);

    // the reset values take the next strip; a ring reset after one load must not reapply the held set
    send_strip(8, 16'h0000, 16'h0000, scene);
    wait_headers(6);

    // the leftover pixel beats of the cut tile have no tile open, so the status must show err_header
    if (!model.err_header)
      fail("bench: no pixel beats of the cut tile came after the core reset");
    ring_reset_pulse(3, 1);
    repeat (8) @(negedge ring_clk);
    read_status("after ring reset with one load");
    wait_headers(9);
    load_set(set_b);
    send_strip(2, 16'h0000, 16'h0000, scene);
    wait_headers(13);
    load_set(set_c);
    send_strip(2, 16'h0000, 16'h0000, scene);
    send_strip(2, 16'h0000, 16'h0000, scene);

    // ring reset after two loads, mid-strip
    wait_headers(16);
    ring_reset_pulse(2, 0);
    read_status("after ring reset with two loads");
    wait_sent();

    // core reset after two loads, long enough to read the status and to be refused a load
    load_set(set_d);
    load_set(set_e);
    send_strip(2, 16'h0000, 16'h0000, scene);
    send_strip(2, 16'h0000, 16'h0000, scene);
    wait_headers(22);
    wait (pixels_accepted >= 21 * 512 + 100);
    fork
      core_reset_pulse(400);
      begin
        repeat (8) @(negedge ring_clk);
        read_status("in core reset");
        ring_pulse(set_g, 0, 1);
      end
    join
    repeat (12) @(negedge ring_clk);
    load_set(set_f);
    send_strip(2, 16'h0000, 16'h0000, scene);
    drain("after the long core reset");
    read_status("after the long core reset");

    // core reset while a load is outstanding, before the core has seen it
    ring_shift_in(ring_value(set_g, 0), 1, "load before reset");
    fork
      ring_pulse(set_g, 0);
      begin
        @(posedge ring_load);
        #(RING_PERIOD / 2.0 + 20.0);
        core_reset_pulse(3);
      end
    join
    repeat (14) @(negedge ring_clk);
    read_status("after reset during a load");
    load_set(set_h, 1);
    send_strip(2, 16'h0000, 16'h0000, scene);
    drain("after reset during a load");

    // core reset after the core has taken the load, before the ring has seen the acknowledge
    ring_shift_in(ring_value(set_i, 0), 1, "load before late reset");
    fork
      ring_pulse(set_i, 0);
      begin
        @(posedge ring_load);
        #(RING_PERIOD / 2.0 + 100.0);
        core_reset_pulse(3);
      end
    join
    repeat (14) @(negedge ring_clk);
    read_status("after late reset during a load");
    load_set(set_j);
    send_strip(2, 16'h0000, 16'h0000, scene);
    send_strip(2, 16'h0000, 16'h0000, scene);
    drain("resets");
    read_status("resets end");

    // core reset with words waiting in the output FIFO and m_axis_tready low; nothing of them may come out later
    ready_hold = 1;
    send_strip(2, 16'h0000, 16'h0000, scene);
    wait_sent();
    wait_cycles(100);
    if (m_axis_tvalid !== 1'b1)
      fail("bench: no word waits on m_axis before the reset");
    core_reset_pulse(3);
    wait_cycles(40);
    ready_hold = 0;
    wait_cycles(400);
    repeat (16) @(negedge ring_clk);
    load_set(set_j);
    send_strip(2, 16'h0000, 16'h0000, scene);
    drain("reset with a full FIFO");
    read_status("reset with a full FIFO");
  endtask

  task automatic test_updates();
    cfg_t sets[11];
    int tiles[10];
    int triggers[10];
    int at;
    sets[0] = make_cfg(16'h1000, 16'h1000, 12'h028, 2);
    sets[1] = make_cfg(16'h1800, 16'h0900, 12'h028, 2);
    sets[2] = make_cfg(16'h0c00, 16'h1300, 12'h028, 3);
    sets[3] = make_cfg(16'h0c00, 16'h1300, 12'h020, 3);
    sets[4] = make_cfg(16'h0c00, 16'hf000, 12'h020, 3);
    sets[5] = make_cfg(16'h2100, 16'h0500, 12'h034, 1);
    sets[6] = make_cfg(16'h1100, 16'h0600, 12'h024, 1);
    sets[7] = make_cfg(16'h0900, 16'h0700, 12'h02c, 8);
    sets[8] = make_cfg(16'h1200, 16'h0800, 12'h028, 4);
    sets[9] = make_cfg(16'h7fff, 16'h7fff, 12'h001, 2);
    sets[10] = make_cfg(16'h1300, 16'h0a00, 12'h02a, 4);
    tiles = '{2, 2, 3, 3, 3, 1, 1, 8, 4, 4};

    // tile whose header triggers each load, so that loads land at every position of a strip
    triggers = '{0, 3, 4, 8, 12, 13, 14, 20, 23, 25};
    start();
    load_set(sets[0]);
    at = 0;
    for (int s = 0; s < 10; s++)
      send_strip(tiles[s], 16'h0200, 16'h0000, with_targets(clutter(1500, 0.9), 32'h0002_0000 >> s));
    for (int k = 0; k < 10; k++) begin
      ring_shift_in(ring_value(sets[k + 1], 0), 1, $sformatf("update %0d", k + 1));
      wait_headers(triggers[k] + 1);
      wait_cycles(150);
      ring_pulse(sets[k + 1], 0);
      repeat (5) @(negedge ring_clk);
    end
    drain("updates");
    if (model.strips != 10)
      fail($sformatf("bench: %0d strips instead of 10", model.strips));
    read_status("updates");

    // a strip start accepted just before a load edge keeps the old set
    ring_shift_in(ring_value(sets[5], 0), 1, "update before edge");
    at = headers_accepted;
    send_strip(4, 16'h0000, 16'h0000, with_targets(clutter(1500, 0.9), 32'h0000_0100));
    wait (headers_accepted > at);
    ring_pulse(sets[5], 0);
    wait_sent();
    send_strip(1, 16'h0000, 16'h0000, clutter(1500, 0.9));
    wait_sent();

    // a strip start accepted 12 cycles after a load edge takes the new set
    ring_shift_in(ring_value(sets[0], 0), 1, "update after edge");
    wait_cycles(64);
    fork
      ring_pulse(sets[0], 0);
      begin
        @(posedge ring_load);
        @(posedge ring_clk);
        send_strip(2, 16'h0000, 16'h0000, with_targets(clutter(1500, 0.9), 32'h0000_0100), 11);
      end
    join
    drain("updates");
    if (model.strips != 13)
      fail($sformatf("bench: %0d strips instead of 13", model.strips));
    read_status("updates end");

    // Loads retried one and two ring_clk edges later are refused and the first set is used. Each kind comes
    // twice in a row, so once at each parity of the acknowledge toggle.
    for (int k = 0; k < 8; k++) begin
      cfg_t retried;
      retried = make_cfg(16'(16'h0a00 + 16'h0180 * k), 16'(16'h1400 - 16'h0100 * k), 12'(12'h024 + k), 1 + k % 2);
      load_and_retry(retried, k / 2, $sformatf("retry %0d", k));
      repeat (6) @(negedge ring_clk);
      read_status($sformatf("retry %0d refused", k));
      send_strip(1 + k % 2, 16'h0000, 16'h0000, with_targets(clutter(1500, 0.9), 32'h0000_0101 << k));
      drain($sformatf("retry %0d", k));
    end
    read_status("retries end");
  endtask

  // One strip start placed at a given clk edge around a load edge: offset k is the k-th clk rising edge after the
  // accepting ring_clk edge, and offsets of 0 and below come at or before it.
  task automatic window_strip(int offset, cfg_t next, scene_t scene, inout int first_new, inout int last_old);
    realtime load_edge;
    realtime first_rise;
    realtime header_at;
    real after;
    longint start;
    int old_misses;
    int new_misses;
    int differing;
    bit took_new;
    bit due_new;
    string used;
    string strip;

    ring_shift_in(ring_value(next, 0), 1, $sformatf("window offset %0d", offset));
    set_at($realtime, window_old, window_either);
    window_new = next;
    window_model = new model;
    window_header_ns = -1.0;
    window_on = 1;

    // ring_shift_in returns on a ring_clk fall, ring_pulse raises ring_load on the next one
    if (ring_clk !== 1'b0)
      fail("bench: window sweep not on a ring_clk fall");
    load_edge = $realtime + 1.5 * RING_PERIOD;
    first_rise = clk_rise_ns + period_ns * ($floor((load_edge - clk_rise_ns) / period_ns) + 1.0);
    header_at = first_rise + (offset - 1) * period_ns;

    // the driver takes a beat on the clk fall after it is queued
    fork
      ring_pulse(next, 0);
      begin
        #(header_at - 0.875 * period_ns - $realtime);
        send_strip(2, 16'h0000, 16'h0000, scene);
      end
    join
    if (set_events[set_events.size() - 1].at != load_edge)
      fail($sformatf("bench: window load edge at %0t ns, planned %0t ns", set_events[set_events.size() - 1].at,
                     load_edge));

    wait_sent();
    start = cycle;
    while (window_words.size() < model.expected.size() && cycle - start < 30000)
      @(posedge clk);
    wait_cycles(64);
    after = (window_header_ns - load_edge) / period_ns;
    if (window_header_ns < header_at - 0.01 || window_header_ns > header_at + 0.01)
      fail($sformatf("bench: window offset %0d header accepted at %0t ns, planned %0t ns", offset,
                     window_header_ns, header_at));

    // compare the whole strip with both sets
    old_misses = 0;
    new_misses = 0;
    differing = 0;
    if (window_words.size() != model.expected.size() || window_model.expected.size() != model.expected.size()) begin
      fail($sformatf("window offset %0d: %0d words, expected %0d", offset, window_words.size(),
                     model.expected.size()));
      old_misses = 1;
      new_misses = 1;
    end else begin
      foreach (window_words[i]) begin
        if (model.expected[i].word != window_model.expected[i].word)
          differing++;
        if (window_words[i] !== model.expected[i].word || window_lasts[i] !== model.expected[i].last)
          old_misses++;
        if (window_words[i] !== window_model.expected[i].word || window_lasts[i] !== window_model.expected[i].last)
          new_misses++;
      end
    end
    words_seen += window_words.size();
    if (differing < window_words.size() / 2)
      fail($sformatf("bench: window offset %0d: only %0d of %0d words tell the two sets apart", offset, differing,
                     window_words.size()));
    took_new = old_misses != 0 && new_misses == 0;
    due_new = !window_either && window_due == window_new;
    strip = $sformatf("cfg_window: strip at offset %0d (%.2f cycles after the load edge)", offset, after);
    if (old_misses != 0 && new_misses != 0)
      fail($sformatf("%s matches neither set whole, %0d words differ from the old set and %0d from the new one",
                     strip, old_misses, new_misses));
    else if (due_new && !took_new)
      fail($sformatf("%s used the old set, the new one is due", strip));
    else if (!window_either && !due_new && took_new)
      fail($sformatf("%s used the new set, the old one is due", strip));
    used = took_new ? "new set" : "old set";
    if (window_either)
      used = {used, ", either allowed"};
    $display("cfg_window offset %0d, %.2f cycles after the load edge: %s", offset, after, used);
    if (took_new && offset < first_new)
      first_new = offset;
    if (!took_new && offset > last_old)
      last_old = offset;

    // go on with the model of the set that was used
    window_on = 0;
    if (took_new)
      model = window_model;
    model.expected.delete();
    read_cycle.delete();
    window_words.delete();
    window_lasts.delete();
  endtask

  // Strip starts at every clk edge from 3 before to 13 after a load edge, in two passes that meet the load edge at
  // other clk phases. The two sets share the strip length, so both models keep the same strips, and differ in
  // every other field.
  localparam int WINDOW_FIRST = -3;
  localparam int WINDOW_LAST = 13;

  task automatic test_cfg_window(bit fresh);
    cfg_t sets[2];
    int first_new;
    int last_old;
    sets[0] = make_cfg(16'h1400, 16'h0c00, 12'h028, 2);
    sets[1] = make_cfg(16'hec00, 16'h1a00, 12'h034, 2);
    if (fresh)
      start();

    // a first strip, so that every strip of the sweep has a reference
    load_set(sets[0]);
    send_strip(2, 16'h0000, 16'h0000, with_targets(clutter(1500, 0.2), 32'h0000_0100));
    drain("window start");

    first_new = WINDOW_LAST + 1;
    last_old = WINDOW_FIRST - 1;
    for (int pass = 0; pass < 2; pass++) begin
      for (int offset = WINDOW_FIRST; offset <= WINDOW_LAST; offset++) begin
        int step;
        step = pass * (WINDOW_LAST - WINDOW_FIRST + 1) + offset - WINDOW_FIRST;
        window_strip(offset, sets[(step + 1) % 2], with_targets(clutter(1500, 0.2 + 0.7 * (step + 1)),
                     32'h0001_0100 << (step % 16)), first_new, last_old);
      end
    end
    read_status("window end");
    $display("FIGURE cfg_window_strips %0d", 2 * (WINDOW_LAST - WINDOW_FIRST + 1));
    $display("FIGURE cfg_window_last_old_offset %0d", last_old);
    $display("FIGURE cfg_window_first_new_offset %0d", first_new);
  endtask

  task automatic test_target();
    cfg_t two;
    cfg_t one;
    scene_t sea;
    scene_t ship;
    scene_t bright;
    two = make_cfg(16'h1700, 16'h0b00, 12'h040, 2);
    one = make_cfg(16'h1500, 16'h0c00, 12'h040, 1);
    sea = clutter(1500, 0.25);
    start();

    // a ship filling look cells 1 and 45 over three strips, continuous input
    load_set(two);
    send_strip(2, 16'h0000, 16'h0000, sea);
    ship = sea;
    ship.targets = 32'h0000_0002;
    for (int s = 0; s < 3; s++) begin
      send_tile(16'h0000, 16'h0000, 1, ship);
      send_tile(16'h0000, 16'h0000, 0, with_targets(sea, 32'h0000_2000));
    end
    send_strip(2, 16'h0000, 16'h0000, sea);
    drain("target, two tiles");

    // the same with one tile per strip, with and without a pause between strips
    load_set(one);
    send_strip(1, 16'h0000, 16'h0000, sea);
    for (int s = 0; s < 3; s++)
      send_strip(1, 16'h0000, 16'h0000, ship, s == 1 ? 0 : 20);
    send_strip(1, 16'h0000, 16'h0000, sea, 20);
    send_strip(1, 16'h0000, 16'h0000, sea);

    // everything bright but the last block, so the fallback totals are zero
    bright = with_targets(sea, 32'h0fff_ffff);
    send_strip(1, 16'h0000, 16'h0000, bright, 20);
    send_strip(1, 16'h0000, 16'h0000, sea);
    send_strip(1, 16'h0000, 16'h0000, sea);
    send_strip(1, 16'h0000, 16'h0000, bright);
    send_strip(1, 16'h0000, 16'h0000, sea, 20);
    drain("target");
  endtask

  // Outcome of one malformed case as the packet table gives it, worked out by hand: the flags (strip, length,
  // header), the tiles kept since the last case and the reference of the last strip. This guards the model.
  task automatic case_outcome(string label, inout int mark, input logic [2:0] flags, input int tiles,
                              input bit reference);
    if ({model.err_strip, model.err_length, model.err_header} != flags)
      fail($sformatf("bench: %s sets flags %b, expected %b", label,
                     {model.err_strip, model.err_length, model.err_header}, flags));
    if (model.kept_tiles - mark != tiles)
      fail($sformatf("bench: %s keeps %0d tiles, expected %0d", label, model.kept_tiles - mark, tiles));
    if (model.strip_reference != reference)
      fail($sformatf("bench: %s leaves the last strip with reference %b, expected %b", label,
                     model.strip_reference, reference));
    mark = model.kept_tiles;
  endtask

  task automatic test_malformed();
    cfg_t cfg;
    cfg_t refused;
    scene_t sea;
    int mark;
    sea = clutter(1500, -0.8);
    cfg = make_cfg(16'h1900, 16'h0d00, 12'h02a, 2);
    refused = make_cfg(16'h0e00, 16'h0a00, 12'h02b, 2);
    start();
    load_set(cfg);
    idle_garbage = 1;
    send_strip(2, 16'h0000, 16'h0000, sea);
    drain("malformed start");
    mark = model.kept_tiles;
    read_status("no errors");

    // pixel beats with no tile open
    push_beat(pixel(sea, 0, 0), 0, 0);
    push_beat(pixel(sea, 0, 1), 0, 1);
    push_beat(pixel(sea, 0, 2), 0, 0);
    send_strip(2, 16'h0000, 16'h0000, sea);
    drain("stray pixels");
    case_outcome("stray pixels", mark, 3'b001, 2, 1);
    read_status("stray pixels");
    load_set(cfg, 1);
    read_status("cleared after stray pixels");

    // header while a tile is open
    push_beat(header(16'h0000, 16'h0000, 1), 1, 0);
    send_pixels(0, 99, -1, sea);
    send_strip(2, 16'h0000, 16'h0000, sea);
    drain("early header");
    case_outcome("early header", mark, 3'b001, 2, 1);
    read_status("early header");
    load_set(cfg, 1);
    read_status("cleared after early header");

    // tlast before the 512th pixel, then the tile again
    send_tile(16'h0000, 16'h0000, 1, sea);
    push_beat(header(16'h0000, 16'h0000, 0), 1, 0);
    send_pixels(0, 299, 299, sea);
    send_tile(16'h0000, 16'h0000, 0, sea);
    drain("early tlast");
    case_outcome("early tlast", mark, 3'b010, 2, 1);
    read_status("early tlast");
    load_set(cfg, 1);
    read_status("cleared after early tlast");

    // no tlast on the 512th pixel, kept
    push_beat(header(16'h0000, 16'h0000, 1), 1, 0);
    send_pixels(0, 511, -1, sea);
    send_tile(16'h0000, 16'h0000, 0, sea);
    drain("missing tlast");
    case_outcome("missing tlast", mark, 3'b010, 2, 1);
    read_status("missing tlast");
    load_set(cfg, 1);
    read_status("cleared after missing tlast");

    // tlast on a header
    push_beat(header(16'h0000, 16'h0000, 1), 1, 1);
    send_strip(2, 16'h0000, 16'h0000, sea);
    drain("header with tlast");
    case_outcome("header with tlast", mark, 3'b010, 2, 1);
    read_status("header with tlast");
    load_set(cfg, 1);
    read_status("cleared after header with tlast");

    // strip start on the second tile: the strip ends short and the new one has no reference
    send_tile(16'h0000, 16'h0000, 1, sea);
    send_strip(2, 16'h0000, 16'h0000, sea);
    send_strip(2, 16'h0000, 16'h0000, sea);
    drain("early strip start");
    case_outcome("early strip start", mark, 3'b100, 5, 1);
    read_status("early strip start");
    load_set(cfg, 1);
    read_status("cleared after early strip start");

    // strip start missing on the first tile: tiles are dropped until the next strip start
    send_tile(16'h0000, 16'h0000, 0, sea);
    send_tile(16'h0000, 16'h0000, 0, sea);
    send_strip(2, 16'h0000, 16'h0000, sea);
    drain("missing strip start");
    case_outcome("missing strip start", mark, 3'b100, 2, 1);
    read_status("missing strip start");
    load_set(cfg, 1);
    read_status("cleared after missing strip start");

    // strip start clear on an expected first tile that is then cut sets err_strip all the same
    push_beat(header(16'h0000, 16'h0000, 0), 1, 0);
    send_pixels(0, 299, 299, sea);
    send_strip(2, 16'h0000, 16'h0000, sea);
    drain("cut tile without strip start");
    case_outcome("cut tile without strip start", mark, 3'b110, 2, 1);
    read_status("cut tile without strip start");
    load_set(cfg, 1);
    read_status("cleared after cut tile without strip start");

    push_beat(header(16'h0000, 16'h0000, 0), 1, 0);
    send_pixels(0, 99, -1, sea);
    send_strip(2, 16'h0000, 16'h0000, sea);
    drain("tile without strip start cut by a header");
    case_outcome("tile without strip start cut by a header", mark, 3'b101, 2, 1);
    read_status("tile without strip start cut by a header");
    load_set(cfg, 1);
    read_status("cleared after tile without strip start cut by a header");

    // a header with tlast is dropped before the strip rules, whatever its strip start bit
    push_beat(header(16'h0000, 16'h0000, 0), 1, 1);
    send_strip(2, 16'h0000, 16'h0000, sea);
    send_tile(16'h0000, 16'h0000, 1, sea);
    push_beat(header(16'h0000, 16'h0000, 1), 1, 1);
    send_tile(16'h0000, 16'h0000, 0, sea);
    send_strip(2, 16'h0000, 16'h0000, sea);
    drain("dropped headers");
    case_outcome("dropped headers", mark, 3'b010, 6, 1);
    read_status("dropped headers");
    load_set(cfg, 1);
    read_status("cleared after dropped headers");

    // a load while busy is refused and sets overrun, which a later clear removes
    // the second edge of a two-cycle ring_load pulse comes while busy
    ring_shift_in(ring_value(refused, 0), 1, "load before refused");
    @(negedge ring_clk);
    ring_load = 1'b1;
    note_load($realtime + RING_PERIOD / 2.0, refused, 0);
    @(negedge ring_clk);
    note_refused($realtime + RING_PERIOD / 2.0);
    read_status("busy after load");
    repeat (6) @(negedge ring_clk);
    read_status("overrun");
    send_strip(2, 16'h0000, 16'h0000, sea);
    drain("after refused load");
    case_outcome("after refused load", mark, 3'b000, 2, 1);
    load_set(cfg, 1);
    read_status("overrun cleared");

    // A mid-strip strip start whose tile is cut by an early tlast ends the strip short. The next tile, without
    // strip start, comes where a first tile is expected, so it and the one after are dropped. The strip that
    // follows has no reference, because the strip before it was cut short.
    send_tile(16'h0000, 16'h0000, 1, sea);
    push_beat(header(16'h0000, 16'h0000, 1), 1, 0);
    send_pixels(0, 299, 299, sea);
    send_tile(16'h0000, 16'h0000, 0, sea);
    send_tile(16'h0000, 16'h0000, 0, sea);
    send_strip(2, 16'h0000, 16'h0000, sea);
    drain("cut strip start in mid-strip");
    case_outcome("cut strip start in mid-strip", mark, 3'b110, 3, 0);
    read_status("cut strip start in mid-strip");
    load_set(cfg, 1);
    read_status("cleared after cut strip start in mid-strip");

    // the same with the tile cut by the next header, which is then the expected first tile
    send_tile(16'h0000, 16'h0000, 1, sea);
    push_beat(header(16'h0000, 16'h0000, 1), 1, 0);
    send_pixels(0, 99, -1, sea);
    send_tile(16'h0000, 16'h0000, 0, sea);
    send_tile(16'h0000, 16'h0000, 0, sea);
    send_strip(2, 16'h0000, 16'h0000, sea);
    drain("strip start cut by a header");
    case_outcome("strip start cut by a header", mark, 3'b101, 3, 0);
    read_status("strip start cut by a header");
    load_set(cfg, 1);
    read_status("cleared after strip start cut by a header");

    // A strip start at the expected first tile whose tile is cut leaves a first tile expected, so the next two
    // tiles are dropped. No strip began, so the strip that follows keeps its reference.
    push_beat(header(16'h0000, 16'h0000, 1), 1, 0);
    send_pixels(0, 199, 199, sea);
    send_tile(16'h0000, 16'h0000, 0, sea);
    send_tile(16'h0000, 16'h0000, 0, sea);
    send_strip(2, 16'h0000, 16'h0000, sea);
    drain("cut first tile");
    case_outcome("cut first tile", mark, 3'b110, 2, 1);
    read_status("cut first tile");
    load_set(cfg, 1);
    read_status("cleared after cut first tile");

    // The same from the dropping that a missing strip start began, with the flags cleared in between. The cut
    // strip start ends the dropping, so the tile without strip start after it sets err_strip again.
    send_tile(16'h0000, 16'h0000, 0, sea);
    drain("dropping before a cut strip start");
    case_outcome("dropping before a cut strip start", mark, 3'b100, 0, 1);
    load_set(cfg, 1);
    read_status("cleared while dropping");
    push_beat(header(16'h0000, 16'h0000, 1), 1, 0);
    send_pixels(0, 99, 99, sea);
    send_tile(16'h0000, 16'h0000, 0, sea);
    send_strip(2, 16'h0000, 16'h0000, sea);
    drain("cut strip start while dropping");
    case_outcome("cut strip start while dropping", mark, 3'b110, 2, 1);
    read_status("cut strip start while dropping");
    load_set(cfg, 1);
    read_status("cleared after cut strip start while dropping");
  endtask

  task automatic test_saturate();
    cfg_t wide;
    cfg_t full;
    cfg_t big;
    scene_t maximum;
    scene_t opposite;
    scene_t interp;
    scene_t noise;
    scene_t tiny;
    scene_t faint;
    wide = make_cfg(16'h7fff, 16'h8000, 12'h040, 2);
    full = make_cfg(16'h8000, 16'h7fff, 12'hfff, 2);
    big = make_cfg(16'h6000, 16'h9000, 12'h040, 8);
    maximum = of_kind(KIND_MIN);
    opposite = of_kind(KIND_OPPOSITE);
    interp = of_kind(KIND_INTERP);
    noise = of_kind(KIND_FULL);
    faint = of_kind(KIND_TINY);
    start();

    // interferogram and interpolator saturation
    load_set(wide);
    send_tile(16'h0000, 16'h0000, 1, maximum);
    send_tile(16'h0800, 16'h0000, 0, interp);
    send_tile(16'h0000, 16'h0000, 1, opposite);
    send_tile(16'h0800, 16'h1000, 0, interp);
    send_strip(2, 16'h0000, 16'h0000, faint);
    drain("saturation");

    // random full-scale data
    load_set(full);
    for (int s = 0; s < 3; s++) begin
      logic [15:0] offset;
      logic [15:0] drift;
      offset = 16'(rng.next());
      drift = 16'(rng.next());
      send_strip(2, offset, drift, noise);
    end
    drain("full scale");

    // largest strip totals: a look cell masked in a strip of full-scale pixels takes the fallback
    load_set(big);
    tiny = with_targets(maximum, 32'h0000_0020);
    tiny.target_amplitude = 2;
    for (int t = 0; t < 8; t++)
      send_tile(16'h0000, 16'h0000, t == 0, t == 3 ? tiny : maximum);
    for (int s = 0; s < 2; s++) begin
      for (int t = 0; t < 8; t++)
        send_tile(16'h0000, 16'h0000, t == 0, maximum);
    end
    send_tile(16'h0000, 16'h0000, 1, opposite);
    for (int t = 1; t < 8; t++)
      send_tile(16'h0000, 16'h0000, 0, t == 3 ? noise : opposite);
    drain("saturate");
    tie_strips();
  endtask

  // Phases that put velocity or displacement on a rounding tie. With vs = +-2^(11 - j) and ds = +-2^j, a phase of
  // 2^j times an odd number ties the velocity, and a phase near an odd multiple of 4096 gives an odd multiple of
  // 2^(11 - j) as velocity, which ties the displacement. Phases of exactly +-2^j and +-4096 make a single bit of
  // the phase or the velocity carry the tie. The CORDIC angles add up to an even number, so every phase is even
  // and j = 0 has no velocity tie.
  function automatic void tie_phases(int j, output logic [15:0] phases[32]);
    int unit;
    int fixed[16];
    unit = j == 0 ? 2 : 1 << j;
    fixed = '{unit, -unit, 3 * unit, -3 * unit, 4096, -4096, 12288, -12288, 4096 + unit, -4096 - unit, unit - 2,
              2 - unit, unit + 2, -unit - 2, 28672, -28672};
    foreach (fixed[i])
      phases[i] = 16'(fixed[i]);
    for (int i = 16; i < 32; i++) begin
      int value;
      if (i % 2 == 0)
        value = (2 * rng.range((32767 / unit + 1) / 2) + 1) * unit;
      else
        value = (2 * rng.range(4) + 1) * 4096 + (unit > 4 ? 2 * rng.span(1 - unit / 4, unit / 4 - 1) : 0);
      phases[i] = 16'(rng.range(2) ? value : -value);
    end
  endfunction

  // Rounding ties of the velocity and displacement, in strips that alternate between one and two tiles so that
  // none has a reference and the clutter phase is 0.
  task automatic tie_strips();
    int strip;
    strip = 0;
    for (int j = 0; j < 12; j++) begin
      for (int sign = 0; sign < 2; sign++) begin
        cfg_t cfg;
        int tiles;
        tiles = 1 + strip % 2;
        cfg = make_cfg(16'(sign ? -(1 << (11 - j)) : 1 << (11 - j)), 16'(sign ? -(1 << j) : 1 << j), 12'h040, tiles);
        load_set(cfg);
        for (int t = 0; t < tiles; t++) begin
          logic [15:0] phases[32];
          tie_phases(j, phases);
          send_phase_tile(phases, t == 0);
        end
        wait_headers(headers_pushed);
        strip++;
      end
    end

    // velocity exactly 32 and ds = -64, so that the displacement product is -2048
    begin
      logic [15:0] phases[32];
      int fixed[32];
      fixed = '{504, 512, 518, 520, 502, -504, -512, -518, -520, 8, -8, 24, -24, 1536, -1536, 0, 16, -16, 6, -6, 10,
                -10, 1024, -1024, 1544, -1544, 1528, -1528, 2048, -2048, 4096, -4096};
      foreach (fixed[i])
        phases[i] = 16'(fixed[i]);
      load_set(make_cfg(16'h0100, 16'hffc0, 12'h040, 1));
      send_phase_tile(phases, 1);
    end
    drain("rounding ties");
  endtask

  // constrained-random traffic
  function automatic cfg_t random_cfg();
    cfg_t cfg;
    int pick;
    cfg.vel_scale = rng.range(4) == 0 ? (rng.range(2) ? 16'h7fff : 16'h8000) : 16'(rng.span(-12000, 12000));
    cfg.disp_scale = rng.range(4) == 0 ? (rng.range(2) ? 16'h7fff : 16'h8000) : 16'(rng.span(-12000, 12000));
    pick = rng.range(4);
    cfg.cfar_multiple = pick < 2 ? 12'(rng.span(16'h018, 16'h040)) : pick == 2 ? 12'(rng.next()) : 12'(rng.range(16));
    pick = rng.range(10);
    cfg.strip_tiles_m1 = pick < 6 ? 3'(rng.range(2)) : pick < 9 ? 3'(rng.span(2, 3)) : 3'(rng.span(4, 7));
    return cfg;
  endfunction

  function automatic scene_t random_scene();
    scene_t scene;
    int pick;
    pick = rng.span(200, 4000);
    scene = clutter(pick, 0.001 * rng.range(6283));
    pick = rng.range(20);
    if (pick < 12)
      scene.targets = rng.range(3) == 0 ? 32'h0 : 32'(rng.next() & rng.next() & rng.next());
    else if (pick < 14)
      scene.targets = rng.range(2) ? 32'hffff_ffff : 32'(rng.next());
    else if (pick < 16)
      scene.kind = KIND_FULL;
    else if (pick == 16)
      scene.kind = KIND_MIN;
    else if (pick == 17)
      scene.kind = KIND_OPPOSITE;
    else if (pick == 18)
      scene.kind = KIND_INTERP;
    else
      scene.kind = KIND_TINY;
    return scene;
  endfunction

  task automatic random_tile(bit strip_start, int first_gap);
    logic [15:0] offset;
    logic [15:0] drift;
    int pace;
    if (rng.range(5) < 2) begin
      offset = 16'(rng.span(-12288, 12288));
      drift = 16'h0000;
    end else begin
      offset = 16'(rng.next());
      drift = rng.range(2) ? 16'(rng.span(-2048, 2048)) : 16'(rng.next());
    end
    pace = rng.range(10);
    if (pace < 6) begin
      send_tile(offset, drift, strip_start, random_scene(), first_gap);
    end else begin
      scene_t scene;
      scene = random_scene();
      push_beat(header(offset, drift, strip_start), 1, 0, first_gap);
      for (int k = 0; k < 512; k++) begin
        logic [63:0] data;
        data = pixel(scene, k / 16, k % 16);
        push_beat(data, 0, k == 511, pace < 9 ? rng.range(3) : 3);
      end
    end
  endtask

  // one packet fault from the table, between or within strips
  task automatic random_fault(int tiles);
    scene_t scene;
    scene = random_scene();
    case (rng.range(7))
      0: begin
        for (int k = rng.span(1, 5); k > 0; k--) begin
          logic [63:0] data;
          data = pixel(scene, 0, k);
          push_beat(data, 0, rng.range(2));
        end
        send_strip(tiles, 16'h0000, 16'h0000, scene);
      end
      1: begin
        push_beat(header(16'h0000, 16'h0000, 1), 1, 0);
        send_pixels(0, rng.span(0, 510), -1, scene);
        send_strip(tiles, 16'h0000, 16'h0000, scene);
      end
      2: begin
        send_tile(16'h0000, 16'h0000, 1, scene);
        push_beat(header(16'h0000, 16'h0000, tiles == 1), 1, 0);
        send_pixels(0, rng.span(0, 510), -2, scene);
        pending[pending.size() - 1].last = 1;
        for (int t = 1; t < tiles; t++)
          send_tile(16'h0000, 16'h0000, 0, scene);
      end
      3: begin
        push_beat(header(16'h0000, 16'h0000, 1), 1, 0);
        send_pixels(0, 511, -1, scene);
        for (int t = 1; t < tiles; t++)
          send_tile(16'h0000, 16'h0000, 0, scene);
      end
      4: begin
        push_beat(header(16'h0000, 16'h0000, 1), 1, 1);
        send_strip(tiles, 16'h0000, 16'h0000, scene);
      end
      5: begin
        if (tiles > 1)
          send_strip(rng.span(1, tiles - 1), 16'h0000, 16'h0000, scene);
        else
          send_tile(16'h0000, 16'h0000, 0, scene);
        send_strip(tiles, 16'h0000, 16'h0000, scene);
      end
      default: begin
        send_tile(16'h0000, 16'h0000, 0, scene);
        send_strip(tiles, 16'h0000, 16'h0000, scene);
      end
    endcase
  endtask

  task automatic test_random();
    cfg_t cfg;
    int tiles;
    int reset_at;
    start();
    cfg = random_cfg();
    load_set(cfg);
    tiles = int'(cfg.strip_tiles_m1) + 1;
    idle_garbage = rng.range(2);
    reset_at = rng.span(10, 30);

    // output pattern changes every few thousand cycles
    bursts_on = 1;
    bursts_done = 0;
    fork
      begin
        while (bursts_on) begin
          int mode;
          longint stop_at;
          mode = rng_stall.range(4);
          stop_at = cycle + rng_stall.span(500, 4000);
          ready_random_pct = mode == 1 ? rng_stall.span(5, 60) : 0;
          while (cycle < stop_at && bursts_on) begin
            if (mode == 2) begin
              wait_cycles(rng_stall.span(20, 300));
              burst_hold = 1;
              wait_cycles(rng_stall.span(1, 200));
              burst_hold = 0;
            end else begin
              wait_cycles(16);
            end
          end
          ready_random_pct = 0;
        end
        bursts_done = 1;
      end
    join_none

    for (int strip = 0; strip < 40 && headers_pushed < 60; strip++) begin
      int gap;

      // keep at most about a tile queued, so that a load lands inside the strip it follows
      wait (pending.size() < 600);
      gap = rng.range(4) == 0 ? rng.span(1, 40) : 0;

      // a packet fault, then a check of the sticky flags and their clearing
      if (rng.range(8) == 0) begin
        random_fault(tiles);
        wait_sent();
        repeat (8) @(negedge ring_clk);
        read_status($sformatf("random fault before strip %0d", strip));
        cfg = random_cfg();
        load_set(cfg, 1);
        tiles = int'(cfg.strip_tiles_m1) + 1;
        read_status($sformatf("cleared before strip %0d", strip));
        continue;
      end

      // a core reset in mid-strip, then a new set before the next strip
      if (strip == reset_at) begin
        int first;
        first = headers_pushed;
        for (int t = 0; t < tiles; t++)
          random_tile(t == 0, t == 0 ? gap : 0);
        wait (headers_accepted > first);
        wait_cycles(rng.span(1, 512 * tiles));
        core_reset_pulse(rng.span(1, 40));
        wait_sent();
        repeat (16) @(negedge ring_clk);
        cfg = random_cfg();
        load_set(cfg);
        tiles = int'(cfg.strip_tiles_m1) + 1;
        continue;
      end

      // a strip, with a new set landing somewhere inside it
      begin
        int first;
        first = headers_pushed;
        for (int t = 0; t < tiles; t++)
          random_tile(t == 0, t == 0 ? gap : 0);
        if (rng.range(3) == 0) begin
          cfg = random_cfg();
          ring_shift_in(ring_value(cfg, 0), 1, $sformatf("random load in strip %0d", strip));
          wait (headers_accepted > first);
          wait_cycles(rng.span(0, 400 * tiles));
          ring_pulse(cfg, 0);
          tiles = int'(cfg.strip_tiles_m1) + 1;

          // the next strip start must come more than 10 cycles after the load edge
          wait_cycles(12);
          repeat (5) @(negedge ring_clk);
        end
      end
    end
    bursts_on = 0;
    wait (bursts_done);
    burst_hold = 0;
    drain("random");
    repeat (8) @(negedge ring_clk);
    read_status("random end");
  endtask

`ifdef RTL_PROBES
  // The resampler's queue has seven entries behind three-bit indexes, and only scan shift can load the unused
  // code. This reaches into the RTL, so builds of a netlist leave it out.
  longint queue_index_checks = 0;

  always @(posedge clk) begin
    if (rst_n === 1'b1 && scan_en === 1'b0) begin
      queue_index_checks++;
      if ((dut.u_resampler.read_index < 3'd7) !== 1'b1 || (dut.u_resampler.second_index < 3'd7) !== 1'b1)
        fail($sformatf("resampler queue index past the last entry at cycle %0d: read_index %0d, second_index %0d",
                       cycle, dut.u_resampler.read_index, dut.u_resampler.second_index));
    end
  end
`endif

  // run
  initial begin
    string name;
    string next_test;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    name = test_name;
    rng = new(longint'(seed) * 1000003 + longint'(name.len()) * 7919 + longint'(name[0]));
    rng_port = new(longint'(seed) * 1000033 + 17);
    rng_stall = new(longint'(seed) * 1000037 + 29);
    model = new();
    deadline_ns = 2.0e6;
    case (test_name)
      "workload": test_workload();
      "quarter": test_quarter();
      "idle": test_idle();
      "drift": test_drift();
      "holds": test_holds();
      "resets": test_resets();
      "updates": test_updates();
      "target": test_target();
      "malformed": test_malformed();
      "saturate": test_saturate();
      "random": test_random();
      "cfg_window": test_cfg_window(1);
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if ($value$plusargs("then=%s", next_test)) begin
      if (next_test == "cfg_window")
        test_cfg_window(0);
      else
        fail($sformatf("unknown test %s", next_test));
    end
    if (pending.size() > 0 || model.expected.size() > 0)
      fail($sformatf("%0d beats unsent and %0d words outstanding at the end", pending.size(), model.expected.size()));
    $display("FIGURE cycles %0d", cycle);
`ifdef RTL_PROBES
    $display("FIGURE queue_index_checks %0d", queue_index_checks);
`endif
    $display("%0d words checked, %0d tiles kept, %0d strips, %0d status reads", words_seen, model.kept_tiles,
             model.strips, status_checks);
    if (words_seen == 0)
      fail("no words checked");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
