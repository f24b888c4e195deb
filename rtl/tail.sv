// Look cell phase, velocity and displacement. One pipelined phase engine serves both phases of every look cell: the
// clutter phase of each line group is taken early, from the clutter vector that the CFAR mask shows with the pixels
// of the block's second and third columns, and the look phase in the cycle in which the look cell arrives. The
// difference is then scaled to a velocity and a displacement, and the word leaves 12 cycles after lc_valid.
module tail (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [15:0] px_vel_scale,
  input  logic [15:0] px_disp_scale,

  input  logic        mask_valid,
  input  logic [3:0]  mask_line,
  input  logic [4:0]  mask_column,
  input  logic [55:0] mask_clutter,

  input  logic        lc_valid,
  input  logic [55:0] lc_sum,
  input  logic        lc_ref_valid,
  input  logic        lc_fallback,
  input  logic [4:0]  lc_drop_count,
  input  logic [7:0]  lc_index,
  input  logic        lc_strip_first,
  input  logic        lc_strip_last,

  output logic        word_valid,
  output logic [63:0] word,
  output logic        word_last,
  output logic [2:0]  tail_words
);

  localparam int STAGES = 5;
  localparam int GROUPS = 4;
  localparam int META_DEPTH = 4;
  localparam int META_BITS = 16;

  // rha(v, 12) and sat16 of a product split at bit 8
  function automatic logic [15:0] scale_round(
    input logic signed [24:0] high,
    input logic signed [24:0] low,
    input logic               negative
  );
    logic signed [33:0] sum;
    logic signed [21:0] shifted;
    sum = (34'(high) <<< 8) + 34'(low) + 34'sd2048 - 34'(negative);
    shifted = 22'(sum >>> 12);
    if (shifted > 22'sd32767) begin
      return 16'h7fff;
    end else if (shifted < -22'sd32768) begin
      return 16'h8000;
    end else begin
      return shifted[15:0];
    end
  endfunction

  // Gates of registers with a reset also open during the reset, so that a simulation whose reset has no falling
  // edge still loads the reset values.
  logic [STAGES:1] valid;
  logic            unit_clk;
  logic            engine_start;
  logic            engine_busy;
  logic            engine_active;
  logic            engine_done;
  logic [15:0]     engine_phase;
  logic [2:0]      engine_tag;
  logic [2:0]      done_tag;

  clock_gate u_unit_gate (
    .clk     (clk),
    .enable  (engine_start | engine_active | (|valid) | !rst_n),
    .scan_en (scan_en),
    .gclk    (unit_clk)
  );

  // job selection: an arriving look cell first, then a clutter vector of the look cell's second or third column
  // whose group has no clutter job yet
  logic              look_start;
  logic              clutter_start;
  logic [1:0]        mask_group;
  logic [GROUPS-1:0] clutter_taken;
  logic [GROUPS-1:0] clutter_ready;
  logic [27:0]       start_x;
  logic [27:0]       start_y;

  assign mask_group = mask_line[3:2];
  assign look_start = lc_valid;
  assign clutter_start = !lc_valid && !engine_busy && mask_valid
                         && (mask_column[1:0] == 2'd1 || mask_column[1:0] == 2'd2) && !clutter_taken[mask_group];
  assign engine_start = look_start | clutter_start;
  assign start_x = look_start ? lc_sum[27:0] : mask_clutter[27:0];
  assign start_y = look_start ? lc_sum[55:28] : mask_clutter[55:28];
  assign engine_tag = {look_start, look_start ? lc_index[1:0] : mask_group};

  phase_engine #(
    .TAG_BITS (3)
  ) u_engine (
    .clk      (unit_clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .start    (engine_start),
    .x        (start_x),
    .y        (start_y),
    .tag      (engine_tag),
    .busy     (engine_busy),
    .active   (engine_active),
    .done     (engine_done),
    .phase    (engine_phase),
    .done_tag (done_tag)
  );

  // look_done marks a finished look phase, clutter_done a finished clutter phase, each of group done_group
  logic       look_done;
  logic       clutter_done;
  logic [1:0] done_group;

  assign look_done = engine_done & done_tag[2];
  assign clutter_done = engine_done & !done_tag[2];
  assign done_group = done_tag[1:0];

  // clutter phases, one per line group, kept from the clutter job until the look phase of the same group is done
  logic [15:0] clutter_phase [GROUPS];

  for (genvar g = 0; g < GROUPS; g++) begin : g_clutter
    logic        phase_clk;
    logic [15:0] kept;

    clock_gate u_gate (
      .clk     (unit_clk),
      .enable  (clutter_done && done_group == 2'(g)),
      .scan_en (scan_en),
      .gclk    (phase_clk)
    );

    always_ff @(posedge phase_clk) begin
      kept <= engine_phase;
    end

    assign clutter_phase[g] = kept;
  end

  // look cell state and occupancy
  logic [2:0] words_held;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      clutter_taken <= '0;
      clutter_ready <= '0;
      words_held <= '0;
    end else begin
      valid <= {valid[STAGES-1:1], look_done};
      for (int g = 0; g < GROUPS; g++) begin
        if (clutter_start && mask_group == 2'(g)) begin
          clutter_taken[g] <= 1'b1;
        end else if (look_done && done_group == 2'(g)) begin
          clutter_taken[g] <= 1'b0;
        end
        if (clutter_done && done_group == 2'(g)) begin
          clutter_ready[g] <= 1'b1;
        end else if (look_done && done_group == 2'(g)) begin
          clutter_ready[g] <= 1'b0;
        end
      end
      words_held <= words_held + 3'(lc_valid) - 3'(valid[STAGES]);
    end
  end

  assign tail_words = words_held;

  // strip scales
  logic        scale_load;
  logic        scale_clk;
  logic [15:0] vel_scale;
  logic [15:0] disp_scale;

  assign scale_load = lc_valid & lc_strip_first;

  clock_gate u_scale_gate (
    .clk     (unit_clk),
    .enable  (scale_load | !rst_n),
    .scan_en (scan_en),
    .gclk    (scale_clk)
  );

  always_ff @(posedge scale_clk or negedge rst_n) begin
    if (!rst_n) begin
      vel_scale <= ati_pkg::CFG_RESET.vel_scale;
      disp_scale <= ati_pkg::CFG_RESET.disp_scale;
    end else begin
      vel_scale <= px_vel_scale;
      disp_scale <= px_disp_scale;
    end
  end

  // look cell fields, read back at the word
  localparam int META_POINTER = 2;

  logic [META_BITS-1:0]    meta [META_DEPTH];
  logic [META_POINTER-1:0] meta_write;
  logic [META_POINTER-1:0] meta_read;
  logic [META_BITS-1:0]    meta_out;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      meta_write <= '0;
      meta_read <= '0;
    end else begin
      meta_write <= meta_write + META_POINTER'(lc_valid);
      meta_read <= meta_read + META_POINTER'(valid[STAGES]);
    end
  end

  for (genvar e = 0; e < META_DEPTH; e++) begin : g_meta
    logic                 entry_clk;
    logic [META_BITS-1:0] entry;

    clock_gate u_gate (
      .clk     (unit_clk),
      .enable  (lc_valid && meta_write == META_POINTER'(e)),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {lc_strip_last, lc_fallback, lc_ref_valid, lc_drop_count, lc_index};
    end

    assign meta[e] = entry;
  end

  assign meta_out = meta[meta_read];

  // The engine finishes look phases at least four cycles apart. One multiplier forms dphi * vs and then
  // velocity * ds from a pair of operand registers, and dphi is copied for the word, which leaves after the next
  // look phase may already be done.
  logic [15:0]        factor;
  logic [15:0]        scale;
  logic [15:0]        word_dphi;
  logic [15:0]        velocity;
  logic [15:0]        displacement;
  logic               operand_clk;
  logic               product_clk;
  logic               word_dphi_clk;
  logic               velocity_clk;
  logic               displacement_clk;
  logic signed [24:0] product_high;
  logic signed [24:0] product_low;
  logic               product_negative;
  logic [15:0]        rounded;

  clock_gate u_operand_gate (
    .clk     (unit_clk),
    .enable  (look_done | valid[2]),
    .scan_en (scan_en),
    .gclk    (operand_clk)
  );

  clock_gate u_product_gate (
    .clk     (unit_clk),
    .enable  (valid[1] | valid[3]),
    .scan_en (scan_en),
    .gclk    (product_clk)
  );

  clock_gate u_word_dphi_gate (
    .clk     (unit_clk),
    .enable  (valid[1]),
    .scan_en (scan_en),
    .gclk    (word_dphi_clk)
  );

  clock_gate u_velocity_gate (
    .clk     (unit_clk),
    .enable  (valid[2]),
    .scan_en (scan_en),
    .gclk    (velocity_clk)
  );

  clock_gate u_displacement_gate (
    .clk     (unit_clk),
    .enable  (valid[4]),
    .scan_en (scan_en),
    .gclk    (displacement_clk)
  );

  // clutter subtraction, then the velocity as the second factor
  always_ff @(posedge operand_clk) begin
    if (look_done) begin
      factor <= engine_phase - clutter_phase[done_group];
      scale <= vel_scale;
    end else begin
      factor <= rounded;
      scale <= disp_scale;
    end
  end

  always_ff @(posedge product_clk) begin
    product_high <= signed'(factor) * signed'(scale[15:8]);
    product_low <= signed'(factor) * signed'({1'b0, scale[7:0]});
    product_negative <= (factor[15] ^ scale[15]) && factor != '0 && scale != '0;
  end

  assign rounded = scale_round(product_high, product_low, product_negative);

  always_ff @(posedge word_dphi_clk) begin
    word_dphi <= factor;
  end

  always_ff @(posedge velocity_clk) begin
    velocity <= rounded;
  end

  always_ff @(posedge displacement_clk) begin
    displacement <= rounded;
  end

  // output word
  assign word_valid = valid[STAGES];
  assign word = {meta_out[14:13], meta_out[12:8] != '0, meta_out[12:8], meta_out[7:0], word_dphi, displacement, velocity};
  assign word_last = meta_out[15];

  assert property (@(posedge clk) disable iff (!rst_n) look_done |-> !(|valid[STAGES-2:1]))
    else $error("tail: look phases less than four cycles apart");

  // look cells come at least four cycles apart
  assert property (@(posedge clk) lc_valid |-> !$past(lc_valid, 1) && !$past(lc_valid, 2) && !$past(lc_valid, 3))
    else $error("tail: look cells closer than four cycles");

  // The engine's first stage is free for every look cell, so lc_sum is taken in the cycle of lc_valid.
  assert property (@(posedge clk) disable iff (!rst_n) lc_valid |-> !engine_busy)
    else $error("tail: look cell arrives while the engine's first stage is busy");

  // the clutter phase of the look cell's group is kept when its look phase is done
  assert property (@(posedge clk) disable iff (!rst_n) look_done |-> clutter_ready[done_group])
    else $error("tail: look phase done before the clutter phase of its group");

  // scales change only with the pipeline empty
  assert property (@(posedge clk) scale_load |-> words_held == '0)
    else $error("tail: strip scales loaded with look cells in flight");

endmodule
