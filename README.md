# Wellfleet-FEC

Wellfleet-FEC is the outer receiver of an ISDB-T one-segment tuner. It takes equalized Mode 3
carrier cells from the FFT and equalizer block, undoes frequency, time and bit interleaving,
decodes the K=7 convolutional code and the RS(204,188) code, and delivers 188-byte transport
packets. It is one flat block, `wellfleet_fec`, in IHP SG13G2 at 87.5 MHz, with about 21,100
synthesized standard cells and 14 single-port SRAMs.

![Routed layout](runs/routed.png)

The picture is release 1.0's layout. Release 1.1 differs only in the square below the frequency
deinterleaver's buffer that `runs/eco1.png` highlights, and release 1.2 in the clock entry, eight
input pins and the reset tree that `runs/eco2.png` marks.

**Status: release 1.2, signed off.** Release 1.2 is release 1.1's layout with ECO 2, which buffers
the main clock's entry and the long input pins and replaces the `clk` domain's reset chain with a
planned tree. It is built from commit 40f40de. On a clean checkout of that commit with an empty
build folder, `make signoff SIGNOFF_FLAGS=--release` built release 1.0's layout, applied ECO 1 and
ECO 2 to it in turn, and gave `SIGNOFF PASS` with the release bars for `wellfleet_fec` (release
1.0), `wellfleet_fec-eco1` (release 1.1) and `wellfleet_fec-eco2` (release 1.2). Every one of the
project's own checks passed on each layout, and `make handoff` built release 1.2's hand-off set
with its read-back passing (run release-4, `runs/release-4.rst`). Later commits change the CI step
of ECO 2 and add run records and documents. Release 1.1 was commit b8a7bf3 (release-3) and release
1.0 commit 75f1a0e (release-2).

What release 1.2 changes from 1.1:

- An `sg13g2_buf_16` beside the `clk` pin now drives the net to both clock roots, so the pin's
  load falls from 89.7 to 19.6 fF and every sink is about 0.07 ns later at the slow corner. An
  `sg13g2_buf_2` in front of `cfg_clk_driver` delays `cfg_clk` by as much, which keeps the two
  clocks balanced for scan shift. Skew and the macros' lead are unchanged.
- The eight timed inputs whose pin nets carried more than 30 fF have a buffer at the pin, so that
  a timing view no longer lumps their nets into the pin's capacitance.
- The 2,011 reset pins behind `u_clk_reset_sync` are reached through a tree of 311 buffers, at
  most 8 loads each and six deep, in place of a chain of 379 buffers up to 33 deep. The release
  arrives 2.29 ns after the synchronizer's clock edge at the slow corner, against about 8 ns
  before.
- No other cell moved or changed size, and the pins, outline, logic and supply grid are release
  1.1's (`runs/eco2-1.rst`, `runs/eco2-2.rst`). The RTL, the testbench and the function are
  release 1.1's.

Open outside the sign-off:

- The Mode 3 table was typed in from an open-source receiver and has not been compared with the
  standard's printed table, and the delay adjustments behind the frame-start rules were not
  confirmed against the standard. Both must be settled before tape-out (`doc/integration.rst`).
- The timing views agree with the sign-off run within 2.8 ps on every input where they give more
  slack, but within 9.2 ps on outputs at the slow corner (5.0 ps typical, 3.5 ps fast), against
  the 5 ps aimed for. A view's delay tables keep output loads of 2.3 and 39 fF, and the run's
  12 fF load lies between them. The item stands in `signoff/pending`, and the hand-off read-back
  allows 10 ps.
- The layout tool estimates that switching neighbours could pulse some of the reset tree's long
  runs. Its cure, chains of buffers on those runs, would make the tree deeper than six, so ECO 2
  leaves it out. The runs have twice the width and spacing. The sign-off does not judge crosstalk.
- The release flow times with the kit's cell Liberty and its setup reads about 0.07 ns below the
  sign-off's. ECO 2's steps read the sign-off's Liberty and come within 10 ps.
- Release 1.0's testbench measures the rate and the peak-power window in its sustained run but does
  not judge the packets there. The patched bench of releases 1.1 and 1.2 judges them.

Not checked: the density rules (the block has no metal fill), dynamic IR drop, glitch power and
power in scan shift, gate-level simulation with delays, and the timing views in the scan shift
mode. The release run leaves out the kit's extra DRC rules, which passed on ECO 2's first layout
(eco2-1), which differs from the final one by the eight input buffers.

## Targets and results

Every figure is from release-4's run of ECO 2's configuration (release 1.2) unless the last column
names another source.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, 11.43 ns, slow corner, 5% OCV, 0.35 ns uncertainty | slack >= 0 | +0.432 ns | sign-off |
| Hold, slow and fast corners, both modes, 50 ps uncertainty | slack >= 0 | +0.111 ns | sign-off |
| Register port clock, 20 MHz, asynchronous to the main clock | slack >= 0 | met, crossings clean | sign-off |
| Scan shift mode at 25 MHz | slack >= 0 | setup +17.324 ns, hold +0.111 ns | sign-off |
| Clock gating throughout | gated register banks | 111 clock gates on the main clock | own check |
| Clock insertion delay, every corner and sink | <= 3.0 ns | 2.254 ns (slow) | own check |
| Clock skew, every corner, macro pins included | <= 0.6 ns | 0.515 ns (slow) | own check |
| Reset tree: fanout, depth, release after the synchronizer's edge | <= 8, <= 6, <= 3.0 ns | 8, 6, 2.291 ns (slow) | own check |
| Recovery and removal, functional mode, slow and fast | slack >= 0 | +8.405 ns, +0.272 ns | sign-off run, `make reset-timing` |
| Port budgets: cells 4.6 ns, packets 5.7 ns, register port 22 ns | met | met | sign-off |
| Decode rate at N = 32 | <= 4 cycles a bit | 4.0000 | bench `sustained` |
| Add-compare-select units | 16 to 64 | 32 | bench `sustained` |
| Cell count | estimate 31,000, ceiling 62,000 | 21,107 synthesized | sign-off |
| Utilization at floorplan | 53% | 53.00% (release 1.0 floorplan, kept) | own check |
| Outline, 1.4:1 | die area <= 10,286,413 um2 | 3795.36 x 2710.26 um, 10,286,412 um2 | sign-off |
| Edges: cells west, packets east, register port south, clock southwest, taps north | as given | every pin on its edge, clock 20.2 um from the corner | hand-off read-back |
| Layers: signals Metal1 to Metal5, grid on Metal5, TopMetal1 and TopMetal2 | as given | no signal wire above Metal5 | sign-off |
| Static IR drop at peak (2% at 1.25 x peak) | <= 1.6% | 0.76% VDD, 0.81% VSS | sign-off |
| Static IR drop at 1.25 x peak | <= 2% | 0.95% VDD, 1.01% VSS | own check |
| Supply EM, every strap and via, 125 C | < 70% of DC limit | 19.9% at peak, 24.9% at 1.25 x | own check |
| TopMetal2 spacing beside wide lines | >= 5 um | 5.000 um | own check |
| Routing, DRC, LVS | clean | 0 violations, clean, clean | sign-off |
| Scan, eight chains | full scan | 8 x 733 flops, shift passes | own check |
| Coverage, lines and branches | >= 90% | 99.6%, 99.3% | sign-off |
| Mutants, all and control | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | sign-off |
| Peak power, sustained workload | measured | 27.09 mW | sign-off |
| ECO 2: no unchanged cell moved | 0 | 0 moved, 0 resized | sign-off |
| ECO 2: ports, logic, pins, outline, placement, TopMetal1/TopMetal2 kept | unchanged | unchanged | sign-off |
| ECO 2: cells added, nets routed again | <= 328, <= 970 | 321, 878 | sign-off |
| Timing views against the sign-off run, outputs and optimistic inputs | <= 5 ps | 9.2 ps on outputs (slow), 2.8 ps on inputs; open | hand-off read-back |

The grid sizing and the current per tap are in `doc/power_grid.rst`, what chip integration needs
in `doc/integration.rst`, and the run history in `runs/index.rst`.

## Using it

The project needs the installed tools that `tools/README.rst` lists (synthesis, layout,
simulation and equivalence), OpenROAD, Verilator, Yosys with SymbiYosys and Z3, KLayout, the IHP
SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, and the `signoff` command,
which is the project's sign-off: only its `SIGNOFF PASS` counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | The test command: model self-test, vector regeneration, testbench with coverage and mutants, unit benches, ECO 1's patched bench, ECO 2's configuration, flow through global placement with its checks, and the equivalence check (about 15 minutes) |
| `make final` | Release 1.0's layout: synthesis through routing, the hold ECO, fill and GDS, with the pictures (a few minutes) |
| `make eco1` | ECO 1 on release 1.0's layout: the patched copy, its synthesis, and the cone, place, route, repair and final steps, with the GDS and `runs/eco1.png` |
| `make eco2` | ECO 2 on release 1.1's layout: the patch, route, repair and final steps, with the GDS, the corridor check and `runs/eco2.png` |
| `make signoff` | The three layouts to GDS, the sign-off command and the project's own checks on each, and the ECOs' shift-mode hold and reset timing (`SIGNOFF_FLAGS=--release` applies the release bars and leaves out the kit's extra DRC rules) |
| `make handoff` | After `make signoff`: release 1.2's GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode and the IR and EM reports in `build/handoff/`, with the views read back |
| `make shift-hold` | The worst three hold paths of the scan shift mode at each corner, and the worst of each crossing between the clocks, from a sign-off run's parasitics |
| `make reset-timing` | The worst three recovery and removal paths at each corner, the worst through the main clock's synchronizer, and the slews at the clock roots, from a sign-off run's parasitics |
| `make extra-drc` | The kit's extra DRC rules on a copy of the final layout (about 40 minutes) |
| `make proofs` | The formal proof that the surviving traceback mutant changes no output, with a control that must fail |

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | The top-level testbench |
| `tests/` | Unit benches, the vectors in `tests/cases/`, the four-state and scan benches, formal proofs, and the faults that sign-off plants |
| `eco/` | ECO 1's patch: the standard's table in the model, the generated lookup and the changed tests (ECO 2 changes the layout only) |
| `model/` | The bit-accurate reference transmitter and receiver |
| `constraints/` | SDC by mode |
| `flow/` | The layout flow, one Tcl script a stage, and the hand-off scripts |
| `tools/` | Everything that names the tools, with their versions |
| `signoff/` | Sign-off configuration, locked limits and the own checks |
| `doc/` | Specification, interface, broadcast functions, integration, power grid, verification, design review |
| `runs/` | The run table, a record of each run that decided something, and the recorded sign-off figures |
