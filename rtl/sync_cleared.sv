// Two-flop synchronizer whose first stage the sending domain's reset clears
module sync_cleared #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             clear_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] meta;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      meta <= '0;
    end else begin
      meta <= d;
    end
  end

  // no reset, so that the foreign reset reaches nothing past the first stage
  always_ff @(posedge clk) begin
    q <= meta;
  end

endmodule
