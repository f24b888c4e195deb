// Neighbours of the multilook. The resampler shows the reader's walk, every tile's pixels column by column, with its
// tags loaded only with a valid pixel. The first pixel after a reset may lie anywhere in the walk, which is more than
// the reader does (it starts a tile), so that short traces reach the end of a tile. The interferogram and the mask
// bring each pixel's tags to the mask side exactly five cycles later, which a pipeline of five stages models here,
// and leave its data and mask decision free. With COMPLETE_STRIPS a strip's first pixel comes only after a tile with
// strip_last, or as the first pixel after a reset.
module multilook_env #(
  parameter COMPLETE_STRIPS = 1
) (
  input       clk,
  input       rst_n,
  input       scan_en,

  input       px_valid,
  input [3:0] px_line,
  input [4:0] px_column,
  input [2:0] px_tile,
  input       px_strip_first,
  input       px_reference,

  input       mask_valid,
  input [3:0] mask_line,
  input [4:0] mask_column,
  input [2:0] mask_tile,
  input       mask_strip_last
);

  // strip_last of the pixel on the px side, which the multilook does not see
  (* anyseq *) reg px_strip_last;

  // tags of the previous cycle, and whether a pixel came since the reset
  reg       started;
  reg       pixel_seen;
  reg [3:0] last_line;
  reg [4:0] last_column;
  reg [2:0] last_tile;
  reg       last_strip_first;
  reg       last_reference;
  reg       last_strip_last;

  initial started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
    last_line <= px_line;
    last_column <= px_column;
    last_tile <= px_tile;
    last_strip_first <= px_strip_first;
    last_reference <= px_reference;
    last_strip_last <= px_strip_last;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_seen <= 1'b0;
    end else if (px_valid) begin
      pixel_seen <= 1'b1;
    end
  end

  // next pixel of the walk
  wire       tile_start = px_column == 5'd0 && px_line == 4'd0;
  wire [3:0] next_line = last_line + 4'd1;
  wire [4:0] next_column = last_line == 4'd15 ? last_column + 5'd1 : last_column;
  wire       walk_next = last_line == 4'd15 && last_column == 5'd31 ? tile_start
                         : px_line == next_line && px_column == next_column;

  // mask side, five cycles behind
  reg [4:0] stage_valid;
  reg [3:0] stage_line [0:4];
  reg [4:0] stage_column [0:4];
  reg [2:0] stage_tile [0:4];
  reg       stage_strip_last [0:4];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 5'd0;
    end else begin
      stage_valid <= {stage_valid[3:0], px_valid};
    end
  end

  integer s;
  always @(posedge clk) begin
    if (px_valid) begin
      stage_line[0] <= px_line;
      stage_column[0] <= px_column;
      stage_tile[0] <= px_tile;
      stage_strip_last[0] <= px_strip_last;
    end
    for (s = 1; s < 5; s = s + 1) begin
      if (stage_valid[s - 1]) begin
        stage_line[s] <= stage_line[s - 1];
        stage_column[s] <= stage_column[s - 1];
        stage_tile[s] <= stage_tile[s - 1];
        stage_strip_last[s] <= stage_strip_last[s - 1];
      end
    end
  end

  always @* begin
    assume (!scan_en);
    assume (px_strip_first == (px_tile == 3'd0 && tile_start));
    if (!rst_n) begin
      assume (!px_valid);
    end
    if (started && !px_valid) begin
      assume (px_line == last_line && px_column == last_column && px_tile == last_tile
              && px_strip_first == last_strip_first && px_reference == last_reference
              && px_strip_last == last_strip_last);
    end
    if (px_valid && pixel_seen) begin
      assume (walk_next);
      if (!tile_start) begin
        assume (px_tile == last_tile && px_strip_last == last_strip_last);
      end
      if (COMPLETE_STRIPS && px_strip_first) begin
        assume (last_strip_last);
      end
    end
    assume (mask_valid == stage_valid[4] && mask_line == stage_line[4] && mask_column == stage_column[4]
            && mask_tile == stage_tile[4] && mask_strip_last == stage_strip_last[4]);
  end

endmodule
