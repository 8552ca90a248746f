# Wellfleet-FEC

Wellfleet-FEC is the outer receiver of an ISDB-T one-segment tuner. It takes equalized Mode 3 carrier
cells from the FFT and equalizer block, undoes frequency, time and bit interleaving, decodes the K=7
convolutional code and the RS(204,188) code, and delivers 188-byte transport packets. It is one flat
block, `wellfleet_fec`, in IHP SG13G2 at 87.5 MHz, with about 22,000 synthesized standard cells and 14
single-port SRAMs, in two products: the main block's 1.4:1 die and the compact derivative's square one.

![Routed layout of revision 2 of the main block](runs/rev2_routed.png)

**Status: release 1.6 is signed off; release 2.0 is in development and not signed off.** Release 1.6
(`wellfleet_fec-eco4` and `wellfleet_fec-compact-eco4`, sign-off code of commit a58d95f, run release-8)
is the last release that a clean-checkout `make signoff SIGNOFF_FLAGS=--release` signed off. Its figures
are in `doc/release_notes.rst`. Release 2.0 replaces the main block with revision 2, `wellfleet_fec-rev2`,
a new netlist on release 1.0's outline, pins, macro placement and grid. It adds a memory test of the 14
SRAMs through the register port, holds the SRAMs idle in scan test, and builds in the clock entry, the
reset trees, the crosstalk cures and the decap. The derivative stays at release 1.6's ECO 4. Revision 2's
figures below come from the sign-off command's run rev2-5 and the checks job of `make signoff` on it,
on the layout of commit 28208f4's flow (each SRAM's test clock on its `A_CLK` net). A row that names
rev2-power-1 or rev2-bench-1 comes from the layout before the test clock moved.

## Targets and results

The derivative's column is from release-8. The sign-off command's power weights each SRAM clock energy
by the product of its enables' duties; the rows marked "counted" take each macro's counted reads and
writes instead (`runs/power-basis-1.rst`).

| Target | Limit | Revision 2 (main block) | Compact derivative, ECO 4 | Source |
|---|---|---|---|---|
| Setup, 11.43 ns, slow corner, 5% OCV, 0.35 ns uncertainty | slack >= 0 | +0.191 ns | +0.522 ns | sign-off |
| Hold, slow and fast corners, both modes, 50 ps uncertainty | slack >= 0 | +0.086 ns | +0.101 ns | sign-off |
| Scan shift at 25 MHz, eight chains | slack >= 0 | setup +17.877 ns | setup +17.063 ns | sign-off |
| Clock insertion delay, skew (every corner and sink) | <= 3.0 ns, <= 0.6 ns | 2.648 ns, 0.381 ns (slow) | 2.575 ns, 0.505 ns (slow) | own check |
| Reset trees: fanout, release after the synchronizer's edge | <= 8, <= 3.0 ns | 8; data path 2.097 ns, control 2.813 ns (slow) | 8, 2.144 ns (slow) | own check |
| Nets ahead of set or reset pins named by the noise estimate | 0 | 0 | 0 | own check |
| Port budgets: cells 4.6 ns, packets 5.7 ns, register port 22 ns | met | met | met | sign-off |
| Decode rate at N = 32 | <= 4 cycles a bit | 4.0000 | 4.0000 | bench `sustained` |
| Cell count at first synthesis (estimate 31,000) | <= 62,000 | 22,146 | 21,107 | sign-off |
| Utilization at floorplan | 53%; derivative 65% | 53.28% | 65.00% | own check |
| Outline | 1.4:1; derivative 1:1 | 3795.36 x 2710.26 um (release 1.0's) | 2899.68 x 2899.68 um | sign-off |
| Routing, DRC with the kit's extra rules, LVS | clean | 0 violations, 862 rules 0 markers, clean | 0 violations, 862 rules 0 markers, clean | sign-off; full DRC |
| Peak power, sustained workload: sign-off; counted | measured | 28.40 mW; 31.82 mW | 27.35 mW; 30.77 mW | sign-off; power basis |
| Static IR drop at the counted peak, VDD and VSS | <= 1.6% | 0.80%, 0.97% | 0.91%, 1.09% | power basis |
| Static IR drop at 1.25 x the counted peak | <= 2% | 1.01%, 1.22% | 1.14%, 1.36% | power basis |
| Supply EM at the counted peak, worst strap and via | < 70% of DC limit | 19.4%, 3.4% | 12.8%, 3.3% | power basis |
| Memory test, worst step (counted): power, drop at 1.25 x, EM | <= 2%, < 70% | 36.83 mW; 1.38%, 1.46%; 22.5% | no memory test | own check |
| Scan shift, worst window (counted): power, drop, EM | <= 1.6%, < 70% | 22.93 mW; 0.63%, 0.74%; 8.4% | 37.34 mW; 0.87%, 1.06%; 12.3% | own check |
| SRAM accesses in scan shift and capture | 0 | 0 in every window | 5.5 to 6.7 a cycle | own check |
| Memory test of all 14 SRAMs | passes, reports faults | 435,258 cycles; 41 injected faults found (rev2-bench-1) | no memory test | bench |
| Coverage, lines and branches; mutants, all and control | >= 90%; 26 of 30, 14 of 20 | 99.4%, 99.2%; 29 of 30, 20 of 20 | 99.6%, 99.3%; 29 of 30, 20 of 20 | sign-off |
| TopMetal2 spacing beside wide lines | >= 5 um | 5.000 um | 5.000 um | own check |
| Timed simulation, traffic, scan and memory test, three corners | no violation judged | 0 judged (gls-windows-1) | not run under the present rule | own check |
| Decap, typical corner | ten times each tile's switched capacitance | 313,906 cells, 11.01 nF, met in every tile (rev2-power-1) | 85,992 cells, 2.94 nF, 5.16 nF short | layout |

Power, drop and decap are in `doc/power_grid.rst`, chip integration in `doc/integration.rst`, the memory
test in `doc/interface.rst`, each release in `doc/release_notes.rst`, the runs in `runs/index.rst`.

## Open items

- Release 2.0 has no release run yet. Revision 2's sign-off run rev2-5 failed only on the record, which
  lacks the routed wire length, and on one fault's expected text, since corrected (`--only faults`: 12 of
  12). Its full-DRC job, the command's peak memory and the reset-to-output delays were not measured on it.
- The macros lead the registers by 0.161 ns against the plan's 0.3 ns, and the worst setup path is a
  delay-line SRAM's read (+0.191 ns). The control reset tree is built by the repairs, 13 levels deep.
- The memory test's worst step draws 16% above the counted functional peak, partly because the test's
  data bus toggles the data pins of all nine delay-line SRAMs. The grid holds it.
- The sign-off's static solve joins the rectangles of a cell's supply pin, so decap fingers bridge the
  Metal1 rails and its files read a west-band rail high (53.5% on ECO 4, 48.2% on revision 2, against
  about 20% with the pins cut to their rails). Sign-off 1.6d still does so. `signoff/pending` lists each
  rail with its figure as a fault of the command; a row excuses only that rail up to that figure.
- The derivative's decap falls 5.16 nF short of the sizing rule, mostly in scan shift, and its SRAMs have
  no test access and are accessed at random in scan shift (release 1.6's weaknesses, unchanged).
- Unchanged from release 1.6: the Mode 3 table's provenance and the frame-start delay adjustments are not
  confirmed against the standard, release 1.0's bench does not judge the packets of its sustained run,
  the block has no metal fill or density check, and dynamic drop, glitch power and noise ahead of clock
  pins are not analysed.

## Using it

The project needs the installed tools that `tools/README.rst` lists (synthesis, layout, simulation
and equivalence), OpenROAD, Verilator, Yosys with SymbiYosys and Z3, KLayout, ngspice, the IHP SG13G2 kit in
`$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, and the `signoff` command, which is the project's
sign-off: only its `SIGNOFF PASS` counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | The test command: model, vectors, release 1.0's and revision 2's benches with coverage and mutants side by side, unit benches, every configuration, and the three flows through global placement with their checks and equivalence |
| `make signoff` | Every layout from synthesis to GDS, the sign-off command on each of the nine, the own checks and revision 2's full DRC, as jobs under one memory budget (`SIGNOFF_FLAGS=--release` for the release bars; `make signoff-plan` lists the jobs) |
| `make handoff` | After `make signoff`: the hand-off sets of revision 2 and the derivative's ECO 4, their read-backs, and `make gds-sums` |
| `make rev2`, `make rev2-signoff`, `make rev2-bench` | Revision 2's layout to GDS; its sign-off and own checks; its bench runs (`rev2-faults`, `rev2-four-state` for the SRAM faults and the four-state run) |
| `make final`, `make eco1` to `make eco4`, `make compact`, `make compact-eco3`, `make compact-eco4` | The release 1.x layouts |

## Repository

| Folder | Contents |
|---|---|
| `rtl/`, `rtl/rev2/` | SystemVerilog, one module a file; revision 2's files beside release 1.x's (`design_rev2.json`) |
| `tb/`, `tests/` | The top-level testbenches; unit, four-state, scan, timed, shift, power and fault benches, vectors, proofs |
| `eco/`, `model/` | ECO 1's patch; the bit-accurate reference transmitter and receiver |
| `constraints/`, `flow/` | SDC by mode; the layout flow, hand-off scripts and the job runner |
| `tools/` | Everything that names the tools, with their versions |
| `signoff/` | Sign-off configurations, locked limits, recorded GDS sums and the own checks |
| `doc/`, `runs/` | Specification, interface, integration, power grid, verification, design review, release notes; the run table and records |
