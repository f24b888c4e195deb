// Unit testbench of phase_engine against the model's phase_of
`timescale 1ns / 1ps

module phase_engine_tb;

  import ati_model_pkg::phase_of;

  localparam int LATENCY = 5;
  localparam longint FULL_MAX = (longint'(1) << 27) - 1;
  localparam longint FULL_MIN = -(longint'(1) << 27);
  localparam int REPORT_LIMIT = 10;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        start = 1'b0;
  logic [27:0] x = '0;
  logic [27:0] y = '0;
  logic        busy;
  logic        done;
  logic [15:0] phase;

  phase_engine dut (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (1'b0),
    .start   (start),
    .x       (x),
    .y       (y),
    .busy    (busy),
    .done    (done),
    .phase   (phase)
  );

  always #5 clk = !clk;

  typedef struct {
    longint x;
    longint y;
  } vector_t;

  vector_t directed[$];

  // splitmix64, so that the random set is the same in every simulator
  longint unsigned random_state;

  function automatic longint unsigned random64();
    longint unsigned z;
    random_state += 64'h9e37_79b9_7f4a_7c15;
    z = random_state;
    z = (z ^ (z >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    z = (z ^ (z >> 27)) * 64'h94d0_49bb_1331_11eb;
    return z ^ (z >> 31);
  endfunction

  // uniform in low to high
  function automatic longint pick(longint low, longint high);
    return low + longint'(random64() % longint'(high - low + 1));
  endfunction

  function automatic longint near_full_scale();
    return pick(0, 1) ? FULL_MAX - pick(0, 4095) : FULL_MIN + pick(0, 4095);
  endfunction

  function automatic longint of_width(int bits);
    return pick(-(longint'(1) << bits), (longint'(1) << bits) - 1);
  endfunction

  // random classes
  int uniform_count = 0;
  int small_count = 0;
  int full_scale_count = 0;
  int mixed_count = 0;

  function automatic vector_t random_vector();
    vector_t v;
    int bits;
    case (pick(0, 9))
      0, 1, 2, 3, 4: begin
        v.x = pick(FULL_MIN, FULL_MAX);
        v.y = pick(FULL_MIN, FULL_MAX);
        uniform_count++;
      end
      5, 6: begin
        bits = int'(pick(4, 10));
        v.x = of_width(bits);
        v.y = of_width(bits);
        small_count++;
      end
      7, 8: begin
        v.x = near_full_scale();
        v.y = pick(0, 1) ? near_full_scale() : pick(FULL_MIN, FULL_MAX);
        if (pick(0, 1)) begin
          longint swap = v.x;
          v.x = v.y;
          v.y = swap;
        end
        full_scale_count++;
      end
      default: begin
        v.x = of_width(int'(pick(0, 27)));
        v.y = of_width(int'(pick(0, 27)));
        mixed_count++;
      end
    endcase
    return v;
  endfunction

  function automatic void add(longint vx, longint vy);
    if (vx >= FULL_MIN && vx <= FULL_MAX && vy >= FULL_MIN && vy <= FULL_MAX)
      directed.push_back('{vx, vy});
  endfunction

  // directed vectors
  int boundary_count;
  int full_count;
  int grid_count;

  task automatic build_directed();
    longint magnitudes[] = '{1, 2, 3, 5, 100, 4097, 65536, 1048579, longint'(1) << 26, FULL_MAX, -FULL_MIN};
    longint extremes[] = '{FULL_MIN, FULL_MIN + 1, -1, 0, 1, FULL_MAX - 1, FULL_MAX};
    int directions[8][2] = '{'{1, 0}, '{1, 1}, '{0, 1}, '{-1, 1}, '{-1, 0}, '{-1, -1}, '{0, -1}, '{1, -1}};
    int nudges[5][2] = '{'{0, 0}, '{0, 1}, '{0, -1}, '{1, 0}, '{-1, 0}};

    add(0, 0);

    // axes and diagonals, on the line and one LSB to either side
    foreach (magnitudes[m])
      foreach (directions[d])
        foreach (nudges[n])
          add(directions[d][0] * magnitudes[m] + nudges[n][0], directions[d][1] * magnitudes[m] + nudges[n][1]);
    boundary_count = directed.size() - 1;

    // full scale and magnitude 1 in every combination
    foreach (extremes[i])
      foreach (extremes[j])
        add(extremes[i], extremes[j]);
    full_count = directed.size() - 1 - boundary_count;

    // every small vector
    for (int i = -16; i <= 16; i++)
      for (int j = -16; j <= 16; j++)
        add(i, j);
    grid_count = directed.size() - 1 - boundary_count - full_count;
  endtask

  // scoreboard
  int checked = 0;
  int mismatches = 0;
  int contract_errors = 0;
  int back_to_back = 0;
  int from_idle = 0;

  task automatic contract_error(string text);
    contract_errors++;
    if (contract_errors <= REPORT_LIMIT)
      $display("Error: contract at %0t: %s", $time, text);
  endtask

  task automatic compare(vector_t v);
    logic [15:0] expected;
    expected = phase_of(v.x, v.y);
    checked++;
    if (phase !== expected) begin
      mismatches++;
      if (mismatches <= REPORT_LIMIT)
        $display("Error: phase mismatch at x = %0d, y = %0d: expected %0d (%h), got %0d (%h)",
                 v.x, v.y, $signed(expected), expected, $signed(phase), phase);
    end
  endtask

  // plusargs
  longint seed = 1;
  int random_total = 200000;

  initial begin
    int total;
    automatic int issued = 0;
    automatic int idle_left = 0;
    automatic bit in_flight = 0;
    automatic int age = 0;
    vector_t current;
    bit expect_busy;
    bit expect_done;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("random=%d", random_total));
    random_state = unsigned'(seed);

    build_directed();
    total = directed.size() + random_total;

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Inputs change and outputs are sampled at the falling edge, away from the gated clocks' rising edges.
    while (checked < total) begin
      @(negedge clk);
      if (in_flight)
        age++;

      expect_busy = in_flight && age >= 1 && age < LATENCY;
      expect_done = in_flight && age == LATENCY;
      if (busy !== expect_busy)
        contract_error($sformatf("busy is %b %s", busy, in_flight ? $sformatf("%0d cycles after start", age) :
                                 "while idle"));
      if (done !== expect_done)
        contract_error($sformatf("done is %b %s", done, in_flight ? $sformatf("%0d cycles after start", age) :
                                 "while idle"));
      if (expect_done) begin
        compare(current);
        in_flight = 0;
        idle_left = pick(0, 15) == 0 ? int'(pick(1, 3)) : 0;
      end

      // next start, in the done cycle or after a few idle cycles
      if (!in_flight && issued < total && idle_left == 0) begin
        current = issued < directed.size() ? directed[issued] : random_vector();
        start = 1'b1;
        x = 28'(current.x);
        y = 28'(current.y);
        if (expect_done)
          back_to_back++;
        else
          from_idle++;
        in_flight = 1;
        age = 0;
        issued++;
      end else begin
        if (!in_flight && idle_left > 0)
          idle_left--;
        start = 1'b0;
        x = 28'(random64());
        y = 28'(random64());
      end
    end

    // nothing after the last result
    start = 1'b0;
    repeat (8) begin
      @(negedge clk);
      if (busy !== 1'b0 || done !== 1'b0)
        contract_error($sformatf("busy %b, done %b after the last result", busy, done));
    end

    $display("vectors: 1 zero, %0d on and beside the axes and diagonals, %0d full scale and unit, %0d small grid",
             boundary_count, full_count, grid_count);
    $display("random: %0d uniform, %0d small, %0d near full scale, %0d mixed widths (seed %0d)", uniform_count,
             small_count, full_scale_count, mixed_count, seed);
    $display("starts: %0d in the done cycle, %0d from idle", back_to_back, from_idle);
    if (mismatches == 0 && contract_errors == 0 && checked == total) begin
      $display("UNIT PASS %0d vectors checked", checked);
      $finish;
    end else begin
      $display("UNIT FAIL %0d vectors checked, %0d mismatches, %0d contract errors", checked, mismatches,
               contract_errors);
      $fatal(1, "phase_engine_tb: failed");
    end
  end

endmodule
