// Look cell phase, velocity and displacement. Two pipelined CORDICs (two steps a cycle) take the phase of the look
// cell's full sum and of its clutter vector, then the difference is scaled to a velocity and a displacement and
// packed into the output word, 14 cycles after lc_valid. Every register group is clocked only when a look cell
// moves into it, so the adders and multipliers stay still between look cells.
module tail (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [15:0] px_vel_scale,
  input  logic [15:0] px_disp_scale,

  input  logic        lc_valid,
  input  logic [55:0] lc_sum,
  input  logic [55:0] lc_clutter,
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

  localparam int STAGES = 14;
  localparam int FULL_STAGES = 6;
  localparam int META_DEPTH = 4;
  localparam int META_BITS = 16;

  typedef struct packed {
    logic [30:0] x;
    logic [30:0] y;
    logic [15:0] z;
  } vector_t;

  // sum of all angles
  function automatic logic [15:0] angle_total();
    logic [15:0] total;
    total = '0;
    for (int s = 0; s < 16; s++) begin
      total = total + ati_tables_pkg::cordic_angle(s);
    end
    return total;
  endfunction

  // A zero vector never turns (Y stays 0, so every step adds its angle). Starting Z at minus the angle total
  // brings its phase out as exactly 0.
  localparam logic [15:0] ZERO_START = 16'(-angle_total());

  // a + b, either negated, in one adder
  function automatic logic [30:0] signed_sum(
    input logic signed [27:0] a,
    input logic               negate_a,
    input logic signed [27:0] b,
    input logic               negate_b
  );
    logic [30:0] wide_a;
    logic [30:0] wide_b;
    logic [30:0] carry;
    wide_a = 31'(a) ^ {31{negate_a}};
    wide_b = 31'(b) ^ {31{negate_b}};
    carry = {29'b0, negate_a & negate_b, negate_a ^ negate_b};
    return wide_a + wide_b + carry;
  endfunction

  // one CORDIC step
  function automatic vector_t rotate(input vector_t v, input int s);
    logic signed [30:0] x;
    logic signed [30:0] y;
    vector_t            r;
    x = v.x;
    y = v.y;
    if (!y[30]) begin
      r.x = x + (y >>> s);
      r.y = y - (x >>> s);
      r.z = v.z + ati_tables_pkg::cordic_angle(s);
    end else begin
      r.x = x - (y >>> s);
      r.y = y + (x >>> s);
      r.z = v.z - ati_tables_pkg::cordic_angle(s);
    end
    return r;
  endfunction

  // sign of Y after one step, as a compare
  function automatic logic turns_up(input logic signed [30:0] x, input logic signed [30:0] y, input int s);
    if (!y[30]) begin
      return y >= (x >>> s);
    end else begin
      return (x >>> s) >= -y;
    end
  endfunction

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

  clock_gate u_unit_gate (
    .clk     (clk),
    .enable  (lc_valid | (|valid) | !rst_n),
    .scan_en (scan_en),
    .gclk    (unit_clk)
  );

  // stage gates
  logic [STAGES-1:0] stage_in;
  logic [STAGES:1]   stage_clk;

  assign stage_in = {valid[STAGES-1:1], lc_valid};

  for (genvar k = 1; k <= STAGES; k++) begin : g_stage_gate
    clock_gate u_gate (
      .clk     (unit_clk),
      .enable  (stage_in[k-1]),
      .scan_en (scan_en),
      .gclk    (stage_clk[k])
    );
  end

  // valid pipeline and occupancy
  logic [2:0] words_held;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      words_held <= '0;
    end else begin
      valid <= stage_in;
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
      meta_read <= meta_read + META_POINTER'(valid[STAGES-1]);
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

  // CORDIC operands, channel 0 look sum, channel 1 clutter vector
  logic signed [27:0] in_x [2];
  logic signed [27:0] in_y [2];
  logic [15:0]        phase [2];

  assign in_x[0] = lc_sum[27:0];
  assign in_y[0] = lc_sum[55:28];
  assign in_x[1] = lc_ref_valid ? lc_clutter[27:0] : '0;
  assign in_y[1] = lc_ref_valid ? lc_clutter[55:28] : '0;

  for (genvar c = 0; c < 2; c++) begin : g_cordic
    logic        negative;
    logic        x_zero;
    logic        y_zero;
    logic        up;
    logic [15:0] z_start;
    vector_t     first;
    vector_t     state [0:FULL_STAGES];
    logic        last_up;
    logic [15:0] last_z;
    logic [15:0] result;

    // pre-rotation folded into step 0
    assign negative = in_x[c][27];
    assign x_zero = in_x[c] == '0;
    assign y_zero = in_y[c] == '0;
    assign up = negative ? (in_y[c][27] | y_zero) : !in_y[c][27];

    always_comb begin
      if (x_zero && y_zero) begin
        z_start = ZERO_START;
      end else if (negative) begin
        z_start = 16'h8000;
      end else begin
        z_start = 16'h0000;
      end
    end

    assign first.x = signed_sum(in_x[c], negative, in_y[c], negative ^ !up);
    assign first.y = signed_sum(in_y[c], negative, in_x[c], negative ^ up);
    assign first.z = up ? z_start + ati_tables_pkg::cordic_angle(0) : z_start - ati_tables_pkg::cordic_angle(0);

    assign state[0] = first;

    for (genvar k = 1; k <= FULL_STAGES; k++) begin : g_step
      vector_t step_out;
      vector_t step_reg;

      if (k == 1) begin : g_first
        assign step_out = rotate(state[0], 1);
      end else begin : g_next
        assign step_out = rotate(rotate(state[k-1], 2 * k - 2), 2 * k - 1);
      end

      always_ff @(posedge stage_clk[k]) begin
        step_reg <= step_out;
      end

      assign state[k] = step_reg;
    end

    // The last angle is zero, so step 15 leaves Z alone. Stage 7 therefore keeps only Z and the sign of Y, and
    // stage 8 adds step 14 alone.
    vector_t step_12;

    assign step_12 = rotate(state[FULL_STAGES], 12);

    always_ff @(posedge stage_clk[7]) begin
      last_up <= turns_up(step_12.x, step_12.y, 13);
      last_z <= step_12.y[30] ? step_12.z - ati_tables_pkg::cordic_angle(13) : step_12.z + ati_tables_pkg::cordic_angle(13);
    end

    always_ff @(posedge stage_clk[8]) begin
      result <= last_up ? last_z + ati_tables_pkg::cordic_angle(14) : last_z - ati_tables_pkg::cordic_angle(14);
    end

    assign phase[c] = result;
  end

  // clutter subtraction
  logic [15:0] dphi_9;
  logic [15:0] dphi_10;
  logic [15:0] dphi_11;
  logic [15:0] dphi_12;
  logic [15:0] dphi_13;

  always_ff @(posedge stage_clk[9]) begin
    dphi_9 <= phase[0] - phase[1];
  end

  // velocity
  logic signed [24:0] vel_high;
  logic signed [24:0] vel_low;
  logic               vel_negative;
  logic [15:0]        velocity_11;
  logic [15:0]        velocity_12;
  logic [15:0]        velocity_13;

  always_ff @(posedge stage_clk[10]) begin
    vel_high <= signed'(dphi_9) * signed'(vel_scale[15:8]);
    vel_low <= signed'(dphi_9) * signed'({1'b0, vel_scale[7:0]});
    vel_negative <= (dphi_9[15] ^ vel_scale[15]) && dphi_9 != '0 && vel_scale != '0;
    dphi_10 <= dphi_9;
  end

  always_ff @(posedge stage_clk[11]) begin
    velocity_11 <= scale_round(vel_high, vel_low, vel_negative);
    dphi_11 <= dphi_10;
  end

  // displacement
  logic signed [24:0] disp_high;
  logic signed [24:0] disp_low;
  logic               disp_negative;
  logic [15:0]        displacement;

  always_ff @(posedge stage_clk[12]) begin
    disp_high <= signed'(velocity_11) * signed'(disp_scale[15:8]);
    disp_low <= signed'(velocity_11) * signed'({1'b0, disp_scale[7:0]});
    disp_negative <= (velocity_11[15] ^ disp_scale[15]) && velocity_11 != '0 && disp_scale != '0;
    velocity_12 <= velocity_11;
    dphi_12 <= dphi_11;
  end

  always_ff @(posedge stage_clk[13]) begin
    displacement <= scale_round(disp_high, disp_low, disp_negative);
    velocity_13 <= velocity_12;
    dphi_13 <= dphi_12;
  end

  // output word
  always_ff @(posedge stage_clk[14]) begin
    word <= {meta_out[14:13], meta_out[12:8] != '0, meta_out[12:8], meta_out[7:0], dphi_13, displacement, velocity_13};
    word_last <= meta_out[15];
  end

  assign word_valid = valid[STAGES];

  // look cells come at least four cycles apart
  assert property (@(posedge clk) lc_valid |-> !$past(lc_valid, 1) && !$past(lc_valid, 2) && !$past(lc_valid, 3))
    else $error("tail: look cells closer than four cycles");

  // scales change only with the pipeline empty
  assert property (@(posedge clk) scale_load |-> words_held == '0)
    else $error("tail: strip scales loaded with look cells in flight");

endmodule
