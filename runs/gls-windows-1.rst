gls-windows-1: the timed simulation's reset windows, per reset, domain and register
====================================================================================

The timed runs judged the simulator's violations against the synchronizer list and the bench's reset
windows. A window ran from a reset's assertion until 150 ns after its release and exempted every check
on every instance inside it, and both stages of every synchronizer were exempt at all times. The reason
given, that registers clear at any point of the cycle, holds only at the assertion, and only for the
flip-flops that the reset clears and the logic behind them. ``cfg_rst_n`` clears no ``clk`` register,
yet its 200 ns step in the traffic run, with the tail, left about 30 ``clk`` cycles of decoding
unjudged. After a release the reset reaches its domain through a two-flop synchronizer, about 23 ns in
``clk``, and from that edge on every check behind it is an ordinary synchronous check. The second
stages of the level synchronizers take their input from a path in their own clock.

Fix
---

``tests/gls/reset_reach.py`` traces each reset port through every gate whose output the reset decides,
with ``test_mode`` and ``scan_en`` at their values in the run, to the clear, data and SRAM pins that it
reaches. A flip-flop that the raw reset clears and whose output clears other flip-flops is a
synchronizer stage that releases a domain. The tracer finds four of them in revision 2's netlist, with
no name given:

.. list-table:: Functional mode, revision 2
   :header-rows: 1
   :widths: 40 16 16 28

   * - Window
     - Domain
     - Cleared or driven
     - Data pins behind them
   * - ``rst_n`` through ``u_clk_reset_sync`` (data path, also held by the memory test)
     - ``clk``
     - 1,941
     - 2,042
   * - ``rst_n`` through ``u_control_reset_sync``
     - ``clk``
     - 179
     - 2,753
   * - ``rst_n`` through ``u_ack_reset_sync``
     - ``cfg_clk``
     - 19
     - 1
   * - ``cfg_rst_n`` through ``u_cfg_reset_sync``
     - ``cfg_clk``
     - 19
     - 16
   * - ``rst_n`` itself (the synchronizers' stages)
     - both
     - 6
     - 0
   * - ``cfg_rst_n`` itself
     - both
     - 3 (one is the D pin of ``u_cfg_reset_to_clk.first_stage``)
     - 0

The tracer also writes a monitor module, which reports the clock edge at which each releasing stage's
output rose, and the bench writes each reset's assertion and release and its clock periods. The run
script now exempts a check only on an instance that the window's reset clears or drives, from the
assertion to that release edge (to the release itself for the raw reset's own stages and in scan test),
and a check on a data pin behind the cleared outputs in the same domain for two clock periods after
the assertion. Only the synchronizers' first stages stay exempt by name. The second stages of the reset
synchronizers keep recovery and removal only, and the level synchronizers' second stages are judged.
The first period of each clock stays exempt, since every register starts at a random value. The bench
judges each domain's outputs again from its release edge. Counts are reported by window, by reset and
domain and for the first period, with the judged count:

.. code-block:: text

   gls traffic slow: window of rst_n in clk through u_control_reset_sync.second_stage$_DFF_PN0_ from 1010358829 to 1010580196 ps
   gls traffic slow: window of cfg_rst_n in cfg_clk through u_cfg_reset_sync.second_stage$_DFF_PN0_ from 20508829 to 20784559 ps
   gls traffic slow: 173 exempt in windows of rst_n in clk
   gls traffic slow: 2 exempt in windows of cfg_rst_n in cfg_clk
   gls traffic slow: 78 exempt in the first period of clk
   gls traffic slow: 253 violations in the design, 0 judged outside the exemptions

At the slow corner ``clk``'s window now ends 21.4 ns after ``rst_n`` rises and ``cfg_clk``'s 75.7 ns
after, where both ended 150 ns after.

Results
-------

The runs read revision 2's routed netlist in ``build/rev2/flow/finish`` with the SDF files that
``make sdf-rev2`` wrote from the parasitics of the sign-off run of that layout. ``make rev2-own-gls``
passed in 45 minutes at four threads, every fault failing as it must, and ``make rev2-own-gls_memory``
in 2.1 minutes. A first pass of ``make rev2-own-gls`` stopped at the hold fault (see Faults). The table gives each
run's violations under the former rule (every reset window with its tail, every synchronizer stage)
and under the present one, on the same simulation. Every run passed under both, and no violation
is judged now.

.. list-table:: Exempt violations, before and after
   :header-rows: 1
   :widths: 16 22 12 12 12 10 16

   * - Run
     - Before: ``rst_n`` windows, synchronizers
     - After: ``rst_n`` in ``clk``
     - ``cfg_rst_n`` in ``cfg_clk``
     - First period of ``clk``
     - Synchronizers
     - Judged, after
   * - Traffic, slow
     - 253, 0
     - 173
     - 2
     - 78
     - 0
     - 0
   * - Traffic, typical
     - 84, 0
     - 12
     - 2
     - 70
     - 0
     - 0
   * - Traffic, fast
     - 31, 0
     - 0
     - 2
     - 29
     - 0
     - 0
   * - Scan, slow
     - 75, 0
     - 10
     - 0
     - 65
     - 0
     - 0
   * - Scan, typical
     - 74, 0
     - 9
     - 0
     - 65
     - 0
     - 0
   * - Scan, fast
     - 33, 0
     - 6
     - 0
     - 27
     - 0
     - 0
   * - Memory, slow
     - 252, 2
     - 172
     - 2
     - 78
     - 2
     - 0
   * - Memory, fast
     - 31, 1
     - 0
     - 2
     - 29
     - 1
     - 0

No violation fell in a window of ``rst_n`` in ``cfg_clk`` or of ``cfg_rst_n`` in ``clk``, none after a
release edge, and none while ``cfg_rst_n`` alone was asserted, at any corner. The former rule counted
every power-up violation in the ``rst_n`` window, which it read first, and no ``cfg_rst_n`` window
counted any. Apart from the request synchronizer's first stage in the memory runs, all but 12 of the
violations fell in the first 8 ns of the run, as the random start settles. They are clock pulses
shorter than the width limit on ``u_viterbi.test_word``'s clock gate and setup checks of
``u_line_test_stage`` and ``u_freq_deint`` registers within 1.2 ns of time zero, and at the slow corner
setup checks at the first ``clk`` edge. The other 12 are setup checks within 4 ns of ``rst_n``'s
assertion in the traffic run: ``u_registers.mod_sel[1]`` at the slow corner, which
``u_control_reset_sync`` clears, and 11 registers without reset in the Viterbi units, the bit
deinterleaver, the carrier order and the demapper at the typical corner, behind flip-flops that the
reset clears. Revision 2's run record rev2-gls-1 counted
303 exempt in the slow traffic run on the layout of rev2-2, which is not rerun here.

Faults
------

The hold fault now stops behind its 200th reported violation. At 20, the limit was met by the exempt
violations of the first period at 238 ps, before the canary's edge, and the run failed for that reason
under either rule. With 200 it failed on the first packet's bytes, as before:

.. code-block:: text

   gls: ERROR at 931563.181 ns: packet 0 byte 0 is 0x10 sync 1 error 1, the model gives 0x47 sync 1 error 0
   gls fault: the run failed with 1.0 ns more on the CLK wire of u_descrambler.prbs[1]$_DFFE_PP1P_, as it must

The two new faults raise the wire into the D pin of ``u_cfg_reset_to_clk``'s second stage, the ``clk``
register that ``cfg_rst_n`` changes, in one transition. The fall, raised by 10.683 ns at the slow
corner, must fail the traffic run while ``cfg_rst_n`` is asserted. The rise, raised by 10.671 ns, must
fail it within four ``clk`` periods after a release:

.. code-block:: text

   gls traffic slow: violation $setup on u_cfg_reset_to_clk.q$_DFF_PP0_ (sg13g2_sdfrbpq_1) at 20524644 ps, data at 20524644 ps, clock at 20524961 ps, limit 372 ps, short by 55 ps
   gls setup fault: every judged violation fell while cfg_rst_n was asserted, the first 16.132 ns after its assertion

   gls setup fault: violation at 271001 ps, 22.795 ns after the edge of u_control_reset_sync.second_stage
   gls setup fault: violation at 20730701 ps, 21.872 ns after the release of a reset
   gls setup fault: violation at 1010602991 ps, 22.795 ns after the edge of u_control_reset_sync.second_stage
   gls setup fault: violation at 1011906011 ps, 22.795 ns after the edge of u_control_reset_sync.second_stage

Each data change lay within 1 ps of the middle of its check's window, and the bench had no error. The
former rule, applied to the same reports, exempts all five violations, by the synchronizer list and by
the windows alike: 20,524.961 ns lies inside the ``cfg_rst_n`` window from 20,508.829 to 20,858.829 ns,
and 271.001 ns inside the power-up window to 384.560 ns. Both runs would have passed, and they would
still pass with the synchronizer list alone narrowed. At the fast corner the fall was raised by
11.140 ns and the rise by 11.134 ns, and the runs failed the same way: one violation 16.048 ns after
``cfg_rst_n``'s assertion, and four from 21.788 to 22.798 ns after the releases.

The hold fault, the setup-window faults at both corners, the memory faults and the runs without checks
failed as they must.

Checks seen to fail
-------------------

The judging failed on an unparsed line in the release edges, on a row of the violation report with a
field missing or a time that is not a number, on a missing release edge of ``u_clk_reset_sync`` and on
a missing clock period. With an empty monitor the bench failed because no
release edge came after the last reset, and the run script because the monitor wrote no release edges.
The tracer failed with ``test_mode`` at 1 and no bypass given, since no stage then releases a domain,
and on a reset port that the netlist lacks. The fault verdicts failed when the release fault's report
was judged for the ``cfg_rst_n`` window and the assertion fault's for release edges.

Not checked
-----------

Release 1.x's layouts were not run under the present rule, and their figures in the verification
document are the former rule's. The bound of two clock periods for the data pins behind cleared
outputs rests on the reset tree's bound and on the logic closing within a period, not on a measurement
of each path. The first clock period of a run is exempt on every instance. The tracer expects the
resets to be active low, as the design file gives them, and reads the typical Liberty for the cells'
functions. The memory run was not run at the typical corner.
