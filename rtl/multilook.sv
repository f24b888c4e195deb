// Multilook: sums the 16 pixels of every look cell, reads the look cell's reference from the look banks as its first
// pixel enters the interferogram, and writes the new masked sums one cycle after its last pixel. The column walk
// keeps four look cells open, one per line group, so each group has its own accumulators. The masked sums of a
// strip, less the last block of its last tile, are totalled and become the next strip's fallback.
module multilook (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        px_valid,
  input  logic [3:0]  px_line,
  input  logic [4:0]  px_column,
  input  logic [2:0]  px_tile,
  input  logic        px_strip_first,
  input  logic        px_reference,

  input  logic        mask_valid,
  input  logic        mask_keep,
  input  logic [47:0] mask_z,
  input  logic [23:0] mask_intensity,
  input  logic [3:0]  mask_line,
  input  logic [4:0]  mask_column,
  input  logic [2:0]  mask_tile,
  input  logic        mask_strip_last,
  input  logic        mask_ref_valid,
  input  logic        mask_fallback,

  output logic        ref_strobe,
  output logic [1:0]  ref_group,
  output logic        ref_present,
  output logic [27:0] ref_sum,
  output logic [4:0]  ref_count,
  output logic [55:0] ref_clutter,
  output logic [35:0] total_sum,
  output logic [11:0] total_count,
  output logic [55:0] total_clutter,

  output logic        look0_read,
  output logic [7:0]  look0_read_address,
  input  logic [55:0] look0_read_data,
  output logic        look0_write,
  output logic [7:0]  look0_write_address,
  output logic [55:0] look0_write_data,

  output logic        look1_read,
  output logic [7:0]  look1_read_address,
  input  logic [32:0] look1_read_data,
  output logic        look1_write,
  output logic [7:0]  look1_write_address,
  output logic [32:0] look1_write_data,

  output logic        lc_valid,
  output logic [55:0] lc_sum,
  output logic        lc_ref_valid,
  output logic        lc_fallback,
  output logic [4:0]  lc_drop_count,
  output logic [7:0]  lc_index,
  output logic        lc_strip_first,
  output logic        lc_strip_last
);

  localparam int GROUPS = 4;

  typedef struct packed {
    logic [27:0] sum;
    logic [4:0]  count;
    logic [27:0] masked_q;
    logic [27:0] masked_i;
    logic [27:0] full_q;
    logic [27:0] full_i;
  } look_sums_t;

  logic              unit_clk;
  logic              request_clk;
  logic              response_clk;
  logic              fallback_clk;
  logic              tag_clk;
  logic              result_clk;
  logic              strip_clk;
  logic              group_clk [GROUPS];

  logic              cell_start;
  logic              strip_start;
  logic              request_pending;
  logic [1:0]        request_group;
  logic              request_present;

  logic              pixel_first;
  logic              pixel_last;
  logic [1:0]        pixel_group;
  logic [27:0]       pixel_i;
  logic [27:0]       pixel_q;
  look_sums_t        base;
  look_sums_t        next;
  look_sums_t        group_sums [GROUPS];

  logic              finish;
  logic              finish_pending;
  logic [1:0]        finish_group;
  logic              finish_excluded;
  look_sums_t        finished;

  logic [35:0]       strip_sum;
  logic [11:0]       strip_count;
  logic [35:0]       strip_q;
  logic [35:0]       strip_i;
  logic [35:0]       strip_base_sum;
  logic [11:0]       strip_base_count;
  logic [35:0]       strip_base_q;
  logic [35:0]       strip_base_i;

  assign cell_start = px_valid && px_line[1:0] == 2'd0 && px_column[1:0] == 2'd0;
  assign strip_start = px_valid && px_strip_first;
  assign pixel_first = mask_line[1:0] == 2'd0 && mask_column[1:0] == 2'd0;
  assign pixel_last = mask_line[1:0] == 2'd3 && mask_column[1:0] == 2'd3;
  assign pixel_group = mask_line[3:2];
  assign finish = mask_valid && pixel_last;

  // valid bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_pending <= 1'b0;
      ref_strobe <= 1'b0;
      finish_pending <= 1'b0;
      lc_valid <= 1'b0;
    end else begin
      request_pending <= cell_start;
      ref_strobe <= request_pending;
      finish_pending <= finish;
      lc_valid <= finish_pending;
    end
  end

  // clock gates
  clock_gate u_unit_gate (
    .clk     (clk),
    .enable  (cell_start || request_pending || mask_valid || finish_pending),
    .scan_en (scan_en),
    .gclk    (unit_clk)
  );

  clock_gate u_request_gate (
    .clk     (unit_clk),
    .enable  (cell_start),
    .scan_en (scan_en),
    .gclk    (request_clk)
  );

  clock_gate u_response_gate (
    .clk     (unit_clk),
    .enable  (request_pending),
    .scan_en (scan_en),
    .gclk    (response_clk)
  );

  clock_gate u_fallback_gate (
    .clk     (unit_clk),
    .enable  (strip_start),
    .scan_en (scan_en),
    .gclk    (fallback_clk)
  );

  clock_gate u_tag_gate (
    .clk     (unit_clk),
    .enable  (finish),
    .scan_en (scan_en),
    .gclk    (tag_clk)
  );

  clock_gate u_result_gate (
    .clk     (unit_clk),
    .enable  (finish_pending),
    .scan_en (scan_en),
    .gclk    (result_clk)
  );

  clock_gate u_strip_gate (
    .clk     (unit_clk),
    .enable  (finish_pending && !finish_excluded),
    .scan_en (scan_en),
    .gclk    (strip_clk)
  );

  // reference read, issued as the look cell's first pixel enters the interferogram
  assign look0_read = cell_start && px_reference;
  assign look1_read = cell_start && px_reference;
  assign look0_read_address = {px_tile, px_column[4:2], px_line[3:2]};
  assign look1_read_address = {px_tile, px_column[4:2], px_line[3:2]};

  always_ff @(posedge request_clk) begin
    request_group <= px_line[3:2];
    request_present <= px_reference;
  end

  always_ff @(posedge response_clk) begin
    ref_group <= request_group;
    ref_present <= request_present;
  end

  assign ref_sum = look1_read_data[27:0];
  assign ref_count = look1_read_data[32:28];
  assign ref_clutter = look0_read_data;

  // The previous strip's totals are final when the next strip starts, because only the excluded last block can
  // still be in flight then. The clutter total is only ever used divided by 256.
  always_ff @(posedge fallback_clk) begin
    total_sum <= strip_sum;
    total_count <= strip_count;
    total_clutter <= {strip_q[35:8], strip_i[35:8]};
  end

  // look sums
  assign pixel_i = 28'(signed'(mask_z[23:0]));
  assign pixel_q = 28'(signed'(mask_z[47:24]));

  always_comb begin
    if (pixel_first) begin
      base = '0;
    end else begin
      base = group_sums[pixel_group];
    end
    next.sum = base.sum + (mask_keep ? 28'(mask_intensity) : 28'd0);
    next.count = base.count + 5'(mask_keep);
    next.masked_q = base.masked_q + (mask_keep ? pixel_q : 28'd0);
    next.masked_i = base.masked_i + (mask_keep ? pixel_i : 28'd0);
    next.full_q = base.full_q + pixel_q;
    next.full_i = base.full_i + pixel_i;
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    clock_gate u_group_gate (
      .clk     (unit_clk),
      .enable  (mask_valid && pixel_group == 2'(g)),
      .scan_en (scan_en),
      .gclk    (group_clk[g])
    );

    look_sums_t sums;

    always_ff @(posedge group_clk[g]) begin
      sums <= next;
    end

    assign group_sums[g] = sums;
  end

  // look cell tags, taken with its last pixel
  always_ff @(posedge tag_clk) begin
    finish_group <= pixel_group;
    finish_excluded <= mask_strip_last && mask_column[4:2] == 3'd7;
    lc_index <= {mask_tile, mask_column[4:2], pixel_group};
    lc_strip_last <= mask_strip_last && mask_column[4:2] == 3'd7 && pixel_group == 2'd3;
    lc_ref_valid <= mask_ref_valid;
    lc_fallback <= mask_fallback;
  end

  assign lc_strip_first = lc_index == 8'd0;

  // finished look cell
  assign finished = group_sums[finish_group];

  always_ff @(posedge result_clk) begin
    lc_sum <= {finished.full_q, finished.full_i};
    lc_drop_count <= 5'd16 - finished.count;
  end

  // look bank write
  assign look0_write = finish_pending;
  assign look1_write = finish_pending;
  assign look0_write_address = lc_index;
  assign look1_write_address = lc_index;
  assign look0_write_data = {finished.masked_q, finished.masked_i};
  assign look1_write_data = {finished.count, finished.sum};

  // strip totals
  assign strip_base_sum = lc_strip_first ? 36'd0 : strip_sum;
  assign strip_base_count = lc_strip_first ? 12'd0 : strip_count;
  assign strip_base_q = lc_strip_first ? 36'd0 : strip_q;
  assign strip_base_i = lc_strip_first ? 36'd0 : strip_i;

  always_ff @(posedge strip_clk) begin
    strip_sum <= strip_base_sum + 36'(finished.sum);
    strip_count <= strip_base_count + 12'(finished.count);
    strip_q <= strip_base_q + 36'(signed'(finished.masked_q));
    strip_i <= strip_base_i + 36'(signed'(finished.masked_i));
  end

  // schedule checks
  look_cells_apart: assert property (@(posedge clk) disable iff (!rst_n)
                                     !finish || (!finish_pending && !lc_valid))
    else $error("look cells finish less than three cycles apart");

endmodule
