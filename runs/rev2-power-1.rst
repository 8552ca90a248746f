rev2-power-1: revision 2's power basis, scan access, memory test power and decap
================================================================================

These runs took revision 2's layout as ``make rev2`` built it at commit 2e64d74 (7.6 minutes at four threads,
the committed pictures again byte for byte), and the sign-off command's parasitics, power and drop on it
(``--only parasitics,power,ir``, 28 minutes at two jobs). The command's power workload reads the bench's
vectors from ECO 1's copy, and the configuration's workload ``test=sustained`` names no run of the bench, so
that run took a copy of the configuration with ``test=sustained,cases=cases``. It gave 28.512 mW and a drop of
0.735% (``VDD``) and 0.767% (``VSS``). The whole ``make signoff`` was not run.

Scan test
---------

Each wrapper gates ``A_MEN`` and ``A_BIST_MEN`` with ``test_mode``, so the macros are never read in scan test.
The kit's model then keeps its read register unknown for the whole run, and the first shift workload on
revision 2 failed, with 14,483 to 22,668 nets unknown in its windows, all 720 SRAM output pins among them. The
workload now starts each model's read register at a random word, as the simulator starts every flip-flop
(``tests/shift/read_register_start.sv``, bound into every macro for revision 2's runs only), and no net is
unknown in any window.

``make rev2-own-shift_access`` runs the shift workload's simulation again (five patterns, seed 1, the same
dump byte for byte) and judges every rising edge of ``A_CLK`` and ``A_BIST_CLK`` of the 14 macros in the four
windows of 773 shift cycles and one capture cycle. A port access is ``A_MEN`` and ``A_WEN`` or ``A_REN`` high
with ``A_BIST_EN`` low, a BIST access ``A_BIST_EN``, ``A_BIST_MEN`` and ``A_BIST_WEN`` or ``A_BIST_REN`` high.
Any enable high, any access and any unknown pin fails the check.

.. code-block:: text

   shift access: window 4: 774 cycles, 21672 macro clock edges, port_enable 0, bist_enable 0, port_access 0, bist_access 0, bist_selected 0, unknown 0
   shift access: PASS: no macro enabled or accessed at any clock edge of 4 windows

The bad input (``make rev2-shift-access-bad``) ties the two ``test_mode`` inputs in the logic ahead of the
survivor RAM's enables to their functional values (``tests/faults/rev2_ungated_macro.py``), which is the
wrapper without its gate, and runs the same workload on that netlist. The check failed on the survivor RAM
alone, in every window, with 330 to 385 accesses in 774 cycles.

.. code-block:: text

   shift access: window 1: 774 cycles, 21672 macro clock edges, port_enable 180, bist_enable 205, port_access 180, bist_access 205, bist_selected 387, unknown 0
   shift access: FAIL: 16 misses, the first: window 1: u_viterbi.u_survivor_ram.u_macro has port_access at 180 edges
   shift access bad: PASS, the ungated macro's accesses failed the check

The shift power check (``shift-power-calibration`` and ``shift-power``, as ECO 4's own ``shift_power`` runs
them) first reproduced the sign-off's functional power to the last digit and its drop within 0.63%, and then
gave these figures at 25 MHz. Each pair of cells sets release 1.6's ECO 4 (release-8's shift check, the
timer's weighted macro power) beside revision 2.

.. list-table:: Shift workload, typical corner, 25 MHz
   :header-rows: 1

   * - Figure
     - ``wellfleet_fec-eco4``
     - ``wellfleet_fec-rev2``
   * - Power by window (mW)
     - 23.90, 23.49, 23.34, 27.22
     - 22.68, 21.43, 22.56, 22.79
   * - SRAM accesses a cycle in the worst window
     - 6.556
     - 0
   * - Worst window: macros, clock, rest (mW)
     - 8.74, 2.93, 15.55
     - 2.90, 3.26, 16.63
   * - ``VDD`` drop
     - 9.21 mV, 0.767%
     - 7.48 mV, 0.623%
   * - ``VSS`` drop
     - 10.17 mV, 0.847%
     - 7.97 mV, 0.665%
   * - Worst strap, worst via, share of the DC limit
     - 30.5% (``VDD`` Metal1), 4.0% (``VSS`` Via4)
     - 26.3% (``VSS`` Metal1), 2.8% (``VSS`` Via4)

The macros' 2.90 mW in shift is the power of their other pins, whose scan-driven address and data toggle with
the enables held low. The worst strap of this check is on a Metal1 rail that rows of decap cells bridge in the
solve (power-basis-1), and the power basis below gives the figure on cut abstracts.

Power basis
-----------

``make rev2-own-power_basis`` is ECO 4's power basis check on revision 2's layout, with the sustained run of
revision 2's own bench (``tb/rev2/wellfleet_fec_tb.sv``, the bench of the sign-off's workload) for the access
count. It ran the rail case first, counted the sustained run's peak window on the layout's netlist in 22 s with
the same window and duties as the sign-off's activity, and counted the four shift windows from the workload's
dump.

.. code-block:: text

   power basis: sustained run: peak window 4276117.305 to 4280494.995 ns as the sign-off's, enable duties of 14 macros agree with its activity within one edge
   power basis: func: 404 reads and 848 writes, clock-pin power 13.045 mW counted against 9.627 mW weighted
   power basis: window_4: 0 reads and 0 writes, clock-pin power 0.000 mW counted against 0.000 mW weighted
   power basis: PASS

The functional peak's reads and writes are release 1.6's, since the data path and the sustained run are
unchanged, so its macro power rises by the same 3.418 mW. The shift windows count no access, and their
10,836 ``A_BIST_CLK`` edges a window all fall with ``A_BIST_MEN`` low. Each drop is the worst pin of the rail in
% of 1.2 V, and each current the worst strap or via in % of its DC limit at 125 C. The sign-off basis is the
sign-off's own solve and the grid-current check on it, and the shift check's solve.

.. list-table:: Revision 2, sign-off basis and counted on cut abstracts
   :header-rows: 1

   * - Figure
     - Functional peak, sign-off basis
     - Functional peak, counted
     - Worst shift window (4), shift check
     - Worst shift window (4), counted
   * - Power (mW), of it macros
     - 28.512, 9.837
     - 31.930, 13.255
     - 22.791, 2.903
     - 22.791, 2.903
   * - ``VDD`` drop at peak, at 1.25 times
     - 0.735%, 0.918%
     - 0.811%, 1.014%
     - 0.623%, 0.779%
     - 0.649%, 0.811%
   * - ``VSS`` drop at peak, at 1.25 times
     - 0.767%, 0.958%
     - 0.977%, 1.222%
     - 0.665%, 0.831%
     - 0.744%, 0.930%
   * - Worst strap
     - 48.8% (``VDD`` Metal1, y = 1485.5 um)
     - 19.7% (``VDD`` Metal1, y = 1485.5 um)
     - 26.3% (``VSS`` Metal1, y = 1489.3 um)
     - 8.4% (``VSS`` Metal1, y = 1489.3 um)
   * - Worst via
     - 5.0% (``VSS`` Via4)
     - 3.4% (``VDD`` TopVia2)
     - 2.8% (``VSS`` Via4)
     - 2.1% (``VSS`` TopVia2)

The sign-off basis shows the rail that decap rows bridge in the solve (power-basis-1) at 48.8% on the same
west-band ``VDD`` rail as ECO 4's 53.5%. On cut abstracts it carries 19.7%, as ECO 3's did.

Revision 2's grid is release 1.0's, and at 1.25 times the corrected peak (39.91 mW) the worst rail drops
1.222% (``VSS``) against 2%. The memory test's worst step, 37.169 mW below, is the block's largest load, and
at 1.25 times it drops 1.484% against 2%, with 1.187% at its own power against the design figure of 1.6%. The
straps and vias stay below 21% of the DC limit in every solve. The grid needs no resizing.

Memory test power
-----------------

``make rev2-own-memory_test_power`` runs the whole memory test (14 macros, 435,200 operations) on the
layout's netlist from random register starts, with a counter bound to every macro
(``tests/memory_power/``). Each counter follows March C- over both backgrounds at its macro's pins, checks
every operation's kind and address against it, and reports each step's reads and writes. It also opens the
dump for 256 cycles from the 16th operation of each step (224 cycles in a step of 256), one sample a step,
since the whole test would dump some 3 GB. The read registers of the idle macros start at random, as in the
shift workload. The check then takes each step's power as the macro's counted operations times the typical
Liberty's energy of a ``A_BIST_CLK`` edge, over the step's cycles, plus the timer's power of the block on the
step's sample with no clock-pin energy on any macro (one session for all 168 samples), and solves the worst
step on cut abstracts as the power basis does.

.. code-block:: text

   memory test power: 14 macros, each in 12 steps with March C-'s operations, one macro at a time
   memory test power: worst step: u_time_deint.u_line_ram6.u_macro step 11, 37.169 mW (10.708 mW counted at the macro, 26.461 mW from the timer)
   memory test power: VDD: drop 1.109% at the step's power, 1.387% at 1.25 times, at u_time_deint.u_line_ram6.u_macro/VDD! (2006.62, 532.1)
   memory test power: VSS: drop 1.187% at the step's power, 1.484% at 1.25 times, at clkbuf_leaf_292_clk/VSS (1974.48, 113.4)
   memory test power: PASS

Every step made March C-'s count (N writes in M0, N reads and N writes in M1 to M4, N reads in M5), one
operation a cycle, with no functional access and no two macros at once. Steps 0 to 5 are the solid background
and 6 to 11 the checkerboard.

.. list-table:: Power by step (mW), macro's counted energy and the rest of the block
   :header-rows: 1

   * - Macros
     - Energy an operation, read and write (pJ)
     - Worst step: macro, rest, total
     - Least step (M5, solid)
   * - Nine line RAMs (2048x64)
     - 122.39, 155.37
     - step 11 of ``u_line_ram6``: 10.71, 26.46, 37.17 (the other eight 36.48 to 36.93)
     - 24.97
   * - Survivor RAM (256x64)
     - 49.63, 63.44
     - step 6: 5.55, 15.42, 20.97
     - 18.47
   * - Branch RAM (512x32)
     - 36.01, 42.32
     - step 11: 3.15, 16.11, 19.26
     - 16.94
   * - Symbol and order RAMs (1024x16)
     - 26.49, 32.92
     - step 6 of ``u_order_ram``: 2.88, 15.40, 18.28
     - 16.10
   * - Codeword buffer (512x16)
     - 19.57, 23.47
     - step 11: 1.71, 15.75, 17.46
     - 15.58

On the line RAMs, the rest of the block draws 13.9 mW in M0 and 14.3 mW in M5 of the solid background, where
the test's data word stays the same, and 19.5 to 26.5 mW in the other steps, where it changes from cycle to
cycle. The timer gives the macros' other pins 4.2 to 8.5 mW in those steps against 0.04 mW in M0: the BIST data
bus reaches the ``A_BIST_DIN`` pins of all nine line RAMs, and an idle macro's pin draws 0.23 to 0.24 pJ a
toggle by the Liberty. The worst step is 16.4% above the counted functional peak (31.930 mW), and keeps every limit.

.. list-table:: Worst memory test step against the limits
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - Power (mW)
     - 37.169
     - none
   * - ``VDD`` drop at the step's power, at 1.25 times
     - 1.109%, 1.387%
     - 1.6%, 2%
   * - ``VSS`` drop at the step's power, at 1.25 times
     - 1.187%, 1.484%
     - 1.6%, 2%
   * - Worst strap
     - 20.8% (``VSS`` Metal1 at y = 960 um)
     - 70%
   * - Worst via
     - 3.4% (``VSS`` TopVia2)
     - 70%

The simulation took 660 s at two threads, the samples' extraction 91 s, the timer session 927 s at 0.84 GB,
and the solve 179 s at 2.0 GB. A first run failed after its solve, which gave 37.1694 mW against the session's
37.1687 mW, because the check held them to a part in 100,000 and the session sums in single precision. The
check now holds them to a part in 10,000.

``make rev2-memory-test-power-bad`` gave the check a simulation log without the survivor RAM and one whose step
1 of ``u_line_ram4`` has a write too few. Each failed before the timer ran, for its own reason.

.. code-block:: text

   memory test power: FAIL: the simulation counts 13 macros and the layout has 14: not counted ['u_viterbi.u_survivor_ram.u_macro'], not in the layout []
   memory test power: FAIL: u_time_deint.u_line_ram4.u_macro step 1: 2048 reads and 2047 writes, March C- makes 2048 and 2048
   memory test power bad: PASS, each bad input failed the check for its reason

Decap
-----

``make rev2-decap-figures`` reads the final DEF and the power basis's counted functional peak and worst shift
window (``flow/rev2_decap_figures.tcl``). Each instance's power over V\ :sup:`2` f is its switched
capacitance, shared among the 180 um tiles that its outline covers, with the standard cells and the macros
apart. The decap stage placed 306,600 ``sg13g2_decap_8`` and 7,306 ``sg13g2_decap_4``, 11.008 nF at the typical
corner.

.. code-block:: text

   decap figures: func: standard cells switch 146.3 pF, macros 105.2 pF, decap cells draw 0.2455 mW
   decap figures: shift: standard cells switch 545.6 pF, macros 80.6 pF, decap cells draw 0.2455 mW
   decap figures: the best allotment gives 1462.68 pF of the 1462.68 pF that the targets ask
   decap figures: 315 tiles of 180 um; the functional rule of 10 times is met in 97 of the 97 tiles with standard cells, 0 short
   decap figures: ECO 4's allotment would leave 7 tiles short: tile 6,6: 4.76 pF, tile 6,7: 0.37 pF, tile 6,8: 0.01 pF, tile 15,4: 8.33 pF, tile 15,5: 17.40 pF, tile 15,6: 4.05 pF, tile 15,7: 21.74 pF

The functional rule asks ten times each tile's standard-cell switched capacitance from the decap within one
tile, each decap serving one tile. ECO 4's allotment takes the tiles in order of what they lack, and
neighbours in order of what they have to spare, and on revision 2 it would leave seven tiles short by 56.7 pF
in all, in the spine (column 6) and east of the third SRAM column (column 15). A maximum flow from every tile's
decap to the targets within one tile of it meets all 97 targets, so the rule holds in every tile, and
``tiles.tsv`` gives both shortfalls.

.. list-table:: Worst shift bounds (standard cells, worst shift window, decap within one tile)
   :header-rows: 1

   * - Tile (lower left, um)
     - Switched in shift (pF)
     - Decap in the tile, within one tile (pF)
     - Bound (% of the supply)
   * - 10,6 (1820, 1103)
     - 9.77
     - 6.57, 30.40
     - 24.33
   * - 6,12 (1100, 2183)
     - 14.04
     - 20.50, 63.88
     - 18.02
   * - 6,11 (1100, 2003)
     - 13.65
     - 19.94, 62.13
     - 18.01
   * - 10,7 (1820, 1283)
     - 8.07
     - 9.16, 37.90
     - 17.56

Of the 61 tiles that switch 1 pF or more in shift, 45 stay within 9.1%. The bound shares the tile's switched
charge with the decap within one tile and no supply from the grid during the edge, so it is an estimate of the
droop, not a measured figure. The macros switch 105.2 pF at the counted functional peak (the survivor RAM 38.0,
the symbol and order RAMs 23.0 and 22.3, the line RAMs 1.4 to 6.0 each) and 80.6 pF in the worst shift window
(7.7 pF each line RAM, 7.3 pF the survivor RAM), left out of the rule and listed in ``macros.tsv``. The decap
cells leak 207.5 uA at the typical corner by the kit's transistors (0.249 mW), and the Liberty gives them
0.2455 mW.

Not done
--------

The whole ``make signoff`` of revision 2 was not run here, and the sign-off's power and drop come from the
partial run on a copy of the configuration with the workload's vector folder named. The shift workload is one
seed of five patterns, and the memory test's rest of the block is taken from one sample of 224 or 256 cycles
a step, not from the whole step. The memory test's macro energies are the typical corner's, as the sign-off's
power. The shift bound is a charge-sharing estimate, and no dynamic drop was solved. The check ``power_basis``
is ECO 4's, which power-basis-1 saw fail on its bad inputs, and it was not run on a bad input here. The
decap figures are a report, not an own check.
