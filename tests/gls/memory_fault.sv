// Stuck bit in the survivor SRAM

module gls_memory_fault;

  int address;
  int bit_index;

  // Place the fault before the first write reaches the array
  initial begin
    if (!$value$plusargs("fault_address=%d", address) || !$value$plusargs("fault_bit=%d", bit_index)) begin
      $display("gls: ERROR at 0 ns: no fault given (+fault_address=N +fault_bit=N)");
      $fatal(1, "no fault given");
    end
    sram_faults_pkg::macro = 11;
    sram_faults_pkg::kind = sram_faults_pkg::STUCK_AT_1;
    sram_faults_pkg::address = address;
    sram_faults_pkg::other = address == 0 ? 1 : 0;
    sram_faults_pkg::bit_index = bit_index;
    $display("gls fault: %s", sram_faults_pkg::describe());
  end

endmodule
