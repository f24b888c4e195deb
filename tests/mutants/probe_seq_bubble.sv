// seq_bubble of the reader against a copy with its reset; it is read only through bubble_now
module probe_seq_bubble (input logic clk, input logic rst_n, input logic issue, input logic seq_active,
                         input logic [1:0] seq_carry, input logic seq_bubble);
  logic shadow;
  int apart = 0, read_apart = 0, reads = 0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) shadow <= 1'b0;
    else if (issue) shadow <= 1'b0;
    else if (seq_active && seq_carry == 2'd2 && !shadow) shadow <= 1'b1;

  always @(posedge clk) begin
    if (seq_bubble !== shadow) apart++;
    if (seq_active === 1'b1 && seq_carry == 2'd2) begin
      reads++;
      if (seq_bubble !== shadow) read_apart++;
    end
  end

  final $display("PROBE seq_bubble apart from its reset copy at %0d edges, read %0d times, %0d of them apart", apart,
                 reads, read_apart);
endmodule

bind tile_reader probe_seq_bubble u_probe (.*);
