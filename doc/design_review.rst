Design review
=============

The plan was reviewed against the requirements before design work, and a
second time later, by reading it with concrete cases: ordinary operation,
limits and mode changes, and the budgets. R14 to R17 come from the same
reading of the plan for release 1.2, the clock entry and the reset tree, and R18 to R23 from the
reading of the plan for release 1.3, the compact derivative. R24 to R28 come from the reading of the
plan for release 1.4, the crosstalk cures, the views and the timed simulation, R29 to R33 from the
reading of the plan for release 1.5, the tape-out checks, R34 to R37 from the reading of the plan for
release 1.6, the decoupling cells, and R38 to R44 from the reading of the plan for release 2.0, revision 2
of the main block. Each finding below has its failing
case, the fix that the plan and the design now carry, and the test or run
that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - At I = 4 the longest line needs 380 symbols to fill, so a
       50,000-cycle run from reset reaches no packet and no peak window, and
       unwritten words read as unknown in a four-state simulation.
     - high
     - The read pass is skipped while the lines fill, and a byte
       deinterleaver branch reads zero until written. The sustained run fills,
       waits for the first packet and then measures 50,000 cycles.
     - Bench run ``sustained``; four-state run through the fill
   * - R2
     - When the decoders set the pace, a burst landed only after the write
       pass, with no read pass running, so the peak-power case never
       happened.
     - high
     - Once the lines are full, a burst is granted only while a read pass
       runs.
     - Bench run ``sustained`` (its peak-window search)
   * - R3
     - Cycles counted while the decoder's input is not empty give about 4.04
       cycles a bit at N = 32, which fails a goal of 4.
     - high
     - The figure is the time between the first and last ``pkt_sync`` of the
       window over 1,632 bits a packet period.
     - Bench run ``sustained``, goal ``decode_rate_ratio``
   * - R4
     - N = 24 needs 6 whole cycles a step against 5.33, N = 20 gives a ratio of
       1.09, and N = 48 or 64 add units and no throughput.
     - high
     - N is 16 or 32, whichever brings the cell count nearer 31,000.
     - First synthesis at N = 32 and N = 16, counts in runs/
   * - R5
     - A read pass took every cycle of the carrier-order port, so the decoder
       ran dry for about 360 cycles a symbol (4.8% of throughput).
     - medium
     - The demapper's reads take priority over the read pass's writes.
     - Bench run ``sustained`` (``cycles_per_bit``)
   * - R6
     - Bit-deinterleaver delays read as symbols would need 46,080 cells for
       one branch, and a model written from that would disagree with the RTL.
     - medium
     - Delays are in cells for each modulation, 360 soft values at 64QAM.
     - Bench runs at QPSK, 16QAM and 64QAM against the reference model
   * - R7
     - ``rst_n`` asserting after the ``clk`` side acknowledged but before the
       ``cfg_clk`` side saw it let ``cfg_ack`` rise during reset, and
       ``cfg_rst_n`` could clear held address and data while they were
       sampled.
     - medium
     - Held registers have no reset, each reset is synchronized into both
       domains, and a transfer in flight completes exactly as sent or not at
       all.
     - Bench run ``resets``
   * - R8
     - With one capture point in the middle row, the far bit of a corner
       macro was about 1.9 mm away (slack -0.21 ns), and columns turned in
       opposite directions put bit j up to 764 um apart.
     - medium
     - Columns 2 and 3 mirror column 1, capture flip-flop j sits at bit j's
       height, a strong driver follows each gate, the nets route on Metal4
       and Metal5, and the macro clock is 0.3 ns early.
     - Placed read-path report in runs/
   * - R9
     - Straps along the SRAM pin edge reach ``VDD!`` and ``VSS!`` but not
       ``VDDARRAY!``, which starts 45.5 um inside.
     - medium
     - TopMetal1 straps cross the macro bodies and ``VDDARRAY!`` joins ``VDD``.
     - Unconnected-supply check of the placement flow; sign-off macros and
       grid
   * - R10
     - The locked ceiling of 62,000 cells would let a netlist three times the
       estimate pass.
     - medium
     - Not changed: the figure is a ceiling against a runaway netlist. The
       estimate is held by the choice of N at the first synthesis.
     - First synthesis count in runs/ and the README
   * - R11
     - The PRBS restarts once a frame, but sync bytes look alike in every
       packet and a stored cell has no room for the frame flag, so the
       descrambler's phase was undefined and every codeword on air would be
       uncorrectable while the project's own tests passed.
     - high
     - A frame flag a symbol travels beside the data through every unit, with
       the delay rules of the specification's frame-start table, and the
       reference transmitter applies the matching delay adjustments.
     - Every bench case (the descrambler restarts only at the flag); the
       reference model's self-test
   * - R12
     - An asynchronous ``cfg_rst_n`` edge in the ``clk`` domain could drop a
       register write enable inside the setup window, loading some bits of
       ``CONFIG`` and not others.
     - medium
     - Both edges of ``cfg_rst_n`` are synchronized into the ``clk`` domain
       and clear the request side synchronously; the synchronizer's two
       cycles count in the minimum reset length.
     - Bench run ``resets`` (a reset at every cycle of the handshake); the
       register-port unit harness
   * - R13
     - A change of code rate written in the middle of a symbol left the
       depuncturer two bits out of phase in every later symbol.
     - medium
     - A ``CONFIG`` write is applied only between bursts and restarts the
       delay lines and every later unit, the puncturing phase and the byte
       alignment included.
     - Bench run ``reconfig``
   * - R14
     - The plan's reset tree gave its local buffers up to 24 reset pins each,
       which breaks the fanout limit of 8 that the sign-off applies to every
       net.
     - high
     - No buffer of the tree drives more than 8 loads at any level. A region
       with more loads than three levels reach is split into parts with a
       branch each, so that every reset pin is at most six buffers from the
       synchronizer.
     - Sign-off's electrical check on ECO 2's layout; the own reset-tree
       check (depth, fanout, release), which fails on the fault
       ``overloaded_reset_buffer``
   * - R15
     - The ``clk`` pin net feeds both ``clkbuf_0_clk`` and
       ``macro_clock_root``. A buffer in front of the registers' root alone
       would delay every register by about 0.1 ns and no macro, and push the
       skew over 0.6 ns.
     - high
     - The entry buffer drives the whole pin net, so both roots move behind
       it together and the macros keep their lead: skew 0.514 to 0.515 ns and
       lead 0.282 to 0.286 ns at the slow corner.
     - The own clock-tree check (insertion, skew and the macros' lead) on
       ECO 2's layout, before and after, in runs/eco2-2.rst
   * - R16
     - The run keeps each endpoint's worst path, which for some inputs is
       another port's, so those inputs cannot agree with a view within 5 ps
       however the clock pin is driven.
     - medium
     - The clock and the eight inputs with long pin nets have a buffer at
       the pin, so inputs where a view gives more slack agree within 2.8 ps.
       Inputs where it gives less are reported apart with that reason.
       Release 1.2's outputs agreed within 9.2 ps at the slow corner. The
       views' output tables are now timed again on the layout over loads
       from 0 to 180 fF, and outputs agree within 3.7 ps (R22).
     - The hand-off read-back on release 1.2's views (release-5, tolerance
       4 ps); runs/eco2-2.rst
   * - R17
     - ``cfg_clk`` is padded to the main clock's mean latency because the
       tester drives both clocks in phase in scan shift. Delay added to
       ``clk`` alone moves every shift-mode hold path between the clocks by
       as much.
     - low
     - A buffer in front of ``cfg_clk_driver``, chosen for the delay that
       the entry buffer adds to ``clk``, keeps the balance. Every crossing's
       shift-mode hold moved by 14 ps or less.
     - ``make shift-hold`` on ECO 2's sign-off run, which names the paths
       between the clocks at both corners
   * - R18
     - A 65% core from an estimate of 0.44 mm2 of standard cells needs a
       die of 2,900.4 um a side, 8,412,600 um2, over the goal of
       8,410,000 um2.
     - high
     - The goal comes from the measured netlist of release 1.1's RTL
       (21,107 cells, 431,428 um2). The floorplan derives the outline from
       the first synthesized netlist and rounds the die up to whole sites
       and tracks: 2,899.68 um a side, 8,408,144 um2, at 65.00%.
     - The sign-off's goals check on the derivative; the own utilization
       check at its floorplan (target 65%, ratio 1.0 on the die)
   * - R19
     - A decoder band north of the stack puts the packet registers about
       5.7 mm of wire from the ``clk`` pin.
     - low
     - Both bands were built to the clock tree. The north band's tree
       reached 2.608 ns of insertion at the slow corner, the south band's
       2.276 ns, and the south band was chosen.
     - runs/compact-1.rst; the own clock-tree check (insertion at most
       3.0 ns, skew at most 0.6 ns) on the derivative's layout
   * - R20
     - The same current over straps 7% longer, with about 1.3 times the
       current each, raises the drop about 1.4 times, and a strap at 53% of
       its current limit would pass 70%.
     - medium
     - The grid was sized from the derivative's own run. With release
       1.0's grid the drop was 1.99% at 1.25 times peak, since the decoders
       draw at the far end of the straps, so the straps over the macros are
       twice as wide.
     - The sign-off's static drop and the own grid-current check at peak
       and 1.25 times peak on the derivative's layout; runs/compact-2.rst
   * - R21
     - A 2,900 um square die with release 1.0's margins has a core of about
       2,860 by 2,820 um, which fails a ratio of 1:1 taken on the core.
     - low
     - The ratio is taken on the die, as for the main block.
     - The own utilization check, which takes the ratio on the die
   * - R22
     - Release 1.2's views keep their 9.2 ps miss on outputs if only the
       derivative's views get a finer load index.
     - low
     - Both sets of views are written by the same rules, with the output
       tables timed again on each layout.
     - The hand-off read-back on both sets (release-5, tolerance 4 ps)
   * - R23
     - The derivative's limits include the main block's, with a die-area
       goal of 10,286,413 um2, and add 8,410,000 um2.
     - low
     - None needed. Both goals are checked and the tighter one binds.
     - The sign-off's goals check on the derivative
   * - R24
     - Release 1.2's tree already has ``sg13g2_buf_16`` on its trunk and
       runs and releases at 2.291 ns. The repair's cure chains small
       buffers about every 130 um, and five of them on one path cost more
       than the 0.709 ns left.
     - high
     - Measured first: the repair with the cures on took the tree to 17
       levels and 3.366 ns. A tree rebuilt from strong buffers, with the
       synchronizer kept in its place, released at 3.209 ns and crossed the
       corridors, so ECO 3 keeps ECO 2's tree and cures its runs with
       scripted ``sg13g2_buf_8`` repeaters: 14 levels, 2.959 ns on the
       sign-off's parasitics.
     - The own reset-tree check (fanout 8, release 3.0 ns), the sign-off's
       recovery and removal at both corners and the own noise check on
       ECO 3's layout; runs/eco3-1.rst
   * - R25
     - The top-level testbench drives inputs at the clock pin's edge, and a
       timed netlist's registers see the clock about 2.3 ns later, so an
       input is taken a cycle early. It also expects outputs low 10 ps after
       a reset is asserted.
     - high
     - The timed runs use a gate-level bench of their own in
       ``tests/gls``, which drives and samples against the clock's arrival
       at the registers within the port budgets and allows the delay from a
       reset's assertion that :doc:`interface` gives. The locked bench is
       unchanged.
     - The timed gate-level simulation at the slow and fast corners on both
       ECO 3 netlists
   * - R26
     - The flip-flops with reset have recovery and removal checks on
       ``RESET_B`` and the 2048x64 model has setup, hold and width checks,
       so from a random start the clearing registers, the clock-gate latches
       and the SRAM pins report violations that are no faults.
     - medium
     - A reset's window exempts only what the reset clears or drives, as
       traced from the netlist, and ends at the edge at which its
       synchronizer releases the domain. First stages are exempt by name
       with the reason. A raised hold delay and delays raised inside a
       ``cfg_rst_n`` window and after a release must fail the run, and a run
       whose checks were not applied fails.
     - The timed gate-level simulation and its faults
   * - R27
     - A buffer on a clock net or a sized clock cell changes the frozen
       tree, and release 1.2 has 85 ps of skew margin. Sizing the
       derivative's ``sg13g2_and2_1`` up may move a neighbour at 67.30%.
     - medium
     - Cures add cells and wider spacing only, new cells go into free sites
       with every other cell locked, and the estimate named no clock net.
     - The sign-off's frozen check (placement and clock tree kept) and the
       own clock-tree check on both ECO 3 layouts
   * - R28
     - The estimate gives a count and names only the worst net, so a list of
       every net's figure has no source.
     - low
     - One net is cured a round and each is recorded when it is the worst.
       The own noise check fails when the count is above zero.
     - The own noise check and its fault; the cure tables in the
       specification
   * - R29
     - Raising a path by its sign-off slack plus half the setup time leaves
       its data early in simulation, because that slack holds the 0.35 ns
       setup uncertainty and the 5% OCV, which the simulation does not
       apply.
     - high
     - The raise is worked out from the corner's SDF alone on a direct
       flip-flop-to-flip-flop path whose launch toggles, and the run must
       fail on that flip-flop's setup check with the data inside the
       window. Half the setup limit lay past the window, since the kit's
       hold limits are negative, so the data is placed at the middle of the
       window. The typical run reads a timing run at the typical corner.
     - The setup-window fault at the slow and fast corners on both ECO 3
       netlists; runs/gls-2.rst
   * - R30
     - The sign-off's DRC and LVS read its own GDS and the hand-off writes
       one again, so the extra rules could judge one file and LVS another.
     - high
     - The full DRC reads the layout's GDS in place, and make handoff
       compares the sums of the file that it read, the file that the
       sign-off read, the hand-off set's file and release 1.4's recorded
       sum, and the two runs' checked copies but for their header dates.
     - The full DRC jobs and make gds-sums in the release run
   * - R31
     - The SRAMs and the registers without reset start unknown, so reads in
       a short shift run return unknown and unknown-to-unknown changes are
       not counted as toggles.
     - medium
     - Every SRAM is loaded with random words and every register starts at
       a random value, the windows open after the first full load, and the
       workload fails on any net unknown or floating inside a window.
     - The shift workload in the ECO 3 own checks and make
       shift-workload-bad
   * - R32
     - A budget from the memory available alone reads high in a container
       on a larger host, and layouts, DRC and the shift workload would run
       beside the sign-offs uncounted.
     - medium
     - Every large job of make signoff starts only when its measured peak,
       with a margin, fits in the smaller of the memory available and the
       container's limit less its use. Exit codes, peaks and the kernel's
       kill count before and after are logged, and a kill fails the run.
     - The release run's job log; runs/release-7.rst
   * - R33
     - A stand-in that scaled the functional current map, or solved a
       simpler grid, could pass a drop that the command would not.
     - medium
     - The command cannot take a shift workload, so the own check solves
       the drop from each window's own per-instance power with OpenROAD's
       grid solver fed at the taps, after the same script reproduced the command's
       functional power and drop within 0.5% and 1%.
     - The shift-power check and its calibration in the ECO 3 own checks;
       runs/shift-power-1.rst
   * - R34
     - Tiles bounded by Metal5 straps, which the grid lacks, become full-height
       columns between TopMetal1 straps, so decap for the southeast decoders
       could sit 2.5 mm north beside the supply bus, and the strips over a
       2048x64 SRAM hold no free site.
     - high
     - Tiles are squares of one TopMetal1 strap pitch, 180 by 180 um, on a
       fixed grid from the core's origin, on both products.
     - The per-tile table of each ECO 4 layout (tiles.tsv); runs/eco4-1.rst
   * - R35
     - Sizing for the functional peak alone leaves out scan shift, which
       switches 754 pF a cycle against 215 pF, every flip-flop on one edge.
     - high
     - Each tile is sized for the larger of its functional and its shift
       switched capacitance, each from its own per-instance power, and the
       bound is given per tile for both modes, with the shortfall listed.
     - ECO 4's sizing figures; runs/eco4-1.rst
   * - R36
     - With only the full DRC, the sums, the shift power, the timed
       simulation and the hand-off moved to ECO 4, the handed-over GDS would
       lack the clock, reset, noise, drop, EM, TopMetal2 and scan checks, and
       the hand-off's IR and EM reports would come from a layout without
       the decaps.
     - medium
     - ECO 4 runs every own check of ECO 3 on its own sign-off run, and the
       hand-off's IR, EM and tap-current reports come from ECO 4.
     - The release run; runs/release-8.rst
   * - R37
     - make gds-sums compares with release 1.4's recorded sums, which ECO 4's
       GDS cannot match, while dropping the comparison leaves no check that
       ECO 3's GDS still rebuilds byte for byte.
     - low
     - On ECO 4 the sums tie the full DRC's input, the sign-off's input and the
       hand-off file and manifest together, and ECO 3's sign-off GDS is still
       compared with release 1.4's sums.
     - make gds-sums in the release run; runs/release-8.rst
   * - R38
     - The reset tree with the timing repair's noise cures on grew from 6 to
       17 levels and released at 3.366 ns with 2 nets still named, and
       release 1.3's flow ended with 6 named nets. Decap in every site before
       routing would leave ECO 3's cure rounds no free site.
     - high
     - The reset tree is kept away from the repair, ECO 3's cure rounds are
       flow stages judged on the routed layout's extraction, and decap fills
       the free sites by ECO 4's Metal1 query after the last round.
     - Revision 2's reset-tree and noise own checks and its layout run
       record
   * - R39
     - The sign-off's power weights each state-dependent energy of an SRAM
       clock pin by the product of the enable pins' duty cycles. A March step
       on a 2048x64 then reads 108.5 pJ a cycle against 138.9 pJ, and the
       worst shift pattern about 53 pJ an access against 122 to 155 pJ. The
       calibrated solve copies the weighting, and the functional peak holds
       9.81 mW of macro power read the same way.
     - high
     - Each macro's power is taken from its counted reads and writes times
       the Liberty's energy per operation, in each workload, and the grid
       solve is run again with it on every tape-out layout. Revision 2's grid
       is checked for 1.25 times the corrected peak.
     - The power-basis own check on every tape-out layout; runs/power-basis-1.rst
   * - R40
     - Gating the SRAM enables with ``scan_en`` leaves the capture edge open,
       where the enables come from random scan state (5.5 to 6.7 accesses a
       cycle), and a macro whose ``A_BIST_EN`` flop changed on the last shift
       edge can be accessed in the next cycle.
     - medium
     - The wrappers gate ``A_MEN`` and ``A_BIST_MEN`` with ``test_mode``,
       which is high through shift and capture and a case-analysis 0 in
       functional mode.
     - The shift workload's access count of exactly 0 and the bench's
       assertion of the macro pin rules on every macro
   * - R41
     - The traceback takes one bit of the 256x64's word straight from
       ``A_DOUT`` and the RS decoder registers 8 of the 512x16's 16 bits, so
       a comparison after the existing registers never sees a stuck-at fault
       on bit 37 of a survivor word.
     - medium
     - A whole-word capture register at the 256x64 and at the 512x16, with
       its load on ``A_DOUT`` counted.
     - Injected faults on the bit positions of those two macros that only
       the capture registers see, in revision 2's bench
   * - R42
     - Release 1.0's bench, coverage and mutants took 860 s of CI's 1,123 s.
       A second function step after it brings CI to about 1,980 s, and a
       whole memory test is 435,200 cycles before the data path can be
       checked after it.
     - medium
     - The two function steps run side by side, and a field of the control
       register limits a test to one macro, so the meeting cases run on the
       256x64 in about 5,120 cycles each.
     - CI's measured time in the release run's record
   * - R43
     - One 16-bit status register cannot hold busy, done, pass or fail, a
       4-bit macro number and an 11-bit address.
     - low
     - A second status register, TEST_ADDRESS, holds the first failing
       address.
     - The bench's fault cases, which read both registers
   * - R44
     - The Liberty times ``A_DOUT`` from ``A_CLK`` only, so a timed simulation
       of a memory test keeps the model's default of 1.0 ns from
       ``A_BIST_CLK`` against 5.22 ns (slow) and 1.91 ns (fast) on the
       256x64, and the check that every SDF entry is applied does not notice.
     - low
     - The simulation's SDF takes the ``A_CLK`` delays for that path, or the
       documents say that BIST read timing rests on the timing run alone,
       which holds because both clock pins share one net.
     - The timed memory-test simulation at slow and fast
