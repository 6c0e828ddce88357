=================================================
R26 Top: clock fixes on a stand-in of the views
=================================================

The top's clock fixes for the items of R23 were tried on a top built in a
folder of its own, placed on partition views written from the partition's
tree (R25 before routing) and with the meshes of R24, through global
routing. The run was not routed further, because the views are not the
routed partition's (R25 gives 28.4 ps less insertion, and the LEF's
obstructions differ), and the real top starts from synthesis on the routed
views.

Three changes were tried, each for an item of R23.

==================================  ==========================================  ===========================
R23 item                            Change                                      Stand-in result
==================================  ==========================================  ===========================
``clk`` port with no buffer         a BUFx12 beside the pin, put in before the  buffered; the first try,
                                    tree                                        after the tree, left one
                                                                                multiplexer on the port
``scan_clk_out`` output hold        delay buffers behind its gate until the     one buffer, edge 62.1 ps
-7.3 to -20.3 ps                    edge lags the registers' mean by 60 ps at   after the mean at SS
                                    SS
clock slew 62.55 ps at TT on four   drivers of gated nets one size up where     no net over 75 ps on
gated egress registers              the SS slew is over 75 ps before routing    estimated wires, so none
==================================  ==========================================  ===========================

The first try of the port buffer went in after the pre-tree hook had noted
the partitions' multiplexer inputs on the port net, so the balance hung
``u_clk_mux_part0`` back on the unbuffered net; the buffer now goes in
ahead of that list (commit d806f45). The forwarded clock's first delay
buffer had no location and added 62.5 ps through its wire; it is now
placed at the cell it follows (commit 192c5a5). The slew rule found
nothing to size on estimated wires, so the clock slew item of R23 is not
yet answered: the estimates of the gated nets are under 75 ps at SS, while
the routed ones of R21 reached 62.55 ps at TT, about 93 ps at SS.

.. code-block:: text

  Clock port clk buffered by BUFx12_ASAP7_75t_L
  Top clocks pass 1, func: core 703.6 ps, latest partition 731.3 ps
  Top clocks pass 1, group 4: core 9005.2 ps, fabric 8984.0 ps
  Forwarded clock scan_clk_out: 1 delay buffers, edge at 9067.3 ps, 62.1 ps after the registers' mean
  Hold misses before repair: sram 168 scan_in 1096 data 920 other 0
  [INFO RSZ-0032] Inserted 4466 hold buffers.
  Upsized 0 drivers of gated clock nets
  Total          4136395       1064864           25.74%             0 /  0 /  0

The following table compares the stages with R21, at SS with estimated
parasitics.

===========================  ==================  ==================
Stage                        R21                 R26 (stand-in)
===========================  ==================  ==================
Setup after the tree         +10.5 ps            +10.1 ps
Hold buffers, tree           5,670               4,466
Global routing overflow      0                   0
Setup after global routing   -0.08 ps            +10.3 ps
Hold after global routing    n/a                 +9.1 ps (172 buffers)
===========================  ==================  ==================

Placement took 8.6 min, the tree 30 min and global routing 21 min on 4
threads. The views used here were written with the abstract script of
that time, and the partition's routed views now obstruct the whole block.
