release-8: release 1.6, the eight layouts with ECO 4 as the tape-out
====================================================================

A clean clone of commit a58d95f, placed beside the lock so that the lock check ran, with an empty
build folder and nothing else large on the machine, ran ``make signoff SIGNOFF_FLAGS=--release``
(14,069 s, 234 minutes) and then ``make handoff``. The run rebuilt the eight layouts,
signed off each with the release bars, ran the kit's extra DRC rules on both ECO 4 layouts, and ran every
own check, the shift workload with its power and drop and the timed simulation at three corners among
them, on the four ECO 3 and ECO 4 layouts.

.. code-block:: text

   signoff-main: SIGNOFF PASS wellfleet_fec: 31 passed; not applicable: frozen, rebuilt, levels
   signoff-eco1: SIGNOFF PASS wellfleet_fec-eco1: 31 passed; not applicable: rebuilt, levels, faults
   signoff-eco2: SIGNOFF PASS wellfleet_fec-eco2: 32 passed; not applicable: rebuilt, levels
   signoff-eco3: SIGNOFF PASS wellfleet_fec-eco3: 32 passed; not applicable: rebuilt, levels
   signoff-compact-eco3: SIGNOFF PASS wellfleet_fec-compact-eco3: 32 passed; not applicable: rebuilt, levels
   signoff-eco4: SIGNOFF PASS wellfleet_fec-eco4: 31 passed; not applicable: rebuilt, levels, faults
   signoff-compact-eco4: SIGNOFF PASS wellfleet_fec-compact-eco4: 31 passed; not applicable: rebuilt, levels, faults
   drc-eco4: full-drc-eco4: drc check pass, 862 rules, 0 markers, 3782.0 s in the check, 3786 s in all
   signoff-compact: SIGNOFF PASS wellfleet_fec-compact: 31 passed; not applicable: frozen, rebuilt, levels
   drc-compact-eco4: full-drc-compact-eco4: drc check pass, 862 rules, 0 markers, 3149.2 s in the check, 3154 s in all
   jobs: out-of-memory kills before the run: {'kernel': 2, 'container': 0}
   jobs: out-of-memory kills after the run: {'kernel': 2, 'container': 0}
   jobs: PASS: 28 of 28 jobs passed, table in build/jobs/summary.tsv

The kernel counted 2 out-of-memory kills before the run, both from rehearsals (``runs/eco4-1.rst``), and 2 after it. The container sets no memory limit, so the budget was the memory available, 46.4 GB.

ECO 4's final DEFs and GDS files in the run equal those of the rehearsal build byte for byte, and ECO
3's final GDS files equal release 1.4's recorded sums (``make gds-sums``).

Jobs
----

Each peak is the proportional memory of the job's process tree, against the peak that the job list gave
(reserved with 5% more).

.. list-table::
   :header-rows: 1

   * - Job
     - Minutes
     - Peak (GB)
     - Listed (GB)
   * - layout-final, -eco1, -eco2, -eco3, -eco4
     - 2.2, 1.6, 1.3, 9.4, 0.7
     - 1.6, 1.7, 1.2, 1.3, 1.6
     - 1.6, 1.7, 1.2, 1.4, 2.5
   * - layout-compact, -compact-eco3, -compact-eco4
     - 2.6, 4.9, 0.7
     - 1.7, 1.5, 1.6
     - 1.7, 1.6, 2.5
   * - signoff-eco3, -compact-eco3
     - 34.1, 34.0
     - 17.3, 17.1
     - 17.9, 18.3
   * - shift-eco3, -compact-eco3
     - 16.4, 14.8
     - 1.8, 1.7
     - 2.1 each
   * - signoff-eco4, -compact-eco4
     - 34.2, 37.2
     - 20.6, 19.4
     - 20.6, 22.5
   * - drc-eco4, drc-compact-eco4
     - 63.2, 52.6
     - 17.9, 16.0
     - 17.5 each
   * - signoff-main, -eco1, -eco2, -compact
     - 34.4, 32.5, 38.6, 38.5
     - 17.1, 17.9, 17.6, 17.7
     - 18.3 each
   * - checks-eco3, -compact-eco3, -eco4, -compact-eco4
     - 35.6, 33.2, 53.5, 46.3
     - 2.0, 1.8, 3.2, 2.6
     - 1.8, 1.8, 2.1, 2.1
   * - checks-main, -eco1, -eco2, -compact
     - 3.9, 5.8, 6.9, 6.2
     - 0.6, 0.6, 0.6, 0.6
     - 1.8 each

Four jobs went over their listed peak: checks-eco3 (2.0 GB) and drc-eco4 (17.9 GB) inside the 5% margin, and checks-eco4 (3.2 GB) and checks-compact-eco4 (2.6 GB) against 2.1 GB, whose shift-power solves hold the decaps' pins. The budget held every job back until it fitted, so with the ECO 4 sign-offs at about 20 GB and the full DRC at about 18 GB, at most two large jobs ran at a time.

Own checks
----------

Every own check passed on each layout. On the four ECO 3 and ECO 4 layouts these include the noise
check, the timed simulation at the slow, typical and fast corners with its faults and its runs without
checks, and the shift power with its calibration to the sign-off's functional figures.

.. list-table:: ECO 3 against ECO 4, from this run
   :header-rows: 1

   * - Figure
     - Main ECO 3
     - Main ECO 4
     - Derivative ECO 3
     - Derivative ECO 4
   * - Setup, hold (ns)
     - +0.434, +0.111
     - +0.434, +0.111
     - +0.522, +0.101
     - +0.522, +0.101
   * - Peak power, of it leakage (mW)
     - 27.09, 0.023
     - 27.18, 0.113
     - 27.28, 0.023
     - 27.35, 0.089
   * - Static drop at peak, VDD and VSS
     - 0.761%, 0.809%
     - 0.745%, 0.789%
     - 0.812%, 0.976%
     - 0.827%, 0.959%
   * - Worst supply EM at peak (own check)
     - 19.9%
     - 53.5%
     - 15.6%
     - 16.0%
   * - LVS instances
     - 326,982
     - 372,563
     - 202,486
     - 240,356
   * - Cells moved, added, nets routed again against the layout before
     - 0, 22, 44
     - 0, 0, 0
     - 0, 10, 33
     - 0, 0, 0
   * - Shift power, worst pattern (mW)
     - 27.13
     - 27.22
     - 27.66
     - 27.73

The main block's supply EM figure rose on one VDD Metal1 rail of the west band (``runs/eco4-1.rst``
and the power-grid note give what is known), and stays within 70%.

Hand-off
--------

``make handoff-eco4`` ran while the derivative's last jobs went on (123 s): the set's 49 files with their
sums, the read-back against the sign-off run at 5 ps in both modes (343 and 349 port-timing items
compared, 0 mismatched, outputs within 3.7 ps at the slow corner), and the IR and EM reports at peak and
1.25 times peak, whose drops equal the run's. ``make gds-sums-eco4`` then tied the full DRC's input, the
sign-off's input, the hand-off file and its manifest to one sum (19414e6e...6b7), with the two checked
copies equal but for the dates of 56 headers, and ``make gds-sums-eco3`` and ``gds-sums-compact-eco3`` found
ECO 3's sign-off GDS files at release 1.4's sums.
``make handoff-compact_eco4`` (111 s) built the derivative's set in the same way (384 and 390 items
compared, 0 mismatched, outputs within 4.1 ps), and ``make gds-sums-compact-eco4`` tied its files to one sum
(13c70473...2d52), the checked copies equal but for the dates of 59 headers.
After the run, ``make handoff`` (190 s) built both sets again with their read-backs passing and ended
with ``gds-sums: PASS`` for all four ECO 3 and ECO 4 layouts.

Not covered
-----------

Dynamic drop, and so the decaps' effect on it, is not analysed. The decap trial and the shortfall are
in ``runs/eco4-1.rst``.
