// The interferogram and the CFAR mask wired as in ati_engine, the scope of a mutant whose difference the mask absorbs
module interferogram_cfar (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        px_valid,
  input  logic [31:0] px_fore,
  input  logic [31:0] px_aft,
  input  logic [3:0]  px_line,
  input  logic [4:0]  px_column,
  input  logic [2:0]  px_tile,
  input  logic        px_strip_first,
  input  logic        px_strip_last,
  input  logic [11:0] px_cfar_multiple,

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

  logic        ifg_valid;
  logic [47:0] ifg_z;
  logic [23:0] ifg_intensity;
  logic [3:0]  ifg_line;
  logic [4:0]  ifg_column;
  logic [2:0]  ifg_tile;
  logic        ifg_strip_last;

  interferogram u_interferogram (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .px_valid       (px_valid),
    .px_fore        (px_fore),
    .px_aft         (px_aft),
    .px_line        (px_line),
    .px_column      (px_column),
    .px_tile        (px_tile),
    .px_strip_last  (px_strip_last),
    .ifg_valid      (ifg_valid),
    .ifg_z          (ifg_z),
    .ifg_intensity  (ifg_intensity),
    .ifg_line       (ifg_line),
    .ifg_column     (ifg_column),
    .ifg_tile       (ifg_tile),
    .ifg_strip_last (ifg_strip_last)
  );

  cfar_mask u_cfar_mask (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .px_valid         (px_valid),
    .px_strip_first   (px_strip_first),
    .px_cfar_multiple (px_cfar_multiple),
    .ifg_valid        (ifg_valid),
    .ifg_z            (ifg_z),
    .ifg_intensity    (ifg_intensity),
    .ifg_line         (ifg_line),
    .ifg_column       (ifg_column),
    .ifg_tile         (ifg_tile),
    .ifg_strip_last   (ifg_strip_last),
    .ref_strobe       (ref_strobe),
    .ref_group        (ref_group),
    .ref_present      (ref_present),
    .ref_sum          (ref_sum),
    .ref_count        (ref_count),
    .ref_clutter      (ref_clutter),
    .total_sum        (total_sum),
    .total_count      (total_count),
    .total_clutter    (total_clutter),
    .mask_valid       (mask_valid),
    .mask_keep        (mask_keep),
    .mask_z           (mask_z),
    .mask_intensity   (mask_intensity),
    .mask_line        (mask_line),
    .mask_column      (mask_column),
    .mask_tile        (mask_tile),
    .mask_strip_last  (mask_strip_last),
    .mask_clutter     (mask_clutter),
    .mask_ref_valid   (mask_ref_valid),
    .mask_fallback    (mask_fallback)
  );

endmodule
