release-4: release 1.2
======================

Release 1.2 was built from a clean checkout of commit 40f40de, placed beside the locked limits so
that the lock check ran, with an empty build folder:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release      108 minutes (6,452 s)
   make handoff                              52 seconds

``make signoff`` built release 1.0's layout from synthesis, applied ECO 1 and then ECO 2 to it, and
ran the sign-off command and the own checks on each of the three layouts. The DEFs of release 1.0
and ECO 1 are byte for byte those of release-3, and ECO 2's DEF and netlist are byte for byte those
of the working build that eco2-1 and eco2-2 describe, so all three rebuild exactly from the
committed files.

.. code-block:: text

   SIGNOFF PASS wellfleet_fec: 31 passed; not applicable: frozen, rebuilt, levels
   own-checks: utilization, clock_tree, power_grid, tm2_spacing, four_state, scan_shift PASS
   SIGNOFF PASS wellfleet_fec-eco1: 31 passed; not applicable: rebuilt, levels, faults
   eco1 own-checks: clock_tree, power_grid, tm2_spacing, four_state, scan_shift PASS
   PASS  frozen       10 of 10 items passed, 282 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       5 of 5 items passed, 272 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS wellfleet_fec-eco2: 32 passed; not applicable: rebuilt, levels
   eco2 own-checks: clock_tree, power_grid, tm2_spacing, four_state, scan_shift, reset_tree PASS
   handoff read-back: summary: pins and ports, 107 items, 0 failed
   handoff read-back: summary: port timing at slow, typ, fast against build/signoff/wellfleet_fec-eco2,
     tolerance 0.01 ns: 343 compared, 340 within it, 3 inputs lower than the run's figure, 0 mismatched
   handoff read-back: PASS

Release 1.0's configuration caught all 8 of its planted faults and ECO 2's all 5 of its own. ECO
1's configuration lists none. The release bars leave out the kit's extra DRC rules, which passed on
ECO 2's first layout (eco2-1); the final layout adds eight input buffers to it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
     - Release 1.2
   * - Setup, worst
     - +0.425 ns
     - +0.425 ns
     - +0.432 ns
   * - Hold, worst
     - +0.113 ns
     - +0.113 ns
     - +0.111 ns
   * - Clock insertion and skew, slow (own check)
     - 2.185, 0.514 ns
     - 2.185, 0.514 ns
     - 2.254, 0.515 ns
   * - Reset release after the synchronizer's edge, slow (own check)
     - not checked
     - 8.035 ns, 33 deep
     - 2.291 ns, 6 deep
   * - Peak power
     - 27.06 mW
     - 27.06 mW
     - 27.09 mW
   * - Static drop at 1.25 times peak, VDD and VSS
     - 0.95%, 1.01%
     - 0.95%, 1.01%
     - 0.95%, 1.01%
   * - Placed cells, utilization
     - 30,250, 54.80%
     - 30,853, 54.85%
     - 30,795, 54.88%

The shift-mode hold paths between the clocks and the recovery and removal paths of releases 1.1
and 1.2 are in eco2-2, from this run. The shift-mode views were not written, and the density rules,
dynamic drop and timed gate-level simulation were not run.
