gls-1: the timed gate-level simulation
=====================================

The bench of ``tests/gls`` ran on four routed netlists with SDF files written from each layout's
sign-off parasitics: release 1.2's and the derivative's layouts, and ECO 3's first layouts of both
(commit 532150a). Those SDF files were written by the layout tool with ``write_sdf`` in a session of
the bench's own. The final ECO 3 layouts (commit 6f98d63) then ran through ``make eco3-own-gls``
and ``make compact-eco3-own-gls``, which read the SDF of the hand-off views (``flow/sdf.tcl``).

Results
-------

Every run passed. The exempt violations all fell in reset windows: checks at the power-up reset, and
setup checks of registers without reset within 4 ns after ``rst_n`` asserted. Times are wall-clock on
the shared machine with up to five runs side by side.

.. list-table::
   :header-rows: 1

   * - Layout
     - Traffic, slow
     - Traffic, fast
     - Scan, slow
     - Scan, fast
   * - Release 1.2
     - pass, 48 exempt, 138 s
     - pass, 0 exempt, 132 s
     - pass, 0 exempt, 14 s
     - pass, 16 exempt, 6 s
   * - Derivative
     - pass, 49 exempt, 123 s
     - pass, 2 exempt, 122 s
     - pass, 6 exempt, 11 s
     - pass, 13 exempt, 5 s
   * - ECO 3's first layout, main block
     - pass, 29 exempt, 151 s
     - pass, 0 exempt, 151 s
     - pass, 0 exempt, 14 s
     - pass, 16 exempt, 6 s
   * - ECO 3's first layout, derivative
     - pass, 67 exempt, 135 s
     - pass, 0 exempt, 142 s
     - pass, 6 exempt, 11 s
     - pass, 4 exempt, 7 s

On the final ECO 3 layouts the own check (four runs, the fault and the runs without checks) took
7.5 minutes on the main block and 8.0 on the derivative, and passed.

What failed on the way
----------------------

- The traffic run at the slow corner first reported a setup violation on the scan data pin of
  ``u_cfg_port.held_addr[6]`` at 574 us. That flip-flop is the first ``cfg_clk`` flip-flop of chain 7
  and takes its scan data from the lockup latch, which follows ``clk``. The kit's models check the
  scan data pin whatever ``scan_en`` is, and the functional constraints hold ``scan_en`` at 0, so
  timing analysis has no such check. The traffic runs drop the 23,456 scan-data checks from their
  copy of the SDF, and the scan runs keep them.
- The first fault, 1 ns more on the clock wire of ``u_cfg_port.held_addr[0]``, did not fail the run.
  The fault now raises the clock wire of ``u_descrambler.prbs[1]`` by 1 ns at the fast corner. That bit
  then takes the other bits' new state at the same edge, and the run fails on the first packet's bytes
  with the RS decoder's error flag set. No timing check fires on that register, because its data
  settles before the delayed clock's check window, so the fault is caught by the packet comparison
  and not by a reported violation.
- The bench's own checks were seen to fail on bad inputs: with ``clk``'s arrival given 6 ns late,
  ``cell_ready`` moved inside its 4.6 ns budget, and with the slow corner's delays against the fast
  corner's reset delays, ``cfg_ack``, ``pkt_valid`` and ``cell_ready`` were still high at the end of
  their delays.

Reset assertion to the outputs
------------------------------

``make gls-reset-delays`` timed the delay from each reset's assertion to its outputs going low on
each layout with the sign-off parasitics. The interface specification (Resets, Assertion to the outputs) gives the largest over the four
layouts, rounded up to 0.1 ns. The derivative's first ECO 3 layout set every figure, and its slow
``cfg_rst_n`` to ``cfg_ack`` delay of 1.999 ns leaves 1 ps to the 2.0 ns given. The final layouts
passed the bench, which judges the outputs against those figures, and timed within 2 ps of their
first layouts' figures (``make gls-reset-delays`` on the ``--record`` runs' parasitics).

.. list-table:: Slow, typical and fast, ns
   :header-rows: 1

   * - Layout
     - ``rst_n`` to ``cell_ready``
     - ``rst_n`` to ``pkt_valid``
     - ``rst_n`` to ``cfg_ack``
     - ``cfg_rst_n`` to ``cfg_ack``
   * - Release 1.2
     - 6.488, 3.899, 2.498
     - 3.250, 2.106, 1.442
     - 1.744, 1.082, 0.705
     - 1.703, 1.055, 0.687
   * - Derivative
     - 7.038, 4.286, 2.756
     - 4.031, 2.569, 1.727
     - 1.982, 1.224, 0.795
     - 1.736, 1.072, 0.696
   * - ECO 3's first layout, main block
     - 6.488, 3.899, 2.498
     - 3.775, 2.366, 1.566
     - 2.005, 1.260, 0.830
     - 1.844, 1.151, 0.754
   * - ECO 3's first layout, derivative
     - 7.173, 4.354, 2.792
     - 4.266, 2.707, 1.810
     - 2.098, 1.306, 0.855
     - 1.999, 1.251, 0.821

Not run: the typical corner, and the bench on release 1.0's and 1.1's layouts.
