power-basis-1: SRAM power from counted accesses, and the rail that decap cells bridge
=====================================================================================

The power basis of release 2.0 ran on release 1.6's four tape-out layouts (ECO 3 and ECO 4 of the main
block and of the derivative, as release-8 built and signed them off), with the code of commits 6b1ce1c
to 2d73bc8. Each run is ``make NAME-own-power_basis`` on a copy of release-8's layout, sign-off run,
shift workload, shift-power report and grid-current table. The whole ``make signoff`` was not run.

The weighting
-------------

The sign-off's power takes the energy of an SRAM clock edge from the Liberty's state-dependent groups
of ``A_CLK`` and weights each by the product of the enable pins' duties, as if ``A_MEN``, ``A_WEN`` and
``A_REN`` were independent. They are not: ``A_WEN`` and ``A_REN`` are never high together and each
implies ``A_MEN``. The typical Liberty of the 2048x64 gives these energies for a rising edge.

.. list-table:: ``RM_IHPSG13_1P_2048x64_c2_bm_bist``, ``A_CLK``, typical corner (pJ)
   :header-rows: 1

   * - Read (``A_MEN``, ``A_REN``)
     - Write (``A_MEN``, ``A_WEN``)
     - Idle (``A_MEN`` low, or enabled with neither)
     - Both enables (never used)
   * - 122.394
     - 155.368
     - 0
     - 156.431

A March step (``A_BIST_MEN`` high every cycle, half reads and half writes) is weighted to
0.25 x (155.37 + 156.43 + 122.39) = 108.55 pJ a cycle, against the 0.5 x 155.37 + 0.5 x 122.39 =
138.88 pJ that it draws. The error grows as the enables' duty falls. In the worst shift pattern of
release-7 and release-8 (window 4 of the main block) the sign-off basis gave the macros 8.737 mW for
6.556 accesses a cycle at 25 MHz, 53.3 pJ an access. Counted, they draw 18.190 mW, 111.0 pJ an access,
of which the clock pins take 102.3 pJ against 44.6 pJ weighted.

Counting
--------

The sign-off's power window is the bench's own ``peak_from_ns`` and ``peak_to_ns`` (4,276,117.305 to
4,280,494.995 ns, 383 cycles of 11.43 ns), which ``power.from_ns`` and ``to_ns`` name in each
configuration. Its workload runs the netlist with counters and writes no dump, so the check runs the
sustained test again on the layout's netlist in the simulator, with a counter bound to every macro
(``tools/macro_access.sh``, ``tests/power/``). The run gives the same peak figures, and every macro's
enable duty agrees with the sign-off's activity within one edge, for example the carrier-order RAM's
``A_WEN`` high at 358 of 383 edges against a duty of 0.934726. The shift windows are counted from the
shift workload's own dump. An edge's state is taken from the values before its time step. No edge had
both enables high, and no BIST clock edge occurred.

.. code-block:: text

   power basis: sustained run: peak window 4276117.305 to 4280494.995 ns as the sign-off's, enable duties of 14 macros agree with its activity within one edge
   power basis: func: 404 reads and 848 writes, clock-pin power 13.045 mW counted against 9.627 mW weighted
   power basis: window_4: 2478 reads and 2334 writes, clock-pin power 16.771 mW counted against 7.318 mW weighted

.. list-table:: Main block, sustained run's peak window, clock-pin power (mW)
   :header-rows: 1

   * - Macro
     - Reads
     - Writes
     - Counted
     - Weighted
   * - ``u_freq_deint.u_symbol_ram`` (1024x16)
     - 0
     - 383
     - 2.880
     - 2.880
   * - ``u_carrier_order.u_order_ram`` (1024x16)
     - 18
     - 358
     - 2.801
     - 2.654
   * - ``u_time_deint.u_line_ram0`` to ``8`` (2048x64 each)
     - 6 to 27
     - 0
     - 0.168 to 0.755
     - 0.003 to 0.056
   * - ``u_viterbi.u_survivor_ram`` (256x64)
     - 287
     - 96
     - 4.645
     - 3.979
   * - All 14
     - 404
     - 848
     - 13.045
     - 9.627

The solve took each macro's timer power with its clock-pin energy left out of a copy of the Liberty,
and the counted clock-pin power on top. The macro power then came out at the sign-off's figure less the
weighted clock-pin power plus the counted one to the last digit (9.815 - 9.627 + 13.045 = 13.233 mW
on the main block), which shows that the weighting above is the timer's.

Corrected peaks
---------------

Each drop is the worst pin of the rail in % of 1.2 V, and each current the worst strap or via in % of
its DC limit at 125 C. A cell gives the sign-off basis and then the counted figure, and after a
semicolon the counted drop at 1.25 times. The sign-off basis is the sign-off's own solve at the
functional peak (with the grid-current check on its files), and the shift-power check's solve at its
worst window.

.. list-table:: Functional peak, sign-off basis and counted
   :header-rows: 1

   * - Layout
     - Power (mW)
     - ``VDD`` drop, at 1.25 x
     - ``VSS`` drop, at 1.25 x
     - Worst strap
     - Worst via
   * - ``wellfleet_fec-eco3``
     - 27.091, 30.509
     - 0.761, 0.814; 1.017
     - 0.809, 0.919; 1.148
     - 19.9, 20.8 (``VDD`` Metal1)
     - 3.0, 3.3
   * - ``wellfleet_fec-eco4``
     - 27.181, 30.598
     - 0.745, 0.815; 1.019
     - 0.789, 0.921; 1.151
     - 53.5, 20.9 (``VDD`` Metal1)
     - 5.2, 3.4
   * - ``wellfleet_fec-compact-eco3``
     - 27.282, 30.700
     - 0.812, 0.911; 1.139
     - 0.976, 1.086; 1.358
     - 15.6, 12.8 (``VSS`` Metal1)
     - 3.5, 3.3
   * - ``wellfleet_fec-compact-eco4``
     - 27.347, 30.765
     - 0.827, 0.912; 1.140
     - 0.959, 1.088; 1.360
     - 16.0, 12.8 (``VSS`` Metal1)
     - 3.5, 3.3

.. list-table:: Worst shift window, shift check and counted
   :header-rows: 1

   * - Layout
     - Window
     - Power (mW), macros
     - ``VDD`` drop, at 1.25 x
     - ``VSS`` drop, at 1.25 x
     - Worst strap
     - Worst via
   * - ``wellfleet_fec-eco3``
     - 4
     - 27.125, 8.737; 36.579, 18.190
     - 0.741, 0.972; 1.216
     - 0.864, 1.140; 1.426
     - 11.8, 15.6
     - 2.5, 3.3
   * - ``wellfleet_fec-eco4``
     - 4
     - 27.215, 8.737; 36.668, 18.190
     - 0.767, 0.974; 1.218
     - 0.847, 1.143; 1.429
     - 30.5, 15.6
     - 4.0, 3.3
   * - ``wellfleet_fec-compact-eco3``
     - 2
     - 27.664, 9.169; 37.275, 18.780
     - 0.675, 0.863; 1.079
     - 0.813, 1.062; 1.327
     - 13.4, 12.3
     - 3.3, 3.9
   * - ``wellfleet_fec-compact-eco4``
     - 2
     - 27.730, 9.169; 37.340, 18.780
     - 0.700, 0.865; 1.081
     - 0.832, 1.063; 1.329
     - 13.4, 12.3
     - 3.3, 3.9

The corrected functional peak is 12.6% above the sign-off's on every layout, and the worst shift
window 35% above its shift-check figure. Every layout keeps the limits: at most 1.143% at peak against the
grid's design figure of 1.6%, at most 1.429% at 1.25 times against 2%, and at most 20.9% of the DC
limit against 70%, so no row goes into ``signoff/pending`` for a missed limit. The worst shift window now
draws more than 1.25 times the sign-off's functional peak on every layout (36.6 to 37.3 mW against 33.9
to 34.2 mW), and close to 1.25 times the corrected one (38.1 to 38.5 mW).

The rail
--------

On ECO 4's main block the grid-current check read 53.5% of the DC limit on the ``VDD`` Metal1 rail of
the west band at y = 1485.5 um, against 19.9% on ECO 3, with the same cells. The rail runs from x = 20.2
to 466.6 um, 0.44 um wide, with Via1 stacks at 120.3 to 130.0, 300.3 to 310.0 and 409.5 to 419.2 um.
The cells on it draw 4.035 uA on ECO 3 (six input buffers at x = 22 to 44 um, the rest fill) and 4.134
uA on ECO 4 (the same buffers and 158 decap cells at 0.66 nA each), so almost all of the rail's current
runs between the stacks at 305 and 414 um, from a TopMetal1 strap to a Metal5 strap. Ohm's law on the
rail between those stacks, at each solve's own pin voltages, gives its current by hand.

.. list-table:: ``VDD`` Metal1 rail at y = 1485.5 um, between x = 313 and 409 um
   :header-rows: 1

   * - Solve
     - Drop along the rail
     - By hand (0.135 ohm a square)
     - Solver's segments
   * - ECO 3, sign-off's
     - 2.578 mV over 96.0 um
     - 87.5 uA
     - 87.5 uA (19.9%)
   * - ECO 4, sign-off's
     - 1.497 mV over 94.1 um
     - 51.9 uA
     - 235.3 uA (53.5%)
   * - ECO 3, counted, pins cut to the rails
     - 2.698 mV over 96.0 um
     - 91.6 uA
     - 91.6 uA (20.8%)
   * - ECO 4, counted, pins cut to the rails
     - 2.690 mV over 95.5 um
     - 91.8 uA
     - 91.8 uA (20.9%)

On ECO 4 the sign-off's segments put 235 uA on 0.26 and 0.34 um pieces of the rail at each decap
cell's edges and 0.9 uA on the pieces inside each cell. The solver gives every rectangle of a cell's
supply pin a node and joins them through one node of the pin at 1 mOhm. A decap cell's ``VDD`` pin is
the rail strip and three Metal1 fingers that end inside the cell, so the solver bridges 2.76 of every
3.36 um of the rail, and a row of decap cells draws the lateral current of the straps onto the rail.
The fingers carry no current along the row in the layout, so ECO 3's figure is the physical one, and
ECO 4's rail carries what ECO 3's does. The same joining bridges a logic cell's fingers over part of its
own width, which is why every layout's ``VSS`` drop moves below.

The sign-off command's solve cannot be changed, so its files stay as they are, and ``signoff/pending``
lists ``eco4-power_grid`` and ``compact-eco4-power_grid`` as a fault of the command, with
``eco4-shift_power`` for the shift check, whose own solve joins the pins the same way and is kept as
release 1.6 ran it. The project's solve takes a copy of the cell
abstracts with each supply pin cut to the rectangles that cross the whole cell (``flow/rail_pins.py``),
so every cell keeps its current and no finger bridges the rail. The rail case
(``tests/cases/rail_bridge.def``, ``tests/power/rail_bridge.tcl``) is a Metal1 rail beside a Metal2
strap between two stacks of 16 cuts, 200 um apart, with 57 decap cells between them and a 1 mW load
beyond. It fails with the abstracts as they are and passes with the cut ones, and every power-basis
check runs it first.

.. code-block:: text

   rail bridge: rail 63.86 ohm with its stacks, strap 41.20 ohm; by hand the rail carries 0.3268 mA
   rail bridge: FAIL, the rail carries 0.6671 mA, not the 0.3268 mA that its resistance gives
   rail bridge: cells from build/eco4/power_basis/case/rail_pins.lef
   rail bridge: the solver's rail carries up to 0.3383 mA between the stacks
   rail bridge: PASS

Figures that move
-----------------

The sign-off's functional activity of every release was solved again with the cut abstracts
(``make shift-power-calibration`` with ``SC_LEF`` set to them). Each pair is the sign-off's figure, or
the grid-current check's on its files, and then the figure of the solve on cut abstracts.

.. list-table:: Sign-off's power, its own solve and the solve on cut abstracts
   :header-rows: 1

   * - Layout (release)
     - ``VDD`` drop (%)
     - ``VSS`` drop (%)
     - Worst strap (%)
     - Worst via (%)
   * - ``wellfleet_fec`` (1.0)
     - 0.761, 0.761
     - 0.808, 0.848
     - 19.9, 19.9
     - 3.0, 3.1
   * - ``wellfleet_fec-eco1`` (1.1)
     - 0.761, 0.761
     - 0.808, 0.848
     - 19.9, 19.9
     - 3.0, 3.1
   * - ``wellfleet_fec-eco2`` (1.2)
     - 0.761, 0.762
     - 0.809, 0.849
     - 19.9, 19.9
     - 3.0, 3.1
   * - ``wellfleet_fec-compact`` (1.3)
     - 0.812, 0.842
     - 0.976, 1.001
     - 15.6, 12.4
     - 3.5, 2.9
   * - ``wellfleet_fec-eco3`` (1.4, 1.5)
     - 0.761, 0.762
     - 0.809, 0.849
     - 19.9, 19.9
     - 3.0, 3.1
   * - ``wellfleet_fec-compact-eco3`` (1.4, 1.5)
     - 0.812, 0.842
     - 0.976, 1.001
     - 15.6, 12.4
     - 3.5, 2.9
   * - ``wellfleet_fec-eco4`` (1.6)
     - 0.745, 0.763
     - 0.789, 0.851
     - 53.5, 20.0
     - 5.2, 3.1
   * - ``wellfleet_fec-compact-eco4`` (1.6)
     - 0.827, 0.843
     - 0.959, 1.003
     - 16.0, 12.4
     - 3.5, 2.9

Power is the sign-off's to the last digit on every layout. Every ``VSS`` drop rises by 0.025 to 0.062
points, and the derivative's ``VDD`` drop by 0.016 to 0.030 points, since logic cells' fingers bridge
their own width. On ECO 4 the decap rows bridge whole stretches, so its drops were read lowest and its ``VDD``
Metal1 rail highest. The derivative's worst strap falls from 15.6 or 16.0% to 12.4%, on another rail.
The drop at 1.25 times each figure stays below 1.26%, and every figure stays within its limit.

The shift check moves the same way on the cut abstracts, at its own power. On ECO 4's main block its
worst window gives 0.779% (``VDD``) and 0.901% (``VSS``) against 0.767% and 0.847%, and its worst strap
11.9% (``VSS`` Metal1) against 30.5% on the bridged ``VDD`` rail, where ECO 3 gave 11.8%. On the
derivative's ECO 4 it gives 0.687% and 0.842% against 0.700% and 0.832%, and 10.4% against 13.4%.

Bad input
---------

``make power-basis-bad`` gave ECO 4's check an access log without the survivor RAM and one whose peak
window is not the sign-off's. Each failed before any solve, for its own reason.

.. code-block:: text

   power basis bad: missing_macro, log in build/power_basis_bad/missing_macro.out
   power basis: FAIL: build/power_basis_bad/missing_macro.log counts 13 macros and the layout has 14: not counted ['u_viterbi.u_survivor_ram.u_macro'], not in the layout []
   power basis bad: other_window, log in build/power_basis_bad/other_window.out
   power basis: FAIL: peak_from_ns is ['4000000.000'] in build/power_basis_bad/other_window.log and ['4276117.305'] in the sign-off's run
   power basis bad: PASS, each bad input failed the check for its reason

Not done
--------

The memory test's steps were not counted, since revision 2's layout is not built yet. The whole
``make signoff`` was not run, so the checks jobs' longer time and peak were not measured under the job
runner. The check took 752 s on ECO 4 at two threads (two solves of 200 s and four power runs of about
60 s), and its largest session held 2.10 GB, against 3.25 GB in the shift check's solve, which the same
jobs already run. The counted power uses the typical
corner, as the sign-off's power does. The cut abstracts feed each cell's current into the middle of its
rail strip. The sign-off's own drop and current figures stay as the command computes them.
