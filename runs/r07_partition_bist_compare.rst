===========================================
R07 Partition: registered BIST compare, met
===========================================

With the SDFH flip-flops sizable and the BIST compare registered in 32-bit
groups (commit 1d30c67), the partition met the core clock at SS after
global placement, with scan flip-flops, 5% derates and 30 ps of
uncertainty. The outline grew to 187.92 um from the larger synthesized area
of the extra compare and sized cells.

.. code-block:: text

  setup_wns_ps_slow            0.0
  setup_tns_ps_slow            0.0
  cells                        70241
  slvt_pct                     23.2
  check_floorplan: utilization 52.78% placed
  check_floorplan: scan chains 4, lengths 1570 to 1570, nominal 1150
  check_floorplan: prx_part passed, 0 failures

The worst path is now inside the covariance unit, from the slot select to
an accumulator stage, with +6.3 ps of slack. Global routing left an overflow
of 2 (usage 22.8%). The following table gives the partition's three-tap
runs.

===============  ===========  ===========  ===========
Figure           R05          R05b         R07
===============  ===========  ===========  ===========
WNS at SS        -103.2 ps    -67.7 ps     +6.3 ps
TNS at SS        -1.15 ns     -0.07 ns     0
GRT overflow     5            23           2
Cells            68,732       68,876       70,241
SLVT share       20.6%        20.5%        23.2%
Side             185.76 um    185.76 um    187.92 um
===============  ===========  ===========  ===========

The chains are 1,570 flip-flops long, against the plan's 1,150, because
the partition holds 6,280 scan flip-flops in four chains. Clock tree,
routing and hold were not run.
