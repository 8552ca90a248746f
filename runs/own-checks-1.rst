own-checks-1: pending rows that excuse one item, and open rows that fail the run
=================================================================================

Each layout's own-check loop printed OPEN and exited 0 for a failed check whenever a row of
``signoff/pending`` began with the check's name. The rows for the grid-current and shift-power checks
named whole checks, although each reason covered one bridged Metal1 rail, so a rail cut from its
straps, a lost tap or rails out of balance would have passed as open, and ``make signoff`` counted the
job as passed. The same loop stood in ``signoff.mk``, ``eco.mk``, ``eco2.mk``, ``eco3.mk`` (ECO 3 and
ECO 4), ``compact.mk`` and ``rev2.mk``.

Fix
---

The six loops are one script, ``flow/own_checks.py``. A failed check stands failed unless it lists
its failed items, and every item is on a row keyed ``LAYOUT-CHECK:ITEM`` whose figure it does not
exceed. The grid-current check lists each strap and via over its limit by net, layer and outline in
um, with a count of the failures that name no item (a missing tap, rails out of balance). The
shift-power check passes those items on and counts its own drop and calibration misses beside them.
A check whose failures are all excused is open, the loop then exits 1, and the job runner reports
that job as OPEN. ``make signoff`` now ends with "signed off" only when every job passed, and
otherwise with "not signed off" and the open rows. A job whose sign-off command ends with SIGNOFF
OPEN is reported the same way.

The four rows now name their rail and figure. Sign-off 1.6d still bridges the rails through the decap
cells' Metal1 fingers, so the rows stand as faults of the command:

.. list-table::
   :header-rows: 1

   * - Row
     - Item
     - Figure in the command's files
     - Source
   * - ``eco4-power_grid``
     - ``VDD/Metal1/20.160,1485.320,466.560,1485.760``
     - 53.5%
     - ECO 4 rebuilt, parasitics, power and ir groups
   * - ``eco4-shift_power``
     - the same rail, worst shift window
     - 30.5%
     - the same run's shift-power check
   * - ``compact-eco4-power_grid``
     - ``VSS/Metal1/20.160,1753.700,466.560,1754.140``
     - 16.0%
     - the derivative's ECO 4, as above
   * - ``rev2-power_grid``
     - ``VDD/Metal1/20.160,1485.320,466.560,1485.760``
     - 48.2%
     - rev2-5

Both ECO 4 layouts were built again from ECO 3's layouts and the partial sign-off runs of ECO 3 that
their decap sizing reads, and their GDS files equal release 1.6's recorded sums. Every row's figure
lies below the 70% limit, so no row excuses a failure today.

The fault
---------

The configuration's fault ``rails_cut_from_straps`` was planted by hand in a clone at commit e40ee9b,
with a copy of revision 2's layout of rev2-5 and of its sign-off run. ``tests/faults/cut_rail_vias.py``
removed 1,500 ``VDD`` rail vias between x = 2400 and 3450 um, ``tests/faults/ir_results.sh`` solved both
nets again (500 s), and the solve took the place of the copy's ``ir`` folder. The rows stayed as
committed.

Run alone, the grid-current check failed on 26 ``VDD`` Metal1 rails east of x = 2746 um, the worst at
98.9% of the DC limit. The former loop, replayed
on the same solve with the former rows, took it as open and exited 0:

.. code-block:: text

   power_grid_current: result: FAIL, 26 items over 70%, 0 other misses
   power_grid_current: FAIL: VDD Metal1 at 98.9%
   rev2 own-checks: power_grid OPEN (listed in signoff/pending)
   exit 0

With the present loop, ``make rev2-own-checks`` failed on it with the committed rows in place, and so
did the checks job of ``make signoff`` (``make signoff SIGNOFF_ONLY=checks-rev2``, which runs every own
check of revision 2 and the shift-hold and reset timing):

.. code-block:: text

   rev2 own-checks: power_grid: VDD/Metal1/2746.080,1613.840,3775.200,1614.280 at 70.2% is on no row
   rev2 own-checks: power_grid: 6 more reasons, as above
   rev2 own-checks: power_grid FAIL
   rev2 own-checks: shift_power: 4 failures that name no item
   rev2 own-checks: shift_power FAIL
   checks-rev2: rev2 own-checks: FAIL, power_grid gls shift_power memory_test_power power_basis
   jobs: checks-rev2: FAIL (exit code 2), log build/jobs/checks-rev2.log
   jobs: FAIL: 0 of 1 jobs passed, table in build/jobs/summary.tsv
   jobs: not signed off

The shift-power check failed too, because its calibration compares the faulty solve with the sign-off
run's figures, and its misses name no item. The power-basis check then lacked the shift-power report.
The timed simulation failed because the clone predates gls-windows-1, whose hold fault no longer stops
on start-up violations. The memory-test power check crashed with a ValueError after its solve: the
listing of items had made the shift-power module's grid-current helper return five values where that
check and the power-basis check unpack three. Commit 80e6a97 mended it before either check ran on the
layout without the fault (rev2-5).

Bad rows
--------

``flow/own_checks.py`` was also run on the faulty solve against two pending files written for the
purpose. With a row for each of the 26 straps over the limit at its own figure, the check was open and
the loop failed:

.. code-block:: text

   rev2 own-checks: power_grid OPEN under row rev2-power_grid:VDD/Metal1/2746.080,1364.360,3775.200,1364.800
   rev2 own-checks: not passed, open rows rev2-power_grid:VDD/Metal1/2746.080,1613.840,3775.200,1614.280, ...

With the first row's figure lowered to 50.0%, the check failed on that strap:

.. code-block:: text

   rev2 own-checks: power_grid: VDD/Metal1/2746.080,1613.840,3775.200,1614.280 at 70.2% is over its row's 50%
   rev2 own-checks: power_grid FAIL

Not checked
-----------

No layout was run through a row that excuses a failure under ``make signoff`` itself; the open case
was run through the loop alone. The own checks of releases 1.0 to 1.6 were not run again under the new
loop, apart from the grid-current check of both ECO 4 layouts, which passed with the note that nothing
failed under their rows.
