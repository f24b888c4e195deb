// Unit testbench of phase_engine against the model's phase_of
`timescale 1ns / 1ps

module phase_engine_tb;

  import ati_model_pkg::phase_of;

  localparam int LATENCY = 7;
  localparam int INTERVAL = 4;
  localparam longint FULL_MAX = (longint'(1) << 27) - 1;
  localparam longint FULL_MIN = -(longint'(1) << 27);
  localparam int REPORT_LIMIT = 10;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        start = 1'b0;
  logic [27:0] x = '0;
  logic [27:0] y = '0;
  logic [2:0]  tag = '0;
  logic        busy;
  logic        active;
  logic        done;
  logic [15:0] phase;
  logic [2:0]  done_tag;

  phase_engine #(
    .TAG_BITS (3)
  ) dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (1'b0),
    .start    (start),
    .x        (x),
    .y        (y),
    .tag      (tag),
    .busy     (busy),
    .active   (active),
    .done     (done),
    .phase    (phase),
    .done_tag (done_tag)
  );

  always #5 clk = !clk;

  typedef struct {
    longint x;
    longint y;
  } vector_t;

  typedef struct {
    vector_t     v;
    logic [2:0]  tag;
    int          age;
  } job_t;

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
  int bit_count;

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

    // A single bit set in x or y must not pass the zero tests, against zero and, for y, a negative x.
    for (int k = 0; k < 28; k++) begin
      longint single = k == 27 ? FULL_MIN : longint'(1) << k;
      add(0, single);
      add(single, 0);
      add(-1, single);
    end
    bit_count = directed.size() - 1 - boundary_count - full_count - grid_count;
  endtask

  // scoreboard
  int checked = 0;
  int mismatches = 0;
  int contract_errors = 0;
  int back_to_back = 0;
  int overlapped = 0;
  int from_idle = 0;

  task automatic contract_error(string text);
    contract_errors++;
    if (contract_errors <= REPORT_LIMIT)
      $display("Error: contract at %0t: %s", $time, text);
  endtask

  task automatic compare(job_t job);
    logic [15:0] expected;
    vector_t v;
    v = job.v;
    expected = phase_of(v.x, v.y);
    checked++;
    if (done_tag !== job.tag)
      contract_error($sformatf("done_tag is %b for a job started with %b", done_tag, job.tag));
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
    automatic int since_start = INTERVAL;
    job_t flight[$];
    job_t job;
    bit expect_busy;
    bit expect_active;
    bit expect_done;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("random=%d", random_total));
    random_state = unsigned'(seed);

    build_directed();
    total = directed.size() + random_total;

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Inputs change and outputs are sampled at the falling edge, away from the gated clocks' rising edges. At most
    // two jobs are in flight, since starts are at least INTERVAL cycles apart.
    while (checked < total) begin
      @(negedge clk);
      since_start++;
      foreach (flight[i])
        flight[i].age++;

      expect_busy = 0;
      expect_active = 0;
      expect_done = 0;
      foreach (flight[i]) begin
        if (flight[i].age < INTERVAL)
          expect_busy = 1;
        expect_active = 1;
        if (flight[i].age == LATENCY)
          expect_done = 1;
      end
      if (busy !== expect_busy)
        contract_error($sformatf("busy is %b, %0d cycles after the last start", busy, since_start));
      if (active !== expect_active)
        contract_error($sformatf("active is %b with %0d jobs in flight", active, flight.size()));
      if (done !== expect_done)
        contract_error($sformatf("done is %b with %0d jobs in flight", done, flight.size()));
      if (expect_done) begin
        compare(flight.pop_front());
        if (pick(0, 15) == 0)
          idle_left = int'(pick(1, 9));
      end

      // next start, INTERVAL cycles after the last one or after a few idle cycles
      if (!expect_busy && issued < total && idle_left == 0) begin
        job.v = issued < directed.size() ? directed[issued] : random_vector();
        job.tag = 3'(random64());
        job.age = 0;
        start = 1'b1;
        x = 28'(job.v.x);
        y = 28'(job.v.y);
        tag = job.tag;
        if (since_start == INTERVAL)
          back_to_back++;
        else
          from_idle++;
        if (flight.size() > 0)
          overlapped++;
        flight.push_back(job);
        since_start = 0;
        issued++;
      end else begin
        if (idle_left > 0)
          idle_left--;
        start = 1'b0;
        x = 28'(random64());
        y = 28'(random64());
        tag = 3'(random64());
      end
    end

    // nothing after the last result
    start = 1'b0;
    repeat (10) begin
      @(negedge clk);
      if (busy !== 1'b0 || active !== 1'b0 || done !== 1'b0)
        contract_error($sformatf("busy %b, active %b, done %b after the last result", busy, active, done));
    end

    $write("vectors: 1 zero, %0d on and beside the axes and diagonals, %0d full scale and unit, ", boundary_count,
           full_count);
    $display("%0d small grid, %0d single bits", grid_count, bit_count);
    $display("random: %0d uniform, %0d small, %0d near full scale, %0d mixed widths (seed %0d)", uniform_count,
             small_count, full_scale_count, mixed_count, seed);
    $display("starts: %0d at the shortest interval, %0d later, %0d with a job in flight", back_to_back, from_idle,
             overlapped);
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
