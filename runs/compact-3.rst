compact-3: the derivative's sign-off
====================================

The derivative's final layout of commit d67c0d5 was signed off once with ``--record``, which wrote
its row of runs/signoff.csv, and again in the release run (release-5). The figures here are from
the recording run, its own checks and ``make shift-hold reset-timing`` on it. The release run
rebuilt the same layout and gave the same figures (release-5).

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          14 of 14 items passed
   PASS  goals        5 of 5 items passed
   FAIL  faults       5 of 7 items passed
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=21107 die_area_um2=8.4081e+06 core_area_um2=8.0522e+06 power_mw=27.281
            setup_slack_ns=0.5218 hold_slack_ns=0.10049

Two faults could not run in the project's copy. The grid fault's clean run read the activity of
the sign-off run, which the copy does not hold, and the clock fault's slow leaf took the insertion
delay over its bound too, so the check's message began with that miss. Commit 62c1fa3 solves the
grid fault's copy at the default activity, as release 1.0's does, and looks for the skew miss
anywhere in the message. A run of the faults alone then caught all seven (213 s).

.. list-table:: Own checks and timing beside the sign-off
   :header-rows: 1

   * - Check
     - Result
   * - Utilization
     - 65.00% (target 65), die ratio 1.0000
   * - Clock tree, slow corner
     - insertion 2.596 ns, skew 0.452 ns, macros 0.306 ns ahead of the registers' mean
   * - Clock tree, typical and fast
     - insertion 1.705 and 1.196 ns, skew 0.324 and 0.252 ns
   * - Reset tree, slow corner
     - 5 deep, largest fanout 8, release 1.671 to 2.044 ns after the synchronizer's edge
   * - Grid current
     - drop at 1.25 times peak 1.015% VDD, 1.220% VSS; worst strap 19.5% of its limit
   * - TopMetal2 spacing
     - nearest neighbour of a wide line 5.000 um
   * - Scan shift and four-state simulations
     - pass
   * - Recovery, slow; removal, fast
     - +8.803 ns; +0.269 ns (``cfg_clk`` domain), +0.565 ns through ``u_clk_reset_sync``
   * - Shift-mode hold, fast
     - +0.101 ns, the register port's input ``cfg_wdata[5]``
   * - Slew at the clock roots, slow
     - 0.099 ns at ``clkbuf_0_clk`` and ``macro_clock_root``

The flow's final report gave +0.455 ns of setup and +0.101 ns of hold on the flow's extracted wires,
against the sign-off's +0.522 and +0.100 ns, so with the sign-off's cell Liberty the flow's setup
reads 0.067 ns low and its hold within 1 ps.
