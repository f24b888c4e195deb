// Unit testbench of the tile bank of release 4.0 against a behavioural 512 x 32 bank
`timescale 1ns / 1ps

module tile_bank_tb;

  localparam int WORDS = 512;
  localparam int HALF = 256;
  localparam int RANDOM_CYCLES = 100000;
  localparam int RANDOM_RESET_ODDS = 2000;
  localparam int MIN_PAIRS = 100;

  logic clk = 1'b0;

  always #5 clk = !clk;

  logic        rst_n = 1'b0;
  logic        write_enable = 1'b0;
  logic [8:0]  write_address = '0;
  logic [31:0] write_data = '0;
  logic        read_enable = 1'b0;
  logic [8:0]  read_address = '0;
  logic [31:0] read_data;

  tile_bank u_bank (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .mbist_operation ('0),
    .mbist_fail    ()
  );

  // behavioural bank
  logic [31:0] bank [WORDS];
  bit          known [WORDS];

  // read_data as the bank gives it
  bit          pending = 0;
  int          pending_address;
  logic [31:0] pending_value;
  bit          held_valid = 0;
  int          held_address;
  logic [31:0] held;

  // A read issued at the edge just before a reset need not arrive, so either value is taken in the next cycle.
  bit          either = 0;
  int          either_address;
  logic [31:0] either_value;

  // reports
  string case_name = "start";
  int    case_number = 0;
  int    errors = 0;
  int    errors_in [1:5] = '{default: 0};
  int    cases [1:5] = '{default: 0};

  task automatic fail(string text);
    errors++;
    if (case_number > 0)
      errors_in[case_number]++;
    $display("Error: %s, %s", case_name, text);
  endtask

  typedef enum int {IDLE, WRITE, READ} op_t;

  // counts
  int  edges = 0;
  op_t last_op = IDLE;
  int  last_address = 0;
  bit  after_reset = 0;
  bit  random_fields = 0;
  int  cycles_checked = 0;
  int  reads = 0;
  int  deliveries = 0;
  int  writes = 0;
  int  lower_upper = 0;
  int  upper_lower = 0;
  int  read_after_write = 0;
  int  resets = 0;
  int  cut_reads = 0;
  int  first_reads = 0;
  int  first_writes = 0;

  // halves
  // The pixels at a and a + 256 share a word, a[8] picking the half.
  function automatic int other_half(int address);
    return address ^ HALF;
  endfunction

  function automatic string place(int address);
    return $sformatf("address %0d (word %0d, half %0d)", address, address % HALF, address / HALF);
  endfunction

  // Everything read here comes from registers, so it is stable at the falling edge.
  task automatic check(bit delivered);
    string source;
    string hint;
    int    other;

    if (either && read_data === either_value && !(held_valid && read_data === held)) begin
      held = either_value;
      held_address = either_address;
      held_valid = 1;
    end
    either = 0;
    if (!held_valid)
      return;

    cycles_checked++;
    if (read_data !== held) begin
      if (delivered)
        source = $sformatf("read of %s", place(held_address));
      else
        source = $sformatf("held from the read of %s", place(held_address));
      other = other_half(held_address);
      hint = known[other] && read_data === bank[other] ? ", which the other half holds" : "";
      fail($sformatf("cycle %0d, %s: got %08h, expected %08h%s", edges, source, read_data, held, hint));
      // after a miss the design's value is followed, so that each wrong step is reported once
      held = read_data;
    end
  endtask

  // One cycle: the inputs change at the falling edge, the bank model steps at the rising edge, and read_data is
  // checked at the next falling edge. Fields that the access does not use keep their values, or take random values
  // in the random traffic.
  task automatic access(op_t op, int address = 0, logic [31:0] data = '0);
    bit delivered;

    if (op == READ && !known[address])
      $fatal(1, "tile_bank_tb: %s reads address %0d before any write", case_name, address);
    write_enable = op == WRITE;
    read_enable = op == READ;
    if (op == WRITE) begin
      write_address = 9'(address);
      write_data = data;
    end else if (random_fields) begin
      write_address = 9'($urandom);
      write_data = $urandom;
    end
    if (op == READ)
      read_address = 9'(address);
    else if (random_fields)
      read_address = 9'($urandom);

    if (op == READ && last_op == READ && address == other_half(last_address)) begin
      if (last_address < HALF)
        lower_upper++;
      else
        upper_lower++;
    end
    if (op == READ && last_op == WRITE && address == last_address)
      read_after_write++;
    if (after_reset && op == READ)
      first_reads++;
    if (after_reset && op == WRITE)
      first_writes++;
    after_reset = 0;

    @(posedge clk);
    edges++;
    delivered = pending;
    if (pending) begin
      held = pending_value;
      held_address = pending_address;
      held_valid = 1;
      either = 0;
      deliveries++;
    end
    pending = 0;
    if (op == WRITE) begin
      bank[address] = data;
      known[address] = 1;
      writes++;
    end
    if (op == READ) begin
      pending = 1;
      pending_address = address;
      pending_value = bank[address];
      reads++;
    end
    last_op = op;
    last_address = address;

    @(negedge clk);
    check(delivered);
  endtask

  // Asserts rst_n at the falling edge for the given number of cycles, without accesses. The next access falls in
  // the first cycle after the reset.
  task automatic reset_for(int cycles);
    rst_n = 1'b0;
    resets++;
    if (pending) begin
      either = 1;
      either_address = pending_address;
      either_value = pending_value;
      pending = 0;
      cut_reads++;
    end
    repeat (cycles)
      access(IDLE);
    rst_n = 1'b1;
    after_reset = 1;
  endtask

  // address orders
  typedef int order_t[$];

  function automatic order_t in_order(bit reverse);
    order_t order;
    for (int a = 0; a < WORDS; a++)
      order.push_back(reverse ? WORDS - 1 - a : a);
    return order;
  endfunction

  function automatic order_t shuffled();
    order_t order;
    int j;
    int swap;
    order = in_order(0);
    for (int i = WORDS - 1; i > 0; i--) begin
      j = $urandom_range(0, i);
      swap = order[i];
      order[i] = order[j];
      order[j] = swap;
    end
    return order;
  endfunction

  task automatic read_all(order_t order, int gap_max);
    foreach (order[i]) begin
      access(READ, order[i]);
      repeat ($urandom_range(0, gap_max))
        access(IDLE);
    end
    access(IDLE);
  endtask

  // case 1: both halves of a word written in consecutive cycles, then read apart and back to back
  task automatic halves_of_word(int word, bit upper_first);
    int          first;
    int          second;
    logic [31:0] first_value;
    logic [31:0] second_value;

    first = upper_first ? word + HALF : word;
    second = other_half(first);
    first_value = $urandom;
    second_value = word % 2 == 0 ? ~first_value : $urandom;
    if (second_value == first_value)
      second_value = ~first_value;

    case_name = $sformatf("case 1 (halves of one word, half %0d written first, reads apart)", upper_first);
    access(WRITE, first, first_value);
    access(WRITE, second, second_value);
    access(IDLE);
    access(READ, first);
    access(IDLE);
    access(READ, second);
    access(IDLE);

    case_name = $sformatf("case 1 (halves of one word, half %0d written first, reads back to back)", upper_first);
    access(READ, first);
    access(READ, second);
    access(READ, first);
    access(IDLE);
    cases[1]++;
  endtask

  // case 2: each half read in the cycle after its write, in several orders (0 is address w, 1 is w + 256)
  string orders[] = '{"W0 R0 W1 R1", "W1 R1 W0 R0", "W0 W1 R1 R0", "W1 W0 R0 R1", "W0 R1 W1 R0", "W1 R0 W0 R1",
                      "W0 R0 R1 R0", "W1 R1 R0 R1"};

  task automatic read_after_write_orders(int word);
    string order;
    string name;
    int    address;

    case_name = "case 2 (both halves written first)";
    access(WRITE, word, $urandom);
    access(WRITE, word + HALF, $urandom);
    access(IDLE);

    foreach (orders[k]) begin
      order = orders[k];
      name = "";
      for (int i = 0; i < order.len(); i += 3)
        name = {name, i > 0 ? ", " : "", order[i] == "W" ? "write " : "read ", order[i + 1] == "0" ? "w" : "w+256"};
      case_name = $sformatf("case 2 (%s)", name);
      for (int i = 0; i < order.len(); i += 3) begin
        address = order[i + 1] == "1" ? word + HALF : word;
        if (order[i] == "W")
          access(WRITE, address, $urandom);
        else
          access(READ, address);
      end
      access(IDLE);
      cases[2]++;
    end
  endtask

  // case 3: a tile written in the loader's order, then read back in several orders
  int tiles = 0;

  task automatic read_pass(int tile, string name, order_t order, int gap_max);
    case_name = $sformatf("case 3 (tile %0d, %s)", tile, name);
    read_all(order, gap_max);
    cases[3]++;
  endtask

  task automatic full_tile(int tile);
    case_name = $sformatf("case 3 (tile %0d written in order)", tile);
    for (int a = 0; a < WORDS; a++)
      access(WRITE, a, $urandom);

    read_pass(tile, "reads in order back to back", in_order(0), 0);
    read_pass(tile, "reads in reverse order back to back", in_order(1), 0);
    read_pass(tile, "reads in random order back to back", shuffled(), 0);
    read_pass(tile, "reads in order with gaps", in_order(0), 3);
    read_pass(tile, "reads in random order with gaps", shuffled(), 3);
    tiles++;
  endtask

  // case 4: a reset in the middle of a tile's writes, the first access after it a read or a write
  task automatic reset_in_writes(bit first_read, int cycles);
    int stop;

    stop = $urandom_range(64, WORDS - 64);
    case_name = $sformatf("case 4 (reset during writes, then a %s)", first_read ? "read" : "write");
    for (int a = 0; a < stop; a++)
      access(WRITE, a, $urandom);
    reset_for(cycles);
    if (first_read)
      access(READ, stop - 1);
    for (int a = stop; a < WORDS; a++)
      access(WRITE, a, $urandom);
    read_all(shuffled(), 0);
    cases[4]++;
  endtask

  // The kinds of reset in a tile's reads. The delivered read of an address in half 1 leaves the half select
  // different from its reset value, so that a reload without a read would show.
  typedef enum int {
    AFTER_READ_THEN_READ,
    AFTER_READ_THEN_WRITE,
    AFTER_UPPER_READ_IDLE,
    AFTER_IDLE_THEN_WRITE
  } reset_kind_t;

  function automatic string reset_kind_name(reset_kind_t kind);
    case (kind)
      AFTER_READ_THEN_READ:  return "reset right after a read, then a read";
      AFTER_READ_THEN_WRITE: return "reset right after a read, then a write";
      AFTER_UPPER_READ_IDLE: return "reset after the read of an address in half 1, idle after it";
      default:               return "reset after an idle cycle, then a write";
    endcase
  endfunction

  task automatic reset_in_reads(reset_kind_t kind, int cycles);
    order_t order;
    int     stop;
    int     address;

    order = shuffled();
    stop = $urandom_range(64, WORDS - 64);
    case_name = $sformatf("case 4 (%s)", reset_kind_name(kind));
    for (int i = 0; i < stop; i++)
      access(READ, order[i]);
    address = order[stop];

    case (kind)
      AFTER_READ_THEN_READ: begin
        reset_for(cycles);
      end
      AFTER_READ_THEN_WRITE: begin
        reset_for(cycles);
        access(WRITE, address, $urandom);
      end
      AFTER_UPPER_READ_IDLE: begin
        access(READ, order[stop - 1] | HALF);
        access(IDLE);
        reset_for(cycles);
        repeat (3)
          access(IDLE);
      end
      default: begin
        access(IDLE);
        reset_for(cycles);
        access(WRITE, address, $urandom);
      end
    endcase

    for (int i = stop; i < WORDS; i++)
      access(READ, order[i]);
    access(IDLE);
    cases[4]++;
  endtask

  // case 5: random writes, reads and idle cycles, often near one address and often on the other half of the last
  // access's word
  int resets_in_traffic = 0;

  task automatic random_traffic(int cycles);
    int  hot = 0;
    int  dice;
    int  address;
    op_t op;

    case_name = "case 5 (random traffic)";
    random_fields = 1;
    for (int n = 0; n < cycles; n++) begin
      if ($urandom_range(1, RANDOM_RESET_ODDS) == 1) begin
        reset_for($urandom_range(1, 3));
        resets_in_traffic++;
      end
      if (n % 64 == 0)
        hot = $urandom_range(0, WORDS - 16);

      dice = $urandom_range(0, 99);
      if (last_op == READ && dice < 35) begin
        op = READ;
        address = other_half(last_address);
      end else if (last_op == WRITE && dice < 30) begin
        op = READ;
        address = last_address;
      end else if (last_op == WRITE && dice < 40) begin
        op = READ;
        address = other_half(last_address);
      end else begin
        dice = $urandom_range(0, 99);
        op = dice < 35 ? WRITE : dice < 75 ? READ : IDLE;
        address = $urandom_range(0, 1) ? hot + $urandom_range(0, 15) : $urandom_range(0, WORDS - 1);
      end
      access(op, address, $urandom);
    end
    access(IDLE);
    random_fields = 0;
    cases[5] = cycles;
  endtask

  int edge_words[] = '{0, 1, 128, 255};

  initial begin
    @(negedge clk);
    repeat (3)
      access(IDLE);
    rst_n = 1'b1;

    case_number = 1;
    foreach (edge_words[i])
      for (int upper_first = 0; upper_first <= 1; upper_first++)
        halves_of_word(edge_words[i], upper_first);
    for (int i = 0; i < 4; i++)
      halves_of_word($urandom_range(2, 254), i % 2);

    case_number = 2;
    for (int i = 0; i < 8; i++)
      read_after_write_orders(i < 2 ? 255 * i : $urandom_range(1, 254));

    case_number = 3;
    for (int tile = 1; tile <= 2; tile++)
      full_tile(tile);

    case_number = 4;
    for (int cycles = 1; cycles <= 2; cycles++) begin
      reset_in_writes(0, cycles);
      reset_in_writes(1, cycles);
    end
    for (int cycles = 1; cycles <= 3; cycles += 2)
      for (int kind = AFTER_READ_THEN_READ; kind <= AFTER_IDLE_THEN_WRITE; kind++)
        reset_in_reads(reset_kind_t'(kind), cycles);

    case_number = 5;
    random_traffic(RANDOM_CYCLES);

    $display("cases: %0d of case 1, %0d of case 2, %0d of case 3 (%0d tiles), %0d of case 4, %0d cycles of case 5",
             cases[1], cases[2], cases[3], tiles, cases[4], cases[5]);
    $display("checks: %0d cycles of read_data, %0d reads (%0d delivered), %0d writes, %0d reads right after a %s",
             cycles_checked, reads, deliveries, writes, read_after_write, "write of the same address");
    $display("checks: %0d halves of one word read back to back, %0d w then w+256, %0d w+256 then w",
             lower_upper + upper_lower, lower_upper, upper_lower);
    $display("resets: %0d (%0d in the random traffic), %0d right after a read, %0d followed by a read, %0d by a write",
             resets, resets_in_traffic, cut_reads, first_reads, first_writes);
    $display("errors by case: 1: %0d, 2: %0d, 3: %0d, 4: %0d, 5: %0d", errors_in[1], errors_in[2], errors_in[3],
             errors_in[4], errors_in[5]);
    if (errors == 0 && lower_upper >= MIN_PAIRS && upper_lower >= MIN_PAIRS && read_after_write > 0 && cut_reads > 0
        && first_reads > 0 && first_writes > 0) begin
      $display("UNIT PASS %0d cycles, %0d checks of read_data", edges, cycles_checked);
      $finish;
    end else begin
      $display("UNIT FAIL %0d cycles, %0d checks of read_data, %0d errors", edges, cycles_checked, errors);
      $fatal(1, "tile_bank_tb: failed");
    end
  end

endmodule
