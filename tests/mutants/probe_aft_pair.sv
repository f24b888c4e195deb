// aft starts of the reader that come a cycle later than the pair order allows, and the pair of every start
module probe_aft_pair (input logic clk, input logic rst_n, input logic aft_active, input logic aft_issue,
                       input logic read_pair, input logic [1:0] tile_full, input logic [1:0] aft_done,
                       input logic allowed);
  logic last_pair;
  int starts = 0, late = 0, wrong = 0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) last_pair <= 1'b1;
    else if (aft_issue) last_pair <= read_pair;

  always @(posedge clk) begin
    if (rst_n === 1'b1 && !aft_active) begin
      if (aft_issue) begin
        starts++;
        if (read_pair == last_pair) wrong++;
      end
      if (read_pair == last_pair && tile_full[!last_pair] && !aft_done[!last_pair] && allowed) late++;
    end
  end

  final $display("PROBE aft starts %0d, %0d cycles with a start held back by the pair, %0d starts of the pair read last",
                 starts, late, wrong);
endmodule

bind tile_reader probe_aft_pair u_probe (.*);
