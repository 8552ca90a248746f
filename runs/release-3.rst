release-3: release 1.1
======================

Release 1.1 was built from a clean checkout of commit b8a7bf3, placed beside the locked limits so
that the lock check ran, with an empty build folder:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release      63 minutes
   make handoff                              47 seconds

``make signoff`` built release 1.0's layout from synthesis, applied ECO 1 to it, and ran the
sign-off command and the own checks on each. The DEFs of both layouts are byte for byte those of
eco1-2 and release-2, so the ECO and release 1.0 rebuild exactly from the committed files.

.. code-block:: text

   SIGNOFF PASS wellfleet_fec: 31 passed; not applicable: frozen, rebuilt, levels
   own-checks: utilization PASS
   own-checks: clock_tree PASS
   own-checks: power_grid PASS
   own-checks: tm2_spacing PASS
   own-checks: four_state PASS
   own-checks: scan_shift PASS
   PASS  frozen       10 of 10 items passed, 278 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS wellfleet_fec-eco1: 31 passed; not applicable: rebuilt, levels, faults
   eco1 own-checks: clock_tree PASS
   eco1 own-checks: power_grid PASS
   eco1 own-checks: tm2_spacing PASS
   eco1 own-checks: four_state PASS
   eco1 own-checks: scan_shift PASS
   handoff read-back: summary: pins and ports, 107 items, 0 failed
   handoff read-back: summary: port timing at slow, typ, fast against build/signoff/wellfleet_fec-eco1,
     tolerance 0.025 ns: 344 compared, 341 within it, 3 inputs lower than the run's figure, 0 mismatched
   handoff read-back: PASS

Release 1.0's configuration caught all 8 of its planted faults. The ECO's configuration lists
none. The release bars leave out the kit's extra DRC rules, which passed on the same ECO layout
in eco1-2.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``wellfleet_fec`` (release 1.0)
     - ``wellfleet_fec-eco1`` (release 1.1)
   * - Setup / hold slack, worst over modes and corners
     - +0.425 / +0.113 ns
     - +0.425 / +0.113 ns
   * - Scan shift setup, slow corner
     - +17.340 ns
     - +17.340 ns
   * - Synthesized / placed cells, utilization
     - 20,558 / 30,250, 54.80%
     - 21,107 / 30,853, 54.85%
   * - Cells added, removed, resized, moved; nets routed again
     - n/a
     - 892, 289, 0, 0; 1,270
   * - Power, sustained workload's peak burst
     - 27.06 mW
     - 27.06 mW
   * - Static drop at peak, VDD / VSS
     - 0.761% / 0.808%
     - 0.761% / 0.808%
   * - Coverage, lines / branches; mutants, all / control
     - 99.6% / 99.2%; 29 of 30 / 20 of 20
     - 99.6% / 99.3%; 29 of 30 / 20 of 20
   * - Router violations, DRC, LVS
     - 0, clean, clean
     - 0, clean, clean

The hand-off's power reports, from the ECO's run, give the taps 3.432, 2.206, 3.013, 4.625 and
9.273 mA on VDD and 3.263, 2.998, 3.146, 6.452 and 6.688 mA on VSS at peak, and the worst strap or via at
19.86% of its DC limit at peak and 24.83% at 1.25 times peak (VDD's Metal1 rail along the symbol
buffer).

Shift-mode hold paths
---------------------

``make signoff`` ended with ``make shift-hold`` on the ECO's layout and this run's parasitics:

.. code-block:: text

   shift hold slow: 1 slack 0.3681 ns, cfg_write to u_cfg_port.held_write/D, scan input no
   shift hold slow: 2 slack 0.3792 ns, u_time_deint.g_pointer[81].stored[6]/Q to u_time_deint.access_pointer_next[0]/SCD, scan input yes
   shift hold slow: 3 slack 0.3851 ns, u_time_deint.g_pointer[16].stored[1]/Q to u_time_deint.g_pointer[17].stored[1]/SCD, scan input yes
   shift hold fast: 1 slack 0.1134 ns, u_time_deint.g_pointer[81].stored[6]/Q to u_time_deint.access_pointer_next[0]/SCD, scan input yes
   shift hold fast: 2 slack 0.1156 ns, u_time_deint.g_pointer[16].stored[1]/Q to u_time_deint.g_pointer[17].stored[1]/SCD, scan input yes
   shift hold fast: 3 slack 0.1176 ns, cfg_write to u_cfg_port.held_write/D, scan input no

Read-back of the timing views
-----------------------------

The largest differences between the views and the run were +0.021 / -0.039 ns on inputs and
0.022 ns on outputs at the slow corner, 0.010 / -0.022 ns and 0.013 ns at the fast corner. The
three inputs whose view gives more than 25 ps less slack than the run are counted apart by the
read-back, since a lower slack in the view is on the safe side. The difference on the main clock's ports comes from its 650 um unbuffered pin net,
which the views time from a ramp at the pin and the run from the port's driving cell. Derates and
pessimism removal were compared and apply alike.

Not run
-------

The kit's extra DRC rules (run in eco1-2 on the same layout), the density rules, dynamic drop,
and gate-level simulation with delays.
