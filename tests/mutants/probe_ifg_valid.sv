// ifg_valid of the interferogram against a copy with its reset
module probe_ifg_valid (input logic clk, input logic rst_n, input logic rounded_valid, input logic ifg_valid);
  logic shadow;
  int apart = 0, read_apart = 0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) shadow <= 1'b0;
    else shadow <= rounded_valid;

  always @(posedge clk) begin
    if (ifg_valid !== shadow) apart++;
    if (rst_n === 1'b1 && ifg_valid !== shadow) read_apart++;
  end

  final $display("PROBE ifg_valid apart from its reset copy at %0d edges, %0d of them out of reset", apart,
                 read_apart);
endmodule

bind interferogram probe_ifg_valid u_probe (.*);
