=========================================
R43 Partition tree trials, SRAMs on first
=========================================

These runs built only the clock tree and global routing of the partition,
on the placement of the release run (R42, commit b7f14b5), at 4 threads
and with detailed routing left out. A per-pin arrival report at SS (func
constraints, OCV derates, SRAM clock pins left out as in the plan's
section 6.5) gave the spread and mean insertion of the registers at each
stage.

The base tree showed two of R38's causes at work. The SRAM taps, attached
after the trim, had landed on the trim's BUFx2 delay buffers. One such tap
fed ``u_grid1`` over 114 um and took 77 ps where 25 ps was planned, and the
288 registers behind ``u_cov.u_even_gate`` came 45 ps after the trim's
late mark. The trim's BUFx2 steps measured 21 to 36 ps, not the 15 ps that
the setting assumes.

The trial flow attaches the SRAMs before the trim, through a buffer at the
tap and one beside the macro, and never on a trim buffer. It then sizes the
latest leaves up (BUFx4 to BUFx12), delays early branches into a 20 ps
window with a 25 ps step, sizes every leaf into the window, and adds delay
only to an SRAM that falls outside its 50 ps lead by more than 15 ps. The
script changes are kept as ``r43_tree_change.diff`` against commit
b7f14b5.

The following table gives the runs (spread, 1st to 99th percentile and mean
insertion in ps at SS).

====  ===============  ===================  ===================  ========  ===========  ======
Run   Tree             After the tree       After global route   Overflow  Setup (GRT)  Cells
====  ===============  ===================  ===================  ========  ===========  ======
base  flow of b7f14b5  91.9 / 88.5 / 436.9  93.3 / 89.5 / 444.3  0         +10.0 ps     76,437
t1    SRAMs first      47.1 / 24.7 / 491.8  45.4 / 24.4 / 500.5  0         +10.2 ps     77,415
t2    t1, tap buffers  32.8 / 25.2 / 421.1  50.7 / 28.0 / 428.8  0         +4.9 ps      75,993
t3    t2, SRAM delay   32.8 / 25.2 / 421.1  not routed           n/a       n/a          75,349
====  ===============  ===================  ===================  ========  ===========  ======

Setup is the worst slack that the repair after global routing printed,
and t2 left two endpoints under the repair's 10 ps margin. In t1 the long tap wires hung on tree buffers made the
``clk_regs`` leaves 60 ps late, and the trim lifted the rest of the tree by
55 ps of insertion. In t2 the tap's own buffer drives the wire, and the
spread after the tree fell to a third. It then grew by 18 ps in global
routing: nine ``cov_clk`` leaves in the channel between ``u_cov1`` and
``u_weight`` (``clkbuf_leaf_109`` to ``_112``) came about 25 ps later on
routed wires and set the late end. That is R38's macro-channel cause,
which none of these trials addressed. In t3 all six SRAM clock pins lie
within 50 +/- 15 ps of the median register at the tree.

The 45 ps share is not yet met after global routing. The FF corner, the
clock-pin slew at TT, hold at the SRAM inputs, detailed routing and the
top were not run. The change is not in the flow, so the release run keeps
the tree of b7f14b5.
