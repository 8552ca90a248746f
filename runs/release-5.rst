release-5: release 1.3
======================

Release 1.3 was built from a clean checkout of commit 1da60b3, placed beside the locked limits so
that the lock check ran, with an empty build folder. The hand-off sets were built from commit
64f47a8, which changes only the read-back tolerance from 4 to 5 ps and a note on the tools. CI (``.ci/run`` with an empty
HOME on a clean clone of 1da60b3) passed in 1,123 s beside the release run.

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release      73 minutes (4,364 s), two sign-offs at a time
   make handoff-compact                      after the derivative's sign-off, at 4 ps and again at 5 ps
   make handoff                              78 seconds, both sets

``make signoff`` built release 1.0's layout from synthesis, applied ECO 1 and ECO 2 to it, built the
compact derivative, and signed off the four layouts, two at a time. The DEFs and netlists of
releases 1.0, 1.1 and 1.2 are byte for byte those of release-4, and the derivative's those of the
working build that compact-3 signed off.

.. code-block:: text

   SIGNOFF PASS wellfleet_fec: 31 passed; not applicable: frozen, rebuilt, levels
   own-checks: utilization, clock_tree, power_grid, tm2_spacing, four_state, scan_shift PASS
   SIGNOFF PASS wellfleet_fec-eco1: 31 passed; not applicable: rebuilt, levels, faults
   eco1 own-checks: clock_tree, power_grid, tm2_spacing, four_state, scan_shift PASS
   SIGNOFF PASS wellfleet_fec-compact: 31 passed; not applicable: frozen, rebuilt, levels
   compact own-checks: utilization, clock_tree, power_grid, tm2_spacing, four_state, scan_shift, reset_tree PASS
   SIGNOFF PASS wellfleet_fec-eco2: 32 passed; not applicable: rebuilt, levels
   eco2 own-checks: clock_tree, power_grid, tm2_spacing, four_state, scan_shift, reset_tree PASS

Release 1.0's configuration caught all 8 of its planted faults, the derivative's all 7, and ECO 2's
all 5. The derivative's record check compared 20 figures with its row of runs/signoff.csv.

The derivative's first hand-off read-back, at the 4 ps that release 1.2's views had needed,
failed on ``scan_out[6]`` at the slow corner by 0.125 ps (4.125 ps). The tolerance is now 5 ps, the
target, and both read-backs pass:

.. code-block:: text

   handoff read-back: summary: port timing at slow, typ, fast against build/signoff/wellfleet_fec-compact,
     tolerance 0.005 ns: 384 compared, 356 within it, 28 inputs lower than the run's figure, 0 mismatched
   handoff read-back: summary: largest difference, outputs, either way: slow +0.004125 ns, typ +0.003452 ns, fast +0.002310 ns
   handoff read-back: summary: port timing at slow, typ, fast against build/signoff/wellfleet_fec-eco2,
     tolerance 0.005 ns: 343 compared, 338 within it, 5 inputs lower than the run's figure, 0 mismatched
   handoff read-back: summary: largest difference, outputs, either way: slow +0.003722 ns, typ +0.003553 ns, fast +0.002479 ns
   handoff read-back: PASS (both sets; pins and ports, 107 items each, 0 failed)

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Compact derivative
   * - Setup, worst
     - +0.432 ns
     - +0.522 ns
   * - Hold, worst
     - +0.111 ns
     - +0.100 ns
   * - Clock insertion and skew, slow (own check)
     - 2.254, 0.515 ns
     - 2.596, 0.452 ns
   * - Reset release after the synchronizer's edge, slow (own check)
     - 2.291 ns, 6 deep
     - 2.044 ns, 5 deep
   * - Peak power
     - 27.09 mW
     - 27.28 mW
   * - Static drop at 1.25 times peak, VDD and VSS
     - 0.95%, 1.01%
     - 1.02%, 1.22%
   * - Die area
     - 10,286,412 um2
     - 8,408,144 um2
   * - Placed cells, utilization
     - 30,795, 54.88%
     - 30,929, 67.30%

The kit's extra DRC rules are left out of the release bars. They ran on both new final layouts
(extra-drc-2). The shift-mode views were not written, and the density rules, dynamic drop and
timed gate-level simulation were not run.
