// The reader's out_room rule: no word is pushed into a full FIFO whose output register is held
module stream_out_env (
  input       word_valid,
  input       m_axis_tready,
  input [3:0] gold_stored,
  input       gold_m_axis_tvalid
);

  always @* begin
    assume (!(word_valid && gold_stored == 4'd11 && gold_m_axis_tvalid && !m_axis_tready));
  end

endmodule
