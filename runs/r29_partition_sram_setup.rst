===================================================
R29 Partition: setup uncertainty at the SRAM clocks
===================================================

R27 showed that the flow timed setup at the six SRAM clock pins with no
uncertainty, because the 40 ps hold value set on those pins replaced the
clock's 30 ps for setup too. The tree hook now sets both values on the
pins (commit 31be81e). This run took R27's placement into a build folder
of its own and ran the tree and global routing again with the new hook,
on 4 threads. It was not routed further, because detailed routing needs
29 GB and the top's routing held the memory.

The repair after the tree now starts from the SRAM inputs:

.. code-block:: text

  R27  [INFO RSZ-0094] Found 541 endpoints with setup violations.
       0* | ... |  -73.661 | ... | 541 | u_cov.g_slot\[1\].sum_q\[15\]$_DFF_P_/D
  R29  [INFO RSZ-0094] Found 548 endpoints with setup violations.
       0* | ... |  -79.013 | ... | 548 | u_grid1.u_macro/addr_in[6]

The tree itself is unchanged (51 trim buffers, registers at 421.6 to
468.7 ps, 5,715 hold buffers). Both global routes were timed in one
session each with the same SDC, the SRAM pins given 30 ps for setup and
40 ps for hold, on global-route parasitics. That session was a short
OpenSTA script run through the flow's ``run`` target and is not part of
the repository, so these figures are not repeated by ``make``:

=============================  ============================  ==================
Item at SS after global route  R27 (old hook)                R29 (new hook)
=============================  ============================  ==================
Worst setup slack              -14.4 ps, u_cov1 wd_in[112]   +10.0 ps
Total negative slack           -23.7 ps                      0
Worst hold slack               +10.0 ps                      +10.0 ps
=============================  ============================  ==================

In R27 the address inputs of the three grid banks were short at global
routing too (-0.8 to -5.8 ps). R29's five worst endpoints are registers of the interpolator and
the solver read port, at +10.0 to +12.0 ps, the margin that repair keeps.
The fix takes effect at the next build of the partition; R27 stays the
partition under the top.
