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
in `runs/compact_routed.png`.

**Status: release 1.3, signed off.** Release 1.3 adds a second product, `wellfleet_fec-compact`:
release 1.2's function in a square die at 65% utilization, 18% smaller, built from synthesis to GDS
by the same flow with its own settings. Release 1.2 stays as it was. Release 1.3 is commit 64f47a8,
which differs from 1da60b3 only in the hand-off read-back's tolerance and a tools note. On a clean
checkout of 1da60b3 with an empty build folder, `make signoff SIGNOFF_FLAGS=--release` built release
1.0's layout, applied ECO 1 and ECO 2 to it, built the derivative, and gave `SIGNOFF PASS` with the
release bars for `wellfleet_fec` (release 1.0), `wellfleet_fec-eco1` (release 1.1),
`wellfleet_fec-eco2` (release 1.2) and `wellfleet_fec-compact` (the derivative). Every one of the
project's own checks passed on each layout, and `make handoff` on 64f47a8 built the hand-off sets of
release 1.2 and of the derivative with their read-backs passing at 5 ps (run release-5,
`runs/release-5.rst`). The DEFs of releases 1.0, 1.1 and 1.2 rebuilt byte for byte. Release 1.2 was
commit 40f40de (release-4), release 1.1 commit b8a7bf3 (release-3) and release 1.0 commit 75f1a0e
(release-2). Commits after 64f47a8 change only documents and run records.

What release 1.3 adds:

- The derivative's outline is derived from its first synthesized netlist (21,107 cells,
  431,428 um2, and the 14 SRAMs): a die of 2,899.68 um a side, 8,408,144 um2, at 65.00%
  (`runs/compact-1.rst`).
- The delay-line columns keep their spine and channel against the north edge, and the decoder chain
  lies in the band south of them. The clock entry buffer, the buffers at long input pins and the
  planned reset tree of release 1.2 are part of its flow. The reset tree keeps the layout tool's
  noise repair on, and releases every pin within 2.05 ns of the synchronizer's edge.
- The grid has four times as many TopMetal2 ties as release 1.0's, since the decoders draw at the
  far end of the straps from the taps (`runs/compact-2.rst`).
- Both hand-off sets have timing views whose output tables are timed again on the layout over the
  port budgets' loads. Release 1.2's views now agree with its sign-off run within 3.7 ps, which
  closes its open item.

Open outside the sign-off:

- The Mode 3 table was typed in from an open-source receiver and has not been compared with the
  standard's printed table, and the delay adjustments behind the frame-start rules were not
  confirmed against the standard. Both must be settled before tape-out (`doc/integration.rst`).
- The layout tool estimates that switching neighbours could pulse a few nets ahead of reset pins,
  and leaves them so with its noise repair on: six on the derivative, the worst the `cfg_clk`
  domain's combined reset `u_cfg_port.port_rst_n` at 1.00 of the supply, and up to six on release
  1.0's flow. Release 1.2's reset tree was repaired without the tool's noise cures, which would
  have chained its long runs. The sign-off does not judge crosstalk.
- Release 1.0's flow times with the kit's cell Liberty and its setup reads about 0.07 ns below the
  sign-off's. ECO 2's steps and the derivative's flow read the sign-off's cell Liberty. The
  derivative's flow reads the kit's SRAM Liberty, because the platform's SRAM views give their
  output pins' capacitance limit in farads, which the timer reads as zero, and its final setup
  reads 0.067 ns below the sign-off's.
- The own clock and reset checks time with the kit's cell Liberty, where the sign-off reads the
  platform's.
- Release 1.0's testbench measures the rate and the peak-power window in its sustained run but does
  not judge the packets there. The patched bench of releases 1.1 to 1.3 judges them.

Not checked: the density rules (the block has no metal fill), dynamic IR drop, glitch power and
power in scan shift, gate-level simulation with delays, and the timing views in the scan shift
mode. The release run leaves out the kit's extra DRC rules. They passed, with no marker, on ECO 2's
final layout and on the derivative's (`runs/extra-drc-2.rst`).

## Targets and results

Every figure is from release-5's sign-off runs of ECO 2's configuration (release 1.2) and of the
derivative's, unless the last column names another source.

| Target | Limit | Release 1.2 | Compact derivative | Source |
|---|---|---|---|---|
| Setup, 11.43 ns, slow corner, 5% OCV, 0.35 ns uncertainty | slack >= 0 | +0.432 ns | +0.522 ns | sign-off |
| Hold, slow and fast corners, both modes, 50 ps uncertainty | slack >= 0 | +0.111 ns | +0.100 ns | sign-off |
| Register port clock, 20 MHz, asynchronous to the main clock | slack >= 0 | met, crossings clean | met, crossings clean | sign-off |
| Scan shift mode at 25 MHz | slack >= 0 | setup +17.324 ns, hold +0.111 ns | setup +17.061 ns, hold +0.100 ns | sign-off |
| Clock gating throughout | gated register banks | 111 clock gates on the main clock | 111 clock gates on the main clock | own check |
| Clock insertion delay, every corner and sink | <= 3.0 ns | 2.254 ns (slow) | 2.596 ns (slow) | own check |
| Clock skew, every corner, macro pins included | <= 0.6 ns | 0.515 ns (slow) | 0.452 ns (slow) | own check |
| Reset tree: fanout, release after the synchronizer's edge (depth reported) | <= 8, <= 3.0 ns | 8, 2.291 ns (slow), 6 deep | 8, 2.044 ns (slow), 5 deep | own check |
| Recovery and removal, functional mode, slow and fast | slack >= 0 | +8.405 ns, +0.272 ns | +8.803 ns, +0.269 ns | sign-off run, `make reset-timing` |
| Port budgets: cells 4.6 ns, packets 5.7 ns, register port 22 ns | met | met | met | sign-off |
| Decode rate at N = 32 | <= 4 cycles a bit | 4.0000 | 4.0000 | bench `sustained` |
| Add-compare-select units | 16 to 64 | 32 | 32 | bench `sustained` |
| Cell count | estimate 31,000, ceiling 62,000 | 21,107 synthesized | 21,107 synthesized | sign-off |
| Utilization at floorplan | 53%; derivative 65% | 53.00% (release 1.0 floorplan, kept) | 65.00% | own check |
| Outline | 1.4:1, <= 10,286,413 um2; derivative 1:1, <= 8,410,000 um2 | 3795.36 x 2710.26 um, 10,286,412 um2 | 2899.68 x 2899.68 um, 8,408,144 um2 | sign-off |
| Edges: cells west, packets east, register port south, clock southwest, taps north | as given | every pin on its edge, clock 20.2 um from the corner | every pin on its edge, clock 20.2 um from the corner | hand-off read-back |
| Layers: signals Metal1 to Metal5, grid on Metal5, TopMetal1 and TopMetal2 | as given | no signal wire above Metal5 | no signal wire above Metal5 | sign-off |
| Static IR drop at peak (2% at 1.25 x peak) | <= 1.6% | 0.76% VDD, 0.81% VSS | 0.81% VDD, 0.98% VSS | sign-off |
| Static IR drop at 1.25 x peak | <= 2% | 0.95% VDD, 1.01% VSS | 1.02% VDD, 1.22% VSS | own check |
| Supply EM, every strap and via, 125 C | < 70% of DC limit | 19.9% at peak, 24.9% at 1.25 x | 15.6% at peak, 19.5% at 1.25 x | own check |
| TopMetal2 spacing beside wide lines | >= 5 um | 5.000 um | 5.000 um | own check |
| Routing, DRC, LVS | clean | 0 violations, clean, clean | 0 violations, clean, clean | sign-off |
| Kit's extra DRC rules | clean | no marker (extra-drc-2) | no marker (extra-drc-2) | `make extra-drc` |
| Scan, eight chains | full scan | 8 x 733 flops, shift passes | 8 x 733 flops, shift passes | own check |
| Coverage, lines and branches | >= 90% | 99.6%, 99.3% | 99.6%, 99.3% | sign-off |
| Mutants, all and control | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | sign-off |
| Peak power, sustained workload | measured | 27.09 mW | 27.28 mW | sign-off |
| Placed cells, utilization with them | measured | 30,795, 54.88% | 30,929, 67.30% | final layout |
| Timing views against the sign-off run, outputs and optimistic inputs | <= 5 ps | 3.7 ps on outputs (slow), 2.8 ps on inputs | 4.1 ps on outputs (slow), 3.4 ps on inputs | hand-off read-back |
| ECO 2: no unchanged cell moved | 0 | 0 moved, 0 resized | n/a | sign-off |
| ECO 2: ports, logic, pins, outline, placement, TopMetal1/TopMetal2 kept | unchanged | unchanged | n/a | sign-off |
| ECO 2: cells added, nets routed again | <= 328, <= 970 | 321, 878 | n/a | sign-off |

The grid sizing and the current per tap are in `doc/power_grid.rst`, what chip integration needs
in `doc/integration.rst`, and the run history in `runs/index.rst`.

## Using it

The project needs the installed tools that `tools/README.rst` lists (synthesis, layout,
simulation and equivalence), OpenROAD, Verilator, Yosys with SymbiYosys and Z3, KLayout, the IHP
SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, and the `signoff` command,
which is the project's sign-off: only its `SIGNOFF PASS` counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | The test command: model self-test, vector regeneration, testbench with coverage and mutants, unit benches, ECO 1's patched bench, ECO 2's and the derivative's configurations, and both flows through global placement side by side with their checks and equivalence (about 14 minutes) |
| `make final` | Release 1.0's layout: synthesis through routing, the hold ECO, fill and GDS, with the pictures (a few minutes) |
| `make eco1` | ECO 1 on release 1.0's layout: the patched copy, its synthesis, and the cone, place, route, repair and final steps, with the GDS and `runs/eco1.png` |
| `make eco2` | ECO 2 on release 1.1's layout: the patch, route, repair and final steps, with the GDS, the corridor check and `runs/eco2.png` |
| `make compact` | The compact derivative from synthesis to GDS, with `runs/compact_placed.png` and `runs/compact_routed.png` (`make VARIANT=compact STAGE` runs one stage) |
| `make signoff` | The four layouts to GDS, the sign-off command and the project's own checks on each, and the ECOs' and the derivative's shift-mode hold and reset timing, two sign-offs at a time (`SIGNOFF_FLAGS=--release` applies the release bars and leaves out the kit's extra DRC rules) |
| `make handoff` | After `make signoff`: for release 1.2 and the derivative, the GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode and the IR and EM reports in `build/handoff/wellfleet_fec-eco2/` and `build/handoff/wellfleet_fec-compact/`, with the views read back |
| `make shift-hold` | The worst three hold paths of the scan shift mode at each corner, and the worst of each crossing between the clocks, from a sign-off run's parasitics |
| `make reset-timing` | The worst three recovery and removal paths at each corner, the worst through the main clock's synchronizer, and the slews at the clock roots, from a sign-off run's parasitics |
| `make extra-drc` | The kit's extra DRC rules on a copy of a final layout (`EXTRA_DRC_STAGE=eco2_final` for release 1.2, `make VARIANT=compact extra-drc` for the derivative; 30 to 70 minutes) |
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
