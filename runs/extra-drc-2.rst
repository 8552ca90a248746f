extra-drc-2: the kit's extra rules on release 1.2 and the derivative
=====================================================================

The release run leaves the kit's extra DRC rules out of a design of over 10,000 cells, so they ran
apart, once on each new final layout, with ``make extra-drc`` on copies of the layouts' folders.

.. code-block:: text

   make extra-drc EXTRA_DRC_STAGE=eco2_final EXTRA_DRC_DIR=build/extra_drc_eco2
   make VARIANT=compact extra-drc

Release 1.2's layout was ECO 2's final DEF, byte for byte release-4's (sha256 ``4c23c66c...``).
The derivative's was the final layout of commit 62c1fa3 (DEF sha256 ``667be497...``), which the
release run rebuilt byte for byte (release-5).

.. list-table::
   :header-rows: 1

   * - Layout
     - Rules
     - Markers
     - Time on one core
   * - Release 1.2 (ECO 2's final layout)
     - 862
     - 0
     - 4,049 s
   * - Compact derivative
     - 862
     - 0
     - 1,614 s

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4049 s
   deck: ran 862 KLayout rules; markers in build/extra_drc_eco2/run/drc
   PASS  drc          3 of 3 items passed, 1614 s
   deck: ran 862 KLayout rules; markers in build/compact/extra_drc/run/drc

The SRAMs are black boxes to the deck, and the density rules were not run, because neither layout
has metal fill.
