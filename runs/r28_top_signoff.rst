==============================================
R28 Top: built on R27's views, whole sign-off
==============================================

The top was built from synthesis on commit 08e03f9 with the clock fixes of
R26 and the meshes of R24. Its placement read partition views written from
R27's tree, and its tree, routing and reports the views written from the
routed R27 partition, one corner a session, so that the balance used the
routed insertion (361.4 ps at SS) rather than the tree's (389.8 ps). The
partition's LEF is the same from either stage. The stages ran on 8 threads
(tree 16 min, global routing 25 min) and detailed routing on 10 (40 min,
23.1 GB), beside the partition's sign-off run.

The tree
--------

.. code-block:: text

  Clock port clk buffered by BUFx12_ASAP7_75t_L
  Top clocks: 6082 core and 146 fabric registers, 4 partitions at 361.4 ps insertion
  Top clocks pass 1, func: core 681.9 ps, latest partition 699.2 ps
  Top clocks pass 1, group 4: core 8980.0 ps, fabric 8958.9 ps
  Forwarded clock scan_clk_out: 1 delay buffers, edge at 9045.4 ps, 65.4 ps after the registers' mean
  Hold misses before repair: sram 306 scan_in 1532 data 1073 other 0
  [INFO RSZ-0032] Inserted 6094 hold buffers.

The three SRAM clocks landed within 10 ps of their early target. The rule
that sizes up the drivers of gated clock nets found none over its 75 ps:
a probe session on the tree's database (a short script outside the
repository) read the worst gated net at SS on estimated wires at 44.1 ps
(``clknet_0_u_egress.out_clk``) and the egress tag entry that reached
62.55 ps at TT in R23 read 37.2 ps, so the estimate is no guide to the
routed slew of these nets, which route on the default rule.

Global routing
--------------

Global routing needed ten extra rounds, for a local pile-up rather than a
channel: the core and fabric trees' balance buffers (7 and 19 BUFx4) stand
within about 2 um of each other in the spine, and the gcells around them
were over capacity by up to 187 tracks after five rounds. It then ended
without overflow (27.04% of M2 to M7), and repair left setup at +10.1 ps
and hold at +10.0 ps with 223 more hold buffers.

Detailed routing and the flow's report
--------------------------------------

The router went from 14,104 violations to 0 in eight rounds. The final
report, with the extracted parasitics of each corner, gives:

=======================  ====================  ======================
Item                     R21                   R28
=======================  ====================  ======================
Setup at SS              -38.2 ps              -27.4 ps (TNS -313 ps)
Hold at SS               n/a                   -7.8 ps
Hold at FF               0.0 ps                -5.4 ps
Cells                    42,599                42,953
Hold buffers, cell area  7.63% (global route)  7.90% (6,317)
SLVT cells               8.3%                  8.29%
Router violations        0                     0
=======================  ====================  ======================

Setup is again the solver's read of the partitions (``u_part2`` to
``u_solver.off_im[1][13]``), which met with its 10 ps margin at global
routing and lost 37 ps once extracted. The worst hold path is a shift path
from an ungated register of ``u_core_regs`` into one behind the merge gate,
whose clock arrives 96 ps later (55 ps after the reconvergence credit).

The whole sign-off run
----------------------

``signoff run signoff/prx_top.toml -j 8 --record`` (the command of ``make
signoff-top``, started by hand after ``scripts/bump_sources.py --check``
passed on this database) took 59 min and ended SIGNOFF FAIL with 20 checks
passed, among them DRC (3 of 3 decks on 344 windows), LVS (traced),
crossings, routing, power (239.5 mW), bench, coverage and mutants.

.. code-block:: text

  OPEN  slack     fail setup/func/SS: -0.02741 ns, u_part2/slv_rdata[125] to u_solver.off_im[1][13]; 24 of 8080 endpoints miss
                  fail hold/func/FF: -0.000719 ns, s_axis_tdata[23] to u_ingress.edge_q[23]; 1 of 8028 endpoints miss
                  fail hold/shift/SS: -0.007805 ns, u_core_regs.copy_profile[10] to u_core_regs.table_wdata[43]/SI; 7 of 14304 endpoints miss
                  fail hold/shift/FF: -0.001438 ns, u_egress.g_entry[0].tag_q[6] to u_egress.g_entry[20].tag_q[6]/SI; 2 of 14304
  FAIL  ir        fail drop/VDD: 2.6733 % (at most 2), 18.7 mV at u_part1 (95.04, 94.761)
                  fail drop/VSS: 2.6056 % (at most 2), 18.2 mV at u_part1 (95.04, 95.145)
  FAIL  equiv     fail macros: 16 of 1804 macro inputs differ from the synthesised netlist: u_part3/scan_in[0] ...
  FAIL  rtl       error registers: 83 of 6203 registers' next states are undecided, with differences elsewhere
                  fail macros: 16 of 1804 macro inputs differ from the RTL: u_part3/scan_in[0] ...
  FAIL  gatesim   fail final/test=testmode: fails from seed1, seed2, seed3, ones: BENCH FAIL, after:
                  FAIL 27761.4 ns: result 0 of segment 0 leaves before its element was taken
  OPEN  levels    fail prx_part: build/signoff/prx_part/report.json says FAIL
  FAIL  macros, clocks, electrical: every item passes; the pending rows of R23 had nothing left to
                  hold and are removed

The items of R23 are answered: the clock port is buffered, the forwarded
shift clock meets output hold, and the clock slew at the egress registers,
the one slew over 320 ps and the partition abstract pass. The top's drop
was judged for the first time with the generated bump sources; it peaks
at the centre of the south-west partition (95.0, 94.8 um), at 2.67%
against the top's 2.0%, where the project's map with its own activity
read 1.87%.

The 16 partition inputs that the equivalence and RTL checks flag are the
partitions' scan_in pins, which the top's chain segments drive once
stitched. ``[[inserted]]`` names only the top's own ports: a run of
``--only equiv`` on a copy of the configuration with ``u_part*/scan_in*``
added stopped with "matches no port of the final netlist", so the item is
listed as a limit of the command, and the partition's own equivalence run
(scan_in listed, 6 of 6) and the scan shift simulation stand in.

The test-mode run fails on the final netlist alone, after the scan shift
has filled the registers at random: four results with all-ones tags leave
the egress at 27,761 to 27,764 ns while rst_n is low. The synthesized
netlist has no chains, so its registers keep their values through the
shift. The cause is not yet found.

Project scripts on R28 and R27
------------------------------

===========================================  ==========================================
Script                                       Result
===========================================  ==========================================
``scripts/netlist_sim.py all``               PASS, 16 chains of 1,959 with the stagger,
                                             mbist and mbist with a stuck bit, 787 s
``scripts/cell_share.py``                    PASS, hold buffers 7.90% and 4.19%, SLVT
                                             8.29% and 21.68% (top, partition)
``scripts/ir_shift.tcl`` (top)               PASS, 0.351% in shift and 0.814% in the
                                             stagger slot (VDD)
``scripts/ir_func_map.tcl`` (top)            map, 1.841% VDD and 1.873% VSS at 302.7 mW
``scripts/bump_sources.py --check``          PASS
``scripts/flat_checks.py``                   FAIL, skew of clk 146.8 ps at SS and
                                             110.3 ps at FF; groups 0 to 3 89.2 ps
                                             at SS (58.4 ps at FF); group 4 68.2 ps
                                             (passes); setup -12.5 ps in func and
                                             -30.0 ps in mbist, hold -7.8 ps in shift
                                             and capture, at SS
===========================================  ==========================================

ECO trial
---------

The ECO stage (``flow/scripts/eco.tcl``) was first tried on R28 with 6
threads, beside the sign-off run, called as ``make prx_top-eco`` calls it.
Its first round read the flow's SPEF (setup -27.4 ps, hold -7.8 ps at SS),
planned the same 18 Vt swaps and 196 new cells as the first round of R30,
moved no other cell and destroyed the wires of 392 nets. Its detailed route
took 15 min for the first pass (914 violations, 23.6 GB) and was stopped in
the second pass, since with the sign-off run beside it less than 5 GB were
left. It ran again on its own afterwards and closed the top's timing (R30).

IR maps
-------

The maps below come from ``scripts/ir_func_map.tcl`` and
``scripts/ir_shift.tcl`` on R28 and R27: the top's functional map on VSS
(1.873% with the script's own activity, against the sign-off command's
2.606% with the workload's), its shift and stagger-slot maps on VDD, and
the partition's functional (0.627% with the script's activity) and
stagger-slot maps.

.. image:: ir_r28_top_func_VSS.png
.. image:: ir_r28_top_shift_VDD.png
.. image:: ir_r28_top_stagger_VDD.png
.. image:: ir_r27_part_func_VDD.png
.. image:: ir_r27_part_stagger_VSS.png
