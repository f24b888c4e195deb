// CFAR mask: a pixel is dropped when p * n * 16 > m * S for the reference (S, n) of its look cell. The reference is
// chosen once per look cell, when its look bank entry arrives two cycles after the look cell's first pixel entered
// the interferogram, and kept per line group, because the column walk keeps four look cells open. The threshold
// m * S follows one cycle later, so a pixel needs only p * n in its first stage and the compare in its second.
module cfar_mask (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        px_valid,
  input  logic        px_strip_first,
  input  logic [11:0] px_cfar_multiple,

  input  logic        ifg_valid,
  input  logic [47:0] ifg_z,
  input  logic [23:0] ifg_intensity,
  input  logic [3:0]  ifg_line,
  input  logic [4:0]  ifg_column,
  input  logic [2:0]  ifg_tile,
  input  logic        ifg_strip_last,

  input  logic        ref_strobe,
  input  logic [1:0]  ref_group,
  input  logic        ref_present,
  input  logic [27:0] ref_sum,
  input  logic [4:0]  ref_count,
  input  logic [55:0] ref_clutter,
  input  logic [35:0] total_sum,
  input  logic [11:0] total_count,
  input  logic [55:0] total_clutter,

  output logic        mask_valid,
  output logic        mask_keep,
  output logic [47:0] mask_z,
  output logic [23:0] mask_intensity,
  output logic [3:0]  mask_line,
  output logic [4:0]  mask_column,
  output logic [2:0]  mask_tile,
  output logic        mask_strip_last,
  output logic [55:0] mask_clutter,
  output logic        mask_ref_valid,
  output logic        mask_fallback
);

  localparam int GROUPS = 4;

  logic        unit_clk;
  logic        multiple_clk;
  logic        staging_clk;
  logic        product_clk;
  logic        output_clk;
  logic        select_clk [GROUPS];
  logic        threshold_clk [GROUPS];

  logic        strip_start;
  logic [11:0] multiple;

  logic        use_totals;
  logic        chosen;
  logic [35:0] chosen_sum;
  logic [11:0] chosen_count;
  logic [55:0] chosen_clutter;

  logic        threshold_pending;
  logic [1:0]  threshold_group;
  logic [35:0] threshold_sum;
  logic [47:0] threshold_product;

  logic [11:0] group_count [GROUPS];
  logic        group_chosen [GROUPS];
  logic        group_fallback [GROUPS];
  logic [55:0] group_clutter [GROUPS];
  logic [40:0] group_threshold [GROUPS];

  logic        product_valid;
  logic [35:0] product;
  logic [47:0] product_z;
  logic [23:0] product_intensity;
  logic [3:0]  product_line;
  logic [4:0]  product_column;
  logic [2:0]  product_tile;
  logic        product_strip_last;
  logic [1:0]  product_group;
  logic        brighter;

  assign strip_start = px_valid && px_strip_first;

  // valid bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold_pending <= 1'b0;
      product_valid <= 1'b0;
      mask_valid <= 1'b0;
    end else begin
      threshold_pending <= ref_strobe;
      product_valid <= ifg_valid;
      mask_valid <= product_valid;
    end
  end

  // clock gates
  clock_gate u_unit_gate (
    .clk     (clk),
    .enable  (strip_start || ref_strobe || threshold_pending || ifg_valid || product_valid),
    .scan_en (scan_en),
    .gclk    (unit_clk)
  );

  clock_gate u_multiple_gate (
    .clk     (unit_clk),
    .enable  (strip_start),
    .scan_en (scan_en),
    .gclk    (multiple_clk)
  );

  clock_gate u_staging_gate (
    .clk     (unit_clk),
    .enable  (ref_strobe),
    .scan_en (scan_en),
    .gclk    (staging_clk)
  );

  clock_gate u_product_gate (
    .clk     (unit_clk),
    .enable  (ifg_valid),
    .scan_en (scan_en),
    .gclk    (product_clk)
  );

  clock_gate u_output_gate (
    .clk     (unit_clk),
    .enable  (product_valid),
    .scan_en (scan_en),
    .gclk    (output_clk)
  );

  // The multiple is taken as the strip's first pixel enters the interferogram, not when it reaches the compare,
  // because the threshold of the strip's first look cell is formed before that.
  always_ff @(posedge multiple_clk) begin
    multiple <= px_cfar_multiple;
  end

  // reference select
  assign use_totals = ref_count == 5'd0;
  assign chosen = ref_present && (!use_totals || total_count != 12'd0);
  assign chosen_sum = use_totals ? total_sum : 36'(ref_sum);
  assign chosen_count = use_totals ? total_count : 12'(ref_count);

  always_comb begin
    if (!chosen) begin
      chosen_clutter = '0;
    end else if (use_totals) begin
      chosen_clutter = total_clutter;
    end else begin
      chosen_clutter = ref_clutter;
    end
  end

  always_ff @(posedge staging_clk) begin
    threshold_group <= ref_group;
    threshold_sum <= chosen_sum;
  end

  // threshold, clamped to 41 bits since p * n * 16 stays below 2^40
  assign threshold_product = multiple * threshold_sum;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    clock_gate u_select_gate (
      .clk     (unit_clk),
      .enable  (ref_strobe && ref_group == 2'(g)),
      .scan_en (scan_en),
      .gclk    (select_clk[g])
    );

    clock_gate u_threshold_gate (
      .clk     (unit_clk),
      .enable  (threshold_pending && threshold_group == 2'(g)),
      .scan_en (scan_en),
      .gclk    (threshold_clk[g])
    );

    logic [11:0] count;
    logic        selected;
    logic        fallback;
    logic [55:0] clutter;
    logic [40:0] threshold;

    always_ff @(posedge select_clk[g]) begin
      count <= chosen_count;
      selected <= chosen;
      fallback <= ref_present && use_totals;
      clutter <= chosen_clutter;
    end

    always_ff @(posedge threshold_clk[g]) begin
      threshold <= {|threshold_product[47:40], threshold_product[39:0]};
    end

    assign group_count[g] = count;
    assign group_chosen[g] = selected;
    assign group_fallback[g] = fallback;
    assign group_clutter[g] = clutter;
    assign group_threshold[g] = threshold;
  end

  // p * n
  always_ff @(posedge product_clk) begin
    product <= ifg_intensity * group_count[ifg_line[3:2]];
    product_z <= ifg_z;
    product_intensity <= ifg_intensity;
    product_line <= ifg_line;
    product_column <= ifg_column;
    product_tile <= ifg_tile;
    product_strip_last <= ifg_strip_last;
  end

  // compare
  assign product_group = product_line[3:2];
  assign brighter = {1'b0, product, 4'b0} > group_threshold[product_group];

  always_ff @(posedge output_clk) begin
    mask_keep <= !(group_chosen[product_group] && brighter);
    mask_z <= product_z;
    mask_intensity <= product_intensity;
    mask_line <= product_line;
    mask_column <= product_column;
    mask_tile <= product_tile;
    mask_strip_last <= product_strip_last;
  end

  // reference of the pixel's look cell
  assign mask_clutter = group_clutter[mask_line[3:2]];
  assign mask_ref_valid = group_chosen[mask_line[3:2]];
  assign mask_fallback = group_fallback[mask_line[3:2]];

  // the look cell's first pixel follows its reference by one cycle
  reference_ahead: assert property (@(posedge clk) disable iff (!rst_n)
                                    !threshold_pending || (ifg_valid && ifg_line[1:0] == 2'd0
                                    && ifg_column[1:0] == 2'd0 && ifg_line[3:2] == threshold_group))
    else $error("look cell reference out of step with its first pixel");

endmodule
