rev2-5: sign-off of revision 2 with the test clock on the macro branch
=======================================================================

``make rev2`` built revision 2's layout from the flow of commit 28208f4 in 16 minutes, on an empty
build folder. It is the layout of rev2-4 with the macro branch aimed 0.2 ns ahead of the registers,
each SRAM's ``A_BIST_CLK`` on its ``A_CLK`` net. ``make rev2-signoff-command`` then ran sign-off 1.6d
without the release bars, beside layout and partial sign-off runs of release 1.6's products, in
2 h 31 min. Its peak memory was not measured, since the job runner did not start it. The run ended in
SIGNOFF FAIL on two checks that the layout does not decide:

.. code-block:: text

   FAIL  faults       11 of 12 items passed, 1130 s
           fail macro_accessed_in_scan_test: the command exited with 2 and did not print 'u_viterbi.u_survivor_ram.u_macro has port_enable'
   FAIL  record       18 of 19 items passed, 0 s
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): wire_length_um
   SIGNOFF FAIL wellfleet_fec-rev2 (not signed off): 29 passed; failed: faults, record; not applicable: frozen, rebuilt, levels

The fault was caught. The shift-access check failed on the edited netlist with 157 to 180 port accesses
of the survivor RAM a window, but its first miss names the port accesses, so the expected text did not
match. With the text corrected, ``--only faults`` passed 12 of 12 in 1,145 s. Among them,
``bist_enable_with_access`` failed three runs of the own bench through ``make rev2-bench``, so the
fault is caught through the command. The record lacks the wire length, which only a run with
``--record`` through the routing check writes, so ``runs/signoff.csv`` was not changed.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - rev2-3 (layout of 904c83c)
     - rev2-5
   * - Setup WNS, func, slow (ns)
     - +0.297
     - +0.191
   * - Hold WNS, fast (ns)
     - +0.073
     - +0.086
   * - Shift setup WNS, slow (ns)
     - +17.830
     - +17.877
   * - Clock arrival at the registers, slow, and port skew (ns)
     - not read
     - 2.391, 0.131
   * - Power, sustained workload (mW)
     - 28.51
     - 28.40
   * - Static drop, VDD and VSS
     - not read
     - 0.728%, 0.779%
   * - Placed cells, utilization
     - not read
     - 31,980, 55.24%
   * - Routing, DRC (862 rules), LVS
     - clean
     - 0 violations, 0 markers, 362,060 instances matched

The worst setup path now starts at a 2048x64 delay-line SRAM, whose read takes 9.41 ns at the slow
corner. Its clock reaches the macro at 2.351 ns and the capture register, behind the read select's clock
gate, at 13.691 ns, one period later:

.. code-block:: text

   Startpoint: u_time_deint.u_line_ram3.u_macro
   Endpoint: u_time_deint.u_read_select.captured_data[63]$_DFF_P_
      2.3512 ^ u_time_deint.u_line_ram3.u_macro/A_CLK (RM_IHPSG13_1P_2048x64_c2_bm_bist)
     11.7630 v u_time_deint.u_line_ram3.u_macro/A_DOUT[63] (RM_IHPSG13_1P_2048x64_c2_bm_bist)
     12.8016   data arrival time
     13.6906 ^ u_time_deint.u_read_select.captured_data[63]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
      0.1905   slack (MET)

The sign-off's solve still bridges the rails through the decap cells' Metal1 fingers: its files give
the west-band ``VDD`` Metal1 rail at y = 1485.5 um 48.2% of the DC limit (own-checks-1).

Own checks
----------

``make signoff SIGNOFF_ONLY=checks-rev2`` then ran every own check of revision 2 on this run, with the
loop of own-checks-1 and the timed simulation of gls-windows-1, and the shift-mode hold and reset timing.
The job passed in 167 minutes, beside other runs, at a peak of 4.66 GB, over the job list's 3.5 GB:

.. code-block:: text

   checks-rev2: rev2 own-checks: PASS, 14 checks
   jobs: PASS: 1 of 1 jobs passed, table in build/jobs/summary.tsv
   jobs: partial run, so not signed off


.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - utilization
     - PASS, 53.28%, outline ratio 1.4004
   * - clock_tree
     - PASS, insertion delay 2.648 ns and skew 0.381 ns at the slow corner; macro clock pins 0.161 ns ahead of the registers' mean
   * - power_grid
     - PASS, worst the bridged ``VDD`` Metal1 rail at 48.2% (nothing failed under its row)
   * - tm2_spacing
     - PASS, nearest neighbour 5.000 um
   * - four_state
     - PASS, no X or Z, with a whole memory test
   * - scan_shift
     - PASS, eight chains of 772 and 773
   * - reset_tree
     - PASS, fanout 8; release 2.097 ns (data path, 7 levels) and 2.813 ns (control, 13 levels) after the synchronizer's edge at the slow corner
   * - noise
     - PASS, no net ahead of a set or reset pin named
   * - gls
     - PASS, 0 judged violations in six runs, every fault failing as it must; exempt counts as in gls-windows-1
   * - shift_power
     - PASS, worst window 22.93 mW, worst strap the bridged rail at 20.4%
   * - gls_memory
     - PASS, with the stuck-bit and late-read faults failing as they must
   * - shift_access
     - PASS, no macro enabled or accessed in four windows
   * - memory_test_power
     - PASS, worst step line RAM 6 step 11 at 36.83 mW (37.17 in rev2-power-1), drop 1.375% and 1.455% at 1.25 times, worst strap 22.5% (``VSS`` Metal1)
   * - power_basis
     - PASS, counted peak 31.82 mW (31.93 in rev2-power-1), drop 0.804% and 0.973% (1.005% and 1.217% at 1.25 times), worst strap 19.4% where the sign-off's files give the bridged rail 48.2%; worst shift window 22.93 mW, 0.632% and 0.735%, 8.4%

Not checked
-----------

The release bars, the sign-off command's peak memory and the full-DRC job were not run on this layout,
although the sign-off's own DRC ran the same 862 rules. The integration and power-grid notes keep
rev2-power-1's figures, from the layout before the test clock moved, which are slightly higher.
