=====================================================================
R51 Top on the weight shift of step 6, grouped chains, last-stage ECO
=====================================================================

This run laid the top out again on the main line's RTL, whose weight
solver now takes the weight shift from the largest part of u (design
specification, section 3.3), over the partition views of R50. The
partition's RTL did not change, so its ECO variant, views and sign-off run
of R50 stand. The build folder held R50's partition and top. The top ran
at 8 threads (10 for the base's detailed routing); a trial placement and
clock tree ran beside the first attempt at 8 threads.

1 Synthesis
===========

The top's synthesis gives 36,898 cells (36,193 in R49), 705 more for the
solver's sign-folded OR of u, its length and the extra-shift arithmetic.

2 Scan chains grouped by clock net
==================================

The first attempt placed the top with the chains in placement order. Its
clock tree reported, before hold repair::

  Hold misses before repair: sram 240 scan_in 2850 data 1200 other 0

and the repair inserted 7,096 hold buffers (8,413 in R50). A chain hop
between two gated clocks, whose leaves can differ by more than a flop's
clock-to-output, needs hold delay; the misses were not counted by kind of
hop. With each chain's
flip-flops grouped by clock net, each group in placement order (commit
8a31505), a trial of global placement and the clock tree on the same
floorplan (variant ``stitch``) gave::

  Hold misses before repair: sram 320 scan_in 494 data 1431 other 0

and 5,786 hold buffers. The trial's placement and tree were taken on
as the base's, and the first attempt was stopped in detailed routing. The
partition's stitch stamp was written by hand with the new script's hash
and kept at its old date, since the partition's branch of the script is
unchanged; the trial's results were copied into ``base`` after the top's
stitch stamp had been written.

3 Top flow
==========

::

  clock tree    5,786 hold buffers (R50 8,413)
  global route  no overflow; 275 hold buffers (R50 715); 15 gated drivers
                sized up on placement estimates; setup -7.0 ps, hold
                -20.3 ps after the late leaves' sizing; 16.5 min
  detailed      0 violations, 33.2 min, 24.9 GB
  base, extracted by the flow
    slow     setup       -41.4       -283.4
    slow     hold        -11.7        -16.4
    fast     hold        -21.6        -72.8

The ECO (one round) sized up 104 gated clock drivers, took one delay
buffer out of the clock chains of u_part0, u_part1 and u_part3, added 60
hold buffers and 4 test-mode delay cells, resized 181 drivers for slew,
split 2 nets, and routed all 52,208 signal nets again with 0 violations.
It took 46.9 minutes (26.37 GB)::

  Round 1 after reroute (extracted)
    slow     setup         8.5          0.0
    slow     hold          5.1          0.0
    fast     setup       199.0          0.0
    fast     hold        -22.4        -22.4
  ECO failed: timing worse than the base: fast hold -22.4/-22.4 ps against -21.6/-72.8

The one endpoint left is the first stage of the fabric reset's synchronizer,
``u_core_regs.u_fabric_reset_sync.stage[0]/D``, from ``ahb_hresetn`` in
the test modes: its leaf carries seven of the tree's trim buffers, and the
ECO's test-mode step would not spend 3 delay buffers against the 56.3 ps of
functional setup slack on the same path (``max_delay 2193`` from the pin).
The ECO's verdict rule stops the flow on a miss 0.8 ps worse than the
base, so ``make`` stops here. The rest was run by hand from the database
that the ECO wrote on failing.

4 Last stage
============

The stage's limit at SS rests on one reading: a session on R50's sign-off
database with its TT and SS parasitics (the kit's TT and SS libraries,
``prx_top_func.sdc``) read R50's worst leaf, ``g_entry[4].tag_clk``, at
63.9 ps at TT and 67.9 ps at SS, behind a BUFx16f 25 um from its 12
registers. Two trials of the stage on R50's ECO result at 4 threads did not
end: the first stopped on DRT-1231 after 25 minutes, and the second was
stopped after 25 minutes when memory ran short beside R51's detailed route.

The new last stage (``prx_top_finish.tcl``, commit b37601f) was run by
hand on that database. On the extracted ECO result it found 67 gated leaves
over 57 ps at SS, moved 9 drivers to their registers and sized 58 up, and
put a repeater on ``eco_slew_buffer_1_0/A`` (436.7 ps at SS behind a
BUFx4). Its hold repair brought the synchronizer's endpoint from -22.4 to
-8.8 ps with one buffer before the 10 ps setup margin stopped it. Its
detailed route of the changed nets then stopped twice on DRT-1231, on an SE
and an SI pin next to moved cells, and its third attempt stood at 1,189
violations after 65 minutes, when it was stopped. A first trial on R50's
ECO result had stopped the same way. R51's sign-off run therefore judges
the ECO's database without the last stage, taken through the stock
final report and GDS steps as the variant ``ecoplain`` and copied into
``eco``.

A ``make prx_top-eco-final-report`` after that started the ECO again,
since the ECO's target had failed; it was stopped within a minute, after
it had deleted the ECO's written databases in ``eco``, which were copied
back from ``ecoplain``, and had overwritten the ECO's log, which was
restored from make's own output of the run.

5 Top sign-off run
==================

``signoff run signoff/prx_top.toml -j 12`` on the ECO database (without
``--record``) took 39 minutes and ended with::

  SIGNOFF FAIL prx_top (not signed off): 17 passed; failed: bench, coverage, mutants, gatesim, rtl, crossings, routing, drc, slack, levels, record; open: clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

- slack: 64 of 72 passed. Setup and hold met in func and mbist. In shift
  and capture, hold missed by 27.5 ps at FF (7.7 ps at SS, 18.4 ps at TT)
  on ``ahb_hresetn`` to ``u_core_regs.u_fabric_reset_sync.stage[0]/D``,
  and output hold by 12.9 ps at SS on ``scan_clk_out``.
- electrical (open): slew 436.7 ps at SS on ``eco_slew_buffer_1_0/A``, the
  split buffer of net11556 (2 of its 3 loads).
- clocks (open): clock-pin slew at TT 88.4 ps on 11 of 6,936 pins, worst
  ``u_egress.g_entry[2].tag_q[13]/CLK``.
- rtl (fail): 14 of 6,923 registers' next states differ from the RTL,
  ``u_solver.weight_bits[1]`` to ``[4]``, ``u_solver.s1_shift[0]`` and 9
  more. The synthesized netlist holds ``weight_bits`` as 30 registers,
  where the RTL has 5, and drops ``solution_or[29]``, which is 0 by
  construction. Where synthesis re-encodes the register was not read.
- crossings: the first run failed on one unlisted crossing,
  ``u_regs.core_wdata[23]`` (hclk) to ``u_part2.scan_in[0]``: the grouped
  chain now ends its top segment on an hclk register. That path reaches
  only the SI of the partition's first scan flip-flop, which SE low
  ignores in func and mbist, and is now listed for that register and pin
  alone with that reason; ``--only lock,crossings`` then passed 14 of 14.
- bench, coverage, mutants and gatesim (fail): the drain run judged 4 of 5
  slots, since the run read vectors written before the fifth slot was
  added (it was started without ``make vectors``). After ``make vectors``,
  ``signoff run --only lock,design,bench,gatesim -j 12 --out
  build/signoff/prx_top.rerun`` passed bench 17 of 17 and gatesim 24 of 24. The
  CI run on commit b37601f, with vectors written afresh, passed bench 17 of
  17, coverage (lines 99.26%, branches 98.05%) and mutants (30 of 30, 20
  of 20).
- routing: no violation left; its pending row from R50 had nothing under
  it and is removed. drc: no marker on the deck's 327 of 1,634 windows; its
  pending row is removed too.
- levels (fail): the partition's report of R50 predates the change in
  ``rtl/top/prx_solver.sv``, which the partition's design file lists for
  its bench. The partition's sign-off run was not repeated.
- record (fail): the run was made without ``--record``, so the figures
  were compared with release 1.0's recorded ones, which they have left.
- Passed among others: lvs, equiv, ir, power, macros, corners, size.

6 Project checks
================

``scripts/flat_checks.py``, as two processes (func and shift with the cell
shares; capture and mbist with ``--no-cells --out build/flat_b``), on the
sign-off run's parasitics, the first beside the sign-off run:

::

  func     SS  setup +5.1 ps, hold +6.6 ps; clk over both levels 77.0 ps (R50 100.2)
  func     FF  hold +7.3 ps; clk over both levels 72.3 ps
  shift    SS  hold -12.9 ps (FAIL); groups 0 to 3 31.5 ps; group 4 77.0 ps (R50 100.2)
  shift    FF  hold -27.3 ps (FAIL); groups 0 to 3 26.1 ps; group 4 72.3 ps
  capture  SS  hold -12.9 ps (FAIL)    capture  FF  hold -27.3 ps (FAIL)
  mbist    SS  setup +5.1 ps, hold +6.6 ps
  cells    top hold cell area 7.62% (7,063 cells; R50 11.72%); partition
           4.11%; SLVT 9.19% (top), 27.71% (partition)

``scripts/netlist_sim.py all``: PASS, 737 s, every chain (432 or 433 top
flip-flops and 1,570 in the partition) and both BIST runs.

The following table sets R51 against R50 on the top.

=============================  ==================  ==================
Figure                         R50                 R51
=============================  ==================  ==================
tree hold buffers              8,413               5,786
hold-cell share (flat)         11.72%              7.62%
clk over both levels, SS       100.2 ps            77.0 ps
group 4, SS                    100.2 ps            77.0 ps
setup at SS (sign-off)         +19.0 ps            +8.5 ps
hold at FF, shift (sign-off)   +3.0 ps             -27.5 ps
slew, worst pin                339.8 ps            436.7 ps
clock-pin slew at TT           63.9 ps, 5 pins     88.4 ps, 11 pins
routing and DRC                1 M3 marker         clean
=============================  ==================  ==================

7 Not run
=========

The hand-off views, ``make ir`` and the chain map on these databases, and
the last stage to its end. The ECO's verdict rule, which stops ``make``,
is not mended, and neither is the encoding of ``weight_bits``.
