========================================
R30 Top: the ECO stage on the routed R28
========================================

The ECO stage (``flow/scripts/eco.tcl``) ran on the routed top of R28,
called as ``make prx_top-eco`` calls it, on 8 threads, with nothing but
the partition's views beside it. A first try beside the top's sign-off run
had been stopped in its detailed route for memory; this run started
again from the base. Each round reads the last extracted SPEF, repairs
setup and then hold with the flow's margins, legalizes only new and
resized cells, destroys the wires of the nets whose pins changed, routes
them again and extracts in a session of its own.

===========================  ===================  ===================  ===================
At SS, extracted             R28 (base)           After round 1        After round 2
===========================  ===================  ===================  ===================
Setup WNS                    -27.4 ps             -0.2 ps              +6.8 ps
Setup TNS                    -313.3 ps            -0.2 ps              0
Hold WNS                     -7.8 ps              +4.8 ps              +4.8 ps
Hold WNS at FF               -5.4 ps              +3.6 ps              +3.6 ps
Cells changed                                     196 new, 18 Vt       7 new, 1 Vt
Nets routed again                                 392                  14
Router violations                                 0                    0
===========================  ===================  ===================  ===================

Round 1 swapped 18 cells to a faster Vt for the 50 setup endpoints (the
solver's read of the partitions among them) and
put in 169 hold buffers for the 197 endpoints that missed hold with the
flow's 10 ps margin, the worst the scan input of
``u_core_regs.table_wdata[43]``. Its detailed route took 19 min at a peak of
24.5 GB and ended with no violation.

Round 2 swapped one more cell and put in 7 hold buffers; its detailed
route took 8 min. The stage ran 45 min at a peak of 24.5 GB and ended
"ECO passed", then wrote the variant's GDS and final report:

.. code-block:: text

  Round 2 after reroute (extracted)
    corner   check      wns_ps       tns_ps
    slow     setup         6.8          0.0
    slow     hold          4.8          0.0
    fast     setup       197.5          0.0
    fast     hold          3.6          0.0
  Run time 45.0 min, peak memory 24.54 GB
  ECO passed

The variant has 43,156 cells (203 more than R28) and 5,844.5 um2 of cell
area (+0.25%), SLVT at 8.3%.

Sign-off timing on the variant
------------------------------

``signoff run --only parasitics,corners,slack,clocks,electrical`` on a
copy of the top's configuration that names the variant's database and
GDS (``--out build/signoff/prx_top.eco``, 2.5 min) passes every setup and
hold item in all four modes at SS and FF, with its own extraction, and
every slew, clock slew and port skew item:

.. code-block:: text

  PASS  parasitics   3 of 3 items passed, 145 s
  PASS  electrical   25 of 25 items passed, 145 s
  FAIL  slack        72 of 73 items passed, 146 s
        fail pending/*: nothing fails under the pending row prx_top:slack: remove the row
  PASS  corners      17 of 17 items passed, 146 s

The row is removed, and the top's configuration and ``make signoff-top``
now name the ECO variant. The other checks of the whole run (drop, gate
level, equivalence, DRC, LVS) have not run on the variant, and the
project's scripts ran on R28's base, except the flat timing below.

Flat timing on the variant
--------------------------

``scripts/flat_checks.py`` with the variant's netlist and the SPEFs of the
timing run above, in func and shift at SS and FF:

==========================  ===================  ===================
Flat, both levels           R28 (base)           R30 (ECO)
==========================  ===================  ===================
Setup at SS, func           -12.5 ps             -8.6 ps
Hold at SS, func            met                  +17.2 ps
Hold at SS, shift           -7.8 ps              +1.2 ps
Hold at FF, shift           -1.4 ps              +3.6 ps
Skew of clk, SS and FF      146.8 and 110.3 ps   145.0 and 110.3 ps
Groups 0 to 3, SS           89.2 ps              89.2 ps
Group 4, SS                 68.2 ps              68.0 ps
==========================  ===================  ===================

The flat setup miss is the solver's read of ``u_part2``
(``u_pctrl.slv_rvalid`` to ``u_solver.off_im[0][1]``), which the sign-off
run passes on the partition's timing view, so the view and the flat
netlist differ by at least 8.6 ps on this path. Capture and mbist were not run
flat on the variant.

