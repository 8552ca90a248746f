decap-capacitance-1: capacitance and leakage of the kit's decap cells
=====================================================================

The on-die decoupling counts each decap master by its capacitance between ``VDD`` and ``VSS`` at 1.2 V.
``make decap-capacitance`` measures it for ``sg13g2_decap_8`` and ``sg13g2_decap_4`` with ngspice 45,
and writes the figures to ``build/decap/capacitance.tsv``. The run below was made on commit e8bd750.

Method
------

Each deck reads the kit's SPICE cell netlist (``libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice``)
and the low-voltage MOS corner file (``libs.tech/ngspice/models/cornerMOSlv.lib``) in place, and loads
the kit's compiled PSP models before the netlist is parsed. The CDL netlist cannot be used, because its
``M`` devices name the kit's transistor subcircuits, which ngspice then rejects as having no model.

A DC source of 1.2 V with a small AC part (1 mV) drives ``VDD`` against ``VSS``. The operating point
gives the leakage, and a single AC point at 1 MHz gives the capacitance as Im(I) / (2 pi f V). Runs at
100 kHz and 10 MHz gave the same figures to the last digit shown, so the channel's series resistance
plays no part at 1 MHz.

.. list-table:: Corners, all at 1.2 V
   :header-rows: 1

   * - Corner
     - Model section
     - Temperature
   * - typical
     - ``mos_tt``
     - 25 C
   * - slow
     - ``mos_ss``
     - 125 C
   * - fast
     - ``mos_ff``
     - -40 C

Results
-------

.. list-table:: Capacitance and leakage between ``VDD`` and ``VSS`` at 1.2 V
   :header-rows: 1

   * - Cell
     - Corner
     - Capacitance (fF)
     - Leakage (nA)
     - Design review figure (fF)
   * - ``sg13g2_decap_8``
     - typical
     - 35.475
     - 0.6689
     - 35.5
   * - ``sg13g2_decap_8``
     - slow
     - 33.920
     - 0.329
     - 33.8
   * - ``sg13g2_decap_8``
     - fast
     - 36.928
     - 1.377
     - 36.9
   * - ``sg13g2_decap_4``
     - typical
     - 17.921
     - 0.3297
     - 17.9
   * - ``sg13g2_decap_4``
     - slow
     - 17.143
     - 0.1621
     -
   * - ``sg13g2_decap_4``
     - fast
     - 18.648
     - 0.6778
     -

The last column is the independent simulation quoted in the design review's release 1.6 section. Every
figure agrees with it within 0.12 fF, the largest gap being 0.4% at the slow corner of
``sg13g2_decap_8``.

Each cell is one NMOS with its gate on ``VDD`` and one PMOS with its gate on ``VSS``, each with source,
drain and bulk tied to the other rail. No junction is biased, so the leakage is the gate current of the
two devices. Note that the fast corner, not the slow one, gives the largest leakage. The corner's oxide
thickness outweighs the temperature, because the slow models' oxide is 4% thicker and the fast
models' 4% thinner. With the typical models, ``sg13g2_decap_8`` leaks 0.41 nA at -40 C and 1.21 nA at
125 C, while at 25 C the slow models give 0.185 nA and the fast models 2.30 nA.

The ngspice log of ``sg13g2_decap_8`` at the typical corner:

.. code-block:: text

   Circuit: * sg13g2_decap_8 supply capacitance and leakage, typical corner
   Doing analysis at TEMP = 25.000000 and TNOM = 27.000000
   leakage = 6.689110e-10
   Doing analysis at TEMP = 25.000000 and TNOM = 27.000000
   capacitance = 3.547478e-14
   Note: Simulation executed from .control section

A second ``make decap-capacitance`` ran nothing, and a change to the script's content ran it again.

Failing input
-------------

The script stops with a non-zero exit on a missing file, a subcircuit or model section that the kit's
files lack, an ngspice error or a result that is not a positive finite number, and then leaves no
table. It was seen to fail on a cell that the netlist lacks:

.. code-block:: text

   $ make decap-capacitance DECAP_DIR=build/decap_bad DECAP_CELLS="sg13g2_decap_8 sg13g2_decap_16"
   build/decap_bad: inputs changed
   decap: FAIL, /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice has no subcircuit sg13g2_decap_16
   make: *** [decap.mk:20: build/decap_bad/capacitance.tsv] Error 1

It also failed on the CDL netlist given as ``--netlist``, where ngspice stopped with ``could not find a
valid modelname`` on ``m.xcell.mn0``, and on a 0 V supply, where the leakage read back as
``-0.000000e+00``.

Not checked
-----------

The cell netlist holds the two transistors only. The n-well diode under the PMOS and the capacitance of
the cell's own rails and wiring are not in it, so neither is counted here. The slow and fast timing
corners' supplies (1.08 V and 1.32 V) were not simulated.
