release-6: release 1.4, the six layouts from a clean checkout
==============================================================

A clean clone of commit 6da95df, placed beside the lock so that the lock check ran, with an empty
build folder, ran ``make signoff SIGNOFF_FLAGS=--release`` (90.5 minutes) and then ``make handoff``
(2.5 minutes). The flow rebuilt release 1.0's layout, applied ECO 1, ECO 2 and ECO 3, built the
compact derivative and applied ECO 3 to it, and signed off the six layouts in three lanes.

.. code-block:: text

   SIGNOFF PASS wellfleet_fec: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS wellfleet_fec-eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS wellfleet_fec-compact: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS wellfleet_fec-compact-eco3: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS wellfleet_fec-eco3: 32 passed; not applicable: rebuilt, levels
   make[1]: *** [eco2.mk:83: eco2-signoff] Error 137
   SIGNOFF PASS wellfleet_fec-eco2: 32 passed; not applicable: rebuilt, levels   (run again alone)

ECO 2's sign-off was killed by the kernel's out-of-memory killer at 10.5 GB, after its mutants
check, because a CI run of the project shared the machine with the three sign-offs. Its own checks,
shift-mode hold and reset timing had passed. ``make eco2-signoff SIGNOFF_FLAGS=--release`` then ran
it again alone on the same build (34 minutes), with every check passed, faults 5 of 5 and record 20 of 20. Three sign-offs at a time used up to 36 GB of the
machine's 47 GB, so the lanes leave no room for another large job.

Every own check passed on each layout, among them on both ECO 3 layouts the noise check and the
timed gate-level simulation. Both ECO 3 configurations caught both their faults (the layout of the
round before the last cure, and a reset buffer with 16 loads), met their goals and matched their
recorded figures.

Byte for byte
-------------

The DEFs and netlists of release 1.0's, ECO 1's, ECO 2's and the derivative's final layouts equal
release-5's. ECO 3's final DEFs and GDS files equal those of the working build that was signed off in
eco3-2, and the GDS in each hand-off set equals the layout's, so two merges of one layout gave the
same bytes.

Release 1.4's figures
---------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``wellfleet_fec-eco3``
     - ``wellfleet_fec-compact-eco3``
   * - Setup, hold (sign-off)
     - +0.434, +0.111 ns
     - +0.522, +0.101 ns
   * - Scan shift setup, hold
     - +17.322, +0.111 ns
     - +17.063, +0.101 ns
   * - Clock insertion, skew at slow (own check, sign-off Liberty)
     - 2.240, 0.522 ns
     - 2.575, 0.505 ns
   * - Reset tree: fanout, depth, release at slow
     - 8, 14, 1.377 to 2.959 ns
     - 8, 7, 1.663 to 2.144 ns
   * - Recovery at slow, removal at fast
     - +7.710, +0.272 ns
     - +8.623, +0.271 ns
   * - Named nets, noise check
     - 0
     - 0
   * - Static drop at peak, at 1.25 times peak
     - 0.76%/0.81%, 0.95%/1.01%
     - 0.81%/0.98%, 1.02%/1.22%
   * - Worst strap at peak, at 1.25 times peak
     - 19.9%, 24.9%
     - 15.6%, 19.5%
   * - Power, sustained workload
     - 27.09 mW
     - 27.28 mW
   * - Cells added, nets routed again, cells moved
     - 22, 44, 0
     - 10, 33, 0
   * - Timed simulation, traffic slow and fast, scan slow and fast
     - pass (31 exempt), pass, pass, pass; 129, 141, 10, 5 s
     - pass (114 exempt), pass, pass, pass (3 exempt); 146, 122, 13, 6 s

The release of ECO 2's tree with its repeaters is 41 ps inside the bound on the sign-off's
parasitics (2.897 ns on the flow's). Its recovery slack fell from 8.405 to 7.710 ns, since the
repeaters lengthen the tree.

Hand-off
--------

.. code-block:: text

   handoff read-back: summary: func mode ... against build/signoff/wellfleet_fec-eco3, tolerance 0.005 ns: 343 compared, 338 within it, 5 inputs lower than the run's figure, 0 mismatched
   handoff read-back: summary: shift mode ... against build/signoff/wellfleet_fec-eco3, tolerance 0.005 ns: 349 compared, 344 within it, 5 inputs lower than the run's figure, 0 mismatched
   handoff read-back: summary: func mode ... against build/signoff/wellfleet_fec-compact-eco3, tolerance 0.005 ns: 384 compared, 356 within it, 28 inputs lower than the run's figure, 0 mismatched
   handoff read-back: summary: shift mode ... against build/signoff/wellfleet_fec-compact-eco3, tolerance 0.005 ns: 390 compared, 362 within it, 28 inputs lower than the run's figure, 0 mismatched
   handoff: the set is in build/handoff/wellfleet_fec-eco3, its 49 files listed with SHA-256 sums in manifest.txt
   handoff: the set is in build/handoff/wellfleet_fec-compact_eco3, its 49 files listed with SHA-256 sums in manifest.txt

The outputs' largest differences were 3.7, 3.5 and 2.5 ps (slow, typical, fast) in the functional
mode and 3.7, 3.6 and 2.5 ps in the shift mode on release 1.2's product, and 4.1, 3.5 and 2.3 ps in
both modes on the derivative. Inputs where a view gives more slack were within 2.7 and 3.4 ps.

Not run in the release: the kit's extra DRC rules, which passed on the first ECO 3 layouts
(eco3-2), and the timed simulation at the typical corner.
