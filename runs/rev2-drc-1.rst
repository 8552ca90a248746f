rev2-drc-1: the kit's extra DRC rules on revision 2's GDS
==========================================================

Revision 2's final GDS, built by ``make rev2`` from the flow of commit 904c83c (the same file, sum
4398014b...9afe, in three separate builds), was checked with the kit's extra rules by ``make signoff
SIGNOFF_ONLY=drc-rev2`` on commit c85be28, so that the job runner measured the run's memory as the release run
will. It ran at the job list's eight cores beside a sign-off command run of revision 2 and two smaller
workers, and passed:

.. code-block:: text

   full-drc-rev2:   sha256 before the run  4398014b21e18c721832eb98587155ab21ac117355d8cea33989cf5c12ba9afe
   full-drc-rev2:   sha256 after the run   4398014b21e18c721832eb98587155ab21ac117355d8cea33989cf5c12ba9afe
   full-drc-rev2:   sha256 in report.json  4398014b21e18c721832eb98587155ab21ac117355d8cea33989cf5c12ba9afe
   full-drc-rev2: drc check pass, 862 rules, 0 markers, 4202.2 s in the check, 4205 s in all
   full-drc-rev2: PASS
   jobs: out-of-memory kills before the run: {'kernel': 2, 'container': 0}
   jobs: out-of-memory kills after the run: {'kernel': 2, 'container': 0}

.. list-table:: Full DRC at eight cores
   :header-rows: 1

   * - Layout
     - Decap cells
     - Minutes
     - Peak (GB)
   * - ECO 4, main block (release-8)
     - 116,032
     - 63.2
     - 17.9
   * - ECO 4, derivative (release-8)
     - 85,992
     - 52.6
     - 16.0
   * - Revision 2
     - 313,906
     - 70.1
     - 25.0

The peak grew by 7 GB with the decaps, which fill every free site on revision 2. The job list had carried
ECO 4's 17.9 GB for ``drc-rev2`` and now lists 25.0 GB, so the runner no longer starts it beside a sign-off
command run, whose listed peak is 22.5 GB.

A first attempt failed before any rule ran, because only the GDS had been copied into the build folder
and the configuration's DEF was missing. The verdict read ``drc check error, missing markers, no count of
rules, sign-off exit 1, report names another GDS``, so the full-DRC verdict is seen to fail on a missing
input.

Not checked here: the GDS of any later revision 2 layout.
