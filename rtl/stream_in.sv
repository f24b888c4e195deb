// Input side of the engine. Beats from s_axis pass a two-entry skid buffer, whose ready is a flop, into
// the hold register, where headers are decoded, packets are checked and pixel beats are written to the
// tile banks, the aft half at once and the fore half TAPS + 1 cycles later. A complete tile is handed to
// the reader with its header, its place in the strip and the configuration set its strip took.
module stream_in
  import ati_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [63:0]      s_axis_tdata,
  input  logic             s_axis_tvalid,
  output logic             s_axis_tready,
  input  logic             s_axis_tlast,
  input  logic             s_axis_tuser,

  input  cfg_t             staged_cfg,
  output logic             err_header,
  output logic             err_length,
  output logic             err_strip,

  output logic [1:0]       fore_write,
  output logic [8:0]       fore_write_address,
  output logic [31:0]      fore_write_data,
  output logic [1:0]       aft_write,
  output logic [8:0]       aft_write_address,
  output logic [31:0]      aft_write_data,

  output logic [1:0]       tile_full,
  input  logic [1:0]       tile_done,
  output logic [1:0][15:0] tile_offset,
  output logic [1:0][15:0] tile_drift,
  output logic [1:0][2:0]  tile_position,
  output logic [1:0]       tile_strip_last,
  output logic [1:0]       tile_reference,
  output cfg_t [1:0]       tile_cfg
);

  localparam int FORE_DELAY = TAPS + 1;

  logic        unit_clock;
  logic        unit_enable;

  logic        ready;
  logic        accept;
  logic        hold_valid;
  logic [63:0] hold_data;
  logic        hold_last;
  logic        hold_header;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_last;
  logic        skid_header;
  logic        hold_free;
  logic        hold_load;
  logic        skid_load;
  logic        hold_clock;
  logic        skid_clock;

  logic        tile_open;
  logic        tile_keep;
  logic [8:0]  beat_count;
  logic        write_pair;
  logic        dropping;
  logic [2:0]  next_position;
  logic [2:0]  strip_tiles_m1;
  logic        strip_reference;
  logic        last_complete;
  logic [2:0]  last_tiles_m1;
  logic [15:0] open_offset;
  logic [15:0] open_drift;
  logic [2:0]  open_position;
  cfg_t        strip_cfg;
  logic        open_clock;
  logic        count_clock;
  logic        strip_clock;

  logic        pair_free;
  logic        take;
  logic        header_take;
  logic        pixel_take;
  logic        stray_pixel;
  logic        header_cut;
  logic        header_bad;
  logic        header_open;
  logic        start_bit;
  logic        mid_strip;
  logic        new_strip;
  logic        strip_cut;
  logic        first_lost;
  logic        strip_match;
  logic        tile_beat;
  logic        last_beat;
  logic        tile_end;
  logic        early_last;
  logic        missing_last;
  logic        handoff;
  logic        strip_end;
  logic        bank_write;

  logic [FORE_DELAY-1:0] fore_valid;
  logic [FORE_DELAY-1:0] fore_load;

  // unit clock
  assign unit_enable = s_axis_tvalid | hold_valid | skid_valid | (|fore_valid);

  clock_gate u_unit_gate (
    .clk     (clk),
    .enable  (unit_enable),
    .scan_en (scan_en),
    .gclk    (unit_clock)
  );

  // skid buffer
  assign s_axis_tready = ready;
  assign accept = s_axis_tvalid & ready;
  assign hold_free = !hold_valid | take;
  assign hold_load = hold_free & (skid_valid | accept);
  assign skid_load = !hold_free & accept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
      hold_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      hold_valid <= !hold_free | skid_valid | accept;
      skid_valid <= !hold_free & (skid_valid | accept);
      ready <= hold_free | !(skid_valid | accept);
    end
  end

  clock_gate u_hold_gate (
    .clk     (unit_clock),
    .enable  (hold_load),
    .scan_en (scan_en),
    .gclk    (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    if (skid_valid) begin
      hold_data <= skid_data;
      hold_last <= skid_last;
      hold_header <= skid_header;
    end else begin
      hold_data <= s_axis_tdata;
      hold_last <= s_axis_tlast;
      hold_header <= s_axis_tuser;
    end
  end

  clock_gate u_skid_gate (
    .clk     (unit_clock),
    .enable  (skid_load),
    .scan_en (scan_en),
    .gclk    (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_data <= s_axis_tdata;
    skid_last <= s_axis_tlast;
    skid_header <= s_axis_tuser;
  end

  // beat decode
  assign pair_free = !tile_full[write_pair] | tile_done[write_pair];
  assign take = hold_valid & (hold_header | !tile_open | !tile_keep | pair_free);
  assign header_take = take & hold_header;
  assign pixel_take = take & !hold_header;

  assign stray_pixel = pixel_take & !tile_open;
  assign header_cut = header_take & tile_open;
  assign header_bad = header_take & hold_last;
  assign header_open = header_take & !hold_last;

  assign tile_beat = pixel_take & tile_open;
  assign last_beat = beat_count == 9'd511;
  assign tile_end = tile_beat & (last_beat | hold_last);
  assign early_last = tile_beat & hold_last & !last_beat;
  assign missing_last = tile_beat & last_beat & !hold_last;
  assign handoff = tile_beat & last_beat & tile_keep;
  assign strip_end = open_position == strip_tiles_m1;
  assign bank_write = tile_beat & tile_keep;

  // strip rules
  assign start_bit = hold_data[32];
  assign mid_strip = !dropping & (next_position != 3'd0);
  assign new_strip = header_open & start_bit;
  assign strip_cut = header_open & start_bit & mid_strip;
  assign first_lost = header_open & !start_bit & !dropping & (next_position == 3'd0);
  assign strip_match = last_tiles_m1 == staged_cfg.strip_tiles_m1;

  // tile and strip state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_open <= 1'b0;
      tile_keep <= 1'b0;
      write_pair <= 1'b0;
      dropping <= 1'b1;
      next_position <= 3'd0;
      strip_tiles_m1 <= 3'd0;
      strip_reference <= 1'b0;
      last_complete <= 1'b0;
      last_tiles_m1 <= 3'd0;
    end else begin
      if (header_open) begin
        tile_open <= 1'b1;
        tile_keep <= start_bit | mid_strip;
      end else if (header_take | tile_end) begin
        tile_open <= 1'b0;
      end

      if (new_strip) begin
        dropping <= 1'b0;
        next_position <= 3'd0;
        strip_tiles_m1 <= staged_cfg.strip_tiles_m1;
        strip_reference <= !mid_strip & last_complete & strip_match;
      end else if (first_lost) begin
        dropping <= 1'b1;
      end else if (handoff) begin
        next_position <= strip_end ? 3'd0 : open_position + 3'd1;
      end

      if (strip_cut) begin
        last_complete <= 1'b0;
      end else if (handoff & strip_end) begin
        last_complete <= 1'b1;
        last_tiles_m1 <= strip_tiles_m1;
      end

      if (handoff) begin
        write_pair <= !write_pair;
      end
    end
  end

  // beat counter, cleared by every header before use
  clock_gate u_count_gate (
    .clk     (unit_clock),
    .enable  (header_open | tile_beat),
    .scan_en (scan_en),
    .gclk    (count_clock)
  );

  always_ff @(posedge count_clock) begin
    beat_count <= header_open ? 9'd0 : beat_count + 9'd1;
  end

  // header and strip registers
  clock_gate u_open_gate (
    .clk     (unit_clock),
    .enable  (header_open),
    .scan_en (scan_en),
    .gclk    (open_clock)
  );

  always_ff @(posedge open_clock) begin
    open_offset <= hold_data[15:0];
    open_drift <= hold_data[31:16];
    open_position <= start_bit ? 3'd0 : next_position;
  end

  clock_gate u_strip_gate (
    .clk     (unit_clock),
    .enable  (new_strip),
    .scan_en (scan_en),
    .gclk    (strip_clock)
  );

  always_ff @(posedge strip_clock) begin
    strip_cfg <= staged_cfg;
  end

  // hand-off
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_full <= 2'b00;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (handoff && write_pair == p[0]) begin
          tile_full[p] <= 1'b1;
        end else if (tile_done[p]) begin
          tile_full[p] <= 1'b0;
        end
      end
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_tile
    logic        pair_clock;
    logic [15:0] offset;
    logic [15:0] drift;
    logic [2:0]  position;
    logic        strip_last;
    logic        reference;
    cfg_t        cfg;

    clock_gate u_tile_gate (
      .clk     (unit_clock),
      .enable  (handoff && write_pair == p[0]),
      .scan_en (scan_en),
      .gclk    (pair_clock)
    );

    always_ff @(posedge pair_clock) begin
      offset <= open_offset;
      drift <= open_drift;
      position <= open_position;
      strip_last <= strip_end;
      reference <= strip_reference;
      cfg <= strip_cfg;
    end

    assign tile_offset[p] = offset;
    assign tile_drift[p] = drift;
    assign tile_position[p] = position;
    assign tile_strip_last[p] = strip_last;
    assign tile_reference[p] = reference;
    assign tile_cfg[p] = cfg;
  end

  // packet errors
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err_header <= 1'b0;
      err_length <= 1'b0;
      err_strip <= 1'b0;
    end else begin
      err_header <= stray_pixel | header_cut;
      err_length <= header_bad | early_last | missing_last;
      err_strip <= strip_cut | first_lost;
    end
  end

  // aft writes
  assign aft_write[0] = bank_write & !write_pair;
  assign aft_write[1] = bank_write & write_pair;
  assign aft_write_address = beat_count;
  assign aft_write_data = hold_data[63:32];

  // fore write delay
  assign fore_load = {fore_valid[FORE_DELAY-2:0], bank_write};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fore_valid <= '0;
    end else begin
      fore_valid <= fore_load;
    end
  end

  for (genvar s = 0; s < FORE_DELAY; s++) begin : g_fore
    logic        stage_clock;
    logic        pair;
    logic [8:0]  address;
    logic [31:0] data;

    clock_gate u_stage_gate (
      .clk     (unit_clock),
      .enable  (fore_load[s]),
      .scan_en (scan_en),
      .gclk    (stage_clock)
    );

    if (s == 0) begin : g_first
      always_ff @(posedge stage_clock) begin
        pair <= write_pair;
        address <= beat_count;
        data <= hold_data[31:0];
      end
    end else begin : g_next
      always_ff @(posedge stage_clock) begin
        pair <= g_fore[s-1].pair;
        address <= g_fore[s-1].address;
        data <= g_fore[s-1].data;
      end
    end
  end

  assign fore_write[0] = fore_valid[FORE_DELAY-1] & !g_fore[FORE_DELAY-1].pair;
  assign fore_write[1] = fore_valid[FORE_DELAY-1] & g_fore[FORE_DELAY-1].pair;
  assign fore_write_address = g_fore[FORE_DELAY-1].address;
  assign fore_write_data = g_fore[FORE_DELAY-1].data;

endmodule
