eco1-2: sign-off of the ECO's layout
====================================

The ECO of eco1-1, with the repair held to the ECO's own cells (commit 9086c2a), was signed off
with ``signoff run signoff/wellfleet_fec_eco1.toml --record``, which also wrote the ECO's figures
into ``runs/signoff.csv``. The run included the kit's extra DRC rules. The project's own checks
and the shift-mode hold report then ran on the same layout and sign-off folder. Release 1.0's
figures are those of release-2, whose layout the ECO started from.

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 251 s
   PASS  drc          3 of 3 items passed, 2203 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS wellfleet_fec-eco1: 30 passed; not applicable: rebuilt, levels, faults, record

The goals on cells added and nets rerouted were set from this run's figures and are judged from
the next run on.

The change
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Count
   * - Cells added
     - 892: the new cone's 883, 4 fanout buffers on ``u_freq_deint.carrier`` and 5 slew buffers
   * - Cells removed
     - 289, all of the old cone, listed under ``[frozen] except``
   * - Cells resized, cells moved
     - 0, 0
   * - Nets routed again
     - 1,270
   * - Ports, pins, pin order, outline, clock tree, TopMetal1, TopVia2, TopMetal2
     - unchanged

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (release-2)
     - ECO 1 (eco1-2)
   * - Setup slack, worst over modes and corners
     - +0.425 ns
     - +0.425 ns (0.424919 against 0.425412)
   * - Hold slack, worst over modes and corners
     - +0.113 ns
     - +0.113 ns
   * - Setup / hold slack into ``u_freq_deint.position``, slow corner
     - +2.712 / +0.512 ns
     - +2.097 / +0.556 ns
   * - Clock insertion / skew, slow corner, macros included (own check)
     - 2.185 / 0.514 ns
     - 2.185 / 0.514 ns
   * - Synthesized / placed cells
     - 20,558 / 30,250
     - 21,107 / 30,853
   * - Utilization
     - 54.80%
     - 54.85%
   * - Wire length
     - 2,387 mm
     - 2,482 mm
   * - Power, sustained workload's peak burst
     - 27.06 mW
     - 27.06 mW
   * - Static drop at peak, VDD / VSS
     - 0.761% / 0.808%
     - 0.761% / 0.808%
   * - Worst strap or via at peak (at 1.25 times peak), own check
     - 19.9% (24.9%)
     - 19.9% (24.8%), Metal1 rail of VDD
   * - Coverage, lines / branches
     - 99.6% / 99.2%
     - 99.6% / 99.3%
   * - Mutants, all / control
     - 29 of 30 / 20 of 20
     - 29 of 30 / 20 of 20
   * - Router violations, DRC, LVS
     - 0, clean, clean
     - 0, clean (862 rules), clean

The ECO kept release 1.0's margins. The setup limit is still the read from delay-line macro ram0,
which lost 0.5 ps. The new cone's worst setup path starts at the port ``cell_first`` and runs
through the duplicated enable logic.

Worst paths
-----------

Setup, slow corner, three worst endpoints of each mode:

.. code-block:: text

   func   0.4249  u_time_deint.u_line_ram0.u_macro -> u_read_select.captured_data[60]
   func   0.4363  u_time_deint.u_line_ram0.u_macro -> u_read_select.captured_data[52]
   func   0.4564  u_time_deint.u_line_ram0.u_macro -> u_read_select.captured_data[51]
   shift 17.3402  scan_lockup -> u_cfg_port.held_addr[6]
   shift 18.8288  u_read_select.captured_data[63] -> scan_lockup
   shift 22.4861  cell_first -> u_freq_deint.carrier_line[6]

Hold in the functional mode, three worst endpoints at each corner:

.. code-block:: text

   slow   0.3681  cfg_write -> u_cfg_port.held_write
   slow   0.3792  u_time_deint.g_pointer[81].stored[6] -> u_time_deint.access_pointer_next[0] (SCD)
   slow   0.3850  u_time_deint.g_pointer[16].stored[1] -> u_time_deint.g_pointer[17].stored[1] (SCD)
   typ    0.2016  cfg_write -> u_cfg_port.held_write
   typ    0.2106  u_time_deint.g_pointer[81].stored[6] -> u_time_deint.access_pointer_next[0] (SCD)
   typ    0.2118  cfg_wdata[4] -> u_cfg_port.held_wdata[4]
   fast   0.1134  u_time_deint.g_pointer[81].stored[6] -> u_time_deint.access_pointer_next[0] (SCD)
   fast   0.1156  u_time_deint.g_pointer[16].stored[1] -> u_time_deint.g_pointer[17].stored[1] (SCD)
   fast   0.1176  cfg_write -> u_cfg_port.held_write

Hold in the scan shift mode alone (``make shift-hold`` on this run's parasitics):

.. code-block:: text

   slow   0.3681  cfg_write -> u_cfg_port.held_write/D                                          scan input no
   slow   0.3792  u_time_deint.g_pointer[81].stored[6]/Q -> u_time_deint.access_pointer_next[0]/SCD  scan input yes
   slow   0.3851  u_time_deint.g_pointer[16].stored[1]/Q -> u_time_deint.g_pointer[17].stored[1]/SCD scan input yes
   fast   0.1134  u_time_deint.g_pointer[81].stored[6]/Q -> u_time_deint.access_pointer_next[0]/SCD  scan input yes
   fast   0.1156  u_time_deint.g_pointer[16].stored[1]/Q -> u_time_deint.g_pointer[17].stored[1]/SCD scan input yes
   fast   0.1176  cfg_write -> u_cfg_port.held_write/D                                          scan input no

In the shift mode the scan paths from one flop's output to the next flop's scan input bind hold at
the fast corner. At the slow corner the register port's ``cfg_write`` into its holding register
binds, because the data pin's hold check holds in shift too. The same three paths lead the
functional mode, so the sign-off's single hold figure is the same in both modes.

Own checks
----------

.. code-block:: text

   clock_tree: shift slow clk: insertion delay 2.185 ns (at most 3.00), skew 0.514 ns (at most 0.60), late arrivals
   clock_tree: PASS
   power_grid_current: VSS: worst static drop 9.70 mV (0.808% of 1.2 V); at 1.25 times peak 12.12 mV (1.010%)
   power_grid_current: PASS
   tm2_spacing: nearest such neighbour at 5.000 um
   tm2_spacing: PASS
   FOUR-STATE PASS 16qam_r23_i1: 205869 clk cycles, fill ended at cycle 73909, 8 packets, 510685 checks, no X or Z
   four-state: PASS
   SCAN SHIFT PASS: 8 chains, 1630 shifts
   scan shift: PASS

The four-state simulation ran in the patched copy, on its RTL and its vectors. The scan shift
simulation ran on the ECO's final netlist.

Not run
-------

The ECO's configuration has no ``[[fault]]`` entries. The own checks that they plant faults for
are the same scripts as release 1.0's, pointed at the ECO's files.
