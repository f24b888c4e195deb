// The reader walks every tile that the loader hands over, column by column, and drives the tile bank
// reads. A sequencer runs the accumulator TAPS + 1 cycles ahead of the fore reads, which follow it
// through a delay line, so the reader releases a bank pair exactly as far ahead as the loader delays
// its fore writes. The aft samples of a column (only the lines its windows touch) are read in order, one
// a cycle: the first window of each column goes to the resampler's window register and the rest to its
// queue, against a credit count of the queue entries.
module tile_reader
  import ati_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [1:0]       tile_full,
  output logic [1:0]       tile_done,
  input  logic [1:0][15:0] tile_offset,
  input  logic [1:0][15:0] tile_drift,
  input  logic [1:0][2:0]  tile_position,
  input  logic [1:0]       tile_strip_last,
  input  logic [1:0]       tile_reference,
  input  cfg_t [1:0]       tile_cfg,

  input  logic             out_room,

  output logic [1:0]       fore_read,
  output logic [8:0]       fore_read_address,
  output logic [1:0]       aft_read,
  output logic [8:0]       aft_read_address,

  output logic             pixel_valid,
  output logic             pixel_pair,
  output logic [3:0]       pixel_line,
  output logic [4:0]       pixel_column,
  output logic [2:0]       pixel_tile,
  output logic             pixel_strip_first,
  output logic             pixel_strip_last,
  output logic             pixel_reference,
  output cfg_t             pixel_cfg,
  output logic [4:0]       pixel_phase,
  output logic [1:0]       pixel_carry,
  output logic [1:0]       pixel_pop,

  output logic             prefetch_valid,
  output logic             prefetch_pair,
  output logic [TAPS-1:0]  prefetch_window,
  output logic             prefetch_queue
);

  // window top above the tap position
  localparam int AHEAD = TAPS - 1 - TAP_BACK;
  // sequencer lead over the fore reads, equal to the loader's fore write delay
  localparam int LEAD = TAPS + 1;
  localparam int STAGES = LEAD + 2;
  // must match the queue of the resampler
  localparam int QUEUE_DEPTH = TAPS + 3;
  localparam int CREDIT_BITS = $clog2(QUEUE_DEPTH + 1);

  logic               unit_clock;
  logic               unit_enable;

  logic               seq_active;
  logic               seq_pair;
  logic [4:0]         seq_column;
  logic [3:0]         seq_line;
  logic signed [22:0] seq_position;
  logic [1:0]         seq_carry;
  logic [1:0]         seq_pop;
  logic               seq_bubble;
  logic [1:0]         seq_done;
  logic               seq_clock;

  logic               next_pair;
  logic               seq_start;
  logic               bubble_now;
  logic               issue;
  logic               current_pair;
  logic [4:0]         current_column;
  logic [3:0]         current_line;
  logic signed [22:0] origin;
  logic signed [22:0] current_position;
  logic [1:0]         current_carry;
  logic [1:0]         current_pop;
  logic [16:0]        step;
  logic [17:0]        fraction_sum;
  logic [1:0]         carry_next;
  logic signed [7:0]  window_top;
  logic               pop_first;
  logic               pop_second;
  logic               column_end;
  logic               tile_end;

  logic [STAGES-1:0]  stage_valid;
  logic [STAGES-1:0]  stage_load;

  logic               aft_active;
  logic               aft_pair;
  logic [4:0]         aft_column;
  logic [3:0]         aft_line;
  logic [1:0]         aft_done;
  logic               aft_clock;
  logic               next_aft_pair;
  logic               aft_start;
  logic               aft_issue;
  logic               read_pair;
  logic [4:0]         read_column;
  logic [3:0]         read_line;
  logic signed [4:0]  first_index;
  logic [3:0]         line_low;
  logic [3:0]         window_high;
  logic [3:0]         below;
  logic signed [22:0] read_origin;
  logic signed [22:0] last_position;
  logic signed [7:0]  last_top;
  logic [3:0]         line_high;
  logic [3:0]         entry;
  logic               window_entry;
  logic               window_last;
  logic [TAPS-1:0]    window_mask;
  logic               allowed;
  logic               window_free;
  logic               window_set;
  logic               window_clear;
  logic [CREDIT_BITS-1:0] outstanding;
  logic               queue_issue;
  logic [1:0]         queue_release;
  logic [1:0]         prefetch_stage_valid;

  // unit clock
  assign unit_enable = seq_active | aft_active | (|tile_full) | (|stage_valid) | (|prefetch_stage_valid);

  clock_gate u_unit_gate (
    .clk     (clk),
    .enable  (unit_enable),
    .scan_en (scan_en),
    .gclk    (unit_clock)
  );

  // sequencer issue
  assign next_pair = !seq_pair;
  assign seq_start = !seq_active & tile_full[next_pair] & !seq_done[next_pair] & out_room;
  assign bubble_now = seq_active & (seq_carry == 2'd2) & !seq_bubble;
  assign issue = seq_start | (seq_active & !bubble_now & ((seq_line != 4'd0) | out_room));

  assign current_pair = seq_active ? seq_pair : next_pair;
  assign current_column = seq_active ? seq_column : 5'd0;
  assign current_line = seq_active ? seq_line : 4'd0;
  assign origin = {{3{tile_offset[current_pair][15]}}, tile_offset[current_pair], 4'd0};
  assign current_position = seq_active ? seq_position : origin;
  assign current_carry = seq_active ? seq_carry : 2'd0;
  assign current_pop = seq_active ? seq_pop : 2'd0;
  assign column_end = current_line == 4'd15;
  assign tile_end = column_end & (current_column == 5'd31);

  // accumulator
  assign step = {1'b0, 16'h8000} + {1'b0, ~tile_drift[current_pair][15], tile_drift[current_pair][14:0]};
  assign fraction_sum = {2'b00, current_position[15:0]} + {1'b0, step};
  assign carry_next = fraction_sum[17:16];
  assign window_top = 8'(current_position >>> 16) + 8'(AHEAD);
  assign pop_first = (window_top >= 8'sd0) & (window_top <= 8'sd14);
  assign pop_second = (window_top >= -8'sd1) & (window_top <= 8'sd13);

  // carry from registered values only; the issue strobe is the state's gate enable
  clock_gate u_seq_gate (
    .clk     (unit_clock),
    .enable  (issue),
    .scan_en (scan_en),
    .gclk    (seq_clock)
  );

  always_ff @(posedge seq_clock) begin
    seq_column <= current_column + {4'd0, column_end};
    seq_line <= current_line + 4'd1;
    if (column_end) begin
      seq_position <= origin;
      seq_carry <= 2'd0;
      seq_pop <= 2'b00;
    end else begin
      seq_position <= {current_position[22:16] + 7'(carry_next), fraction_sum[15:0]};
      seq_carry <= carry_next;
      seq_pop <= {(carry_next == 2'd2) & pop_second, (carry_next != 2'd0) & pop_first};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_active <= 1'b0;
      seq_pair <= 1'b1;
      seq_bubble <= 1'b0;
      seq_done <= 2'b00;
    end else begin
      if (issue) begin
        seq_active <= !tile_end;
        seq_pair <= current_pair;
        seq_bubble <= 1'b0;
      end else if (bubble_now) begin
        seq_bubble <= 1'b1;
      end

      for (int p = 0; p < 2; p++) begin
        if (issue && tile_end && current_pair == p[0]) begin
          seq_done[p] <= 1'b1;
        end else if (!tile_full[p]) begin
          seq_done[p] <= 1'b0;
        end
      end
    end
  end

  // delay line to the fore reads and the resampler
  assign stage_load = {stage_valid[STAGES-2:0], issue};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= stage_load;
    end
  end

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    logic       stage_clock;
    logic       pair;
    logic [4:0] column;
    logic [3:0] line;
    logic [4:0] phase;
    logic [1:0] carry;
    logic [1:0] pop;

    clock_gate u_stage_gate (
      .clk     (unit_clock),
      .enable  (stage_load[s]),
      .scan_en (scan_en),
      .gclk    (stage_clock)
    );

    if (s == 0) begin : g_first
      always_ff @(posedge stage_clock) begin
        pair <= current_pair;
        column <= current_column;
        line <= current_line;
        phase <= current_position[15:11];
        carry <= current_carry;
        pop <= current_pop;
      end
    end else begin : g_next
      always_ff @(posedge stage_clock) begin
        pair <= g_stage[s-1].pair;
        column <= g_stage[s-1].column;
        line <= g_stage[s-1].line;
        phase <= g_stage[s-1].phase;
        carry <= g_stage[s-1].carry;
        pop <= g_stage[s-1].pop;
      end
    end
  end

  // fore reads
  assign fore_read[0] = stage_valid[LEAD-1] & !g_stage[LEAD-1].pair;
  assign fore_read[1] = stage_valid[LEAD-1] & g_stage[LEAD-1].pair;
  assign fore_read_address = {g_stage[LEAD-1].column, g_stage[LEAD-1].line};

  // pixel tags
  assign pixel_valid = stage_valid[STAGES-1];
  assign pixel_pair = g_stage[STAGES-1].pair;
  assign pixel_line = g_stage[STAGES-1].line;
  assign pixel_column = g_stage[STAGES-1].column;
  assign pixel_phase = g_stage[STAGES-1].phase;
  assign pixel_carry = g_stage[STAGES-1].carry;
  assign pixel_pop = g_stage[STAGES-1].pop;
  assign pixel_tile = tile_position[pixel_pair];
  assign pixel_strip_first = (pixel_tile == 3'd0) & (pixel_column == 5'd0) & (pixel_line == 4'd0);
  assign pixel_strip_last = tile_strip_last[pixel_pair];
  assign pixel_reference = tile_reference[pixel_pair];
  assign pixel_cfg = tile_cfg[pixel_pair];

  // prefetch stream
  assign next_aft_pair = !aft_pair;
  assign aft_start = !aft_active & tile_full[next_aft_pair] & !aft_done[next_aft_pair];
  assign read_pair = aft_active ? aft_pair : next_aft_pair;

  // clamped line range of the tile's columns, the same for every column
  assign first_index = 5'(signed'(tile_offset[read_pair][15:12])) - 5'(TAP_BACK);
  assign line_low = first_index[4] ? 4'd0 : first_index[3:0];
  assign below = first_index[4] ? 4'(-first_index) : 4'd0;
  assign window_high = (first_index + 5'(TAPS - 1)) < 0 ? 4'd0 : 4'(first_index + 5'(TAPS - 1));
  assign read_origin = {{3{tile_offset[read_pair][15]}}, tile_offset[read_pair], 4'd0};
  assign last_position = read_origin + 23'sd983040 + 23'(signed'(tile_drift[read_pair])) * 23'sd15;
  assign last_top = 8'(last_position >>> 16) + 8'(AHEAD);
  assign line_high = last_top > 8'sd15 ? 4'd15 : last_top < 8'sd0 ? 4'd0 : last_top[3:0];

  assign read_column = aft_active ? aft_column : 5'd0;
  assign read_line = aft_active ? aft_line : line_low;
  assign entry = read_line - line_low;
  assign window_entry = read_line <= window_high;
  assign window_last = read_line == window_high;

  // window register positions that take this line
  always_comb begin
    for (int k = 0; k < TAPS; k++) begin
      window_mask[k] = (5'(k) == 5'(below) + 5'(entry)) | ((entry == 4'd0) & (5'(k) < 5'(below)));
    end
  end

  assign allowed = window_entry ? window_free : (outstanding != CREDIT_BITS'(QUEUE_DEPTH));
  assign aft_issue = (aft_active | aft_start) & allowed;
  assign queue_issue = aft_issue & !window_entry;

  clock_gate u_aft_gate (
    .clk     (unit_clock),
    .enable  (aft_issue),
    .scan_en (scan_en),
    .gclk    (aft_clock)
  );

  always_ff @(posedge aft_clock) begin
    if (read_line == line_high) begin
      aft_line <= line_low;
      aft_column <= read_column + 5'd1;
    end else begin
      aft_line <= read_line + 4'd1;
      aft_column <= read_column;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aft_active <= 1'b0;
      aft_pair <= 1'b1;
      aft_done <= 2'b00;
    end else begin
      if (aft_issue) begin
        aft_active <= !((read_line == line_high) & (read_column == 5'd31));
        aft_pair <= read_pair;
      end

      for (int p = 0; p < 2; p++) begin
        if (aft_issue && read_line == line_high && read_column == 5'd31 && read_pair == p[0]) begin
          aft_done[p] <= 1'b1;
        end else if (!tile_full[p]) begin
          aft_done[p] <= 1'b0;
        end
      end
    end
  end

  assign aft_read[0] = aft_issue & !read_pair;
  assign aft_read[1] = aft_issue & read_pair;
  assign aft_read_address = {read_column, read_line};

  assign tile_done = seq_done & aft_done;

  // window register hand-over and queue credit
  assign window_set = stage_valid[LEAD-1] & (g_stage[LEAD-1].line == 4'd0);
  assign window_clear = aft_issue & window_last;
  assign queue_release = stage_valid[LEAD-1] ? 2'(g_stage[LEAD-1].pop[0]) + 2'(g_stage[LEAD-1].pop[1]) : 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_free <= 1'b1;
      outstanding <= '0;
    end else begin
      window_free <= window_set | (window_free & !window_clear);
      outstanding <= outstanding + CREDIT_BITS'(queue_issue) - CREDIT_BITS'(queue_release);

      // a column's window is read before its first fore read
      assert (!window_set || !window_free || window_clear)
        else $error("window of a column read late");
      assert (32'(outstanding) + 32'(queue_issue) <= QUEUE_DEPTH + 32'(queue_release))
        else $error("prefetch credit overrun");
      // the queue samples of a pixel are read no later than its fore read
      assert (32'(queue_release) <= 32'(outstanding) + 32'(queue_issue))
        else $error("queue sample read late");
    end
  end

  // prefetch tags, aligned with the aft capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_stage_valid <= 2'b00;
    end else begin
      prefetch_stage_valid <= {prefetch_stage_valid[0], aft_issue};
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_prefetch
    logic            stage_clock;
    logic            pair;
    logic [TAPS-1:0] window;
    logic            queue;

    clock_gate u_stage_gate (
      .clk     (unit_clock),
      .enable  (s == 0 ? aft_issue : prefetch_stage_valid[0]),
      .scan_en (scan_en),
      .gclk    (stage_clock)
    );

    if (s == 0) begin : g_first
      always_ff @(posedge stage_clock) begin
        pair <= read_pair;
        window <= window_entry ? window_mask : '0;
        queue <= !window_entry;
      end
    end else begin : g_next
      always_ff @(posedge stage_clock) begin
        pair <= g_prefetch[0].pair;
        window <= g_prefetch[0].window;
        queue <= g_prefetch[0].queue;
      end
    end
  end

  assign prefetch_valid = prefetch_stage_valid[1];
  assign prefetch_pair = g_prefetch[1].pair;
  assign prefetch_window = g_prefetch[1].window;
  assign prefetch_queue = g_prefetch[1].queue;

endmodule
