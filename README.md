# Wellfleet-FEC

Wellfleet-FEC is the outer receiver of an ISDB-T one-segment tuner. It takes equalized Mode 3 carrier
cells from the FFT and equalizer block, undoes frequency, time and bit interleaving, decodes the K=7
convolutional code and the RS(204,188) code, and delivers 188-byte transport packets. It is one flat
block, `wellfleet_fec`, in IHP SG13G2 at 87.5 MHz, with about 21,100 synthesized standard cells and 14
single-port SRAMs, in two products: the main block's 1.4:1 die and the compact derivative's square one.

![Routed layout of the main block's tape-out, ECO 4](runs/eco4.png)

**Status: release 1.6, signed off.** Release 1.6 adds decap cells to release 1.4's two layouts as ECO 4
(`wellfleet_fec-eco4` and `wellfleet_fec-compact-eco4`, the tape-out) and changes no function, logic cell,
wire, pin or grid shape. Its sign-off code is that of commit a58d95f; later commits change documents only.
One run of `make signoff SIGNOFF_FLAGS=--release` on a clean checkout of a58d95f with an empty build
folder (234 minutes, no out-of-memory kill) gave `SIGNOFF PASS` for all eight layouts: `wellfleet_fec`
(release 1.0), `-eco1` (1.1), `-eco2` (1.2), `-compact` (1.3), `-eco3` and `-compact-eco3` (1.4, whose GDS
files equal release 1.4's sums) and `-eco4` and `-compact-eco4`. Every own check passed on each layout,
the kit's extra DRC rules found no marker on either ECO 4 layout, and the hand-off sets of both ECO 4
layouts were built with their read-backs passing and one GDS for every check (run release-8,
`runs/release-8.rst`). The decap falls short of the design's own sizing rule on both products (see Open
items). The release history is in `doc/release_notes.rst`.

## Targets and results

Every figure is from release-8's runs on `wellfleet_fec-eco4` (the main block) and
`wellfleet_fec-compact-eco4` (the compact derivative), the tape-out, the sign-off command's unless the
last column names another source. ECO 4 changes no wire, so the timing figures are ECO 3's.

| Target | Limit | Main block | Compact derivative | Source |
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
| Timed gate-level simulation, slow, typical and fast, with its hold and setup-window faults | pass | pass | pass | own check |
| Port budgets: cells 4.6 ns, packets 5.7 ns, register port 22 ns | met | met | met | sign-off |
| Decode rate at N = 32 | <= 4 cycles a bit | 4.0000 | 4.0000 | bench `sustained` |
| Add-compare-select units | 16 to 64 | 32 | 32 | bench `sustained` |
| Cell count | estimate 31,000, ceiling 62,000 | 21,107 synthesized | 21,107 synthesized | sign-off |
| Utilization at floorplan | 53%; derivative 65% | 53.00% (release 1.0 floorplan, kept) | 65.00% (release 1.3 floorplan, kept) | own check |
| Outline | 1.4:1, <= 10,286,413 um2; derivative 1:1, <= 8,410,000 um2 | 3795.36 x 2710.26 um, 10,286,412 um2 | 2899.68 x 2899.68 um, 8,408,144 um2 | sign-off |
| Edges: cells west, packets east, register port south, clock southwest, taps north | as given | every pin on its edge, clock 20.2 um from the corner | every pin on its edge, clock 20.2 um from the corner | hand-off read-back |
| Layers: signals Metal1 to Metal5, grid on Metal5, TopMetal1 and TopMetal2 | as given | no signal wire above Metal5 | no signal wire above Metal5 | sign-off |
| Static IR drop at peak (2% at 1.25 x peak) | <= 1.6% | 0.74% VDD, 0.79% VSS | 0.83% VDD, 0.96% VSS | sign-off |
| Static IR drop at 1.25 x peak | <= 2% | 0.93% VDD, 0.99% VSS | 1.03% VDD, 1.20% VSS | own check |
| Static IR drop at the peak with counted SRAM accesses, and at 1.25 x that peak | <= 1.6%, <= 2% | 0.82% VDD, 0.92% VSS; 1.02% VDD, 1.15% VSS | 0.91% VDD, 1.09% VSS; 1.14% VDD, 1.36% VSS | own check (power basis) |
| Supply EM, every strap and via, 125 C | < 70% of DC limit | 20.9% at the counted peak (53.5% in the sign-off's files, whose solve bridges the rails) | 12.8% at the counted peak (16.0% in the sign-off's files) | own check (power basis) |
| TopMetal2 spacing beside wide lines | >= 5 um | 5.000 um | 5.000 um | own check |
| Routing, DRC, LVS (decaps included) | clean | 0 violations, clean, clean | 0 violations, clean, clean | sign-off |
| The kit's extra DRC rules on the tape-out GDS, which the sign-off's DRC and LVS and the hand-off read | 0 markers, one file | 862 rules, 0 markers; one GDS for the full DRC, the sign-off and the hand-off | 862 rules, 0 markers; one GDS for the full DRC, the sign-off and the hand-off | full DRC, `make gds-sums` |
| Scan, eight chains | full scan | 8 x 733 flops, shift passes | 8 x 733 flops, shift passes | own check |
| Coverage, lines and branches | >= 90% | 99.6%, 99.3% | 99.6%, 99.3% | sign-off |
| Mutants, all and control | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | sign-off |
| Peak power, sustained workload (decap leakage included) | measured | 27.18 mW | 27.35 mW | sign-off |
| Peak power with each SRAM's counted reads and writes | measured | 30.60 mW | 30.77 mW | own check (power basis) |
| Power in scan shift at 25 MHz, worst of four patterns, typical corner | measured; grid sized for 33.8 and 34.1 mW | 27.22 mW | 27.73 mW | own check |
| Static IR drop and supply EM in scan shift | <= 2% a rail, < 70% of DC limit | 0.77% VDD, 0.85% VSS; 30.5% | 0.70% VDD, 0.83% VSS; 13.4% | own check |
| Scan shift with counted SRAM accesses: power, drop, EM | <= 1.6% and 2% at 1.25 x, < 70% | 36.67 mW; 0.97% VDD, 1.14% VSS; 15.6% | 37.34 mW; 0.87% VDD, 1.06% VSS; 12.3% | own check (power basis) |
| Decap cells and their capacitance, typical corner | sized by tile | 116,032, 4.01 nF | 85,992, 2.94 nF | ECO 4 layout |
| Decap shortfall against ten times each tile's switched capacitance | design's own rule | 3.96 nF in 123 tiles | 5.16 nF in 158 tiles | ECO 4 layout |
| Charge-sharing bound, worst tile of 1 pF or more: functional; shift outside the SRAMs (estimate) | 9.1% where the target is met | 8.2%; 19.2% | 19.9%; 23.2% | ECO 4 layout |
| Placed cells, utilization with them (decap and fill not counted) | measured | 30,817, 54.88% | 30,939, 67.30% | sign-off |
| Timing views against the sign-off run, outputs and optimistic inputs, both modes | <= 5 ps | 3.7 ps on outputs (slow) in both modes, 2.7 ps on inputs | 4.1 ps on outputs (slow) in both modes, 3.4 ps on inputs | hand-off read-back |
| ECO 4: ports, logic, pins, outline, placement, clock tree and every routing layer of ECO 3 kept | unchanged | all kept | all kept | sign-off |
| ECO 4: cells moved, cells added, nets routed again | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 | sign-off |

Power, drop and the current per tap are in `doc/power_grid.rst`, what chip integration needs in
`doc/integration.rst`, each release in `doc/release_notes.rst`, and the run history in
`runs/index.rst`.

## Open items

- ECO 4's decap falls short of the design's own sizing rule, ten times each tile's switched capacitance
  within one tile: by 3.96 nF in 123 of the main block's tiles and 5.16 nF in 158 of the derivative's,
  mostly in scan shift, in the spine between SRAM columns and inside the 2048x64 SRAM columns, which have
  no free site within one tile. The charge-sharing bound is an estimate, and dynamic drop is not
  analysed (`doc/power_grid.rst`, Decoupling).
- The sign-off's power weights each SRAM clock energy by the product of the enable pins' duties, so it
  reads the SRAMs low: with each macro's counted reads and writes the functional peak is 12.6% higher and
  the worst shift pattern 35% higher (`runs/power-basis-1.rst`). Every limit still holds at the counted
  peaks, and the own check `power_basis` runs on every tape-out layout.
- The sign-off's static solve joins every rectangle of a cell's supply pin through one node, so the Metal1
  fingers of decap and logic cells bridge the rails. Its files put 53.5% of the DC limit on a VDD Metal1
  rail of ECO 4's west band, where the rail carries 20.0% (20.9% at the counted peak), as on ECO 3, and
  they read every layout's VSS drop 0.025 to 0.062 points low. `signoff/pending` lists it as a fault of
  the command, and the project's solve cuts the pins to their rails.
- The SRAM wrappers tie the macros' BIST ports inactive, so the 14 memories have no test access from the
  block's ports. In scan shift the SRAMs are accessed at random (5.5 to 6.7 accesses a cycle in the shift
  workload), so their contents are lost and their outputs are not held for capture.
- The trial of decaps on every free site gave no marker, so the flow's comment in `flow/route.tcl` that
  decap cells break the kit's Metal1 spacing rule does not hold for these layouts. It stays, so that
  releases 1.0 to 1.5 rebuild byte for byte.
- The Mode 3 table was typed in from an open-source receiver and has not been compared with the
  standard's printed table, and the delay adjustments behind the frame-start rules were not confirmed
  against the standard. Both must be settled before tape-out (`doc/integration.rst`).
- Release 1.2's reset tree releases 41 ps inside its 3.0 ns bound on the sign-off's parasitics.
- Releases 1.0 to 1.3 keep the nets that the router's noise estimate names ahead of reset pins, which
  release 1.4 cures. The router gives no estimate for nets ahead of clock pins.
- Release 1.0's flow times with the kit's cell Liberty (setup about 0.07 ns below the sign-off's), and
  its testbench does not judge the packets of its sustained run.
- The setup-window fault of the timed simulation puts the data at the middle of the check's window,
  not half the setup limit before the edge, because the kit's hold limits are negative and that point
  lies past the window (`runs/gls-2.rst`). The two DRC runs' checked copies of one GDS are equal only
  with the dates of their headers blanked, since the command writes the time into them.
- The shift workload starts every register at a random value, as at power-up, because from unknown
  starts the first load writes unknown words into the SRAMs. Four patterns of one seed were run.
- Not checked: the density rules (the block has no metal fill), dynamic drop, glitch power, and the
  timed simulation on releases 1.0 to 1.3.

## Using it

The project needs the installed tools that `tools/README.rst` lists (synthesis, layout, simulation
and equivalence), OpenROAD, Verilator, Yosys with SymbiYosys and Z3, KLayout, ngspice, the IHP SG13G2 kit in
`$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, and the `signoff` command, which is the project's
sign-off: only its `SIGNOFF PASS` counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | The test command: model self-test, vector regeneration, testbench with coverage and mutants, unit benches, ECO 1's patched bench, the configurations of ECO 2, the derivative, both ECO 3s, both ECO 4s and their full DRCs, and both flows through global placement with their checks and equivalence (about 20 minutes) |
| `make signoff` | Every layout from synthesis to GDS, the sign-off command on each of the eight, the own checks, the shift power and the full DRC on both ECO 4 layouts, as jobs under one memory budget (`SIGNOFF_FLAGS=--release` for the release bars; `make signoff-plan` lists the jobs, `SIGNOFF_ONLY="JOB ..."` runs some); each job's log and peak are in `build/jobs/` |
| `make handoff` | After `make signoff`: the hand-off sets of both ECO 4 layouts in `build/handoff/` (GDS, LEF, Liberty per mode and corner, SPEF and SDF per corner, netlist, SDC per mode, IR and EM reports, checksums), the views read back, and `make gds-sums` |
| `make final`, `make eco1`, `make eco2`, `make eco3`, `make eco4` | Release 1.0's layout and the ECOs on it, each to GDS with its picture |
| `make compact`, `make compact-eco3`, `make compact-eco4` | The compact derivative and its ECOs |
| `make eco4-trial`, `make compact-eco4-trial` | ECO 4 with decaps on every free site and no spacing query, for the record |
| `make decap-capacitance` | The decap cells' capacitance and leakage from ngspice, which ECO 4's sizing reads |
| `make NAME-signoff` | One layout's sign-off and own checks (`main`, `eco1`, `eco2`, `eco3`, `eco4`, `compact`, `compact-eco3`, `compact-eco4`) |
| `make full-drc-eco4`, `make full-drc-compact-eco4` | The kit's extra DRC rules on an ECO 4 layout's final GDS |
| `make gds-sums` | ECO 4's GDS sums across the full DRC, the sign-off and the hand-off set, and ECO 3's against release 1.4's |
| `make gls` | The timed gate-level simulation at the slow, typical and fast corners (`GLS_NETLIST`, `GLS_SDF_DIR`, `GLS_SIGNOFF_DIR`), with `make gls-fault` and `make gls-nochecks`, which must fail |
| `make shift-workload`, `make shift-power` | The scan shift workload of a netlist and its power and drop (`SHIFT_NETLIST`, `SHIFT_DIR`, `SHIFT_LAYOUT`, `SHIFT_SIGNOFF_DIR`), with `make shift-power-calibration` and `make shift-workload-bad` |
| `make shift-hold`, `make reset-timing` | Shift-mode hold and crossings, and recovery and removal, from a sign-off run's parasitics |
| `make proofs` | The formal proof that the surviving traceback mutant changes no output, with a control that must fail |

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | The top-level testbench |
| `tests/` | Unit benches, the vectors in `tests/cases/`, the four-state, scan, timed gate-level and shift benches, formal proofs, and the faults that sign-off plants |
| `eco/` | ECO 1's patch: the standard's table in the model, the generated lookup and the changed tests |
| `model/` | The bit-accurate reference transmitter and receiver |
| `constraints/` | SDC by mode |
| `flow/` | The layout flow, one Tcl script a stage, the hand-off scripts and the job runner of `make signoff` |
| `tools/` | Everything that names the tools, with their versions |
| `signoff/` | Sign-off configurations, locked limits, release 1.4's GDS sums and the own checks |
| `doc/` | Specification, interface, broadcast functions, integration, power grid, verification, design review, release notes |
| `runs/` | The run table, a record of each run that decided something, and the recorded sign-off figures |
