============================================
R24 Top: M8 and M9 meshes against the bumps
============================================

The top was floorplanned and globally placed on commit 50c55b9, with the
synthesized netlist of that commit and a partition abstract written from
the partition's floorplan, so its placement timing means nothing and is
not recorded. The grid of the placed database was then built again with
the changed grid script, which gave the same M8 and M9 as the flow's own
floorplan with it. The project's drop scripts ran on both databases, with
the partition's shift and functional power from its detailed placement of
the same commit. Neither level was routed, and every drop figure here is
an estimate, since the SRAMs have typical views only.

Cause
=====

The meshes were 1.6 um straps in VSS and VDD pairs 2.4 um apart, every 25
um from 5.0 um. On the die of 439.56 x 389.88 um the bumps stand at 19.78
+ 50i um across and 19.94 + 50j um up, so the straps fell in every 25 um
land as the following table gives, relative to its centre.

=====  =====================================  ==================  ===================
Net    M9 straps (x, um)                      M8 straps (y, um)   M8-M9 via in land
=====  =====================================  ==================  ===================
VSS    +10.76                                 +10.60              (+10.76, +10.60)
VDD    -11.84, across the land's edge, and    -12.00              (-11.84, -12.00)
       +13.16, whose edge is 0.14 um inside
=====  =====================================  ==================  ===================

The drop analysis feeds every top-layer node within a land and, where a
land touches a strap but holds none of its nodes, that strap's node
nearest the land, so every VDD bump fed two M9 straps and every VSS bump
one. Below M9 the nets were alike: 2,952 M6-M7, 694 M7-M8 and 304 M8-M9
vias each, of 28, 147 and 196 cuts. With 50 mW drawn evenly over each
partition's taps and no other load, the flow's floorplan with the old grid
dropped 18.64 mV on VSS and 6.98 mV on VDD, and VSS stood higher even
beside its bumps: taps within 5 um of a bump averaged 8.62 mV on VSS and
2.65 mV on VDD. With M8 and M9 given no resistance the rails met (2.17 and
2.01 mV). With a 24.5 um land, which misses the second VDD strap, VDD rose
to 12.5 mV and VSS stayed.

Fix
===

The pairs now repeat every 12.5 um from 6.25 um beside the bump centres,
with the offsets derived from the die as the drop scripts place the bumps.
Every land holds two straps of each net on each layer, mirrored about its
centre and 4.25 um inside its edge. The M7-M8 vias rose to 1,284 (VDD) and
1,307 (VSS), and the M8-M9 vias to 1,020 and 1,085; the east edge has one
VSS strap more than VDD on each layer. The cut pitches above M6 stand.

.. code-block:: text

  before  Net : VSS  Average IR drop : 4.29e-03 V  Worstcase IR drop: 1.86e-02 V
  after   Net : VSS  Average IR drop : 1.03e-03 V  Worstcase IR drop: 7.21e-03 V
  before  prx_top  func     VSS    283.583    23.70   3.762    2.50  MAP
  after   prx_top  func     VSS    283.583    11.70   1.857    2.50  MAP

The following table gives the drops before and after, at 1.25 times power
for the project's cases.

==========================================  ====  ==========  ============
Case                                        Rail  25 um mesh  12.5 um mesh
==========================================  ====  ==========  ============
Even load, 200 mW, floorplan                VDD   6.98 mV     7.23 mV
                                            VSS   18.64 mV    7.21 mV
Shift, 43.96 mW                             VDD   1.230%      1.214%
                                            VSS   1.541%      1.343%
Stagger slot, 50.95 mW                      VDD   1.014%      1.051%
                                            VSS   1.857%      1.105%
Functional map, 283.58 mW, not judged       VDD   1.635%      1.825%
                                            VSS   3.762%      1.857%
==========================================  ====  ==========  ============

VDD rises a little in the functional map because its lands no longer reach
a second strap. The functional worst now sits at the partitions' outer
corners on both rails, under the top's share of 2.5%. The maps below,
drawn by ``scripts/ir_func_map.tcl``, show VSS with the 25 um and the 12.5
um meshes, with white over the share.

.. image:: ir_r24_top_func_VSS_mesh25.png
.. image:: ir_r24_top_func_VSS_mesh12.png

Sign-off sources
================

``scripts/bump_sources.py`` writes the same bumps as power sources of the
top's sign-off configuration, 30 points a bump on the two M9 straps of its
net within its land (1,080 a net), from the top's database. It stops on a
strap that crosses a land's edge, and so refused the old grid (VDD strap
7.140 to 8.740 um at the land of 19.780, 19.940 um). The configuration
with its included sources passed ``signoff validate``.

Not checked
===========

The sign-off command's ir check has not run on the top, and neither have
its DRC deck on the added vias nor routing with the new grid. With the new
grid every shift and stagger maximum sits at one clock multiplexer,
``u_test.u_clk_mux_part1.u_cell`` (193.59, 324.81 um), as the VDD maxima
did before: 7.7 mV on VDD for its 33 uW. The meshes do not change it, and
it was not looked into. The partition's own run that supplied the power
read 1.03% in its stagger slot on its detailed placement, against its
0.5%.
