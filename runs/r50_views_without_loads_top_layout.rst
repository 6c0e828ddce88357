===================================================================
R50 Partition views without output loads; top laid out on them
===================================================================

This run wrote the partition's timing views again with the view script of
commit 4082ae4, repeated the partition's ECO and sign-off run on the main
line, and laid the top out again from its synthesis netlist on the new
views, with the gated clock step in its ECO. The build folder held R48's
partition base and R49's top synthesis. The partition's ECO ran at 8
threads alone; the top ran at 8 threads (10 for the base's detailed
routing) beside the partition's sign-off run at 4 jobs.

1 Partition views
=================

R49's flat checks found hold at FF of -11.1 ps on the crossing from
``u_part2/u_pctrl.slv_rdata[27]`` into ``u_solver.rdata_q[283]``, where the
top's sign-off run, on the partition's views, read +3.7 ps. The same path
read on R49's routed top with the fast view (``report_checks`` in
OpenROAD, FF libraries, sign-off's FF extraction, ``prx_top_func.sdc``)
and in the flat report:

::

                                view of R48         flat (R49)
  u_part2/clk                   190.5 ps            190.5 ps
  clk to u_part2 output         262.7 ps (arc)      247.8 ps (cells)
  data at rdata_q[283]/D        453.4 ps            438.5 ps
  slack                         +3.7 ps             -11.1 ps

The arc in the fast view read 276.8 ps at 1.44 fF, which the top's early
derate of 0.95 took to 262.7 ps. In a session on the partition's ECO
database the path's late arrival with no derate and the SDC's 10 fF on the
output was 274.9 ps, and 264.4 ps at 1.44 fF. write_timing_model builds
each clock-to-output table from the arrival of the last timing update plus
the driver's delay change along the load axis. The view script had timed
every register clock pin for its insertion figures before it wrote the
view, under the SDC's ``set_load 10`` on every output, so every table
carried the 10 fF drive besides its own load axis (12.4 ps here). A view
written in the same session with ``set_timing_derate -late 2.0`` was
byte for byte the same, so write_timing_model also sets the derates aside.

The view script now leaves ``set_load`` out of the view's SDC, as it did
``set_driving_cell``. The new fast view reads 264.37 ps at 1.44 fF on
this arc. On R49's routed top it put the crossing at -8.1 ps, 3.0 ps above
flat timing. The arc is the late path with each pin at its greater
capacitance; the rest of the difference has not been read.

2 Partition
===========

The partition's ECO ran again, since its stamp held the ECO script of
commits 21d4628 and d926036. It ran one round in 58.5 minutes (28.71 GB)
and ended as R48's did::

  Round 1 after reroute (extracted)
    slow     setup         0.4          0.0
    fast     hold          7.8          0.0

Its views were then written by the new script. The sign-off run on the
ECO database (``signoff run signoff/prx_part.toml -j 4 --record``, 72
minutes, beside the top's flow) ended with::

  SIGNOFF PASS prx_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +0.4 ps at SS and hold +7.8 ps at FF in func and mbist, shift
and capture setup +1119.0 ps and hold +7.8 ps at FF, clock-pin slew
35.7 ps, drop 0.221%. ``runs/signoff.csv`` was restored after the run, so
that it keeps release 1.0's figures.

3 Top flow
==========

The top ran from its synthesis netlist of R49 (36,193 cells in the
sign-off run's count) on the new views, at commit 4082ae4:

::

  clock tree    setup repair from -77.4 ps to +10.2 ps in the stage's own timing;
                8,413 hold buffers (7,497 in R49); 31 min
  global route  no overflow; 715 hold buffers (351 in R49); 6 gated
                drivers sized up on placement estimates; setup -25.7 ps,
                hold +8.9 ps (R49: -40.8 ps, +9.4 ps); 19 min
  detailed      0 violations, 37 min, 24.4 GB
  base, extracted by the flow
    slow     setup       -21.6       -129.1
    slow     hold        -17.1       -536.0
    fast     hold         -6.9       -106.1

The ECO (one round, hold to 15 ps) sized up 61 gated clock drivers in
three passes on the flow's extraction. Three nets stayed over 65 ps at
SS: ``g_entry[22].tag_clk`` at 106.1 ps and ``g_entry[21].tag_clk`` at
66.2 ps behind BUFx16f, and ``g_entry[0].tag_clk`` at 72.0 ps behind a
BUFx5, which the step's size list does not hold. The leaf driver of
``g_entry[22].tag_clk`` stands at (201.3, 274.6) um, 22 um west of its 12
registers, which span 11 by 26 um. The ECO then moved one partition clock
pin (u_part1, +36.8 ps from its target), added 43 test-mode delay cells,
resized 186 drivers for slew and split 5 nets, and routed every signal net
again with 0 violations. It took 53.8 minutes (25.38 GB)::

  Round 1 after reroute (extracted)
    slow     setup        19.0          0.0
    slow     hold          6.7          0.0
    fast     setup       232.5          0.0
    fast     hold          2.8          0.0

The final report counts 53,045 cells (6,849.2 um2), 8.9% SLVT, and 0
router violations. The routed top is ``runs/r50_prx_top_route.png`` (the
final report's picture, scaled to 600 pixels).

4 Top sign-off run
==================

``signoff run signoff/prx_top.toml -j 12 --record`` on the ECO database
took 38 minutes and ended with::

  SIGNOFF FAIL prx_top (not signed off): 24 passed; failed: routing, drc, levels; open: clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

- slack: 72 of 72 passed. Setup +19.0 ps at SS in func and mbist, hold
  +9.7 ps at FF in func and mbist and +3.0 ps at FF in shift and capture.
- clocks (open): clock-pin slew at TT 63.9 ps on 5 of 6,868 pins, worst
  ``u_egress.g_entry[4].tag_q[17]/CLK`` (R49: 82.3 ps on 71 pins). The
  nets of the other four pins have not been read, nor whether they are
  the three that section 3 names.
- electrical (open): slew 339.8 ps at SS on ``eco_slew_buffer_1_3/A``, one
  pin, against 320 ps; R49's 695.4 ps on a split clock net is gone.
- routing (fail): one M3 corner-spacing violation between ``_03759_`` and
  ``net10134`` at (233.99, 254.67) um, which the router's own count of 0
  did not show. drc (fail): the deck's M3.S.6 at the same place, on 327
  of 1,634 windows.
- levels (fail): the partition's new sign-off run passes, so the pending
  row for it has nothing under it and is removed.
- Passed among others: lvs, gatesim 24 of 24, mutants, crossings 13 of
  13, ir 1.328%, port skew 46.0 ps against 47.15 ps.

``runs/signoff.csv`` was restored after the run.

5 Project checks
================

``scripts/netlist_sim.py all``: PASS, 686 s, every chain and both BIST runs.

``scripts/flat_checks.py``, as two processes side by side (func and shift
with the cell shares; capture and mbist with ``--no-cells --out
build/flat_b``), every session within its time:

::

  func     SS  setup +5.0 ps, hold +12.0 ps; clk over both levels 100.2 ps (FAIL, < 100)
  func     FF  hold +6.5 ps; clk over both levels 60.2 ps
  shift    SS  hold +6.7 ps; groups 0 to 3 31.6 ps; group 4 (top) 100.2 ps (FAIL, < 80)
  shift    FF  hold +3.0 ps; groups 0 to 3 26.1 ps; group 4 42.2 ps
  capture  SS  hold +6.7 ps          capture  FF  hold +3.0 ps
  mbist    SS  setup +5.0 ps, hold +12.0 ps   mbist  FF  hold +6.5 ps
  crossings out of the partitions at FF: +6.5 ps (u_part2), +8.4 ps (u_part0)
  cells    top hold cell area 11.72% (FAIL, < 10%), 11,016 cells, 43 of
           them the ECO's test-mode cells; partition 4.11%;
           SLVT 8.87% (top), 27.71% (partition)

Flat timing now meets setup and hold in all four modes at both corners.
The top's registers spread from 686.7 to 787.0 ps at SS, against 72.6 ps
of group 4 in R49. The ECO sized up 61 gated clock drivers, which brings
their registers' clocks earlier; whether they are the spread's early end
was not read. The hold cells grew from 8,146 to
11,016. The tree and global-route repairs put in 1,280 more hold buffers
than in R49, on views whose clock-to-output arcs read earlier (12.4 ps on
the arc of section 1); where those buffers stand has not been counted.

6 Not run
=========

The hand-off views, ``make ir`` and the chain map on these databases. The
routing violation has not been mended. No ECO has rebalanced the top's
registers after the gated drivers' sizing.
