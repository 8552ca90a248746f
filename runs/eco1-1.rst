eco1-1: bringing the new lookup into the routed layout
======================================================

ECO 1 replaces the placeholder carrier randomization table with the standard's Mode 3 table. The
patched RTL was synthesized with the release flow's script, and the fan-in cone of
``u_freq_deint.position`` was copied into release 1.0's final database by register name. These
runs, on the uncommitted scripts that became commits 38abe63 and 9086c2a, decided how the new
cells are placed and repaired. Each was judged at the routed ECO layout with the flow's own
extraction, and the first one also by a whole sign-off run.

The cone
--------

Synthesis of the patched RTL gave 21,121 cells against release 1.0's 20,572. The changed
registers are ``u_freq_deint.position[8:0]``, whose enable is a multiplexer in front of each data
pin, so their cone also holds the enable logic that reaches the ports ``cell_valid`` and
``cell_first``.

.. code-block:: text

   eco1_cone: 9 registers, 883 cells, 42 register pins and 2 ports at its inputs
   eco1_patch: the old cone has 361 cells
   eco1_patch: 883 cells added, 289 removed, 72 of the old cone kept
   eco1_patch: 942 nets change their pins

The 72 kept cells of the old cone also drive logic outside it. The two ports are taken after
their input buffer and delay cell, so that each port still drives one cell.

Placement of the new cells
--------------------------

.. list-table::
   :header-rows: 1

   * - Try
     - Start of the new cells
     - Result
   * - 1
     - Mean of the neighbouring pins, in a loop that counted the new cells at the origin
     - Legalized 100 to 1,900 um from the registers. Routed with no violation, but the lookup path
       had 0.388 ns of setup slack, and the sign-off run failed electrical: 4 register outputs
       drove 9 or 10 loads against the limit of 8. Repairing those fanouts with the same
       placement left -0.197 ns at the slow corner.
   * - 2
     - Mean of the changed registers, then relaxed toward each cell's neighbours
     - Legalized beside the registers, in the full rows between the frequency deinterleaver's
       macro and delay-line macro ram1. Global route of the 942 nets left an overflow of 4,855
       (GRT-0232) and stopped.
   * - 3
     - The nearest 200 um window whose fill cells add up to 2.5 times the cone's area
     - The free area there is in gaps of a few sites. 675 cells were legalized over 12 rows away,
       up to 319 um.
   * - 4
     - The nearest empty square that holds the cone at a density of 0.35, the cells spread over
       it in columns by their relaxed positions
     - A 150 um square at (310, 1060) um, 204 um from the start. Largest legalization move
       9.3 um, global route without overflow, 3 router violations cleared in the next passes, no
       antenna fault.

Try 4 is the committed step (``ECO1_PLACE_DENSITY`` and ``ECO1_PLACE_BIN`` in ``eco.mk``).
``runs/eco1.png`` shows the square below the frequency deinterleaver's macro.

Repair
------

The repair step runs ``repair_design`` and setup and hold repair on the extracted wires without
moving cells. Its first version let the repair size any cell, and the sign-off run on that layout
failed the frozen placement.

.. code-block:: text

   FAIL  frozen       9 of 10 items passed, 234 s
           fail placement: 2 changes: rebuffer5669 (was 1185.12 884.52 R0, is 1185.12 880.74 MX),
           rebuffer5868 (was 1183.68 997.92 MY, is 1183.68 994.14 R180)

Both are buffers of the reset tree that the repair sized up for crosstalk, which then found no
room among the locked cells. Every cell outside the ECO is now untouchable during the repairs.
The repair then added 4 fanout buffers on the ``u_freq_deint.carrier`` outputs and 5 slew buffers,
and sized none of the old cells.

.. list-table::
   :header-rows: 1

   * - Flow figure, extracted, slow corner
     - Release 1.0
     - Try 1
     - Try 4
   * - Setup WNS, func
     - 0.359 ns
     - 0.349 ns (-0.197 ns after the fanout repair)
     - 0.358 ns
   * - Setup slack into ``u_freq_deint.position``
     - not reported
     - 0.388 ns
     - 1.924 ns
   * - Hold WNS, slow / fast
     - 0.338 / 0.100 ns
     - 0.338 / 0.100 ns
     - 0.338 / 0.100 ns
   * - Clock insertion / skew
     - 2.103 / 0.483 ns
     - 2.103 / 0.483 ns
     - 2.102 / 0.483 ns

The bench tells the tables apart
--------------------------------

Release 1.0's vectors were run once through the patched RTL with the sign-off command's bench
check (``--only design,bench``, the patched bench with its ``+cases`` argument left out). Every
run failed:

.. code-block:: text

   FAIL  bench        0 of 12 items passed, 75 s
           fail run/test=qpsk_r12_i0: BENCH FAIL qpsk_r12_i0: 8 errored packets, expected 0
           fail run/test=noisy: BENCH FAIL noisy: 31 errored packets, expected 8
           fail run/test=sustained: BENCH FAIL sustained: 8 errored packets, at most 0 expected
           fail run/test=registers: BENCH FAIL registers: STATUS 0030 shows no byte lock while packets flow

In the first such run, with release 1.0's bench, 11 of 12 runs failed and the sustained run
passed although all 8 of its packets were flagged as errored. That run measured the decoding rate
and the peak-power window but did not judge the packets. The patched bench now checks them at the
end of the sustained run, and the run above fails on them. Release 1.0's own bench keeps the
weakness, because the frozen design's tests stay as they are.

The unit bench of the frequency deinterleaver checks all 384 lookups against the patched model's
table and the entries P[0] = 62, P[1] = 13, P[2] = 371 and P[383] = 51. With the placeholder
lookup module in place of the patched one it failed, and it failed on a table file that does not
exist.
