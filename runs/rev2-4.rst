rev2-4: the SRAMs' test clock on the macro branch
=================================================

The RTL drives each SRAM's ``A_BIST_CLK`` from ``clk``, and the specification makes it the net that drives
``A_CLK``. In rev2-2's layout it was not. The clock tree stage sets the ``A_CLK`` pins aside and hangs them on
the macro branch, which runs ahead of the registers, while ``A_BIST_CLK`` stayed a sink of the registers' tree. Each
macro's test clock had a leaf buffer of its own there and rose up to 0.324 ns after ``A_CLK`` at the slow corner
(rev2-gls-1).

Revision 2's clock tree stage now reads its wire values through ``flow/rev2_test_clock.tcl``. The script takes
the 14 ``A_BIST_CLK`` pins off ``clk`` before the tree is built and joins each to its ``A_CLK``'s net once the
macro branch is built and padded, before the repairs. The release scripts of the clock tree are unchanged.
``make rev2`` built the layout again from synthesis, and the same flow without the change, built beside it,
gave rev2-2's figures again.

.. code-block:: text

   cts: 14 macro test clock pins set aside
   cts: 14 macro clock pins set aside
   cts: macro clock pins at 1.958 ns (built at 1.294, 2 pads), aimed at 2.005, registers at 2.305 (slow)
   cts: 14 macro test clock pins joined to their A_CLK nets
   test_clock: u_time_deint.u_line_ram6.u_macro  A_CLK clknet_leaf_0_macro_clock  A_BIST_CLK clknet_leaf_0_macro_clock  (3 pins) same
   test_clock: 14 macros, 0 with A_BIST_CLK apart from A_CLK

A query of the final DEF found every ``A_BIST_CLK`` on its ``A_CLK``'s net, and the same query found all 14
apart on the DEF of the flow without the change. On the flow's slow extraction the two pins of a macro now rise at most 0.2 ps apart,
where before ``A_BIST_CLK`` rose from 0.042 ns before ``A_CLK`` to 0.340 ns after it.

Results
-------

Without the 14 test clock pins the registers' tree came out 0.111 ns faster, and the macro branch's pads landed
nearer their aim. The macros are now further ahead than the plan's 0.3 ns, which gave setup slack and spared half
of the hold buffers, and the skew over all leaves grew with that margin. The clock check ran on the flow's own
extraction (``REV2_CHECK_SPEF`` on ``build/rev2/flow/finish/openroad``), since no sign-off run exists. Without
the change the same extraction gave it rev2-2's figures from the sign-off's parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (rev2-2's flow)
     - After
   * - ``A_BIST_CLK`` after ``A_CLK``, slow corner
     - up to 0.340 ns (line RAM 6)
     - at most 0.2 ps
   * - Clock tree: setup WNS slow, hold WNS fast (ns)
     - +0.297, +0.104
     - +0.402, +0.102
   * - Clock tree: macros ahead of the registers, slow (ns)
     - 0.182
     - 0.339
   * - Hold buffers on the extracted layout
     - 486
     - 222
   * - Noise cure rounds routed
     - 4
     - 12
   * - Final: setup WNS slow, hold WNS fast (ns)
     - +0.360, +0.102
     - +0.590, +0.106
   * - Clock check, slow: insertion, skew (ns)
     - 2.724, 0.408
     - 2.573, 0.620 (over 0.60)
   * - Clock check, typical: insertion, skew (ns)
     - 1.771, 0.246
     - 1.658, 0.389
   * - Clock check, fast: insertion, skew (ns)
     - 1.235, 0.163
     - 1.132, 0.253
   * - Clock check, slow: macros ahead of the register mean (ns)
     - 0.226
     - 0.380

What failed or went unchecked
-----------------------------

The clock check fails at the slow corner in both modes, on a skew of 0.620 ns against its limit of 0.60 ns. The
earliest leaf is line RAM 6's ``A_CLK`` at 1.952 ns and the latest a register at 2.573 ns. It passes at the
typical corner (1.658 ns, 0.389 ns) and the fast corner (1.132 ns, 0.253 ns). The pads left the macros 0.047 ns
early of their aim at the clock tree, and their margin grew to 0.380 ns on the final extraction, for reasons not
traced here.
No sign-off, timed simulation or equivalence run was made on this layout.

Macro clock offset
------------------

The derivative met the same skew limit by aiming the macro branch 0.2 ns ahead of the registers' mean in
place of 0.3 ns (``flow/compact.mk``), and revision 2 now does the same (``flow/rev2.mk``). ``make rev2``
rebuilt the layout from synthesis in 11 minutes. Every one of the 14 SRAMs has ``A_BIST_CLK`` on its
``A_CLK`` net in the final DEF, and the clock check passes on the flow's own extraction in both modes at
every corner:

.. list-table::
   :header-rows: 1

   * - Figure
     - Aim 0.3 ns
     - Aim 0.2 ns
   * - Noise cure rounds routed
     - 12
     - 11
   * - Hold buffers at eco
     - 222
     - 171
   * - Final: setup WNS slow, hold WNS fast (ns)
     - +0.590, +0.106
     - +0.253, +0.106
   * - Clock check, slow: insertion, skew (ns)
     - 2.573, 0.620 (over 0.60)
     - 2.648, 0.381
   * - Clock check, typical: insertion, skew (ns)
     - 1.658, 0.389
     - 1.721, 0.250
   * - Clock check, fast: insertion, skew (ns)
     - 1.132, 0.253
     - 1.186, 0.187
   * - Clock check, slow: macros ahead of the register mean (ns)
     - 0.380
     - 0.161
   * - Decap cells, capacitance (typical)
     - not read
     - 313,585, 11.00 nF

The lead of 0.161 ns is below the plan's 0.3 ns, and the flow's setup slack fell to +0.253 ns. Its worst
path was not read. No sign-off, timed simulation or equivalence run was made on this layout, so the
figures above are the flow's and the clock check's on the flow's extraction.
