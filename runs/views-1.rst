views-1: why the timing views differ from the sign-off on the main clock's ports
================================================================================

The hand-off read-back of release 1.0 (handoff-1) found the timing views within 22 ps (slow),
18 ps (typical) and 13 ps (fast) of the sign-off run's port slacks, and the ``cfg_clk`` ports
within about 1 ps. The views were regenerated with ``flow/timing_model.tcl`` from release 1.0's
sign-off run (the layout of signoff-5 and release-2), byte for byte the release's views, and four
ports were traced by hand against the run's own timing scripts and reports.

Derates and pessimism removal
-----------------------------

Both sides apply the 5% derates alike. The run's latest clock arrival is exactly 1.05 times its
nominal one (3.015476 = 1.05 x 2.871882 ns). The views hold the clock-to-output arcs at nominal
delay, and the read-back's context applies 1.05 and 0.95 to them (2.836279 x 1.05 = 2.978092 ns).
The views' setup and hold arcs already include the derates. Views written without derates were up
to 135.6 ps off on inputs, so the derates are needed where they are.

Pessimism removal gives 0.000 ns on every port path of the run. With it turned off in the timer,
all ten probed slacks stayed the same to 1e-6 ns.

Cause
-----

The main clock's pin net runs unbuffered from the ``clk`` pin at (20, 0) um to the tree's root
buffer ``clkbuf_0_clk`` at (663, 57) um, 89.7 fF in all, 65 fF of it wire, about 557 ohm. The run
drives that extracted net from the port's ``sg13g2_buf_8``, which gives 67.0 ps to the pin and no
further wire delay, and 0.099 ns of slew at the root buffer. The view times the block from an
ideal ramp at the pin, which adds 17.8 ps of wire delay and slows the slew to 0.124 ns, and the
slower slew costs the root buffer 11.0 ps more. In the read-back's context the ``buf_8`` drives
the view's lumped pin capacitance and gives 54.5 ps, 12.6 ps less than the run. About 2.4 ps more
comes from reading the views' tables along their slew axis.

.. list-table:: Slow corner, nominal terms in ps, a negative difference meaning less slack in the view
   :header-rows: 1

   * - Port and check
     - Sign-off slack (ns)
     - View slack (ns)
     - Difference
   * - ``pkt_data[0]`` setup, launched by ``clk``
     - 4.348308
     - 4.328516
     - -19.8
   * - ``cell_i[3]`` hold, captured by ``clk``
     - 1.081658
     - 1.058915
     - -22.7
   * - ``cfg_addr[0]`` hold, captured by ``cfg_clk``
     - 0.404548
     - 0.401127
     - -3.4
   * - ``cfg_rdata[0]`` setup, launched by ``cfg_clk``
     - 27.085749
     - 27.083473
     - -2.3

For ``pkt_data[0]`` the terms above predict the read-back's difference at every corner: 19.8 ps at
slow, 15.2 at typical and 11.4 at fast. ``cfg_clk`` has a buffer at its pin on a 12 fF net, so its
ports agree within 3.4 ps. The difference does not follow the insertion delay, which is 1.889 ns
for ``clk`` and 1.779 ns for ``cfg_clk`` at the slow corner.

Ruled out as well: keeping the driving cells on the clock ports when the views are written (the
Liberty came out the same byte for byte), the Liberty and parasitics that the views read (the same
as the run's), and OpenROAD's own timing-model writer, which was up to 2.21 ns off.

Outcome
-------

The cause lies in the layout, not in the views' script. A buffer at the ``clk`` pin, as
``cfg_clk`` has, is expected to bring the main clock's ports to within a few ps, which was not
measured. It changes the clock tree and adds a buffer's delay to the insertion delay. Release 1.1 keeps release 1.0's clock tree
by design, so the difference stays listed, with the 25 ps read-back tolerance in ``handoff.mk``
and its cause given there and in the integration notes.
