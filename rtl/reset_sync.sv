// Reset synchronizer: asynchronous assert, release after two clock edges
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic [1:0] stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // raw reset in test so scan controls every flop's reset
  assign rst_sync_n = test_mode ? rst_n : stage[1];

endmodule
