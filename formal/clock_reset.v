// Clock and core reset of the miters, one formal step per clock phase
module clock_reset #(
  parameter RESET_EDGES = 2
) (
  input            rst_n,
  output reg       clk,
  output reg [1:0] reset_edges
);

  initial clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  // rising edges after the reset was asserted, while it lasts
  reg rst_n_past;

  initial reset_edges = 2'd0;

  always @($global_clock) begin
    rst_n_past <= rst_n;
    if (rst_n) begin
      reset_edges <= 2'd0;
    end else if (!clk && reset_edges != 2'd3) begin
      reset_edges <= reset_edges + 2'd1;
    end
  end

  // Both copies start in reset. It is released in a low phase only, as the reset synchronizer
  // releases it after an edge, and only after RESET_EDGES edges.
  always @* begin
    if ($initstate) begin
      assume (!rst_n);
    end else if (rst_n && !rst_n_past) begin
      assume (!clk && reset_edges >= RESET_EDGES);
    end
  end

endmodule
