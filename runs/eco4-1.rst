eco4-1: decap cells in the free rows of both ECO 3 layouts
=========================================================

ECO 4 replaces the plain fill of both ECO 3 layouts with decap cells where a Metal1 spacing query
allows them and the tile sizing asks for them, and routes nothing. These runs built the layouts on
commit 5fe489a and its successors up to the release commit, in a build folder that held release-7's
results, so ECO 3's sign-off power and shift windows were release-7's. Every later change of
``flow/eco4_decap.tcl`` only changed its reports, and both final DEFs stayed the same byte for byte.

Sizing
------

.. code-block:: text

   eco4_final: switched capacitance 215.0 pF at the functional peak, 753.5 pF in shift (build/eco3/shift_power/window_4/instances.tsv, 27.125 mW)
   eco4_final: removed 296151 fill cells, placed 116032 decap cells, 0 sites refused by the spacing query
   eco4_final: 315 tiles of 180 um, target 7972.3 pF, room 11102.3 pF, placed 4011.8 pF, shortfall 3961.4 pF in 123 tiles
   eco4_final: charge-sharing bound in func (estimate), 52 tiles of 1 pF or more switched, 52 within 9.1%
   eco4_final: charge-sharing bound in shift (estimate), 197 tiles of 1 pF or more switched, 142 within 9.1%

   (derivative)
   eco4_final: switched capacitance 216.5 pF at the functional peak, 768.5 pF in shift (build/compact_eco3/shift_power/window_2/instances.tsv, 27.664 mW)
   eco4_final: removed 171533 fill cells, placed 85992 decap cells, 0 sites refused by the spacing query
   eco4_final: 256 tiles of 180 um, target 8102.4 pF, room 6140.2 pF, placed 2944.1 pF, shortfall 5158.9 pF in 158 tiles
   eco4_final: charge-sharing bound in func (estimate), 56 tiles of 1 pF or more switched, 53 within 9.1%
   eco4_final: charge-sharing bound in shift (estimate), 199 tiles of 1 pF or more switched, 130 within 9.1%

The plan expected only the derivative to fall short, in shift, from the sum of its free area against
the sum of its targets. Tile by tile both products fall short, because the switched charge and the free
sites lie in different places. The main block's spine between the first two SRAM columns (tiles 6,0 to 6,14)
switches 14 to 18 pF a tile in shift, has 20 to 67 pF of room and SRAMs on both sides, so its tiles
miss up to 157 pF each. The middle tiles of the 2048x64
SRAM columns switch 1.2 to 1.7 pF of SRAM power in shift and have no free site within one tile. The
east band and the west band hold most of the room and little of the charge. 118 of the main block's
123 short tiles and 149 of the derivative's 158 are short in shift.

The first sizing run took each tile's worst bound over every tile, which named tiles inside the SRAMs
with a few femtofarads. The bounds are now named among the tiles that switch 1 pF or more, and the
bound takes the decap placed within one tile, as the plan defines it, with the allotment alone beside
it in ``tiles.tsv``.

Query
-----

The first query held every finger to 0.22 um from every shape, the cells' whole pins included. It
refused 216,929 positions on the main block, all of them beside the parts of the cells' supply pins
that lie on the rails, which join the rails and the decap's own rails of the same net. With those
parts cut off, and the LEF's spacing table applied as it is written (0.18 um, and 0.22 um beside a
run of 1 um or more where a shape is 0.3 um wide or more), the query refused no position on either
product: the cells keep their Metal1 clear of their edges, and the router's Metal1 is via bottoms on
pins, inside the cells. To show that the query acts where shapes come close, one run on the main
block with 0.40 um spacing refused 5,656 positions and placed 114,490 decaps instead of 116,032.

Trial without the query
-----------------------

``make eco4-trial`` places decaps on every free site and fills only what they cannot take: 316,665
decaps on the main block (11,102 pF) and 176,421 on the derivative (6,140 pF).

.. list-table:: The trial, judged by the sign-off command (``signoff/*_eco4_trial_drc.toml -D layout=eco4_trial``)
   :header-rows: 1

   * - Check
     - Main block
     - Compact derivative
   * - Router's checker (``routing``)
     - 0 violations, on the trial of commit cfcb2ab
     - 0 violations, as the fault ``decaps_without_query`` of a rehearsal on commit 5fe489a
   * - DRC deck, 590 rules, without the extra rules
     - 0 markers (four cores, peak 15.1 GB)
     - 0 markers (four cores, 27 minutes, peak 12.0 GB)

Neither check gave a marker, so the flow's old comment that decap cells break the kit's Metal1
spacing rule does not hold for these layouts, whose routing keeps Metal1 inside the cells, and the
trial could not be a fault of the ECO 4 configurations: the rehearsal's fault reported that no item of
``routing`` went from pass to fail. ECO 4 keeps the query, since a denser layout or another router
could bring Metal1 to a cell's edge. The flow's comment in ``flow/route.tcl`` stays, since release 1.0
to 1.5 must rebuild byte for byte, and the specification records the finding.

Rehearsal sign-offs
-------------------

``wellfleet_fec-compact-eco4`` ran without the release bars on commit 5fe489a, with the kit's extra
rules in its DRC, and ``wellfleet_fec-eco4`` with the release bars on the same commit with the fill
exception taken out. Every check passed on both but
three, each then changed in the configurations:

- ``frozen`` failed on its exception for the removed fill, because the check does not count fill cells
  ("6 frozen.except names that match no change"). The exception was dropped.
- ``faults`` failed on the decap trial, which nothing catches (above). The fault was dropped.
- ``record`` had no row for the new configurations. Both were recorded with ``--record`` and the
  checks that give the recorded figures.

.. code-block:: text

   PASS  frozen       20 of 20 items passed, 396 s          (wellfleet_fec-eco4, without the exception)
   PASS  lvs          14 of 14 items passed, 2225 s         compared 240356 instances, 31721 nets and 99 ports
   PASS  drc          3 of 3 items passed, 3648 s           ran 862 KLayout rules (derivative)
   PASS  goals        8 of 8 items passed                   cells_moved 0, nets_rerouted 0, cells_added 0

The command counts neither the decaps nor the new fill as added cells. The derivative's leakage rose
from 0.023 to 0.089 mW, as the decaps' 66 uW from the Liberty, and its power from 27.282 to 27.347 mW.
Its worst static drop fell from 0.976% to 0.959%, because the drop is read at instance pins, and the
decaps and the new fill put their pins elsewhere in the rows than ECO 3's fill.

The sign-off of ``wellfleet_fec-eco4`` was first killed by the kernel's out-of-memory killer after its
macros check, because it ran beside the derivative's sign-off and the trial's DRC with all its rules at
six cores, which had grown to 26 GB. It was run again with the release bars and stopped in its faults
check, whose trial fault was known to fail, so it wrote no report. The own shift-power check of the main
block's ECO 4 then had no report to calibrate against, so it runs for the first time in the release run.
Every other own check passed on both layouts.

The full DRC of the main block's ECO 4, ``make full-drc-eco4`` at eight cores, passed: 862 rules, 0
markers, 3,527 s, peak 17.5 GB beside other runs.

Memory
------

.. list-table:: Peaks measured for the job list (proportional set size of the job's process tree)
   :header-rows: 1

   * - Job
     - Run
     - Peak
   * - ``wellfleet_fec-eco4`` sign-off, release bars
     - 5fe489a rehearsal, stopped in faults
     - 20.6 GB
   * - ``wellfleet_fec-compact-eco4`` sign-off, extra rules in its DRC
     - 5fe489a rehearsal
     - 22.5 GB
   * - Full DRC of ``wellfleet_fec-eco4``, eight cores
     - the layout of 5fe489a, unchanged to a58d95f
     - 17.5 GB, 59 minutes
   * - ECO 4 layout stage
     - 5fe489a
     - 2.0 GB resident when sampled
