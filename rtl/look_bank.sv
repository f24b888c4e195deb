// Look bank: one 256 x 64 SRAM that holds a look cell entry per address. A read always takes the macro. A write
// that arrives together with a read is held for one cycle and goes out in the next, which the look cell schedule
// keeps free of reads and writes. Only the low WIDTH bits of a word are written and read back.
module look_bank #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             read,
  input  logic [7:0]       read_address,
  output logic [WIDTH-1:0] read_data,

  input  logic             write,
  input  logic [7:0]       write_address,
  input  logic [WIDTH-1:0] write_data
);

  logic             held;
  logic [7:0]       held_address;
  logic [WIDTH-1:0] held_data;
  logic             read_pending;
  logic             hold_clk;
  logic             capture_clk;
  logic             macro_write;
  logic [7:0]       macro_address;
  logic [63:0]      macro_data;
  logic [63:0]      macro_out;

  // write hold
  clock_gate u_hold_gate (
    .clk     (clk),
    .enable  (read && write),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    held_address <= write_address;
    held_data <= write_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      held <= read && write;
      read_pending <= read;
    end
  end

  // macro port
  assign macro_write = !read && (write || held);
  assign macro_address = read ? read_address : (held ? held_address : write_address);
  assign macro_data = 64'(held ? held_data : write_data);

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (read || macro_write),
    .A_WEN       (macro_write),
    .A_REN       (read),
    .A_ADDR      (macro_address),
    .A_DIN       (macro_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_out),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // read capture beside the macro
  clock_gate u_capture_gate (
    .clk     (clk),
    .enable  (read_pending),
    .scan_en (scan_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_data <= macro_out[WIDTH-1:0];
  end

  if (WIDTH < 64) begin : g_spare
    logic [63-WIDTH:0] unused_out;
    assign unused_out = macro_out[63:WIDTH];
  end

  // schedule checks
  held_write_other_cell: assert property (@(posedge clk) disable iff (!rst_n)
                                          !(read && write) || read_address != write_address)
    else $error("look bank write held against a read of the same look cell");

  hold_once: assert property (@(posedge clk) disable iff (!rst_n)
                              !held || (!read && !write))
    else $error("look bank hold needed twice in a row");

endmodule
