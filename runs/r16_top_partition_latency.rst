==================================================
R16 Top: placement against the partitions' insertion
==================================================

R15's global routing diverged at the spine centre after the tree. Its
database after the tree was measured in 10 um bins over the spine: the
centre stood at 0.60 to 0.72 of cell area (9 bins above 0.55), while the
spine's south quarter held almost nothing. The overflow cells lay at the
east end of the egress channel and at the corner of the lowest SRAM, among
the egress entries' gated clock nets.

The top was then placed again from synthesis on commit f3e7bd2 with the
placement density at 0.40 instead of 0.50, in a build folder of its own,
with the partition's views written from the routed partition of R14 (mean
clock insertion 340.2 ps at SS, 198.1 ps at FF). The placement report
showed why the centre was crowded:

.. code-block:: text

  setup_wns_ps_slow            -290.4
  setup_tns_ps_slow            -75848.0

  u_part3/clk (prx_part)                      0.0
  u_part3/bist_fail (prx_part)              694.7
  place11982/Y (BUFx6f_ASAP7_75t_L)         731.7

A partition's view counts its own clock insertion into every arc. With the
top's clocks ideal, every partition output arrived 340 ps late, so
timing-driven placement pulled the logic behind the ``out_`` pins into the
centre and repair buffered it, for paths that the tree later balances
(R15 after the tree had no partition path among its worst). The flow SDC
now gives the partition clock pins the view's mean insertion as a negative
ideal latency until the tree is built. On R15's placement, in a session of
its own, the path through ``u_part3/bist_fail`` went from -268.5 ps to
+71.7 ps with the latency, and back once ``cts_pre.tcl`` removed it.

The following table compares the placements.

=========================  ===========  ===========
Figure                     R15          R16
=========================  ===========  ===========
Placement density          0.50         0.40
WNS at SS, placement       n/a          -290.4 ps
Global routing overflow    n/a          109
Densest 10 um spine bin    0.71 (tree)  n/a
=========================  ===========  ===========

The run stopped at its placement report, since its timing was distorted by
the missing latency. Eight partition strap pins (``test_mode``,
``mbist_mode``) were reported unconstrained in the flow SDC; the sign-off
modes hold both by case analysis.
