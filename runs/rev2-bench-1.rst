rev2-bench-1: revision 2's bench on its first RTL
==================================================

Revision 2's bench was written from the interface document and the specification while its RTL was written, and
then run on the RTL as it landed. Every run passed on the RTL of commit c509613 with the interface change of
b8415ff: the twelve runs that the design file names, in the sign-off command and under ``make rev2-bench`` with
the macro pin rules bound, the two runs beyond them, the six fault runs with their 41 faults, and the three
four-state runs.

Faults of the bench
-------------------

The first runs failed on faults of the bench, not of the RTL. The macro pin rules counted the power-up's unknown
``rst_n`` as a reset and judged the macros from 19 ns, before the bench had driven the pin, and they took a test
stopped by ``rst_n`` for a test port that skipped an operation, because they saw the reset only from its second
edge. The rules now arm at the second ``clk`` edge with ``rst_n`` at 0 and see the reset at once. The runs'
summary line followed ``BENCH PASS``, so ``make rev2-bench`` read every run as failed until it skipped that line.

.. code-block:: text

   BENCH FAIL macro pins: macro 9 (four_state_rev2_tb.dut.u_freq_deint.u_symbol_ram.u_macro.u_pin_rules):
     A_MEN x, A_BIST_MEN x, A_BIST_EN x unknown at 19.146 ns
   BENCH FAIL macro pins: macro 11 (wellfleet_fec_tb.dut.u_viterbi.u_survivor_ram.u_macro.u_pin_rules):
     no operation at step 1530 of 5120 at 5769378.225 ns

The simulator copies a task's body into every place that calls it, and the memory run's checks called the
register handshake in some sixty places. The bench's largest file grew from 3.4 MB to 7.5 MB and took 9 minutes
to compile. The memory run now passes every transfer to one process, and the file is 4.9 MB.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Compile of the bench, four threads
     - 9 min 4 s
     - 2 min 43 s
   * - Cycles of the memory run
     - 1,102,172
     - 1,025,090

The second row comes from waiting for three packets after a test instead of the whole case. Two cases were added
after that: the case after a test in traffic runs at I = 1, so that its packets come only after the delay lines
that the test wrote have filled again, and a start in a test's last cycle and in the cycle after it. They bring
the run to 1,119,145 cycles.

Results
-------

.. code-block:: text

   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
           pass run/test=memory,cases=cases: BENCH PASS
           note: the runs took 43 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed
           pass lines: 99.401 % (at least 90), 1825 of 1836 covered
           pass branches: 99.158 % (at least 90), 1060 of 1069 covered
   rev2: test_memory PASS in 21 s
   rev2: bench: 14 passed, 0 failed, 34 s
   rev2: group_whole PASS in 7 s
   rev2: faults: 6 passed, 0 failed, 8 s
   four-state rev2: qpsk_r56_i4 took 15 s
   four-state rev2: PASS

``make rev2-bench`` and ``make rev2-faults`` run four at a time, with the macro pin rules bound, so their times
are wall-clock for all runs together. The sign-off command ran through a configuration written for the trial only, with the five macros and
``design_rev2.json``, because revision 2 has no sign-off configuration yet. Its twelve runs took 43 s in all on a
machine busy with other jobs, before the two boundary starts were added. The memory run took 11.6 s of that, for
1,098,096 cycles, of which the whole test is 435,258. The other eleven took 31.4 s, where release-8 recorded
23.6 s for the same runs on release 1.6's RTL, so the machine ran about 1.3 times slower. At release-8's speed the
twelve runs would take about 32 s, and the registers run that the memory run replaces took 2.4 s there.

Checks seen to fail
-------------------

Each check was run on a bad input, a copy of the RTL with one change at macro 11's test port.

.. list-table::
   :header-rows: 1

   * - Input
     - Run
     - Failure
   * - Release 1.6's RTL
     - ``memory``
     - TEST_CONTROL reads 0000 after SINGLE and MACRO 5 are written
   * - ``A_BIST_MEN`` tied high
     - ``memory`` with the pin rules
     - A_BIST_MEN high while A_BIST_EN is low, at 28.575 ns
   * - Bit 37 of ``A_BIST_DIN`` inverted
     - ``memory`` with the pin rules
     - step 0: A_BIST_DIN 0000002000000000 at address 0, expected 0
   * - The same
     - ``memory`` as the sign-off runs it
     - TEST_STATUS 00b5 in cycle 5,126 of a test of macro 11
   * - The same
     - fault run ``survivor``
     - 10 of 11 cases missed: every fault reported at address 0, and the fault on macro 13 failed macro 11
   * - ``A_BIST_MEN`` unknown while the test port is used
     - four-state, 16QAM 2/3
     - A_BIST_MEN x unknown at 4683233.046 ns

Runs beyond the twelve
----------------------

``single_macros`` first hung: the search for a start from which a read lands in a test's last cycle never ended
for the 512-word macros. A read can land only at counts whose length in 11.43 ns steps lies within about one clk
period of a multiple of 50 ns, and 10,246 cycles do not. The search is now bounded and takes the nearest count
below, 10,245 for those macros. ``start_meets_packet`` settles the meeting that b8415ff added to the interface
document: the last byte released at offsets -1 to 2 from the first ``clk`` edge after the starting write's
sampling edge was taken and counted, and from 3 on it was cut off.

.. code-block:: text

   [417680] macro 11 alone: BUSY in cycle 5126 of 5126, DONE after it, no failure
   [428148] macro 12 alone: BUSY in cycle 10245 of 10246, DONE after it, no failure
   macro pins: 438615 cycles and 6140610 macro edges checked, tests completed by macro 0 to 13: 1 1 1 1 1 1 1 1 1 1 1 1 1 1
   [692151] last byte released at offsets -1 to 6 (E taken and counted, A cut off): EEEEAAAA

Not checked
-----------

Mutants and the gate-level runs of the sign-off command were not run on revision 2, and neither was the timed
simulation of a memory test. Coverage ran before and after the two boundary starts were added, with the same
figures. Of the memory test controller it leaves two branches, the arms without a start at lines 163 and 312 of
``rtl/rev2/memory_test.sv``. The sign-off command's runs cannot bind the macro pin rules, so they hold only
in ``make rev2-bench``, ``make rev2-faults`` and ``make rev2-four-state``.
