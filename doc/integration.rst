Integration notes
=================

Wellfleet-FEC is delivered as a hard block, ``wellfleet_fec``, with its own supply taps, clock
entry and scan chains. This note gives what the chip level must provide and what the views give
you. The ports and registers are specified in :doc:`interface`. The figures below come from the
release run of release 1.2, release-4, on commit 40f40de, those of the compact derivative from its
sign-off in release 1.3's run, release-5, those of release 1.4 from its run, release-6, and those of
release 1.6 from its run, release-8.

Release 1.2
-----------

Release 1.2 is release 1.1 with a layout ECO that changes buffers only. The RTL, the function and
the testbench are release 1.1's, and so are the outline, the pins and their order on each edge,
the supply grid and the tap positions, and the scan chains and their order. What changes for chip
integration:

- The ``clk`` pin drives one buffer beside it, which drives both roots of the tree. The pin's load
  falls from 89.7 fF to 19.6 fF, and every sink of ``clk`` is about 0.07 ns later at the slow
  corner (0.04 ns at the fast one). ``cfg_clk`` is later by the same amount, so the clock
  arrivals below and the port budgets that count from them move together.
- ``cell_valid``, ``pkt_ready`` and ``scan_in[1]``, ``[3]`` to ``[7]`` have a buffer at the pin. Their
  pin capacitance falls to between 10 and 23 fF (``scan_in[3]`` was 218 fF).
- The ``clk`` domain's reset is released within 2.3 ns of the synchronizer's clock edge at the
  slow corner.

The netlist, the GDS, the parasitics and the timing views change. Swap the views of release 1.1
for those of release 1.2 as a set. Release 1.1 was release 1.0 with the standard's Mode 3 carrier
randomization table in the frequency deinterleaver's lookup (see :doc:`isdbt_functions`).

Compact derivative
------------------

Release 1.3 adds a second product, ``wellfleet_fec-compact``, with release 1.2's function, ports,
registers, resets and scan chains in a square die of 2,899.68 um a side. Its top module is also
``wellfleet_fec``, so a chip uses one or the other. Its pins stand on the same edges as release
1.2's, in the same order, at their own positions:

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Position (um)
   * - ``cell_*``, ``cell_ready`` (20)
     - west
     - y = 1574.1 to 1665.3
   * - ``pkt_*``, ``pkt_ready`` (12)
     - east
     - y = 1355.9 to 1408.7
   * - ``clk``
     - south
     - x = 20.0
   * - ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out`` (19)
     - south
     - x = 29.6 to 116.0
   * - ``cfg_*`` (45)
     - south
     - x = 300.0 to 511.2
   * - ``VDD`` taps
     - north
     - x = 145.0, 724.9, 1304.9, 1884.8, 2464.7
   * - ``VSS`` taps
     - north
     - x = 470.2, 1010.2, 1550.2, 2090.2, 2810.2

Its clock pin drives one ``sg13g2_buf_16`` beside it, as release 1.2's does, and presents
19.3 fF at the slow corner. Balance against the mean register arrival, since the port budgets
count from it:

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow corner
     - Typical corner
     - Fast corner
   * - ``clk``, mean register arrival
     - 2.34 ns
     - 1.53 ns
     - 1.07 ns
   * - ``clk``, latest sink (insertion delay)
     - 2.58 ns
     - 1.69 ns
     - 1.18 ns
   * - ``cfg_clk``, mean register arrival
     - 2.25 ns
     - 1.39 ns
     - 0.93 ns

The mean arrivals are the sign-off run's, and the insertion delay the project's own clock check's,
timed with the sign-off's Liberty as in release-6 (with the kit's cell Liberty it read 2.60, 1.71 and
1.20 ns).

The SRAM clock pins are 0.35 ns ahead of the register leaves at the slow corner, and skew over every
sink is 0.51 ns at the slow corner (0.31 and 0.45 ns with the kit's cell Liberty). The port budgets are release 1.2's. At the sustained run's peak
(27.28 mW) the taps carry these currents, and the block's own drop at 1.25 times peak is 1.02% on
VDD and 1.22% on VSS:

.. list-table::
   :header-rows: 1

   * - Rail
     - At peak (mA)
     - At 1.25 times peak (mA)
   * - ``VDD``
     - 6.02, 1.64, 4.11, 5.77, 5.20
     - 7.52, 2.05, 5.14, 7.21, 6.50
   * - ``VSS``
     - 4.41, 3.59, 3.46, 4.03, 7.24
     - 5.51, 4.49, 4.33, 5.04, 9.06

The ``clk`` domain's reset reaches every pin within 2.05 ns of the synchronizer's clock edge at the
slow corner. The derivative's hand-off set is in ``build/handoff/wellfleet_fec-compact/``.

Release 1.4
-----------

Release 1.4 is ECO 3 on both products: release 1.2 becomes ``wellfleet_fec-eco3`` and the compact
derivative ``wellfleet_fec-compact-eco3``. Each adds buffers ahead of asynchronous reset pins, where
the router's noise estimate said a switching neighbour could pulse the net, and nothing else. The
function, the ports, the pin positions, the outline, the grid and its taps, the clock trees and the
scan chains are those of the product it starts from, so the pin tables and the clock and supply
figures above hold unchanged. Swap each product's views for its release 1.4 set as a whole.

- The ``clk`` domain's reset still reaches every pin within 3.0 ns of the synchronizer's clock edge
  at the slow corner: at most 2.96 ns on release 1.2's layout and 2.14 ns on the derivative's.
- ``test_mode`` drives one ``sg13g2_buf_16`` beside its pin on the derivative, so that pin's load is
  that buffer's input. Hold ``test_mode`` at 0 in functional operation, as before.
- Each set now holds the scan shift mode's timing views and an SDF file per corner (see Views), and a
  checksum of every file.
- Allow each reset's delay from assertion to its outputs going low that :doc:`interface` gives per
  corner (Resets, Assertion to the outputs). From release 1.5 these bounds lie 10% above the worse
  product's measured delay, so several are looser than before (``cfg_rst_n`` to ``cfg_ack`` 2.2 ns
  at the slow corner, against 2.0 ns).

The hand-off sets are in ``build/handoff/wellfleet_fec-eco3/`` and
``build/handoff/wellfleet_fec-compact_eco3/``. ``make handoff VIEW_SETS="eco2 compact"`` still builds
the sets of releases 1.2 and 1.3.

For a timed simulation of the block in the chip, use the SDF with the kit's cell and SRAM models. The
kit's flip-flop models check the scan data pin whatever ``scan_en`` is, and the first ``cfg_clk``
flip-flop of chain 7 takes its scan data from the lockup latch, which follows ``clk``. Such a check in
functional mode is no fault, since the constraints hold ``scan_en`` at 0. The SRAM models carry
negative setup limits, which a simulator that cannot solve them may take as zero.

Release 1.6
-----------

Release 1.6 is ECO 4 on both ECO 3 layouts, ``wellfleet_fec-eco4`` and ``wellfleet_fec-compact-eco4``,
and these are the tape-out. ECO 4 puts decap cells where ECO 3 had plain fill and changes nothing
else: the function, the netlist, the ports, the pins, the outline, the grid and its taps, every wire
and the clock trees are ECO 3's, so the pin tables and the clock and reset figures hold unchanged. The
hand-off sets are built from ECO 4 (``build/handoff/wellfleet_fec-eco4/`` and
``build/handoff/wellfleet_fec-compact_eco4/``), with IR, EM and tap-current reports from ECO 4's own
sign-off run. Swap each product's views for its release 1.6 set as a whole. The main block's tap
currents at peak on ECO 4 are within 0.08 mA of those under Supply, and its peak power is 27.18 mW
(27.35 mW on the derivative), the decaps' leakage included. Those figures weight the SRAMs' clock
energy by the duties of their enables. With each macro's counted reads and writes the peak is 30.60 mW
(30.77 mW), and a scan shift pattern at 25 MHz draws up to 36.67 mW (37.34 mW), so budget the chip's
supply for those (``runs/power-basis-1.rst``).

.. list-table:: On-die decoupling, typical corner
   :header-rows: 1

   * - Figure
     - Main block
     - Compact derivative
   * - Decap cells, capacitance
     - 116,032, 4.01 nF
     - 85,992, 2.94 nF
   * - Decap leakage added
     - 89 uW
     - 66 uW
   * - Switched capacitance a cycle, functional peak and scan shift
     - 215 pF, 754 pF
     - 217 pF, 769 pF
   * - Shortfall against ten times the switched capacitance, tile by tile
     - 3.96 nF in 123 tiles
     - 5.16 nF in 158 tiles

The block's own decap holds the charge of a functional edge within a charge-sharing bound of 8.2% of
the supply on the main block and 19.9% on the derivative in the worst tile, and of a shift edge within
19.2% and 23.2% outside the 2048x64 SRAM columns, where no free site lies within one tile
(:doc:`power_grid`, Decoupling). These are estimates that leave out the intrinsic capacitance and the
grid. Dynamic drop is not analysed, so provide the chip's own decoupling near the taps, and do not
shift faster than 25 MHz.

Two weaknesses of test have no check in the project and stay open:

- The SRAM wrappers tie the macros' BIST ports inactive, so the 14 memories have no test access from
  the block's ports. A memory fault is found only by functional patterns.
- In scan shift the SRAMs are accessed at random, 5.5 to 6.7 accesses a cycle across the 14 macros in
  the shift workload, so their contents are lost and their outputs are not held for capture. Patterns
  must not rely on memory contents or treat the macros' outputs as known.

Release 2.0
-----------

Release 2.0 replaces the main block with revision 2, ``wellfleet_fec-rev2``, a new netlist on release 1.0's
outline, pins, macro placement and grid, with the taps in the same places. It drops into the chip where
release 1.6's main block sits: the LEF's outline, pins and obstructions are the same, so only the views
change. The derivative stays at release 1.6's ``wellfleet_fec-compact-eco4``. The hand-off sets are
``build/handoff/wellfleet_fec-rev2/`` and ``build/handoff/wellfleet_fec-compact_eco4/``.

What changes for the chip:

- The data path's function is that of release 1.6 (ECO 1's carrier table). The register map gains
  TEST_CONTROL, TEST_STATUS and TEST_ADDRESS at 0x08 to 0x0A, which read 0 on release 1.6, so software
  that wrote those addresses must stop doing so.
- A memory test of the 14 SRAMs is started and read through the register port (:doc:`interface`,
  Memory test). While it runs, ``cell_ready`` and ``pkt_valid`` are low. Afterwards the data path starts
  as after ``rst_n``, with the configuration and counters kept.
- In scan test the SRAMs are held idle by ``test_mode``, so a scan pattern never accesses a macro and the
  macros' outputs hold their last value through shift and capture.
- The clock entry buffer, the input buffers, the reset tree, the crosstalk cures and the decap are part
  of the layout, as on the release 1.6 tape-out.
- Each reset's outputs fall later than on release 1.6, ``pkt_valid`` up to 5.9 ns after ``rst_n`` at the
  slow corner. Allow the bounds that :doc:`interface` now gives (Resets, Assertion to the outputs).
- The SDF files have no delay from ``A_BIST_CLK`` to ``A_DOUT``, since the kit's Liberty has none. A simulator
  times a change of ``A_DOUT`` from the clock pin that rose last, which is ``A_BIST_CLK`` on 13 of the 14
  macros at the slow corner, so their reads there, functional or of a memory test, take the model's default
  of 1 ns. Copy each macro's
  ``A_CLK`` to ``A_DOUT`` delays to ``A_BIST_CLK`` in your copy of the SDF before a timed simulation, as
  ``tests/gls/bist_clock_arcs.py`` does.

For the tester, the memory test replaces the functional patterns that release 1.6 needed to reach the
SRAMs. Write TEST_CONTROL with START set, wait, and read TEST_STATUS until DONE is set:

.. list-table::
   :header-rows: 1

   * - Test
     - Cycles of ``clk``
     - At 87.5 MHz
   * - All 14 macros
     - 435,258
     - 4.97 ms
   * - One 2048x64
     - 40,966
     - 468 us
   * - The 256x64 alone
     - 5,126
     - 58.6 us

A failing test reports the first failing macro and word. Its worst step draws 37.17 mW, 16% above the
counted functional peak of 31.93 mW and within the grid's design point of 1.25 times that peak
(:doc:`power_grid`, Memory test). It sets the drop that the chip must budget against (see Supply).

Views
-----

From a clean checkout, ``make signoff`` builds release 1.0's layout from synthesis to GDS, applies
ECO 1, ECO 2 and ECO 3 to it, builds the compact derivative and applies ECO 3 to it, and signs off
the six layouts, and ``make handoff`` then writes release 1.4's two hand-off sets into
``build/handoff/wellfleet_fec-eco3/`` and ``build/handoff/wellfleet_fec-compact_eco3/`` from their
sign-off runs, and reads each set's views back in both modes. The timing views, parasitics and delays are those of the
sign-off runs, so ``make views`` alone also needs them.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``wellfleet_fec.gds``
     - Layout, kit cells and SRAMs merged, no metal fill, no time stamps
   * - ``wellfleet_fec.lef``
     - Abstract with pins and obstructions
   * - ``wellfleet_fec_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - Timing views of the functional mode, one corner a session, written from constraints
       without the port drivers
   * - ``wellfleet_fec_shift_slow.lib``, ``_shift_typ.lib``, ``_shift_fast.lib``
     - Timing views of the scan shift mode, written the same way from the shift constraints
   * - ``wellfleet_fec.v``
     - Final netlist with scan, without fill cells
   * - ``wellfleet_fec_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - Parasitics of the final layout
   * - ``wellfleet_fec_slow.sdf``, ``_typ.sdf``, ``_fast.sdf``
     - Delays and timing checks of the final netlist for timed simulation, one corner a file
   * - ``wellfleet_fec_func.sdc``, ``wellfleet_fec_shift.sdc``
     - Constraints of the two modes
   * - ``power/``
     - Static drop, tap currents and strap and via currents of each rail, at peak and at 1.25
       times peak
   * - ``manifest.txt``
     - SHA-256 sum of every other file of the set, the read-back's own files included

The timing views give the clock-to-output arcs at their nominal delay and the setup and hold
arcs with the block's 5% derates already in them, so apply the chip's own derates to the
clock-to-output arcs only. The output arcs' tables are timed again on the layout after the view
is written, at loads from 0 to 180 fF that put the port budgets' 10 and 20 fF on table points. On
release 1.2's set, outputs agree with the sign-off run within 3.7 ps at the slow corner, 3.6 ps at
the typical and 2.5 ps at the fast one, and where a view gives an input more slack it gives at most
2.8 ps more. On the derivative's set, outputs agree within 4.1 ps at the slow corner, 3.5 ps at
the typical and 2.3 ps at the fast one, and optimistic inputs within 3.4 ps. Where a view gives an
input less slack, the difference reaches 27 ps on release 1.2's ``cell_valid`` hold at the slow
corner against that port's own worst path, and 15 ps on the derivative, which is on the safe side.

The shift views time the block as the tester runs it, with both clocks at 40 ns in phase and
``scan_en``, ``test_mode``, ``rst_n`` and ``cfg_rst_n`` held at 1, so these four pins carry no arcs
there. Their output tables are timed again as in the functional views. ``make readback-eco2`` and
``make readback-compact`` read both modes of a set's views back against its sign-off run with the
same 5 ps tolerance. In the shift mode they gave these largest differences, in ps:

.. list-table::
   :header-rows: 1

   * - Set
     - Ports
     - Slow
     - Typical
     - Fast
   * - Release 1.2
     - Outputs
     - 3.7
     - 3.6
     - 2.5
   * - Release 1.2
     - Inputs where the view gives more slack
     - 2.8
     - 2.5
     - 1.9
   * - Derivative
     - Outputs
     - 4.1
     - 3.5
     - 2.3
   * - Derivative
     - Inputs where the view gives more slack
     - 3.4
     - 2.6
     - 1.8

Each SDF file holds one corner's cell and interconnect delays, written by the layout tool from the
sign-off run's Liberty and parasitics with the ports driven and loaded as the sign-off drives
them. No clock or case analysis is set when it is written, so the arcs of both modes are in it,
and the flip-flops' set and reset arcs, which static timing leaves out, are worked out for the
file. The minimum and maximum of a file differ only by the slews that reach each pin, and its
typical value lies between them. The block's 5% derates are not in it. Take the slow file's
maximum delays for a late run and the fast file's minimum delays for an early one. The file also
gives the cells' and SRAMs' setup, hold, recovery, removal and width checks. Names use ``/`` as the
divider, because the flat netlist's instance names contain dots, which the file escapes (as in
``u_ack_reset_sync\.first_stage\$_DFF_PN0_``). Delays have four decimals in ns, so the simulator
rounds them to its own precision. Each file is about 27 MB. To build the delays of one set alone,
run ``make sdf-eco2``, or name one file::

    make build/views/wellfleet_fec-eco2/wellfleet_fec_slow.sdf

The GDS of a set is merged again from the layout's DEF without time stamps, so two builds of one
layout give the same bytes. Check a received set with ``sha256sum -c manifest.txt`` in its folder.
The hand-off step checks that the set's GDS is the layout that the sign-off run judged, byte for
byte or, where that layout's own GDS was written with time stamps before release 1.4, record for
record apart from them.

The kit ships nominal extraction rules only, so the slow and fast parasitics scale its nominal
capacitance by +12% and -12%, as the sign-off command does. The density rules were not run,
because the block has no metal fill. Fill it with the chip and run the density rules there.

Clock
-----

``clk`` enters at the southwest corner and ``cfg_clk`` beside it on the south edge. Drive both
from the divider beside the tuner interface. The ``clk`` pin drives one ``sg13g2_buf_16`` beside it
and presents 19.6 fF at the slow corner. Balance the equalizer block's tree against the mean
register arrival below, since the port budgets count from it.

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow corner
     - Typical corner
     - Fast corner
   * - ``clk``, mean register arrival
     - 1.96 ns
     - 1.28 ns
     - 0.90 ns
   * - ``clk``, latest sink (insertion delay)
     - 2.25 ns
     - 1.49 ns
     - 1.06 ns
   * - ``cfg_clk``, mean register arrival
     - 1.85 ns
     - 1.16 ns
     - 0.80 ns

The 14 SRAM clock pins are fed from a branch of their own, 0.29 ns ahead of the register leaves
at the slow corner. Skew over every sink, SRAM clock pins included, is 0.52 ns at the slow corner
and 0.24 ns at the fast one.

Port budgets
------------

Each budget is the time outside the block, counted from the mean register arrival of the port's
clock. Every input and output has a buffer at the port, and ``pkt_*`` and ``cell_ready`` come
straight from flip-flops.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Functional mode
     - Scan shift mode
   * - ``cell_*``, ``cell_ready``
     - west, from the equalizer
     - 4.6 ns each way on ``clk``
     - 12 ns each way on the 40 ns ``clk``
   * - ``pkt_*``, ``pkt_ready``
     - east, to the transport interface
     - 5.7 ns each way on ``clk``
     - 12 ns each way
   * - ``cfg_*``
     - south, from the register master
     - 22 ns each way on the 50 ns ``cfg_clk``
     - 12 ns each way on the 40 ns ``cfg_clk``
   * - ``scan_*``, ``test_mode``
     - south, from the tester
     - 3.43 ns (30% of the period)
     - 12 ns (30% of the period)
   * - ``rst_n``, ``cfg_rst_n``
     - south
     - asynchronous assertion, release within one ``clk`` period
     - held inactive

Every minimum delay is 0 ns, so an input may change as early as the mean register arrival. The
ports' hold slack at that budget is at least +0.11 ns at the fast corner.

Supply
------

Each rail enters at five TopMetal2 taps on the north edge, 20 um wide, at y = 2705.26 um, on every
release of the main block. Connect all ten to the chip's core supply. The table gives release 1.2's
tap currents at the sustained workload's peak burst (27.09 mW), from release-4's grid check. Release
1.6's are within 0.08 mA of them. Revision 2's tap currents are not measured yet.

.. list-table::
   :header-rows: 1

   * - Rail
     - Tap x (um)
     - At peak (mA)
     - At 1.25 times peak (mA)
   * - ``VDD``
     - 189.77, 948.84, 1707.91, 2466.985, 3226.055
     - 3.44, 2.21, 3.02, 4.63, 9.28
     - 4.30, 2.76, 3.77, 5.79, 11.60
   * - ``VSS``
     - 650.16, 1370.16, 2090.16, 2810.16, 3530.16
     - 3.27, 3.00, 3.15, 6.46, 6.70
     - 4.09, 3.75, 3.94, 8.08, 8.37

The drops of the block and of the chip's path to the taps add, and together they must stay within the
2% that the specification gives. The block's own static drop is below. On revision 2 the memory test's
step sets the largest drop, so the chip's own drop must stay within 0.613% on ``VDD`` and 0.516% on
``VSS`` there.

.. list-table::
   :header-rows: 1

   * - Release and run
     - Load
     - ``VDD``
     - ``VSS``
   * - Release 1.2, release-4
     - 1.25 times the sustained peak (27.09 mW)
     - 0.95%
     - 1.01%
   * - Revision 2, rev2-power-1
     - 1.25 times the counted sustained peak (31.93 mW)
     - 1.014%
     - 1.222%
   * - Revision 2, rev2-power-1
     - 1.25 times the memory test's worst step (37.17 mW)
     - 1.387%
     - 1.484%

Reset and configuration
-----------------------

After power-up, hold ``rst_n`` and ``cfg_rst_n`` low together for at least 200 ns (four
``cfg_clk`` periods) with both clocks running. Each reset asserts asynchronously and is released
through a synchronizer in each domain that it clears, and in the ``clk`` domain the release
reaches every reset pin within 2.3 ns of the synchronizer's clock edge at the slow corner. Then
write ``CONFIG`` with the modulation,
code rate and interleave length of the received layer, and start sending symbols. ``rst_n``
clears ``CONFIG``, so write it again after every ``rst_n``. At I = 4 the delay lines take about
0.3 M cycles to fill before the first packet leaves. What each reset does alone is specified in
:doc:`interface`.

Scan
----

Full scan runs in eight chains of 733 flip-flops on releases 1.0 to 1.6, and in chains of 772 and 773
(6,178 scan flip-flops) on revision 2, from ``scan_in[k]`` to ``scan_out[k]``. Set
``test_mode`` to 1, which bypasses the reset synchronizers, and ``scan_en`` to 1 to shift, with
both clocks at 25 MHz in phase and both resets held high. Chain 7 ends with the 41 ``cfg_clk``
flip-flops behind a lockup latch, so shift it with both clocks running. Hold ``test_mode`` and
``scan_en`` at 0 in functional operation.

In shift every clock gate is open. On revision 2 ``test_mode`` holds every SRAM idle, and the worst
shift window draws 22.79 mW at 25 MHz, with a static drop of 0.623% on ``VDD`` and 0.665% on ``VSS``
(rev2-power-1). On releases 1.0 to 1.6 the SRAMs are accessed at random in shift, about five to seven
accesses a cycle across the 14 macros. At 25 MHz such a block draws 27.1 mW (27.7 mW on the derivative) at the typical corner in its worst
pattern, below the grid's design point of 33.8 mW (34.1 mW on the derivative), and the block's own
static drop is at most 0.86% on ``VSS`` (0.81% on the derivative) (:doc:`power_grid`, Scan shift). The drop would reach 2% at a shift
clock of about 58 MHz on the main block and 61.5 MHz on the derivative, so do not shift faster than
25 MHz without a new analysis.

Before tape-out
---------------

Two functional items are open, and both need the printed standard (ARIB STD-B31):

- The Mode 3 carrier randomization table of release 1.1 was typed in from an open-source receiver
  and has not been compared with the standard's printed table.
- The delay adjustments behind the frame-start rules (time, byte and bit interleaving) are
  derived in :doc:`isdbt_functions`, not taken from the standard's tables. Check them against the
  standard, and change the transmitter model, the frame flag and the vectors where they differ.

Either change alters the RTL, so the block must be signed off again after it, as an ECO of its
own or a new release.
