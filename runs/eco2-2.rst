eco2-2: ECO 2's sign-off
========================

ECO 2's final layout, built from commit 40f40de, was signed off in the release run release-4 with
``signoff/wellfleet_fec_eco2.toml`` and the release bars: ``SIGNOFF PASS wellfleet_fec-eco2: 32
passed; not applicable: rebuilt, levels``, with faults 5 of 5 and the record 20 of 20. Every own
check passed on the layout, and ``make shift-hold`` and ``make reset-timing`` ran on the run's
parasitics. The figures before are release 1.1's from the same release run (its ECO 1
configuration), and the reset tree's before those of the own check on release 1.1's layout and
parasitics, run by hand, since release 1.1's checks have no reset-tree check.

The change
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured
     - Bound
   * - Cells added
     - 321 (2 clock entry buffers, 8 input buffers, 311 reset buffers)
     - at most 328
   * - Cells removed
     - 379 (the reset chain)
     - listed under ``except``
   * - Cells resized, cells moved
     - 0, 0
     - at most 0 moved
   * - Nets routed again
     - 878
     - at most 970
   * - Frozen: ports, logic, pins, pin order, outline, placement, TopMetal1, TopVia2, TopMetal2
     - 10 of 10 unchanged
     - unchanged

Clock tree
----------

From the own clock-tree check, macro clock pins included, functional mode (the shift mode gives
the same figures):

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion, before / after (ns)
     - Skew, before / after (ns)
     - Macros ahead, before / after (ns)
     - ``cfg_clk`` insertion, before / after (ns)
   * - slow
     - 2.185 / 2.254
     - 0.514 / 0.515
     - 0.282 / 0.286
     - 1.884 / 1.957
   * - typ
     - 1.435 / 1.485
     - 0.334 / 0.335
     - 0.178 / 0.180
     - 1.191 / 1.235
   * - fast
     - 1.019 / 1.059
     - 0.241 / 0.242
     - 0.114 / 0.115
     - 0.816 / 0.847

The sign-off's mean register arrival of ``clk`` moved by +0.067, +0.048 and +0.038 ns at the slow,
typical and fast corners, and that of ``cfg_clk`` by +0.070, +0.043 and +0.030 ns. The slew at the
two roots behind the ``clk`` pin fell from 0.0990 and 0.0980 ns to 0.0688 and 0.0675 ns at the
slow corner, and from 0.0523 and 0.0506 ns to 0.0437 and 0.0419 ns at the fast one.

Shift-mode hold between the clocks
----------------------------------

``make shift-hold``, worst hold path of each crossing, in ns:

.. list-table::
   :header-rows: 1

   * - Crossing
     - Slow, before / after
     - Fast, before / after
   * - Held address (``held_addr[3]`` to ``u_registers.pending``)
     - 1.0788 / 1.0738
     - 0.3246 / 0.3125
   * - Write flag (``held_write``)
     - 0.8361 / 0.8294
     - 0.2482 / 0.2342
   * - Write data (``held_wdata[6]``)
     - 0.7003 / 0.6983
     - 0.2077 / 0.1967
   * - Request level (``req_level``)
     - 0.8549 / 0.8481
     - 0.2795 / 0.2670
   * - Acknowledge level (``ack_level``)
     - 1.0766 / 1.0698
     - 0.4569 / 0.4625
   * - Read data (``held_rdata[10]``)
     - 0.9451 / 0.9359
     - 0.3896 / 0.3943
   * - ``scan_out[7]`` (from ``held_wdata[5]``)
     - 1.1117 / 1.1149
     - 0.3594 / 0.3517

Every crossing moved by 14 ps or less, since ``cfg_clk`` was delayed with ``clk``. The worst three
shift-mode hold paths overall are scan paths inside the ``clk`` domain: 0.3693, 0.3716 and 0.3766 ns
at the slow corner (0.3681 before, on ``cfg_write``) and 0.1115, 0.1138 and 0.1147 ns at the fast one
(0.1134 before).

Reset tree
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Buffers between ``u_clk_reset_sync`` and the 2,011 reset pins
     - 379
     - 311
   * - Depth (at most 6)
     - 33
     - 6
   * - Largest fanout (at most 8)
     - 8
     - 8 (``reset_trunk``)
   * - Latest release after the synchronizer's clock edge, slow (at most 3.0 ns)
     - 8.035 ns
     - 2.291 ns
   * - The same, fast
     - 3.149 ns
     - 1.107 ns

The own check times with the kit's cell Liberty. ``make reset-timing``, functional mode, worst
three of each check over every reset pin (the two removal leaders are in the ``cfg_clk`` domain,
which ECO 2 left alone), and the worst through ``u_clk_reset_sync``:

.. list-table::
   :header-rows: 1

   * - Check, corner
     - Before (ns)
     - After (ns)
   * - Recovery, slow
     - 2.6692, 2.6693, 2.6701
     - 8.4047, 8.4061, 8.4063
   * - Removal, slow
     - 0.7548, 0.7551, 0.7660
     - 0.7547, 0.7551, 0.7660
   * - Removal through ``u_clk_reset_sync``, slow
     - 1.0388
     - 1.2141
   * - Recovery, fast
     - 7.8117, 7.8117, 7.8120
     - 9.8334, 9.8337, 9.8338
   * - Removal, fast
     - 0.2716, 0.2717, 0.2719
     - 0.2716, 0.2717, 0.2719
   * - Removal through ``u_clk_reset_sync``, fast
     - 0.3801
     - 0.4594

The shift mode holds ``rst_n`` inactive by case analysis, so it has no recovery or removal check.

Timing, power and the grid
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Setup, worst over modes and corners
     - +0.425 ns
     - +0.432 ns
   * - Hold, worst over modes and corners
     - +0.113 ns
     - +0.111 ns (shift mode, fast, a scan path)
   * - Peak power, sustained workload
     - 27.06 mW
     - 27.09 mW
   * - Static drop at peak, VDD and VSS
     - 0.760%, 0.808%
     - 0.761%, 0.809%
   * - Static drop at 1.25 times peak
     - 0.951%, 1.010%
     - 0.952%, 1.011%
   * - Worst strap or via at peak (1.25 times)
     - 19.9% (24.9%)
     - 19.9% (24.9%)
   * - Router violations, DRC, LVS
     - 0, clean, clean
     - 0, clean, clean

The ECO's own timing on its extraction, with the sign-off's Liberty, gave setup +0.422 ns and hold
+0.115 ns, 10 ps below and 4 ps above the sign-off's.

Views against the run
---------------------

``make handoff`` built release 1.2's views from this run, and the read-back passed at a tolerance of
10 ps: 343 port figures compared, 340 within it, 3 inputs lower than the run's figure, none
mismatched.

.. list-table::
   :header-rows: 1

   * - Largest difference
     - Release 1.1 (release-3)
     - Release 1.2
   * - Inputs, view above the run
     - 20.6 ps slow, 14.7 typ, 10.5 fast
     - 2.8 ps slow, 2.5 typ, 1.9 fast
   * - Outputs, either way
     - 22.4 ps slow, 18.1 typ, 13.1 fast
     - 9.2 ps slow, 5.0 typ, 3.5 fast
   * - Inputs, view below the run
     - 38.8 ps slow, 28.1 typ, 21.5 fast
     - 108 ps slow, 17.6 typ, 13.5 fast

The outputs miss the 5 ps aimed for at the slow corner: ``scan_out[5]`` by 9.2 ps, ``cell_ready`` 8.6,
``scan_out[4]`` 8.6, ``scan_out[2]`` 6.8 and ``scan_out[3]`` 5.3, all with the view giving less slack.
Output pins have buffers beside them, so the pin nets are short. A view's delay tables keep output
loads of 2.3 and 39 fF, and the run's 10 fF load (12.3 fF with the pin) lies between them. Timed
flat at loads of 0, 10 and 36.7 fF, ``scan_out[5]``'s slack at 10 fF lies 6.7 ps above the straight
line between the other two, which accounts for most of its difference. The item stands in
``signoff/pending``.

The 108 ps below the run is ``cell_valid``'s hold at the slow corner. The run's figure there (1.127
ns) is another endpoint's: the port's own worst hold path, timed flat with the run's Liberty and
parasitics, has 1.046 ns, 27 ps above the view's 1.019 ns. The read-back keeps such inputs apart,
since the view is on the safe side.
