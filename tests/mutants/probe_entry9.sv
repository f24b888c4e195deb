// entry 9 of the output FIFO against a copy loaded only by a push
module probe_entry9 (input logic clk, input logic rst_n, input logic word_valid, input logic [63:0] word,
                     input logic word_last, input logic m_axis_tvalid, input logic m_axis_tready,
                     input logic store_push, input logic store_pop, input logic [3:0] tail, input logic [3:0] head,
                     input logic [3:0] stored, input logic [64:0] entry9);
  logic [64:0] shadow;
  logic        unit_enable;
  int extra = 0, extra_full = 0, apart = 0, read_apart = 0, reads = 0;

  assign unit_enable = word_valid | (m_axis_tvalid & m_axis_tready) | !rst_n;

  always @(posedge clk) begin
    if (entry9 !== shadow) apart++;
    if (store_pop && head == 4'd9) begin
      reads++;
      if (entry9 !== shadow) read_apart++;
    end
    if (unit_enable && tail == 4'd9 && !store_push) begin
      extra++;
      if (stored == 4'd11) extra_full++;
    end
    if (unit_enable && store_push && tail == 4'd9)
      shadow <= {word_last, word};
  end

  final $display("PROBE entry 9 loaded %0d times without a push (%0d with the FIFO full), apart from its copy at %0d %s %0d times, %0d of them apart",
                 extra, extra_full, apart, "edges, read", reads, read_apart);
endmodule

bind stream_out probe_entry9 u_probe (.*, .entry9(g_entry[9].data));
