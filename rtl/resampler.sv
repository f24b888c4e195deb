// Resamples the aft channel onto the fore grid. Prefetched aft samples arrive in line order: those of a
// column's first window are written straight into their places in the window register, the others
// into a queue. At a column's first line the tap register is loaded whole from the window register, on
// the other lines it shifts by the accumulator carry and takes the new samples from the queue head.
// The interpolator multiplies, sums, rounds and saturates I and Q while the fore sample waits beside it.
module resampler
  import ati_pkg::*;
  import ati_tables_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic [31:0]     fore0_data,
  input  logic [31:0]     fore1_data,
  input  logic [31:0]     aft0_data,
  input  logic [31:0]     aft1_data,

  input  logic            pixel_valid,
  input  logic            pixel_pair,
  input  logic [3:0]      pixel_line,
  input  logic [4:0]      pixel_column,
  input  logic [2:0]      pixel_tile,
  input  logic            pixel_strip_first,
  input  logic            pixel_strip_last,
  input  logic            pixel_reference,
  input  cfg_t            pixel_cfg,
  input  logic [4:0]      pixel_phase,
  input  logic [1:0]      pixel_carry,
  input  logic [1:0]      pixel_pop,

  input  logic            prefetch_valid,
  input  logic            prefetch_pair,
  input  logic [TAPS-1:0] prefetch_window,
  input  logic            prefetch_queue,

  output logic            px_valid,
  output logic [31:0]     px_fore,
  output logic [31:0]     px_aft,
  output logic [3:0]      px_line,
  output logic [4:0]      px_column,
  output logic [2:0]      px_tile,
  output logic            px_strip_first,
  output logic            px_strip_last,
  output logic            px_reference,
  output cfg_t            px_cfg
);

  // must match the credit count of the reader
  localparam int QUEUE_DEPTH = TAPS + 3;
  localparam int INDEX_BITS = $clog2(QUEUE_DEPTH);

  typedef struct packed {
    logic [3:0] line;
    logic [4:0] column;
    logic [2:0] tile;
    logic       strip_first;
    logic       strip_last;
    logic       with_reference;
  } tag_t;

  logic        unit_clock;
  logic        unit_enable;

  logic [31:0] sample;
  logic [31:0] window [TAPS];
  logic [31:0] queue [QUEUE_DEPTH];
  logic        queue_push;
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] read_index;
  logic [INDEX_BITS-1:0] second_index;
  logic [1:0]  pops;
  logic [31:0] head_first;
  logic [31:0] head_second;

  logic        p_valid;
  logic        p_clock;
  logic [31:0] p_fore;
  tag_t        p_tag;
  logic [4:0]  p_phase;
  logic [1:0]  p_carry;
  logic [1:0]  p_pop;
  logic        p_start;
  cfg_t        next_cfg;
  logic        cfg_clock;

  logic        tap_enable;
  logic        tap_clock;
  logic [31:0] tap [TAPS];
  logic [31:0] tap_next [TAPS];
  logic [31:0] fill_first;
  logic [31:0] fill_second;
  logic [12*TAPS-1:0] coefficient_row;

  logic        t_valid;
  logic        t_clock;
  logic [31:0] t_fore;
  tag_t        t_tag;

  logic        m_valid;
  logic        m_clock;
  logic signed [27:0] m_product_i [TAPS];
  logic signed [27:0] m_product_q [TAPS];
  logic [31:0] m_fore;
  tag_t        m_tag;

  logic        s_valid;
  logic        s_clock;
  logic signed [30:0] s_sum_i;
  logic signed [30:0] s_sum_q;
  logic signed [30:0] sum_i;
  logic signed [30:0] sum_q;
  logic [31:0] s_fore;
  tag_t        s_tag;

  logic        out_clock;
  logic        px_cfg_clock;

  // unit clock
  assign unit_enable = pixel_valid | prefetch_valid | p_valid | t_valid | m_valid | s_valid;

  clock_gate u_unit_gate (
    .clk     (clk),
    .enable  (unit_enable),
    .scan_en (scan_en),
    .gclk    (unit_clock)
  );

  // prefetched samples
  assign sample = prefetch_pair ? aft1_data : aft0_data;

  for (genvar k = 0; k < TAPS; k++) begin : g_window
    logic        window_clock;
    logic [31:0] value;

    clock_gate u_window_gate (
      .clk     (unit_clock),
      .enable  (prefetch_valid & prefetch_window[k]),
      .scan_en (scan_en),
      .gclk    (window_clock)
    );

    always_ff @(posedge window_clock) begin
      value <= sample;
    end

    assign window[k] = value;
  end

  assign queue_push = prefetch_valid & prefetch_queue;

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_queue
    logic        entry_clock;
    logic [31:0] value;

    clock_gate u_entry_gate (
      .clk     (unit_clock),
      .enable  (queue_push && write_index == INDEX_BITS'(e)),
      .scan_en (scan_en),
      .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      value <= sample;
    end

    assign queue[e] = value;
  end

  assign pops = (p_valid & !p_start) ? 2'(p_pop[0]) + 2'(p_pop[1]) : 2'd0;
  assign second_index = (read_index == INDEX_BITS'(QUEUE_DEPTH - 1)) ? '0 : read_index + 1'b1;
  assign head_first = queue[read_index];
  assign head_second = queue[second_index];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
    end else begin
      if (queue_push) begin
        write_index <= (write_index == INDEX_BITS'(QUEUE_DEPTH - 1)) ? '0 : write_index + 1'b1;
      end
      if (pops == 2'd1) begin
        read_index <= second_index;
      end else if (pops == 2'd2) begin
        read_index <= (second_index == INDEX_BITS'(QUEUE_DEPTH - 1)) ? '0 : second_index + 1'b1;
      end
    end
  end

  // prefetch and tags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p_valid <= 1'b0;
      t_valid <= 1'b0;
      m_valid <= 1'b0;
      s_valid <= 1'b0;
      px_valid <= 1'b0;
    end else begin
      p_valid <= pixel_valid;
      t_valid <= p_valid;
      m_valid <= t_valid;
      s_valid <= m_valid;
      px_valid <= s_valid;
    end
  end

  clock_gate u_p_gate (
    .clk     (unit_clock),
    .enable  (pixel_valid),
    .scan_en (scan_en),
    .gclk    (p_clock)
  );

  always_ff @(posedge p_clock) begin
    p_fore <= pixel_pair ? fore1_data : fore0_data;
    p_tag <= '{line: pixel_line, column: pixel_column, tile: pixel_tile, strip_first: pixel_strip_first,
               strip_last: pixel_strip_last, with_reference: pixel_reference};
    p_phase <= pixel_phase;
    p_carry <= pixel_carry;
    p_pop <= pixel_pop;
    p_start <= pixel_line == 4'd0;
  end

  // the strip's set is taken on entry and shown with its first pixel
  clock_gate u_cfg_gate (
    .clk     (unit_clock),
    .enable  (pixel_valid & pixel_strip_first),
    .scan_en (scan_en),
    .gclk    (cfg_clock)
  );

  always_ff @(posedge cfg_clock) begin
    next_cfg <= pixel_cfg;
  end

  // tap register, gated by the carry or the column start
  assign tap_enable = p_valid & (p_start | (p_carry != 2'd0));

  clock_gate u_tap_gate (
    .clk     (unit_clock),
    .enable  (tap_enable),
    .scan_en (scan_en),
    .gclk    (tap_clock)
  );

  assign fill_first = p_pop[0] ? head_first : tap[TAPS-1];
  assign fill_second = p_pop[1] ? (p_pop[0] ? head_second : head_first) : fill_first;

  always_comb begin
    for (int k = 0; k < TAPS; k++) begin
      if (p_start) begin
        tap_next[k] = window[k];
      end else if (p_carry == 2'd1) begin
        tap_next[k] = (k == TAPS - 1) ? fill_first : tap[(k + 1) % TAPS];
      end else if (k == TAPS - 1) begin
        tap_next[k] = fill_second;
      end else if (k == TAPS - 2) begin
        tap_next[k] = fill_first;
      end else begin
        tap_next[k] = tap[(k + 2) % TAPS];
      end
    end
  end

  always_ff @(posedge tap_clock) begin
    tap <= tap_next;
  end

  // coefficient of one tap and phase
  function automatic logic signed [11:0] table_coefficient(input int phase, input int k);
    logic [71:0] row;
    row = '0;
    if (TAPS == 4) begin
      row[47:0] = coef_row_4(5'(phase));
    end else if (TAPS == 5) begin
      row[59:0] = coef_row_5(5'(phase));
    end else begin
      row = coef_row_6(5'(phase));
    end
    return row[12*k +: 12];
  endfunction

  // signed width that holds every coefficient of tap k
  function automatic int coefficient_width(input int k);
    int width;
    int value;
    width = 2;
    for (int phase = 0; phase < 32; phase++) begin
      value = int'(table_coefficient(phase, k));
      while (value < -(1 << (width - 1)) || value >= (1 << (width - 1))) begin
        width++;
      end
    end
    return width;
  endfunction

  // coefficient select
  if (TAPS == 4) begin : g_coefficient_4
    assign coefficient_row = coef_row_4(p_phase);
  end else if (TAPS == 5) begin : g_coefficient_5
    assign coefficient_row = coef_row_5(p_phase);
  end else begin : g_coefficient_6
    assign coefficient_row = coef_row_6(p_phase);
  end

  clock_gate u_t_gate (
    .clk     (unit_clock),
    .enable  (p_valid),
    .scan_en (scan_en),
    .gclk    (t_clock)
  );

  always_ff @(posedge t_clock) begin
    t_fore <= p_fore;
    t_tag <= p_tag;
  end

  // products
  clock_gate u_m_gate (
    .clk     (unit_clock),
    .enable  (t_valid),
    .scan_en (scan_en),
    .gclk    (m_clock)
  );

  always_ff @(posedge m_clock) begin
    m_fore <= t_fore;
    m_tag <= t_tag;
  end

  // Each tap keeps only the coefficient bits that its column of the table uses: at four taps the outer taps lie in
  // -95 to 0 and take 8 bits, the inner ones 12. Their products are sign-extended to 28 bits for the sums.
  for (genvar k = 0; k < TAPS; k++) begin : g_tap
    localparam int WIDTH = coefficient_width(k);

    logic signed [WIDTH-1:0]  coefficient;
    logic signed [WIDTH+15:0] product_i;
    logic signed [WIDTH+15:0] product_q;

    always_ff @(posedge t_clock) begin
      coefficient <= coefficient_row[12*k +: WIDTH];
    end

    always_ff @(posedge m_clock) begin
      product_i <= $signed(tap[k][15:0]) * coefficient;
      product_q <= $signed(tap[k][31:16]) * coefficient;
    end

    assign m_product_i[k] = 28'(product_i);
    assign m_product_q[k] = 28'(product_q);
  end

  // sums
  always_comb begin
    sum_i = '0;
    sum_q = '0;
    for (int k = 0; k < TAPS; k++) begin
      sum_i = sum_i + 31'(m_product_i[k]);
      sum_q = sum_q + 31'(m_product_q[k]);
    end
  end

  clock_gate u_s_gate (
    .clk     (unit_clock),
    .enable  (m_valid),
    .scan_en (scan_en),
    .gclk    (s_clock)
  );

  always_ff @(posedge s_clock) begin
    s_sum_i <= sum_i;
    s_sum_q <= sum_q;
    s_fore <= m_fore;
    s_tag <= m_tag;
  end

  // round half away from zero to 10 bits, then saturate
  function automatic logic [15:0] round_saturate(input logic signed [30:0] value);
    logic signed [30:0] bias;
    logic signed [30:0] rounded;
    bias = (value < 0) ? 31'sd511 : 31'sd512;
    rounded = (value + bias) >>> 10;
    if (rounded > 31'sd32767) begin
      return 16'h7fff;
    end else if (rounded < -31'sd32768) begin
      return 16'h8000;
    end else begin
      return rounded[15:0];
    end
  endfunction

  clock_gate u_out_gate (
    .clk     (unit_clock),
    .enable  (s_valid),
    .scan_en (scan_en),
    .gclk    (out_clock)
  );

  always_ff @(posedge out_clock) begin
    px_aft <= {round_saturate(s_sum_q), round_saturate(s_sum_i)};
    px_fore <= s_fore;
    px_line <= s_tag.line;
    px_column <= s_tag.column;
    px_tile <= s_tag.tile;
    px_strip_first <= s_tag.strip_first;
    px_strip_last <= s_tag.strip_last;
    px_reference <= s_tag.with_reference;
  end

  // every pixel stream begins with a strip's first pixel, which writes the set
  clock_gate u_px_cfg_gate (
    .clk     (unit_clock),
    .enable  (s_valid & s_tag.strip_first),
    .scan_en (scan_en),
    .gclk    (px_cfg_clock)
  );

  always_ff @(posedge px_cfg_clock) begin
    px_cfg <= next_cfg;
  end

endmodule
