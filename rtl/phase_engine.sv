// Iterative CORDIC phase engine, three rotation steps a cycle. start takes the vector (x, y), and done is high for
// one cycle five cycles later, with the phase on phase. A new start is taken in the done cycle or while idle, never
// while busy. Steps 0 to 14 run on 31-bit X and Y; step 15 is left out because its angle is zero.
module phase_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        start,
  input  logic [27:0] x,
  input  logic [27:0] y,

  output logic        busy,
  output logic        done,
  output logic [15:0] phase
);

  localparam int STEPS_PER_CYCLE = 3;
  localparam int LAST_ROUND = 4;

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

  // value >>> (STEPS_PER_CYCLE * round + offset), as a mux of fixed shifts
  function automatic logic [30:0] shift_of(input logic [30:0] value, input logic [2:0] round, input int offset);
    logic signed [30:0] v;
    v = value;
    case (round)
      3'd0:    return 31'(v >>> (offset));
      3'd1:    return 31'(v >>> (STEPS_PER_CYCLE + offset));
      3'd2:    return 31'(v >>> (2 * STEPS_PER_CYCLE + offset));
      3'd3:    return 31'(v >>> (3 * STEPS_PER_CYCLE + offset));
      default: return 31'(v >>> (4 * STEPS_PER_CYCLE + offset));
    endcase
  endfunction

  // angle of step STEPS_PER_CYCLE * round + offset
  function automatic logic [15:0] angle_of(input logic [2:0] round, input int offset);
    case (round)
      3'd0:    return ati_tables_pkg::cordic_angle(offset);
      3'd1:    return ati_tables_pkg::cordic_angle(STEPS_PER_CYCLE + offset);
      3'd2:    return ati_tables_pkg::cordic_angle(2 * STEPS_PER_CYCLE + offset);
      3'd3:    return ati_tables_pkg::cordic_angle(3 * STEPS_PER_CYCLE + offset);
      default: return ati_tables_pkg::cordic_angle(4 * STEPS_PER_CYCLE + offset);
    endcase
  endfunction

  // one CORDIC step of the given round and offset
  function automatic vector_t rotate(input vector_t v, input logic [2:0] round, input int offset);
    logic [30:0] x_shifted;
    logic [30:0] y_shifted;
    logic [15:0] angle;
    vector_t     r;
    x_shifted = shift_of(v.x, round, offset);
    y_shifted = shift_of(v.y, round, offset);
    angle = angle_of(round, offset);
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

  // round counter: 0 idle, 1 to LAST_ROUND while iterating
  logic [2:0] round;
  logic       state_clk;
  logic       xy_clk;
  logic [30:0] state_x;
  logic [30:0] state_y;
  logic [15:0] state_z;
  vector_t    state;

  assign busy = round != 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round <= '0;
      done <= 1'b0;
    end else begin
      if (start) begin
        round <= 3'd1;
      end else if (round == 3'(LAST_ROUND)) begin
        round <= '0;
      end else if (busy) begin
        round <= round + 1'b1;
      end
      done <= round == 3'(LAST_ROUND);
    end
  end

  // The angle register moves in every working cycle, X and Y in all but the last round, where only the angle is kept.
  clock_gate u_state_gate (
    .clk     (clk),
    .enable  (start | busy),
    .scan_en (scan_en),
    .gclk    (state_clk)
  );

  clock_gate u_xy_gate (
    .clk     (clk),
    .enable  (start | (busy & round != 3'(LAST_ROUND))),
    .scan_en (scan_en),
    .gclk    (xy_clk)
  );

  // round 0: the turn into the right half plane folded into step 0, then steps 1 and 2
  logic        negative;
  logic        x_zero;
  logic        y_zero;
  logic        up;
  logic [15:0] z_start;
  logic [30:0] wide_x;
  logic [30:0] wide_y;
  vector_t     first;
  vector_t     lead;
  vector_t     middle;
  vector_t     next;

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

  assign first.x = signed_sum(wide_x, negative, wide_y, negative ^ !up);
  assign first.y = signed_sum(wide_y, negative, wide_x, negative ^ up);
  assign first.z = up ? z_start + ati_tables_pkg::cordic_angle(0) : z_start - ati_tables_pkg::cordic_angle(0);

  // rounds 1 to 4 take steps 3 k to 3 k + 2 from the registers, and share the last two adder pairs with round 0
  assign lead = start ? first : rotate(state, round, 0);
  assign middle = rotate(lead, round, 1);
  assign next = rotate(middle, round, 2);

  always_ff @(posedge state_clk) begin
    state_z <= next.z;
  end

  always_ff @(posedge xy_clk) begin
    state_x <= next.x;
    state_y <= next.y;
  end

  assign state = '{x: state_x, y: state_y, z: state_z};
  assign phase = state_z;

  assert property (@(posedge clk) disable iff (!rst_n) start |-> !busy)
    else $error("phase_engine: start while busy");

endmodule
