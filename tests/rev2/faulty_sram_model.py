#!/usr/bin/env python3
"""Faulty SRAM model: a copy of the kit's behavioural SRAM core with the fault package's faults on its array."""

import re
import sys
from pathlib import Path

# The access block of the kit's core, which the copy replaces
ACCESS_BLOCK = re.compile(r"always\s*@\(posedge CLK_MUX\)\s*begin.*?\n\s*end\s*\n(?=\s*assign A_DOUT)", re.S)

FAULTY_BLOCK = """// Faults from sram_faults_pkg, on the macro that it names
int macro_index = -1;
initial begin
    macro_index = macro_pins_pkg::macro_number($sformatf("%m"));
end

task automatic write_cells(input int write_address, input logic [P_DATA_WIDTH-1:0] data);
    int target;
    int victim;
    logic [63:0] old_word;
    logic [63:0] kept;
    if (!sram_faults_pkg::active(macro_index)) begin
        memory[write_address] <= data;
        return;
    end
    target = sram_faults_pkg::write_target(write_address);
    for (int pass = 0; pass < 2; pass++) begin
        if (target >= 0) begin
            old_word = 64'(memory[target]);
            kept = sram_faults_pkg::kept_word(target, old_word, 64'(data));
            memory[target] <= P_DATA_WIDTH'(kept);
            victim = sram_faults_pkg::coupled_word(target, old_word, kept);
            if (victim >= 0) begin
                memory[victim][sram_faults_pkg::bit_index] <= ~memory[victim][sram_faults_pkg::bit_index];
            end
        end
        target = pass == 0 ? sram_faults_pkg::second_target(write_address) : -1;
    end
endtask

function automatic logic [P_DATA_WIDTH-1:0] read_cells(input int read_address);
    int source;
    int second;
    logic [63:0] word;
    if (!sram_faults_pkg::active(macro_index)) begin
        return memory[read_address];
    end
    source = sram_faults_pkg::read_source(read_address);
    second = sram_faults_pkg::read_second(read_address);
    word = source >= 0 ? 64'(memory[source]) : 64'h0;
    if (second >= 0) begin
        word = word & 64'(memory[second]);
    end
    return P_DATA_WIDTH'(sram_faults_pkg::read_word(read_address, word));
endfunction

always @(posedge CLK_MUX) begin
    if (MEN_MUX == 1'b1 && WEN_MUX == 1'b1) begin
        write_cells(int'(ADDR_MUX), (memory[ADDR_MUX] & ~BM_MUX) | (DIN_MUX & BM_MUX));
        if (REN_MUX == 1'b1) begin
            dr_r <= (memory[ADDR_MUX] & ~BM_MUX) | (DIN_MUX & BM_MUX);
        end
    end
    else if (MEN_MUX == 1'b1 && REN_MUX == 1'b1) begin
        dr_r <= read_cells(int'(ADDR_MUX));
    end
end

"""


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: faulty_sram_model.py KIT_CORE_MODEL OUTPUT")
    source = Path(sys.argv[1]).read_text()

    # Replace exactly one access block, or stop
    blocks = ACCESS_BLOCK.findall(source)
    if len(blocks) != 1:
        sys.exit(f"faulty model: found {len(blocks)} access blocks in {sys.argv[1]}, expected 1")
    if "memory[ADDR_MUX] <=" not in blocks[0] or "dr_r<=memory[ADDR_MUX]" not in blocks[0].replace(" ", ""):
        sys.exit("faulty model: the kit's access block has changed; check the copy by hand")
    Path(sys.argv[2]).write_text(ACCESS_BLOCK.sub(lambda match: FAULTY_BLOCK, source))
    print(f"faulty model: wrote {sys.argv[2]} from {sys.argv[1]}")


if __name__ == "__main__":
    main()
