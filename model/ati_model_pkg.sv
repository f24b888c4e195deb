// Reference model of the ATI velocity engine, exact at the stream ports
package ati_model_pkg;

  import ati_pkg::*;

  localparam int TILE_PIXELS = 512;

  // one expected output word
  typedef struct {
    logic [63:0] word;
    bit          last;
    int          strip;
    int          tile;
    int          position;
    int          index;
  } expected_t;

  // rounding and clamping
  function automatic longint rha(longint value, int shift);
    longint bias;
    bias = longint'(1) << (shift - 1);
    if (value < 0)
      bias = bias - 1;
    return (value + bias) >>> shift;
  endfunction

  function automatic longint clamp(longint value, longint low, longint high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic longint sat16(longint value);
    return clamp(value, -32768, 32767);
  endfunction

  function automatic longint sat24(longint value);
    return clamp(value, -(longint'(1) << 23), (longint'(1) << 23) - 1);
  endfunction

  function automatic longint signed16(logic [15:0] value);
    return longint'($signed(value));
  endfunction

  // coefficient table of the tap count in use
  function automatic longint coefficient(int phase, int tap);
    logic [71:0] row;
    logic [11:0] field;
    row = '0;
    case (TAPS)
      4: row[47:0] = ati_tables_pkg::coef_row_4(phase[4:0]);
      5: row[59:0] = ati_tables_pkg::coef_row_5(phase[4:0]);
      default: row = ati_tables_pkg::coef_row_6(phase[4:0]);
    endcase
    field = row[12 * tap +: 12];
    return longint'($signed(field));
  endfunction

  // accumulator of one column
  function automatic longint line_position(logic [15:0] offset, logic [15:0] drift, int line);
    return signed16(offset) * 16 + longint'(line) * (65536 + signed16(drift));
  endfunction

  // double advances of one tile, from the unclamped carries
  function automatic int double_advances(logic [15:0] offset, logic [15:0] drift);
    int count;
    count = 0;
    for (int line = 1; line < 16; line++) begin
      longint carry;
      carry = (line_position(offset, drift, line) >>> 16) - (line_position(offset, drift, line - 1) >>> 16);
      if (carry == 2)
        count++;
    end
    return count * 32;
  endfunction

  // interpolate one column of one channel part
  function automatic void resample(input logic [15:0] offset, input logic [15:0] drift,
                                   input longint aft[16], output longint result[16]);
    for (int line = 0; line < 16; line++) begin
      longint position;
      longint sample;
      longint sum;
      int phase;
      position = line_position(offset, drift, line);
      sample = position >>> 16;
      phase = int'((position >>> 11) & 31);
      sum = 0;
      for (int tap = 0; tap < TAPS; tap++)
        sum += coefficient(phase, tap) * aft[clamp(sample + tap - TAP_BACK, 0, 15)];
      result[line] = sat16(rha(sum, 10));
    end
  endfunction

  // CORDIC phase in units of pi/32768
  function automatic logic [15:0] phase_of(longint x, longint y);
    longint x_next;
    longint y_next;
    logic [15:0] angle;
    if (x == 0 && y == 0)
      return 16'd0;
    angle = 16'd0;
    if (x < 0) begin
      x = -x;
      y = -y;
      angle = 16'h8000;
    end
    for (int step = 0; step < 16; step++) begin
      if (y >= 0) begin
        x_next = x + (y >>> step);
        y_next = y - (x >>> step);
        angle = angle + ati_tables_pkg::cordic_angle(step);
      end else begin
        x_next = x - (y >>> step);
        y_next = y + (x >>> step);
        angle = angle - ati_tables_pkg::cordic_angle(step);
      end
      x = x_next;
      y = y_next;
      if (x >= (longint'(1) << 30) || x < -(longint'(1) << 30) || y >= (longint'(1) << 30)
          || y < -(longint'(1) << 30))
        $error("model: CORDIC leaves 31 bits at step %0d", step);
    end
    return angle;
  endfunction

  // output word of one look cell
  function automatic logic [63:0] pack_word(logic [15:0] look_phase, logic [15:0] clutter_phase, cfg_t cfg,
                                           int index, int drops, bit reference, bit fallback);
    logic [15:0] difference;
    longint velocity;
    longint displacement;
    logic [63:0] word;
    difference = look_phase - clutter_phase;
    velocity = sat16(rha(signed16(difference) * signed16(cfg.vel_scale), 12));
    displacement = sat16(rha(velocity * signed16(cfg.disp_scale), 12));
    word = '0;
    word[15:0] = velocity[15:0];
    word[31:16] = displacement[15:0];
    word[47:32] = difference;
    word[55:48] = index[7:0];
    word[60:56] = drops[4:0];
    word[61] = drops != 0;
    word[62] = reference;
    word[63] = fallback;
    return word;
  endfunction

  class ati_model;

    // results
    expected_t expected[$];
    bit err_header;
    bit err_length;
    bit err_strip;
    bit timing_conflict;
    int kept_tiles;
    int strips;

    // packet state
    bit tile_open;
    int pixel_count;
    logic [15:0] tile_offset;
    logic [15:0] tile_drift;
    bit tile_strip_start;
    cfg_t tile_cfg;
    bit tile_cfg_either;
    logic [63:0] pixels[TILE_PIXELS];

    // strip state
    bit in_strip;
    bit dropping;
    int position;
    cfg_t strip_cfg;
    int strip_tiles;
    bit strip_reference;
    bit previous_complete;
    int previous_tiles;

    // look banks
    longint bank_sum[256];
    longint bank_count[256];
    longint bank_real[256];
    longint bank_imag[256];

    // pixels of the tile in work
    longint z_real[TILE_PIXELS];
    longint z_imag[TILE_PIXELS];
    longint power[TILE_PIXELS];

    // strip totals, the previous strip's and the running ones
    longint total_sum;
    longint total_count;
    longint total_real;
    longint total_imag;
    longint running_sum;
    longint running_count;
    longint running_real;
    longint running_imag;

    function new();
      total_sum = 0;
      total_count = 0;
      total_real = 0;
      total_imag = 0;
      core_reset();
      err_header = 0;
      err_length = 0;
      err_strip = 0;
      timing_conflict = 0;
      kept_tiles = 0;
      strips = 0;
    endfunction

    function void core_reset();
      tile_open = 0;
      pixel_count = 0;
      in_strip = 0;
      dropping = 1;
      position = 0;
      previous_complete = 0;
      previous_tiles = 0;
      strip_reference = 0;
      err_header = 0;
      err_length = 0;
      err_strip = 0;
      expected.delete();
    endfunction

    function void clear_errors();
      err_header = 0;
      err_length = 0;
      err_strip = 0;
    endfunction

    // one accepted beat, with the staged set at that time
    function void accept(logic [63:0] data, bit user, bit last, cfg_t staged, bit staged_either);
      if (user) begin
        if (tile_open) begin
          err_header = 1;
          tile_open = 0;
        end
        if (last) begin
          err_length = 1;
          return;
        end
        tile_open = 1;
        pixel_count = 0;
        tile_offset = data[15:0];
        tile_drift = data[31:16];
        tile_strip_start = data[32];
        tile_cfg = staged;
        tile_cfg_either = staged_either;
        strip_header(data[32]);
        return;
      end
      if (!tile_open) begin
        err_header = 1;
        return;
      end
      pixels[pixel_count] = data;
      pixel_count++;
      if (pixel_count < TILE_PIXELS) begin
        if (last) begin
          err_length = 1;
          tile_open = 0;
        end
        return;
      end
      if (!last)
        err_length = 1;
      tile_open = 0;
      if (tile_strip_start)
        start_strip();
      if (in_strip)
        complete_tile();
    endfunction

    // The strip rules act on an accepted header without tlast. A strip start leaves the engine expecting a first
    // tile, and the strip itself only begins when that tile completes, so a cut first tile leaves the expectation
    // standing and the reference still depends on the last strip that began.
    function void strip_header(bit strip_start);
      if (strip_start) begin
        if (in_strip) begin
          err_strip = 1;
          previous_complete = 0;
          in_strip = 0;
        end
        dropping = 0;
      end else if (!in_strip) begin
        if (!dropping)
          err_strip = 1;
        dropping = 1;
      end
    endfunction

    // a complete tile of the open strip
    function void complete_tile();
      process_tile();
      position++;
      if (position == strip_tiles) begin
        in_strip = 0;
        dropping = 0;
        previous_complete = 1;
        previous_tiles = strip_tiles;
        total_sum = running_sum;
        total_count = running_count;
        total_real = running_real;
        total_imag = running_imag;
      end
    endfunction

    function void start_strip();
      if (tile_cfg_either)
        timing_conflict = 1;
      strip_cfg = tile_cfg;
      strip_tiles = int'(tile_cfg.strip_tiles_m1) + 1;
      strip_reference = previous_complete && previous_tiles == strip_tiles;
      previous_complete = 0;
      in_strip = 1;
      dropping = 0;
      position = 0;
      running_sum = 0;
      running_count = 0;
      running_real = 0;
      running_imag = 0;
      strips++;
    endfunction

    // interferogram, mask, sums and tail of one tile
    function void process_tile();
      longint fore_real[TILE_PIXELS];
      longint fore_imag[TILE_PIXELS];
      longint aft_real[TILE_PIXELS];
      longint aft_imag[TILE_PIXELS];

      // resampler
      for (int column = 0; column < 32; column++) begin
        longint column_real[16];
        longint column_imag[16];
        longint out_real[16];
        longint out_imag[16];
        for (int line = 0; line < 16; line++) begin
          logic [63:0] beat;
          beat = pixels[16 * column + line];
          fore_real[16 * column + line] = signed16(beat[15:0]);
          fore_imag[16 * column + line] = signed16(beat[31:16]);
          column_real[line] = signed16(beat[47:32]);
          column_imag[line] = signed16(beat[63:48]);
        end
        resample(tile_offset, tile_drift, column_real, out_real);
        resample(tile_offset, tile_drift, column_imag, out_imag);
        for (int line = 0; line < 16; line++) begin
          aft_real[16 * column + line] = out_real[line];
          aft_imag[16 * column + line] = out_imag[line];
        end
      end

      // interferogram and intensity
      for (int k = 0; k < TILE_PIXELS; k++) begin
        longint fr, fi, gr, gi;
        fr = fore_real[k];
        fi = fore_imag[k];
        gr = aft_real[k];
        gi = aft_imag[k];
        z_real[k] = sat24(rha(fr * gr + fi * gi, 7));
        z_imag[k] = sat24(rha(fi * gr - fr * gi, 7));
        power[k] = rha(fr * fr + fi * fi + gr * gr + gi * gi, 8);
        if (power[k] > (longint'(1) << 24) - 1)
          power[k] = (longint'(1) << 24) - 1;
      end

      // look cells in index order
      for (int block = 0; block < 8; block++) begin
        for (int row = 0; row < 4; row++)
          look_cell(block, row);
      end
      kept_tiles++;
    endfunction

    function void look_cell(int block, int row);
      int index;
      bit reference;
      bit fallback;
      bit intensity_reference;
      longint reference_sum;
      longint reference_count;
      longint clutter_real;
      longint clutter_imag;
      longint kept_sum;
      longint kept_count;
      longint kept_real;
      longint kept_imag;
      longint full_real;
      longint full_imag;
      logic [15:0] look_phase;
      logic [15:0] clutter_phase;
      longint multiple;
      expected_t entry;

      index = 32 * position + 4 * block + row;
      multiple = longint'(strip_cfg.cfar_multiple);

      // reference choice
      reference = 0;
      fallback = 0;
      intensity_reference = 0;
      reference_sum = 0;
      reference_count = 0;
      clutter_real = 0;
      clutter_imag = 0;
      if (strip_reference) begin
        if (bank_count[index] > 0) begin
          reference = 1;
          intensity_reference = 1;
          reference_sum = bank_sum[index];
          reference_count = bank_count[index];
          clutter_real = bank_real[index];
          clutter_imag = bank_imag[index];
        end else if (total_count > 0) begin
          reference = 1;
          fallback = 1;
          intensity_reference = 1;
          reference_sum = total_sum;
          reference_count = total_count;
          clutter_real = total_real >>> 8;
          clutter_imag = total_imag >>> 8;
        end else begin
          fallback = 1;
        end
      end

      // mask and sums
      kept_sum = 0;
      kept_count = 0;
      kept_real = 0;
      kept_imag = 0;
      full_real = 0;
      full_imag = 0;
      for (int column = 4 * block; column < 4 * block + 4; column++) begin
        for (int line = 4 * row; line < 4 * row + 4; line++) begin
          int k;
          bit drop;
          k = 16 * column + line;
          drop = intensity_reference && power[k] * reference_count * 16 > multiple * reference_sum;
          full_real += z_real[k];
          full_imag += z_imag[k];
          if (!drop) begin
            kept_sum += power[k];
            kept_count++;
            kept_real += z_real[k];
            kept_imag += z_imag[k];
          end
        end
      end

      bank_sum[index] = kept_sum;
      bank_count[index] = kept_count;
      bank_real[index] = kept_real;
      bank_imag[index] = kept_imag;
      if (index < 32 * strip_tiles - 4) begin
        running_sum += kept_sum;
        running_count += kept_count;
        running_real += kept_real;
        running_imag += kept_imag;
      end

      // tail
      look_phase = phase_of(full_real, full_imag);
      clutter_phase = reference ? phase_of(clutter_real, clutter_imag) : 16'd0;
      entry.word = pack_word(look_phase, clutter_phase, strip_cfg, index, 16 - int'(kept_count), reference, fallback);
      entry.last = index == 32 * strip_tiles - 1;
      entry.strip = strips;
      entry.tile = kept_tiles;
      entry.position = position;
      entry.index = index;
      expected.push_back(entry);
    endfunction

  endclass

endpackage
