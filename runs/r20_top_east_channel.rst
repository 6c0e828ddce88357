==========================================================
R20 Top: east channel rows cut, output gate enable (stopped)
==========================================================

The top ran on commit db08ef1's RTL, in which the enable of the egress
output register's clock gate is ``~out_valid_q | m_axis_tready`` rather
than ``load`` (R19), and with the east channel closed to logic, since R17's
global route diverged where the egress entries had spread into it. The
partition views were those of R14, and the flow that of commit a86be78
without its clock gate move, which came after this run.

The channel took three tries at placement.

=====  ==============================================  =========================================
Try    East channel                                    Result
=====  ==============================================  =========================================
1      one placement blockage from the spine to a      DPL-0036: 76 repeaters (``wire*``,
       20 um strip at the die edge                     ``place*``) put in by repair_design
                                                       could not be legalized
2      five blockages with 2.16 um gaps every 34 um    DPL-0033: 84 taps under the blockages
                                                       failed the row check
3      rows cut in the same five spans                 placed, kept
=====  ==============================================  =========================================

The detailed placer moves a cell at most 500 sites (27 um), so repeaters
need rows at a shorter pitch than that. With the rows cut, the port
``m_axis_tready`` reached the spine through two repeaters, and placement
timing (ideal clocks) was -50.1 ps at the ingress ready register and
-20.4 ps at ``u_egress.complete_q``, TNS -0.18 ns. Synthesis had shared
the gate's new enable term with the logic of ``load``, so the enable still
hung on a 31-pin buffer of that net, at +70.6 ps with ideal clocks.

The tree balanced both levels as in R17, and repair after it left one
endpoint 0.9 ps short, the output gate's enable (R17: -82.8 ps), with
5,371 hold buffers.

.. code-block:: text

  Top clocks pass 1, func: core 706.5 ps, latest partition 728.8 ps
  core_clock_delay_1: 1 delay buffers, 732.0 ps against 723.8 ps
  Top clocks pass 1, group 4: core 9053.2 ps, fabric 9026.0 ps
  final | ... | -0.896 | ... | u_egress.u_out_gate.u_icg/ENA
  [INFO RSZ-0032] Inserted 5371 hold buffers.

Global routing diverged again, now in the spine: 522 congested cells and
an overflow of 94,854 after five rounds, 528 and 96,345 after ten and
fifteen. It was stopped in round 18. Of the nets named in the congestion
report, 1,542 are the roots of the egress FIFO's gated clocks. Global
placement had pulled each entry's gate to the logic of its enable, so the
32 tag gates stood in two clusters beside the user table SRAM (x = 208 and
230 um, y = 256 to 265 um) and the 32 result gates at the spine centre
(x = 227 to 232 um, y = 199 to 206 um), each with one buffer beside it and
its 20 or 44 registers spread over the FIFO. Their roots, double spaced,
met there at a usage of 206 against a capacity of about 22 tracks in a
cell.

The flow now moves every clock gate whose fan-out is registers only to the
centre of those registers after global placement (R21).
