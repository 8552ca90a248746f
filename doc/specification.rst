Wellfleet-FEC specification
===========================

Wellfleet-FEC is the outer receiver of an ISDB-T one-segment tuner. It takes
equalized Mode 3 carrier cells from the FFT and equalizer block, undoes
frequency, time and bit interleaving, decodes the inner convolutional code and
the RS(204,188) outer code, and delivers 188-byte transport packets. It is one
flat block, ``wellfleet_fec``, in IHP SG13G2 with a main clock of 87.5 MHz
(11.43 ns). It holds about 31,000 standard cells and 14 single-port SRAMs.

This document is the plan of the block: what each unit does, how the units
hand data to each other, and how the floorplan, clock tree and power grid
follow from the data flow. The ports and registers are specified in
:doc:`interface`, and the broadcast functions, with their references to the
standard, in :doc:`isdbt_functions`.

Data path
---------

A symbol is 384 data cells. Cells arrive as a burst of one a cycle and pass
through the units below in order. Every unit hands data to the next one on a
valid/ready stream, so back-pressure from ``pkt_ready`` reaches ``cell_ready``.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Unit
     - Function
     - Storage
   * - ``u_freq_deint``
     - Writes the burst into the symbol buffer, then reads it out in
       time-interleaver order: for delay line m the four carriers i0, i0+96,
       i0+192 and i0+288 with (5 i0) mod 96 = m, at the positions that the
       carrier randomization gives them.
     - 1024x16 symbol buffer, two halves
   * - ``u_time_deint``
     - Convolutional time deinterleaver for I = 0, 1, 2 or 4. Line m holds
       I(95-m)+1 words of four cells.
     - nine 2048x64, one space of 18,432 words
   * - ``u_carrier_order``
     - Writes each delayed word's four cells to their carrier addresses and
       hands cells to the demapper in carrier order.
     - 1024x16, two halves
   * - ``u_demapper``
     - QPSK, 16QAM and 64QAM soft demapping, weighted by the channel-state
       value.
     - none
   * - ``u_bit_deint``
     - Bit deinterleaver, delays counted in cells.
     - flip-flops, 360 soft values
   * - ``u_depuncture``
     - Rates 1/2, 2/3, 3/4, 5/6 and 7/8, erasures for removed bits.
     - none
   * - ``u_viterbi``
     - K=7 decoder (171, 133 octal) with N add-compare-select units.
     - 256x64 survivors
   * - ``u_byte_deint``
     - Byte packing and the convolutional byte deinterleaver, 12 branches of
       depth 17.
     - 512x32
   * - ``u_descrambler``
     - Removes the energy dispersal (PRBS 1+x^14+x^15).
     - none
   * - ``u_rs_decoder``
     - RS(204,188), t = 8: syndromes, key equation, Chien search and Forney.
     - 512x16 codeword buffer
   * - ``u_packet_out``
     - 188-byte packets with sync and error flags.
     - none
   * - ``u_cfg_port``, ``u_registers``
     - Register port in the ``cfg_clk`` domain, registers in the ``clk``
       domain.
     - none

Memories, clock gates and synchronizers are reached only through wrapper
modules (``sram_2048x64``, ``sram_1024x16``, ``sram_256x64``, ``sram_512x32``,
``sram_512x16``, ``clock_gate``, ``sync_2ff`` and ``reset_sync``). Each memory
wrapper ties the macro's BIST inputs inactive and ``A_DLY`` to 1.

Cells and soft bits
~~~~~~~~~~~~~~~~~~~

A cell is stored as 16 bits, ``{i[5:0], q[5:0], csi[3:0]}``. The soft bits
that leave the demapper are 4-bit two's-complement values from -7 to +7, where
a positive value means the bit is more likely 1 and 0 is an erasure. The exact
demapping rule is given in :doc:`isdbt_functions`.

Frequency deinterleaver
~~~~~~~~~~~~~~~~~~~~~~~

The symbol buffer has two halves of 512 words. A burst of 384 cells is written
into a free half at the cell's arrival position. Once a symbol is in a half,
the write pass reads it out as 96 words of 64 bits, one for each delay line in
the order m = 0 to 95, four reads a word. The read address is the position
that holds carrier i, taken from a 384-entry lookup (``carrier_position``).
Burst writes take the single port. Reads of the write pass use the remaining
cycles.

``cell_ready`` never falls inside a burst. Outside a burst it rises only when a
half is free and the time deinterleaver grants the next burst.

Time deinterleaver
~~~~~~~~~~~~~~~~~~

Line m holds L = I(95-m)+1 words, which is 18,336 words at I = 4 against
18,432 available. Each line keeps one 9-bit write pointer p in flip-flops, and
its base address follows from I by accumulation as the passes walk the lines
in order. A symbol's work has two halves:

#. The write pass stores the symbol's 96 words, line m at base + p.
#. The read pass reads each line's oldest word, at base + ((p + 1) mod L),
   and passes it to the carrier-order buffer.

The extra word in each line keeps the two passes apart, so the read pass must
finish before the next write pass. The read pass does not use the symbol
buffer, so the next burst can land while it runs. Once the lines have filled,
the next burst is granted while a read pass runs, and also while a write pass
waits for its first word, because a write pass with no symbol to store would
otherwise wait for a burst that is never granted (at I = 0 from reset, and at
the end of the fill). When the decoders set the pace a symbol is always
waiting in the symbol buffer, so every burst lands while a read pass and both
decoders are working, which is the peak-power case of the block.

After reset, or after a restart, every pointer is 0 and the read pass is
skipped for the first 95 I write passes, so that no unwritten word ever leaves
the time deinterleaver. The ``STATUS`` register shows that the lines are
filling. The fill runs at the symbol buffer's pace of about 770 cycles a
symbol, which is about 0.3 M cycles at I = 4.

A read returns from one of nine macros. A registered one-hot select picks the
macro, each macro's ``A_DOUT`` is ANDed with its select bit, and an OR tree
collects the nine results into one 64-bit capture register in the same cycle.
The select register, the AND-OR and the capture register form their own
module, ``time_deint_read_select``, so that the layout scripts can find them.
Synthesis folds the nine-way AND-OR of each bit into one tree of gates, so the
gates are placed in the spine beside the capture register rather than at each
macro's pins.

Carrier order and demapper
~~~~~~~~~~~~~~~~~~~~~~~~~~

The carrier-order buffer writes the four cells of line m to carriers i0,
i0+96, i0+192 and i0+288 of one half and hands cells 0 to 383 of the other
half to the demapper. The demapper's reads take priority over the writes, so
the decoder never runs dry for a whole read pass. The read pass stretches from
384 to about 400 cycles instead.

Bit deinterleaver
~~~~~~~~~~~~~~~~~

Each soft bit b_k of a cell passes through its own delay line, which advances
once a cell. The receiver's delays complement the transmitter's:

.. list-table::
   :header-rows: 1

   * - Modulation
     - Delays of b0, b1, ... in cells
     - Soft values stored
   * - QPSK
     - 120, 0
     - 120
   * - 16QAM
     - 120, 80, 40, 0
     - 240
   * - 64QAM
     - 120, 96, 72, 48, 24, 0
     - 360

The lines are flip-flop shift registers of 120, 96, 72, 48 and 24 entries with
a tap chosen by the modulation. After reset or restart they hold erasures. The
cell's soft bits then leave one at a time, b0 first.

Viterbi decoder
~~~~~~~~~~~~~~~

Each add-compare-select unit evaluates one branch a cycle, so a trellis step
of 128 branches takes 128/N cycles, and never fewer than 4, because the
single-port survivor memory takes one write and three traceback reads a step.
With a decode block of 64 steps and a traceback depth of 128, the 256-word
survivor memory is exactly full. A 64-bit LIFO in flip-flops restores the bit
order. The path metrics of all 64 states are exchanged across the units
through the trellis shuffle, and the metric recursion closes in one cycle.
The decision rules, which the reference model follows bit for bit, are in
:doc:`isdbt_functions` (Viterbi decoding).

N is a parameter of the top (``ACS_UNITS``). It is set to 16 or 32, whichever
brings the synthesized cell count nearer 31,000. Between 16 and 32 a step
cannot take 128/N whole cycles, and above 32 the survivor memory holds the
step to 4 cycles, so other values in the accepted range of 16 to 64 are not
used.

Byte deinterleaver, descrambler and RS decoder
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Decoded bits are packed into bytes, most significant bit first, from the frame
start on (see below). Byte n of the stream goes through branch n mod 12 of the
deinterleaver, which delays it by (11 - j) 17 visits of branch j. The 1,122
bytes of delay are held in the 512x32 memory. A branch entry that has not been
written since reset or restart reads as zero, and the first 11 packets after a
frame start are marked as fill. The RS decoder consumes fill packets without
delivering them, because their bytes were never all written.

The descrambler restarts the PRBS at every frame start and leaves sync bytes
unchanged. The RS decoder computes syndromes while the codeword is written into
its buffer, solves the key equation, and corrects the bytes during the Chien
search and Forney step as the packet is read out. A codeword that cannot be
corrected is delivered unchanged with ``pkt_error`` set on every byte.

Frame start
~~~~~~~~~~~

The energy-dispersal PRBS restarts once an OFDM frame, so the receiver needs
the frame start. ``cell_frame`` marks the first symbol of a frame, and the
receiver carries one frame flag a symbol beside the data:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Where the flag goes
   * - ``u_freq_deint``
     - With the buffered symbol to its write pass.
   * - ``u_time_deint``
     - The flag of write pass s leaves with read pass s. The transmitter's
       delay adjustment makes the time-interleaving delay a whole number of
       frames, so the frame start at the output lines up with the input's.
   * - ``u_carrier_order``, ``u_demapper``
     - On the symbol's first cell.
   * - ``u_bit_deint``
     - On b0 of the output cell at the flagged position, with no delay.
   * - ``u_depuncture``
     - Restarts the puncturing pattern and goes with the trellis step.
   * - ``u_viterbi``
     - On the decoded bit of the flagged step.
   * - ``u_byte_deint``
     - The flagged bit is the first bit of a sync byte, which sets byte and
       packet alignment. The flag leaves with the byte that passes in the same
       slot. That byte is also a sync byte, the one that entered branch 0
       eleven packets earlier.
   * - ``u_descrambler``
     - Loads the PRBS at the flagged byte.

The transmitter-side adjustments that make these rules hold are described in
:doc:`isdbt_functions`, with the figures that could not be confirmed here.

Configuration changes and restart
---------------------------------

A write to ``CONFIG`` is held pending until the input is between bursts. In
the next cycle the new modulation, code rate and interleave length take effect
and a one-cycle restart clears the frequency, time, carrier-order, demapper,
bit, depuncture, Viterbi, byte and descrambler units. The symbol that starts
next is the first one decoded under the new setting. The RS decoder and the
packet output are not restarted: they finish the codewords that they already
hold, so no packet leaves the block cut short.

Throughput
----------

The decoder delivers one bit every max(4, 128/N) cycles. At 64QAM rate 7/8 a
symbol carries 2,016 decoded bits, so at N = 32 the block needs 8,064 cycles a
symbol against about 90,000 on air. The input is held off by ``cell_ready``
between bursts and never inside one.

The sustained bench run (``+test=sustained``) works at I = 4 and 64QAM rate
7/8. It fills the delay lines, waits for the first packet, and then sends
symbols back to back for a measured window of 50,000 cycles with ``pkt_ready``
high. It prints the cycles per decoded bit (the time between the first and
last ``pkt_sync`` of the window over 1,632 bits a packet period), N from the
``ACS_UNITS`` register, and a window in which a burst lands while a read pass
and both decoders run. That window is the power workload.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode ``func``
     - Mode ``shift``
   * - ``clk``
     - 11.43 ns (87.5 MHz)
     - 40 ns (25 MHz)
   * - ``cfg_clk``
     - 50 ns (20 MHz), asynchronous to ``clk``
     - 40 ns, driven with ``clk`` by the tester

Setup uncertainty is 0.35 ns and hold uncertainty 0.05 ns in both modes, at
the slow (1.08 V, 125 C) and fast corners, with 5% on-chip variation. The only
crossings are the register-port handshake and the resets. The handshake passes
a request level and an acknowledge level through two-flop synchronizers, while
address, write flag, write data and read data wait in registers that have no
reset. Each crossing is bounded by ``set_max_delay``.

Each reset is asserted asynchronously and released through a synchronizer in
every domain that it clears. ``rst_n`` clears the ``clk`` domain and, through a
second synchronizer, the acknowledge side of the ``cfg_clk`` domain.
``cfg_rst_n`` clears the ``cfg_clk`` domain. In the ``clk`` domain it passes
through a two-flop synchronizer, both edges, and clears the request side
synchronously, so that an asynchronous edge can never tear a register write.
What each reset does alone, and its minimum length, is specified in
:doc:`interface`.

Full scan uses eight chains balanced to within one flip-flop. The ``cfg_clk``
flip-flops sit at the end of one chain behind a lockup latch. ``scan_en``
drives the test enable of every clock gate and ``test_mode`` bypasses the reset
synchronizers. No chain ends on a synchronizer's first stage.

Floorplan
---------

The outline is a rectangle of 1.4:1, sized for 53% utilization at the
floorplan, counting standard cells of the first synthesized netlist (before
scan) and macros over the core area.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (mm2)
   * - Nine 2048x64 (784.48 x 626.70 um)
     - 4.425
   * - Two 1024x16 (236.80 x 336.46 um)
     - 0.159
   * - 256x64 (784.48 x 118.78 um)
     - 0.093
   * - 512x32 (416.64 x 191.34 um)
     - 0.080
   * - 512x16 (236.80 x 191.34 um)
     - 0.045
   * - Macros in all
     - 4.802
   * - Standard cells, planning estimate
     - 0.55

With the estimate, the core is (4.80 + 0.55) / 0.53 = 10.1 mm2, about 3,760 by
2,690 um. The outline was fixed at RTL freeze from the frozen netlist (0.43 mm2
of standard cells), at 53.00% and 1.4:1. The die is 3795.36 by 2710.26 um
(10,286,412 um2) and the core 3755.04 by 2627.10 um, with 20 um margins on the
west, east and south and 60 um in the north for the supply buses and taps. The
floorplan takes these corners as fixed figures, so a later netlist cannot move
the die, and it prints the utilization that the netlist gives in them.

The nine delay-line macros form three columns of three around a vertical
spine. Each macro is turned a quarter turn so that its pin edge is vertical.
Column 1 faces east onto the spine. Columns 2 and 3 are the mirror image of
column 1 and face west, column 3 onto a channel behind column 2, so that bit j
of ``A_DOUT`` lies at the same height on both sides of the spine. The spine
holds the time deinterleaver: pointers, write-data and address fan-out, the
read select's AND-OR and the capture register at the middle row. Metal5 runs
horizontally and is free over the macros, so column 3's buses cross column 2
on Metal5 and vertical runs stay in the spine and the channels.

The input stage and the symbol buffer lie in the west band next to the cell
pins. The carrier-order buffer and the decoder chain lie in the south and
middle of the east band and end at the packet pins on the east edge. The
register port logic lies along the south edge. Sinks stay within about 4.5 mm
of the southwest corner so that the clock trunk stays short.

Read-path budget
~~~~~~~~~~~~~~~~

The 2048x64 access is 9.0 ns at the slow corner. Of the 11.43 ns period, the
setup uncertainty takes 0.35 ns and the 5% late derate on the access about
0.45 ns, which leaves about 1.5 ns for the gate, the OR tree, the wire and the
capture flip-flop's setup, and about 1.8 ns once the macros' clock arrives
0.3 ns ahead of the register leaves. Capture flip-flop j sits in the spine on
the column-2 side, at the height of bit j's pin on the middle row, so the other
rows are one row pitch (about 825 um) away. The farthest pin, on a corner
macro of column 3, is then about 1.55 mm from its flip-flop: about 700 um on
Metal5 over column 2 and 825 um on Metal4 in the spine. Timing repair puts
repeaters on each ``A_DOUT`` net, and the 576 nets with their repeaters route
on Metal4 and Metal5.

The routed layout of run signoff-5 closes every read path. The final stage's
report gives the worst bit of each macro at the slow corner on the extracted
wires. The read from ram0 is the design's worst setup path.

.. list-table::
   :header-rows: 1

   * - Macro
     - Place
     - Worst read slack (ns)
     - Span / wire to the capture flip-flop (um)
   * - ram0
     - column 1, south
     - +0.359
     - 958 / 962
   * - ram1
     - column 1, middle
     - +0.759
     - 136 / 150
   * - ram2
     - column 1, north
     - +0.509
     - 961 / 962
   * - ram3
     - column 2, south
     - +0.571
     - 848 / 849
   * - ram4
     - column 2, middle
     - +0.996
     - 26 / 51
   * - ram5
     - column 2, north
     - +0.684
     - 849 / 859
   * - ram6
     - column 3, south
     - +0.657
     - 1556 / 1572
   * - ram7
     - column 3, middle
     - +0.828
     - 733 / 765
   * - ram8
     - column 3, north
     - +0.578
     - 1555 / 1559


Clock tree
----------

The clock enters at the southwest corner, from the divider beside the tuner
interface. Insertion delay is at most 3.0 ns and skew at most 0.6 ns at every
corner, over every sink, macro clock pins included. The trunk runs on Metal4
and Metal5 with double width and spacing, along the south band and up the
spine. The 14 macro clock pins are fed from an earlier tap than the register
leaves, about 0.3 ns ahead, which adds slack to every macro read and hold
margin to every macro input (the 2048x64's address hold is 0.85 ns at the slow
corner). This offset counts inside the 0.6 ns skew budget.

The ``clk`` pin drives a single ``sg13g2_buf_16``, ``clk_entry_buffer``, in the second row beside the
pin, and that buffer drives the whole net to the registers' root ``clkbuf_0_clk`` and the macros'
branch head ``macro_clock_root``, about 650 um away. Both roots therefore see the same added delay,
and the macros keep their lead. The buffer was sized on the extracted net: ``sg13g2_buf_8`` would
give the 0.103 ns slew that the port's own driver gave, and ``sg13g2_buf_16`` gives 0.063 ns. It
adds about 0.07 ns to every sink at the slow corner and 0.04 ns at the fast corner. An
``sg13g2_buf_2`` in front of ``cfg_clk_driver`` adds the same delay to ``cfg_clk``, so that the two
clocks stay balanced for scan shift. With the entry buffer, insertion delay is 2.254 ns and skew
0.515 ns at the slow corner, with the macros 0.286 ns ahead of the register leaves.

The timed inputs whose pin nets carried more than 30 fF (``cell_valid``, ``pkt_ready`` and
``scan_in[1]``, ``[3]`` to ``[7]``) also have an ``sg13g2_buf_8`` at the pin. A timing view lumps a
pin net into the pin's capacitance, which an outside driver then sees without the wire's
resistance, so the view's input delay would run up to 35 ps late.

Reset tree
----------

``u_clk_reset_sync`` releases the ``clk`` domain's 2,011 reset pins through a planned buffer tree. A
trunk buffer stands beside the synchronizer's bypass multiplexer. The loads are sorted by the
floorplan's regions, and a region with more loads than three levels of fanout 8 reach is split in
two, which gives eight branches. Each branch starts with a feed buffer beside the trunk, which
keeps the trunk's own net short, and runs on Metal4 and Metal5 at twice the width and spacing to a
branch buffer at the centre of its loads. A run longer than 1,300 um has one repeater. Below the
branch, local buffers of at most 8 loads reach the pins. Nets with a pin in the spine or in the
channel between columns 2 and 3 stay on Metal2 and Metal3, so that the read buses keep their
Metal4 and Metal5 tracks.

.. list-table::
   :header-rows: 1

   * - Branch
     - Reset pins
     - Run from the trunk (um)
     - Repeaters
     - Buffers deep
   * - West band
     - 46
     - 1,276
     - 0
     - 4
   * - South band
     - 187
     - 621
     - 0
     - 5
   * - Spine, first row, two branches
     - 369 and 368
     - 1,086 and 1,488
     - 0 and 1
     - 5 and 6
   * - Spine, second row
     - 97
     - 1,849
     - 1
     - 6
   * - Channel between columns 2 and 3
     - 76
     - 2,260
     - 1
     - 6
   * - East band, two branches
     - 434 and 434
     - 3,583 and 4,045
     - 1 and 1
     - 6 and 6

The tree has 311 buffers: the trunk, 8 feeds, 5 repeaters and 8 branches of ``sg13g2_buf_16``, 33
local ``sg13g2_buf_8`` and 256 leaf ``sg13g2_buf_4``. No buffer drives more than 8 loads and no pin
is more than six buffers from the synchronizer. The release arrives 2.29 ns after the
synchronizer's clock edge at the slow corner, at most, against a bound of 3.0 ns (release-4). Recovery slack is
8.40 ns at the slow corner, and removal slack on the tree is 0.46 ns at the fast corner. The shift
mode holds ``rst_n`` inactive, so it has no recovery or removal check. The ``cfg_clk`` domain's reset
and the ``rst_n`` branch to ``u_ack_reset_sync`` are short and were left as routed.

Release 1.2's tree was repaired without the layout tool's noise cures, because the cures would have
chained its long runs deeper than the six levels planned. That bound was the plan's, not a
requirement, and an asynchronous clear must never glitch. A later ECO and any new layout therefore
keep the noise repair on and take the tree's depth from the release budget of 3.0 ns, as the
compact derivative does.

Power grid
----------

The supply is one core rail pair, entering at five TopMetal2 taps a rail
along the north edge. A TopMetal2 bus along the north edge joins each rail's
taps, TopMetal1 straps run south across the die, TopMetal2 straps tie them
together, and via stacks reach the Metal1 rails. Over each macro, TopMetal1
straps cross its Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) and
reach them through via stacks. The array rail starts 45.5 um inside the pin
edge, so the straps run across the macro body, and ``VDDARRAY!`` joins
``VDD``. The straps are kept sparse over column 2, since each via stack's
Metal5 pad takes a track that column 3's buses need.

The straps and vias are sized from the measured peak power times 1.25. The
static drop must stay at or below 2% a rail at 1.25 times peak, which is 1.6%
at peak as sign-off measures it, and every strap and via must stay below 70%
of its DC current limit at 125 C. TopMetal2 lines wider than 5 um that run side
by side for over 50 um keep 5 um apart.

Engineering changes
-------------------

A change after release is made as a functional ECO on the released layout, so that everything it
does not touch keeps its place, its wires and its sign-off. The released design's RTL, tests and
scripts stay as they are and still rebuild that layout. The change is a patch in ``eco/`` that
make applies to a copy of the project, a script for each step on the released database, and a
sign-off configuration of its own with the same limits and a ``[frozen]`` table.

ECO 1 (release 1.1) puts the standard's Mode 3 carrier randomization table into the frequency
deinterleaver's lookup, ``u_freq_deint.u_carrier_position``, in place of the placeholder permutation
of release 1.0. Only the fan-in cone of ``u_freq_deint.position`` changes, so the ECO runs these
steps:

#. Synthesize the patched RTL with the release's synthesis script.
#. Collect that cone in the new netlist, back to registers, clock gates, macros and ports.
#. In the released database, disconnect the old cone from the position register's data pins,
   build the new cone from the same cells, joined to the layout's registers by name (and to the
   two ports behind their input buffers), and remove the old cells that then drive nothing.
#. Place the new cells on the nearest empty square that holds them at a density of 0.35, and
   legalize them with every other cell locked. The rows beside the position register are full,
   and a cone legalized there overflows the routing.
#. Route only the nets whose pins changed, then repair fanout, slew, setup and hold on the
   extracted wires. Cells outside the ECO are neither moved nor sized, so the repairs can only add
   buffers.
#. Write the final database, netlist, parasitics and GDS.

The ECO's sign-off configuration (``signoff/wellfleet_fec_eco1.toml``) compares the result with
release 1.0's final layout and holds the ports, pins, pin order, outline, clock tree, placement
(less the removed cells, which it lists) and the TopMetal1 and TopMetal2 grid unchanged. Its own
targets are that no unchanged cell moves, and bounds on the cells added and the nets routed again.

ECO 1's cone was collected by register name back to registers, clock gates, macros and ports, so it
also took the position register's enable logic (``read_issue`` and ``position_take``, back to
``cell_valid`` and ``cell_first``), and 883 cells replaced 289. The table changes only the lookup's
9-in, 9-out logic. A narrower cone ends at the carrier index register ``u_freq_deint.carrier[8:0]``
and at the data input of the position register's load multiplexer, and leaves the enable
``position_take`` as it is. A later change of the table should start from that boundary.

ECO 2 (release 1.2) buffers the clock entry and rebuilds the ``clk`` domain's reset tree on release
1.1's final layout. The RTL, the testbench and the function are release 1.1's. Its steps, all
timed with the sign-off's cell Liberty, are:

#. Size the clock entry buffer on the extracted pin net, place it beside the ``clk`` pin ahead of
   both roots, and put the cell that adds the same delay at the slow corner in front of
   ``cfg_clk_driver``. Give each timed input whose pin net carries more than 30 fF a buffer at
   its pin.
#. Trace every buffer and inverter between ``u_clk_reset_sync``'s bypass multiplexer and the reset
   pins, list them and remove them, and build the tree described under Reset tree. Place the new
   cells in free sites near where they were put, with every other cell locked.
#. Route the changed nets: those with a pin in the spine or the channel on Metal2 and Metal3, the
   long runs on Metal4 and Metal5 at twice the width and spacing.
#. Repair on the extracted wires with every old cell held, and without the router's noise cures,
   which would cut the long runs into pieces deeper than the tree may be. On the final layout the
   repair changed nothing.
#. Write the final database, netlist, parasitics and GDS, and check that no net of the ECO uses
   Metal4 or Metal5 in the spine or the channel.

``signoff/wellfleet_fec_eco2.toml`` compares the result with release 1.1's final layout and holds
the ports, logic, pins, pin order, outline, placement (less the 379 removed buffers) and the
TopMetal1 and TopMetal2 grid unchanged. The clock tree is not held, since the entry buffers join it
ahead of its roots. No unchanged cell may move, at most 328 cells may be added and at most 970 nets
routed again.

Compact derivative
------------------

Release 1.3 adds a second product, ``wellfleet_fec-compact``: release 1.1's function (release 1.0's
RTL with ECO 1's carrier table, N = 32) in a square outline at 65% utilization, built from synthesis
to GDS by the same flow with its own settings (``flow/compact.mk``). Every limit of this
specification holds for it unchanged, except the outline. The clock entry buffer, the buffers at
long input pins and the planned reset tree, which ECO 2 added to release 1.2, are part of its flow
from the floorplan on.

Outline
~~~~~~~

Utilization is counted as for the main block. The derivative's first synthesized netlist is ECO 1's:
21,107 standard cells of 431,428 um2 and 14 macros of 4,802,260 um2, so a 65% core is
8,051,828 um2. With the main block's margins (20.16 um west and east, 22.68 um south and
60.48 um north), a square die is 2,899.4 um a side. The floorplan derives the outline from the
netlist, rounds the die up to 2,899.68 um a side (8,408,144 um2, under the bound of
8,410,000 um2) and snaps the core to sites and rows inside the margins: 2,859.36 by 2,816.10 um,
at 65.00%. The ratio of 1:1 is taken on the die.

Floorplan
~~~~~~~~~

The three columns of delay-line macros keep their spine and channel, and so the read-path
distances of the main block. The stack is 2,433 um tall and stands against the north edge of the
core. The west band keeps the main block's width for the input stage and the symbol buffer, which
leaves 283 um for the east band. Its four memories stand on the core's south edge: the Viterbi
decoder's survivor memory, the byte deinterleaver's and the RS decoder's buffers, turned with their
pins east, and the carrier-order buffer, which is too wide turned and stands upright with its pins
north.

The decoder chain lies in the 382 um band south of the stack, next to the clock entry and the
register port, and ends at the packet pins on the east edge beside the RS decoder's buffer. A band
north of the stack would be nearer the taps, but it put the packet registers 0.33 ns further down
the clock tree (runs/compact-1.rst). The pins stand on the main block's edges, with ``clk``
20 um from the southwest corner.

The final stage's report gives the worst bit of each macro at the slow corner on the extracted
wires. The read from column 2's north macro is the derivative's tightest:

.. list-table::
   :header-rows: 1

   * - Macro
     - Place
     - Worst read slack (ns)
     - Span / wire to the capture flip-flop (um)
   * - ram0
     - column 1, south
     - +0.479
     - 959 / 969
   * - ram1
     - column 1, middle
     - +0.770
     - 137 / 276
   * - ram2
     - column 1, north
     - +0.483
     - 960 / 978
   * - ram3
     - column 2, south
     - +0.472
     - 849 / 930
   * - ram4
     - column 2, middle
     - +0.736
     - 25 / 103
   * - ram5
     - column 2, north
     - +0.455
     - 848 / 891
   * - ram6
     - column 3, south
     - +0.568
     - 1555 / 1582
   * - ram7
     - column 3, middle
     - +0.686
     - 732 / 777
   * - ram8
     - column 3, north
     - +0.586
     - 1556 / 1590

Clock tree
~~~~~~~~~~

An ``sg13g2_buf_16`` beside the ``clk`` pin drives the registers' root and the macros' branch,
``cfg_clk`` is padded to the main clock's mean latency for scan shift, and the four timed inputs
whose pin nets would carry more than 30 fF (``scan_in[3]``, ``[5]``, ``[6]`` and ``[7]``) get an
``sg13g2_buf_8`` at the pin. The macros' branch lands 0.2 ns ahead of the registers' mean latency
at the tree, against 0.3 ns in the main block, because the skew budget counts the macro pins and
the registers spread wider over the square die. On the final layout the insertion delay is 2.58 ns
and the skew 0.51 ns at the slow corner, with the macros 0.35 ns ahead of the registers' mean, timed
with the sign-off's Liberty (2.60, 0.45 and 0.31 ns with the kit's cell Liberty, which release 1.3
reported).

Reset tree
~~~~~~~~~~

The flow moves ``u_clk_reset_sync`` and its bypass multiplexer to the middle of the ``clk`` domain's
2,011 placed reset loads, in the decoder band, and builds the tree with the tree builder once the
clock tree's repairs are done, from ``sg13g2_buf_8`` and ``sg13g2_buf_16``, at most 8 loads a buffer.
The tree's cells are kept from later repairs, and the repairs, with their noise cures on, may still
buffer its nets. The tree has 309 buffers, 5 deep, and releases every pin between 1.67 and 2.04 ns
after the synchronizer's clock edge at the slow corner.

Power grid
~~~~~~~~~~

The grid is the main block's, derived again for the outline, with five taps a rail along the north
edge. The decoder band draws most of the current at the far end of the straps from the taps, and
the TopMetal1 straps run unbroken only in the spine, the channel and the bands, so the TopMetal2
ties that hand the current between them are 16 um wide, against 4 um, and the TopMetal1 straps
over the macros 12 um (20 um over column 2), against 6 um (10 um). The core straps keep 10 um,
since a wider strap's via stacks close Metal2 to Metal5 tracks in every row. The sizing is in
:doc:`power_grid`.

Crosstalk cures (release 1.4)
-----------------------------

Release 1.4 makes no change of function or limit. It applies ECO 3 to both products, to ECO 2's
final layout as ``wellfleet_fec-eco3`` and to the derivative's final layout as
``wellfleet_fec-compact-eco3``, and cures every net ahead of an asynchronous set or reset pin that
the router's noise estimate says a switching neighbour could flip. A glitch on such a net clears
registers at a random point, and no timing check sees it.

The estimate gives the count of such nets and names the worst, with the swing that it expects as a
share of the supply. ECO 3 therefore cures one net a round, the worst, and routes the change before
the next estimate is read. Each round reads the parasitics that OpenROAD extracts from the layout's
DEF with the kit's rules, as the sign-off does: the router's own extraction, read back, hid a net that
the sign-off's parasitics named (runs/eco3-1.rst). The cure follows the cause:

#. A weak driver or an input port gets an ``sg13g2_buf_16`` right behind it, so the driver keeps
   a short stub and the strong buffer drives the run.
#. A net that is named again, or whose driver is already strong, gets ``sg13g2_buf_8`` repeaters
   on its runs to each group of loads more than 150 um from the driver, one every 500 um, or one
   near a lone group. A run that is named again is split again.
#. A net named with no group of loads that far gets twice the spacing on Metal2 to Metal5.

The cures add cells and wider spacing only. No old cell is moved or sized, the new cells are placed
in free sites with every other cell locked and held from later repairs, and the clock tree is not
touched. Changed nets with a pin in the spine or the channel stay on Metal2 and Metal3. The timing
repair then runs on the extracted wires with the router's noise cures on, and a second pass of
rounds cures what the repair's new cells bring. The ECO ends when a round finds no net.

Release 1.2's reset tree
~~~~~~~~~~~~~~~~~~~~~~~~

ECO 2 repaired its tree without the noise cures. Run with the cures on, on a copy of ECO 2's layout
(``make eco3-trial``), the repair added 27 ``sg13g2_buf_2`` and ``sg13g2_buf_4`` in 18 nets and
sized 6 of ECO 2's cells. The tree grew from 6 to 17 levels and released 3.366 ns after the
synchronizer's clock edge at the slow corner, over the bound of 3.0 ns.

A tree rebuilt from strong buffers was tried next (``ECO3_REBUILD_TREE=1``). The middle of the 2,011
loads lies in the channel between columns 2 and 3, so the synchronizer and its bypass multiplexer
stayed where they are, both flops being sinks of a clock leaf and links of a scan chain, and a
trunk of five ``sg13g2_buf_16`` ran 2,428 um to beside the channel, where the tree builder spread the
reset. The tree was 11 levels deep, its top levels stood in the corridors, and it released at
3.209 ns. Its trunk also crossed the corridors on Metal4 and Metal5.

ECO 3 therefore keeps ECO 2's tree and cures its named runs with repeaters, 20 of them on six runs
and feeds. No buffer drives more than 8 loads, and the release arrives at most 2.959 ns after the
synchronizer's edge at the slow corner on the sign-off's parasitics (2.897 ns on the flow's). The run records are
runs/eco3-1.rst and runs/eco3-2.rst.

Cured nets
~~~~~~~~~~

Each row is a net when it was the worst that the estimate named, with its expected swing.

.. list-table:: Release 1.2 (``wellfleet_fec-eco3``)
   :header-rows: 1

   * - Round
     - Net
     - Swing
     - Cause
     - Cure
   * - 1
     - ``reset_east_2_run_1_net``
     - 0.72
     - 2,022 um run to one branch
     - 4 repeaters
   * - 2
     - ``reset_east_2_feed_net``
     - 0.70
     - 2,027 um run from the trunk
     - 4 repeaters
   * - 3
     - ``reset_east_1_feed_net``
     - 0.69
     - 1,813 um run from the trunk
     - 3 repeaters
   * - 4
     - ``reset_spine_row2_run_1_net``
     - 0.68
     - 916 um run in the spine, on Metal2 and Metal3
     - 1 repeater
   * - 5
     - ``reset_spine_row2_run_1_net``
     - 0.68
     - 851 um run left
     - 1 repeater
   * - 6
     - ``reset_east_1_run_1_net``
     - 0.68
     - 1,793 um run to one branch
     - 3 repeaters
   * - 7
     - ``reset_spine_row2_run_1_net``
     - 0.65
     - 776 um run left
     - 1 repeater
   * - 8
     - ``_05906_``, the ``cfg_clk`` domain's combined reset
     - 0.63
     - ``sg13g2_and2_1`` driving 3 loads over 99 um
     - ``sg13g2_buf_16`` behind the gate
   * - 9
     - ``_05904_``, the ``cfg_clk`` reset's bypass multiplexer
     - 0.63
     - ``sg13g2_mux2_1`` driving 3 loads over 41 um
     - ``sg13g2_buf_16`` behind the multiplexer
   * - 10
     - ``reset_channel_run_1_net``
     - 0.63
     - 1,140 um run in the channel
     - 2 repeaters
   * - 11
     - ``reset_spine_row2_run_1_net``
     - 0.63
     - 709 um run left
     - 1 repeater

.. list-table:: Compact derivative (``wellfleet_fec-compact-eco3``)
   :header-rows: 1

   * - Round
     - Net
     - Swing
     - Cause
     - Cure
   * - 1
     - ``_05834_``, the ``cfg_clk`` domain's combined reset
     - 0.94
     - ``sg13g2_and2_1`` driving 3 loads over 82 um
     - ``sg13g2_buf_16`` behind the gate
   * - 2
     - ``_05833_``, the ``cfg_clk`` reset's bypass multiplexer
     - 0.77
     - ``sg13g2_mux2_1`` driving 3 loads over 31 um
     - ``sg13g2_buf_16`` behind the multiplexer
   * - 3
     - ``test_mode``, the select of the reset bypass multiplexers
     - 0.77
     - input port with 3 loads over 2,020 um
     - ``sg13g2_buf_16`` at the pin
   * - 4
     - ``eco3_driver_3_net``, the same run behind that buffer
     - 0.71
     - 1,987 um run to two groups of loads
     - 4 repeaters

On release 1.2's layout the estimate named 8 nets before ECO 3 and on the derivative's 4. After the
first pass it named none on either layout, and the timing repair's new buffers brought none, so the
second pass found nothing to cure. The estimate speaks of set and reset pins only. The router gives
no estimate for nets ahead of clock pins, and the clock trees are unchanged.

Reset trees after ECO 3
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Product
     - Buffers and repeaters
     - Largest fanout
     - Release after the synchronizer's edge, slow
   * - Release 1.2 (``wellfleet_fec-eco3``)
     - ECO 2's 311 and 20 repeaters
     - 8
     - 1.38 to 2.96 ns
   * - Derivative (``wellfleet_fec-compact-eco3``)
     - the flow's 309
     - 8
     - 1.66 to 2.14 ns

Both are timed on the sign-off's parasitics (release-6). The ``cfg_clk`` domain's combined reset and
its bypass multiplexer are driven by an ``sg13g2_buf_16`` each on both products. Recovery slack is
+7.710 ns on release 1.2's layout and +8.623 ns on the derivative's at the slow corner, and removal
slack +0.272 and +0.271 ns at the fast corner.

Timed simulation
~~~~~~~~~~~~~~~~

Each ECO 3 netlist is simulated with its hand-off SDF at the slow corner (maximum delays) and the
fast corner (minimum delays), with the timing checks of the kit's cell and SRAM models on. The
locked top-level testbench drives its inputs at the clock pin's edge, so the timed runs use a bench
of their own, ``tests/gls/gls_tb.sv``, which drives each input and samples each output against its
clock's mean arrival at the registers within the port budgets, and allows each reset's delay from
assertion to its outputs going low that :doc:`interface` gives. It runs each reset alone and both
together at 200 ns with an access in the first cycle after each, 11 symbols of 64QAM rate 7/8 to
packets compared with the model, and a scan shift through all eight chains at 25 MHz.

A timing violation or an unknown output fails the run, with these exceptions. The first stage of
each synchronizer takes an asynchronous input by design. A reset's window runs from its assertion to
the clock edge at which the synchronizer of each domain releases that domain, and exempts only the
flip-flops, latches and SRAM pins that the reset clears or drives there, as traced from the netlist,
because they clear at any point of the cycle and are held until that edge. The data pins in that
domain that the cleared outputs reach through logic are exempt for two clock periods after the
assertion, and the outputs that the reset clears are not judged until the edge. ``cfg_rst_n`` clears
nothing in the ``clk`` domain, so every ``clk`` register is judged while it is asserted. From the
release edge on, recovery, removal and the synchronizers' second stages are judged as synchronous
checks, except for the recovery and removal of a reset synchronizer's second stage, which the raw
reset releases while its D pin still holds 0. The first clock period of a run is exempt, because
every register starts at a random value. The scan data pins' checks are left out of the functional
runs, because the kit's models check them whatever ``scan_en`` is. :doc:`verification` lists the
exemptions, the faults that must fail the run and the run times.

Decoupling (release 1.6)
------------------------

Release 1.6 makes no change of function, logic, wiring or limit. It applies ECO 4 to both ECO 3
layouts, as ``wellfleet_fec-eco4`` and ``wellfleet_fec-compact-eco4``, and puts decap cells where
ECO 3 had plain fill. ECO 4's layouts are the tape-out. The sizing, its figures and the bounds are in
:doc:`power_grid`, Decoupling. ``flow/eco4_decap.tcl`` runs these steps on ECO 3's final database:

#. Remove every fill cell and keep the free runs of sites that they covered.
#. Collect the Metal1 shapes that a decap could meet: the routing's wires, patches and the bottoms
   of its vias on Metal1, and the pins and obstructions of the placed cells, without their rails.
#. For each row and decap master, find the origins where a decap finger keeps the technology LEF's
   Metal1 spacing to every such shape: 0.18 um, or 0.22 um where a shape 0.3 um wide or more runs
   beside the other for 1 um or more, and 0.22 um on every side of a shape in the next row.
#. Along each free run, take an ``sg13g2_decap_8`` site wherever one fits, then an ``sg13g2_decap_4``
   in the gaps left, and give each candidate to the 180 um tile that holds its centre.
#. Size each tile, lend to its neighbours and choose each tile's decaps evenly spread over its
   candidates, the larger master first.
#. Place the decaps, fill every gap left with plain fill, connect the supplies, and write the
   database and the netlist, which leaves out the fill and the decaps and equals ECO 3's.

No net is routed again. A trial (``make eco4-trial``) places decaps on every free site without the
query, for the record (``runs/eco4-1.rst``). With the kit's spacing the query refused no site on
either product, because the cells keep their Metal1 clear of their edges and the router's Metal1 stays
on the pins. Run on the main block with a spacing of 0.40 um, it refused 5,656 positions and placed
114,490 decaps in place of 116,032, so it does act where shapes come close.

``signoff/wellfleet_fec_eco4.toml`` and ``signoff/wellfleet_fec_compact_eco4.toml`` compare each
result with ECO 3's final layout and hold the ports, logic, pins, pin order, outline, placement,
clock tree and every routing and via layer. The check does not count fill cells, so the removed fill
needs no exception, and the decaps are not counted as added cells. No cell may move, none be added
and no net be routed again. LVS compares the decaps with the rest. Every own check of ECO 3 runs on
ECO 4's sign-off run, and the kit's extra DRC rules run on its GDS in the release run.

Revision 2 (release 2.0)
------------------------

Revision 2 of the main block, ``wellfleet_fec-rev2``, is a new netlist built from its own RTL on release
1.0's outline, pins, macro placement and grid, so it takes the place of release 1.6's main block in the chip
with the same LEF. It adds a memory test of the 14 SRAMs through the register port, holds the SRAMs idle in
scan test, and builds in from the start what ECOs 2 to 4 added to release 1.0's layout. Its function on the
data path is that of ECO 1. Its RTL is in ``rtl/rev2/`` beside release 1.x's files, which stay as they are,
and ``design_rev2.json`` lists the files that make it up. What you see at the ports and registers is in
:doc:`interface`, Memory test.

Memory test controller
~~~~~~~~~~~~~~~~~~~~~~

The controller runs on ``clk`` and takes its start, and returns its status, through the register port's
existing request and acknowledge synchronizers, so it adds no crossing. It drives each macro's own test port,
so the functional address, data and enable pins keep their timing and gain no multiplexer. ``A_BIST_CLK`` is
tied to the net that drives ``A_CLK``, so each macro keeps one clock and the Liberty's ``A_CLK`` arcs time the
read data in both modes.

One macro is tested at a time. A 2048x64 macro accessed every cycle draws about 11 to 14 mW at 87.5 MHz, and
two at once would exceed the sustained workload's peak, for which the grid is sized. The controller hands a
macro to its test port in two cycles, with ``A_MEN`` and ``A_BIST_MEN`` low in the cycle before and the cycle
after ``A_BIST_EN`` changes, as the macro's datasheet asks, and hands it back the same way.

Each read is compared after a register that holds the whole word. The delay-line macros share the register
behind the nine-way read select, so their read path gains no load. The survivor SRAM (256x64) and the
codeword buffer (512x16) feed logic that registers only part of the word, so each has a whole-word capture
register of its own on ``A_DOUT``. The expected word, the macro number and the address follow the read
through a two-stage pipeline to the comparison.

The controller's address, data and enables fan out from the south edge to all 14 macros. They are registered
in the controller and, where the distance needs it, again near each macro group, so the test needs no timing
exception.

Scan test
~~~~~~~~~

Each SRAM wrapper forces ``A_MEN`` and ``A_BIST_MEN`` low while ``test_mode`` is high. ``test_mode`` is high
through shift and capture, so no macro is accessed in a scan test whatever the scan flip-flops hold, and the
enable rule of the datasheet holds at every edge. Gating with ``scan_en`` alone would leave the capture edge
open. In functional mode ``test_mode`` is a case-analysis constant of 0, so the gate adds no timing path. The
controller's registers are clock-gated like the rest of the block and sit on the eight scan chains.
