// The pointers stay in the ring of 11 entries, and entry 9 is the same in both copies while it holds a live word
module out_entry9_lemmas (
  input [3:0]  gold_head,
  input [3:0]  gold_tail,
  input [3:0]  gold_stored,
  input [64:0] gold_g_entry_9__data,
  input [64:0] gate_g_entry_9__data
);

  wire [4:0] end_entry = gold_head + gold_stored;
  wire [3:0] from_head = gold_head <= 4'd9 ? 4'd9 - gold_head : 4'd9 + 4'd11 - gold_head;

  always @* begin
    pointers_in_ring: assert (gold_head <= 4'd10 && gold_tail <= 4'd10 && gold_stored <= 4'd11);
    tail_after_words: assert (gold_tail == (end_entry >= 5'd11 ? end_entry - 5'd11 : end_entry));
    entry9_live_equal: assert (from_head >= gold_stored || gold_g_entry_9__data == gate_g_entry_9__data);
  end

endmodule
