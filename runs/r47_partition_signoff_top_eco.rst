=====================================================================
R47 Partition signed off on the main line; the top's ECO on its views
=====================================================================

This run took the partition's ECO with the settings of commit d4dd72a
(split buffers of BUFx12f, up to three rounds), ran the partition's
sign-off command on it, and rebuilt the top from its floorplan on the
new partition views through routing and the top's ECO. The build folder
held R46's partition stages up to the base's routing. The partition's
ECO ran at 8 threads (10 for detailed routing), the sign-off runs at 4
jobs, the top at 8 threads beside the sign-off runs.

1 Partition ECO
===============

``make prx_part-eco prx_part-eco-final-report`` ran one round in 57.5
minutes with a peak of 28.7 GB (``6_eco.rpt``):

::

  Round 1 before repair (6_final.spef)
    corner   check      wns_ps       tns_ps
    slow     setup        -7.0        -19.0
    fast     hold          2.4          0.0
  ECO slew split: net13015 (driver 54.1 ps), 39 of 47 loads behind eco_slew_buffer_1_0
  ECO slew split: net13036 (driver 110.8 ps), 32 of 42 loads behind eco_slew_buffer_1_1
  Round 1 cells inserted 170 removed 0 resized 14 moved 0, nets rerouted 345
  Round 1 every signal net routed again (77004 nets)
  Round 1 router violations 0
  Round 1 after reroute (extracted)
    slow     setup         0.4          0.0
    slow     hold         17.2          0.0
    fast     setup       301.0          0.0
    fast     hold          7.8          0.0
  ECO passed

The two splits are R46's first-round splits, now with a BUFx12f. The
round met timing on its extraction, so the ECO stopped there and R46's
second-round splits (``net11340``, ``net12676``) were not made. The
script ends its rounds on timing and the test-mode buffers only: it
does not judge slew after the reroute. Here the sign-off run below
found every slew limit met, but the stop condition is a weakness of the
script, not a check.

2 Partition sign-off run
========================

``make JOBS=4 signoff-part`` ran ``signoff run signoff/prx_part.toml
--record`` on the ECO variant. The first run failed only on the
pending list:

::

  FAIL  slack        72 of 73 items passed, 1794 s
        fail pending/*: nothing fails under the pending row prx_part:slack: remove the row
  SIGNOFF FAIL prx_part (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

The row went, and the same command ran again whole, in 60.6 minutes with
a peak of 9.0 GB:

::

  PASS  electrical   25 of 25 items passed, 1110 s
  PASS  slack        72 of 72 items passed, 1111 s
  PASS  ir           2 of 2 items passed, 2733 s
  PASS  gatesim      24 of 24 items passed, 3337 s
  PASS  drc          3 of 3 items passed, 3453 s
        note: the deck ran on 73 of the die's 361 windows; --seed draws others
  PASS  mutants      2 of 2 items passed, 3620 s
  figures: bench_slot_cycles=1.3709e+05 bench_latency_cycles=17 synth_cells=69077 die_area_um2=32530 core_area_um2=32141 cell_area_um2=10176 wire_length_um=5.2845e+05 power_mw=50.659 period_ns=0.943 setup_slack_ns=0.00037 hold_slack_ns=0.007771 timed_endpoints=55826 exceptions=12 excepted_endpoints=0
  SIGNOFF PASS prx_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst setup path, at +0.4 ps at SS in func and mbist, runs from
``u_cov.even`` to ``u_cov.g_slot[0].sum_q[23]``. The worst slew is
308.7 ps at SS (``u_cov.acc_q[7][12]$_DFF_P_/SI``) and 307.3 ps at FF
(``_076858_/B``), against 320 ps. The drop is 0.22% on both rails. The
deck ran on the command's sample of 73 of 361 windows; the rest were not
run. The one surviving mutant is the equivalent one of the pending list.

==========================  ======================  ==========  ==========
Figure                      Limit                   R46 ECO     R47 ECO
==========================  ======================  ==========  ==========
Setup WNS at SS             0                       -3.3 ps     +0.4 ps
Hold WNS at FF              0                       +7.7 ps     +7.8 ps
Slew, worst load            320 ps                  met         308.7 ps
Static drop (sign-off)      0.4%                    n/a         0.22%
Cells besides fill, taps    n/a                     76,199      76,181
Power (sign-off figure)     n/a                     50.66 mW    50.66 mW
==========================  ======================  ==========  ==========

The cell count comes from the flow's final report (``6_report.json``,
every instance besides fill and tap cells, the six SRAMs included). The
setup margin of +0.4 ps is thin; the worst path touches no SRAM, while
paths that do rest on the SRAMs' typical-only views and are estimates. Flat
timing over both levels has not been run on this partition. The runs'
``--record`` rewrote the partition's rows in the checkout's
``runs/signoff.csv``; that change was not committed, so the file keeps
the release run's figures.

3 Top on the new partition
==========================

``make prx_top-eco prx_top-eco-final-report`` rebuilt the top from its
floorplan on the partition views of section 1. Global routing ended at
setup -0.0 ps and hold +5.2 ps (the worst over both corners of the
flow's session), and detailed routing ended with no violation after 35
minutes. Extracted by the flow, the routed base reads:

::

  Round 1 before repair (6_final.spef)
    corner   check      wns_ps       tns_ps
    slow     setup       -29.7       -860.2
    slow     hold          4.6          0.0
    fast     setup       138.7          0.0
    fast     hold         -9.1        -17.0
  Round 1 core registers 627.5 to 684.7 ps, partition registers 329.3 to 360.4 ps behind the pin, pin target 311.3 ps

The partition's registers lie 31.1 ps apart behind its clock pin, where
R42's spread over 86.6 ps in its sign-off run. A window over both levels
was not measured. The partition pins of the base were 9.6 to 36.9 ps from
their target, and the window of 627.5 to 684.7 ps (57.2 ps) is a
projection that puts every pin at its target of 311.3 ps. The flat checks,
which judge the window on the sign-off parasitics, have not run on it.

The first ECO round moved two partition clock pins by one delay buffer,
repaired setup to a margin of 35 ps (247 cells resized, 12 buffers, 2
clones; the repair's own figure ended at -19.6 ps against that margin),
put in 336 hold buffers, and judged hold in the test modes one corner a
session:

::

  Round 1 shift slow hold 21.5 ps
  Round 1 shift fast hold 4.1 ps
  Round 1 capture slow hold 10.6 ps
  Round 1 capture fast hold -18.0 ps
  Round 1 test-mode hold buffers 814
  Round 1 slew repair resized 202 drivers
  Round 1 slew split 4 nets
  Round 1 cells inserted 1168 removed 2 resized 425 moved 0, nets rerouted 2496

The capture misses at FF lie on inputs that the AHB port, the
through-bus and the ingress stream feed (``u_regs.core_wdata``,
``u_regs.profile_q``, ``u_thru.stage1_q``, ``u_ingress.edge_q``), up to
-18.0 ps, and took two or three delay cells each. Detailed routing of the
round stopped once on a pin without an access point
(``u_solver.mean[37]$_DFFE_PP_/SE``, DRT-1231); the script removed that
net's wires and routed again, and the router then left 509 violations,
whose 402 nets the script routed again.
The router did not converge:

::

  [INFO DRT-0199]   Number of violations = 9384.
  [INFO DRT-0199]   Number of violations = 1057.
  [INFO DRT-0199]   Number of violations = 890.
  [INFO DRT-0199]   Number of violations = 518.
  [INFO DRT-0199]   Number of violations = 509.
  ... (509 in every later iteration)
  Round 1 router violations 509, 402 nets routed again
  ECO: pin u_egress.g_entry\[5\].tag_q\[3\]$_DFF_P_/SI without access point, wires of net16666 removed
  Round 1 router violations 659, 425 nets routed again

The second retry started from 3,470 violations and was stopped, since it
followed the same pattern and the script fails a round with any
violation left. In the router's report after the first retry, 236 of the
659 are metal spacing, 179 shorts (99 of them against VDD, 75 against
VSS) and 136 end-of-line keep-outs, 297 on M2 and 163 on M3. They lie
between x = 180 and 240 um, in the spine, where the round put most of
its 1,168 new cells: the test-mode delay cells of the AHB, through-bus
and ingress registers and the 336 hold buffers. It is the stall that the
partition's ECO met after R45 (456 violations, unchanged from the 4th
iteration), which routing every signal net again cured there. The top's
ECO now does the same (``ECO_FULL_REROUTE=1``), at the cost of a whole
detailed route per round (35 minutes for the base). That run was started
on the same base. Its first round made the same changes as before, and
routing every signal net again ended with no violation:

::

  Round 1 every signal net routed again (45557 nets)
  Round 1 router violations 0
  Round 1 after reroute (extracted)
    corner   check      wns_ps       tns_ps
    slow     setup       -22.1       -652.6
    slow     hold          7.2          0.0
    fast     setup       108.0          0.0
    fast     hold          5.7          0.0

Hold now passes at both corners in the flow's session, and the test
modes in round 2's own sessions read shift +18.6 ps (SS) and +3.7 ps
(FF), capture +11.4 ps (SS) and +4.3 ps (FF) before their 10 new delay
cells. Setup does not close. Its repair ended both rounds short of zero
on its own timing, not only after the reroute:

::

  final |  0 | 247 | 12 | 2 | 41 | +0.0% | -19.580 | -25904.8 | -590.2 | 82 | u_egress.m_axis_tdata\[28\]$_SDFFCE_PP0P_/D   (round 1)
  final |  0 |  36 |  4 | 1 | 32 | +0.0% | -16.836 | -25866.4 | -479.2 | 82 | u_egress.m_axis_tdata\[28\]$_SDFFCE_PP0P_/D   (round 2)
  [WARNING RSZ-0062] Unable to repair all setup violations.

The worst endpoint is the egress output register ``m_axis_tdata[28]``,
with 82 endpoints missing in the repair's view. The path itself has not
been read yet. Round 2 was routing when this record was written, so the
ECO variant's final figures and the top's sign-off run are not in it.

4 Open
======

- The top's ECO with every net routed again, its final report and the
  top's sign-off run on R47's partition. Setup stays at -22.1 ps at SS
  after its first round, and the repair cannot close it: the egress
  output path ending at ``u_egress.m_axis_tdata[28]`` is to be read and
  fixed at its cause.
- The 814 test-mode delay cells of the first round. The capture mode
  times every functional input against ``sclk4`` at its registers' mean
  arrival with a minimum delay of 0 ps, so each input register that
  the tree clocks late needs delay. A tree that clocks the input
  registers at or before that mean would need none; that has not been
  tried. Their share of the top's cell area has not been measured.
- The ECO's rounds end without judging slew after the reroute.
