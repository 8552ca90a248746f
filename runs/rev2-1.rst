rev2-1: revision 2's first layout
=================================

Revision 2 was built fresh from ``design_rev2.json`` (release 1.1's RTL with the carrier position
lookup in ``rtl/rev2``) on release 1.0's outline, pins, macro placement and grid, with ``make rev2``.
The clock entry buffer, the pin buffers and the reset tree are the derivative's flow steps, the
noise cures are ECO 3's rounds, and the decap is ECO 4's Metal1 query on every free site. Figures
are the flow's own unless a line names the sign-off. A second build from synthesis in an empty folder
gave the same DEF and GDS byte for byte, in 8 minutes at four threads.

Synthesis and floorplan
-----------------------

.. code-block:: text

   synthesis: ACS_UNITS=32, 21121 cells, 19948 without buffers and ties
   floorplan: standard cells 431428 um2, macros 4802260 um2
   floorplan: 21107 standard cells and 14 macros in the synthesized netlist
   floorplan: utilization 53.05% of the core

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (release-8's build)
     - Revision 2
   * - Cells at the first synthesis
     - 20,572 (19,429 without buffers and ties)
     - 21,121 (19,948)
   * - Standard cells at the floorplan
     - 20,558, 426,428 um2
     - 21,107, 431,428 um2
   * - Utilization at the floorplan
     - 53.00%
     - 53.05%

The floorplan check holds 53.05% within its half point of 53%, and every other floorplan and flow
check passed on the stitched layout, as did the early sign-off and the equivalence of the stitched
netlist with the RTL (``make rev2-ci-flow``, 49 s).

Clock, inputs and reset tree
----------------------------

An ``sg13g2_buf_16`` beside the ``clk`` pin drives both clock roots, ``cfg_clk`` was padded to
2.203 ns against 2.226 ns for ``clk``, and the macros' branch landed 0.312 ns ahead of the registers.
Seven scan inputs had pin nets over 30 fF and took an ``sg13g2_buf_8`` at the pin. The synchronizer
moved to the middle of its 2,011 loads, at (1948, 1580) um in the channel between columns 2 and 3,
and the tree builder spread its output with 310 buffers in 6 levels after the clock tree's repairs.
The timing repairs of global and detailed routing left the tree as built: the own reset-tree check
found the same 310 buffers and 6 levels on the hold repair's layout, with the release 1.920 ns after
the synchronizer's edge at the slow corner.

Noise cures
-----------

The estimate named 6 nets on the routed layout: the ``cfg_clk`` domain's combined reset behind an
``sg13g2_and2_2``, the two bypass multiplexers, ``test_mode`` and the tree's two upper nets. Three
runs of the rounds were made:

.. list-table::
   :header-rows: 1

   * - Repeater span, corridor layers
     - Rounds
     - Cells added
     - Named at the end
   * - 500 um, Metal2 to Metal3
     - 20 (the limit)
     - 42
     - 1, ``clknet_1_1_0__01437_`` at 0.70 in rounds 9 to 20
   * - 300 um, Metal2 to Metal3
     - 20 (the limit)
     - 53
     - 2, a repeater's net at 0.66 in rounds 8 to 20
   * - 300 um, none (kept)
     - 6
     - 26
     - 0

In the first run the tree's level-1 net ran from the channel to the east band and to the spine, its
loads 850 and 1,250 um away. A run of under 1,000 um takes one repeater next to its loads, so each
round added a repeater 75 um nearer the driver and left the run as long as before. At 300 um the
runs were split, but one piece ran 700 um from the channel to the spine. Held to Metal2 and Metal3
in both corridors, it had to go round column 2 through the 40 um gap between macro rows (592 um of
Metal2 and 701 um of Metal3), and the repeaters, which cannot stand on a macro, were legalized to its
ends. The read buses are routed in this flow, so the cured nets were then let onto Metal4 and Metal5
there, and the rounds ended after six:

.. code-block:: text

   round 3: test_mode at 0.81; port test_mode (), 3 loads over 3493 um; cure: sg13g2_buf_16 eco3_driver_3 behind the driver
   round 4: eco3_driver_3_net at 0.79; ... cure: 12 sg13g2_buf_8 repeaters on the runs to 2 far groups of loads
   round 6: clknet_1_1_0__01437_ at 0.62; ... cure: 6 sg13g2_buf_8 repeaters on the runs to 2 far groups of loads
   round 7: 0 named

``test_mode`` runs from the south edge to the bypass multiplexer that moved with the synchronizer, 3.5
mm in all. Its pin net is held from repairs as every port net is, so before the rounds the router's
antenna repair could not put a diode on it (1 net over the antenna ratio after the hold repair). The
buffer at its pin and the repeaters behind it cured that too. The tree ends with 321 buffers in 10
levels.

Decap and the final layout
--------------------------

.. code-block:: text

   decap: 294464 fill cells taken out, 316335 decap cells of 11.10 nF (typical) placed, 0 sites refused by the spacing query, 15045 fill cells in the gaps
   finish: 30975 cells without decap and fill (614915 um2), 316335 decap, 15045 fill, 14 macros, utilization 54.91% without decap and fill

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, slow (ns)
     - Hold WNS, fast (ns)
     - Overflow
     - DRC
     - Cells
     - Utilization
   * - Placement (ideal clocks)
     - +0.086
     - not run
     - n/a
     - n/a
     - 28,798
     - 54.53%
   * - Clock tree
     - +0.318
     - +0.100
     - n/a
     - n/a
     - 30,631
     - 54.88%
   * - Global route, after its repair
     - +0.474
     - +0.101
     - 0
     - n/a
     - 30,758
     - 54.89%
   * - Hold repair on the extracted layout (slack before it)
     - +0.343
     - +0.043
     - 0
     - 0
     - 30,949
     - 54.91%
   * - Final, after the cures and the decap
     - +0.343
     - +0.113
     - 0
     - 0
     - 30,975
     - 54.91%

At the slow corner the clock's insertion delay is 2.456 ns and its skew 0.525 ns, with the macros
0.356 ns ahead. Recovery slack is at least 8.123 ns and removal slack at least 0.272 ns (fast). On
the sign-off's own parasitics (``--only slack,electrical``, 2.3 minutes, 1.3 GB) setup is +0.373 ns
and hold +0.040 ns at the fast corner, from ``u_rs_decoder.u_chien_forney.position[3][4]`` to the scan
input of ``u_rs_decoder.bank_position[7][6]``, whose clock comes through the RS decoder's gate 0.2 ns
later. The own checks on those parasitics gave:

.. code-block:: text

   reset_tree: func slow: depth 10 levels (not bounded), largest fanout 8 on clkbuf_leaf_0__01437_ (at most 8)
   reset_tree: func slow: release from 1.897 ns at u_time_deint.g_pointer[1].stored[8]$_DFF_PP0_/RESET_B to 2.442 ns at u_carrier_order.word_step[1]$_DFFE_PP0P_/RESET_B after that edge (at most 3.00)
   noise: PASS: no net ahead of a set or reset pin is named in build/rev2/flow/finish/wellfleet_fec.def
   clock_tree: func slow clk: insertion delay 2.464 ns (at most 3.00), skew 0.520 ns (at most 0.60), late arrivals

The sign-off's routing, antenna and placement checks (``--only routing,antenna,placement``, 48
minutes, 4.3 GB) passed:

.. code-block:: text

   PASS  placement    3 of 3 items passed, 32 s
   PASS  antenna      1 of 1 items passed, 54 s
   PASS  routing      6 of 6 items passed, 2849 s

Not run
-------

No whole sign-off was run, so DRC, LVS, the grid, drop, power and the kit's extra rules were not
judged on this layout, and the decaps' Metal1 was judged by the router's query alone. The hold slack
of +0.040 ns on the sign-off's parasitics is 0.07 ns below the flow's own figure for the same layout.
The memory test, the new SRAM wrappers and registers are not in the file list yet.
