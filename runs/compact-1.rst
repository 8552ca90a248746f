compact-1: the derivative's floorplan and placement
===================================================

These runs placed the compact derivative for the first time, on the uncommitted scripts that
became commit 65cddcd. The flow runs from synthesis to placement in about two minutes, so each
choice below was judged at placement and at the clock tree.

Outline
-------

Synthesis of the patched RTL gives the netlist of ECO 1 byte for byte (``build/flow/eco1_synth``):
21,107 standard cells of 431,428 um2 and 14 macros of 4,802,260 um2. The floorplan derives the
outline from it:

.. code-block:: text

   floorplan: outline derived for 65.00% of a core of 8051827 um2, die 2899.40 um high before rounding
   floorplan: 21107 standard cells and 14 macros in the synthesized netlist
   floorplan: die 2899.68 x 2899.68 um (ratio 1.000), core 2859.36 x 2816.10 um
   floorplan: die area 8408144 um2, core area 8052244 um2
   floorplan: utilization 65.00% of the core

The die's side is rounded up to 3.36 um, a multiple of both the site width and the track pitch, and
the core is snapped to sites and rows inside the margins, which leaves the utilization at 64.998%.
The die area is 1,856 um2 under the goal of 8,410,000 um2.

Bands
-----

The three columns keep release 1.0's spine (160 um) and channel (80 um), 2,120 um across, and the
stack is 2,433 um tall. The west band keeps release 1.0's width (the symbol buffer and 110 um of
logic), which leaves 283 um for the east band. The carrier-order buffer is 336 um wide turned and
237 um upright, so it stands upright, rotated with its pins north. The other three east-band
memories are turned with their pins east, as in release 1.0.

The decoder chain needs a band of its own, south or north of the stack. Both were placed and
built to the clock tree with the same settings:

.. list-table::
   :header-rows: 1

   * - Stack against
     - Decoder band
     - Setup WNS at placement, ideal clocks (ns)
     - ``clk`` insertion after the tree, slow (ns)
     - Registers' mean latency, slow (ns)
   * - North edge (chosen)
     - South, 382 um
     - -0.242
     - 2.276
     - 2.207
   * - South edge
     - North, 382 um
     - -0.997
     - 2.608
     - 2.539

A north band puts the packet registers at the far corner from the clock pin, and the tree needs
0.33 ns more to reach them, which would leave about 0.1 ns of the 3.0 ns insertion budget after
routing. The south band is next to the clock entry and the register port, and the Viterbi
decoder's survivor memory stands at the band's east end, at the foot of the east band. Its cost is
the drop: the decoders draw most of the current at the far end of the straps from the taps
(compact-2). The packet pins sit on the east edge at the RS decoder's buffer, 1,356 to 1,409 um up.

.. image:: compact_placed.png
   :width: 480

The picture shows the placed layout: the delay-line stack against the north edge, the decoder
chain in the south band, the read select and the time deinterleaver's pointers in the spine, and
the east band's four memories on the core's south edge.

Clock entry and long inputs
---------------------------

The clock tree step puts an ``sg13g2_buf_16`` beside the ``clk`` pin ahead of both roots, and then
balances ``cfg_clk`` and the macros' branch behind it as release 1.0 does. Four timed inputs had pin
nets over 30 fF on the placement and got an ``sg13g2_buf_8`` at the pin:

.. code-block:: text

   pin_buffers: 4 timed inputs over 0.03 pF buffered at the pin: scan_in[3] 0.1653, scan_in[5] 0.1122, scan_in[6] 0.1979, scan_in[7] 0.3013

Reset tree
----------

The ``clk`` domain's reset reaches 2,011 pins. Four ways of building its tree were tried, with
the layout tool's noise repair on in every stage:

.. list-table::
   :header-rows: 1

   * - Tree
     - Depth
     - Release after the synchronizer's edge, slow (ns)
   * - Own tree of at most 8 loads a buffer, before the repairs, cells free
     - 6 built, 31 after placement's repair, 43 after the clock tree's
     - 8.9 on the worst path
   * - The same, its cells kept from the repairs
     - 6 built, with chains of up to 9 repair buffers on its long upper nets
     - not timed
   * - Tree builder on the reset net, before the clock tree's repairs
     - 7, and chains of up to 9 buffers where repair moved a register
     - up to 4.2
   * - Tree builder after the clock tree's repairs, synchronizer moved to the loads' middle
     - 5 to 6
     - 1.5 to 2.5

The repairs size a built tree's buffers down and chain its long nets with ``sg13g2_buf_2`` about
every 130 um, where they estimate that a switching neighbour could pulse a reset pin. A tree of
short nets and strong drivers needs few such cures, and a synchronizer in the southwest corner
puts the farthest loads 5 mm away. The flow therefore moves ``u_clk_reset_sync`` and its bypass
multiplexer to the middle of the placed loads (at 1,668 um, 530 um, in the decoder band), builds
the tree with the tree builder from ``sg13g2_buf_8`` and ``sg13g2_buf_16`` once the clock tree's
repairs have moved what they move, and keeps its cells from later repairs. The repairs may still
buffer its nets. On the final layout the tree has 309 buffers and 5 levels.

Not decided here
----------------

At placement the read from column 3's north macro was 0.24 ns short with ideal clocks, as in
release 1.0, and closed with the macros' clock lead. The closure runs are in compact-2.
