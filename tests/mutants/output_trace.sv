// Hash of every output of ati_engine in every cycle, for comparing a mutant's bench run with the design's
module output_trace (
  input logic        clk,
  input logic        s_axis_tready,
  input logic [63:0] m_axis_tdata,
  input logic        m_axis_tvalid,
  input logic        m_axis_tlast,
  input logic        ring_sout
);
  longint unsigned hash = 64'hcbf2_9ce4_8422_2325;
  longint unsigned cycles = 0;

  always @(posedge clk) begin
    cycles++;
    hash = (hash ^ m_axis_tdata) * 64'h0000_0100_0000_01b3;
    hash = (hash ^ {60'd0, s_axis_tready, m_axis_tvalid, m_axis_tlast, ring_sout}) * 64'h0000_0100_0000_01b3;
  end

  final $display("TRACE cycles %0d outputs %016x", cycles, hash);
endmodule

bind ati_engine output_trace u_output_trace (.*);
