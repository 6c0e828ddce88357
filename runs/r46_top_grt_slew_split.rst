=====================================================================
R46 Top global routing, the ECO's slew split and the partition's ECO
=====================================================================

The top on the new partition stopped at global routing in R45. This run
found both faults behind that stop, made the ECO split long nets whose
far loads break the slew limit, tried the top's ECO steps in the flow's
script for the first time, and ran the partition's ECO and sign-off run
again. The build folder held R45's stages. Global routing of the top ran
at 8 threads, the partition's ECO at 8 threads and 10 for detailed
routing.

1 Top global routing
====================

The hook ahead of global routing (``flow/scripts/prx_top_grt.tcl``) sizes
up the drivers of gated clock nets whose slew is over the limit. On R45's
tree it swapped one driver in the database after a placement estimate:

::

  Clock slew 77.0 ps on clknet_2_1__leaf_u_egress.g_entry\[4\].result_clk: BUFx4_ASAP7_75t_L to BUFx6f_ASAP7_75t_L
  Upsized 1 drivers of gated clock nets
  repair_design -verbose -slew_margin 20
  [ERROR EST-0104] inconsistent parasitics state

A database edit marks the net's parasitics invalid, and the resizer
refuses to start while any net is so marked. A global-route estimate
leaves the mark, and only the placement estimate clears it. The hook now
estimates again after a swap. R42's tree had needed no swap, which is
why the stage had passed before.

With that, the stock repair inserted 25 buffers in 98 nets, and the
detailed placer could not place one of them:

::

  [INFO DPL-0034] Detailed placement failed on the following 1 instances:
  [INFO DPL-0035]  wire21029
  [ERROR DPL-0036] Detailed placement failed.

``wire21029`` (BUFx12f) stood at (334.7, 186.6) um on the 147 um net from
``place11648`` to ``output538``, in the east channel, whose rows are cut
into pieces 2.1 um wide every 32.5 um. The piece 3.4 um away did not take
it, for a reason not looked into, and the next one lay 31.6 um off, beyond
the placer's default reach of 500 sites (27 um). The hook now gives every legalization of the stage a
reach of 100 um across and 50 um up or down. The stage then passed:

::

  max displacement           30.1 u
  [INFO RSZ-0094] Found 398 endpoints with setup violations.
  [INFO RSZ-0032] Inserted 151 hold buffers.
  Clock route trim clock_route_u_clk_mux_core_u_cell round 2: 0 of 1 late buffers resized, registers at 674.0 to 728.3 ps
  worst slack max 10.4
  worst slack min 8.9

The hold figure is the worst over both corners of the flow's session.
This global route used R45's partition views. Total overflow was 0.

2 Top ECO steps in the flow's script
====================================

The four ECO steps of R45 were tried in one round of the flow's own ECO
script on R42's routed top, copied into a build folder of its own, and
the round was stopped when it reached detailed routing. The first try
stopped in setup repair:

::

  Round 1 partition clock u_part1/clk: +51.1 ps from its target, 1 delay buffers removed, 0 added, +11.3 ps predicted
  repair_timing -setup_margin 35 -hold_margin 10 -repair_tns 100 -setup -verbose
  [ERROR EST-0104] inconsistent parasitics state

The partition clock-pin step takes buffers out and makes new ones in the
database, which marks those nets as in section 1. Reading the SPEF again
after a global-route estimate did not clear the mark, so the step now
runs a placement estimate, then the global-route estimate, and reads the
SPEF again. The changed clock nets carry estimates until the round's
extraction. The round then ran to legalization:

::

  Round 1 before repair (6_final.spef)
    slow     setup       -18.9       -998.1
    slow     hold         -8.7        -14.6
    fast     hold         -7.1        -12.9
  [INFO RSZ-0051] Resized 153 instances: 15 up, 0 up match, 0 down, 138 VT
  [INFO RSZ-0032] Inserted 148 hold buffers.
  Round 1 shift slow hold 11.2 ps
  Round 1 shift fast hold -9.8 ps
  Round 1 capture slow hold -3.3 ps
  Round 1 capture fast hold -12.6 ps
  Round 1 slew repair resized 133 drivers
  ECO slew split: _01726_ (driver 137.6 ps), 1 of 2 loads behind eco_slew_buffer_1_0
  Round 1 cells inserted 290 removed 1 resized 279 moved 0, nets rerouted 840

The test-mode misses are AHB register inputs (``u_regs.profile_q``,
``core_wdata``, ``slot_q``), which took one or two BUFx2 delay cells each.
Detailed routing, extraction and the second round were not run in this
trial. The top's own steps now live in ``flow/scripts/prx_top_eco.tcl``,
which only the top's ECO sources and hashes, so that a change to them
does not rerun the partition's ECO.

3 Slew split in the ECO
=======================

R45's partition failed the slew limit on 21 loads of ``net13015``. Read
on the sign-off parasitics, the net's driver switched fast and its far
loads did not:

::

  place13016/Y slew 42.3 ps (BUFx10_ASAP7_75t_L, 47 loads)
  _084394_/B2 slew 353.5 ps, 100 um away over M2 and M3 (7.1 kohm summed)

Sizing the driver, as the ECO's slew step does, cannot mend such a net.
The ECO now finds nets whose driver's slew is under half the limit while
loads break it, and puts a BUFx4f at the far load nearest the far loads'
centroid, driving every load past half way from the driver's slew to the
limit (a BUFx4f in this run). The buffer is made in the database once incremental routing
watches it, as the port buffers are, and is held from later repair. On
R45's partition base the split took 38 of the 47 loads and legalized
within 0.3 um, and no load broke the limit on global-route estimates
afterwards (probe on the base database, not routed).

4 Partition ECO
===============

The first ECO run with the split (5% margin) routed both rounds with no
violation and then stopped on a variable that the move of the top's steps
had left unset, so it wrote nothing:

::

  ECO slew split: net13015 (driver 54.1 ps), 38 of 47 loads behind eco_slew_buffer_1_0
  Round 1 after reroute (extracted)
    slow     setup        -1.0         -1.0
    fast     hold          7.5          0.0
  ECO slew split: net13036 (driver 110.4 ps), 30 of 42 loads behind eco_slew_buffer_2_0
  Round 2 after reroute (extracted)
    slow     setup         2.5          0.0
    slow     hold         19.6          0.0
    fast     hold          7.7          0.0
  Error: eco.tcl, 734 can't read "test_buffers": no such variable

The second net, ``net13036``, is another select net of the same
multiplexers, whose far loads read 309 ps in the flow. R45 showed that
sign-off's FF extraction reads such loads higher than the flow does
(``_082529_/A1``: 305.6 ps in the flow, 320.2 ps at SS and 343.1 ps at FF
in sign-off), so a margin of 5% on the flow's figure does not hold at FF.
The ECO now repairs slew to 12% under the limit at both levels, and ran
again with that margin and the variable set, in 110.7 minutes with a peak
of 29.8 GB:

::

  ECO slew split: net13015 (driver 54.1 ps), 39 of 47 loads behind eco_slew_buffer_1_0
  ECO slew split: net13036 (driver 110.8 ps), 32 of 42 loads behind eco_slew_buffer_1_1
  Round 1 after reroute (extracted)
    slow     setup        -1.9         -1.9
    fast     hold          7.9          0.0
  ECO slew split: net11340 (driver 47.0 ps), 102 of 129 loads behind eco_slew_buffer_2_0
  ECO slew split: net12676 (driver 110.1 ps), 87 of 105 loads behind eco_slew_buffer_2_1
  Round 2 after reroute (extracted)
    slow     setup        -3.3         -3.3
    slow     hold         20.4          0.0
    fast     hold          7.7          0.0
  ECO passed

The script passes an ECO whose misses are no worse than its base's
(-7.0 ps), and its two rounds were spent. The second round's splits put
the setup miss back, on the mbist background path:

::

     19   16.1   33.9   75.6  746.2 ^ place12677/Y (BUFx10_ASAP7_75t_L)
     87   63.3  251.4  138.5  884.8 ^ eco_slew_buffer_2_1/Y (BUFx4f_ASAP7_75t_R)
     2    9.5   85.5  108.8  993.6 ^ _077842_/Y (OA21x2_ASAP7_75t_R)
                            1189.2   data arrival time

A BUFx4f behind 87 loads switches in 251 ps, and the split buffers are
held from repair. The split buffer is now a BUFx12f at both levels, and
the partition's ECO may take a third round. Neither change has run.

5 Partition sign-off run
========================

``make signoff-part`` ran ``signoff run signoff/prx_part.toml --record``
on the ECO variant:

::

  FAIL  electrical   25 of 26 items passed, 1169 s
        fail pending/*: nothing fails under the pending row prx_part:electrical: remove the row
  FAIL  slack        71 of 72 items passed, 1170 s
        fail setup/mbist/SS: -0.003278 ns (at least 0), bist_bg_q$_DFF_P_/QN to u_cov1.u_macro/wd_in[30]; 1 of 13778 endpoints miss, by 0.003278 ns in all
  SIGNOFF FAIL prx_part (not signed off): 26 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every slew, capacitance and clock-pin limit passed, so the splits mended
R45's slew misses, and the pending row went. The one setup miss is the
path of section 4. Every other check passed, among them DRC on the
command's sample of windows, LVS, IR drop and the gate-level runs, in 38
minutes at 6 jobs. The following table gives the partition's
figures from the sign-off runs, and the cell count from the flow's final
report.

==========================  ======================  ==========  ==========
Figure                      Limit                   R45 ECO     R46 ECO
==========================  ======================  ==========  ==========
Slew, worst load            320 ps                  353.5 ps    met
Setup WNS at SS             0                       +7.8 ps     -3.3 ps
Hold WNS at FF              0                       +7.5 ps     +7.7 ps
Cells besides fill, taps    n/a                     76,195      76,199
Power (sign-off figure)     n/a                     50.66 mW    50.66 mW
==========================  ======================  ==========  ==========

The run's ``--record`` rewrote the partition's rows in the checkout's
``runs/signoff.csv``. That change was not committed, so the file keeps
the release run's figures.

6 Open
======

The top started on the new partition's views from synthesis after the
partition's ECO; it had not reached detailed routing when this record
was written, so the top's routed figures, its ECO in the flow and its
sign-off stay open, with R42's figures in the pending list. The
partition's ECO with the BUFx12f splits and a third round has not run.
Which of the channel's row pieces refused ``wire21029`` was not found.
