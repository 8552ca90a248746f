// SRAM fault definitions

package sram_faults_pkg;

  typedef enum int {
    NO_FAULT,
    STUCK_AT_0,
    STUCK_AT_1,
    NO_RISE,
    NO_FALL,
    ADDRESS_ALIAS,
    ADDRESS_NONE,
    ADDRESS_MULTIPLE,
    COUPLING_INVERT
  } fault_kind;

  // The one fault in force: its macro, kind, address, second address and bit
  // ADDRESS_ALIAS sends every access of address to the word of other, ADDRESS_NONE loses writes to address and
  // reads 0 there, and ADDRESS_MULTIPLE writes other as well and reads the AND of both words. COUPLING_INVERT
  // inverts the bit of word other whenever a write raises that bit in word address.
  int macro = -1;
  fault_kind kind = NO_FAULT;
  int address = 0;
  int other = 0;
  int bit_index = 0;

  function automatic string describe();
    return $sformatf("%s at macro %0d, address %0d, other %0d, bit %0d", kind.name(), macro, address, other,
                     bit_index);
  endfunction

  function automatic bit active(input int number);
    return number == macro && kind != NO_FAULT;
  endfunction

  // Where a write lands, or -1
  function automatic int write_target(input int write_address);
    if (write_address == address && kind == ADDRESS_ALIAS) begin
      return other;
    end
    return write_address == address && kind == ADDRESS_NONE ? -1 : write_address;
  endfunction

  // A second word that a write reaches, or -1
  function automatic int second_target(input int write_address);
    return write_address == address && kind == ADDRESS_MULTIPLE ? other : -1;
  endfunction

  // The word that a cell array keeps from a write
  function automatic logic [63:0] kept_word(input int target, input logic [63:0] old_word, input logic [63:0] new_word);
    logic [63:0] word;
    word = new_word;
    if (target == address) begin
      case (kind)
        STUCK_AT_0: word[bit_index] = 1'b0;
        STUCK_AT_1: word[bit_index] = 1'b1;
        NO_RISE: word[bit_index] = old_word[bit_index] == 1'b0 ? 1'b0 : new_word[bit_index];
        NO_FALL: word[bit_index] = old_word[bit_index] == 1'b1 ? 1'b1 : new_word[bit_index];
        default: ;
      endcase
    end
    return word;
  endfunction

  // The victim of a coupling that a write triggers, or -1
  function automatic int coupled_word(input int target, input logic [63:0] old_word, input logic [63:0] new_word);
    if (kind == COUPLING_INVERT && target == address && old_word[bit_index] == 1'b0 && new_word[bit_index] == 1'b1) begin
      return other;
    end
    return -1;
  endfunction

  // The first and second word a read sees, each -1 for none
  function automatic int read_source(input int read_address);
    if (read_address == address && kind == ADDRESS_ALIAS) begin
      return other;
    end
    return read_address == address && kind == ADDRESS_NONE ? -1 : read_address;
  endfunction

  function automatic int read_second(input int read_address);
    return read_address == address && kind == ADDRESS_MULTIPLE ? other : -1;
  endfunction

  function automatic logic [63:0] read_word(input int read_address, input logic [63:0] word);
    logic [63:0] value;
    value = word;
    if (read_address == address && kind == STUCK_AT_0) begin
      value[bit_index] = 1'b0;
    end
    if (read_address == address && kind == STUCK_AT_1) begin
      value[bit_index] = 1'b1;
    end
    return value;
  endfunction

endpackage
