Power grid
==========

Wellfleet-FEC has one core rail pair, ``VDD`` and ``VSS``, fed at five TopMetal2 taps a rail on
the north edge. A TopMetal2 bus for each rail joins its taps. TopMetal1 straps, in VSS and VDD
pairs 5 um apart every 180 um, carry the current south across the die, 4 um TopMetal2 ties join
them every 180 um, and via stacks reach the Metal1 rails and the SRAMs' Metal4 supply pins. Over
an SRAM, 6 um TopMetal1 straps every 60 um (10 um every 300 um over column 2, whose Metal5 tracks
column 3's read buses need) replace the core straps. The ``PDN_*`` settings of the flow build it.

Sizing
------

The grid is sized for 1.25 times the peak power of the testbench's sustained run (interleave
length 4, 64QAM rate 7/8), which the sign-off command measures at the typical corner over the
run's peak burst from 4,276,117 to 4,280,495 ns. That power is 27.06 mW, or 22.55 mA a rail, so
the design point is 33.8 mW and 28.2 mA a rail. The specification allows 2%, or 24 mV, at that
point. The grid is sized for 19.5 mV, shared out between the levels as below.

The TopMetal1 straps set the drop. A strap that feeds a load spread along its length L drops
I R L / 2. A 10 um TopMetal1 strap has 2.1 ohm a millimetre, so over the 2.6 mm from the bus to
the south edge R L / 2 is 2.7 ohm, and one strap carries 4.4 mA within its 12 mV. About 70% of
the power is drawn in the southeast by the add-compare-select array, the survivor and
carrier-order SRAMs and the RS decoder, which is 19.8 mA a rail at the design point, so that area
needs 4.5 straps a rail. The 180 um pitch gives it five, from x = 2,810 to 3,530 um, and divides
the VSS tap pitch of 720 um. The history of the grid is in the run record grid-1.

.. list-table:: Drop budget by level, worst pin at 1.25 times peak (mV)
   :header-rows: 1

   * - Level
     - Budget
     - VDD
     - VSS
   * - Metal1 rails or SRAM pins
     - 2.0
     - 0.52
     - 0.31
   * - Via stacks
     - 0.5
     - 0.05
     - 0.06
   * - TopMetal1 straps
     - 12.0
     - 6.01
     - 9.39
   * - TopMetal2 ties and TopVia2
     - 3.0
     - 4.13
     - 0.59
   * - Taps and north bus
     - 2.0
     - 0.72
     - 1.80
   * - Total
     - 19.5
     - 11.43
     - 12.15

The split comes from a solve of the grid-1 layout along the path of highest current. The worst
VDD pin is the symbol buffer's ``VDD!``, whose current leaves along the one VDD tie across it, so
that tie takes 1.1 mV more than its share.

Results
-------

The figures are from the release run of release 1.1, release-3 (commit b8a7bf3): the sign-off
command's power and static drop on the ECO's layout, and the project's grid-current check on that
run's results. Release 1.0's run, release-2, gave the same figures to the rounding below, since
the ECO changed 1,181 cells in one corner of the die and none of the grid. Release 1.2's run,
release-4, moved the peak power to 27.09 mW, the worst drops by 0.001 points and no tap current by
more than 0.01 mA, since ECO 2 changed buffers only. The static drop is linear in
the currents, so the figures at 1.25 times are the peak figures times 1.25.

.. list-table:: Static drop
   :header-rows: 1

   * - Rail
     - Worst pin
     - At peak
     - At 1.25 times peak
   * - ``VDD``
     - ``u_freq_deint.u_symbol_ram.u_macro`` (317.5, 1354.5)
     - 9.13 mV, 0.76%
     - 11.41 mV, 0.95%
   * - ``VSS``
     - ``clkbuf_leaf_8_macro_clock`` (2822.8, 544.7)
     - 9.70 mV, 0.81%
     - 12.12 mV, 1.01%

.. list-table:: Current per tap (mA), at peak and at 1.25 times peak
   :header-rows: 1

   * - Rail
     - Tap x (um), at y = 2705.26
     - At peak
     - At 1.25 times peak
   * - ``VDD``
     - 189.77, 948.84, 1707.91, 2466.985, 3226.055
     - 3.43, 2.21, 3.01, 4.62, 9.27
     - 4.29, 2.76, 3.77, 5.78, 11.59
   * - ``VSS``
     - 650.16, 1370.16, 2090.16, 2810.16, 3530.16
     - 3.26, 3.00, 3.15, 6.45, 6.69
     - 4.08, 3.75, 3.93, 8.06, 8.36

The two eastern taps of each rail carry about 60% of its current, since they sit above the decoders.

.. list-table:: Worst strap or via of each layer, share of the DC limit at 125 C
   :header-rows: 1

   * - Layer
     - At peak
     - At 1.25 times peak
     - Where
   * - Metal1
     - 19.9%
     - 24.8%
     - VDD rail along the symbol buffer's north edge
   * - Via1 to Via4, Metal5
     - 0.9%
     - 1.1%
     - VDD stack beside the symbol buffer
   * - TopVia1
     - 1.5%
     - 1.9%
     - VDD, over the survivor SRAM
   * - TopMetal1
     - 4.5%
     - 5.6%
     - VSS strap below the tap at x = 3530 um
   * - TopVia2
     - 3.0%
     - 3.8%
     - VDD, over the survivor SRAM
   * - TopMetal2
     - 4.1%
     - 5.1%
     - VDD tie at y = 1328 um

Every strap and via is below the specification's 70%. The hand-off set (``make handoff``) holds
the full reports of each rail at peak and at 1.25 times peak. These excerpts are from
release-3's reports, first at peak:

.. code-block:: text

   VDD: worst 9.13 mV, 0.761% of 1.2 V
        9.128  u_freq_deint.u_symbol_ram.u_macro/VDD!     Metal1    317.52   1354.46
   VSS: worst 9.70 mV, 0.808% of 1.2 V
        9.697  clkbuf_leaf_8_macro_clock/VSS              Metal1   2822.76    544.70
   rail  layer      kind   box (um)                               current (mA)  limit (mA)   share
   VDD   Metal1     strap  (20.2, 1485.3)-(466.6, 1485.8)              0.0874      0.4400  19.86%
   VSS   TopMetal1  strap  (3525.2, 0.0)-(3535.2, 2710.3)              6.6890    150.0000   4.46%

and then at 1.25 times peak:

.. code-block:: text

   VDD: worst 11.41 mV, 0.951% of 1.2 V
       11.410  u_freq_deint.u_symbol_ram.u_macro/VDD!     Metal1    317.52   1354.46
   VSS: worst 12.12 mV, 1.010% of 1.2 V
       12.121  clkbuf_leaf_8_macro_clock/VSS              Metal1   2822.76    544.70
   rail  layer      kind   box (um)                               current (mA)  limit (mA)   share
   VDD   Metal1     strap  (20.2, 1485.3)-(466.6, 1485.8)              0.1093      0.4400  24.83%
   VDD   TopMetal2  strap  (77.2, 1325.7)-(3730.2, 1329.7)             3.2825     64.0000   5.13%
   VSS   TopMetal1  strap  (3525.2, 0.0)-(3535.2, 2710.3)              8.3613    150.0000   5.57%
   VSS   TopVia2    via    (3525.2, 2700.3)-(3535.2, 2710.3)           8.3600    250.0000   3.34%

The analysis is static with ideal sources at the taps, so dynamic
drop, decoupling and the chip's path from its pads to the taps are not covered, and the power is
that of the functional mode at the typical corner.

Compact derivative
------------------

The compact derivative (release 1.3) has the same supply scheme in its square outline: five taps a
rail along a north edge of 2,900 um, a bus for each rail, and TopMetal1 straps in pairs every
180 um. Its peak power is 27.2 mW at the sustained run's peak burst, or 22.7 mA a rail, so the
design point is 28.3 mA a rail.

The decoder band lies south of the delay-line stack, 2.8 mm from the taps, and draws most of the
current. The core straps run unbroken only in the spine, the channel and the west and east bands,
and the straps over each macro end at the macro's edge, so the current passes between them along
the TopMetal2 ties. With the main block's grid the drop reached 1.99% at 1.25 times peak
(runs/compact-2.rst). The derivative therefore has four times as many ties, 4 um wide every 45 um,
which keeps them narrower than the width at which TopMetal2's 5 um spacing applies, and straps over
the macros of 12 um every 60 um (20 um every 300 um over column 2), against 6 um (10 um). The core
straps stay 10 um wide, since a wider strap's via stacks to the Metal1 rails close Metal2 to
Metal5 tracks in every row it crosses.

.. list-table:: Compact derivative: static drop, current per tap and worst current share
   :header-rows: 1

   * - Figure
     - At peak
     - At 1.25 times peak
   * - ``VDD`` drop, worst pin (2604.1, 389.7)
     - 9.75 mV, 0.81%
     - 12.18 mV, 1.02%
   * - ``VSS`` drop, worst pin (2604.1, 392.9)
     - 11.71 mV, 0.98%
     - 14.63 mV, 1.22%
   * - ``VDD`` taps at x = 145.0, 724.9, 1304.9, 1884.8, 2464.7 um (mA)
     - 6.02, 1.64, 4.11, 5.77, 5.20
     - 7.52, 2.05, 5.14, 7.21, 6.50
   * - ``VSS`` taps at x = 470.2, 1010.2, 1550.2, 2090.2, 2810.2 um (mA)
     - 4.41, 3.59, 3.46, 4.03, 7.24
     - 5.51, 4.49, 4.33, 5.04, 9.06
   * - Worst strap or via, the VSS Metal1 rail along the carrier-order buffer's north edge
     - 15.6% of its DC limit
     - 19.5%

The figures are from the derivative's sign-off run compact-3 and its grid-current check. The taps
are 20 um wide TopMetal2 pins on the north edge, centred at y = 2894.68 um.

Scan shift
----------

In the shift mode ``test_mode`` opens every clock gate, every scan flip-flop takes new data each cycle,
and the SRAMs' enables, write enables and addresses come from scan flip-flops, so the macros are accessed
at random. The shift workload (:doc:`verification`, Scan shift workload) gives each pattern's activity,
and the own shift-power check solves the grid at the worst pattern with that pattern's own per-instance
power, at the typical corner at which the sign-off measures the functional peak. The sign-off command
cannot take this workload, since its power workload is a run of the RTL testbench, which has no scan
ports. The check therefore first reproduces the command's functional power and drop from the command's
own functional activity, within 0.5% on power and 1% on each rail, and then solves the shift windows
with the same script.

.. list-table:: Scan shift at 25 MHz, typical corner, four patterns after the first load (release-7)
   :header-rows: 1

   * - Figure
     - Main block
     - Compact derivative
   * - Power by pattern (mW)
     - 23.81, 23.40, 23.25, 27.13
     - 27.63, 27.66, 21.43, 21.38
   * - Worst pattern: macros, clock network, the rest (mW)
     - 8.74, 2.93, 15.46
     - 9.17, 2.98, 15.52
   * - Worst pattern: scan flip-flop toggles a cycle, SRAM accesses a cycle
     - 0.498, 6.56
     - 0.494, 6.67
   * - ``VDD`` drop
     - 8.89 mV, 0.741%
     - 8.10 mV, 0.675%
   * - ``VSS`` drop
     - 10.37 mV, 0.864%
     - 9.76 mV, 0.813%
   * - Worst strap, worst via, share of the DC limit at 125 C
     - 11.8% (``VSS`` Metal1), 2.5% (``VSS`` TopVia2)
     - 13.4% (``VSS`` Metal1), 3.3% (``VSS`` TopVia1)

The worst pattern is the one whose capture left the most clock gates open for the next unload. Four
patterns of one seed were run, so a worse pattern may exist.

Shift power stays below the grid's design point (33.8 mW on the main block, 34.1 mW on the derivative),
so the grid sized for the functional peak covers scan shift at 25 MHz. The drop is linear in the
current, and on the main block it reaches 2% on ``VSS`` at a shift clock of about 58 MHz (61.5 MHz on
the derivative). The SRAM figures rest on the kit's typical-corner Liberty, which has power tables of
its own. Dynamic drop at the shift clock's edges, when every flip-flop switches at once, is not covered.

Decoupling
----------

Release 1.6 places decap cells in the free rows of both products as ECO 4 (:doc:`specification`,
Decoupling). Until then the free sites held plain fill, and the only decoupling was the intrinsic
capacitance of idle cells, the SRAMs and the grid.

Each decap master's capacitance between ``VDD`` and ``VSS`` comes from an ngspice run of the kit's cell
netlist with the kit's models, a 1.2 V bias and a small signal at 1 MHz (``make decap-capacitance``,
``runs/decap-capacitance-1.rst``).

.. list-table:: Decap cells at 1.2 V
   :header-rows: 1

   * - Cell
     - Width
     - Capacitance, typical (slow, fast)
     - Gate leakage, typical (slow, fast)
   * - ``sg13g2_decap_8``
     - 3.36 um, 7 sites
     - 35.48 fF (33.92, 36.93)
     - 0.67 nA (0.33, 1.38)
   * - ``sg13g2_decap_4``
     - 1.92 um, 4 sites
     - 17.92 fF (17.14, 18.65)
     - 0.33 nA (0.16, 0.68)

The core is divided into tiles of one TopMetal1 strap pitch, 180 by 180 um, from the core's origin.
Tile c,r has its lower-left corner c and r tile pitches from that origin.
A tile's switched capacitance is the larger of two figures, each the power of the instances in the
tile over V^2 f at 1.2 V. The first is the functional peak at 87.5 MHz, from the per-instance power of
ECO 3's sign-off run. The second is the worst scan shift pattern at 25 MHz, from the shift workload on
ECO 3's netlist. An instance's power is shared among the tiles that its outline covers, so an SRAM's
power is spread over its area. The target of a tile is ten times its switched capacitance. It is placed
inside the tile as far as the tile's free sites allow, and the rest in the neighbouring tiles with room
to spare, most room first. What is left after that is the tile's shortfall. The sizing is the design's
own rule, not a sign-off limit.

Scan shift sets nearly every target, since every clock gate is open and every flip-flop switches on
the same edge. The spine between the first two SRAM columns switches 14 to 18 pF a tile in shift
against 20 to 67 pF of room in the tile, and its neighbours are SRAMs, so its tiles fall short by up
to 157 pF each. The middle tiles of the three 2048x64 SRAM columns have no free site within one tile at all.

.. list-table:: ECO 4 sizing and placement (typical corner)
   :header-rows: 1

   * - Figure
     - Main block
     - Compact derivative
   * - Switched capacitance, functional peak and shift
     - 215.0 pF, 753.5 pF
     - 216.5 pF, 768.5 pF
   * - Sum of the tile targets
     - 7,972 pF
     - 8,102 pF
   * - Decap room on the free sites
     - 11,102 pF
     - 6,140 pF
   * - Decap placed
     - 4,012 pF: 110,081 ``decap_8``, 5,951 ``decap_4``
     - 2,944 pF: 79,926 ``decap_8``, 6,066 ``decap_4``
   * - Shortfall
     - 3,961 pF in 123 tiles
     - 5,159 pF in 158 tiles
   * - Decap leakage at the typical corner
     - 89 uW
     - 66 uW

Each layout's ``tiles.tsv`` in its ``eco4_final`` folder lists every tile with its switched
capacitance in both modes, target, room, shortfall and bounds.

The charge-sharing bound on a tile's droop is the supply times the tile's switched capacitance over
that capacitance plus the decap placed within one tile of it. It takes no charge from the grid during
the edge and leaves the intrinsic capacitance out, so it is an estimate, and a high one. Neighbours that
switch on the same edge draw on the same decap, so ``tiles.tsv`` also gives the bound with the tile's
own allotment alone.

.. list-table:: Charge-sharing bound (estimate), tiles that switch 1 pF or more
   :header-rows: 1

   * - Figure
     - Main block
     - Compact derivative
   * - Functional peak: tiles, within 9.1%, worst
     - 52, 52, 8.2% (tile 6,6, from (1100, 1103) um)
     - 56, 53, 19.9% (tile 15,8, from (2720, 1463) um)
   * - Shift: tiles, within 9.1%, weighted mean
     - 197, 142, 14.2%
     - 199, 130, 15.9%
   * - Shift: tiles with no decap within one tile
     - 40 (60.8 pF), in the 2048x64 SRAM columns
     - 41 (64.1 pF), in the 2048x64 SRAM columns
   * - Shift: worst tile with decap in reach
     - 19.2% (tile 6,2, from (1100, 383) um)
     - 23.2% (tile 15,7, from (2720, 1283) um)

On the sign-off's static solve the decaps add 0.09 mW of leakage on the main block (27.09 to 27.18 mW)
and 0.07 mW on the derivative (27.28 to 27.35 mW). That solve joins every rectangle of a cell's supply
pin through one node, so a decap cell's three Metal1 fingers, which end inside the cell, bridge 2.76 of
its 3.36 um of rail, and a row of decap cells draws the straps' lateral current onto the rail. Its files
therefore put 53.5% of the DC limit on a VDD Metal1 rail of the main block's west band at y = 1485.5 um,
where Ohm's law at the same solve's voltages gives 11.8%. The project's solve cuts each supply pin to
the rectangles that cross the whole cell, which gives that rail 20.0% on ECO 4 and 19.9% on ECO 3, and
moves the worst drops of ECO 4 to 0.763% (VDD) and 0.851% (VSS) on the main block and 0.843% and
1.003% on the derivative. In scan shift the rail carries 11.9% on ECO 4 instead of 30.5%, and the
drops are 0.779% and 0.901% (``runs/power-basis-1.rst``).

The sign-off's power also reads the SRAMs low, since it weights each clock energy by the product of
the enable pins' duties. With each macro's counted reads and writes the functional peak is 30.60 mW
on the main block and 30.77 mW on the derivative, with worst drops of 0.815% and 0.921% (main block)
and 0.912% and 1.088% (derivative), and 20.9% and 12.8% of the DC limit at worst. The worst shift
pattern draws 36.67 and 37.34 mW, with worst drops up to 1.143%. Every figure keeps the limits of 1.6%
at peak, 2% at 1.25 times and 70% of the DC limit.

A tile whose decap meets its target has a bound of 9.1% (one part in eleven). The SRAM columns' bound
of 100% only says that the shift charge of those macros must come from their own capacitance and the
grid. Dynamic drop is not analysed, since no tool on this machine solves it.

Revision 2 (release 2.0)
------------------------

Revision 2 of the main block keeps release 1.0's grid, taps and straps, so the sizing above holds for it.
Its power and drop were measured on the layout of commit 904c83c's flow, on the sign-off command's parasitics
(``runs/rev2-power-1.rst``). The sign-off basis weights each SRAM clock energy by its enables' duties, and the
counted basis takes each macro's reads and writes in the same window, solved with every cell's supply pins
cut to their rails.

.. list-table:: Revision 2, typical corner
   :header-rows: 1

   * - Workload
     - Power (mW)
     - ``VDD`` drop, at 1.25 times
     - ``VSS`` drop, at 1.25 times
     - Worst strap, via
   * - Sustained run's peak, sign-off basis
     - 28.51
     - 0.735%, 0.918%
     - 0.767%, 0.958%
     - 48.8% (rail bridged in the solve), 5.0%
   * - Sustained run's peak, counted
     - 31.93
     - 0.811%, 1.014%
     - 0.977%, 1.222%
     - 19.7%, 3.4%
   * - Scan shift at 25 MHz, worst window, counted
     - 22.79
     - 0.649%, 0.811%
     - 0.744%, 0.930%
     - 8.4%, 2.1%
   * - Memory test, worst step, counted
     - 37.17
     - 1.109%, 1.387%
     - 1.187%, 1.484%
     - 20.8%, 3.4%

The memory test's worst step (step 11 on ``u_time_deint.u_line_ram6``: 10.71 mW in the macro under test
and 26.46 mW in the rest of the block) is the block's largest load, 16% above the counted functional peak.
Part of it is the test's data bus, which toggles the data pins of all nine delay-line SRAMs each cycle
although only one is enabled (4.2 to 8.5 mW from the Liberty's input-pin energy). Its drop at 1.25 times
stays within 2%, and the grid needs no resizing: the worst rail would reach 2% at about 65 mW with the
functional distribution.

In scan test no SRAM is enabled, so the shift workload's worst window falls from 27.22 mW on ECO 4 to
22.79 mW. The decaps fill every free site, 313,906 cells of 11.01 nF on the layout above (313,585 cells,
11.00 nF, on the layout of run rev2-4), with 0.25 mW of leakage. Shared out to the tiles within one tile of
each, they meet ten times every tile's functional switched capacitance. In shift 45 of the 61 tiles
that switch 1 pF or more stay within the 9.1% charge-sharing bound, and the worst, tile 10,6, reaches 24.3%.
The SRAMs' own switched charge, 105.2 pF at the functional peak and 80.6 pF in shift, enters through their
Metal4 pins under the straps and is left out of the tiles.

The current per tap of revision 2 comes with its hand-off set, which the release run builds.
