Release notes
=============

Every release is a commit whose clean checkout, with an empty build folder, gave ``SIGNOFF PASS``
with the release bars under ``make signoff SIGNOFF_FLAGS=--release``, with every own check passing,
and then built its hand-off sets with ``make handoff``. Each release rebuilds the layouts of the
releases before it byte for byte. The run records are in ``runs/``.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Layouts signed off
     - Run
   * - 1.0
     - 75f1a0e
     - ``wellfleet_fec``
     - release-2
   * - 1.1
     - b8a7bf3
     - and ``wellfleet_fec-eco1``
     - release-3
   * - 1.2
     - 40f40de
     - and ``wellfleet_fec-eco2``
     - release-4
   * - 1.3
     - 64f47a8 (sign-off code of 1da60b3)
     - and ``wellfleet_fec-compact``
     - release-5
   * - 1.4
     - fe6d6aa (sign-off code of 6da95df)
     - and ``wellfleet_fec-eco3``, ``wellfleet_fec-compact-eco3``
     - release-6
   * - 1.5
     - 4c6640f (sign-off code of 29460b9)
     - the same six, with the full DRC and the shift power on both ECO 3 layouts
     - release-7
   * - 1.6
     - sign-off code of a58d95f
     - and ``wellfleet_fec-eco4``, ``wellfleet_fec-compact-eco4``, the tape-out, with the full DRC on both
     - release-8

Release 1.0
-----------

The first full layout of the block, 21,107 synthesized cells and 14 SRAMs in the 1.4:1 die at 53%
utilization. The run before it, release-1 on commit 4477191, also passed, but the proof of a
surviving Chien-Forney mutant did not conclude, and a bench run with long ``pkt_ready`` stalls was
added to catch it. The standard's Mode 3 carrier randomization table was a placeholder in this
release.

Release 1.1
-----------

ECO 1 puts the standard's Mode 3 carrier randomization table into the frequency deinterleaver. The
table, its generated lookup and the changed tests are a patch (``eco/carrier_table.patch``) that make
applies to a copy of the project, so release 1.0 still rebuilds. On the layout, 289 cells of the old
lookup gave way to 883 new ones and 9 repair buffers, and 1,270 nets were routed again. No other cell
moved or changed size (``runs/eco1-1.rst``, ``runs/eco1-2.rst``).

Release 1.2
-----------

ECO 2 changes the layout only. An ``sg13g2_buf_16`` beside the ``clk`` pin drives both clock roots,
with an ``sg13g2_buf_2`` in front of ``cfg_clk_driver`` to keep the two clocks balanced for scan
shift. The eight timed inputs whose pin nets carried more than 30 fF have a buffer at the pin. The
2,011 reset pins behind ``u_clk_reset_sync`` are reached through a planned tree of 311 buffers, at
most 8 loads each and six deep, in place of a chain up to 33 deep, and the release arrives 2.29 ns
after the synchronizer's edge at the slow corner (``runs/eco2-1.rst``, ``runs/eco2-2.rst``).

Release 1.3
-----------

A second product, ``wellfleet_fec-compact``: release 1.2's function in a square die of 2,899.68 um a
side at 65% utilization, 18% smaller, built from synthesis to GDS by the same flow with its own
settings (``flow/compact.mk``). Its grid has four times as many TopMetal2 ties as the main block's.
The hand-off views' output tables are timed again on the layout, which brought release 1.2's views
within 3.7 ps of the sign-off run (``runs/compact-1.rst`` to ``compact-3.rst``).

Release 1.4
-----------

ECO 3, on release 1.2's layout and on the derivative's, cures every net ahead of an asynchronous
set or reset pin that the router's noise estimate names, one net a round with each round routed and
extracted before the next estimate: 22 cells in eleven rounds on the main block, 10 on the
derivative, with no old cell moved or sized and the clock trees kept. Release 1.2's reset tree was
kept with repeaters on its runs, since a rebuilt tree released later and crossed the read buses'
corridors. The hand-off sets gained timing views of the scan shift mode, SDF files per corner, a GDS
without time stamps and a SHA-256 sum of every file, and a timed gate-level simulation runs on both
netlists at the slow and fast corners (``runs/eco3-1.rst``, ``runs/eco3-2.rst``, ``runs/gls-1.rst``).
In release-6, the sign-off of ``wellfleet_fec-eco2`` was killed for memory beside a CI run, and a
second invocation for that configuration alone gave ``SIGNOFF PASS``.

Release 1.5
-----------

Release 1.5 changes no layout, function or limit: its layouts are release 1.4's, byte for byte. It adds
the checks that a tape-out review asks beyond the sign-off command's release bars.

- The kit's extra DRC rules run on the final GDS of both ECO 3 layouts in the release run, and
  ``make gds-sums`` shows that they, the sign-off's DRC and LVS and the hand-off set read one file,
  whose sum is the one release 1.4 recorded (``runs/extra-drc-3.rst``).
- A scan shift workload loads every SRAM with random words and shifts random data through the eight
  chains at 25 MHz. Its worst pattern's power and static drop are solved with its own per-instance
  power, after the same script reproduced the sign-off's functional figures, as an own check of both
  ECO 3 layouts (``runs/shift-power-1.rst``).
- The timed gate-level simulation runs at the typical corner too, and a setup-window fault must fail
  on the simulator's reported violation at the flip-flop it aims at. The interface's reset-to-output
  bounds are the measured delays per product and corner plus a stated 10% (``runs/gls-2.rst``).
- ``make signoff`` runs every large job under one memory budget and logs each job's exit code and
  peak and the kernel's out-of-memory kills. Release-7 gave every result in one run of 153 minutes with
  no kill (``runs/release-7.rst``).

Release 1.6
-----------

ECO 4, on both ECO 3 layouts, replaces plain fill with decap cells and changes no function, logic
cell, signal or clock wire, pin or grid shape. Each 180 um tile gets ten times the larger of its
functional and its scan shift switched capacitance, inside the tile where it has room and in its
neighbours within one tile after that. The main block takes 116,032 decaps (4.01 nF) and the derivative
85,992 (2.94 nF). Both fall short of their targets, by 3.96 nF in 123 tiles and 5.16 nF in 158, mostly
in shift and where the logic lies between SRAM columns. A Metal1 spacing query on the database chooses
the sites. With the kit's spacing it refused none, and on both products a trial with decaps on every
free site gave no marker in the router's checker or the DRC deck. The full DRC, the hand-off sets and their IR and EM
reports now come from ECO 4, which runs every own check of ECO 3, and the GDS sums tie ECO 4's files
together and ECO 3's to release 1.4's sums (``runs/decap-capacitance-1.rst``, ``runs/eco4-1.rst``,
``runs/release-8.rst``).

Figures of release 1.6
~~~~~~~~~~~~~~~~~~~~~~

Every figure is from release-8's runs on ``wellfleet_fec-eco4`` (the main block) and
``wellfleet_fec-compact-eco4`` (the compact derivative), the sign-off command's unless the last column
names another source. ECO 4 changes no wire, so the timing figures are ECO 3's. The power-basis rows
come from ``runs/power-basis-1.rst``, which also corrects the sign-off's EM figure of ECO 4's main block.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Main block
     - Compact derivative
     - Source
   * - Setup, 11.43 ns, slow corner, 5% OCV, 0.35 ns uncertainty
     - slack >= 0
     - +0.434 ns
     - +0.522 ns
     - sign-off
   * - Hold, slow and fast corners, both modes, 50 ps uncertainty
     - slack >= 0
     - +0.111 ns
     - +0.101 ns
     - sign-off
   * - Register port clock, 20 MHz, asynchronous to the main clock
     - slack >= 0
     - met, crossings clean
     - met, crossings clean
     - sign-off
   * - Scan shift mode at 25 MHz
     - slack >= 0
     - setup +17.322 ns, hold +0.111 ns
     - setup +17.063 ns, hold +0.101 ns
     - sign-off
   * - Clock gating throughout
     - gated register banks
     - 111 clock gates on the main clock
     - 111 clock gates on the main clock
     - own check
   * - Clock insertion delay, every corner and sink
     - <= 3.0 ns
     - 2.240 ns (slow)
     - 2.575 ns (slow)
     - own check
   * - Clock skew, every corner, macro pins included
     - <= 0.6 ns
     - 0.522 ns (slow)
     - 0.505 ns (slow)
     - own check
   * - Reset tree: fanout, release after the synchronizer's edge (depth reported)
     - <= 8, <= 3.0 ns
     - 8, 2.959 ns (slow), 14 deep
     - 8, 2.144 ns (slow), 7 deep
     - own check
   * - Recovery and removal, functional mode, slow and fast
     - slack >= 0
     - +7.710 ns, +0.272 ns
     - +8.623 ns, +0.271 ns
     - sign-off run, ``make reset-timing``
   * - Nets ahead of set or reset pins that the router's noise estimate names
     - 0
     - 0
     - 0
     - own check
   * - Timed gate-level simulation, slow, typical and fast, with its hold and setup-window faults
     - pass
     - pass
     - pass
     - own check
   * - Port budgets: cells 4.6 ns, packets 5.7 ns, register port 22 ns
     - met
     - met
     - met
     - sign-off
   * - Decode rate at N = 32
     - <= 4 cycles a bit
     - 4.0000
     - 4.0000
     - bench ``sustained``
   * - Add-compare-select units
     - 16 to 64
     - 32
     - 32
     - bench ``sustained``
   * - Cell count
     - estimate 31,000, ceiling 62,000
     - 21,107 synthesized
     - 21,107 synthesized
     - sign-off
   * - Utilization at floorplan
     - 53%; derivative 65%
     - 53.00% (release 1.0 floorplan, kept)
     - 65.00% (release 1.3 floorplan, kept)
     - own check
   * - Outline
     - 1.4:1, <= 10,286,413 um2; derivative 1:1, <= 8,410,000 um2
     - 3795.36 x 2710.26 um, 10,286,412 um2
     - 2899.68 x 2899.68 um, 8,408,144 um2
     - sign-off
   * - Edges: cells west, packets east, register port south, clock southwest, taps north
     - as given
     - every pin on its edge, clock 20.2 um from the corner
     - every pin on its edge, clock 20.2 um from the corner
     - hand-off read-back
   * - Layers: signals Metal1 to Metal5, grid on Metal5, TopMetal1 and TopMetal2
     - as given
     - no signal wire above Metal5
     - no signal wire above Metal5
     - sign-off
   * - Static IR drop at peak (2% at 1.25 x peak)
     - <= 1.6%
     - 0.74% VDD, 0.79% VSS
     - 0.83% VDD, 0.96% VSS
     - sign-off
   * - Static IR drop at 1.25 x peak
     - <= 2%
     - 0.93% VDD, 0.99% VSS
     - 1.03% VDD, 1.20% VSS
     - own check
   * - Static IR drop at the peak with counted SRAM accesses, and at 1.25 x that peak
     - <= 1.6%, <= 2%
     - 0.82% VDD, 0.92% VSS; 1.02% VDD, 1.15% VSS
     - 0.91% VDD, 1.09% VSS; 1.14% VDD, 1.36% VSS
     - own check (power basis)
   * - Supply EM, every strap and via, 125 C
     - < 70% of DC limit
     - 20.9% at the counted peak (53.5% in the sign-off's files, whose solve bridges the rails)
     - 12.8% at the counted peak (16.0% in the sign-off's files)
     - own check (power basis)
   * - TopMetal2 spacing beside wide lines
     - >= 5 um
     - 5.000 um
     - 5.000 um
     - own check
   * - Routing, DRC, LVS (decaps included)
     - clean
     - 0 violations, clean, clean
     - 0 violations, clean, clean
     - sign-off
   * - The kit's extra DRC rules on the tape-out GDS, which the sign-off's DRC and LVS and the hand-off read
     - 0 markers, one file
     - 862 rules, 0 markers; one GDS for the full DRC, the sign-off and the hand-off
     - 862 rules, 0 markers; one GDS for the full DRC, the sign-off and the hand-off
     - full DRC, ``make gds-sums``
   * - Scan, eight chains
     - full scan
     - 8 x 733 flops, shift passes
     - 8 x 733 flops, shift passes
     - own check
   * - Coverage, lines and branches
     - >= 90%
     - 99.6%, 99.3%
     - 99.6%, 99.3%
     - sign-off
   * - Mutants, all and control
     - 26 of 30, 14 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - sign-off
   * - Peak power, sustained workload (decap leakage included)
     - measured
     - 27.18 mW
     - 27.35 mW
     - sign-off
   * - Peak power with each SRAM's counted reads and writes
     - measured
     - 30.60 mW
     - 30.77 mW
     - own check (power basis)
   * - Power in scan shift at 25 MHz, worst of four patterns, typical corner
     - measured; grid sized for 33.8 and 34.1 mW
     - 27.22 mW
     - 27.73 mW
     - own check
   * - Static IR drop and supply EM in scan shift
     - <= 2% a rail, < 70% of DC limit
     - 0.77% VDD, 0.85% VSS; 30.5%
     - 0.70% VDD, 0.83% VSS; 13.4%
     - own check
   * - Scan shift with counted SRAM accesses: power, drop, EM
     - <= 1.6% and 2% at 1.25 x, < 70%
     - 36.67 mW; 0.97% VDD, 1.14% VSS; 15.6%
     - 37.34 mW; 0.87% VDD, 1.06% VSS; 12.3%
     - own check (power basis)
   * - Decap cells and their capacitance, typical corner
     - sized by tile
     - 116,032, 4.01 nF
     - 85,992, 2.94 nF
     - ECO 4 layout
   * - Decap shortfall against ten times each tile's switched capacitance
     - design's own rule
     - 3.96 nF in 123 tiles
     - 5.16 nF in 158 tiles
     - ECO 4 layout
   * - Charge-sharing bound, worst tile of 1 pF or more: functional; shift outside the SRAMs (estimate)
     - 9.1% where the target is met
     - 8.2%; 19.2%
     - 19.9%; 23.2%
     - ECO 4 layout
   * - Placed cells, utilization with them (decap and fill not counted)
     - measured
     - 30,817, 54.88%
     - 30,939, 67.30%
     - sign-off
   * - Timing views against the sign-off run, outputs and optimistic inputs, both modes
     - <= 5 ps
     - 3.7 ps on outputs (slow) in both modes, 2.7 ps on inputs
     - 4.1 ps on outputs (slow) in both modes, 3.4 ps on inputs
     - hand-off read-back
   * - ECO 4: ports, logic, pins, outline, placement, clock tree and every routing layer of ECO 3 kept
     - unchanged
     - all kept
     - all kept
     - sign-off
   * - ECO 4: cells moved, cells added, nets routed again
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
     - sign-off
