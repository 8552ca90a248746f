Runs
====

Each row is one run of the flow on the RTL of the commit named. Timing is at the slow corner
(1.08 V, 125 C) with the func constraints, 5% derates and 0.35 ns setup uncertainty. Records of
the runs that decided something follow the table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cells
     - Utilization
   * - synth-n32
     - 4ac39e2
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 20,546 (19,460 without buffers and ties)
     - n/a
   * - synth-n16
     - 4ac39e2
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 19,515 (18,603 without buffers and ties)
     - n/a
   * - place-untimed
     - before 4ac39e2
     - detailed placement
     - -2.251
     - -181.95
     - not run
     - n/a
     - n/a
     - n/a
     - n/a
   * - place-1
     - 4ac39e2
     - detailed placement
     - +0.007
     - 0.000
     - not run (ideal clocks)
     - n/a
     - n/a
     - 27,926
     - 54.45%
   * - route-1
     - a20fa28
     - GDS
     - +0.312
     - 0.000
     - +0.056
     - 0
     - 0
     - 30,235
     - 54.8%
   * - signoff-1
     - 8e81642
     - whole sign-off
     - +0.449
     - 0.000
     - +0.064
     - 0
     - 0
     - 29,896
     - 54.77%
   * - grid-1
     - 70a93f9
     - sign-off groups power, ir, grid, routing, slack, macros
     - +0.414
     - 0.000
     - +0.037
     - 0
     - 0
     - n/a
     - n/a
   * - signoff-2
     - 146e24f
     - whole sign-off
     - +0.414
     - 0.000
     - +0.037
     - 0
     - 0
     - not kept
     - not kept
   * - signoff-3
     - e1f3792
     - whole sign-off, SIGNOFF PASS
     - +0.427
     - 0.000
     - +0.025
     - 0
     - 0
     - 29,902
     - 54.77%
   * - signoff-4
     - b1cb5bb
     - whole sign-off from a clean checkout, SIGNOFF PASS
     - +0.427
     - 0.000
     - +0.025
     - 0
     - 0
     - 29,902
     - 54.77%
   * - hold-margin
     - 2c1e28c without the eco stage
     - GDS
     - +0.359 (flow)
     - 0.000
     - +0.046 (flow)
     - 0
     - not run
     - n/a
     - n/a
   * - hold-eco
     - 2c1e28c
     - sign-off groups timing, routing, antenna, placement, clocks
     - +0.425
     - 0.000
     - +0.113
     - 0
     - not run
     - 30,250
     - 54.80%
   * - extra-drc-1
     - 2c1e28c
     - the kit's extra DRC rules on the final GDS
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
   * - signoff-5
     - 2c1e28c
     - whole sign-off, SIGNOFF FAIL on an unfinished fault entry, every other check passed
     - +0.425
     - 0.000
     - +0.113
     - 0
     - 0
     - 30,250
     - 54.80%
   * - record-1
     - 291bbd0
     - sign-off groups that give the recorded figures, with --record
     - +0.425
     - 0.000
     - +0.113
     - 0
     - not run
     - 30,250
     - 54.80%
   * - release-1
     - 4477191
     - whole sign-off with the release bars from a clean checkout, SIGNOFF PASS, and the hand-off set
     - +0.425
     - 0.000
     - +0.113
     - 0
     - 0
     - 30,250
     - 54.80%
   * - release-2
     - 75f1a0e
     - whole sign-off with the release bars from a clean checkout, SIGNOFF PASS, and the hand-off set (release 1.0)
     - +0.425
     - 0.000
     - +0.113
     - 0
     - 0
     - 30,250
     - 54.80%
   * - eco1-1, try 1
     - before 38abe63
     - ECO 1 routed, the new cells legalized far from the registers; fanout misses at sign-off
     - +0.349 (flow)
     - 0.000
     - +0.100 (flow)
     - 0
     - 0
     - 30,853
     - n/a
   * - eco1-1, try 2
     - before 38abe63
     - ECO 1 global route stopped, the new cells legalized in the full rows beside their registers
     - n/a
     - n/a
     - n/a
     - 4,855
     - n/a
     - n/a
     - n/a
   * - eco1-1, try 4
     - 38abe63
     - ECO 1 routed, the new cells spread over a free square at a density of 0.35
     - +0.358 (flow)
     - 0.000
     - +0.100 (flow)
     - 0
     - 0
     - 30,853
     - n/a
   * - eco1-2
     - 9086c2a
     - whole sign-off of the ECO's layout, SIGNOFF PASS, figures recorded
     - +0.425
     - 0.000
     - +0.113
     - 0
     - 0
     - 30,853
     - 54.85%
   * - release-3
     - b8a7bf3
     - whole sign-off of both layouts with the release bars from a clean checkout, SIGNOFF PASS for each, and release 1.1's hand-off set
     - +0.425
     - 0.000
     - +0.113
     - 0
     - 0
     - 30,853
     - 54.85%
   * - eco2-1
     - 40f40de
     - ECO 2 on release 1.1's layout, first whole sign-off (before the input buffers, extra DRC rules included): all checks passed but the record, not yet written
     - +0.432
     - 0.000
     - +0.111
     - 0
     - 0
     - 30,787
     - 54.88%
   * - eco2-2
     - 40f40de
     - ECO 2's final layout signed off in release-4, with the before and after figures
     - +0.432
     - 0.000
     - +0.111
     - 0
     - 0
     - 30,795
     - 54.88%
   * - release-4
     - 40f40de
     - whole sign-off of the three layouts with the release bars from a clean checkout, SIGNOFF PASS for each, and release 1.2's hand-off set
     - +0.432
     - 0.000
     - +0.111
     - 0
     - 0
     - 30,795
     - 54.88%
   * - compact-1
     - 65cddcd
     - the derivative's outline, bands and reset tree, judged at placement and the clock tree (setup at placement, ideal clocks)
     - -0.242
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 65.00% at the floorplan
   * - compact-2
     - 65cddcd, d67c0d5
     - the derivative's closure: SRAM Liberty, the macros' lead and the grid, on the flow's final report
     - +0.455
     - 0.000
     - +0.101
     - 0
     - 0
     - 30,929
     - 67.30%
   * - compact-3
     - d67c0d5
     - the derivative's recording sign-off run, all checks passed but two faults that could not run in a copy
     - +0.522
     - 0.000
     - +0.100
     - 0
     - 0
     - 30,929
     - 67.30%
   * - release-5
     - 1da60b3
     - whole sign-off of the four layouts with the release bars from a clean checkout, SIGNOFF PASS for each, and the hand-off sets of release 1.2 and the derivative (the derivative's figures)
     - +0.522
     - 0.000
     - +0.100
     - 0
     - 0
     - 30,929
     - 67.30%

   * - eco3-1
     - 532150a
     - release 1.2's reset tree with the noise cures on: the repair's chains (3.366 ns), a rebuilt tree (3.209 ns), ECO 2's tree with repeaters (2.897 ns), on the flow's final report
     - +0.424
     - 0.000
     - +0.115
     - 0
     - 0
     - 30,818
     - 54.88%
   * - eco3-2
     - 532150a, 6f98d63
     - the first sign-offs of both ECO 3 layouts, the noise check's miss on the sign-off's parasitics, and the rounds on OpenROAD's extraction (release 1.2's figures, ``--record`` run)
     - +0.434
     - 0.000
     - +0.111
     - 0
     - 0
     - 30,817
     - 54.88%
   * - gls-1
     - 532150a, 6f98d63
     - the timed gate-level simulation on four layouts, its fault and the reset assertion delays
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a

   * - release-6
     - 6da95df
     - whole sign-off of the six layouts with the release bars from a clean checkout, SIGNOFF PASS for each (ECO 2's run again alone after the out-of-memory killer stopped it), and release 1.4's two hand-off sets (release 1.2's product)
     - +0.434
     - 0.000
     - +0.111
     - 0
     - 0
     - 30,817
     - 54.88%

   * - gls-2
     - 448b087
     - the timed simulation at the slow, typical and fast corners on release 1.4's two netlists, the setup-window fault and the reset bounds
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - shift-power-1
     - e79cff3, c471d70
     - the scan shift workload on release 1.4's two netlists, its power and drop, and the calibration to the sign-off's functional figures
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - extra-drc-3
     - 38071df, 29460b9
     - the kit's extra DRC rules on both ECO 3 layouts' final GDS, 0 markers, and the GDS sums
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
   * - release-7
     - 29460b9
     - whole sign-off of the six layouts with the release bars from a clean checkout under one memory budget, SIGNOFF PASS for each, both full DRCs and every own check passing, no out-of-memory kill, and release 1.5's two hand-off sets
     - +0.434
     - 0.000
     - +0.111
     - 0
     - 0
     - 30,817
     - 54.88%
   * - decap-capacitance-1
     - e8bd750
     - the decap cells' capacitance and leakage between the supplies at three corners, from ngspice
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - eco4-1
     - 5fe489a to a58d95f
     - ECO 4 on both ECO 3 layouts: tile sizing, the spacing query, the trial without it, the rehearsal sign-offs and the measured peaks
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 30,817
     - 54.88%
   * - release-8
     - a58d95f
     - whole sign-off of the eight layouts with the release bars from a clean checkout under one memory budget, both full DRCs on ECO 4, every own check, and release 1.6's two hand-off sets
     - +0.434
     - 0.000
     - +0.111
     - 0
     - 0
     - 30,817
     - 54.88%
   * - power-basis-1
     - 6b1ce1c to 2d73bc8
     - the own check power_basis on the four tape-out layouts of release 1.6: SRAM power from counted reads and writes, the grid solved again with the cells' supply pins cut to their rails, and every release's drop and current on that solve
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - rev2-bench-1
     - b8415ff
     - revision 2's bench, fault runs and four-state runs on its first RTL, all passing, and each check failing on a bad input
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - rev2-1
     - 1b61349 (file list of fec5bb6)
     - revision 2 on release 1.1's RTL to GDS on release 1.0's floorplan, with the noise cures in six rounds and decap on every free site (the flow's extraction; the sign-off's gave +0.373 and +0.040)
     - +0.343
     - 0.000
     - +0.113
     - 0
     - 0
     - 30,975 (21,121 synthesized)
     - 54.91% (53.05% at the floorplan)
   * - rev2-2
     - bf3b2fc (file list of b8415ff)
     - revision 2 with the memory test to GDS, the noise cures in four rounds (the flow's extraction; the sign-off's gave +0.297 and +0.073)
     - +0.360
     - 0.000
     - +0.102
     - 0
     - 0
     - 32,006 (22,160 synthesized)
     - 55.21% (53.28% at the floorplan)
   * - rev2-gls-1
     - 582d6e4, 18a3f4d
     - the timed simulation on revision 2's routed netlist: release 1.x's cases at three corners, the memory test of the 256x64 at the slow and fast corners with the SRAMs' read arcs copied to ``A_BIST_CLK``, its stuck-bit and late-read faults, and the reset bounds
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - rev2-power-1
     - dc407f0 to 16b55c7 (layout of 2e64d74)
     - revision 2's own checks shift_access, memory_test_power and power_basis with their bad inputs, its shift workload and the decap figures, on the sign-off's parasitics, power and drop of its layout
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - rev2-drc-1
     - c85be28 (layout of 904c83c)
     - the kit's extra DRC rules on revision 2's final GDS under the job runner: 862 rules, 0 markers, 70 minutes, 25.0 GB at eight cores
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
   * - rev2-3
     - 2e64d74 (configuration of b165c3a)
     - whole sign-off of revision 2, SIGNOFF FAIL on the configuration, two faults and the record; crossings, power and drop passed after the fixes in a partial run
     - +0.297
     - 0.000
     - +0.073
     - 0
     - 0
     - 32,006 (22,146 synthesized)
     - 55.21% (53.28% at the floorplan)
   * - rev2-4
     - b73510b
     - revision 2 to GDS with each SRAM's ``A_BIST_CLK`` on its ``A_CLK``'s net at the end of the macro branch, the noise cures in 12 rounds (the flow's extraction; the clock check's skew at the slow corner is 0.620 ns, over 0.60)
     - +0.590
     - 0.000
     - +0.106
     - 0
     - 0
     - 31,668 (22,160 synthesized)
     - 55.16% (53.28% at the floorplan)
   * - gls-windows-1
     - 896efa6 to fb100d9
     - the timed simulation's reset windows traced from the netlist and ended at each synchronizer's release edge, exempt counts by reset and domain on revision 2 at three corners, and faults inside a ``cfg_rst_n`` window and after a release
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - rev2-5
     - 28208f4, bf8d93b
     - revision 2's layout with the test clock on the macro branch, signed off by the command without the release bars (29 of 31 checks; the record lacks the wire length, a fault's text corrected and the faults run again), and its own checks through the checks job of make signoff
     - +0.191
     - 0.000
     - +0.086
     - 0
     - 0
     - 31,980 (22,146 synthesized)
     - 55.24% (53.28% at the floorplan)
   * - own-checks-1
     - a1bedea to e40ee9b
     - own checks judged against pending rows by item and figure, open rows failing make signoff, the bridged-rail rows retried on sign-off 1.6d with both ECO 4 layouts rebuilt, and the rail-cut fault through rev2-own-checks and the checks job
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - count-pass-1
     - 46b8bc2, 1b8b1bd
     - revision 2's bench reads CORRECTED packet by packet in a count pass of noisy_stalls, catching a fault in the RS decoder's reported count; function checks and the 13 faults through the sign-off command
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a

Records
-------

.. toctree::
   :maxdepth: 1

   place-1
   signoff-1
   grid-1
   signoff-2
   signoff-3
   signoff-4
   hold-1
   extra-drc-1
   signoff-5
   handoff-1
   release-1
   release-2
   eco1-1
   eco1-2
   views-1
   release-3
   eco2-1
   eco2-2
   release-4
   compact-1
   compact-2
   compact-3
   extra-drc-2
   release-5
   eco3-1
   eco3-2
   gls-1
   release-6
   gls-2
   shift-power-1
   extra-drc-3
   release-7
   decap-capacitance-1
   eco4-1
   release-8
   power-basis-1
   rev2-bench-1
   rev2-1
   rev2-2
   rev2-3
   rev2-gls-1
   rev2-power-1
   rev2-drc-1
   rev2-4
   gls-windows-1
   rev2-5
   own-checks-1
   count-pass-1
