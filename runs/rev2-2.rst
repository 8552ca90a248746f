rev2-2: revision 2 with the memory test
=======================================

The file list gained the memory test controller, its register stages, the new SRAM wrappers and
registers (37 files), and ``make rev2`` built it again from synthesis with the flow and settings of
rev2-1, to GDS in about 8 minutes at four threads. Figures are the flow's own unless a line names the sign-off.

Synthesis and floorplan
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (release-8's build)
     - rev2-1 (release 1.1's RTL)
     - rev2-2
   * - Cells at the first synthesis
     - 20,572 (19,429 without buffers and ties)
     - 21,121 (19,948)
     - 22,160 (21,030)
   * - Standard cells at the floorplan
     - 20,558, 426,428 um2
     - 21,107, 431,428 um2
     - 22,146, 453,985 um2
   * - Utilization at the floorplan
     - 53.00%
     - 53.05%
     - 53.28%

The outline is release 1.0's, so the utilization rises with the netlist. ``make rev2-ci-flow`` passed
on the stitched layout: every flow and floorplan check (6,178 scan flops in chains of 772 and 773),
the early sign-off, and the equivalence of the stitched netlist with the RTL.

Stages
------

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
     - +0.072
     - not run
     - n/a
     - n/a
     - 29,568
     - 54.80%
   * - Clock tree
     - +0.297
     - +0.104
     - n/a
     - n/a
     - 31,351
     - 55.15%
   * - Global route, before and after its repair
     - +0.368, +0.368
     - -0.043, +0.101
     - 0
     - n/a
     - 31,505
     - 55.17%
   * - Hold repair on the extracted layout (slack before it)
     - +0.362
     - +0.001
     - 0
     - 0
     - 31,991
     - 55.20%
   * - Final, after 4 cure rounds and the decap
     - +0.360
     - +0.102
     - 0
     - 0
     - 32,006
     - 55.21%

Four scan inputs took a pin buffer. The synchronizer and its hold gate moved to the middle of the
1,941 reset loads of the ``clk`` domain, at (2051, 1682) um, and the tree builder spread them with
296 buffers in 6 levels. The timing repairs left that tree as built: on the hold repair's layout it
still had 296 buffers and 6 levels, and released 2.124 ns after the synchronizer's edge.

The estimate named 4 nets on the routed layout. Four rounds added 15 cells: repeaters on three of
the tree's upper nets (4, 7 and 3) and an ``sg13g2_buf_16`` at the ``test_mode`` pin, and the fifth
round named none. The decap step placed 306,600 ``sg13g2_decap_8`` and 7,306 ``sg13g2_decap_4``,
11.01 nF at the typical corner, with no site refused by the Metal1 query.

On the sign-off's parasitics (``--only slack,electrical``, 2.2 minutes, 1.4 GB):

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 128 s
   PASS  slack        36 of 36 items passed, 128 s
   figures: period_ns=11.43 setup_slack_ns=0.29662 hold_slack_ns=0.07287
   reset_tree: func slow: depth 11 levels (not bounded), largest fanout 8 on clkbuf_leaf_69__01938_ (at most 8)
   reset_tree: func slow: release from 1.811 ns at u_time_deint.g_pointer[45].stored[4]$_DFF_PP0_/RESET_B to 2.474 ns at u_viterbi.u_metric_bank.path_metric[106]$_DFF_PP0_/RESET_B after that edge (at most 3.00)
   noise: PASS: no net ahead of a set or reset pin is named in build/rev2/flow/finish/wellfleet_fec.def
   clock_tree: func slow clk: insertion delay 2.724 ns (at most 3.00), skew 0.408 ns (at most 0.60), late arrivals
   clock_tree: func slow clk: macro clock pins 2.390 ns against the register leaves' mean 2.615 ns (0.226 ns early)

The worst setup path is the read from ``u_line_ram2`` (bit 7) to the capture register, and the worst
hold path runs from a line pointer to the scan input of ``u_time_deint.access_last``. The sign-off's
routing, antenna and placement checks (48 minutes, 4.6 GB) passed:

.. code-block:: text

   PASS  placement    3 of 3 items passed, 37 s
   PASS  antenna      1 of 1 items passed, 59 s
   PASS  routing      6 of 6 items passed, 2856 s

Most of the global router's use over the adjusted capacity, the reserve for pin access, lies in the
spine (683 of 1,205 gcells) and the channel (474), with no overflow.

The macros' lead
----------------

The macros' branch was built at 1.279 ns against an aim of 2.150 ns, and the one pad that came
nearest, an ``sg13g2_dlygate4sd3_1``, took it to 2.264 ns, so at the clock tree the macros stood only
0.182 ns ahead of the registers and the hold repair on the routed layout added 486 buffers (191 in
rev2-1). A run with the derivative's pad cells, without that gate, landed at 2.154 ns and met setup
by +0.377 ns at global route, but the router left 43 Metal5 shorts and spacing faults in the spine
by column 2, between x = 1325 and 1348 um, and the extraction of the hold repair stopped on them.
The committed settings keep release 1.0's pads.

Not run
-------

No whole sign-off was run: the bench, equivalence of the routed netlist, DRC, LVS, the grid, drop,
power and the kit's extra rules are not judged on this layout, and the decaps' Metal1 was judged by
the query alone. The macros' lead of 0.226 ns at the slow corner by the own check is short of the
plan's 0.3 ns.
