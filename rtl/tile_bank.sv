// One channel of one tile: a 512 x 32 single-port SRAM that the loader writes and the reader reads.
// The loader never writes a bank in a cycle in which the reader reads it, so the two ports share the
// macro through a plain address mux. Read data are captured in the cycle after the read by a flop
// placed at A_DOUT; its clock runs only in that cycle.
module tile_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,

  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data
);

  logic        macro_enable;
  logic [8:0]  macro_address;
  logic [31:0] macro_data;
  logic        read_pending;
  logic        capture_clock;

  // port sharing
  assign macro_enable = write_enable | read_enable;
  assign macro_address = write_enable ? write_address : read_address;

  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_enable),
    .A_WEN       (write_enable),
    .A_REN       (read_enable),
    .A_ADDR      (macro_address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_data),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0)
  );

  // capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_enable;
      assert (!(write_enable && read_enable))
        else $error("tile bank read and write in one cycle");
    end
  end

  clock_gate u_capture_gate (
    .clk     (clk),
    .enable  (read_pending),
    .scan_en (scan_en),
    .gclk    (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    read_data <= macro_data;
  end

endmodule
