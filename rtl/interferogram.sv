// Interferogram z = f * conj(g) and intensity p of each pixel, in three stages: the products, their sums rounded
// half away from zero, then saturation. The complex product takes three multipliers (gI (fI + fQ) is shared by
// both parts), and the intensity reuses its real part, so only the two squares of f + g are added. The line,
// column and tile tags travel alongside.
module interferogram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        px_valid,
  input  logic [31:0] px_fore,
  input  logic [31:0] px_aft,
  input  logic [3:0]  px_line,
  input  logic [4:0]  px_column,
  input  logic [2:0]  px_tile,
  input  logic        px_strip_last,

  output logic        ifg_valid,
  output logic [47:0] ifg_z,
  output logic [23:0] ifg_intensity,
  output logic [3:0]  ifg_line,
  output logic [4:0]  ifg_column,
  output logic [2:0]  ifg_tile,
  output logic        ifg_strip_last
);

  typedef struct packed {
    logic [3:0] line;
    logic [4:0] column;
    logic [2:0] tile;
    logic       strip_last;
  } tags_t;

  logic               product_valid;
  logic               rounded_valid;
  logic               unit_clk;
  logic               product_clk;
  logic               rounded_clk;
  logic               output_clk;

  logic signed [15:0] fore_i;
  logic signed [15:0] fore_q;
  logic signed [15:0] aft_i;
  logic signed [15:0] aft_q;

  logic signed [16:0] fore_sum;
  logic signed [16:0] aft_sum;
  logic signed [16:0] aft_difference;
  logic signed [32:0] product_shared;
  logic signed [32:0] product_i;
  logic signed [32:0] product_q;
  logic signed [16:0] pair_i;
  logic signed [16:0] pair_q;
  logic [33:0]        power_pair;
  tags_t              product_tags;

  logic signed [32:0] sum_i;
  logic signed [32:0] sum_q;
  logic [34:0]        sum_power;
  logic signed [32:0] bias_i;
  logic signed [32:0] bias_q;
  logic signed [25:0] rounded_i;
  logic signed [25:0] rounded_q;
  logic [24:0]        rounded_power;
  tags_t              rounded_tags;

  // valid bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      rounded_valid <= 1'b0;
      ifg_valid <= 1'b0;
    end else begin
      product_valid <= px_valid;
      rounded_valid <= product_valid;
      ifg_valid <= rounded_valid;
    end
  end

  // clock gates
  clock_gate u_unit_gate (
    .clk     (clk),
    .enable  (px_valid || product_valid || rounded_valid),
    .scan_en (scan_en),
    .gclk    (unit_clk)
  );

  clock_gate u_product_gate (
    .clk     (unit_clk),
    .enable  (px_valid),
    .scan_en (scan_en),
    .gclk    (product_clk)
  );

  clock_gate u_rounded_gate (
    .clk     (unit_clk),
    .enable  (product_valid),
    .scan_en (scan_en),
    .gclk    (rounded_clk)
  );

  clock_gate u_output_gate (
    .clk     (unit_clk),
    .enable  (rounded_valid),
    .scan_en (scan_en),
    .gclk    (output_clk)
  );

  // products
  assign fore_i = px_fore[15:0];
  assign fore_q = px_fore[31:16];
  assign aft_i = px_aft[15:0];
  assign aft_q = px_aft[31:16];
  assign fore_sum = 17'(fore_i) + 17'(fore_q);
  assign aft_sum = 17'(aft_i) + 17'(aft_q);
  assign aft_difference = 17'(aft_i) - 17'(aft_q);
  assign pair_i = 17'(fore_i) + 17'(aft_i);
  assign pair_q = 17'(fore_q) + 17'(aft_q);

  always_ff @(posedge product_clk) begin
    product_shared <= aft_i * fore_sum;
    product_i <= fore_q * aft_difference;
    product_q <= fore_i * aft_sum;
    power_pair <= 34'(pair_i * pair_i) + 34'(pair_q * pair_q);
    product_tags <= '{line: px_line, column: px_column, tile: px_tile, strip_last: px_strip_last};
  end

  // sums, rounded half away from zero
  assign sum_i = product_shared - product_i;
  assign sum_q = product_shared - product_q;

  // |f|^2 + |g|^2 = |f + g|^2 - 2 Re(f conj(g)), which needs two squares instead of four
  assign sum_power = 35'(power_pair) - {product_shared[32], product_shared, 1'b0}
                     + {product_i[32], product_i, 1'b0};
  assign bias_i = sum_i < 0 ? 33'sd63 : 33'sd64;
  assign bias_q = sum_q < 0 ? 33'sd63 : 33'sd64;

  always_ff @(posedge rounded_clk) begin
    rounded_i <= 26'((sum_i + bias_i) >>> 7);
    rounded_q <= 26'((sum_q + bias_q) >>> 7);
    rounded_power <= 25'((sum_power + 35'd128) >> 8);
    rounded_tags <= product_tags;
  end

  // saturation
  always_ff @(posedge output_clk) begin
    if (rounded_i > 26'sh7fffff) begin
      ifg_z[23:0] <= 24'h7fffff;
    end else if (rounded_i < -26'sh800000) begin
      ifg_z[23:0] <= 24'h800000;
    end else begin
      ifg_z[23:0] <= rounded_i[23:0];
    end

    if (rounded_q > 26'sh7fffff) begin
      ifg_z[47:24] <= 24'h7fffff;
    end else if (rounded_q < -26'sh800000) begin
      ifg_z[47:24] <= 24'h800000;
    end else begin
      ifg_z[47:24] <= rounded_q[23:0];
    end

    ifg_intensity <= rounded_power[24] ? 24'hffffff : rounded_power[23:0];
    ifg_line <= rounded_tags.line;
    ifg_column <= rounded_tags.column;
    ifg_tile <= rounded_tags.tile;
    ifg_strip_last <= rounded_tags.strip_last;
  end

endmodule
