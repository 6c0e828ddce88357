==================================================
R17 Top: partition latency and density 0.40 (stopped)
==================================================

The top ran again on the flow of commit eee0d7b: the partition clock pins
at their views' mean insertion before the tree (R16) and the placement
density at 0.40, with the views of the routed partition of R14. Placement
spread as intended. The densest 10 um bin of the spine held 0.46 of cell
area after detailed placement, against 0.71 in R15 after the tree, and the
cluster reached the spine's south quarter.

The first tree build stopped at the forwarded shift clock, whose tap is
chosen by the SRAM clock script's procedure, because commit f3e7bd2 had
given that procedure an argument more:

.. code-block:: text

  Error: cts.tcl, 90 wrong # args: should be "closest_tap root x y target wire_ps_per_um offset reach"

With the procedure restored (commit 56838df) the tree balanced both levels
again, and repair after it put in 5,510 hold buffers (R15: 3,212) and left
one enable short:

.. code-block:: text

  Top clocks pass 1, func: core 687.3 ps, latest partition 706.2 ps
  core_clock_delay_1: 1 delay buffers, 712.8 ps against 701.2 ps
  Top clocks pass 1, group 4: core 8960.2 ps, fabric 8949.6 ps
  final | ... | -82.819 | ... | u_egress.u_out_gate.u_icg/ENA

The enable ``load`` of the egress output register's clock gate combines
``m_axis_tready`` with the count of complete entries. The port's input
delay counts from the egress registers' clock (725 ps), while the gate's
clock comes from a core-tree leaf at 533 ps, 190 ps earlier, since the
gate feeds a subtree of its own. The gate sits in the east channel at
(403.4, 194.9) um next to its 62 registers and the port, but the logic of
``load`` sits in the spine beside the count, so ``m_axis_tready`` crosses
the channel twice (slack -89.7 ps with placement parasitics). The count's
compare belongs at the edge as a register of its own, which is an RTL
change and waits for the next top run.

Global routing with the stock 30 rounds diverged again, now in the east
channel. Its congestion reports gave 1,228 congested cells and a total
overflow of 214,912 after five rounds and 3,383 cells and 132,477 after
ten, horizontal almost all. After ten rounds 82% of it lay between x = 240
and 300 um at the channel's spine end, where the egress entries had
spread; after five, a quarter lay at the foot of the SRAM column. The run
was stopped at round 12.

A placement with partial keep-outs of 10% over both channels, clear of the
15 um at each die edge where the edge registers sit, emptied the channels
but made the congestion of the placement's own global route worse: 2,227
congested cells (2,105 vertical overflow on M3, in the channels at x = 100
and 320 to 340 um) against 106 without them. The keep-outs were not kept.
