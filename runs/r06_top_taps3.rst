================================
R06 Top: placement on three taps
================================

The top was placed again on the abstract of the three-tap partition (R05),
with the fabric reset's bound counted from its pin. The partitions are now
185.76 um square, so the die shrank and the spine, still 25.92 um wide,
holds a top level of 36,320 placed cells (about twice its estimate) at a
local utilization of 90.7%.

.. code-block:: text

  check_floorplan: utilization 90.67% placed
  check_floorplan: spine gap 47.52 um, west/east channels 10.58/10.58 um
  check_floorplan: thru_stage1: 256 registers within 14.0 um of the north edge
  check_floorplan: thru_stage2: 256 registers within 16.5 um of the south edge
  check_floorplan: scan chains 16, lengths 388 to 389, nominal 190
  check_floorplan: FAIL 8 unconstrained endpoints

The following table compares the two top placements.

=====================  ===========  ===========
Figure                 R04          R06
=====================  ===========  ===========
WNS at SS              -359.3 ps    -252.0 ps
TNS at SS              -27.4 ns     -47.8 ns
GRT overflow           189          335
SLVT share             10.0%        11.5%
=====================  ===========  ===========

The worst path is now inside the ingress, from one head register to
another across the element queue (``u_ingress.head_q[130]`` to
``head_q[100]``), and the spine is too narrow for the top's logic, so
global routing overflows at its centre. Both need work before the clock
tree: a wider spine set from the top's synthesized area, as the partition's
outline already is, and a shorter queue path in the ingress.

The 8 unconstrained endpoints are the partitions' ``test_mode`` and
``mbist_mode`` pins. A false path from the two straps did not constrain
them, so the flow constraints now give the straps an input delay of zero
against ``clk``.
