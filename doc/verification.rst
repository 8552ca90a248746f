Verification
============

The block is verified against the reference model in ``model/``, which holds a transmitter and
a receiver written from :doc:`isdbt_functions` and bit-accurate to the units' rules. The model's
self-test round-trips every modulation and code rate at I = 0, 1, 2 and 4, and
``tests/cases/gen_vectors.py`` writes the bench's eight vector cases from it. ``make ci``
checks that the committed vectors are exactly what the generator writes.

Top-level bench
---------------

``tb/wellfleet_fec_tb.sv`` was written from the specification and the interface document, not
from the RTL. It drives the ports only. Each run ends with ``BENCH PASS`` only when every check
passed.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - What it checks
   * - ``qpsk_r12_i0``, ``16qam_r23_i1``, ``64qam_r34_i2``, ``qpsk_r56_i4``, ``64qam_r12_i0``
     - Every delivered packet against the source packets in order, the delivered, errored and
       corrected counts against the model's, the counters and the status bits. The 64QAM 1/2
       run also sends stray cells and cut bursts.
   * - ``16qam_r78_i0``
     - The same with random ``pkt_ready`` back-pressure, with stalls of up to 3,000 cycles.
   * - ``noisy``
     - 64QAM 3/4 with noise and an erased burst: 23 corrected packets and 8 flagged as errors,
       as the model predicts, and the ``CORRECTED`` and ``ERRORED`` registers.
   * - ``noisy_stalls``
     - The same with ``pkt_ready`` held low for 15,000 to 20,000 cycles at a time from a fixed
       seed, so that corrected blocks wait inside the RS decoder.
   * - ``sustained``
     - 64QAM 7/8 at I = 4 back to back: cycles per decoded bit over a 50,000-cycle window,
       N from ``ACS_UNITS``, and a burst that lands while a read pass and both decoders run
       (the power workload).
   * - ``registers``
     - The register map, reserved codes, counters and ``CLEAR``, a count event meeting an
       access, and a request raised again before ``cfg_ack`` falls.
   * - ``resets``
     - Each reset alone and both together, at their minimum length, at every ``cfg_clk`` edge of
       a read and a write, in traffic, with an access in the first cycle after release, and the
       release counts of the interface document, also with ``test_mode`` set.
   * - ``reconfig``
     - A change of modulation and then of code rate written in mid-burst, applied at the next
       symbol boundary, with the old stream's packets finished first.

Other simulations
-----------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Bench
     - What it checks
   * - ``tests/units/*_tb.sv``
     - Each unit against a model of its own, and the demapper, byte deinterleaver, descrambler
       and RS decoder also against the reference model (``make ci-units``).
   * - ``tests/four_state/``
     - Every flip-flop and memory word starts unknown; no control output is unknown after the
       minimum reset, through the delay-line fill at I = 4, 2 and 1 until packets leave.
   * - ``tests/scan/``
     - The chain tracer walks the final netlist from each ``scan_out`` to its ``scan_in``, and
       the shift bench pushes a marker and a random pattern through all eight chains.

The sign-off command also runs the bench on the synthesized and the final netlists from random
and all-ones start states, measures line and branch coverage (99.6% and 98.8% in signoff-1),
and draws mutants.

Mutants
-------

The last draw caught 29 of 30 mutants over all modules and 20 of 20 in control logic. Two
mutants survived earlier draws:

* ``viterbi_traceback.sv`` line 31 has bit 4 of the request bound inverted, so the traceback may
  request up to step 208 instead of 192. It still survives, and it changes no output, as proved
  below.
* ``rs_chien_forney.sv`` line 153 has the match of the idle case stuck at 1 in the logic of the
  root count, so the count also clears when ``locator_valid`` is high in the search and done
  states. This mutant does change the ports. While ``pkt_ready`` is held low, a block with
  corrections can wait in the done state until the key equation offers the next locator. Its
  count is then cleared, and its packet leaves flagged as errored instead of corrected. The
  ``noisy_stalls`` run catches it (16 packets flagged instead of 8). A proof on a miter of the
  Chien-Forney unit (PDR in ABC) had not concluded after an hour when the mutant was found to be
  observable, so no such proof is kept.

``make proofs`` runs the proof below and its control into ``build/formal/``, outside CI. Each one writes its
mutant from the RTL as it stands with a patch from ``tests/formal/``, and fails if the patch no
longer applies. A miter then compares the module with its mutant. The target prints each
proof's progress and fails on a counterexample, an error, a time-out or any other result that is
not a proof. The control must give a counterexample instead, which shows that the miter sees a
change at the one cycle where the traceback mutant could act.

.. list-table::
   :header-rows: 1
   :widths: 18 42 22 18

   * - Proof
     - Miter and assumptions
     - Engine and limit
     - Result
   * - ``traceback_mutant``
     - The traceback and its LIFO against the mutant with a LIFO of its own. Every output of the
       traceback is compared in every cycle. Reset is asserted in the first cycle, and the grant
       is that of the survivor port (the request, when no decision is written and no restart is
       asserted). The start condition, decision writes, survivor data, restarts, later resets
       and ``out_ready`` are free.
     - k-induction on smtbmc with Z3, depth 4, 30 minutes
     - Proved, in 1 s
   * - ``traceback_control``
     - The same miter, with a mutant that also requests at step 192 whatever the LIFO space.
     - PDR in ABC, traces checked with Z3, 30 minutes
     - Counterexample, as required, with the requests differing when the walk is at step 192

Every other part of the block sees the traceback only through the outputs that the miter
compares, so the ports cannot differ while they agree. Each assumption follows from the design.
Reset at the start is the power-up reset of :doc:`integration` (Reset and configuration). The
grant is the survivor port's own logic in the Viterbi decoder, which gives the decision write the
port first. The induction on the traceback needs invariants, which are asserted and proved with
the comparison, not assumed. Both copies keep the same state, the walk has pushed one bit for every decoding read
past the first 128, and the LIFO never holds more bits than it has freed, so at step 192 the last
push leaves no space for a request.

ECO 1
-----

Release 1.1 changes the carrier randomization table by a functional ECO (see
:doc:`isdbt_functions`). Its RTL and test changes are a patch that ``make eco1-source`` applies to
a copy of the project, whose vectors it generates from the patched model. The patched copy is
verified as the release is:

- The unit bench of the frequency deinterleaver reads the model's table, which the generator
  writes beside the vectors, and checks all 384 lookups against it and entries 0, 1, 2 and 383 by
  value (62, 13, 371 and 51).
- The top-level bench, coverage and mutants run on the patched RTL through the ECO's sign-off
  configuration, ``signoff/wellfleet_fec_eco1.toml``. The bench takes the copy's vectors from its
  ``+cases`` argument.
- Release 1.0's vectors fail every run of the bench on the patched RTL, so the bench tells the two
  tables apart (``runs/eco1-1.rst``).
- The patched bench also judges the packets of the sustained run. Release 1.0's sustained run
  measured the rate and the peak-power window only, and passed with every packet errored.

ECO 2
-----

Release 1.2 changes buffers of the layout only, so its RTL, vectors and bench are release 1.1's.
ECO 2's sign-off configuration, ``signoff/wellfleet_fec_eco2.toml``, holds the logic of release
1.1's layout unchanged (only buffers may differ), runs the bench, coverage and mutants on the same
patched RTL, compares the final netlist with it, and plants five faults in its own checks. The own
reset-tree check (``signoff/checks/reset_tree.tcl``) traces the ``clk`` domain's reset from the
synchronizer's bypass multiplexer through every buffer and inverter, and fails on a depth over 6,
a fanout over 8 or a release later than 3.0 ns after the synchronizer's clock edge. It failed on
release 1.1's layout (33 deep, 8.035 ns) and on the fault that puts two leaf buffers' loads on
one (16 loads).

The own clock-tree check (``signoff/checks/clock_tree.tcl``) and the reset-tree check time each
corner with the Liberty that sign-off reads. ``make`` passes it to them as
``VIEW_SLOW_LIB_FILES``, ``VIEW_TYP_LIB_FILES`` and ``VIEW_FAST_LIB_FILES`` from
``flow/config.mk``, which hold the platform's cell views, the platform's views of the 2048x64,
1024x16 and 256x64 SRAMs, and the kit's views of the 512x32 and 512x16 SRAMs. A session fails
when its list is not set or leaves out an SRAM. Up to release 1.3 the checks read the kit's cell
and SRAM views instead. The kit's cell Liberty (revision 0.1.4) gives each input pin's
capacitance as a range, whose upper end sets the late arrivals, where the platform's (revision
0.1.3) gives one value. The insertion delays therefore come 6 to 21 ps earlier at every corner,
and the reset releases 17 to 27 ps. On the derivative the delay cell on the SRAM clock trunk
drives an ``sg13g2_inv_16`` whose input spans 0.031 to 0.049 pF in the kit's view, so with the
platform's view the SRAM clock pins move 70 ps earlier at the slow corner and the skew grows by
53 ps. Sign-off reads a copy of the platform's SRAM views in which the output bus's
``max_capacitance`` is rewritten as a plain number. No delay depends on it, and the checks give
the same figures with that copy. Every check still passes, and with the new Liberty each still
fails on its fault: the delay cell in a clock leaf gives 0.955 ns of skew on release 1.2's layout,
and the reset buffer with 16 loads fails the fanout bound. The table gives the main clock at the
slow corner in the functional mode (the scan shift mode gives the same figures), each entry first
with the kit's views and then with sign-off's. The reset-tree check runs on release 1.2 and the
derivative.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 16 18 18

   * - Layout
     - Insertion (ns)
     - Skew (ns)
     - SRAMs ahead (ns)
     - Reset release (ns)
     - Reset fanout, depth
   * - Release 1.0
     - 2.185 / 2.170
     - 0.514 / 0.519
     - 0.283 / 0.283
     -
     -
   * - Release 1.1
     - 2.185 / 2.169
     - 0.514 / 0.518
     - 0.282 / 0.283
     -
     -
   * - Release 1.2
     - 2.254 / 2.238
     - 0.515 / 0.520
     - 0.286 / 0.286
     - 2.291 / 2.264
     - 8, 6 / 8, 6
   * - Derivative (release 1.3)
     - 2.596 / 2.575
     - 0.452 / 0.505
     - 0.306 / 0.354
     - 2.044 / 2.023
     - 8, 5 / 8, 5

Compact derivative
------------------

The compact derivative (release 1.3) has release 1.1's patched RTL, vectors and bench, so
``signoff/wellfleet_fec_compact.toml`` runs the bench, coverage and mutants on that RTL and compares
its own synthesized and final netlists with it. Its seven faults plant a bad input for each own
check that it runs: a stretched die for the utilization check (target 65%, ratio 1.0 on the die), a
delay cell in a clock leaf, rail vias cut from the straps in the decoder band, a wide TopMetal2 bus,
an unreset ``pkt_error``, crossed scan chains and a reset buffer with 16 loads. The reset-tree check
runs on it with its depth unbounded. The scan shift and four-state simulations run on its final
netlist and the patched RTL, and CI runs its flow through global placement with the floorplan and
flow checks, the early sign-off and the equivalence check, beside the main block's.

ECO 3
-----

Release 1.4 adds buffers to both products' layouts, so ``signoff/wellfleet_fec_eco3.toml`` and
``signoff/wellfleet_fec_compact_eco3.toml`` run release 1.1's patched RTL, vectors and bench, and hold
ports, logic, pins, pin order, outline, placement, clock tree and the TopMetal1, TopVia2 and TopMetal2
shapes of the layout that ECO 3 starts from. Each runs the own checks of its product, the own noise
check and the timed gate-level simulation.

The own noise check (``signoff/checks/noise.tcl``) reads the final layout with the sign-off run's
Liberty and parasitics, runs the router's noise estimate of the nets ahead of set and reset pins as a
report that changes nothing, and fails when it names a net, when the estimate cannot be read, or when
an input is missing. It failed on the derivative's layout before ECO 3 (4 nets, the worst ``_05834_``
at 0.97 of the supply). Its fault in each configuration puts the layout of the round before the last
cure, with the parasitics that the round read, in the final layout's place, and the check must fail
there. The first sign-off of release 1.2's ECO 3 layout found that net ``net13205``, which the
router's own extraction had not shown, was named on the sign-off's parasitics, which is why the rounds
read OpenROAD's extraction (runs/eco3-2.rst).

ECO 4
-----

Release 1.6 adds decap and fill cells only, so ``signoff/wellfleet_fec_eco4.toml`` and
``signoff/wellfleet_fec_compact_eco4.toml`` run the same patched RTL, vectors and bench as ECO 3 and
hold ports, logic, pins, pin order, outline, placement, clock tree and every routing and via layer of
ECO 3's final layout. Their goals allow no cell moved, none added and no net routed again. Each runs
every own check of ECO 3 on its own sign-off run, and the release run adds the kit's extra DRC rules on
its final GDS. The own checks' faults stay in the ECO 3 configurations, since the checks and their
scripts are the same.

The trial of decaps on every free site without the spacing query was meant as a fault of these
configurations, but neither the router's checker nor the DRC deck gave a marker on it, so it could not
be one (``runs/eco4-1.rst``). The spacing query was seen to refuse positions when its spacing was raised
to 0.40 um.

Equivalence
-----------

``make equivalence`` proves the stitched, placed netlist equal to the RTL with ``scan_en`` and
``test_mode`` at 0 and unknown reference values left free. The sign-off command's own
equivalence and RTL checks compare the final netlist.

Own checks and open items
-------------------------

Each layout's own checks run after its sign-off run, through ``flow/own_checks.py``, and ``make signoff``
runs them as a job of that layout. A failed check stands failed unless a row of ``signoff/pending`` names
each item that it lists, with the figure up to which the row stands:

.. code-block:: text

   rev2-power_grid:VDD/Metal1/20.160,1485.320,466.560,1485.760  48.2%  tool: the sign-off's ir solve ...

The key gives the layout, the check and the item as the check lists it. The grid-current and shift-power
checks list each strap and via over the limit by net, layer and outline in um. Any other failure fails
the check: an item on no row or over its row's figure, a failure that names no item (a missing tap, rails
out of balance, a drop over its limit, a calibration miss), or a check that lists no items. A check whose
failed items are all on rows is open. Its job is then not passed, and ``make signoff`` ends with "not
signed off" and the open rows. A job whose sign-off command ends with SIGNOFF OPEN is reported the same
way.

Timed gate-level simulation
---------------------------

The routed netlist runs in the simulator with its SDF delays, the slow corner's maximum delays, the
typical corner's typical delays and the fast corner's minimum delays, and with the timing checks of the
kit's cell and SRAM models. The top-level
bench cannot be used there, because it drives its inputs at the clock pin's edge, while the netlist's
registers see ``clk`` about 2 ns later. ``tests/gls/gls_tb.sv`` is a bench of its own, written from
:doc:`specification` and :doc:`interface`. ``make gls`` runs it on ECO 3's main block with the SDF files of its hand-off views. Give ``GLS_NETLIST``, ``GLS_SDF_slow``,
``GLS_SDF_typ``, ``GLS_SDF_fast``, ``GLS_SIGNOFF_DIR`` (the sign-off run whose parasitics are read) and ``GLS_DIR`` to run
it on another layout. The simulator's options and the reading of its reports are in ``tools/gls.sh``.

The bench clocks its own side of each port at that clock's mean arrival at the registers, which is what
the constraints reference the port budgets to. ``tests/gls/port_timing.tcl`` times the arrivals on the
layout with the sign-off run's parasitics and Liberty (1.956 ns for ``clk`` and 1.849 ns for ``cfg_clk``
at the slow corner on release 1.2). At the slow corner an input changes at the end of its budget after the
arrival (4.6 ns for the cells, 5.7 ns for ``pkt_ready``, 22 ns for the register port, 12 ns in scan
shift), so that setup is exercised, and so it does at the typical corner. At the fast corner it changes at
the arrival itself, so that hold is. Each corner's arrivals come from a timing run at that corner.
Each output is sampled its budget ahead of the next arrival, and the run fails if the output is unknown
there or moves again before that arrival. A reset's outputs must fall within the delays of
:doc:`interface` (Assertion to the outputs) and stay low until the release. The bench reads those
bounds from the table of that section, so the document and the check cannot part.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Run
     - What it checks
   * - ``traffic``
     - Both resets from power-up for 200 ns with a CONFIG write held, acknowledged 7 to 9 ``cfg_clk``
       edges after the release, then ID, CONFIG and ACS_UNITS. 11 symbols of 64QAM rate 7/8 at I = 0
       from the reference model, with ``pkt_ready`` low about one cycle in four. ``cfg_rst_n`` alone for
       200 ns while symbols flow, with ``cfg_ack`` high and the read of CONFIG held, which is made again
       after the release and returns CONFIG untouched. The first packet and 100 bytes of the second,
       compared with the model, then ``pkt_ready`` held low, PACKETS and ERRORED. ``rst_n`` alone for
       200 ns with ``pkt_valid`` and ``cfg_ack`` high and a read of CONFIG held, which returns 0x0000
       after the release. Both resets for 200 ns with a CONFIG write acknowledged and held, which is made
       again after the release.
   * - ``scan``
     - Both resets with the clocks stopped, then 1,630 shifts at 25 MHz with ``clk`` and ``cfg_clk`` in
       phase through all eight chains: ones, a zero marker and a pseudo-random pattern, compared at
       ``scan_out``. Every output is judged against the shift budget of 12 ns.

A timing violation fails the run, apart from these exemptions:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Exempt
     - Reason
   * - Every check of the first stages of ``u_clk_reset_sync``, ``u_control_reset_sync``,
       ``u_ack_reset_sync`` and ``u_cfg_reset_sync``
     - The first stage takes the raw reset's release, which is asynchronous to its clock.
   * - Recovery and removal of the second stages of those four synchronizers
     - The raw reset clears and releases the second stage while its D pin still holds the first stage's
       0, so it stays low whatever the outcome. Its setup and hold checks are judged.
   * - Every check of the first stages of ``u_cfg_reset_to_clk``, ``u_registers.u_request_sync`` and
       ``u_cfg_port.u_ack_sync``
     - The first stage samples a level from the other clock, or ``cfg_rst_n`` itself. The second stage's
       input is a path in its own clock, so it is judged.
   * - Every check of a flip-flop, latch or SRAM whose pin a reset clears or drives, from the reset's
       assertion to the clock edge at which the synchronizer in front of it releases it
     - The flip-flop clears at any point of the cycle and is held until that edge. Where the raw reset
       clears it, as in a synchronizer's own stages and in scan test, where the synchronizers are
       bypassed, the window ends at the release itself.
   * - Checks of the data pins in the same domain that the cleared outputs reach through logic, for two
       periods of the domain's clock after the assertion
     - Those outputs change at any point of the cycle. The reset tree reaches every flip-flop within its
       bound of 3.0 ns (:doc:`specification`, Reset tree), and the cleared outputs pass the logic within
       a period.
   * - Every check in the first period of each clock of a run
     - The simulator starts every register at a random value at time zero, as at power-up, and the data
       settles through the logic within that period.
   * - The outputs that a reset clears, from its assertion to the edge at which the synchronizers of their
       domain have released it (the main clock's outputs in windows of ``rst_n`` only)
     - They are held low by the reset, and :doc:`interface` bounds their fall separately.
   * - The checks on the flip-flops' scan data pins (``SCD``) in the traffic run
     - The kit's models check ``SCD`` whatever ``scan_en`` is, and the first ``cfg_clk`` flip-flop of a
       chain takes its ``SCD`` from the lockup latch, which follows ``clk``. The functional constraints
       hold ``scan_en`` low, so timing analysis has no such check either. The scan run keeps them.
   * - ``scan_out`` in the traffic run
     - It shows the last flip-flop of each chain, which can hold data loaded from a memory word that was
       never written. The scan run judges it.

``tests/gls/reset_reach.py`` traces each reset port through every gate whose output the reset decides,
with ``test_mode`` and ``scan_en`` at their values in the run, to the clear, data and SRAM pins that it
reaches. A flip-flop that the raw reset clears and whose output clears other flip-flops is the
synchronizer's stage that releases their domain. The tracer writes the lists and a monitor module,
which reports the clock edge at which each such stage's output rises. The bench writes each reset's
assertion and release and its clock periods, and the run script judges every reported violation
against them. The run reports the exempt counts by synchronizer, by reset and domain and in the first
period, and the number judged. It fails on a line of these files that it cannot read, on a window
without a release edge, and when the bench ends with a window still open.

``tests/gls/synchronizers.txt`` lists the synchronizer stages. The run also fails unless the simulator
reports every cell, path delay, wire and timing check of the SDF applied (the wires to the block's own
output ports, under 2 ps, are left to the bench), and unless it reports the one setup violation of a
canary flip-flop in the bench, which shows that it applied the checks. ``make gls-nochecks`` runs the scan
shift once with the checks turned off and once without the design's SDF, and each run must fail for that
reason. ``make gls-fault`` raises the clock wire of ``u_descrambler.prbs[1]`` by 1 ns in a copy of the fast
SDF. That bit then takes the other bits' new state at the same edge, a hold failure, and the traffic run
must fail. It fails on the first packet's bytes.

The setup-window fault, at the slow and the fast corner, makes a reported violation the cause. It takes a
flip-flop whose D pin lies on another flip-flop's Q net, found in the netlist, whose launch toggles in the
run (a probe run with that D pin's setup limit near the period reports it) and whose capture clock runs.
The timer reads the corner's SDF alone, with no uncertainty or derate, since the simulation applies
neither, and gives the data arrival, the capture edge and the check's limits. The wire into D is raised
by the capture edge less the setup limit less the data arrival, plus half the check's window. The kit's
flip-flops have negative hold limits, so the window closes before the edge, and half the setup limit
before the edge would lie past it. The run must fail on that flip-flop's setup check alone, with the data
change within 5 ps of the middle of the window, and the check's log line gives both times and the limit
(``runs/gls-2.rst``).

The reset faults, at the slow and the fast corner, raise the wire into the D pin of
``u_cfg_reset_to_clk``'s second stage in one transition, by the same rule. Its D pin falls only at the
``clk`` edge after ``cfg_rst_n`` asserts, and rises only at the first edges after a release. With the
fall raised, the traffic run must fail on that register's setup check alone, with every violation while
``cfg_rst_n`` is asserted. With the rise raised, it must fail with every violation within four ``clk``
periods after the edge at which ``u_control_reset_sync`` releases the register, or after the release of
``cfg_rst_n``. Where ``rst_n`` clears the register, its falls are exempt.

The checks of the bench were seen to fail on bad inputs. With ``clk``'s arrival given 6 ns late,
``cell_ready`` moved inside its 4.6 ns budget. With the slow corner's delays and the fast corner's reset
delays, ``cfg_ack``, ``pkt_valid`` and ``cell_ready`` were still high at the end of their delays.

Every run passed on the four routed layouts below, with SDF files written from each layout's sign-off
parasitics by the layout tool (``write_sdf`` with unused arcs computed, so that the clear and scan paths
have delays). These runs were judged under wider exemptions, which spared every check from a reset's
assertion until 150 ns after its release and both stages of every synchronizer, and they have not been
run under the present ones. Their exempt violations are checks at the power-up reset, and setup checks
of registers without reset (in the Viterbi decoder, the byte deinterleaver and other units) within 4 ns
after ``rst_n`` asserted. Run times are wall-clock on the shared machine, with up to five runs side by
side. ``make gls`` takes 2.5 to 3 minutes a layout with ``-j2``.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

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
   * - Compact derivative
     - pass, 49 exempt, 123 s
     - pass, 2 exempt, 122 s
     - pass, 6 exempt, 11 s
     - pass, 13 exempt, 5 s
   * - ECO 3, main block
     - pass, 29 exempt, 151 s
     - pass, 0 exempt, 151 s
     - pass, 0 exempt, 14 s
     - pass, 16 exempt, 6 s
   * - ECO 3, compact derivative
     - pass, 67 exempt, 135 s
     - pass, 0 exempt, 142 s
     - pass, 6 exempt, 11 s
     - pass, 4 exempt, 7 s

``make gls-fault`` failed as it must on release 1.2 (150 s) and on both ECO 3 layouts (138 s and 133 s),
on the first packet's bytes with the RS decoder's error flag set. No timing check fired on the register
itself, because its data settles before the delayed clock's setup window. ``make gls-nochecks`` failed as
it must on release 1.2 and on ECO 3's main block, in 8 and 9 s.

In the release run (release-6), under the same exemptions, the final ECO 3 layouts passed as own
checks of their sign-off configurations, with the SDF of their hand-off views. On release 1.2's the
traffic runs took 129 and 141 s (31 exempt at the slow corner) and the scan runs 10 and 5 s; on the
derivative's 146 and 122 s (114 exempt at the slow corner) and 13 and 6 s (3 exempt at the fast
corner). Both faults and both runs without checks failed as they must.

The simulator reports the solution of the negative timing limits as infeasible on the 14 SRAMs, and there
it takes their negative setup limits as zero. That is stricter than the limits, never looser.

Scan shift workload
-------------------

The shift mode's power needs a workload that the top-level bench cannot give, since the RTL has no scan
ports. ``tests/shift/shift_tb.sv`` loads every SRAM of a routed netlist with random words, holds
``test_mode`` and both resets high, and shifts random data through all eight chains at 25 MHz with both
clocks in phase, in patterns of 733 shift cycles and one capture cycle, in which new random inputs are
applied. The simulation has zero delay, so every net settles once at each clock edge and no glitch is
counted, as in the sign-off's functional workload. Every register starts at a random value from the run's
seed, as at power-up, because from unknown starts the partly loaded chains of the first pattern write words
with unknown bits into the SRAMs, which later reads spread.

The first pattern loads the chains, and each later pattern is a window. ``tests/shift/activity.py`` writes
each window's toggles and high time for every net, the scan flip-flops' toggle rate and the SRAM accesses
per cycle (a rising clock edge with the enable and the read or write enable high). It fails when a net is
unknown or floating for any time inside a window, when a netlist net is missing from the dump, when a
window has no shift cycle, when the clocks or the held inputs are not as the shift mode sets them, and
when an SRAM's read data changes without a read. ``make shift-workload-bad`` must fail with the SRAMs left
unloaded, with the registers started unknown, and with an empty and a missing dump. The power and drop
that the windows give are in :doc:`power_grid`.

Not verified
------------

* The frame-start alignment against the standard's delay-adjustment tables, and the carrier
  randomization table against the table printed in the standard (see :doc:`isdbt_functions`).
* Release 1.0's sustained run does not judge its packets (see ECO 1 above).
* Gate-level simulation with delays on release 1.0 to 1.3's layouts in the sign-off (the bench ran on
  release 1.2's and the derivative's layouts once, see above).
* The router's noise estimate for nets ahead of clock pins, which it does not give.
* A lockup latch of the wrong polarity passes the zero-delay scan shift run; only shift-mode
  timing analysis shows it.
* The SRAMs have no test access from the block's ports, since the wrappers tie their BIST ports
  inactive, and scan shift accesses them at random, so their contents are lost and their outputs are not
  held for capture.
* Dynamic drop, and the decaps' effect on it, which no tool on this machine solves.

Revision 2
----------

Revision 2's bench, ``tb/rev2/wellfleet_fec_tb.sv``, was written from :doc:`interface` and :doc:`specification`
(Revision 2), not from its RTL, and drives the ports only. It is release 1.6's bench, that is release 1.0's bench
with ECO 1's patch applied, kept whole with its runs unchanged, and it reads ECO 1's vectors from
``build/eco1/src/tests/cases`` (``make eco1-source``). ``design_rev2.json`` names it, so the sign-off command runs
its twelve runs on revision 2's RTL.

Release 1.6's ``registers`` run cannot pass on revision 2, because it expects every address from 0x08 up to read 0
and to ignore writes, and its writes of random values with bit 0 set would start memory tests at 0x08. Its place
is taken by the ``memory`` run, since the sign-off command allows twelve runs. That run first makes all of the
``registers`` run's checks, with the sweep of unmapped addresses starting at 0x0B and the test registers checked
against their map instead, and then runs the memory tests below. The source and the packet checker treat a memory
test as ``rst_n``: a burst in progress and a packet in delivery are dropped, where release 1.6's bench would call
``cell_ready`` falling inside a burst a failure.

The ``noisy_stalls`` run decodes the noisy case a second time after its long stalls, as a count pass. CORRECTED is
cleared, and each packet is held at byte 94 for one and a half of the first pass's mean packet periods and at byte
185 for 8 cycles. The first hold lets the decoder work ahead, so the next packet's corrections are waiting while the
second holds the packet's last byte in the block. CORRECTED is read during every first hold and must equal the sum of
the counts in ``noisy.counts`` (the model's count for each packet) of the packets before it. The pass then checks
the packets, counters and total as the first pass does, and fails unless at least half of the packets followed the
one before within 4 cycles, which shows that the decoder was ahead. The fault ``corrected_count_unheld`` of
revision 2's sign-off configuration loads the RS decoder's count in every cycle but the one that releases the
packet, so a held packet reports the next one's count. The count pass fails on it at its second read, while the first
pass of the run passes. These two runs are the only changes, and the other ten runs are release 1.6's.

A memory test is started and judged through the register port alone. The bench never uses a ``cfg_clk`` edge
within 0.2 ns of a ``clk`` edge, so it knows the first ``clk`` edge after each sampling edge, and the difference
between a read's and the starting write's gives the read's cycle within the test exactly, whatever the
synchronizer delay. A read in the test's last cycle must show BUSY, and one in the next cycle DONE.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Step of the ``memory`` run
     - What it checks
   * - Test registers
     - Reset values, SINGLE and MACRO stored without START, bits outside the fields, MACRO 14 and 15 with SINGLE
       ignored with and without START, MACRO 15 stored with SINGLE clear, writes to TEST_STATUS and TEST_ADDRESS
       ignored.
   * - Length of a test of macro 11
     - Two tests: BUSY in cycle 5,126 and DONE in cycle 5,127. During the first, every register reads as
       specified (STATUS 0x0000 at I = 0, counters kept). During the second, starts with and without START and
       with another MACRO are ignored and the end does not move, CONFIG (I = 1) is applied at once and the fill
       shows after the test, and CLEAR clears the counters. A start whose access falls in a test's last cycle is
       ignored, and one in the first cycle after it starts a test of macro 13, which ends in its own exact
       cycle.
   * - Traffic at the start
     - A test starts with a burst in progress and the last byte of a packet held. ``cell_ready`` and
       ``pkt_valid`` are low in every cycle from the fifth after the starting write's sampling edge to the
       test's last. The 16QAM 2/3 CONFIG at I = 1 written during the test is in use after it, and the delay lines,
       which hold the test's words, fill again. No packet comes for 10,000 cycles, and after the fill the next
       case's first three packets come in order with no errored one, and PACKETS and ERRORED agree with the
       packets taken.
   * - Resets during a test
     - ``rst_n``, ``cfg_rst_n`` and both, 1,500 cycles into a test, each once with a TEST_STATUS read and once
       with a starting write raised inside the reset and held through the release, so that the access is the
       first that the port makes after it. After ``rst_n`` the test registers and CONFIG read 0, a held start
       runs a new test to its end, and 16QAM 7/8 decodes its first three packets in order, so every macro is back
       on its functional port. After ``cfg_rst_n`` alone the test ends in its own cycle and a held start is
       ignored.
   * - Whole test
     - SINGLE clear: BUSY in cycle 435,258 and DONE after it, FAIL clear.

``make rev2-bench`` also makes two runs that the sign-off command's limit of twelve leaves out.
``single_macros`` tests each of the 14 macros alone and reads TEST_STATUS in the test's last cycle, or one cycle
earlier where the two clocks' periods allow no read there (the 512-word macros), and then DONE with FAIL clear.
``start_meets_packet`` holds the last byte of a packet and releases it at each of eight ``clk`` edges around the
starting write's access. The byte must be taken and counted up to some edge and cut off from the next one on, and
PACKETS must agree with the packets taken after every trial.

Runs that ``make rev2-bench`` makes also bind the macro pin rules of :doc:`interface` (Macro pins) into every
macro (``tests/rev2/macro_pin_rules.sv``), which the sign-off command's bench may not do. At every rising edge of
``A_CLK`` they check the enable rules, ``test_mode``, the write and read enables, ``A_BIST_CLK`` against
``A_CLK``, and that the test port runs March C- over both backgrounds, one operation an edge, with the address,
data and mask of each step. Between ``clk`` edges they check that at most one macro has ``A_BIST_EN`` high, and
that none has from the second edge in reset on. Each run reports the macro edges checked and the tests that each
macro completed.

``make rev2-faults`` puts faults into a copy of the kit's SRAM core model that
``tests/rev2/faulty_sram_model.py`` makes in ``build/rev2_faults`` from the installed kit. The fault bench,
``tests/rev2/memory_faults_tb.sv``, works March C- on an array with the same fault and expects FAIL, the macro
under test and the address of the first read that differs, or a pass. Each macro shape gets a stuck-at 0, a
stuck-at 1, a bit that does not rise, one that does not fall, an address that reaches another's word and an
inverting coupling between words, at addresses and bits drawn from a fixed seed. The 256x64 also gets an address
that reaches no word, one that reaches two, and stuck bits 37 and 63, which the traceback does not register, and
a fault on macro 13 while it is tested, which must pass. The 512x16 gets stuck bits 0, 7, 8 and 15, so both halves
of its word are covered. One whole test runs with a coupling fault in macro 9, which must report macro 9 and the
victim's address although the test goes on through macros 10 to 13.

``make rev2-four-state`` (``tools/four_state_rev2.sh``) runs a whole memory test in four states from unknown flops
and memory words, then a case at I = 1, 2 and 4 to its last packet. No control output may be unknown after the
reset, and the macro pin rules check that no ``A_MEN``, ``A_BIST_MEN`` or ``A_BIST_EN`` is. Unlike release 1.x's
check, it does not watch the time deinterleaver's output inside the block.

Revision 2's routed netlist runs in the timed simulation as well. ``make rev2-own-gls`` runs release 1.x's traffic
and scan runs at the three corners, the hold and setup-window faults and the runs without checks on it, and
``make rev2-own-gls_memory`` runs the bench's ``memory`` run at the slow and fast corners. That run releases both
resets, starts a test of macro 11 alone and polls TEST_STATUS until DONE. It passes with FAIL clear, TEST_ADDRESS
0 and BUSY high for exactly 5,126 cycles, with ``cell_ready`` low in each. The register port gives a read's cycle
only within the request synchronizer's uncertainty, so the run counts BUSY on the controller's phase register.
The kit's Liberty has no arc from ``A_BIST_CLK`` to ``A_DOUT``, and the layout puts ``A_CLK`` on the macros' own
clock branch and ``A_BIST_CLK`` on the registers' tree. The simulator times a read from whichever pin rose last,
which is ``A_BIST_CLK`` on 13 of the 14 macros at the slow corner, so their reads there took the model's default
of 1 ns. Revision 2's runs
therefore read the views' SDF with each macro's ``A_CLK`` arcs copied to ``A_BIST_CLK``
(``tests/gls/bist_clock_arcs.py``). A stuck bit in the 256x64 must fail the memory run with that macro and the
bit's address, and the 256x64's read arcs raised into its capture register's setup window must fail it on
setup violations there alone (run record rev2-gls-1). On revision 2's layout every violation of these runs
fell in the first 8 ns of the run, within 4 ns of an ``rst_n`` assertion, or on a synchronizer's first
stage, and none after a release edge or while ``cfg_rst_n`` alone was asserted (run record gls-windows-1).
