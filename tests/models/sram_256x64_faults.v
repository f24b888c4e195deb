// Behavioural 256 x 64 SRAM with BIST port and one injected fault, for the memory test's fault bench

// The six banks' contents, their access logs and the fault, shared between the macro models and the bench
package sram_faults;

  localparam int BANKS = 6;
  localparam int WORDS = 256;

  typedef enum int {NONE, STUCK, TRANSITION, COUPLING, DECODER, LEAK} fault_t;

  typedef struct {
    int          bank;
    realtime     at;
    bit          bist;
    bit          write;
    logic [7:0]  address;
    logic [63:0] data;
    logic [63:0] mask;
    logic [63:0] read_data;
  } access_t;

  typedef struct {
    int      bank;
    realtime at;
    logic    value;
  } select_t;

  // One log for all banks, because Verilator 5.046 loses a delete of one queue in an array of queues that another
  // module appends to.
  logic [63:0] contents [BANKS][WORDS];
  access_t     accesses [$];
  select_t     selects [$];
  int          models [BANKS];
  string       strays [$];

  // fault, from +fault, +fault_bank, +fault_word, +fault_bit, +fault_value and +fault_other
  bit     ready = 0;
  fault_t fault = NONE;
  string  fault_name = "none";
  int     fault_bank = -1;
  int     fault_word;
  int     fault_bit;
  bit     fault_value;
  int     fault_other;

  // banks in the order of mbist_fail
  function automatic string bank_name(int bank);
    case (bank)
      0: return "u_fore0";
      1: return "u_fore1";
      2: return "u_aft0";
      3: return "u_aft1";
      4: return "u_look0";
      5: return "u_look1";
      default: return "none";
    endcase
  endfunction

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part)
        return 1;
    end
    return 0;
  endfunction

  function automatic int bank_of(string path);
    for (int bank = 0; bank < BANKS; bank++) begin
      if (contains(path, {".", bank_name(bank), "."}))
        return bank;
    end
    return -1;
  endfunction

  // Defaults put each fault away from the ends of the address range and on a bit of either half.
  function automatic void setup();
    string bank;
    int value;
    if (ready)
      return;
    ready = 1;
    void'($value$plusargs("fault=%s", fault_name));
    case (fault_name)
      "none": fault = NONE;
      "stuck": begin
        fault = STUCK;
        fault_word = 147;
        fault_bit = 37;
        fault_value = 0;
      end
      "transition": begin
        fault = TRANSITION;
        fault_word = 60;
        fault_bit = 12;
        fault_value = 1;
      end
      "coupling": begin
        fault = COUPLING;
        fault_word = 127;
        fault_other = 128;
        fault_bit = 50;
        fault_value = 1;
      end
      "decoder": begin
        fault = DECODER;
        fault_word = 198;
        fault_other = 194;
      end
      "leak": begin
        fault = LEAK;
        fault_bit = 42;
      end
      default: $display("Error: unknown fault class %s", fault_name);
    endcase
    if (fault == NONE)
      return;
    if (!$value$plusargs("fault_bank=%s", bank))
      bank = "u_fore0";
    fault_bank = bank_of({".", bank, "."});
    if (fault_bank < 0)
      $display("Error: fault bank %s is none of the six", bank);
    if ($value$plusargs("fault_word=%d", value))
      fault_word = value;
    if ($value$plusargs("fault_bit=%d", value))
      fault_bit = value;
    if ($value$plusargs("fault_value=%d", value))
      fault_value = value != 0;
    if ($value$plusargs("fault_other=%d", value))
      fault_other = value;
  endfunction

  function automatic string describe();
    case (fault)
      STUCK:
        return $sformatf("bit %0d of word %0d stuck at %0d in %s", fault_bit, fault_word, fault_value,
                         bank_name(fault_bank));
      TRANSITION:
        return $sformatf("bit %0d of word %0d never changes to %0d in %s", fault_bit, fault_word, fault_value,
                         bank_name(fault_bank));
      COUPLING:
        return $sformatf("a rise of bit %0d in word %0d sets the same bit of word %0d to %0d, in %s", fault_bit,
                         fault_other, fault_word, fault_value, bank_name(fault_bank));
      DECODER:
        return $sformatf("address %0d selects word %0d, in %s", fault_word, fault_other, bank_name(fault_bank));
      LEAK:
        return $sformatf("mask bit %0d also writes bit %0d of every word, in %s", fault_bit ^ 1, fault_bit,
                         bank_name(fault_bank));
      default:
        return "no fault";
    endcase
  endfunction

  // the word that an address reaches
  function automatic int word_of(int bank, logic [7:0] address);
    if (bank == fault_bank && fault == DECODER && int'(address) == fault_word)
      return fault_other;
    return int'(address);
  endfunction

  function automatic logic [63:0] read_word(int bank, logic [7:0] address);
    return contents[bank][word_of(bank, address)];
  endfunction

  function automatic logic [63:0] write_word(int bank, logic [7:0] address, logic [63:0] data, logic [63:0] mask);
    int word;
    logic [63:0] old;
    logic [63:0] taken;
    logic [63:0] next;
    word = word_of(bank, address);
    old = contents[bank][word];
    taken = mask;
    if (bank == fault_bank && fault == LEAK && mask[fault_bit ^ 1])
      taken[fault_bit] = 1'b1;
    next = (old & ~taken) | (data & taken);
    if (bank == fault_bank) begin
      case (fault)
        STUCK:
          if (word == fault_word)
            next[fault_bit] = fault_value;
        TRANSITION:
          if (word == fault_word && old[fault_bit] != fault_value)
            next[fault_bit] = old[fault_bit];
        COUPLING:
          if (word == fault_other && !old[fault_bit] && next[fault_bit])
            contents[bank][fault_word][fault_bit] = fault_value;
        default: ;
      endcase
    end
    contents[bank][word] = next;
    return next;
  endfunction

  // A model whose path names no bank, or a second one for a bank, is reported by the bench.
  function automatic int attach(string path);
    int bank;
    setup();
    bank = bank_of(path);
    if (bank < 0) begin
      strays.push_back(path);
      return -1;
    end
    models[bank]++;
    for (int word = 0; word < WORDS; word++)
      contents[bank][word] = {$urandom, $urandom};
    if (bank == fault_bank && fault == STUCK)
      contents[bank][fault_word][fault_bit] = fault_value;
    return bank;
  endfunction

endpackage

module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [63:0] A_DIN,
  input         A_DLY,
  output [63:0] A_DOUT,
  input  [63:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [63:0] A_BIST_DIN,
  input  [63:0] A_BIST_BM
);

  // port select, the clock included
  wire        clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire        enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire        write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire        read = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [7:0]  address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [63:0] data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [63:0] mask = A_BIST_EN ? A_BIST_BM : A_BM;

  reg [63:0] read_data;
  int        bank;

  assign A_DOUT = read_data;

  initial
    bank = sram_faults::attach($sformatf("%m"));

  // changes of the port select, which the datasheet allows only with no access in the cycles beside them
  always @(A_BIST_EN) begin
    if (bank >= 0) begin
      sram_faults::select_t change;
      change.bank = bank;
      change.at = $realtime;
      change.value = A_BIST_EN;
      sram_faults::selects.push_back(change);
    end
  end

  // A write with the read enable high as well returns the word as written; a cycle without a read keeps A_DOUT.
  always @(posedge clock) begin
    if (bank >= 0 && enable && (write || read)) begin
      sram_faults::access_t entry;
      logic [63:0] word;
      if (write)
        word = sram_faults::write_word(bank, address, data, mask);
      else
        word = sram_faults::read_word(bank, address);
      if (read)
        read_data <= word;
      entry.bank = bank;
      entry.at = $realtime;
      entry.bist = A_BIST_EN;
      entry.write = write;
      entry.address = address;
      entry.data = data;
      entry.mask = mask;
      entry.read_data = word;
      sram_faults::accesses.push_back(entry);
    end
  end

endmodule
