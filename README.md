# Wellfleet-FEC

Wellfleet-FEC is the outer receiver of an ISDB-T one-segment tuner. It takes equalized Mode 3
carrier cells from the FFT and equalizer block, undoes frequency, time and bit interleaving,
decodes the K=7 convolutional code and the RS(204,188) code, and delivers 188-byte transport
packets. It is one flat block, `wellfleet_fec`, in IHP SG13G2 at 87.5 MHz, with about 21,100
synthesized standard cells and 14 single-port SRAMs.

![Routed layout](runs/routed.png)

The picture is release 1.0's layout. Release 1.1 differs only in the square below the frequency
deinterleaver's buffer that `runs/eco1.png` highlights.

**Status: release 1.1, signed off.** Release 1.1 is release 1.0's layout with ECO 1, which puts
the standard's Mode 3 carrier randomization table into the frequency deinterleaver in place of a
placeholder permutation. It is built from commit b8a7bf3. On a clean checkout of that commit
with an empty build folder, `make signoff SIGNOFF_FLAGS=--release` built release 1.0's layout,
applied the ECO to it, and gave `SIGNOFF PASS` with the release bars for both `wellfleet_fec`
(release 1.0) and `wellfleet_fec-eco1` (release 1.1). Every one of the project's own checks passed
on both layouts, and `make handoff` built release 1.1's hand-off set with its read-back passing
(run release-3, `runs/release-3.rst`). Later commits add run records and documents only. Release
1.0 was commit 75f1a0e (release-2).

What release 1.1 changes from 1.0:

- The lookup holds the standard's table (`doc/isdbt_functions.rst`). The table, the generated
  lookup and the changed tests are a patch, `eco/carrier_table.patch`, which make applies to a copy
  of the project. Release 1.0's RTL, tests and scripts stay as they were and rebuild its layout.
- In the layout, 289 cells of the old lookup gave way to 883 new ones and 9 repair buffers, and
  1,270 nets were routed again. No other cell moved or changed size, and the pins, outline, clock
  tree and supply grid are those of release 1.0 (`runs/eco1-1.rst`, `runs/eco1-2.rst`).
- The netlist, GDS and parasitics of the hand-off set are new. The timing figures below moved by
  under 1 ps.

Open outside the sign-off:

- The Mode 3 table was typed in from an open-source receiver and has not been compared with the
  standard's printed table, and the delay adjustments behind the frame-start rules were not
  confirmed against the standard. Both must be settled before tape-out (`doc/integration.rst`).
- The timing views differ from the sign-off by up to 22 ps where they give more slack, and by up
  to 39 ps where they give less. The difference is on the main clock's ports, whose pin net runs
  about 650 um unbuffered to the tree's root. A view times that net from a ramp at the pin, while
  the sign-off drives it from the port's driving cell. Derates and pessimism removal were compared
  and apply alike. A buffer at the clock pin would remove the difference, but it changes the clock
  tree (`handoff.mk`, `runs/release-3.rst`).
- The reset from `u_clk_reset_sync` to the Viterbi path metrics runs through a chain of about 30
  repair buffers (recovery slack +2.67 ns). The flow times with the kit's cell Liberty and its own
  extraction, the sign-off with the platform's Liberty, and the flow's setup reads about 0.07 ns
  below the sign-off's.
- Release 1.0's testbench measures the rate and the peak-power window in its sustained run but does
  not judge the packets there. Release 1.1's patched bench judges them.

Not checked: the density rules (the block has no metal fill), dynamic IR drop, glitch power and
power in scan shift, gate-level simulation with delays, and the timing views in the scan shift
mode. The release run leaves out the kit's extra DRC rules, which passed on the same ECO layout in
the ECO's first whole sign-off (eco1-2).

## Targets and results

Every figure is from release-3's run of the ECO's configuration (release 1.1) unless the last
column names another source.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, 11.43 ns, slow corner, 5% OCV, 0.35 ns uncertainty | slack >= 0 | +0.425 ns | sign-off |
| Hold, slow and fast corners, both modes, 50 ps uncertainty | slack >= 0 | +0.113 ns | sign-off |
| Register port clock, 20 MHz, asynchronous to the main clock | slack >= 0 | met, crossings clean | sign-off |
| Scan shift mode at 25 MHz | slack >= 0 | setup +17.340 ns, hold +0.113 ns | sign-off |
| Clock gating throughout | gated register banks | 111 clock gates on the main clock | own check |
| Clock insertion delay, every corner and sink | <= 3.0 ns | 2.185 ns (slow) | own check |
| Clock skew, every corner, macro pins included | <= 0.6 ns | 0.514 ns (slow) | own check |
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
| Supply EM, every strap and via, 125 C | < 70% of DC limit | 19.9% at peak, 24.8% at 1.25 x | own check |
| TopMetal2 spacing beside wide lines | >= 5 um | 5.000 um | own check |
| Routing, DRC, LVS | clean | 0 violations, clean, clean | sign-off |
| Scan, eight chains | full scan | 8 x 733 flops, shift passes | own check |
| Coverage, lines and branches | >= 90% | 99.6%, 99.3% | sign-off |
| Mutants, all and control | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | sign-off |
| Peak power, sustained workload | measured | 27.06 mW | sign-off |
| ECO: no unchanged cell moved | 0 | 0 moved, 0 resized | sign-off |
| ECO: ports, pins, outline, clock tree, TopMetal1/TopMetal2 kept | unchanged | unchanged | sign-off |
| ECO: cells added, nets routed again | <= 901, <= 1,400 | 892, 1,270 | sign-off |

The grid sizing and the current per tap are in `doc/power_grid.rst`, what chip integration needs
in `doc/integration.rst`, and the run history in `runs/index.rst`.

## Using it

The project needs the installed tools that `tools/README.rst` lists (synthesis, layout,
simulation and equivalence), OpenROAD, Verilator, Yosys with SymbiYosys and Z3, KLayout, the IHP
SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, and the `signoff` command,
which is the project's sign-off: only its `SIGNOFF PASS` counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | The test command: model self-test, vector regeneration, testbench with coverage and mutants, unit benches, ECO 1's patched bench, flow through global placement with its checks, and the equivalence check (about 15 minutes) |
| `make final` | Release 1.0's layout: synthesis through routing, the hold ECO, fill and GDS, with the pictures (a few minutes) |
| `make eco1` | ECO 1 on release 1.0's layout: the patched copy, its synthesis, and the cone, place, route, repair and final steps, with the GDS and `runs/eco1.png` |
| `make signoff` | Both layouts to GDS, the sign-off command and the project's own checks on each, and the ECO's shift-mode hold paths (`SIGNOFF_FLAGS=--release` applies the release bars and leaves out the kit's extra DRC rules) |
| `make handoff` | After `make signoff`: release 1.1's GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode and the IR and EM reports in `build/handoff/`, with the views read back |
| `make shift-hold` | The worst three hold paths of the scan shift mode at each corner, from a sign-off run's parasitics |
| `make extra-drc` | The kit's extra DRC rules on a copy of the final layout (about 40 minutes) |
| `make proofs` | The formal proof that the surviving traceback mutant changes no output, with a control that must fail |

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | The top-level testbench |
| `tests/` | Unit benches, the vectors in `tests/cases/`, the four-state and scan benches, formal proofs, and the faults that sign-off plants |
| `eco/` | ECO 1's patch: the standard's table in the model, the generated lookup and the changed tests |
| `model/` | The bit-accurate reference transmitter and receiver |
| `constraints/` | SDC by mode |
| `flow/` | The layout flow, one Tcl script a stage, and the hand-off scripts |
| `tools/` | Everything that names the tools, with their versions |
| `signoff/` | Sign-off configuration, locked limits and the own checks |
| `doc/` | Specification, interface, broadcast functions, integration, power grid, verification, design review |
| `runs/` | The run table, a record of each run that decided something, and the recorded sign-off figures |
