// Memory test port and compare beside one 256 x 64 macro. The port register takes the controller's operation and
// drives the macro's BIST pins, so the function keeps its own pins. A read's expected bits are registered at the
// macro's edge and compared with A_DOUT one cycle later in eight groups of eight neighbouring bits, and a mismatch
// of a read sets the sticky fail flop, which the next run clears at its start.
module mbist_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,

  input  logic [14:0] operation,
  output logic        fail,

  output logic        bist_enable,
  output logic        bist_memory_enable,
  output logic        bist_write,
  output logic        bist_read,
  output logic [7:0]  bist_address,
  output logic [63:0] bist_data,
  output logic [63:0] bist_mask,
  input  logic [63:0] macro_data
);

  logic        operation_active;
  logic [14:0] port;
  logic        port_active;
  logic        port_access;
  logic        port_write;
  logic [7:0]  port_address;
  logic [1:0]  port_pattern;
  logic [1:0]  port_mask;
  logic        compare;
  logic        checked;
  logic [1:0]  expected;
  logic [7:0]  mismatch;
  logic        test_clk;

  // operation fields, in the controller's order
  assign operation_active = operation[14];
  assign {port_active, port_access, port_write, port_address, port_pattern, port_mask} = port;

  // The gate stays open until the last read of a run has reached the sticky flop, three edges after the port
  // register goes idle. Like every gate of a register with a reset, it also opens during the reset.
  clock_gate u_test_gate (
    .clk     (clk),
    .enable  (operation_active || port_active || compare || checked || !rst_n),
    .scan_en (scan_en),
    .gclk    (test_clk)
  );

  // port register
  always_ff @(posedge test_clk or negedge rst_n) begin
    if (!rst_n) begin
      port <= '0;
    end else begin
      port <= operation;
    end
  end

  // BIST pins
  // test_mode holds the macro on its BIST port, so that the select never changes while the chains shift or
  // capture, and scan_en holds its memory enable low, so that the array keeps its contents while they shift.
  assign bist_enable = port_active || test_mode;
  assign bist_memory_enable = port_access && !scan_en;
  assign bist_write = port_write;
  assign bist_read = port_access && !port_write;
  assign bist_address = port_address;
  assign bist_data = {32{port_pattern}};
  assign bist_mask = {32{port_mask}};

  // compare
  always_ff @(posedge test_clk or negedge rst_n) begin
    if (!rst_n) begin
      compare <= 1'b0;
      checked <= 1'b0;
      expected <= '0;
      mismatch <= '0;
      fail <= 1'b0;
    end else begin
      compare <= bist_read;
      checked <= compare;
      expected <= port_pattern;
      for (int group = 0; group < 8; group++) begin
        mismatch[group] <= |(macro_data[8 * group +: 8] ^ {4{expected}});
      end
      fail <= operation_active && !port_active ? 1'b0 : fail || (checked && |mismatch);
    end
  end

endmodule
