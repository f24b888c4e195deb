// ifg_valid is apart only from a reset's assertion to its first edge, and the mask's product stage is apart only
// while its own valid bit is low
module ifg_valid_lemmas (
  input        rst_n,
  input [1:0]  reset_edges,
  input        gold_u_interferogram_ifg_valid,
  input        gate_u_interferogram_ifg_valid,
  input        gold_u_cfar_mask_product_valid,
  input [35:0] gold_u_cfar_mask_product,
  input [35:0] gate_u_cfar_mask_product,
  input [47:0] gold_u_cfar_mask_product_z,
  input [47:0] gate_u_cfar_mask_product_z,
  input [23:0] gold_u_cfar_mask_product_intensity,
  input [23:0] gate_u_cfar_mask_product_intensity,
  input [3:0]  gold_u_cfar_mask_product_line,
  input [3:0]  gate_u_cfar_mask_product_line,
  input [4:0]  gold_u_cfar_mask_product_column,
  input [4:0]  gate_u_cfar_mask_product_column,
  input [2:0]  gold_u_cfar_mask_product_tile,
  input [2:0]  gate_u_cfar_mask_product_tile,
  input        gold_u_cfar_mask_product_strip_last,
  input        gate_u_cfar_mask_product_strip_last
);

  wire products_equal = gold_u_cfar_mask_product == gate_u_cfar_mask_product
    && gold_u_cfar_mask_product_z == gate_u_cfar_mask_product_z
    && gold_u_cfar_mask_product_intensity == gate_u_cfar_mask_product_intensity
    && gold_u_cfar_mask_product_line == gate_u_cfar_mask_product_line
    && gold_u_cfar_mask_product_column == gate_u_cfar_mask_product_column
    && gold_u_cfar_mask_product_tile == gate_u_cfar_mask_product_tile
    && gold_u_cfar_mask_product_strip_last == gate_u_cfar_mask_product_strip_last;

  always @* begin
    ifg_valid_equal_after_edge: assert (!rst_n && reset_edges == 2'd0
      || gold_u_interferogram_ifg_valid == gate_u_interferogram_ifg_valid);
    mask_products_equal_when_valid: assert (!gold_u_cfar_mask_product_valid || products_equal);
  end

endmodule
