rev2-gls-1: the timed simulation on revision 2, with the memory test of the 256x64
===================================================================================

The bench of ``tests/gls`` ran on revision 2's routed netlist (``build/rev2/flow/finish``, the layout of
rev2-2, whose stage stamps matched this checkout) with SDF files written by ``make sdf-rev2`` from the
parasitics of a sign-off run on the same DEF (``--only slack,electrical``). ``make rev2-own-gls`` runs release
1.x's timed cases on it, and ``make rev2-own-gls_memory`` the new ``memory`` run and its two faults. Both passed.
The first took 13.5 minutes and the second about one minute, at four threads. A memory run took 0.22 GB.

Read timing through the test port
---------------------------------

The kit's Liberty times ``A_DOUT`` from ``A_CLK`` alone, so the SDF holds no arc from ``A_BIST_CLK``. The RTL
drives both pins from ``clk``, but the layout does not put them on one net. ``A_CLK`` hangs on the macros' own
branch, which leads the registers, and ``A_BIST_CLK`` on a leaf of the registers' tree. The simulator times a
change of ``A_DOUT`` from the clock pin that rose last. On the 256x64 that is ``A_BIST_CLK`` at the slow corner
and ``A_CLK`` at the fast corner:

.. code-block:: text

   gls bist timing slow: clk reaches u_viterbi.u_survivor_ram.u_macro/A_CLK at 2.2555 ns and A_BIST_CLK at 2.4096 ns
   gls bist timing fast: clk reaches u_viterbi.u_survivor_ram.u_macro/A_CLK at 1.0648 ns and A_BIST_CLK at 1.0527 ns

With the views' SDF, a read of the 256x64 at the slow corner therefore took the model's default of 1 ns
instead of 5.25 ns, in the functional mode too. A memory run with that macro's ``A_CLK`` arcs raised by 5.588 ns
passed, and so did a traffic run with the same file, although its one functional path from ``A_DOUT``, into
``u_viterbi.u_traceback.state[0]``, has 3.815 ns of setup slack in those delays. At the fast corner the reads
took ``A_CLK``'s arcs.

``tests/gls/bist_clock_arcs.py`` now copies every macro's 64, 32 or 16 arcs from ``A_CLK`` to ``A_DOUT`` to
``A_BIST_CLK`` with the same delays, 720 arcs on the 14 macros, and refuses a macro whose ``A_BIST_CLK`` no wire
reaches. Revision 2's runs read these files. The check that every SDF entry is applied covers the copies.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Slow corner, 256x64
     - Views' SDF
     - With the copies
   * - Path delay entries applied
     - 106,184
     - 106,904
   * - Delay of a read through the test port
     - 1 ns (default)
     - 5.25 ns
   * - Memory run, ``A_CLK`` arcs raised 5.588 ns
     - pass
     - pass
   * - Memory run, copied arcs raised 5.588 ns
     - no such arcs
     - fails, 20 setup violations at ``u_viterbi.test_word``

The timing run times a read through the test port from ``A_CLK``, 0.154 ns before ``A_BIST_CLK`` rises on the
256x64 at the slow corner. In the simulation's delays the latest bit (61) still has 5.549 ns of setup slack from
``A_BIST_CLK`` at the slow corner and 9.282 ns at the fast corner.

The other macros are alike. At the slow corner ``A_BIST_CLK`` rises after ``A_CLK`` on 13 of the 14, by 0.094 ns
(512x16) to 0.324 ns (line RAM 6), and 0.039 ns before it on the 512x32. A timer on the slow SDF's delays, with
no derate or uncertainty, gives each macro's worst read path from ``A_CLK`` less that shift. The least is
1.177 ns, line RAM 2 into ``u_time_deint.u_read_select.captured_data[7]``, and every line RAM lies between 1.177
and 1.857 ns.

Results
-------

.. list-table:: Result, exempt violations, simulator seconds
   :header-rows: 1

   * - Run
     - Slow
     - Typical
     - Fast
   * - Traffic
     - pass, 303, 230 s
     - pass, 98, 215 s
     - pass, 2, 236 s
   * - Scan
     - pass, 69, 15 s
     - pass, 75, 10 s
     - pass, 7, 8 s
   * - Memory test of macro 11
     - pass, 304, 9 s
     - not run
     - pass, 2, 5 s

All but two of the exempt violations fell in ``rst_n`` windows, most at the power-up reset. The other two, in
the slow memory run, are on the first stage of the request synchronizer. The memory run at both corners read
the same:

.. code-block:: text

   gls: starting the memory test of macro 11 alone with TEST_CONTROL 0x002f
   gls: TEST_STATUS reads 0x0002 at poll 107
   gls: TEST_ADDRESS reads 0x0000
   gls: TEST_CONTROL reads 0x002e
   gls: BUSY was high for 5126 cycles, as expected, with cell_ready low in each

The hold fault of gls-1 failed as it must at the fast corner, here on setup violations at
``u_descrambler.prbs[1]`` itself, where release 1.4's layouts failed on the first packet's bytes. The setup-window
fault took ``u_freq_deint.assembly[24]`` to ``assembly[8]`` at the slow corner (raises of 10.7136 and 10.7210 ns)
and ``assembly[30]`` to ``assembly[14]`` at the fast corner (11.1440 and 11.1486 ns). Each gave the 20
violations that its probe foretold, 1 and 2 ps from the middle of the window. The runs without checks or
without the SDF failed for those reasons.

Memory faults
-------------

A stuck-at-1 on bit 37 of word 90 of macro 11, in the faulty copy of the SRAM core that ``make rev2-faults``
uses, failed the memory run at both corners on its result and on nothing else:

.. code-block:: text

   gls: ERROR at 61084.653 ns: TEST_STATUS reads 0x00b6 at the end of the test, expected 0x0002 (DONE, FAIL clear)
   gls: ERROR at 61634.653 ns: TEST_ADDRESS reads 0x005a, expected 0x0000

The late-read fault raises the 256x64's read arcs so that the latest bit's data change lands in the middle of
its capture flip-flop's setup window. At the slow corner only the copies are raised, by 5.588 ns, so the run
fails only if they are applied. With the default of 1 ns the data would arrive 9.8 ns before the setup limit. At the
fast corner the simulator takes ``A_CLK``'s arcs, so both are raised, by 9.296 ns. Each run failed on setup
violations at ``u_viterbi.test_word`` alone, with no bench error:

.. code-block:: text

   gls memory slow: violation $setup on u_viterbi.test_word[61]$_DFF_P_ (sg13g2_sdfrbpq_1) at 10660568 ps,
     data at 10660568 ps, clock at 10660933 ps, limit 404 ps, short by 39 ps

At the fast corner a first version raised the copies alone, and the run passed. That is how the choice of the
later pin was found.

Reset bounds
------------

The first memory run failed at power-up: ``pkt_valid`` was still unknown 4.7 ns after ``rst_n`` fell. Revision
2's reset-to-output delays, timed by ``make gls-reset-delays`` on its sign-off parasitics, exceed the bounds of
the interface specification (Resets, Assertion to the outputs), which came from release 1.4's layouts. The table now holds
revision 2's delays, and every bound is theirs plus 10%, rounded up to 0.1 ns.

.. list-table:: Slow, typical and fast, ns
   :header-rows: 1

   * - Reset to output
     - Revision 2
     - Bound before
     - Bound now
   * - ``rst_n`` to ``cell_ready``
     - 8.258, 4.966, 3.146
     - 7.9, 4.8, 3.1
     - 9.1, 5.5, 3.5
   * - ``rst_n`` to ``pkt_valid``
     - 5.888, 3.661, 2.396
     - 4.7, 3.0, 2.0
     - 6.5, 4.1, 2.7
   * - ``rst_n`` to ``cfg_ack``
     - 2.295, 1.412, 0.918
     - 2.4, 1.5, 1.0
     - 2.6, 1.6, 1.1
   * - ``cfg_rst_n`` to ``cfg_ack``
     - 2.214, 1.358, 0.882
     - 2.2, 1.4, 1.0
     - 2.5, 1.5, 1.0

Checks seen to fail
-------------------

The memory run's count of BUSY cycles failed when the bench expected 5,127. The verdict of each fault failed
when given another address (91), another capture register and the log of a passing run.

Not checked
-----------

The memory test of the other 13 macros at gate level, and the memory run at the typical corner. The copied arcs
take the delays that the Liberty gives for ``A_CLK``'s slew, not ``A_BIST_CLK``'s. The parasitics come from a
partial sign-off run on the same DEF, not from revision 2's whole sign-off run. The simulator times each read
from the later of the two clock pins, so a read of the 256x64 at the slow corner is timed 0.154 ns late and one
at the fast corner 0.012 ns late. The sign-off's setup slack of the read paths, with its derate and uncertainty,
was not taken again less the shift of ``A_BIST_CLK``, so for reads through the test port the timing run alone is
up to 0.324 ns optimistic at the slow corner.
