// Output FIFO and m_axis. Words wait in 11 storage entries behind the m_axis output register, which makes 12 words in
// all. A word that meets an empty FIFO goes straight into the output register, so it is valid on m_axis in the next
// cycle. out_room tells the reader whether the FIFO and the tail hold at most 8 words between them.
module stream_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        word_valid,
  input  logic [63:0] word,
  input  logic        word_last,
  input  logic [2:0]  tail_words,
  output logic        out_room,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast
);

  localparam int ENTRIES = ati_pkg::OUT_FIFO_DEPTH - 1;
  localparam int ROOM_LIMIT = 8;

  logic [3:0] head;
  logic [3:0] tail;
  logic [3:0] stored;
  logic       out_free;
  logic       store_pop;
  logic       store_push;
  logic       bypass;

  assign out_free = !m_axis_tvalid | m_axis_tready;
  assign store_pop = out_free & (stored != '0);
  assign bypass = out_free & (stored == '0) & word_valid;
  assign store_push = word_valid & !bypass;

  function automatic logic [3:0] next_entry(input logic [3:0] entry);
    return entry == 4'(ENTRIES - 1) ? '0 : entry + 1'b1;
  endfunction

  // Gates of registers with a reset also open during the reset, so that a simulation whose reset has no falling
  // edge still loads the reset values.
  logic unit_clk;

  clock_gate u_unit_gate (
    .clk     (clk),
    .enable  (word_valid | (m_axis_tvalid & m_axis_tready) | !rst_n),
    .scan_en (scan_en),
    .gclk    (unit_clk)
  );

  // pointers and count
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      stored <= '0;
      m_axis_tvalid <= 1'b0;
    end else begin
      if (store_pop) begin
        head <= next_entry(head);
      end
      if (store_push) begin
        tail <= next_entry(tail);
      end
      stored <= stored + 4'(store_push) - 4'(store_pop);
      if (out_free) begin
        m_axis_tvalid <= store_pop | bypass;
      end
    end
  end

  // storage
  logic [64:0] entry_data [ENTRIES];

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic        entry_clk;
    logic [64:0] data;

    clock_gate u_gate (
      .clk     (unit_clk),
      .enable  (store_push && tail == 4'(e)),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= {word_last, word};
    end

    assign entry_data[e] = data;
  end

  // output register
  logic [64:0] head_data;
  logic        out_clk;

  // head runs over the 15 entries only
  always_comb begin
    head_data = {word_last, word};
    for (int e = 0; e < ENTRIES; e++) begin
      if (stored != '0 && head == 4'(e)) begin
        head_data = entry_data[e];
      end
    end
  end

  clock_gate u_out_gate (
    .clk     (unit_clk),
    .enable  (store_pop | bypass | !rst_n),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tdata <= '0;
      m_axis_tlast <= 1'b0;
    end else begin
      {m_axis_tlast, m_axis_tdata} <= head_data;
    end
  end

  // room for the reader
  logic [4:0] held;

  assign held = 5'(stored) + 5'(m_axis_tvalid) + 5'(tail_words);
  assign out_room = held <= 5'(ROOM_LIMIT);

  assert property (@(posedge clk) !(store_push && stored == 4'(ENTRIES) && !store_pop))
    else $error("stream_out: output FIFO overflow");

endmodule
