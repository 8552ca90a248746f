eco3-2: the first sign-offs of ECO 3
====================================

Both ECO 3 layouts of commit 532150a, whose rounds read the router's own extraction, were signed off
side by side without the release bars (51 and 47 minutes, most of it in the kit's extra DRC rules,
which found no marker on either), and the project's own checks ran on each.

.. code-block:: text

   SIGNOFF FAIL wellfleet_fec-eco3 (not signed off): 30 passed; failed: faults, record; not applicable: rebuilt, levels
   SIGNOFF FAIL wellfleet_fec-compact-eco3 (not signed off): 30 passed; failed: faults, record; not applicable: rebuilt, levels
   eco3 own-checks: noise FAIL
   noise: FAIL: 1 nets ahead of set or reset pins could flip, the worst net13205 at 0.65 of the supply
   compact-eco3 own-checks: noise PASS

Every check of the sign-off passed apart from two. The record had no row for the new
configurations yet. The noise faults could not run, because the project's copy that a fault runs
in leaves out built files over 1 MB, the final layout's parasitics among them, unless the fault
names them. The frozen check kept all ten items on both layouts, with 23 and 10 cells added.

The own noise check failed on release 1.2's layout. ``net13205`` runs 591 um up the spine on Metal2
and Metal3 from ``load_slew13450``, an ``sg13g2_buf_8`` that the timing repair had put on the reset
tree's run to the spine's second row, to that branch's buffer. The router's estimate named no net on
the flow's own parasitics of the same layout, which it had cured against. The same layout extracted
by OpenROAD with the same rules file, as the sign-off does, named ``net13205`` at 0.65 again, so that
extraction stands in for the sign-off's. Other readings were tried on the flow's parasitics: scaled
up by 1.25 they named no net, by 1.4 three others, and with the coupling alone scaled by 1.3 or 1.6
two and three others, never this one. An extraction held in the session, not read back, named 8 nets
on ECO 2's layout and none on the derivative's release 1.3 layout, where OpenROAD's extraction names
4. None of these is a margin on the sign-off's reading.

Fix
---

Each round now reads OpenROAD's extraction of the layout's DEF (``flow/eco3_extract.tcl``), and a
run that is named again after its repeaters is split again. The estimate then named 8 nets on ECO
2's layout, where the flow's parasitics had named 6, and ECO 3 took 22 cells in eleven rounds: 20
repeaters on six runs and feeds of the tree, among them four single repeaters on the spine's second
row, and the two buffers behind the ``cfg_clk`` reset's gate and multiplexer. The derivative's rounds
cured the same four nets as before. Each final layout's OpenROAD parasitics are kept beside it for
the noise fault, which now names them.

.. list-table:: ECO 3 on OpenROAD's extraction, commit 6f98d63
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Derivative
   * - Rounds with a cure
     - 11
     - 4
   * - Cells added (sign-off), nets routed again
     - 22, 44
     - 10, 33
   * - Named at the end, OpenROAD's extraction
     - 0
     - 0
   * - Named on the layout before the last cure
     - 1 (``reset_spine_row2_run_1_net``, 0.63)
     - 2 (``eco3_driver_3_net``, 0.71)
   * - Reset release after the synchronizer's edge, slow, flow parasitics
     - 2.897 ns
     - 2.044 ns
   * - Setup, hold (sign-off, ``--record`` run)
     - +0.434, +0.111 ns
     - +0.522, +0.101 ns

The ``--record`` runs (3.5 and 3.7 minutes, with the checks that give the recorded figures) wrote
both configurations' rows of runs/signoff.csv. ``make eco3-own-gls`` and ``make
compact-eco3-own-gls`` then built each layout's SDF from those runs' parasitics and passed the timed
simulation at both corners, with ``gls-fault`` and ``gls-nochecks`` failing as they must (7.5 and
8.0 minutes). The release run (release-6) signs the final layouts off with every check.
