// Probe of the FIFO entry 9 mutant under overflow: the design (stream_out) and the mutant (stream_out_mutant) side by side
module entry9_overflow_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        word_valid = 1'b0;
  logic [63:0] word = '0;
  logic        ready = 1'b0;
  logic [63:0] data [2];
  logic        valid [2];
  logic        last [2];
  logic        room [2];
  int          apart = 0;

  always #5 clk = !clk;

  stream_out u_design (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .word_valid (word_valid), .word (word), .word_last (1'b0),
    .tail_words (3'd0), .out_room (room[0]), .m_axis_tdata (data[0]), .m_axis_tvalid (valid[0]),
    .m_axis_tready (ready), .m_axis_tlast (last[0])
  );

  stream_out_mutant u_mutant (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .word_valid (word_valid), .word (word), .word_last (1'b0),
    .tail_words (3'd0), .out_room (room[1]), .m_axis_tdata (data[1]), .m_axis_tvalid (valid[1]),
    .m_axis_tready (ready), .m_axis_tlast (last[1])
  );

  // one cycle of stimulus
  task automatic step(input logic push, input logic pop);
    word_valid <= push;
    word <= push ? word + 64'd1 : 64'hdead;
    ready <= pop;
    @(posedge clk);
    #1;
    if (valid[0] !== valid[1] || valid[0] && data[0] !== data[1]) begin
      apart++;
      $display("PROBE apart at %0t: design %h %b, mutant %h %b", $time, data[0], valid[0], data[1], valid[1]);
    end
  endtask

  // Twelve words fill the output register and the 11 entries, one more overflows, eight pushes with pops move the
  // tail to entry 9, then a pop without a push and the pops that reach entry 9.
  initial begin
    repeat (2) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    repeat (13) step(1'b1, 1'b0);
    repeat (8) step(1'b1, 1'b1);
    repeat (14) step(1'b0, 1'b1);
    $display("PROBE %0d cycles apart", apart);
    $finish;
  end

endmodule
