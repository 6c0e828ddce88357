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

Detailed routing ended with no violations after 2 h 2 min on 8 threads, and
the flow's final report, with the extracted parasitics read for each
corner, gives the routed figures below.

.. code-block:: text

  setup_wns_ps_slow            10.1
  hold_wns_ps_fast             -19.7
  hold_tns_ps_fast             -944.2
  cells                        78363
  cell_area_um2                10369.5
  slvt_pct                     22.2
  router_violations            0

=============================  ================  ================
Routed figure                  R10               R14
=============================  ================  ================
Setup WNS at SS                -4.2 ps           +10.1 ps
Hold WNS at FF                 +1.7 ps           -19.7 ps
Slew over the limit (flow)     45 pins (R12)     none
Hold buffers, share of area    4.59%             4.25%
SLVT share of cells            21.2%             22.2%
Register clock spread at SS    128 ps            111 ps
=============================  ================  ================

Every hold miss lies at the data inputs of ``u_cov0.u_macro``. Its clock
buffer hangs on ``delaybuf_8_clk``, 162 um away, and the routed wire makes
the SRAM clock arrive 33 ps after the register that launches into it at FF,
where the estimate had put it 23 ps late at SS. The clock spread comes from
the covariance unit's gated tree, which arrives about 40 ps earlier routed
than estimated (347 ps against 387 ps), while the late leaves stay at 440 to
458 ps. A trim on estimated wires cannot reach that: the next step is the
same trim on the routed database with extracted arrivals, together with
hold repair at the SRAM inputs and a limit on the distance from an SRAM to
its tap, as a scripted ECO stage. The spread was measured in an OpenROAD
session of its own on ``6_final.odb`` with ``6_final.spef`` and the SDC's
derates, not by the project's skew script, which needs the routed top; the
hold-buffer and SLVT shares come from ``scripts/cell_share.py``.

The whole sign-off run on this database (``signoff run signoff/prx_part.toml
-j 6 --record``, configuration and RTL of commit 2ba9a83) took 81 minutes
on a shared machine and ended SIGNOFF FAIL with 22 items passed.

.. code-block:: text

  OPEN  slack        fail hold/func/FF: -0.019658 ns, u_cov.g_cov_entry[0].entry_q[2]$_DFF_P_/QN
                     to u_cov0.u_macro/wd_in[2]; 148 of 13776 endpoints miss
                     fail hold/func/TT: -0.001034 ns; 2 of 13776 endpoints miss
  OPEN  clocks       fail port_skew/func/SS/clk: 0.049534 ns (at most 0.04715),
                     u_pctrl.slv_rdata[38]$_DFF_P_/CLK at 0.4162, mean 0.3667
  OPEN  electrical   fail port_buffers: scan_out[0], scan_out[2]
  FAIL  ir           fail pending/*: nothing fails under the pending row prx_part:ir
  FAIL  mutants      fail pending/*: nothing fails under the pending row prx_part:mutants

Setup, slew, IR drop, equivalence, coverage, mutants, DRC and LVS (traced)
now pass. The IR and mutant failures only ask for their pending rows to go,
which they have: the drop stays within 0.4% on this placement, and the
partition's bench now runs all twelve tests. Four mutants still survive
and are listed for better tests. The clock-slew misses of R12 are gone with
the leaf buffers on trunk nets, and one port register of the solver read
port sits 2.4 ps over the port skew limit. Its 14 figures are recorded in
``signoff.csv`` (setup slack +0.010138 ns, hold slack -0.019658 ns, power
50.9 mW).

