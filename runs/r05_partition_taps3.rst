============================================
R05 Partition: three taps and scan flop size
============================================

With TAPS 3 (commit 3befea6) the partition placed at 68,732 cells on a
185.76 um side (53.58%), with SLVT at 20.6% and a global-routing overflow
of 5. Setup at SS was -103.2 ps, with a TNS of only -1.15 ns. The worst
path started at an input register:

.. code-block:: text

  in_data_q[8]/QN (SDFHx1_ASAP7_75t_L)   cap 44.7 fF  slew 585 ps  delay 234.9 ps
  ...
  u_ls.ls_data[31]/D                                   slack -103.2 ps

The scan swap had put every flip-flop on SDFHx1, and the flow's list of
cells not to use kept the resizer from sizing any SDF cell. The list now
bars scan and gating cells in synthesis only, so the resizer may size SDFH
after the swap. The following table gives the two runs.

===================  ===========  ============
Figure               Before       After
===================  ===========  ============
WNS at SS            -103.2 ps    -67.7 ps
TNS at SS            -1,150.8 ps  -67.7 ps
Cells                68,732       68,876
SLVT share           20.6%        20.5%
GRT overflow         5            23
===================  ===========  ============

The one path left ran from the covariance macro's read data through the
AND and OR trees of the BIST compare of 1,472 bits into ``bist_fail``. The
collar now registers the compare in 32-bit groups before combining them,
which adds one cycle to the sticky flag and none to the March sequence.
