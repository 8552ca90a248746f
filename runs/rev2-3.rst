rev2-3: revision 2's first whole sign-off
=========================================

Revision 2's layout was built with ``make rev2`` from the flow and RTL of rev2-2, and gave the same
figures at every stage. ``make rev2-signoff-command SIGNOFF_FLAGS="--release -j 8"`` then ran the
sign-off command with ``signoff/wellfleet_fec_rev2.toml``, completed with the main block's locked
limits, release 1.0's and ECO 3's entries, and faults on revision 2's paths. The run took 77 minutes
and ended in SIGNOFF FAIL on five checks: two entries of the configuration failed crossings, power
and drop, two faults were not seen as caught, and the record had no row for revision 2. The layout itself passed every timing, layout and deck check, so no
stage of the flow was built again.

Failing items
-------------

.. code-block:: text

   FAIL  crossings    8 of 9 items passed, 275 s
           fail reset/rst_n: rst_n to u_clk_reset_sync.first_stage: logic between stage 1 (u_clk_reset_sync.first_stage)
           and u_clk_reset_sync.second_stage takes u_memory_test.phase[0], u_memory_test.phase[1], u_memory_test.phase[2]
   ERROR power        0 of 1 items passed, 301 s
           error run: power.workload is plusargs, or one of the bench's runs: ... test=sustained,cases=cases, ...
   ERROR ir           0 of 1 items passed, 301 s
   FAIL  faults       9 of 11 items passed, 1041 s
           fail delay_cell_in_clock_branch: the command exited with 2 and did not print 'FAIL: clk skew'
           fail rails_cut_from_straps: the command exited with 0 and did not print 'FAIL: VDD Metal1 at'
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for wellfleet_fec-rev2: run once with --record, and commit it

The data path's reset synchronizer ``u_clk_reset_sync`` holds its second stage low while a memory test
runs, through the controller's ``phase`` register, so that the data path leaves a test as it leaves a
reset. The crossing check allows such a gate only where the entry names it. The synchronizer now has
an entry of its own with ``gated_by = ["u_memory_test.phase"]``, and the control's synchronizer
``u_control_reset_sync`` stays in the plain ``rst_n`` entry with ``u_ack_reset_sync``. The second
message of the same item, that the second stage feeds 1,941 flip-flops, came from the same cause and
went with it.

The power workload named the sustained run by its plusargs with the path of the vectors, and the
command names each run by the last part of each argument (``test=sustained,cases=cases``). The
drop check had no power to solve with.

The fault ``delay_cell_in_clock_branch`` was caught, but the clock-tree check names the insertion
delay ahead of the skew, ``FAIL: clk insertion delay 3.233 ns; clk skew 0.980 ns``, so the fault now
expects ``clk skew``. The fault ``rails_cut_from_straps`` cut 1,044 ``VDD`` rail vias between x =
2900 and 3450 um, as on release 1.0, and the worst ``VDD`` Metal1 current rose from 46.2% to 62.0% of
the DC limit, below the 70% bar. The static drop of that solve rose from 1.151% to 1.841%, which the
grid-current check reports but does not judge. The decap cells fill every free site of revision 2,
and the solve joins each cell's supply-pin rectangles through one node, so their Metal1 carries
current across the cut rails, as the ``tool:`` row of ECO 4's grid check records.

No row for revision 2 could be written by a release run, which refuses ``--record``. A run with
``--only crossings,power,ir,bench,size,placement,slack,exceptions,constrained,sdc,goals --record``
on the same layout wrote 17 figures to ``runs/signoff.csv`` and passed every item it ran:

.. code-block:: text

   PASS  crossings    10 of 10 items passed, 37 s
   PASS  power        4 of 4 items passed, 366 s
           pass total: 28.51 mW on the run test=sustained,cases=cases, mode func, corner typ_1p20V_25C
   PASS  ir           2 of 2 items passed, 1549 s
           pass drop/VDD: 0.73475 % (at most 1.6), 8.82 mV at u_freq_deint.u_symbol_ram.u_macro (317.524, 1354.46)
           pass drop/VSS: 0.76675 % (at most 1.6), 9.2 mV at _18173_ (2831.63, 612.112)
   N/A   record       17 figures were written to runs/signoff.csv, not compared

The wire length comes from the routing check, which that run left out, so it has no row yet.

Figures
-------

.. list-table:: Timing on the sign-off's parasitics (worst slack, ns)
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
     - Recovery
     - Removal
   * - func, slow
     - +0.297
     - +0.345
     - +7.882
     - +0.639
   * - func, typical
     - +3.560
     - +0.182
     - +9.123
     - +0.369
   * - func, fast
     - +4.416
     - +0.073
     - +9.758
     - +0.225
   * - shift, slow
     - +17.830
     - +0.345
     - n/a
     - n/a
   * - shift, typical
     - +18.534
     - +0.182
     - n/a
     - n/a
   * - shift, fast
     - +18.944
     - +0.073
     - n/a
     - n/a

The worst setup path is the read of ``u_line_ram2`` bit 7 into the capture register, and the worst
hold path runs from a line pointer to the scan input of ``u_time_deint.access_last``, as in rev2-2.

.. list-table:: Sign-off and own-check figures
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - Power at the sustained run's peak, typical
     - 28.51 mW (9.84 mW in the macros)
     - n/a
   * - Static drop at peak, ``VDD`` and ``VSS``
     - 0.735% and 0.767%
     - 1.6%
   * - Static drop at 1.25 times peak, ``VDD`` and ``VSS`` (grid check)
     - 0.918% and 0.958%
     - 2%
   * - Worst supply current, ``VDD`` Metal1 rail at y = 1485.5 um (grid check)
     - 48.8% of the DC limit at peak, 61.0% at 1.25 times
     - 70%
   * - Worst strap or via above Metal1 (grid check)
     - 5.0% (``VSS`` Via1 to Via4)
     - 70%
   * - ``clk`` insertion delay and skew, slow
     - 2.724 ns, 0.408 ns
     - 3.0 ns, 0.6 ns
   * - Macro clock pins against the register leaves, slow
     - 0.226 ns early
     - 0.3 ns planned
   * - Reset release behind ``u_clk_reset_sync``, slow and fast
     - 2.474 ns and 1.090 ns, fanout 8, 11 levels
     - 3.0 ns, fanout 8
   * - Reset release behind ``u_control_reset_sync``, slow and fast
     - 2.791 ns and 1.101 ns, fanout 8, 13 levels
     - 3.0 ns, fanout 8
   * - DRC (590 rules, without the extra rules) and router checker
     - 0 and 0
     - 0
   * - LVS
     - 14 of 14 items passed
     - n/a
   * - Coverage, lines and branches
     - 99.40% and 99.16%
     - 90%
   * - Mutants, all and control
     - 29 of 30 and 20 of 20
     - 26 of 30 and 14 of 20

The grid check's worst Metal1 figure lies on the rail that ECO 4's ``tool:`` row names, where the
solve bridges the rail through the decaps' Metal1 fingers. It is within the bar here, so it is not
listed.

Own checks
----------

``make rev2-own-checks`` ran every check of ``REV2_OWN_CHECKS`` on the first whole run's parasitics.
The grid current and the shift power read the drop of the partial run, since the whole run had none.
The shift-mode hold and reset timing of ``make rev2-signoff-checks`` ran on the whole run's parasitics.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - utilization
     - PASS
     - 53.28% (53 +- 1), outline 1.4004 (1.4 +- 0.01)
   * - clock_tree
     - PASS
     - ``clk`` 2.724 ns and 0.408 ns at slow, ``cfg_clk`` 2.473 ns and 0.004 ns
   * - power_grid
     - PASS
     - 48.8% on Metal1, 5.0% above it, taps 23.556 mA a rail
   * - tm2_spacing
     - PASS
     - nearest 5.000 um
   * - four_state
     - PASS
     - three cases, each with a whole memory test, no X or Z
   * - scan_shift
     - PASS
     - eight chains of 772 and 773 flops
   * - reset_tree
     - PASS
     - both trees within 3.0 ns and fanout 8
   * - noise
     - PASS
     - no net ahead of a set or reset pin named, func and shift, slow and fast
   * - gls
     - PASS
     - six runs, each violation inside an ``rst_n`` window, the hold and both setup faults and both runs without checks failing as they must
   * - shift_power
     - PASS
     - calibration within 0.001% of the sign-off's power and 0.63% of its drop, four windows 21.43 to 22.79 mW, the worst drop 0.623% (``VDD``) and 0.665% (``VSS``), Metal1 20.6%
   * - shift hold, reset timing
     - PASS
     - shift hold +0.0729 ns at fast, removal +0.2247 ns at fast, recovery +7.8821 ns at slow

.. code-block:: text

   reset_tree: the tree behind u_clk_reset_sync
   reset_tree: func slow: release from 1.811 ns at u_time_deint.g_pointer[45].stored[4]$_DFF_PP0_/RESET_B to 2.474 ns at u_viterbi.u_metric_bank.path_metric[106]$_DFF_PP0_/RESET_B after that edge (at most 3.00)
   reset_tree: the tree behind u_control_reset_sync
   reset_tree: func slow: depth 13 levels (not bounded), largest fanout 8 on rebuffer3727 (at most 8)
   reset_tree: func slow: release from 0.991 ns at u_memory_test.last_macro[1]$_DFFE_PP0P_/RESET_B to 2.791 ns at u_cfg_reset_to_clk.first_stage$_DFF_PP0_/RESET_B after that edge (at most 3.00)
   gls traffic slow: 303 violations in the design, 0 outside the exemptions
   gls traffic fast: 2 violations in the design, 0 outside the exemptions

The control's tree behind ``u_control_reset_sync`` is no planned tree. The timing repairs built it, 50
buffers in 13 levels for 179 reset pins, and it releases 0.209 ns inside the bound.

Mutants
-------

The one survivor is release 1.0's traceback: bit 4 of the constant in ``issued < 8'd192``
(``rtl/viterbi_traceback.sv``, line 31), which lets the traceback make up to 208 reads of a block.
A test that tells 192 from 208 reads would have to watch the survivor RAM's addresses, which the
bench cannot see from the ports, so it is listed and not written. Thirty-one mutants were set aside by
the command's rule (idle RAM pins, unused reads, scan mode) and redrawn.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Check
     - Whole run (release)
     - After the fixes
   * - crossings
     - FAIL, 8 of 9
     - PASS, 10 of 10 (partial run)
   * - power, ir
     - ERROR
     - PASS, 28.51 mW, 0.767% worst drop (partial run)
   * - faults
     - FAIL, 9 of 11
     - 11 of 12 in a run of ``--only faults``; the scan-test fault was caught but printed the macro's enable, which it now expects
   * - record
     - ERROR, no row
     - 17 figures recorded, wire length not yet

Not run
-------

No second whole ``--release`` run was made after the fixes, so revision 2 is not signed off. The
configuration as committed has been seen to pass crossings, power and drop in the partial run and its
faults in a run of ``--only faults``, but never in one run with every other check. The record lacks
the wire length until a run with the routing check records it.

The fault ``macro_accessed_in_scan_test`` and the own check ``shift_power`` need the shift access
check and the shift simulation's random start of the SRAM read registers, which come with revision
2's power rules (``rev2_power.mk``). Both ran here with those files copied into the work tree before
the rules landed. Without them the shift workload failed on 720 unknown memory output pins in every
window.

Every figure here belongs to the layout of rev2-2. Run rev2-4 has since moved each SRAM's
``A_BIST_CLK`` onto the macro branch, so the next whole run judges a new layout.

The kit's extra DRC rules were not run on revision 2's GDS, which a release of over 10,000 cells
leaves out. The macros' clock pins stand 0.226 ns ahead of the register leaves at the slow corner,
against the plan's 0.3 ns, which no check bounds. Hold at the fast corner is +0.073 ns on the
sign-off's parasitics, against +0.102 ns in the flow's own reports.
