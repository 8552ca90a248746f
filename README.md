# Wellfleet-FEC

Wellfleet-FEC is the outer receiver of an ISDB-T one-segment tuner. It takes equalized Mode 3
carrier cells from the FFT and equalizer block, undoes frequency, time and bit interleaving,
decodes the K=7 convolutional code and the RS(204,188) code, and delivers 188-byte transport
packets. It is one flat block, `wellfleet_fec`, in IHP SG13G2 at 87.5 MHz, with about 21,100
synthesized standard cells and 14 single-port SRAMs, in two outlines: the main block's 1.4:1 die
and the compact derivative's square one.

![Routed layout](runs/routed.png)

The picture is release 1.0's layout. Release 1.1 differs only in the square below the frequency
deinterleaver's buffer that `runs/eco1.png` highlights, and release 1.2 in the clock entry, eight
input pins and the reset tree that `runs/eco2.png` marks. The compact derivative of release 1.3 is
in `runs/compact_routed.png`. `runs/eco3.png` and `runs/compact_eco3.png` mark the nets of ECO 3's
cells on each product (release 1.4).

**Status: release 1.4, signed off.** Release 1.4 readies both products for tape-out without a change
of function or limit. ECO 3 cures every net ahead of an asynchronous reset pin that the router's noise
estimate says a switching neighbour could flip, on release 1.2's layout (`wellfleet_fec-eco3`) and on
the compact derivative's (`wellfleet_fec-compact-eco3`). The hand-off sets gain timing views of the scan
shift mode, SDF files and checksums, and a timed gate-level simulation runs on both netlists. Release
1.4 is commit fe6d6aa, whose sign-off code is that of 6da95df; fe6d6aa only adds two make includes to
ECO 1's patched copy, which CI's ECO 1 step needs. On a clean checkout of 6da95df with an empty build
folder, `make signoff SIGNOFF_FLAGS=--release` built all six layouts and gave `SIGNOFF PASS` with the
release bars for `wellfleet_fec` (release 1.0), `wellfleet_fec-eco1` (release 1.1),
`wellfleet_fec-compact` (release 1.3), `wellfleet_fec-eco3` and `wellfleet_fec-compact-eco3` (release
1.4). The sign-off of `wellfleet_fec-eco2` (release 1.2) was killed there by the out-of-memory killer,
because a CI run shared the machine, and `make eco2-signoff SIGNOFF_FLAGS=--release` on the same build
then gave `SIGNOFF PASS`. Every one of the project's own checks passed on each layout, the noise check
and the timed simulation on both ECO 3 layouts among them, and `make handoff` built release 1.4's two
hand-off sets with their read-backs passing at 5 ps in both modes (run release-6,
`runs/release-6.rst`). The DEFs and netlists of releases 1.0 to 1.3 rebuilt byte for byte. Release 1.3
was commit 64f47a8 (release-5), release 1.2 commit 40f40de (release-4), release 1.1 commit b8a7bf3
(release-3) and release 1.0 commit 75f1a0e (release-2).

What release 1.4 adds:

- ECO 3 cures one net a round, the worst that the estimate names, and routes it before the next
  estimate: a `sg13g2_buf_16` behind a weak driver or an input port, `sg13g2_buf_8` repeaters on long
  runs, or wider spacing. No old cell is moved or sized, and the clock trees are kept. Release 1.2's
  layout took 22 cells in eleven rounds, on the reset tree's long runs and the `cfg_clk` domain's
  combined reset, and the derivative's 7 in four, on the `cfg_clk` reset and the `test_mode` pin
  (`runs/eco3-1.rst`, `runs/eco3-2.rst`, and the tables in `doc/specification.rst`).
- Release 1.2's reset tree was kept. The repair's own cures took it to 17 levels and 3.366 ns, and a
  tree rebuilt from strong buffers released at 3.209 ns and crossed the read buses' corridors, while
  ECO 2's tree with repeaters on its runs releases within 2.96 ns of the synchronizer's edge.
- Each hand-off set holds Liberty views of the scan shift mode, read back against the sign-off run at
  5 ps, an SDF file per corner, a GDS without time stamps, which two merges write byte for byte, and a
  SHA-256 sum of every file.
- `tests/gls` is a gate-level bench of its own, which drives and samples the ports against the clocks'
  arrival at the registers. It runs each ECO 3 netlist with its SDF at the slow and fast corners, with
  the timing checks on (`runs/gls-1.rst`).
- The own clock and reset checks time with the sign-off's Liberty, and a dry run (`make -n signoff`)
  starts no sign-off.

Open outside the sign-off:

- The Mode 3 table was typed in from an open-source receiver and has not been compared with the
  standard's printed table, and the delay adjustments behind the frame-start rules were not
  confirmed against the standard. Both must be settled before tape-out (`doc/integration.rst`).
- Releases 1.0 to 1.3 keep the nets that the router's estimate names ahead of reset pins (8 on release
  1.2's layout and 4 on the derivative's, read on OpenROAD's extraction, as the sign-off extracts). Release 1.4 cures them.
- Release 1.0's flow times with the kit's cell Liberty and its setup reads about 0.07 ns below the
  sign-off's. The derivative's flow reads the kit's SRAM Liberty, because the platform's SRAM views give
  their output pins' capacitance limit in farads, which the timer reads as zero.
- Release 1.0's testbench measures the rate and the peak-power window in its sustained run but does
  not judge the packets there. The patched bench of releases 1.1 to 1.4 judges them.
- The timed simulation's fault (a clock wire raised by 1 ns) fails the run on the packet bytes and not
  on a reported timing violation, and the slow `cfg_rst_n` to `cfg_ack` delay of the derivative's ECO 3
  layout is 1 ps inside the 2.0 ns that the interface gives.
- The release 1.2 reset tree's release has 41 ps of margin to the 3.0 ns bound on the sign-off's
  parasitics.

Not checked: the density rules (the block has no metal fill), dynamic IR drop, glitch power and
power in scan shift, the router's noise estimate for nets ahead of clock pins (it gives none), and the
timed simulation at the typical corner. The release run leaves out the kit's extra DRC rules. They
passed, with no marker, on ECO 2's final layout and on the derivative's (`runs/extra-drc-2.rst`), and
on the first ECO 3 layouts of both products, which had fewer cures (`runs/eco3-2.rst`).

## Targets and results

Every figure is from release-6's sign-off runs of `wellfleet_fec-eco3` (release 1.4, main block) and
`wellfleet_fec-compact-eco3` (release 1.4, compact derivative), unless the last column names another
source.

| Target | Limit | Release 1.4 | Release 1.4, compact | Source |
|---|---|---|---|---|
| Setup, 11.43 ns, slow corner, 5% OCV, 0.35 ns uncertainty | slack >= 0 | +0.434 ns | +0.522 ns | sign-off |
| Hold, slow and fast corners, both modes, 50 ps uncertainty | slack >= 0 | +0.111 ns | +0.101 ns | sign-off |
| Register port clock, 20 MHz, asynchronous to the main clock | slack >= 0 | met, crossings clean | met, crossings clean | sign-off |
| Scan shift mode at 25 MHz | slack >= 0 | setup +17.322 ns, hold +0.111 ns | setup +17.063 ns, hold +0.101 ns | sign-off |
| Clock gating throughout | gated register banks | 111 clock gates on the main clock | 111 clock gates on the main clock | own check |
| Clock insertion delay, every corner and sink | <= 3.0 ns | 2.240 ns (slow) | 2.575 ns (slow) | own check |
| Clock skew, every corner, macro pins included | <= 0.6 ns | 0.522 ns (slow) | 0.505 ns (slow) | own check |
| Reset tree: fanout, release after the synchronizer's edge (depth reported) | <= 8, <= 3.0 ns | 8, 2.959 ns (slow), 14 deep | 8, 2.144 ns (slow), 7 deep | own check |
| Recovery and removal, functional mode, slow and fast | slack >= 0 | +7.710 ns, +0.272 ns | +8.623 ns, +0.271 ns | sign-off run, `make reset-timing` |
| Nets ahead of set or reset pins that the router's noise estimate names | 0 | 0 | 0 | own check |
| Timed gate-level simulation, slow and fast, with its faults | pass | pass | pass | own check |
| Port budgets: cells 4.6 ns, packets 5.7 ns, register port 22 ns | met | met | met | sign-off |
| Decode rate at N = 32 | <= 4 cycles a bit | 4.0000 | 4.0000 | bench `sustained` |
| Add-compare-select units | 16 to 64 | 32 | 32 | bench `sustained` |
| Cell count | estimate 31,000, ceiling 62,000 | 21,107 synthesized | 21,107 synthesized | sign-off |
| Utilization at floorplan | 53%; derivative 65% | 53.00% (release 1.0 floorplan, kept) | 65.00% (release 1.3 floorplan, kept) | own check |
| Outline | 1.4:1, <= 10,286,413 um2; derivative 1:1, <= 8,410,000 um2 | 3795.36 x 2710.26 um, 10,286,412 um2 | 2899.68 x 2899.68 um, 8,408,144 um2 | sign-off |
| Edges: cells west, packets east, register port south, clock southwest, taps north | as given | every pin on its edge, clock 20.2 um from the corner | every pin on its edge, clock 20.2 um from the corner | hand-off read-back |
| Layers: signals Metal1 to Metal5, grid on Metal5, TopMetal1 and TopMetal2 | as given | no signal wire above Metal5 | no signal wire above Metal5 | sign-off |
| Static IR drop at peak (2% at 1.25 x peak) | <= 1.6% | 0.76% VDD, 0.81% VSS | 0.81% VDD, 0.98% VSS | sign-off |
| Static IR drop at 1.25 x peak | <= 2% | 0.95% VDD, 1.01% VSS | 1.02% VDD, 1.22% VSS | own check |
| Supply EM, every strap and via, 125 C | < 70% of DC limit | 19.9% at peak, 24.9% at 1.25 x | 15.6% at peak, 19.5% at 1.25 x | own check |
| TopMetal2 spacing beside wide lines | >= 5 um | 5.000 um | 5.000 um | own check |
| Routing, DRC, LVS | clean | 0 violations, clean, clean | 0 violations, clean, clean | sign-off |
| Scan, eight chains | full scan | 8 x 733 flops, shift passes | 8 x 733 flops, shift passes | own check |
| Coverage, lines and branches | >= 90% | 99.6%, 99.3% | 99.6%, 99.3% | sign-off |
| Mutants, all and control | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | sign-off |
| Peak power, sustained workload | measured | 27.09 mW | 27.28 mW | sign-off |
| Placed cells, utilization with them | measured | 30,817, 54.88% | 30,939, 67.30% | final layout |
| Timing views against the sign-off run, outputs and optimistic inputs, both modes | <= 5 ps | 3.7 ps on outputs (slow) in both modes, 2.7 ps on inputs | 4.1 ps on outputs (slow) in both modes, 3.4 ps on inputs | hand-off read-back |
| ECO 3: no old cell moved; ports, logic, pins, outline, placement, clock tree, TopMetal1/TopVia2/TopMetal2 kept | unchanged | all kept, 0 moved, 0 resized | all kept, 0 moved, 0 resized | sign-off |
| ECO 3: cells added, nets routed again | <= 27, <= 53; compact <= 12, <= 40 | 22, 44 | 10, 33 | sign-off |

The grid sizing and the current per tap are in `doc/power_grid.rst`, what chip integration needs
in `doc/integration.rst`, and the run history in `runs/index.rst`.

## Using it

The project needs the installed tools that `tools/README.rst` lists (synthesis, layout,
simulation and equivalence), OpenROAD, Verilator, Yosys with SymbiYosys and Z3, KLayout, the IHP
SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, and the `signoff` command,
which is the project's sign-off: only its `SIGNOFF PASS` counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | The test command: model self-test, vector regeneration, testbench with coverage and mutants, unit benches, ECO 1's patched bench, the configurations of ECO 2, the derivative and both ECO 3s, and both flows through global placement side by side with their checks and equivalence (about 18 minutes) |
| `make final` | Release 1.0's layout: synthesis through routing, the hold ECO, fill and GDS, with the pictures (a few minutes) |
| `make eco1` | ECO 1 on release 1.0's layout: the patched copy, its synthesis, and the cone, place, route, repair and final steps, with the GDS and `runs/eco1.png` |
| `make eco2` | ECO 2 on release 1.1's layout: the patch, route, repair and final steps, with the GDS, the corridor check and `runs/eco2.png` |
| `make compact` | The compact derivative from synthesis to GDS, with `runs/compact_placed.png` and `runs/compact_routed.png` (`make VARIANT=compact STAGE` runs one stage) |
| `make eco3` | ECO 3 on release 1.2's layout: the rounds of cures, the timing repair, a second pass and the final step, with the GDS, the corridor check and `runs/eco3.png`; `make compact-eco3` does the same on the derivative's layout (`runs/compact_eco3.png`) |
| `make signoff` | The six layouts to GDS, the sign-off command and the project's own checks on each, and the ECOs' and the derivative's shift-mode hold and reset timing, three sign-offs at a time (`SIGNOFF_FLAGS=--release` applies the release bars and leaves out the kit's extra DRC rules); `make -n signoff` prints the sign-off commands and runs none |
| `make handoff` | After `make signoff`: for release 1.4's two products, the GDS, LEF, Liberty per mode and corner, SPEF and SDF per corner, netlist, SDC per mode, the IR and EM reports and a checksum of every file in `build/handoff/wellfleet_fec-eco3/` and `build/handoff/wellfleet_fec-compact_eco3/`, with the views read back (`VIEW_SETS="eco2 compact"` for releases 1.2 and 1.3) |
| `make gls` | The timed gate-level simulation of a routed netlist with its SDF at the slow and fast corners (`GLS_NETLIST`, `GLS_SDF_DIR`, `GLS_SIGNOFF_DIR`), and `make gls-fault` and `make gls-nochecks`, which must fail |
| `make shift-hold` | The worst three hold paths of the scan shift mode at each corner, and the worst of each crossing between the clocks, from a sign-off run's parasitics |
| `make reset-timing` | The worst three recovery and removal paths at each corner, the worst through the main clock's synchronizer, and the slews at the clock roots, from a sign-off run's parasitics |
| `make extra-drc` | The kit's extra DRC rules on a copy of a final layout (`EXTRA_DRC_STAGE=eco2_final` for release 1.2, `make VARIANT=compact extra-drc` for the derivative; 30 to 70 minutes) |
| `make proofs` | The formal proof that the surviving traceback mutant changes no output, with a control that must fail |

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | The top-level testbench |
| `tests/` | Unit benches, the vectors in `tests/cases/`, the four-state, scan and timed gate-level benches, formal proofs, and the faults that sign-off plants |
| `eco/` | ECO 1's patch: the standard's table in the model, the generated lookup and the changed tests (ECO 2 and ECO 3 change the layout only) |
| `model/` | The bit-accurate reference transmitter and receiver |
| `constraints/` | SDC by mode |
| `flow/` | The layout flow, one Tcl script a stage, and the hand-off scripts |
| `tools/` | Everything that names the tools, with their versions |
| `signoff/` | Sign-off configuration, locked limits and the own checks |
| `doc/` | Specification, interface, broadcast functions, integration, power grid, verification, design review |
| `runs/` | The run table, a record of each run that decided something, and the recorded sign-off figures |
