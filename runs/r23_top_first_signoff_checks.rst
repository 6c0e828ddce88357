==================================================
R23 Top: first sign-off checks on the routed top
==================================================

The routed top of R21, with the partition views of R18, was checked by
``signoff run signoff/prx_top.toml --only`` on every check but the
long-running ones (bench on netlists, coverage, mutants, equivalence, RTL
comparison, power, IR drop and DRC), so this is not the whole sign-off
run. Configuration of commit 112d582. The first try stopped at once,
because the command reads every macro at TT and the partition had only
slow and fast views; the flow now writes a typical view too, in a session
of its own. The view used here was written by calling the flow's abstract
step directly with the same settings; the make target itself has not run.

=============  ===========  ===============================================================
Check          Result       Finding
=============  ===========  ===============================================================
placement      pass
size           pass         cells inside the partition not counted
grid           pass
parasitics     pass         SPEF for SS, TT and FF
corners        pass
routing        pass
lvs            pass         traced, no ASAP7 deck; the partition traced to its pins
structure      fail, fixed  two reserved and one unneeded input bit, two reserved outputs;
                            listed with their reasons, then 7 of 7 (``--only structure``)
crossings      fail, fixed  the AHB bridge's handshake, held data and reset synchronizers
                            unlisted; listed by scheme, then 13 of 13 (``--only crossings``)
slack          fail         setup -38.2 ps at SS (func, mbist, 26 endpoints); hold -5.8 ps
                            at FF (3 endpoints at ingress edge registers); output hold at
                            ``scan_clk_out`` -20.3 ps at FF in shift and capture
electrical     fail         one pin 3.7 ps over the 320 ps slew limit; the ``clk`` port
                            meets the clock multiplexers without a buffer
macros         fail         the top's database holds R14's partition abstract, whose
                            obstructions differ from R18's LEF
clocks         fail         clock slew 62.55 ps at TT against 60 ps on 4 egress tag
                            registers behind a gate whose nets route on the default rule
sdc            pass
constrained    pass
exceptions     pass
levels         fail         the partition's run (R22) is older than the egress RTL change
=============  ===========  ===============================================================

The setup misses are the solver read paths of R21. The hold misses sit at
the ingress edge registers, fed straight from ``s_axis_tdata``, and at the
forwarded shift clock ``scan_clk_out``, whose output budget the tree's
forwarded tap misses by up to 20 ps at FF. The abstract mismatch comes from
building the top's placement on R14's views and its tree and routing on
R18's: the next top run starts from synthesis with the current views.

The project's scripts ran on the final netlists of both levels:
``scripts/netlist_sim.py all`` passed the scan shift through all 16 chains
of 1,959 flip-flops with the stagger in place (39.2 us simulated in 17 s),
and the memory BIST run and the BIST run with a stuck SRAM bit (1,345 s in
all, most of it building the simulator). ``scripts/cell_share.py`` gave 7.63%
of the top's cell area in hold buffers and 8.30% SLVT cells.

``scripts/flat_checks.py`` read both final netlists with the extracted
SPEF of each copy. Its sessions at SS in func, shift and capture finished
in this run (about 600 s each); mbist and the FF corner did not. The
following table gives its figures.

==========================  ===========  ===========  ===========
Item                        func, SS     shift, SS    capture, SS
==========================  ===========  ===========  ===========
Setup WNS, flat             -19.0 ps     +900.8 ps    +900.8 ps
Hold WNS, flat              +21.7 ps     -11.8 ps     -8.5 ps
Skew over both levels       156.0 ps
Skew, groups 0 to 3                      113.8 to
                                         114.2 ps
Skew, group 4                            62.4 ps
==========================  ===========  ===========  ===========

Flat setup is 19 ps better than the command's -38.2 ps through the
partition's timing view. The shift hold miss is the output hold at
``scan_clk_out``. The skews over both levels and within groups 0 to 3
fail their limits of 100 and 80 ps, most of it the spread inside the
partitions; group 4 passes.

``scripts/ir_shift.tcl`` on the routed top, with the partitions' shift
power drawn at their supply pins and the bumps as sources, gave the
following drops, against the top's share of 2.5% at 1.25 times power.

=========  ====  ==========  =========  ========  =======
Case       Rail  Power (mW)  Drop (mV)  Drop (%)  Verdict
=========  ====  ==========  =========  ========  =======
shift      VDD   49.579      1.83       0.290     pass
shift      VSS   49.579      3.49       0.554     pass
stagger    VDD   56.320      7.08       1.124     pass
stagger    VSS   56.320      13.00      2.063     pass
=========  ====  ==========  =========  ========  =======

The maps below show the top's VSS rail in shift and in the stagger slot,
where the busiest group's partition draws its shift current, and the
partition's VDD rail in its functional workload (``scripts/ir_func_map.tcl``
on R18, mapped and not judged, 0.663% at its worst on VSS with the
script's own activity; the sign-off run R22 judges it at 0.450% on VDD).

``scripts/ir_func_map.tcl`` on the routed top, with its own activity
(registers at 0.2 transitions a cycle, 179.0 mW), mapped 1.530% on VDD and
3.190% on VSS in the functional case. The map is not a judgment, but it
lies over the top's share of 2.5%, and VSS reads about twice VDD in every
case of the top, which points at the VSS side of its grid or bumps. The
sign-off command's ir check on the top has not run.

.. image:: ir_prx_top_func_VSS.png
.. image:: ir_prx_top_shift_VSS.png
.. image:: ir_prx_top_stagger_VSS.png
.. image:: ir_prx_part_func_VDD.png
.. image:: ir_prx_part_stagger_VDD.png
