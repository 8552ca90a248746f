// Macro pin rule state

package macro_pins_pkg;

  localparam int MACROS = 14;

  // Ports of the block that the rules read
  bit test_mode_high = 1'b0;
  bit main_reset = 1'b0;
  bit armed = 1'b0;

  // Each macro's A_BIST_EN, and what its checker has seen
  bit [MACROS-1:0] bist_enabled = '0;
  int instances [MACROS];
  longint edges [MACROS];
  int tests_completed [MACROS];
  int tests_stopped [MACROS];
  int faults_seen = 0;

  // Find text inside a string
  function automatic int find(input string text, input string part);
    for (int index = 0; index + part.len() <= text.len(); index++) begin
      if (text.substr(index, index + part.len() - 1) == part) begin
        return index;
      end
    end
    return -1;
  endfunction

  // Number a macro by its instance path, or -1 for a macro that the map lacks
  function automatic int macro_number(input string path);
    int place;
    place = find(path, "u_time_deint.u_line_ram");
    if (place >= 0 && place + 23 < path.len()) begin
      return path.getc(place + 23) - "0";
    end
    if (find(path, "u_freq_deint.u_symbol_ram") >= 0) begin
      return 9;
    end
    if (find(path, "u_carrier_order.u_order_ram") >= 0) begin
      return 10;
    end
    if (find(path, "u_viterbi.u_survivor_ram") >= 0) begin
      return 11;
    end
    if (find(path, "u_byte_deint.u_branch_ram") >= 0) begin
      return 12;
    end
    if (find(path, "u_rs_decoder.u_buffer") >= 0) begin
      return 13;
    end
    return -1;
  endfunction

  // Words of the March C- patterns: the solid background, or 0x5555 at even and 0xAAAA at odd addresses
  function automatic logic [63:0] pattern(input bit checkerboard, input int address, input bit ones, input int bits);
    logic [63:0] word;
    word = checkerboard ? (address % 2 == 0 ? 64'h5555_5555_5555_5555 : 64'hAAAA_AAAA_AAAA_AAAA) : 64'h0;
    if (ones) begin
      word = ~word;
    end
    return bits == 64 ? word : word & ((64'h1 << bits) - 64'h1);
  endfunction

  // One operation of March C-: its address, whether it writes, and the word written or expected
  // Elements M0 to M5 take W, 2W, 2W, 2W, 2W and W operations, so one background is 10W.
  function automatic void march_step(input int step, input int words, input int bits, output int address,
                                     output bit write, output logic [63:0] word);
    int element_step;
    int pair;
    bit checkerboard;
    checkerboard = step >= 10 * words;
    element_step = step % (10 * words);
    if (element_step < words) begin
      address = element_step;
      write = 1'b1;
      word = pattern(checkerboard, address, 1'b0, bits);
    end else if (element_step < 9 * words) begin
      pair = (element_step - words) / 2;
      write = (element_step - words) % 2 == 1;
      address = pair % words;
      if (element_step >= 5 * words) begin
        address = words - 1 - address;
      end

      // M1 and M3 read 0 and write 1, M2 and M4 read 1 and write 0
      word = pattern(checkerboard, address, ((pair / words) % 2 == 0) == write, bits);
    end else begin
      address = element_step - 9 * words;
      write = 1'b0;
      word = pattern(checkerboard, address, 1'b0, bits);
    end
  endfunction

endpackage
