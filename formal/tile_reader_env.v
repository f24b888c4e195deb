// The loader's side of the tile handshake: after a reset it fills pair 0 first and then the pairs in turn, it takes a
// pair back only after the reader marked it done, and a full pair's tile fields stay as they are.
module tile_reader_env (
  input         clk,
  input         rst_n,
  input         scan_en,
  input  [1:0]  tile_full,
  input  [1:0]  gold_tile_done,
  input  [31:0] tile_offset,
  input  [31:0] tile_drift,
  input  [5:0]  tile_position,
  input  [1:0]  tile_strip_last,
  input  [1:0]  tile_reference,
  input  [93:0] tile_cfg
);

  reg        started;
  reg        fill_pair;
  reg [1:0]  last_full;
  reg [1:0]  last_done;
  reg [31:0] last_offset;
  reg [31:0] last_drift;
  reg [5:0]  last_position;
  reg [1:0]  last_strip_last;
  reg [1:0]  last_reference;
  reg [93:0] last_cfg;

  initial started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
    last_full <= tile_full;
    last_done <= gold_tile_done;
    last_offset <= tile_offset;
    last_drift <= tile_drift;
    last_position <= tile_position;
    last_strip_last <= tile_strip_last;
    last_reference <= tile_reference;
    last_cfg <= tile_cfg;
  end

  // the pair that the loader fills next
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_pair <= 1'b0;
    end else if (tile_full[fill_pair] && !last_full[fill_pair]) begin
      fill_pair <= !fill_pair;
    end
  end

  integer p;
  always @* begin
    assume (!scan_en);
    if (!rst_n) begin
      assume (tile_full == 2'b00);
    end
    if (started) begin
      for (p = 0; p < 2; p = p + 1) begin
        if (tile_full[p] && !last_full[p]) begin
          assume (p == fill_pair);
        end
        if (!tile_full[p] && last_full[p] && rst_n) begin
          assume (last_done[p]);
        end
        if (tile_full[p] && last_full[p]) begin
          assume (tile_offset[16 * p +: 16] == last_offset[16 * p +: 16]
                  && tile_drift[16 * p +: 16] == last_drift[16 * p +: 16]
                  && tile_position[3 * p +: 3] == last_position[3 * p +: 3]
                  && tile_strip_last[p] == last_strip_last[p] && tile_reference[p] == last_reference[p]
                  && tile_cfg[47 * p +: 47] == last_cfg[47 * p +: 47]);
        end
      end
    end
  end

endmodule
