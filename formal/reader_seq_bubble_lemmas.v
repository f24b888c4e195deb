// The bubble bit is read only while the sequencer is active, and the issue that starts a tile clears it
module reader_seq_bubble_lemmas (
  input gold_seq_active,
  input gold_seq_bubble,
  input gate_seq_bubble
);

  always @* begin
    seq_bubble_read_equal: assert (!gold_seq_active || gold_seq_bubble == gate_seq_bubble);
  end

endmodule
