=======================================================
R21 Top: gated clock nets on the default rule, routed
=======================================================

R21 continued R20's top (commit db08ef1's RTL, east channel rows cut) with
two changes after the congestion that stopped R20's global routing.

Clock gates at their registers. Every clock gate that drives registers
only is moved to the centre of those registers after global placement
(71 gates). This did not help where R20 had overflowed: an egress tag
entry's 20 registers stand on both sides of the user table SRAM, so their
centre lies inside it, and the detailed placer put the gates back beside
its east edge. The result entries' registers all stand at the spine
centre, where their gates already were. Global routing on this placement
had 491 congested cells and an overflow of 89,301 after five rounds, again
almost all on the roots of the egress gates' subtrees, and was stopped.

Default rule behind the gates. The 142 clock nets behind clock gates now
lose the tree builder's double-spaced rule before global routing; the core
and fabric trees keep it. Global routing then converged with no extra
round, and repair after it left one endpoint 0.08 ps short and put in 407
hold buffers.

.. code-block:: text

  Default rule on 142 clock nets behind clock gates
  Total          4077625       1071151           26.27%             0 /  0 /  0
  final | ... | -0.084 | ... | u_egress.u_out_gate.u_icg/ENA
  final | 0 | 407 | ... | 10.001 | 0.000 | u_egress.g_entry[8].tag_q[8]$_DFF_P_/SI

The tree was built again with the views of the routed partition of R18,
whose mean insertion is 373.8 ps at SS (R14: 340.2 ps), and balanced both
levels: the core tree's registers at 731.4 ps and the partitions' at
729.3 to 736.7 ps; group 4's core and fabric trees at 9,048.9 and
9,050.9 ps. Repair after the tree met setup (+10.5 ps, worst at
``u_solver.f_im[0][19]``) with 5,670 hold buffers.

=======================  ==================  ==================  ==================
Stage                    R17                 R20                 R21
=======================  ==================  ==================  ==================
Setup after the tree     -82.8 ps            -0.9 ps             +10.5 ps
Hold buffers, tree       5,510               5,371               5,670
Global routing           diverged, east      diverged, spine     no overflow
                         channel             (egress gates)
Setup after routing      n/a                 n/a                 -0.08 ps
=======================  ==================  ==================  ==================

Detailed routing (11 threads) then ended clean in seven rounds, 1 h 19 min
at a peak of 23.2 GB, the first routed top:

.. code-block:: text

  [INFO DRT-0199]   Number of violations = 14014.
  [INFO DRT-0199]   Number of violations = 1789.
  [INFO DRT-0199]   Number of violations = 1252.
  [INFO DRT-0199]   Number of violations = 35.
  [INFO DRT-0199]   Number of violations = 1.
  [INFO DRT-0199]   Number of violations = 1.
  [INFO DRT-0199]   Number of violations = 0.

The flow's final report, with the SPEF of each corner, gives setup
-38.2 ps at SS (TNS -0.23 ns) and hold 0.0 ps at FF, on 42,599 cells of
5,807 um2 with 8.3% SLVT; the project's cell-share script on the final
databases gives 7.63% of the top's cell area in hold buffers (6,077) and
5.52% over the die. The worst path runs from ``u_part2``'s solver read
port into the solver, where a 2x buffer drives a 32 fF wire and the gate
behind it takes 231 ps:

.. code-block:: text

  u_part2/slv_rdata[85] (prx_part)          653.2    977.8
  _45505_/Y (NAND2x1_ASAP7_75t_R)            49.5   1027.4
  place10432/Y (BUFx2_ASAP7_75t_L)           83.4   1110.7   32.1 fF
  _45506_/Y (OA211x2_ASAP7_75t_R)           231.1   1341.9
  ...
  u_solver.off_im[4][5]$_DFFE_PP_/D                 1542.7
  slack (VIOLATED)                                   -38.2

Setup came out 38 ps worse than at global routing, where the parasitics
were estimated. The cause was not analysed beyond this path, whose weak
driver on a long spine wire points at extracted wires slower than the
estimate. These endpoints are the first work for the ECO stage. The top's whole sign-off run was not done in
this run.
