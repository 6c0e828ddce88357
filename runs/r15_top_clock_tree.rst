==================================================
R15 Top: clock tree with the partitions balanced
==================================================

The top ran from synthesis on the RTL of commit 65bc39f, whose clock
multiplexers are kit cells behind their wrapper, with the partition's views
written from the routed partition of R10 (one corner a session, mean clock
insertion 329.8 ps at SS). Three tree builds failed before this one, and
each showed a cause that the flow now handles.

.. code-block:: text

  [ERROR ODB-0370] Attempt to disconnect term B1 of dont_touch instance u_test.u_clk_mux_core.u_cell
  Top clocks pass 0, func: core 707.3 ps, latest partition 1501.8 ps
  Error: cts.tcl, 90 core_clock_delay_shift_0: 1883.6 ps after 40 delay buffers, target 8601.3 ps

=====  ===================================================  ===========================================
Build  Cause                                                Change
=====  ===================================================  ===========================================
1      the multiplexers were held before the tree, whose    held only after the tree
       builder must buffer their inputs
2      with the partitions' pins off the tree, the builder  the partition multiplexers' A1 input off the
       balanced the multiplexers' clk inputs as sinks       tree instead, pins buffered after it
       (45 delay buffers, partitions at 1502 ps)
3      the builder cloned ``u_test.u_sclk_buf4.u_cell``,    clones of a clock source's buffer merged
       on which sclk4 is created, and fed the core          back after the tree
       multiplexer from the clone, which has no clock
=====  ===================================================  ===========================================

The fourth build balanced both levels. The core tree's registers were
trimmed from 541-633 ps to 589-633 ps (88 delay buffers). The partitions'
registers (pin arrival plus the view's insertion) came to 686, 691, 709
and 695 ps against the core tree's mean of 690.5 ps, after three delay
buffers at the core root and one to six ahead of each partition pin. In
shift, group 4's fabric tree got 15 delay buffers at its root and met the
core tree at 9008.5 ps against 9009.0 ps.

.. code-block:: text

  Top clocks pass 1, func: core 674.5 ps, latest partition 695.0 ps
  core_clock_delay_1: 3 delay buffers, 690.5 ps against 690.0 ps
  Top clocks pass 1, group 4: core 9009.0 ps, fabric 9008.5 ps
  Forwarded clock scan_clk_out: round 1, gate output at 9019.7 ps, registers' mean 9009.0 ps

Two port problems came up in repair after the tree. ``scan_clk_out`` left
from the shift clock's source buffer, 600 ps ahead of the registers whose
clock it forwards, and missed its own port budget on hold by 605 ps: its
gate now takes the clock from the tap of the core tree that meets the
registers' mean (9020 ps against 9009 ps). And the flow's bound on the
static straps met the 4 ns output budgets of ``scan_out`` and
``scan_clk_out`` (64 ports at -611 ps), which repair cannot help: the flow
SDC now declares the straps false to the output ports, with its reason.
The run took that SDC from the tree on; its placement had the older one.

Repair after the tree then met setup on all but one enable,
``u_egress.u_out_gate.u_icg/ENA`` at -21.7 ps, and put in 3,212 hold
buffers. In this run it ran in a session resumed from the trees' database
(``4_1_cts_trees.odb``) with the same commands as the tree step, after the
first attempt had spent its time on the strap ports.

Global routing did not converge with the stock 30 congestion iterations.
Its overflow, all at the centre of the spine where the four partitions'
``in_``, ``out_`` and ``coef_`` pins meet the splitter and the merge, grew
from 21,615 in 123 cells at iteration 10 to 58,204 in a second round,
which spread into cells over the partitions that have no horizontal
capacity at all. The run was stopped. With congestion allowed and ten
iterations a round, the router released the non-default rules of the
egress clock nets and ended at no overflow.

.. code-block:: text

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M3              950562        407353           42.85%             0 /  0 /  0
  M5              709188        220819           31.14%             0 /  0 /  0
  Total          4069351       1058806           26.02%             0 /  0 /  0
  [ERROR RSZ-3006] Failed to insert buffer before loads for net u_test.u_clk_mux_core.select_func

Repair after global routing then stopped, because the tree step had held
the clock multiplexers with dont_touch and repair had to buffer their
select net. The multiplexers are no longer held (their clones are merged
back instead), and global routing was repeated with the hold released by a
hook of the run. It ended again at no overflow, with setup at -46.8 ps
on 22 endpoints, all behind the enable of ``u_egress.u_out_gate`` (TNS
-313.7 ps), and hold met after 414 more hold buffers. The top has no
detailed routing, GDS or sign-off run yet.
The spine centre needs its pins spread along the spine edge, or a wider
centre, before the top is placed again.


Detailed routing was then started on that global route (8 threads). It
cleared most violations in three rounds but slowed at the spine centre,
and it was stopped in its fourth round to free the memory for the
partition's routing:

.. code-block:: text

  round 0   10,937 violations   46 min
  round 1    2,084 violations   71 min
  round 2    1,502 violations   52 min   peak 23.1 GB

The top therefore still has no routed database, GDS or sign-off run. Its
next placement is described in R17.
