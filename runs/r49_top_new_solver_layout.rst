=================================================================
R49 Top laid out on the new weight solver; egress enable restored
=================================================================

This run laid the top out again on the main line's RTL, whose weight
solver changed in R48, over the partition views of R48 (the partition's
ECO variant, written one corner a session). The build folder held R48's
partition and the top's synthesis of R48. The top ran at 8 threads (10
for the base's detailed routing, 8 in the ECO), beside ``make function``
at 4 jobs and, in its ECO and sign-off run, two CI runs on clean clones.

1 Egress output register
========================

The top's placement on the new solver, read with ideal clocks and
placement parasitics at SS (``report_checks`` on ``3_place.odb``), missed
setup on every egress output register:

::

  Startpoint: m_axis_tready (input port clocked by clk)
  Endpoint: u_egress.m_axis_tdata[28]$_SDFFCE_PP0P_
    380.0  380.0 ^ input external delay
     19.0  399.0 ^ m_axis_tready (in)
     ...   588.9 ^ _40801_/Y (OR2x2_ASAP7_75t_SL)
     43.1  632.1 ^ _43483_/Y (OA211x2_ASAP7_75t_R)
     27.2  659.4 ^ _43484_/Y (AND4x1_ASAP7_75t_SL)
     56.6  716.1 ^ _43494_/Y (AND5x1_ASAP7_75t_R)
     20.5  736.6 v _43495_/Y (INVx1_ASAP7_75t_R)
     42.8  779.5 v _43496_/Y (OR4x1_ASAP7_75t_SL)
     ...   944.9 ^ u_egress.m_axis_tdata[28]$_SDFFCE_PP0P_/D
    -68.8   slack (VIOLATED)
  worst: u_egress.m_axis_tdata[36] -123.8 ps; plain enable registers
  (m_axis_tdata[56], $_DFFE_PP_) -61.5 ps; u_egress.complete_q[3] -72.0 ps

Synthesis had turned the zeroing of reference and erased results into a
synchronous reset of the 44 result bits (``$_SDFFCE_PP0P_``) and merged
that reset and the enable, which follows ``m_axis_tready``, into the
leaves of the 32-entry read tree. The late input then started a chain of
six gates after its crossing of the east channel, and the clock tree
stage's repair stalled at -103 ps on ``m_axis_tdata[35]``. That run was
stopped. This is the egress path that R47's ECO could not close
(``m_axis_tdata[28]``, -19.6 ps in the repair's own timing).

The read tree's outputs and the next output word are now kept nets
(``prx_egress.sv``), the zeroing is a mask, and the completed count is
selected between its values with and without a word taken. Yosys
``equiv_make``, ``equiv_simple -seq 2`` and ``equiv_induct -seq 2`` of the
old and new ``prx_egress`` proved all 4,762 equivalence points (a one-off
proof, not in the repository). ``make function`` on the new RTL:

::

  PASS  bench        17 of 17 items passed, 566 s
  PASS  coverage     3 of 3 items passed (lines 99.253 %, branches 97.919 %)
  PASS  mutants      2 of 2 items passed (30 of 30, 20 of 20)
  figures: bench_slot_cycles=137088 bench_latency_cycles=17

The flow's synthesis report (``synth_stat.txt``) gives 36,200 cells
(6,630.1 um2), 143 more than R48's 36,057; the sign-off run counts 36,193
(``synth_cells``). Placed again, the egress registers had +25.2 ps
(``m_axis_tdata[16]`` worst) and the worst endpoints were the solver's
``s1_y0[11]`` (-32.9 ps, from the instruction decode through the operand
select) and the ingress credit count (``credit_q[4]``, -12.9 ps, from
``s_axis_tvalid``).

2 Top flow
==========

The clock tree stage's setup repair went from -98.2 ps
(``u_ingress.credit_q[4]``, with the tree's latencies) to +11.2 ps, and
its hold repair put in 7,497 buffers. Global routing ended with no
overflow; its repair added 351 hold buffers, and after the routed clock
trim the flow's session, with both corners loaded, read setup -40.8 ps
and hold +9.4 ps. Detailed routing took 37 minutes (24.5 GB) and ended
with 0 violations. Extracted by the flow, the routed base reads:

::

  Round 1 before repair (6_final.spef)
    corner   check      wns_ps       tns_ps
    slow     setup       -27.3       -254.1
    slow     hold         -6.3         -6.9
    fast     setup       196.9          0.0
    fast     hold         -6.0        -10.8

3 Top ECO
=========

The ECO's first round (``ECO_SETUP_MARGIN=35``) moved one partition clock
pin by a delay buffer, repaired setup to its margin, put in 280 hold
buffers and judged the test modes one corner a session:

::

  Round 1 partition clock u_part1/clk: +24.6 ps from its target, 1 delay buffers removed, 0 added, -14.1 ps predicted
  final |  0 |  95 |  4 | 0 | 2 | +0.0% | 32.093 | ... |  7 | u_egress.m_axis_tdata\[9\]$_DFFE_PP_/D   (setup)
  final |  0 | 280 |  0 | +0.0% | 10.004 | 0.000 | u_solver.f_re[1][5]$_DFFE_PP_/SI   (hold)
  Round 1 shift slow hold 5.6 ps
  Round 1 shift fast hold 7.3 ps
  Round 1 capture slow hold 5.6 ps
  Round 1 capture fast hold 7.3 ps
  Round 1 test-mode hold buffers 6
  Round 1 slew repair resized 188 drivers
  Round 1 slew split 5 nets
  Round 1 cells inserted 307 removed 1 resized 270 moved 0, nets rerouted 1000
  Round 1 every signal net routed again (50107 nets)
  Round 1 router violations 0
  Round 1 after reroute (extracted)
    corner   check      wns_ps       tns_ps
    slow     setup        25.8          0.0
    slow     hold         10.5          0.0
    fast     setup       198.5          0.0
    fast     hold          3.7          0.0

The test-mode step put in 6 delay cells, against 814 in R47's first
round; the cause of the difference was not read. The round's repair
ended above zero in its own timing, where R47's two rounds ended at -19.6
and -16.8 ps on the egress path, and lost 6.3 ps of its 32.1 ps at the
reroute.

The second round stopped with ODB-0370 after its slew sizing: its slew
split took the input of round 1's split buffer ``eco_slew_buffer_1_0``,
which is dont_touch, as a far load. The split now leaves loads on
dont_touch cells on their net (commit 21d4628), and the top's ECO runs one
round, since round 1 met setup and hold after the reroute and a second
round costs another whole detailed route; the sign-off run judges the
test modes. That change to ``eco.tcl`` is in the partition's ECO stamp, so
``make`` would run the partition's ECO again. Its one round made two
splits and never met the case, so its result stands, and this run
called the top's ECO, final report and GDS steps with the flow's own
ORFS command lines rather than through ``make``. The ECO with one round
repeated round 1's figures exactly and passed (``ECO passed``). The
final report of the variant (``make prx_top-eco-final-report``'s step):

::

  setup_wns_ps_slow            25.8
  hold_wns_ps_slow             10.5
  setup_wns_ps_fast            198.5
  hold_wns_ps_fast             3.7
  cells                        49384
  flops                        6938
  cell_area_um2                6572.4
  slvt_pct                     9.3
  router_violations            0

The routed top is ``runs/r49_prx_top_route.png`` (the final report's
picture, scaled to 600 pixels).

4 Hold-cell share
=================

``scripts/cell_share.py`` on both levels' ECO databases:

::

  PASS  prx_top   repair_timing -hold count          8140  >= 8128    logged over 30 logs
  NOTE  prx_top   repair_timing -hold: 12 cells more than the logs count, all taken into the share
  PASS  prx_top   ECO test-mode hold count              6  >= 6       logged over 30 logs
  PASS  prx_top   hold cell area                   9.03 %  < 10 %     8146 cells, 593.8 of 6572.9 um2
  PASS  prx_top   SLVT cells                       9.32 %  <= 35 %    4602 of 49395 cells, 8.3 % of the area
  PASS  prx_part  hold cell area                   4.11 %  < 10 %     5744 cells, 418.7 of 10176.4 um2
  PASS  prx_part  SLVT cells                      27.71 %  <= 35 %    21105 of 76175 cells, 27.9 % of the area
  cell_share: PASS, 0 items failed

The logs count 7,497 hold buffers at the clock tree, 351 at global
routing and 280 in the ECO; the 12 more in the database were not traced
to a step's line. The top's share counts the ECO's test-mode delay cells,
which R42's 8.87% left out.

5 Sign-off run of the top
=========================

``make bump-check``'s script (``scripts/bump_sources.py --check``) passed
on the ECO database, and ``signoff run signoff/prx_top.toml -j 12
--record --out build/signoff/prx_top`` ran on it, beside the netlist
simulations and the flat checks. The slack check timed every mode and
corner:

::

  func, mbist     SS setup +25.8 ps, hold +10.5 ps; FF setup +201.7 ps, hold +3.7 ps
  shift, capture  SS setup +932.7 ps, hold +10.5 ps; FF setup +1253.8 ps, hold +6.1 ps

These are the worst slacks in the run's ``timing/MODE/CORNER`` reports.
The slack check failed only its four pending items, since nothing failed
under the rows ``prx_top:slack:setup/func/SS``, ``setup/mbist/SS``,
``hold/shift/FF`` and ``hold/capture/FF``, which the command asks to
remove; they are removed. Two checks failed on the design:

::

  fail slew/func/SS: 2 pins over; worst eco_slew_buffer_1_0/A 0.6954 ns (at most 0.32), eco_slew_buffer_1_3/A 0.3208 ns (at most 0.32)
  fail slew/func/TT: 82.337 ps (at most 60), u_egress.g_entry[17].tag_q[14]$_DFF_P_/CLK; 71 of 6868 pins over
  (the same in shift, capture and mbist)

The first is of the ECO's own making: its first round split
``clknet_4_0_0_clk_core_regs``, a trunk net of the core clock tree with
one data load, and put a BUFx12f at that load, so the buffer's input sits
at the end of the trunk's wire:

::

  ECO slew split: clknet_4_0_0_clk_core_regs (driver 26.9 ps), 1 of 2 loads behind eco_slew_buffer_1_0

The ECO's sizing and splits now skip nets whose sig type is CLOCK (commit
d926036), and log each net they so leave; this has not yet run on a
layout. The clock-pin slew at TT
lies on the egress FIFO's gated branches; whether the split on the core
tree's trunk adds to it has not been read. The levels check failed on
the partition: its report of R48 says PASS, but one of its inputs,
``rtl/top/prx_egress.sv``, changed since (the partition's run reads the
top's bench and RTL). The run took 41 minutes and ended with:

::

  PASS  drc          3 of 3 items passed (327 of 1634 windows)
  PASS  lvs          7 of 7 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
  PASS  ir           2 of 2 items passed (static drop 1.328%)
  SIGNOFF FAIL prx_top (not signed off): 25 passed; failed: slack, clocks, levels; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

``--record`` rewrote the top's rows of ``runs/signoff.csv``; that change
was not committed, so the file keeps release 1.0's figures.

6 Project checks
================

``scripts/netlist_sim.py all`` passed on both levels' final netlists in
667 s: all 16 chains shifted with the stagger, 1,999 bits checked on
each with no wrong bit, and both BIST runs ended ``BENCH PASS`` within 2,879
cycles.

``scripts/flat_checks.py`` read both levels' netlists with the top's
sign-off parasitics and the partition's of R48, one sta session per mode
and corner (about 330 s each). At SS every item passed:

::

  func SS     setup WNS +5.0 ps, hold WNS +10.5 ps
  func SS     skew clk, both levels 94.2 ps < 100.0 ps (31836 pins, late 680.7 to 774.9 ps)
  func SS     crossings: setup into the partitions +177.1 ps or more, out of them +50.5 ps or more;
              hold into them +57.7 ps or more, out of them +25.2 ps or more (u_solver.rdata_q[171])
  shift SS    hold WNS +10.5 ps; skew groups 0 to 3 31.5 to 31.6 ps, group 4 72.6 ps < 80.0 ps
  capture SS  hold WNS +10.5 ps
  mbist SS    setup WNS +5.0 ps, hold WNS +10.5 ps

At FF, func failed hold on the crossings out of the partitions into the
solver's read registers, where the top's sign-off run, on the partition's
timing views, read +3.7 ps:

::

  func FF     FAIL  hold WNS -11.1 ps (TNS -237.8 ps)
  func FF     FAIL  hold out of u_part0 -2.5 ps at u_solver.rdata_q[27]$_DFF_P_/D
  func FF     FAIL  hold out of u_part2 -11.1 ps at u_solver.rdata_q[283]$_DFF_P_/D
  func FF     PASS  skew clk, both levels 52.4 ps < 100.0 ps
  shift FF    PASS  hold WNS +6.1 ps; skew groups 0 to 3 26.1 ps, group 4 43.2 ps

The run's time limit (2,400 s, given on the command line) ended it before
the capture and mbist sessions at FF, so it ended with exit code 124 and
no verdict. The paths of the hold miss, and why the partition's fast view
reads them about 15 ps better than flat timing, were not read. Flat setup
at SS reads 20.8 ps below the top's own sign-off figure; that path was not
read either.

7 Not run
=========

With one round, the top's ECO no longer judges its own 6 test-mode delay
cells in the test modes' sessions; only the sign-off run judged them
(shift and capture hold +6.1 ps at FF).

The flat checks' capture and mbist sessions at FF, the hand-off views
(``make handoff``), the drop maps in shift and the
stagger slot (``make ir``), the chain map and the release run. The ECO
with the clock-net fix, and with it the partition's ECO, which that
fix's stamp reruns.
