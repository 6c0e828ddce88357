==================================
R42 Release run from a clean clone
==================================

``make -k -j3 signoff`` ran in a clean clone of commit 0de70b4 with an
empty build folder, from 20:46 UTC on 2026-12-22. It rebuilt the
partition from synthesis through its ECO variant, rebuilt the top on the
partition's ECO views through its own ECO variant, ran the sign-off
command on each level and ran the project's checks and ``make handoff``
on those databases. The flow ran at 8 threads and detailed routing at 10.
Make ended at 01:43 UTC with ``make: *** [Makefile:68: signoff-top] Error
1``, the top's sign-off verdict, after 4 h 57 min. The
clone's flow scripts are those of commit b7f14b5, since the later commits
changed only records and documents.

The following table gives the stages and their times.

==========================  ==============  ==============
Stage                       prx_part        prx_top
==========================  ==============  ==============
Synthesis                   4 min           2 min
Floorplan and grid          1 min           1 min
Placement                   9 min           7 min
Clock tree and repair       6 min           15 min
Global routing              10 min          11 min
Detailed routing and fill   44 min          32 min
ECO variant                 29 min          49 min
Sign-off run                40 min          59 min
==========================  ==============  ==============

1 Partition
===========

The partition repeated R40 exactly. Its ECO round inserted 383 cells and
resized 5 with no router violation, and the final report reads the same
figures as R40's.

::

  Round 1 before repair (6_final.spef)
    slow     setup         7.4          0.0
    fast     hold         -2.6         -3.9
  Round 1 cells inserted 383 removed 0 resized 5 moved 0, nets rerouted 769
  Round 1 after reroute (extracted)
    slow     setup         7.9          0.0
    slow     hold         19.5          0.0
    fast     hold          8.8          0.0
  ECO passed

The sign-off run (``-j 6 --record``) ended as follows, and its recorded
figures are the same as R40's in ``runs/signoff.csv``.

::

  SIGNOFF PASS prx_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The following table gives the partition's figures from that run.

==========================  ======================  ==========================
Figure                      Limit                   R42
==========================  ======================  ==========================
Setup, worst mode, SS       at least 0              +7.9 ps (func and mbist)
Hold, worst mode, FF        at least 0              +7.4 ps
Port skew, clk at SS        at most 47.15 ps        41.1 ps
Clock-pin slew at TT        at most 60 ps           28.6 ps
Register spread, clk at SS  (figure only)           86.6 ps
Mean clock insertion, SS    (figure only)           378.3 ps
Static drop, VDD and VSS    at most 0.4%            0.223%, 0.216%
Power, workload at TT       (figure only)           50.85 mW
Cells, SLVT share           at most 35%             76,820 cells, 27.5%
==========================  ======================  ==========================

``signoff run signoff/prx_part.toml --release`` ran on the same database
with the lock in place: ``SIGNOFF PASS prx_part: 29 passed``, with the lock and the record compared.

The partition's drop maps were made on the release database with the
project's scripts at 1.25 times power, where the level's share is 0.5%.

=========  ========  ===========  ===========  ==================================
Case       Power     VDD          VSS          Maps
=========  ========  ===========  ===========  ==================================
Shift      11.2 mW   0.032%       0.040%       ``ir_r42_part_shift_VDD.png``, ``_VSS``
Stagger    44.8 mW   0.128%       0.158%       ``ir_r42_part_stagger_VDD.png``, ``_VSS``
Func       41.2 mW   0.344%       0.313%       ``ir_r42_part_func_VDD.png``, ``_VSS``
=========  ========  ===========  ===========  ==================================

The functional case is a map, not a verdict, because the sign-off
command's ir check judges the functional workload at 1.0 times, which
read 0.223% and 0.216% against 0.4% in this run.

2 Top
=====

The top routed with no violation. Its ECO variant took two rounds and
ended with setup still missed at SS.

::

  Round 1 before repair (6_final.spef)
    slow     setup       -18.9       -998.1
    slow     hold         -8.7        -14.6
    fast     hold         -7.1        -12.9
  Round 1 cells inserted 150 removed 0 resized 21 moved 0, nets rerouted 304
  Round 1 after reroute (extracted)
    slow     setup       -15.1       -372.4
  Round 2 cells inserted 3 removed 0 resized 5 moved 0, nets rerouted 8
  Round 2 after reroute (extracted)
    slow     setup       -13.2       -312.1
    slow     hold         10.4          0.0
    fast     hold         10.0          0.0
  ECO passed

In each round the repair's own figure reached +10 ps on the 10 ps margin
(``u_solver.diag[0][7]`` last), and extraction after the reroute read
25 ps (round 1) and 23 ps (round 2) less. The stage passes a variant that
is better than its base, so the sign-off run took the -13.2 ps database.
The worst path runs from ``u_solver.s4_shift[0]`` through ``place12428``
(BUFx10, 75 loads, 50.2 fF) and takes 121.6 ps in the next gate
(``_54137_``, OA211x2, 12.1 um east and 2.4 um south of the buffer). That path was not traced
further. R41 closed the same stage in one round on R37's top, whose
database differed from this one by the partition views of R40.

The sign-off run (``-j 6 --record``) ended as follows.

::

  FAIL  electrical   21 of 25 items passed, 442 s
          fail slew/func/SS: 11 pins over; worst _36950_/Y 0.3527 ns (at most 0.32), _36938_/Y 0.351 ns (at most 0.32)
  FAIL  slack        68 of 72 items passed, 446 s
          fail setup/func/SS: -0.013227 ns (at least 0), u_solver.s4_shift[0]$_DFF_P_/QN to u_solver.slot_im[1][20]$_DFFE_PP_/D; 58 of 8494 endpoints miss, by 0.3121 ns in all
          fail hold/shift/FF: -0.003029 ns (at least 0), ahb_hwdata[19] to u_regs.profile_q[13]$_SDFFE_PN0P_/D; 3 of 15132 endpoints miss, by 0.005615 ns in all
  PASS  drc          3 of 3 items passed, 3475 s
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF FAIL prx_top (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The slew misses come in all four modes at SS on the same 11 pins, and the
flow's final report of the variant lists the same pins (``_36950_/Y``
352.7 ps against 320 ps). The ECO stage repairs timing only, not slew.
The hold misses in shift and capture lie on one AHB data input
(``ahb_hwdata[19]`` to ``u_regs.profile_q[13]``). The ECO's own timing,
on the flow's constraints, read +10.0 ps of hold at FF, so those
constraints do not time this path as the shift mode does. That was not
looked into further. Every other check passed,
among them the bench (17 of 17), gate-level runs (24 of 24), coverage
(99.13% lines, 97.68% branches), mutants (30 of 30, control 20 of 20),
equivalence, crossings, clocks (port skew 23.9 ps at SS against 47.15 ps,
clock-pin slew 43.3 ps at TT), the drc deck, LVS and static drop. The
deck ran on 327 of the die's 1,634 windows, the command's own sample
(``note: the deck ran on 327 of the die's 1634 windows; --seed draws
others``), with the SRAMs fakeram7_128x64 and fakeram_256x64 taken as
their LEF pins. The partition's deck ran on 73 of its 361 windows.

The following table gives the top's figures from that run.

==========================  ======================  ==========================
Figure                      Limit                   R42
==========================  ======================  ==========================
Setup, func and mbist, SS   at least 0              -13.2 ps (58 endpoints)
Hold, shift, capture, FF    at least 0              -3.0 ps (3 endpoints)
Slew at SS                  at most 320 ps          352.7 ps (11 pins)
Static drop, VDD and VSS    at most 2.0%            1.331%, 1.304%
Die                         at most 160,000 um2     159,535.5 um2
Power, workload at TT       (figure only)           240.9 mW
Cells, SLVT share           at most 35%             44,825 cells, 8.26%
==========================  ======================  ==========================

The block's utilization, measured by ``flow/check_floorplan.py`` on both
levels' final databases, is 54.35% (85,052.8 um2 of cells and SRAMs over
156,484.2 um2 of core). On final databases that script's placement
checks (keep-outs in front of the SRAMs' pins, the chain map) have
nothing to read and failed, so only its area line is used here.

A trial third round on the variant, with ``repair_design`` ahead of the
timing repair, stopped at once with RSZ-0074 (a global route that reached
4 of 5 pins of net ``_01178_``). It is not in the flow.

2.1 Project checks on the release databases
-------------------------------------------

``scripts/netlist_sim.py all`` passed on both levels' final netlists in
842 s: all 16 chains shifted their 1,984 or 1,985 bits with the stagger,
with no wrong bit, and the BIST run and the BIST run with a stuck bit
ended ``BENCH PASS`` within 2,879 cycles.

The drop maps of both levels, at 1.25 times power, are as follows. The
level's share is 0.5% at the partition and 2.5% at the top.

=======  ========  ========  ===========  ===========  ==================================
Level    Case      Power     VDD          VSS          Maps
=======  ========  ========  ===========  ===========  ==================================
Top      Shift     50.5 mW   0.178%       0.189%       ``ir_r42_top_shift_VDD.png``, ``_VSS``
Top      Stagger   57.3 mW   0.568%       0.565%       ``ir_r42_top_stagger_VDD.png``, ``_VSS``
Top      Func      178.2 mW  0.681%       0.729%       ``ir_r42_top_func_VDD.png``, ``_VSS``
=======  ========  ========  ===========  ===========  ==================================

``scripts/flat_checks.py`` did not run under make, whose flat-checks
target follows the top's sign-off run. It was run by hand on the same
databases and the sign-off run's parasitics. Its cell shares passed:
hold buffers 4.63% of cell area at the partition and 8.87% at the top
(7,422 buffers), SLVT 27.46% and 8.26% of cells. Its timing sessions ended ``flat_checks: FAIL, 5 of 9 sessions failed``
and gave the following (the sessions at FF judge hold only).

=======  ======  =========  ========  ========================  ==========================
Mode     Corner  Setup      Hold      Skew, clk both levels     Skew, shift groups 0 to 3, 4
=======  ======  =========  ========  ========================  ==========================
func     SS      -13.2 ps   +12.8 ps  144.2 ps (limit 100)      n/a
func     FF      n/a        +0.1 ps   97.7 ps                   n/a
shift    SS      +880.9 ps  -1.2 ps   n/a                       91.7 ps (limit 80), 74.0 ps
shift    FF      n/a        -0.7 ps   n/a                       44.2 ps, 47.5 ps
capture  SS      +880.9 ps  +1.5 ps   n/a                       n/a
mbist    SS      -13.2 ps   +12.8 ps  n/a                       n/a
capture  FF      n/a        -3.2 ps   n/a                       n/a
mbist    FF      n/a        +0.1 ps   n/a                       n/a
=======  ======  =========  ========  ========================  ==========================

Every crossing into and out of the four partitions met at SS, the
closest being +37.2 ps of setup out of ``u_part1`` and +40.2 ps of hold
into it. The clock over both levels arrives from 643.8 to 788.1 ps at SS. A
partition's own registers spread over 91.7 ps of that (86.6 ps in its
sign-off run), which alone misses the shift groups' 80 ps, and the rest
lies between the top's registers and the partitions'. The partition's
tree is the first cause of both skew misses (R38, R43, R44).

3 Hand-off views
================

``make handoff`` wrote 26 views from both levels' ECO variants and read
each back (LEF and Liberty into OpenROAD, each mode's SDC with the netlist,
Liberty and SPEF of each corner into OpenSTA with no unconstrained
endpoint, and the top's GDS against the partition's). Its manifest check
ended ``handoff_check manifest: PASS, 0 of 26 items failed``. The manifest
names commit 0de70b4 for both levels, and "unnamed" as their run, since
the run name is given only on make's command line. The following table
gives the files and their sizes in bytes.

==========================  ===========  ==========================  ===========
prx_part                    Bytes        prx_top                     Bytes
==========================  ===========  ==========================  ===========
``prx_part.gds``            106,729,832  ``prx_top.gds``             181,770,040
``prx_part.lef``                 92,775  ``prx_top.lef``                 136,576
``prx_part.v``                8,840,530  ``prx_top.v``                 5,324,717
``prx_part_FF.lib``             787,210  ``prx_top_FF.lib``              707,910
``prx_part_FF.spef``        126,896,444  ``prx_top_FF.spef``          77,058,129
``prx_part_SS.lib``             788,478  ``prx_top_SS.lib``              710,339
``prx_part_SS.spef``        126,896,444  ``prx_top_SS.spef``          77,058,129
``prx_part_TT.lib``             787,777  ``prx_top_TT.lib``              708,473
``prx_part_TT.spef``        126,896,444  ``prx_top_TT.spef``          77,058,129
``prx_part_capture.sdc``        685,257  ``prx_top_capture.sdc``         843,871
``prx_part_func.sdc``           683,511  ``prx_top_func.sdc``            838,126
``prx_part_mbist.sdc``          683,511  ``prx_top_mbist.sdc``           838,126
``prx_part_shift.sdc``          680,698  ``prx_top_shift.sdc``           845,314
==========================  ===========  ==========================  ===========

The top's GDS holds the four partitions' layout, merged with their via
cells renamed, so that it stands alone.

4 Chain map and release runs
============================

``scripts/chain_map.py --top-run R42 --part-run R42`` traced the 16
chains through both final netlists (31,758 flip-flops, 16 crossings from
group 4 into a partition's group), found them in agreement with the scan
maps in order, length and polarity, and wrote section 3 of the scan and
memory test description with the crossings' setup and hold at SS and FF
from the sign-off run's parasitics.
It ended ``chain_map: PASS, 570 s``. The closest crossing has +1,106.7 ps
of setup at SS (chain 3), and hold at every crossing is above 2 ns, so no
crossing needs a lockup latch.

``signoff run signoff/prx_top.toml --release`` was started on the same
top database after its whole run.
When this record was written, that run had not ended. It had failed
``electrical`` and ``slack`` on the same items as the whole run, with
every other check it had reached passed, and the drc deck was still
running. Its last line is not part of this record.

5 Not run or open
=================

The top is not signed off, for setup, hold in the shift and capture modes
and slew, and the skew over both levels and in shift groups 0 to 3 is
missed (``signoff/pending``). The mbist mode's power was not measured.
Timing through the SRAMs rests on their typical-only views and is an
estimate. Equivalence passed at both levels but is not a full proof: 1 of
20,259 compare points in the partition (``u_cov.mean_carry_q[33]``) and 2
of 22,123 in the top (``u_solver.sinr_base[43]``,
``u_solver.u_recip.operand[43]``) rest on 20,000 random cycles. The partition tree of R44, which brings the partition's spread
inside its share at global routing, is not in this release.
