compact-2: closing the derivative
=================================

The first layout of compact-1 stopped before detailed routing. The later layouts were judged by the
flow's final report on extracted wires and by sign-off runs. These runs, on the uncommitted scripts
that became commit 65cddcd and the grid settings after it, decided four things.

SRAM Liberty in the flow
------------------------

With the sign-off's views of cells and SRAMs in the flow, the layout reached global routing 0.22 ns
short, and the flow stopped before detailed routing:

.. code-block:: text

   repaired: slow       setup WNS  -0.205 TNS   -0.247  hold WNS   0.271 TNS    0.000 ns
   Error: route.tcl, 84 route: setup WNS -0.205 ns, hold WNS 0.100 ns at global route; detailed routing not started

The worst path ran from column 1's north macro through one ``sg13g2_buf_1`` that drove 824 um of
wire (0.217 pF, 1.36 ns slew). Release 1.0 has two ``sg13g2_inv_4`` there. The platform's SRAM
views state ``max_capacitance : "6.4e-14"`` on ``A_DOUT``, in farads as a string, which the timer
reads as zero, so repair kept the smallest cell at every SRAM output and could not size it up. The
flow now reads the platform's cell Liberty, which the sign-off reads, with the kit's SRAM Liberty
(``0.064`` pF). The same layout then routed and closed at +0.54 ns on the flow's extracted report.

Skew and the macros' lead
-------------------------

With release 1.0's lead of 0.3 ns the flow's final report gave 0.581 ns of skew at the slow corner,
0.02 ns under the bound: the registers spread from 1.907 to 2.154 ns and the macros stood 0.406 ns
ahead. A lead of 0.2 ns was tried next. The macros' branch is padded one cell at a time with the
cell that brings it nearest the aim, and one ``sg13g2_dlygate4sd3_1`` overshot the aim by 0.13 ns,
leaving the macros only 0.119 ns ahead. Without that cell among the pads, three smaller pads land
within 0.02 ns:

.. list-table::
   :header-rows: 1

   * - Lead, pad cells
     - Macros at the tree, aim (ns)
     - Final skew, slow (ns)
     - Macros ahead, slow (ns)
     - Final setup WNS (ns)
   * - 0.3, release 1.0's
     - 1.636, 1.651
     - 0.581
     - 0.406
     - +0.542
   * - 0.2, release 1.0's
     - 2.137, 2.007
     - 0.272
     - 0.119
     - +0.155
   * - 0.2, without ``sg13g2_dlygate4sd3_1``
     - 2.027, 2.007
     - 0.371
     - 0.226
     - +0.330

The figures are the flow's own, on the flow's extracted wires.

Power grid
----------

The first sign-off run of the derivative (compact-try1) measured 27.2 mW at the sustained run's
peak and, with release 1.0's grid, a drop of 19.07 mV on VDD and 18.78 mV on VSS at peak
(1.589% and 1.565%, against 1.6%), or 1.99% and 1.96% at 1.25 times peak, against 2%. The worst
pins lay in the decoder band's east half, about 215 um above the south edge. A map of the drop in
200 um squares showed it growing steadily from the north taps to the south edge over the
delay-line columns, with the steps where the symbol buffer and the carrier-order buffer cut the
bands' straps.

.. list-table::
   :header-rows: 1

   * - Grid
     - Worst drop at peak, VDD and VSS (mV)
     - How measured
   * - Release 1.0's
     - 19.07, 18.78
     - sign-off run
   * - TopMetal1 core straps 20 um
     - not solved
     - the flow: 3,025 global-route cells over the adjusted capacity (2,118 before), insertion
       2.744 ns (2.397), setup +0.251 ns (+0.330)
   * - TopMetal1 straps over the macros 12 um, 20 um over column 2
     - 18.83, 17.88
     - the IR step of a sign-off run, stopped after it
   * - The same, and TopMetal2 ties 16 um
     - 10.5, 11.7 (9.44, 10.6 in the static solve)
     - sign-off run, stopped after its DRC
   * - The same, with TopMetal2 ties of 4 um every 45 um in place of 16 um every 180 um
     - 8.84, 10.5 in the static solve
     - static solve of the same cells with the sign-off run's activity

The static solve is a solve of the final cells and wires with the grid of a new floorplan, at the
activity of the sign-off run before, in about a minute. On release 1.0's grid it gave 17.1 and
16.2 mV, against the sign-off's 19.07 and 18.78 mV, so it ranks grids but reads about 10% low.

Wider core straps cost tracks in every row, because each via stack to the Metal1 rails takes the
strap's width on Metal2 to Metal5, and they were not pursued. The TopMetal1 straps are unbroken only
in the spine, the channel and the bands, while the straps over the macros end at each macro's edge,
so the current passes between them along the TopMetal2 ties. Those carry no signal tracks below
them. Ties of 16 um, however, are wide lines, and the grid builder's repair of the 40 um channels
between macro rows drew a pair of them 4 um apart, against the 5 um that wide lines need (the own
TopMetal2 check failed on that layout). Four times as many ties of 4 um give the same conductance
and stay narrow, so the only wide TopMetal2 lines are the buses and taps, 5 um apart as before.

The noise repair
----------------

The noise repair stayed on in every stage. Its report after the routed layout's hold repair, in
the final layout's flow (release-5), still names nets ahead of reset pins that it estimates a
switching neighbour could pulse:

.. code-block:: text

   [WARNING RSZ-9971] Switching neighbours could flip 6 net(s) ahead of set or reset pins: _05834_ may move by 1.00 of the supply. Stronger drivers, buffers or space for the wires cure it.

``_05834_`` is ``u_cfg_port.port_rst_n``, the AND of the ``cfg_clk`` domain's two synchronized resets,
driven by an ``sg13g2_and2_1`` beside the register port. The report names only the worst net.
Release 1.0's flow gave the same kind of report (up to 6 nets).
Neither the sign-off nor a limit of the specification judges it, and it is listed as open.
