// fallback totals of the multilook against a copy loaded only at a valid strip start
module probe_strip_totals (input logic clk, input logic px_valid, input logic px_strip_first, input logic cell_start,
                           input logic request_pending, input logic mask_valid, input logic finish_pending,
                           input logic [35:0] strip_sum, input logic [11:0] strip_count, input logic [35:0] strip_q,
                           input logic [35:0] strip_i, input logic [35:0] total_sum, input logic [11:0] total_count,
                           input logic [55:0] total_clutter, input logic ref_strobe, input logic ref_present,
                           input logic [4:0] ref_count);
  logic [103:0] shadow;
  logic         unit_enable;
  int extra = 0, apart = 0, read_apart = 0, reads = 0;

  assign unit_enable = cell_start || request_pending || mask_valid || finish_pending;

  always @(posedge clk) begin
    if (shadow !== {total_sum, total_count, total_clutter}) apart++;
    if (ref_strobe && ref_present && ref_count == 5'd0) begin
      reads++;
      if (shadow !== {total_sum, total_count, total_clutter}) read_apart++;
    end
    if (unit_enable && px_strip_first && !px_valid) extra++;
    if (unit_enable && px_valid && px_strip_first)
      shadow <= {strip_sum, strip_count, strip_q[35:8], strip_i[35:8]};
  end

  final $display("PROBE totals loaded at %0d edges without a pixel, apart from their copy at %0d edges, read %0d %s",
                 extra, apart, reads, $sformatf("times, %0d of them apart", read_apart));
endmodule

bind multilook probe_strip_totals u_probe (.*);
