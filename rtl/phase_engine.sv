// CORDIC phase engine in two stages of two rotation steps a cycle. The first stage turns the vector into the right
// half plane with step 0 and runs steps 1 to 7 in four cycles, the second runs steps 8 to 14 in three, so the engine
// takes a vector every fourth cycle and returns its phase seven cycles after start, with the tag it came with. Step
// 15 is left out because its angle is zero.
module phase_engine #(
  parameter int TAG_BITS = 3
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                start,
  input  logic [27:0]         x,
  input  logic [27:0]         y,
  input  logic [TAG_BITS-1:0] tag,

  output logic                busy,
  output logic                active,
  output logic                done,
  output logic [15:0]         phase,
  output logic [TAG_BITS-1:0] done_tag
);

  typedef struct packed {
    logic [30:0] x;
    logic [30:0] y;
    logic [15:0] z;
  } vector_t;

  // sum of all angles
  function automatic logic [15:0] angle_total();
    logic [15:0] total;
    total = '0;
    for (int s = 0; s < 16; s++) begin
      total = total + ati_tables_pkg::cordic_angle(s);
    end
    return total;
  endfunction

  // A zero vector never turns (Y stays 0, so every step adds its angle). Starting Z at minus the angle total
  // brings its phase out as exactly 0.
  localparam logic [15:0] ZERO_START = 16'(-angle_total());

  // a + b, either negated, in one adder
  function automatic logic [30:0] signed_sum(
    input logic [30:0] a,
    input logic        negate_a,
    input logic [30:0] b,
    input logic        negate_b
  );
    logic [30:0] carry;
    carry = {29'b0, negate_a & negate_b, negate_a ^ negate_b};
    return (a ^ {31{negate_a}}) + (b ^ {31{negate_b}}) + carry;
  endfunction

  // value >>> (base + 2 * round), as a mux of fixed shifts
  function automatic logic [30:0] shift_of(input logic [30:0] value, input logic [1:0] round, input int base);
    logic signed [30:0] v;
    v = value;
    case (round)
      2'd0:    return 31'(v >>> base);
      2'd1:    return 31'(v >>> (base + 2));
      2'd2:    return 31'(v >>> (base + 4));
      default: return 31'(v >>> (base + 6));
    endcase
  endfunction

  // angle of step base + 2 * round
  function automatic logic [15:0] angle_of(input logic [1:0] round, input int base);
    case (round)
      2'd0:    return ati_tables_pkg::cordic_angle(base);
      2'd1:    return ati_tables_pkg::cordic_angle(base + 2);
      2'd2:    return ati_tables_pkg::cordic_angle(base + 4);
      default: return ati_tables_pkg::cordic_angle(base + 6);
    endcase
  endfunction

  // one CORDIC step, number base + 2 * round
  function automatic vector_t rotate(input vector_t v, input logic [1:0] round, input int base);
    logic [30:0] x_shifted;
    logic [30:0] y_shifted;
    logic [15:0] angle;
    vector_t     r;
    x_shifted = shift_of(v.x, round, base);
    y_shifted = shift_of(v.y, round, base);
    angle = angle_of(round, base);
    if (!v.y[30]) begin
      r.x = v.x + y_shifted;
      r.y = v.y - x_shifted;
      r.z = v.z + angle;
    end else begin
      r.x = v.x - y_shifted;
      r.y = v.y + x_shifted;
      r.z = v.z - angle;
    end
    return r;
  endfunction

  // round counters: 0 idle, 1 to 3 while a stage works
  logic [1:0]          first_round;
  logic [1:0]          second_round;
  logic                hand_over;
  logic [TAG_BITS-1:0] first_tag;
  logic [TAG_BITS-1:0] second_tag;

  assign busy = first_round != 2'd0;
  assign hand_over = first_round == 2'd3;
  assign active = busy | (second_round != 2'd0) | done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_round <= '0;
      second_round <= '0;
      done <= 1'b0;
    end else begin
      if (start) begin
        first_round <= 2'd1;
      end else if (busy) begin
        first_round <= first_round + 1'b1;
      end
      if (hand_over) begin
        second_round <= 2'd1;
      end else if (second_round != 2'd0) begin
        second_round <= second_round + 1'b1;
      end
      done <= second_round == 2'd3;
    end
  end

  // clock gates
  // The second stage keeps X and Y in its first two rounds only, since its last round ends with the angle.
  logic first_clk;
  logic first_tag_clk;
  logic second_tag_clk;
  logic second_xy_clk;
  logic second_z_clk;

  clock_gate u_first_gate (
    .clk     (clk),
    .enable  (start | (busy & !hand_over)),
    .scan_en (scan_en),
    .gclk    (first_clk)
  );

  clock_gate u_first_tag_gate (
    .clk     (clk),
    .enable  (start),
    .scan_en (scan_en),
    .gclk    (first_tag_clk)
  );

  clock_gate u_second_tag_gate (
    .clk     (clk),
    .enable  (hand_over),
    .scan_en (scan_en),
    .gclk    (second_tag_clk)
  );

  clock_gate u_second_xy_gate (
    .clk     (clk),
    .enable  (hand_over | second_round == 2'd1 | second_round == 2'd2),
    .scan_en (scan_en),
    .gclk    (second_xy_clk)
  );

  clock_gate u_second_z_gate (
    .clk     (clk),
    .enable  (hand_over | second_round != 2'd0),
    .scan_en (scan_en),
    .gclk    (second_z_clk)
  );

  // first stage, start cycle: the turn into the right half plane folded into step 0, then step 1
  logic        negative;
  logic        x_zero;
  logic        y_zero;
  logic        up;
  logic [15:0] z_start;
  logic [30:0] wide_x;
  logic [30:0] wide_y;
  vector_t     turned;
  vector_t     first_state;
  vector_t     first_lead;
  vector_t     first_next;

  assign wide_x = 31'(signed'(x));
  assign wide_y = 31'(signed'(y));
  assign negative = x[27];
  assign x_zero = x == '0;
  assign y_zero = y == '0;
  assign up = negative ? (y[27] | y_zero) : !y[27];

  always_comb begin
    if (x_zero && y_zero) begin
      z_start = ZERO_START;
    end else if (negative) begin
      z_start = 16'h8000;
    end else begin
      z_start = 16'h0000;
    end
  end

  assign turned.x = signed_sum(wide_x, negative, wide_y, negative ^ !up);
  assign turned.y = signed_sum(wide_y, negative, wide_x, negative ^ up);
  assign turned.z = up ? z_start + ati_tables_pkg::cordic_angle(0) : z_start - ati_tables_pkg::cordic_angle(0);

  // rounds 1 to 3 take steps 2 k and 2 k + 1 from the registers
  assign first_lead = start ? turned : rotate(first_state, first_round, 0);
  assign first_next = rotate(first_lead, first_round, 1);

  always_ff @(posedge first_clk) begin
    first_state <= first_next;
  end

  // second stage: rounds 1 to 3 take steps 6 + 2 k and 7 + 2 k, and the last one ends with the angle of step 14
  logic [30:0] second_x;
  logic [30:0] second_y;
  logic [15:0] second_z;
  vector_t     second_state;
  vector_t     second_lead;
  vector_t     second_next;
  logic [15:0] last_z;

  assign second_state = '{x: second_x, y: second_y, z: second_z};
  assign second_lead = rotate(second_state, second_round, 6);
  assign second_next = rotate(second_lead, second_round, 7);
  assign last_z = second_next.y[30] ? second_next.z - ati_tables_pkg::cordic_angle(14)
                                    : second_next.z + ati_tables_pkg::cordic_angle(14);

  always_ff @(posedge second_xy_clk) begin
    second_x <= hand_over ? first_next.x : second_next.x;
    second_y <= hand_over ? first_next.y : second_next.y;
  end

  always_ff @(posedge second_z_clk) begin
    if (hand_over) begin
      second_z <= first_next.z;
    end else if (second_round == 2'd3) begin
      second_z <= last_z;
    end else begin
      second_z <= second_next.z;
    end
  end

  always_ff @(posedge first_tag_clk) begin
    first_tag <= tag;
  end

  always_ff @(posedge second_tag_clk) begin
    second_tag <= first_tag;
  end

  assign phase = second_z;
  assign done_tag = second_tag;

  assert property (@(posedge clk) disable iff (!rst_n) start |-> !busy)
    else $error("phase_engine: start while the first stage is busy");

  // the second stage is free when the first hands over, because it takes three cycles and starts are four apart
  assert property (@(posedge clk) disable iff (!rst_n) hand_over |-> second_round == 2'd0)
    else $error("phase_engine: hand-over while the second stage is busy");

endmodule
