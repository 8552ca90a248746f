Integration notes
=================

Wellfleet-FEC is delivered as a hard block, ``wellfleet_fec``, with its own supply taps, clock
entry and scan chains. This note gives what the chip level must provide and what the views give
you. The ports and registers are specified in :doc:`interface`, and the figures below come from
the release run of release 1.1, release-3, on commit b8a7bf3.

Release 1.1
-----------

Release 1.1 is release 1.0 with one functional ECO: the frequency deinterleaver's lookup now holds
the standard's Mode 3 carrier randomization table in place of the placeholder permutation (see
:doc:`isdbt_functions`). The ECO replaced the fan-in cone of the deinterleaver's position register
in release 1.0's routed layout and left every other cell in place, so for chip integration these
are unchanged from release 1.0:

- the outline, the pins and their order on each edge, and the abstract's obstructions,
- the clock tree, its cells, places and sinks, and so the clock arrivals below,
- the supply grid on TopMetal1 and TopMetal2 and the tap positions,
- the scan chains and their order.

The netlist, the GDS and the parasitics change. Swap the views of release 1.0 for those of
release 1.1 as a set.

Views
-----

From a clean checkout, ``make signoff`` builds release 1.0's layout from synthesis to GDS, applies
ECO 1 to it, and signs off both layouts, and ``make handoff`` then writes release 1.1's hand-off
set into ``build/handoff/`` from the ECO's sign-off run and reads the views back. The timing views
and parasitics are those of the sign-off run, so ``make views`` alone also needs it.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``wellfleet_fec.gds``
     - Layout, kit cells and SRAMs merged, no metal fill
   * - ``wellfleet_fec.lef``
     - Abstract with pins and obstructions
   * - ``wellfleet_fec_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - Timing views of the functional mode, one corner a session, written from constraints
       without the port drivers
   * - ``wellfleet_fec.v``
     - Final netlist with scan, without fill cells
   * - ``wellfleet_fec_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - Parasitics of the final layout
   * - ``wellfleet_fec_func.sdc``, ``wellfleet_fec_shift.sdc``
     - Constraints of the two modes
   * - ``power/``
     - Static drop, tap currents and strap and via currents of each rail, at peak and at 1.25
       times peak

The timing views give the clock-to-output arcs at their nominal delay and the setup and hold
arcs with the block's 5% derates already in them, so apply the chip's own derates to the
clock-to-output arcs only. Where a view gives a port more slack than the sign-off run, it gives
at most 22 ps more at the slow corner and 13 ps at the fast one. Where it gives less, the
difference reaches 39 ps on three inputs, which is on the safe side. The difference is on the
main clock's ports, whose pin net runs about 650 um unbuffered to the root buffer of the tree. A
view times that net from a ramp at the pin, while the sign-off run drives it from the port's
driving cell. The ``cfg_clk`` ports, which have a buffer at the pin, agree within 3 ps.

The kit ships nominal extraction rules only, so the slow and fast parasitics scale its nominal
capacitance by +12% and -12%, as the sign-off command does. The density rules were not run,
because the block has no metal fill. Fill it with the chip and run the density rules there.

Clock
-----

``clk`` enters at the southwest corner and ``cfg_clk`` beside it on the south edge. Drive both
from the divider beside the tuner interface. Balance the equalizer block's tree against the mean
register arrival below, since the port budgets count from it.

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow corner
     - Typical corner
     - Fast corner
   * - ``clk``, mean register arrival
     - 1.89 ns
     - 1.23 ns
     - 0.86 ns
   * - ``clk``, latest sink (insertion delay)
     - 2.19 ns
     - 1.44 ns
     - 1.02 ns
   * - ``cfg_clk``, mean register arrival
     - 1.78 ns
     - 1.12 ns
     - 0.77 ns

The 14 SRAM clock pins are fed from a branch of their own, 0.28 ns ahead of the register leaves
at the slow corner. Skew over every sink, SRAM clock pins included, is 0.51 ns at the slow corner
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

Each rail enters at five TopMetal2 taps on the north edge, 20 um wide, at y = 2705.26 um.
Connect all ten to the chip's core supply. The currents are those of the sustained workload's
peak burst (27.06 mW), from :doc:`power_grid`.

.. list-table::
   :header-rows: 1

   * - Rail
     - Tap x (um)
     - At peak (mA)
     - At 1.25 times peak (mA)
   * - ``VDD``
     - 189.77, 948.84, 1707.91, 2466.985, 3226.055
     - 3.43, 2.21, 3.01, 4.62, 9.27
     - 4.29, 2.76, 3.77, 5.78, 11.59
   * - ``VSS``
     - 650.16, 1370.16, 2090.16, 2810.16, 3530.16
     - 3.26, 3.00, 3.15, 6.45, 6.69
     - 4.08, 3.75, 3.93, 8.06, 8.36

The block's own static drop at 1.25 times peak is 0.95% on VDD and 1.01% on VSS, of the 2% that
the specification gives. The drops of the block and of the chip's path to the taps add, so the
chip must keep its own share within the rest.

Reset and configuration
-----------------------

After power-up, hold ``rst_n`` and ``cfg_rst_n`` low together for at least 200 ns (four
``cfg_clk`` periods) with both clocks running. Each reset asserts asynchronously and is released
through a synchronizer in each domain that it clears. Then write ``CONFIG`` with the modulation,
code rate and interleave length of the received layer, and start sending symbols. ``rst_n``
clears ``CONFIG``, so write it again after every ``rst_n``. At I = 4 the delay lines take about
0.3 M cycles to fill before the first packet leaves. What each reset does alone is specified in
:doc:`interface`.

Scan
----

Full scan runs in eight chains of 733 flip-flops, from ``scan_in[k]`` to ``scan_out[k]``. Set
``test_mode`` to 1, which bypasses the reset synchronizers, and ``scan_en`` to 1 to shift, with
both clocks at 25 MHz in phase and both resets held high. Chain 7 ends with the 41 ``cfg_clk``
flip-flops behind a lockup latch, so shift it with both clocks running. Hold ``test_mode`` and
``scan_en`` at 0 in functional operation.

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
