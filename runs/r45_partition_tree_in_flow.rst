==================================================
R45 Partition tree in the flow, and the top's ECO
==================================================

The tree of R44 went into the flow (commit 3fe8251 and later on the same
line), and the partition was rebuilt on it by make in a build folder that
held R42's stages. Synthesis was reused, since its inputs had not changed
(the top's netlist came out identical to R42's, same SHA-1). The partition
ran from floorplan through detailed routing at 8 threads, 10 for detailed
routing. Make was restarted at the start of detailed routing, after the
top's settings changed, and twice for the ECO changes of section 2. The top's new ECO steps were tried on R42's
top databases at the same time, and are described in section 3.

1 Partition tree, routed
========================

The trim lines of the tree step repeat R44's tree:

::

  Clock trim clock_trim_clk round 0: 6281 registers, 343.3 to 439.5 ps, late mark 439.5 ps, 8 s
  Clock trim clock_trim_clk: 41 delay buffers, registers at 407.1 to 439.5 ps
  Clock trim clock_trim_clk fit sizing round 0: 495 leaves resized, registers at 406.5 to 439.5 ps
  SRAM clock u_grid1.u_macro: 0 delay buffers, 62.2 ps ahead of the median register 419.5 ps
  Clock route trim clock_route_clk round 3: 3 of 7 late buffers resized, registers at 410.7 to 440.5 ps

Global routing gave the same figures as R44 to the tenth of a ps, and
the routed database was measured with ``flow/scripts/clock_arrivals.tcl``
on its extracted SPEF, one corner a session:

::

  Clock arrivals 6_final, spef parasitics, slow, func: 6281 register clock pins, 0 untimed
    spread         32.0 ps  (376.4 to 408.4)
    1st to 99th    27.5 ps  (377.6 to 405.1)
    mean          390.1 ps

The following table gives spread, 1st to 99th percentile and mean
insertion of the partition's registers in ps, SRAM clock pins left out.

=======  ======  ===================  ===================  ===================
Run      Corner  After the tree       After global route   Routed, extracted
=======  ======  ===================  ===================  ===================
R42      SS      n/a                  n/a                  86.6 (sign-off)
R45      SS      33.0, estimated      29.8 / 19.2 / 428.0  32.0 / 27.5 / 390.1
R45      FF      n/a                  20.5 / 16.9 / 238.0  26.1 / 20.7 / 219.4
=======  ======  ===================  ===================  ===================

The spread is inside the partition's 45 ps share at both corners, and
under the 80 ps shift-group limit that groups 0 to 3 missed in R42 at
91.7 ps. The routed base reads -7.0 ps of setup at SS (18 endpoints,
TNS -19.0 ps), +10.6 ps of hold at SS and +2.4 ps at FF, with 76,011
cells besides fill and taps and no router violation. In the SRAM delay
step, the three buffers that R44 reported as one name are
``sram_clock_delay_013369`` to ``_013371``: insert_buffer appends a serial
number, so the names were unique.

2 Partition ECO
===============

The ECO round repaired setup and hold as in R42, and inserted 168 cells
(87 hold buffers), resized 14 and rerouted 341 nets. Detailed routing
first stopped with DRT-1231 on a pin that the round had not touched, and
the second run stalled:

::

  [ERROR DRT-1231] Pin u_interp.g_set\[4\].taps_q\[7\]$_DFF_P_/SE does not have access point
  [INFO DRT-0199]   Number of violations = 1162.
  [INFO DRT-0199]   Number of violations = 699.
  [INFO DRT-0199]   Number of violations = 458.
  [INFO DRT-0199]   Number of violations = 456.      (4th to 64th iteration)
  ECO failed: detailed routing left 456 violations

The 456 were 165 metal spacing, 142 shorts, 123 end-of-line keep-outs and
26 others, on M1 to M6, spread over the whole block. Of the first 200,
187 had no new cell within 0.3 um, and 117 of all involve a clock net
(``cov_clk``, ``clknet_0_*``), mostly against the M1 rails. Two changes to
the ECO script followed. After a stopped run, every net that the round
reroutes loses its wires again, and nets that the report names in a
leftover violation are routed again. The second change ran: the 297
named nets were routed again from 2,029 violations and ended at the same
456. Since the violations lie between nets that the round did not change,
the partition's ECO now routes every signal net again on its guides, as
the flow's own detailed route does (``ECO_FULL_REROUTE``).

With every signal net routed again, the router went from 22,351
violations at its first iteration to none at its seventh, in about 45
minutes at 8 threads:

::

  Round 1 every signal net routed again (77002 nets)
  [INFO DRT-0199]   Number of violations = 22351.   (then 3368, 2232, 82, 7, 7, 0)
  Round 1 router violations 0
  Round 1 after reroute (extracted)
    slow     setup        -2.2         -2.2
    slow     hold         16.5          0.0
    fast     hold          7.5          0.0

The second round inserted 16 cells, resized 2 and routed every signal net
again, to no violation, and the ECO passed in 111 minutes with a peak of
29.8 GB:

::

  Round 2 after reroute (extracted)
    slow     setup         7.8          0.0
    slow     hold         16.0          0.0
    fast     hold          7.5          0.0
  ECO passed

The following table gives the partition's figures before and after, at
SS for setup and FF for hold, in the flow's extraction.

=========================  =============  =============  =============
Figure                     R42 ECO        R45 base       R45 ECO
=========================  =============  =============  =============
Register spread, SS        86.6 ps        32.0 ps        not measured
Setup WNS                  +7.9 ps        -7.0 ps        +7.8 ps
Hold WNS at FF             +8.8 ps        +2.4 ps        +7.5 ps
Cells besides fill, taps   76,820         76,011         76,195
ECO run time               29 min         n/a            111 min
=========================  =============  =============  =============

A full reroute costs about 45 minutes a round against about 20 for the
changed nets alone. The spread of the ECO variant, which the top reads,
was not measured separately.

3 Top ECO steps, tried on R42's top
===================================

Four steps were added to the ECO for the top, each from a miss of R42,
and each tried on R42's top databases. Their routed effect is not yet
measured, since the top has not been rebuilt on the new partition.

Hold in the test modes. In the flow's session both corners are loaded,
and the shift clocks, divided from ``tclk``, take the slow corner's
latency up to their divider at the fast corner as well. On R42's final
top that session read ``ahb_hwdata[19]`` to ``u_regs.profile_q[13]`` as
met, while a session with the shift SDC and the FF views alone read
-0.2 ps, and sign-off read -3.0 ps on its own extraction. Defining the
test modes as extra scenes in one session stopped OpenROAD in
``est::EstimateParasitics::setLayerRC`` (an assertion in
``std::vector::operator[]``), so each mode and corner is judged in an
OpenROAD session of its own after the functional repair, and the
registers that miss get BUFx2 delay cells where their functional setup
slack pays for them. On R42's base before repair these sessions read
-14.4 ps (shift, FF), -17.2 ps (capture, FF), -8.7 ps (capture, SS) and
+2.6 ps (shift, SS).

Setup margin. In both of R42's rounds repair reached +10 ps in its own
timing and lost 23 to 25 ps at extraction, so the top's ECO repairs setup
to 35 ps. On R42's base that repair reached +26.9 ps in its own timing,
by 155 resized cells (139 of them Vt swaps) and 5 buffers.

Slew. The 11 pins over 320 ps at SS drive the coefficient and tag buses
to all four partitions. ``repair_design`` cannot run on the routed
database (RSZ-0074 in a trial round), so each driver within 5% of the
limit takes the next stronger cell of its family, a step a round. On R42's
base that sized 136 inverters and buffers one step (INVx3 to INVx4 and
so on).

Partition clock pins. At global routing R42's partition pins stood +3.6
and -5.9 ps from the core registers' mean (``u_part0``, ``u_part1``;
the others were not measured), yet on the extracted final database
the partitions' registers came 24 to 66 ps after the core registers. The
ECO therefore places each pin on the extracted parasitics so that the
partition's register window lies in the middle of the core registers'
window:

::

  Round 1 core registers 643.8 to 717.9 ps, partition registers 317.9 to 409.6 ps behind the pin, pin target 317.1 ps
  Round 1 partition clock u_part0/clk: +16.9 ps from its target, 0 delay buffers removed, 0 added, +16.9 ps predicted
  Round 1 partition clock u_part1/clk: +50.3 ps from its target, 1 delay buffers removed, 0 added, +10.5 ps predicted

The top's own window of 74.1 ps is set by the egress FIFO's gated
branches (``g_entry[6]``, ``[9]`` and ``[30]``, 700 to 718 ps, against
694 ps for the rest) and by leaves at the south end of the spine
(644 ps). Its core tree's late leaves are now sized again after global
routing, which on R42's global-routed top sized two of those branches'
root buffers (BUFx8 to BUFx10).

4 Partition sign-off run
========================

``signoff run signoff/prx_part.toml -j 6 --record`` ran on the ECO
variant, from the make of this run, beside the top's placement and tree:

::

  SIGNOFF FAIL prx_part (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
  slew/func/SS 21 pins over; worst _084394_/B2 0.3535 ns (at most 0.32), _084393_/A1 0.3535 ns (at most 0.32)
  slew/func/FF 26 pins over; worst _084394_/B2 0.3826 ns (at most 0.32), _084393_/A1 0.3826 ns (at most 0.32)

The pins over the limit are loads of two buffered nets, ``net13015``
(``place13016``, BUFx10, 47 loads) and ``net13017`` (``place13018``,
BUFx2, 16 loads), in every mode. The ECO step that sizes such drivers,
written for the top, is now also given to the partition's ECO, which has
not been run with it. Every other check passed. The following table gives
the partition's recorded figures against R42's.

==========================  ======================  ==========  ==========
Figure                      Limit                   R42         R45
==========================  ======================  ==========  ==========
Clock skew (sign-off)       45 ps share (plan)      86.6 ps     32.4 ps
Port skew                   sign-off rule           n/a         16.0 ps
Clock-pin slew at TT        60 ps                   n/a         35.9 ps
Setup WNS                   0                       +7.9 ps     +7.8 ps
Hold WNS                    0                       +7.4 ps     +7.5 ps
Static IR drop              0.4%                    n/a         0.221%
Slew                        320 ps                  met         353.5 ps
Die area                    36,600 um2              32,529.7    32,529.7
==========================  ======================  ==========  ==========

R42's column takes setup, hold and die area from ``runs/signoff.csv``
and the skew from R42's record. The other R42 figures were not looked up.
The run's ``--record`` rewrote five of the partition's rows in the
checkout's ``runs/signoff.csv`` (setup, hold, cell area, power, wire
length). That change was not committed, so the file keeps the release
run's figures.

5 Open
======

The top started on the new partition's views in the same make. Its tree
step, with the 20 ps window, put 823 delay buffers into the core tree
(463 in R42) and left its registers at 586.2 to 613.9 ps on estimated
wires (543.0 to 590.5 ps in R42). Global routing then stopped in the stock
repair step:

::

  repair_design -verbose -slew_margin 20
  [ERROR EST-0104] inconsistent parasitics state
  Error: global_route.tcl, 121 EST-0104

The cause was not looked into. So the top on the main line does not yet
build past global routing, and none of its new ECO steps has run in the
flow.

The partition's ECO variant fails the slew limit, and the top was not
rebuilt on the new partition. The
flat skew, the shift-group skew and the top's setup, hold and slew stay
as in R42 until it is. Why the router stalled on the changed nets alone
was not found. Most of the leftover violations lay between nets and pins
that the round had not changed, so a difference between the base route's
and the ECO route's view of the existing wiring is suspected but not
shown.
