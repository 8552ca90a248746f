eco2-1: building the clock entry and the reset tree
===================================================

ECO 2 buffers the main clock's entry and replaces the ``clk`` domain's reset chain with a planned
tree, on release 1.1's final database. These runs, on the uncommitted scripts that became commit
40f40de, decided the entry buffer, the tree's shape, the routing layers and the repair. Each step
takes seconds, so each try was judged at the routed, extracted ECO layout, and the first layout
also by a whole sign-off run.

Clock entry
-----------

The pin net of ``clk`` as extracted on release 1.1 carries 0.11 pF, of which 0.02 pF are the two
roots' inputs. The patch step drives that extracted net from each candidate in place of the port's
driving cell and reads the slew at both roots at the slow corner:

.. list-table::
   :header-rows: 1

   * - Driver of the pin net
     - Slew at ``clkbuf_0_clk/A`` and ``macro_clock_root/A`` (ns)
   * - Port's ``sg13g2_buf_8`` (release 1.1)
     - 0.1026, 0.1026
   * - ``sg13g2_buf_8``
     - 0.1026, 0.1026
   * - ``sg13g2_buf_16``
     - 0.063, 0.063

The step takes the smallest buffer at least 10% below today's slew, ``sg13g2_buf_16``, since the
new stub to the pin could otherwise make it worse. On placement estimates it adds 0.067 ns to the
mean register arrival at the slow corner and 0.034 ns at the fast one. The cell in front of
``cfg_clk_driver`` was chosen by the same measure:

.. list-table::
   :header-rows: 1

   * - Cell
     - Added to ``cfg_clk``, slow (ns)
     - Added to ``cfg_clk``, fast (ns)
   * - ``sg13g2_buf_1``
     - 0.085
     - 0.036
   * - ``sg13g2_buf_2`` (chosen)
     - 0.069
     - 0.030
   * - ``sg13g2_buf_4``
     - 0.095
     - 0.041
   * - ``sg13g2_buf_8``
     - 0.098
     - 0.043
   * - ``sg13g2_dlygate4sd1_1``
     - 0.192
     - 0.079

On the signed-off layout the sign-off's mean register arrival grew by 0.067 ns on ``clk`` and
0.070 ns on ``cfg_clk`` at the slow corner (runs/eco2-2.rst).

The reset chain
---------------

The trace from ``u_clk_reset_sync``'s bypass multiplexer ``_16108_`` found 379 buffers (356
``sg13g2_buf_1``, 13 ``buf_2``, 5 ``buf_4``, 2 ``buf_8`` and 3 ``buf_16``), no inverter, and 2,011
reset pins, the deepest 33 buffers down. All 379, ECO 1's slew buffers on those nets included,
are listed in ``build/flow/eco2_patch/reset_removed.txt`` and removed.

.. list-table::
   :header-rows: 1

   * - Try
     - Tree
     - Result
   * - 1
     - A branch buffer at the centre of each region's loads, driven by one trunk net across the
       die; leaves ``sg13g2_buf_2``
     - On placement estimates the trunk net carried 0.97 pF, the east branch's input slew was
       4.33 ns against the limit of 2.51, and the release came 5.5 ns after the synchronizer's
       clock edge. Four branch inputs broke the slew limit.
   * - 2
     - Regions of more than 512 loads split in two, so that every branch reaches its pins in three
       levels; a feed buffer for each branch beside the trunk, which keeps the trunk's net short;
       one repeater on runs over 1,300 um
     - On estimates the release came 3.8 ns after the edge, most of it on the two long runs to the
       east band.
   * - 3
     - As 2, with ``sg13g2_buf_4`` leaves, ``sg13g2_buf_8`` local buffers and ``sg13g2_buf_16``
       above, and the runs routed on Metal4 and Metal5
     - On estimates 3.1 ns. Routed and extracted, 2.08 ns: the estimates price every wire at the
       mean signal resistance, three times Metal4's. Depth 6, fanout 8.

Try 3 is the committed tree. Routing the runs at twice the width and spacing (a non-default rule)
left the timing as it was and halves their coupling.

Repair
------

The repair step holds every old cell and may only add or size the ECO's own. The layout tool's
repair also cures nets ahead of reset pins that switching neighbours could pulse, which no limit
asks for. It put 27 buffers on 17 nets, in chains of up to five along the long runs and the trunk,
and 31 on 19 nets once the runs had the wider rule. Either would make the tree deeper than six
buffers, so ECO 2's repair runs without those cures (``tools/eco_hooks.tcl``). The repair then found
nothing to do on every later layout. The tool's estimate of the noise on the reset runs is not
measured by the sign-off, and stays open in ``README.md``.

Routing and the read buses
--------------------------

Nets with a pin in the spine are routed on Metal2 and Metal3 alone, and the runs on Metal4 and
Metal5. A check after the final step (``flow/eco2_tracks.py``) compares the read path of release
1.1, the 1,259 nets from the delay-line macros' outputs through their repeaters, and looks for ECO
nets on Metal4 or Metal5 in the corridors.

- With only the spine protected, four read-path nets in the channel between columns 2 and 3 were
  moved by the router, around the channel's reset nets. The channel was added to the corridors,
  and no read-path net moved.
- With the input buffers added (below), the router moved two read-path nets in the spine's second
  row, ``_00544_`` and ``net10957``, by a few microns (their Metal4 and Metal5 in the corridors
  grew from 44.22 to 50.04 um and from 403.08 to 406.92 um), clearing a short with a reset net at
  a gate's pin. Routing the read path first (``detailed_route -first_nets``) gave the same
  database byte for byte. The check now lists such nets and fails only on an ECO net in a
  corridor's Metal4 or Metal5. It failed so on a copy of the final DEF with a 100 um Metal4 wire
  added to ``reset_spine_row1_1_branch_net``.

No ECO net uses Metal4 or Metal5 in the spine or the channel. Every route closed with 0 router
violations and no antenna fault.

Long input nets
---------------

The views of the first ECO layout agreed with the run within 8.6 ps on outputs, but gave up to
35 ps more hold slack on ``scan_in[3]`` (and 31 and 17 ps on ``scan_in[6]`` and ``[7]``) at the slow
corner. The run's figure there is the port's own worst path, so the cause is the view: its pin
capacitance lumps the 0.22 pF pin net, which the outside driver then sees without the wire's
resistance. A buffer at each timed input pin whose net carries more than 0.1 pF brought these
within 6.2 ps (``scan_in[5]``, 0.06 pF, was then the largest), and 30 fF brought every input where
the view gives more slack within 2.8 ps. Eight inputs have the buffer: ``cell_valid``,
``pkt_ready`` and ``scan_in[1]``, ``[3]`` to ``[7]``.

First sign-off
--------------

The first whole run of the configuration (on the layout before the input buffers, with the kit's
extra DRC rules) passed 30 checks, DRC among them after 43 minutes, and failed only the record
check, which had no row yet. ``[frozen]`` passed 10 of 10 with ``logic`` held too. The faults passed
5 of 5 in a run of their own, and the figures were recorded (``--record``) on the final layout.

Timing with the sign-off's Liberty
----------------------------------

Every ECO 2 step reads the platform's cell Liberty that the sign-off reads. On the final layout the
ECO's own timing, on its extraction, gives setup +0.422 ns and hold +0.115 ns; the sign-off gives
+0.432 ns and +0.111 ns. The difference is 10 ps in setup and 4 ps in hold, against 70 ps in setup
between the release flow (kit Liberty) and the sign-off.

Not done
--------

``flow/eco_repair.tcl`` repeats about 20 lines of ECO 1's repair script, which stays as it is so
that release 1.1 rebuilds unchanged. The picture script repeats the LEF reading of the others.
