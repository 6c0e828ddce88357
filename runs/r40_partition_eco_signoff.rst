============================================
R40 Partition ECO with its port buffer, PASS
============================================

R35's ECO stopped with ``ECO left unrouted nets``: the port buffer and its
net were made in the database before ``global_route -start_incremental``,
so the new net had no route guide and detailed routing skipped it. The
buffer is now made after the incremental global routing has started
(commit cd58cc5), so that the router takes it with the round's other
changed nets.

The first run with that order stopped at the grid check, because the
buffer's supply pins were left open. ``global_connect`` skips an instance
that is already ``dont_touch`` (ODB-0383), so the buffer's VDD and VSS are
now connected before ``set_dont_touch`` (commit 73700cc). The third run
(``make prx_part-eco``, 8 threads, 32.5 min, 28.9 GB peak) on R32's routed
partition ended as follows.

Its log, as noted in that session (the log itself was not kept), named
the port buffer for ``scan_in[3]``, 85 hold buffers in the repair's own
count, 383 cells inserted and 5 resized in round 1 with 769 nets rerouted
and no router violation, and after extraction +7.9 ps of setup and +19.5
ps of hold at SS and +8.8 ps of hold at FF, then ``ECO passed``.

Setup repair worked on 9 endpoints and resized 5 cells, 3 of them to a
faster threshold. The variant's final report gives 76,820 cells, 6,299
flip-flops, 10,255.2 um2 of cells and an SLVT share of 27.5%. Its abstract
(one corner per session) puts the registers at 357.4 ps mean insertion at
SS (317.9 to 409.6 ps), 206.5 ps at FF (186.7 to 230.5 ps) and 261.3 ps at
TT. The abstract LEF is the same as the base variant's.

The whole sign-off run (``signoff run signoff/prx_part.toml -j 8
--record`` in a clean checkout of commit 0c81e89) ended with
``SIGNOFF PASS prx_part: 28 passed``. Its recorded figures
(``runs/signoff.csv``) are +7.873 ps of setup and +7.395 ps of hold, 50.85
mW, 55,826 timed endpoints and a die of 32,529.7 um2.

The following table compares the partition's last three whole runs.

========================  ==================  ==================  ==================
Figure                    R32                 R35                 R40
========================  ==================  ==================  ==================
Checks passed             27                  27                  28
Failed                    electrical          electrical          none
Setup at SS               +7.4 ps             +8.7 ps             +7.9 ps
Hold                      +2.1 ps             +7.4 ps             +7.4 ps
Power                     n/a                 50.85 mW            50.85 mW
Cells, final              76,437              76,826              76,820
========================  ==================  ==================  ==================

The project's own scripts ran on the same database in the same session.
``scripts/ir_shift.tcl`` gave 0.032% (VDD) and 0.040% (VSS) in shift and
0.128% and 0.158% in the stagger slot of the busiest group, against 0.5%,
and ``scripts/ir_func_map.tcl`` mapped 0.268% and 0.294% at 73.7 mW (1.25
times power). ``scripts/netlist_sim.py all`` shifted all 16 chains with the
stagger (1,985 cells each, 415 in the top's group and 1,570 in a
partition's) with no miss. Its BIST runs, the top's IR maps and the
pictures of these maps were not kept, because the build folder of that
session was lost, and they are repeated in the release run (R42).
