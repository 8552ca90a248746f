// Random start of the SRAM read registers

module read_register_start;

  // Give the model's read register a random word, as a flip-flop starts, since a macro that is never read
  // in scan test would otherwise drive unknown data into the logic for the whole run
  initial begin
    for (int k = 0; k < $bits(i_SRAM_1P_behavioral_bm_bist.dr_r); k += 32) begin
      i_SRAM_1P_behavioral_bm_bist.dr_r = (i_SRAM_1P_behavioral_bm_bist.dr_r << 32) | $urandom;
    end
  end

endmodule
