// Memory test controller. A rising level on mbist_start runs March C- on a solid and then on a checkerboard
// background, followed by a bit-mask test, one operation a cycle on all six banks through a single broadcast
// register. The run opens and closes with an idle cycle in which the banks' BIST select changes, since the macro
// allows no access next to that change. Each bank compares its own reads and keeps a sticky fail bit; once the last
// read has passed the banks' compare pipeline, the controller raises mbist_done and takes the six bits into
// mbist_fail.
module mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        mbist_start,
  output logic        mbist_done,
  output logic [5:0]  mbist_fail,

  // active, access, write, address[7:0], pattern and mask as {odd, even}
  output logic [14:0] operation,
  input  logic [5:0]  bank_fail
);

  typedef enum logic [1:0] {
    SOLID,
    CHECKERBOARD,
    MASK,
    DRAIN
  } phase_t;

  // The drain's first edge sends the closing idle cycle and its second clears active. The last operation reaches
  // the banks' sticky flops four edges after it leaves the broadcast register, so the result is taken at the fifth.
  localparam logic [7:0] DRAIN_LAST = 8'd4;
  localparam logic [14:0] IDLE = 15'h4000;

  // start pin
  // Both samples reset to 1, so that a start held high through a reset is not taken for a rising level.
  logic start_sample;
  logic start_previous;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_sample <= 1'b1;
      start_previous <= 1'b1;
    end else begin
      start_sample <= mbist_start;
      start_previous <= start_sample;
    end
  end

  logic running;
  logic start;

  assign start = start_sample && !start_previous && !running;

  // position in the run
  typedef struct packed {
    phase_t     phase;
    logic [2:0] element;
    logic [7:0] count;
    logic       step;
  } position_t;

  position_t position;
  position_t current;
  position_t following;

  assign current = position;

  // operation decode
  logic       single;
  logic       last_element;
  logic       down;
  logic       issue;
  logic       finish;
  logic       write;
  logic       inverse;
  logic [7:0] address;
  logic [1:0] background;
  logic [1:0] expected;
  logic [1:0] pattern;
  logic [1:0] mask;

  always_comb begin
    single = current.element == 3'd0 || (current.phase != MASK && current.element == 3'd5);
    last_element = current.element == (current.phase == MASK ? 3'd4 : 3'd5);
    down = current.phase != MASK && (current.element == 3'd3 || current.element == 3'd4);
    address = down ? ~current.count : current.count;

    // March C-: w0, then r0 w1, r1 w0, r0 w1, r1 w0 and r0 on the background or its inverse
    write = current.element == 3'd0 || current.step;
    inverse = write ? current.element[0] : !current.element[0];
    background = current.phase == CHECKERBOARD ? {!address[0], address[0]} : 2'b00;
    pattern = background ^ {2{inverse}};
    mask = 2'b11;
    expected = 2'b00;

    // mask test: w0, then wE1 r, wO1 r, wE0 r and wO0 r
    // A masked write drives the other half with the inverse of what that half holds, so a mask bit that leaks
    // into it in either direction shows at the read that follows.
    if (current.phase == MASK) begin
      write = current.element == 3'd0 || !current.step;
      expected = {current.element == 3'd2 || current.element == 3'd3,
                  current.element == 3'd1 || current.element == 3'd2};
      mask = current.element == 3'd0 ? 2'b11 : (current.element[0] ? 2'b01 : 2'b10);
      pattern = write ? expected ^ ~mask : expected;
    end
  end

  always_comb begin
    following = current;
    if (!single && !current.step) begin
      following.step = 1'b1;
    end else begin
      following.step = 1'b0;
      following.count = current.count + 8'd1;
      if (current.count == 8'hff) begin
        if (last_element) begin
          following.element = 3'd0;
          following.phase = phase_t'(current.phase + 2'd1);
        end else begin
          following.element = current.element + 3'd1;
        end
      end
    end
  end

  assign issue = running && current.phase != DRAIN;
  assign finish = running && current.phase == DRAIN && current.count == DRAIN_LAST;

  logic closing;

  assign closing = running && current.phase == DRAIN && current.count == 8'd0;

  // run registers
  // Gates of registers with a reset also open during the reset, so that a simulation whose reset has no falling
  // edge still loads the reset values.
  logic run_clk;

  clock_gate u_run_gate (
    .clk     (clk),
    .enable  (start || running || !rst_n),
    .scan_en (scan_en),
    .gclk    (run_clk)
  );

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      position <= '0;
      operation <= '0;
      mbist_done <= 1'b0;
      mbist_fail <= '0;
    end else begin
      position <= start ? '0 : following;
      if (start || closing) begin
        operation <= IDLE;
      end else begin
        operation <= issue ? {1'b1, 1'b1, write, address, pattern, mask} : '0;
      end
      if (start) begin
        running <= 1'b1;
        mbist_done <= 1'b0;
        mbist_fail <= '0;
      end else if (finish) begin
        running <= 1'b0;
        mbist_done <= 1'b1;
        mbist_fail <= bank_fail;
      end
    end
  end

  // invariants
  operation_in_run: assert property (@(posedge clk) disable iff (!rst_n) !operation[14] || running)
    else $error("mbist: operation broadcast outside a run");

  // mbist_bank's clock gate relies on this: an idle broadcast holds every bank's port register still
  idle_broadcast_zero: assert property (@(posedge clk) disable iff (!rst_n) operation[14] || operation == '0)
    else $error("mbist: broadcast not all zeros while inactive");

  done_after_run: assert property (@(posedge clk) disable iff (!rst_n) !(mbist_done && running))
    else $error("mbist: done raised while a run is going");

  fail_with_done: assert property (@(posedge clk) disable iff (!rst_n) mbist_fail == '0 || mbist_done)
    else $error("mbist: fail bits set without done");

  drain_bounded: assert property (@(posedge clk) disable iff (!rst_n)
                                  !running || position.phase != DRAIN || position.count <= DRAIN_LAST)
    else $error("mbist: drain ran past the sticky flops' last update");

endmodule
