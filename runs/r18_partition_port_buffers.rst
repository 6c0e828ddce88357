==================================================
R18 Partition: scan port buffers and SRAM hold margin
==================================================

The partition was rebuilt from synthesis in a build folder of its own for
the open items of R14: two scan outputs without a port buffer, hold at FF
at u_cov0's SRAM inputs, and the M5 straps centred on the core (commit
3786aae). Synthesis ran again because the clock multiplexer's source had
changed, though the partition has none. Stitching now puts a buffer of its
own behind every scan output whose RTL tie left none:

.. code-block:: text

  Scan port scan_out[0]: buffer scan_port_buffer_scan_out_0_ put in
  Scan port scan_out[3]: buffer scan_port_buffer_scan_out_3_ put in

The SRAM clock taps took three tries at the tree, each measured there.

=======  =====================================  ===========================  ================
Try      Tap choice                             SRAM clock against target    Result
=======  =====================================  ===========================  ================
1        within 40 um, else best arrival        -42 to +41 ps, taps 125 to   no buffer near
                                                200 um away for four SRAMs   the grid banks
2        arrival error plus 0.5 ps per um       grid banks +63 to +171 ps    stopped
3        arrival error alone, as in R14, and    -3 to +64 ps                 kept
         40 ps of hold uncertainty at the
         SRAM clock pins for repair
=======  =====================================  ===========================  ================

The grid banks' clock pins sit at the far corner of their pin edge, away
from the logic, so a hard reach found no tree buffer near them, and a
length weight pushed them onto late leaves. The third try keeps R14's tap
choice and lets repair cover the routing error instead, with 40 ps of hold
uncertainty at the six SRAM clock pins (R14 missed by 19.7 ps at FF after a
route that moved the tap's arrival by up to 80 ps). Repair after the tree
found 666 SRAM inputs short of that margin, met setup at +10.1 ps and put
in 7,416 hold buffers, 2.9% of the area it started from (R14: 5,900, 2.3%).

Global routing ended without overflow (M1 to M6 at 24.4% usage). Repair
on the global route took 58 minutes and left setup at +6.6 ps, 3.4 ps
inside the repair margin on 4 endpoints, and hold at +10.0 ps after 140
more hold buffers; the stage took 1 h 17 min (R14: 1 h 27 min). Detailed
routing was not started, since it needs 27 GB and two hours, which the
top's routing held in this session.

.. code-block:: text

  Total          3678016        898913           24.44%             0 /  0 /  0
  final | ... |    6.629 | ... | u_cov.g_slot\[6\].carry_q\[13\]$_DFF_P_/D
  [INFO RSZ-0032] Inserted 140 hold buffers.

Detailed routing then ran on its own (8 threads, 1 h 47 min, peak
29.2 GB) and ended clean in seven rounds:

.. code-block:: text

  [INFO DRT-0199]   Number of violations = 20072.
  [INFO DRT-0199]   Number of violations = 2394.
  [INFO DRT-0199]   Number of violations = 1661.
  [INFO DRT-0199]   Number of violations = 82.
  [INFO DRT-0199]   Number of violations = 9.
  [INFO DRT-0199]   Number of violations = 9.
  [INFO DRT-0199]   Number of violations = 0.

The flow's final report, with the SPEF read for each corner, and the
project's cell-share script on the final database give the following
figures. R14's timing figures are those of its sign-off run, its others
those of its own records.

==========================  ==================  ==================
Item                        R14                 R18
==========================  ==================  ==================
Setup at SS                 +10.1 ps            -3.6 ps (TNS -5.2 ps)
Hold at FF                  -19.7 ps            +0.9 ps
Cells                       78,363              80,546
Hold buffers, cell area     4.25%               5.22% (7,556)
SLVT cells                  22.2%               22.24%
Router violations           0                   0
Mean clock insertion, SS    340.2 ps            373.8 ps
Mean clock insertion, FF    198.1 ps            217.0 ps
==========================  ==================  ==================

The partition's views were written from this database, one corner a
session. The top of R21 was placed with R14's views and took these from
its clock tree on. On the routed netlist
``scripts/netlist_sim.py part-shift`` passed (4 chains of 1,570, 171 s),
and ``scripts/ir_shift.tcl`` gave 0.078% (VDD) in shift and 0.311% in the
stagger slot, against the level's share of 0.5%.
