===============================================
R25 Partition: rebuilt with centred M6 straps
===============================================

The build folder of every earlier run was lost with its machine, so the
partition was rebuilt from synthesis by ``make prx_part-gds
prx_part-final-report prx_part-abstract`` on the flow of commits 1223be6 to
192c5a5. Against R18 the only change that reaches the partition is the grid
of commit 123e96f, whose M6 straps are now centred on the core as the M5
straps are, for the static drop of 0.450% at the north edge in R22.
Detailed routing ran on 10 threads (``FLOW_ROUTE_CORES``), the other stages
on 8, on a machine shared with a top run.

The tree trim and the SRAM taps behaved as in R18:

.. code-block:: text

  Clock trim clock_trim_clk: 51 delay buffers, registers at 421.6 to 468.7 ps
  SRAM clock u_weight.u_macro: round 3, fed from clock_trim_clk_delay_2214209 109.5 um away, arrival 443 ps, target 386 ps
  Hold misses before repair: sram 292 scan_in 1908 data 1540 other 0
  [INFO RSZ-0032] Inserted 5715 hold buffers.

Five SRAM clocks landed within -13 to +15 ps of their early target and the
weight memory's 57 ps late, against -3 to +64 ps in R18. Global routing
ended without overflow (M1 to M6 at 24.26%), and repair on it left setup at
+9.9 ps with 181 more hold buffers. Detailed routing ended clean after
eight rounds in 1 h 36 min at a peak of 28.8 GB:

.. code-block:: text

  [INFO DRT-0199]   Number of violations = 19528.
  [INFO DRT-0199]   Number of violations = 2499.
  [INFO DRT-0199]   Number of violations = 1629.
  [INFO DRT-0199]   Number of violations = 66.
  [INFO DRT-0199]   Number of violations = 11.
  [INFO DRT-0199]   Number of violations = 9.
  [INFO DRT-0199]   Number of violations = 9.
  [INFO DRT-0199]   Number of violations = 0.

The following table compares the flow's final report (extracted parasitics
read for each corner) and ``scripts/cell_share.py`` with R18.

==========================  ==================  ==================
Item                        R18                 R25
==========================  ==================  ==================
Setup at SS                 -3.6 ps             -5.2 ps (TNS -8.2 ps)
Hold at FF                  +0.9 ps             +4.3 ps
Cells                       80,546              76,930
Hold buffers, cell area     5.22% (7,556)       4.19% (5,896)
SLVT cells                  22.24%              21.68%
Router violations           0                   0
Mean clock insertion, SS    373.8 ps            361.4 ps
Mean clock insertion, FF    217.0 ps            210.2 ps
==========================  ==================  ==================

The worst setup path is R22's mbist path again, from ``bist_bg_q`` into the
write data of ``u_cov1.u_macro``, so the flow's repair on estimated wires
still leaves it short once routed; it is the first job of the ECO stage.

The views were written from this database, one corner a session. A view
written earlier from the partition's tree, for a stand-in top, differed
from the routed one only in the lower edge of its bloated obstructions
(0.517 against 0.175 um), which the top's macro check would have failed.
The abstract now obstructs the whole block on every layer it names
(commit 95295c0), so that a partition rebuilt with the same pins keeps the
same LEF. The tree's view gave 389.8 ps of mean insertion at SS, 28.4 ps
more than the routed one.
