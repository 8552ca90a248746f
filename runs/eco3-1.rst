eco3-1: release 1.2's reset tree with the noise cures on
========================================================

ECO 3 must cure every net ahead of a set or reset pin that the router's noise estimate names, with
the noise repair on in every step, while the main clock's reset tree keeps at most 8 loads a buffer
and releases within 3.0 ns of the synchronizer's clock edge at the slow corner. These runs decided
how release 1.2's tree takes the cures. All figures are from the flow's own extraction and the own
reset-tree check at the slow corner, on the scripts of commit 532150a.

Repair with the cures on
------------------------

``make eco3-trial`` runs ECO 2's repair step again on a copy of ECO 2's final layout, with the noise
cures on and ECO 2's own cells free to be sized, as ECO 2 would have run it.

.. code-block:: text

   [INFO RSZ-9970] Found 15 net(s) ahead of set or reset pins or into blocks that switching neighbours could flip.
   [INFO RSZ-0039] Resized 6 instances.
   [INFO RSZ-0038] Inserted 27 buffers in 18 nets.
   reset_tree: func slow: depth 17 levels (not bounded), largest fanout 8 on reset_trunk (at most 8)
   reset_tree: func slow: FAIL: release 3.366 ns at u_rs_decoder.u_key_equation.state[1]$_DFFE_PP0P_/RESET_B

The repair's chains took the tree from 6 to 17 levels and the release from 2.291 to 3.366 ns, as
the plan's review expected. The plan's answer is a tree rebuilt from strong buffers.

Rebuilt tree
------------

``make eco3-final ECO3_REBUILD_TREE=1`` takes ECO 2's 311 tree buffers out and spreads the reset
with the tree builder from the middle of the 2,011 loads. That middle, at 1,949 um by 859 um, lies
in the channel between macro columns 2 and 3, whose nets stay on Metal2 and Metal3. The
synchronizer's two flops are sinks of ``clknet_leaf_68_clk`` and links of a scan chain, so they and
the bypass multiplexer stayed in place, and a trunk of five ``sg13g2_buf_16`` ran 2,428 um to
40 um east of the channel. The legalizer put its last buffer back into the channel, since the
macros leave no row beside it, and the tree builder's top levels landed in the corridors too.

.. code-block:: text

   eco3_tree: trunk of 5 buffers over 2428 um to 2010 859 um
   eco3_tree: 315 buffers from the mux, 11 deep, at most 8 loads a buffer
   round 1: clknet_0_eco3_reset_trunk_4_net at 0.71; cell clkbuf_0_eco3_reset_trunk_4_net (sg13g2_buf_16), 3 loads over 1911 um; cure: 3 sg13g2_buf_8 repeaters ...
   round 3: clknet_0_eco3_reset_trunk_4_net at 0.67; ...; cure: twice the spacing on Metal2 to Metal5
   round 4: clknet_0_eco3_reset_trunk_4_net; ...; no cure left
   reset_tree: func slow: depth 16 levels (not bounded), largest fanout 8 on clkbuf_leaf_143_eco3_reset_trunk_4_net (at most 8)
   reset_tree: func slow: FAIL: release 3.209 ns at u_freq_deint.pass_frame$_DFFE_PP0P_/RESET_B
   tracks: FAIL: 2 nets of the ECO use the corridors' Metal4/Metal5: eco3_reset_trunk_2_net (188040 dbu), eco3_reset_trunk_3_net (634440 dbu)

The tree's root net ran 2,004 um of wire on Metal2 and Metal3 round the macros to reach loads
812 um away, and stayed named after repeaters and wider spacing until the timing repair buffered
it. Every pin released between 2.814 and 3.209 ns, so the trunk alone costs about 0.5 ns more than
the bound leaves, and the trunk took read-bus tracks in the corridors.

ECO 2's tree with repeaters
---------------------------

The default run keeps ECO 2's tree and lets the cures work on it. Four of its six named nets were
its long runs and feeds to the east band, driven by ``sg13g2_buf_16`` over 1,793 to 2,027 um, and
each took three or four ``sg13g2_buf_8`` repeaters. The other two were the ``cfg_clk`` domain's
combined reset and its bypass multiplexer, each behind an ``sg13g2_and2_1`` or ``sg13g2_mux2_1``,
and each took an ``sg13g2_buf_16``.

.. list-table::
   :header-rows: 1

   * - Tree
     - Cells added
     - Levels
     - Release at slow (ns)
     - Named at the end
     - Corridors' Metal4/Metal5
   * - ECO 2's, as released
     - 0
     - 6
     - 2.291
     - 6
     - clear
   * - ECO 2's, repair with cures
     - 27 (6 sized)
     - 17
     - 3.366
     - 2
     - not checked
   * - Rebuilt from strong buffers
     - 326 (311 removed)
     - 16
     - 3.209
     - 0
     - 2 nets
   * - ECO 2's, with repeaters (kept)
     - 23
     - 14
     - 2.897
     - 0
     - clear

Setup and hold at the flow's final stage were +0.424 and +0.115 ns with the kept tree, and +0.422
and +0.115 ns with the rebuilt one. The kept tree's margin to the bound is 103 ps. Its sign-off
figures are in runs/eco3-2.rst.
