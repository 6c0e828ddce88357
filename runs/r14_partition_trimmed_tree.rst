==================================================
R14 Partition: trimmed clock tree, repair margins
==================================================

The partition ran again from its floorplan on the flow of commit 65bc39f,
with three changes taken from R10 and R12: repair aims at a 20% slew
margin and 10 ps of setup margin, registers on trunk nets get a leaf buffer
of their own, and early branches of the register tree get delay buffers
into a 40 ps window below the late mark. In this run the late mark was the
99th percentile of the registers' arrival (changed to the latest register
afterwards, commit 2ba9a83).

.. code-block:: text

  Clock trim clock_trim_clk: 3 register groups on trunk nets given a leaf buffer
  Clock trim clock_trim_clk round 0: 6281 registers, 356.7 to 461.3 ps, late mark 433.7 ps
  Clock trim clock_trim_clk: 4 delay buffers, registers at 386.8 to 461.3 ps
  SRAM clock u_grid0.u_macro: round 3, fed from delaybuf_14_clk 171.8 um away, arrival 352 ps, target 360 ps
  Hold misses before repair: sram 388 scan_in 1814 data 914 other 0
  [INFO RSZ-0032] Inserted 5900 hold buffers.

The following table compares the stages with R10, at SS with estimated
parasitics up to global routing.

=============================  ================  ================
Figure                         R10               R14
=============================  ================  ================
SRAM inputs missing hold       1,076             388
SRAM clocks against target     +49 to +84 ps     -8 to +23 ps
Hold buffers after the tree    6,525 (routed)    5,900
Setup after the tree           met               +10.0 ps
Setup after global routing     met               +10.1 ps
Global routing overflow        0                 0
Register clock spread (est.)   92 ps             75 ps
=============================  ================  ================

The SRAM taps now land within 23 ps of their early target, so a third of
the SRAM hold misses remain for repair. The trim stopped at 75 ps, because
1% of the registers lay up to 28 ps above the 99th percentile that served
as its late mark, and the arrivals after routing spread further than the
estimates (R10: 123 ps estimated on the final netlist against 128 ps
extracted, and 92 ps at the tree). The setup margin made repair after the
tree and after global routing run 30 and 72 minutes.
