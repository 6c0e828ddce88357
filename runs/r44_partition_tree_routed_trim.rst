==============================================
R44 Partition tree sized again at global route
==============================================

This run rebuilt the partition from synthesis through global routing with
R43's tree change (``r43_tree_change.diff``, the variant t3 with the SRAM
delay step) at a pinned 4 threads, and added a step after global routing
that sizes the tree again on routed parasitics. The arrivals come from
``flow/scripts/clock_arrivals.tcl`` of the trial patch, at SS and FF with
the func constraints and OCV derates, SRAM clock pins left out as in the
plan's section 6.5. Detailed routing was started twice and stopped both
times by the machine's memory, which the release run (R42) held at the
same time, so nothing here is routed in detail.

R43 gave the global-route figure of t2 (50.7 ps) but never routed t3. On
the same placement flow, t3 reads 39.1 ps after global routing. The late
end is the leaves ``clkbuf_leaf_106`` to ``_112`` of ``cov_clk`` in the
channel between ``u_cov1`` and ``u_weight``. They hang on one net
(``clknet_4_5__leaf_cov_clk``, 14 leaves over about 107 um of M5 and M6)
driven by a BUFx8 at the north-east corner of ``u_cov1``. On routed wires
their inputs arrive 10.5 ps later than the tree's estimate, against 5.4 ps
for the ``clk_regs`` leaves. The trim assumes the M5 rate for every clock
net, but global routing keeps only the trunk on the clock layers and
routes leaf nets on M2 and M3. The route itself runs straight down the
channel with no overflow, so neither a blockage nor a routing rule applies.

The new step (``flow/scripts/grt_post.tcl`` as ``POST_GLOBAL_ROUTE_TCL``,
for the trees that ``CLOCK_ROUTED_TRIM_ROOTS`` names) sizes up the buffer
above the latest leaves, one cell at a time, on global-route parasitics
estimated again after each change. A size is taken only if no register
falls below the tree's early end. The cells are then legalized and their
nets rerouted incrementally.

::

  clkbuf_4_5__f_cov_clk BUFx8_ASAP7_75t_L to BUFx12_ASAP7_75t_L, latest register below its input 449.7 to 440.5 ps
  Clock route trim clock_route_clk round 0: 1 of 7 late buffers resized, registers at 410.7 to 446.7 ps
  clkbuf_4_5__f_clk_regs BUFx8_ASAP7_75t_L to BUFx10_ASAP7_75t_L, latest register below its input 443.8 to 436.7 ps

The following table gives spread, 1st to 99th percentile and mean
insertion of the partition's registers in ps.

=======  ======  ===================  ===================  ===============
Run      Corner  After the tree       After global route   After detailed
=======  ======  ===================  ===================  ===============
R43 t3   SS      32.8 / 25.2 / 421.1  39.1 / 26.8 / 428.8  not run
R43 t3   FF      25.9 / 19.4 / 234.9  24.6 / 20.5 / 238.3  not run
R44 t4   SS      same tree            29.8 / 19.2 / 428.0  not run
R44 t4   FF      same tree            20.5 / 16.9 / 238.0  not run
=======  ======  ===================  ===================  ===============

Both variants read +4.0 ps of setup and +17.5 ps of hold at SS on the
global-routed database, and +9.7 ps (t3) and +7.2 ps (t4) of hold at FF,
with no overflow and 75,998 cells. The repair after global routing
printed +10.3 ps setup and +10.0 ps hold, before the sizing step. A first
version of the step also sized trunk buffers and leaves, judged on
wire-less timing, and pulled the early end to 378 ps (52.1 ps of spread),
so it sizes only buffers above the late leaves. ``repair_timing`` after
the sizing stopped with EST-0104, so the step prints the worst slacks
instead.

The spread after global routing is inside the partition's 45 ps share at
both corners. Detailed routing, extraction, the sign-off run and the top
on these views were not run. In the SRAM delay step, three SRAMs' buffers
got the same name (``sram_clock_delay_0``) without an error, which was
not looked into. The change is kept as ``r44_tree_change.diff`` against
commit b7f14b5 and is not in the flow.
