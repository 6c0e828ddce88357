=====================
PRX integration notes
=====================

1 Block and views
=================

PRX is delivered as one hard block, ``prx_top``, which contains four copies
of the hardened partition ``prx_part`` (``u_part0`` to ``u_part3``). The
chip sees the top alone. The partition's views are delivered as well,
because the top's netlist and SDCs name it as a cell.

The following table gives the views of each level that ``make handoff``
writes. Corner SS is 0.63 V and 100 C, and FF and TT are the kit's other
two library corners.

=============  =============================  ================================================================
View           Files                          Content
=============  =============================  ================================================================
GDS            ``L.gds``                      the routed layout; the top's holds the partitions' layout, so it
                                              stands alone except for the SRAM macros, which have no GDS in the
                                              kit
LEF            ``L.lef``                      abstract, with obstructions over the whole block on every layer
                                              that the level uses
Liberty        ``L_SS.lib``, ``L_FF.lib``,    timing of the level as a cell, with its clock insertion in every
               ``L_TT.lib``                   arc, each corner written in an OpenROAD session of its own
Netlist        ``L.v``                        the final netlist, without fill, tap and other physical-only cells
SPEF           ``L_SS.spef``, ``L_FF.spef``,  extracted parasitics of the final layout
               ``L_TT.spef``
SDC            ``L_func.sdc``,                one file per mode, written out whole after the tree, so that it
               ``L_shift.sdc``,               sources no other file and names every reference pin and case
               ``L_capture.sdc``,             value
               ``L_mbist.sdc``
Manifest       ``manifest.txt``               every file with its size, SHA-256, writer, database, run and
                                              commit
=============  =============================  ================================================================

``L`` is ``prx_part`` or ``prx_top``, and each level has a folder of its
own. A Liberty view is written with one corner loaded, because with several
the fast view takes the slow clock-to-output and hides hold misses at the
level above. The Liberty views carry the supplies ``VDD`` and ``VSS`` as
plain input pins without arcs, as the timing model writer gives them. The
kit's extraction rules hold one process corner, so the three SPEF files of
a level carry the same parasitics. The top's views and its read-back time
the partitions on the partition's hand-off Liberty.

The shift SDCs hold only the scan flip-flops' SE pins at 1. OpenSTA passes
no clock edge through a clock gate whose SE pin is held at 1, so the gates'
SE pins are left free and the registers behind them are timed as on
silicon, with the gating checks on the gates' enables. The capture SDCs
leave every SE pin free, so that the switch of the retimed scan enables is
timed. In every SDC a library cell is named with a wildcard for its
library, as in the repository's constraints, so that each file reads alike
at one corner or at several.

The following table gives the variables of ``make handoff``. The databases
default to those that the sign-off configurations name, which for the top
is its ECO variant.

========================  ==================================  =============================================
Variable                  Default                             Meaning
========================  ==================================  =============================================
``HANDOFF_DIR``           ``build/handoff``                   folder of the views and the manifest
``HANDOFF_WORK``          ``build/handoff_work``              logs and the flow's own views of each session
``HANDOFF_PART_ODB``      ``odb`` of the partition's          partition database
                          configuration
``HANDOFF_PART_GDS``      ``gds`` of the same                 partition GDS
``HANDOFF_TOP_ODB``       ``odb`` of the top's configuration  top database
``HANDOFF_TOP_GDS``       ``gds`` of the same                 top GDS
``HANDOFF_PART_RUN``,     ``unnamed``                         run that made each database, for the manifest
``HANDOFF_TOP_RUN``
``HANDOFF_PART_COMMIT``,  the checkout's commit               commit that each database was built from
``HANDOFF_TOP_COMMIT``
========================  ==================================  =============================================

After writing, the rule reads every view back once and fails on a view
that is missing, empty or unread. LEF and Liberty are read into OpenROAD,
and each Liberty cell must carry exactly the LEF's pins. Each mode's SDC is
read into OpenSTA at each corner, in a session of its own with the level's
netlist and the corner's Liberty and SPEF, and must read without a warning,
leave no driver with loads unannotated and leave no endpoint
unconstrained. The partition's layout in the top's GDS is compared with
the partition's GDS. The flow's stream-out draws every standard cell that
both levels use twice over itself, and the comparison ignores those
duplicates.

2 Outline and pins
==================

The block is a rectangle. The top's own logic sits in a north-south spine
in the middle of the die, with ``u_part0`` north-west (R0), ``u_part1``
south-west (MX), ``u_part2`` north-east (MY) and ``u_part3`` south-east
(R180), so that every partition's pins face the spine. The following table
gives the outline on the current floorplan (runs R32 and R34) and on the
previous one, which the figures of later sections still rest on where
they name R27 to R30.

==================  ====================================  =============================================
Item                Current (runs R32, R34)               Previous (runs R27, R28, R30)
==================  ====================================  =============================================
Partition die       180.36 um square (32,530 um2)         189.00 um square (35,721 um2)
Top die             425.088 x 375.300 um (159,535.5 um2)  439.56 x 389.88 um (171,376 um2)
Spine gap           60.48 um                              60.48 um
Channels            10.58 um west and east, 10.80 um      10.58 um west and east, 10.80 um beside the
                    beside the spine, 1.944 and 1.89 um   spine
                    at the die edges
Bumps               9 x 8                                 9 x 8
==================  ====================================  =============================================

The following table gives the top's pins by die edge. Pin counts follow
from the port table of the interface specification, section 1.

=========  ======================================================  =====  ========  =======================================
Edge       Ports                                                   Pins   Layer     Place
=========  ======================================================  =====  ========  =======================================
west       ``s_axis_*``                                            137    M4, M6    along the west channel between
                                                                                    ``u_part0`` and ``u_part1``
east       ``m_axis_*``                                            68     M4, M6    along the east channel between
                                                                                    ``u_part2`` and ``u_part3``
north      ``thru_in``                                             256    M7        over the spine's rows
south      ``thru_out``                                            256    M7        over the spine's rows
north      ``clk``, ``rst_n``, ``hclk``, ``tclk``, ``ahb_*``,      139    M5        over the spine's rows, grouped in this
           ``lbt_*``, ``test_mode``, ``mbist_mode``, ``scan_*``                     order
=========  ======================================================  =====  ========  =======================================

The supply pins of the top are its M9 straps (section 4). The partition
has 573 signal pins on M4 and M6 along its spine edge, grouped by
interface, and its supply pins are its M6 straps.

3 Layers
========

The following table gives the use of each metal layer. Partitions route
M1 to M6 over their whole area, and the top reaches over them only on M7.

=========  ==============================================  ==================================================
Layer      Partition                                       Top
=========  ==============================================  ==================================================
M1, M2     cells and supply rails                          cells and supply rails in the spine and channels
M3 to M6   signals; M5 and M6 supply straps                signals in the spine and channels only, blocked
                                                           over the partitions
M7         not used                                        north-south signals over the whole die, shared
                                                           over the partitions with the through-bus; supply
                                                           straps joining the partitions' M6 pins
M8, M9     not used                                        power only: VDD and VSS meshes to the bumps
=========  ==============================================  ==================================================

The top's LEF obstructs the whole block on every layer from M1 to M9, so
the chip routes nothing over the block. The through-bus pins are on M7 at
the north and south edges, where the neighbour's bus meets them.

4 Supply, bumps and static drop
===============================

VDD and VSS bumps lie on a 50 um array over the whole block, alternating in
a checkerboard, centred on the die with as many rows and columns as keep
every 25 um land inside it. The M8 and M9 straps are 1.6 um wide, in VSS
and VDD pairs 2.4 um apart, and the pairs repeat every 12.5 um from 6.25 um
beside the bump centres. Every land then holds two straps of each net on
each layer, mirrored about its centre and 4.25 um inside its edge, so both
rails are fed alike (R24). The sign-off configuration feeds each net at
points 1.6 um apart along its M9 straps within each land. On the current
outline the M8 pairs repeat every 6.25 um from 3.125 um beside the bump
centres, and one M7 pair straddles each partition's centre line, where the
partition's current is drawn (design specification, section 8). On the
release database that grid reads 1.331% (VDD) and 1.304% (VSS) in the
sign-off command's ir check (R42).

The following table gives the power of each mode on the release
databases (R42).

=========  ============  ====================  ===================================================
Mode       Level         Power                 Source
=========  ============  ====================  ===================================================
func       top           240.9 mW              sign-off power figure, workload at TT
func       partition     50.8 mW               sign-off power figure, workload at TT
shift      whole block   50.5 mW               ``scripts/ir_shift.tcl``, random fill, gates open
shift      stagger slot  57.3 mW               the same, busiest group at five times its average
                                               shift power
mbist      whole block   not measured
=========  ============  ====================  ===================================================

The 3% static drop per rail of the specification is taken whole inside
the block, from the bumps down, because the levels' drops add, so the chip
must hold VDD and VSS at the bumps. The following table gives the shares of
the two levels and the release figures (R42). The functional drop is
judged at 1.0 times the workload's power, where the shares are 0.4% and
2.0%, and the shift cases at 1.25 times their power, where they are 0.5%
and 2.5%.

============  ==========  ===============  =========  =======================  =======================
Case          Power       Partition share  Top share  Partition                Top
============  ==========  ===============  =========  =======================  =======================
func          1.0 times   0.4%             2.0%       0.223% VDD, 0.216% VSS   1.331% VDD, 1.304% VSS
shift         1.25 times  0.5%             2.5%       0.032% VDD, 0.040% VSS   0.178% VDD, 0.189% VSS
stagger slot  1.25 times  0.5%             2.5%       0.128% VDD, 0.158% VSS   0.568% VDD, 0.565% VSS
============  ==========  ===============  =========  =======================  =======================

The functional figures are the sign-off command's, and the shift figures
come from ``scripts/ir_shift.tcl``. All rest on the SRAMs' estimated power
and are estimates.

5 Clocks
========

The following table gives the clocks. ``clk``, ``hclk`` and ``tclk`` are
asynchronous to each other.

================  ========================  ========  ==================================  ==================
Clock             Source                    Period    Waveform                            Modes
================  ========================  ========  ==================================  ==================
``clk``           port                      943 ps                                        func, mbist
``hclk``          port                      2.5 ns                                        func, mbist
``tclk``          port                      2.0 ns                                        shift, capture
``sclk`` n        ``prx_test``, from        10 ns     rises at 2n ns, high for 4 ns       shift, capture
(n = 0 to 4)      ``tclk``
``scan_clk_out``  port, ``sclk4``           10 ns     as ``sclk4``, 0 unless              shift, capture
                                                      ``test_mode``
================  ========================  ========  ==================================  ==================

``tclk`` runs a five-state ring counter in ``prx_test``, which makes the
five shift clocks with their 2 ns stagger. Group n (``sclk`` n) clocks
partition ``u_part`` n, and group 4 clocks every register of the top
outside ``prx_test``. With ``test_mode`` high, a clock multiplexer in the
spine for each partition and for each top domain sends the shift clocks to
the registers. ``sclk4`` leaves the block on ``scan_clk_out``, 65.4 ps
after the mean of the top's registers at SS (R28), so that the tester
knows its phase.

``clk`` and ``hclk`` must both run whenever the block is out of reset in
function, because the fabric sends the configuration to the core after
every core reset. ``tclk`` may be stopped in mission mode. A
partition's mean clock insertion from its clock pin to its registers is
378.3 ps at SS and 211.0 ps at FF (R42), and the top balances it against
its own core tree.

6 Port budgets
==============

The following table gives the input and output delays of every interface,
counted from the mean clock arrival at the block's registers. Every input
is driven by a BUFx2_ASAP7_75t_R and every output is loaded with 10 fF.
The chip owns the rest of each period.

==============  ===============================  ==========  ==============  ====================
Interface       Ports                            Clock       func, mbist     shift, capture
==============  ===============================  ==========  ==============  ====================
Ingress         ``s_axis_*``                     ``clk``     420 ps          4 ns from ``sclk4``
Egress          ``m_axis_*``                     ``clk``     380 ps          4 ns from ``sclk4``
Through-bus     ``thru_in``, ``thru_out``        ``clk``     470 ps          4 ns from ``sclk4``
LBT             ``lbt_*``                        ``clk``     330 ps          4 ns from ``sclk4``
AHB-Lite        ``ahb_*``                        ``hclk``    1.25 ns         4 ns from ``sclk4``
Scan inputs     ``scan_in``, ``scan_en``         ``sclk4``   4 ns            4 ns
Scan outputs    ``scan_out[4n+3:4n]``            ``sclk`` n  4 ns            4 ns
Forwarded       ``scan_clk_out``                 ``sclk4``   4 ns            4 ns
clock
==============  ===============================  ==========  ==============  ====================

``rst_n`` is asynchronous and reaches only its synchronizer, within one
core period of the pin. ``ahb_hresetn`` also enters a core-clock
synchronizer, within 2,193 ps of ``hclk``. ``test_mode`` and
``mbist_mode`` are static and have no budget.

7 Resets and modes
==================

7.1 Bring-up
------------

``rst_n`` is asynchronous and is synchronized inside. ``ahb_hresetn`` must
be released synchronously to ``hclk``. The following sequence brings the
block up:

1. Release ``ahb_hresetn`` and ``rst_n`` in either order, with all three
   clocks running.
2. Write the Wiener table and the user table, then ``CFG_PROFILE`` and
   ``CFG_SLOT``.
3. Wait until ``CFG_STATE`` reads 0x2 (copy loaded, no transfer pending).
4. Offer the LBT outcome of the first sector-slot, then start the stream
   with PILOT(0), PILOT(1), DATA(0).

After reset, the last pilots of PILOT(1) are held while the weights of the
first slot are solved, at most 150 cycles for each of its 204 PRBs. In
steady traffic the block takes one element every cycle. Each reset alone,
and the ports while it lasts, is given in the design specification,
section 6.3.

7.2 Streams
-----------

Both streams are AXI4-Stream with registered outputs. ``s_axis_tready``
may rise before ``s_axis_tvalid``. The upstream front end must send the
pilot comb of sector-slot k+1 ahead of the data of sector-slot k, and one
LBT outcome for each PILOT period, in order. A stream that ends after a
DATA period with one sector-slot outstanding drains by itself.
Back-pressure on ``m_axis_tready`` stops the ingress within the 32 elements
of credit, and no element is lost.

7.3 Test mode
-------------

``test_mode`` selects the clocks through plain multiplexers (an inverter
and an AO22 cell), so it must change only while ``clk`` and ``hclk`` are
stopped low. The following sequence enters and leaves scan test, as the
testbench's run ``testmode`` does:

1. Stop ``clk`` and ``hclk`` low, with ``tclk`` running and ``scan_en``
   low, and raise ``test_mode``.
2. Hold ``rst_n`` and ``ahb_hresetn`` low together for eight periods of
   ``scan_clk_out``, as the testbench does. In test mode both reach the
   registers directly, on the shift clocks.
3. Shift and capture as in section 8.
4. To leave, hold ``rst_n`` and ``ahb_hresetn`` low, lower ``test_mode``,
   start ``clk`` and ``hclk``, and bring the block up as in section 7.1.

Every register holds scan data after a test, so the bring-up must be
complete, tables included.

8 Scan protocol
===============

The block has 16 chains of SDFH scan flip-flops, a cell with a QN output
only, so every flip-flop inverts the shifted bit. Chain i starts at
``scan_in[i]``, runs through a segment of top flip-flops (group 4), enters
partition ``u_part`` i/4 at its ``scan_in[i mod 4]``, runs through that
partition's chain (group i/4) and leaves at ``scan_out[i]``. The lengths
are given in the design specification, section 9, and all 16 chains shift
with the stagger on the final netlists. The map of
every chain, its crossings and their timing is given in the PRX scan and
memory test, section 3.

The tester works as follows:

1. Drive ``tclk`` at 2 ns with ``test_mode`` high (section 7.3).
2. Take the phase of ``sclk4`` from ``scan_clk_out``, and drive
   ``scan_in`` and ``scan_en`` 4 ns after each of its rising edges.
3. Raise ``scan_en`` at least two shift cycles before the first shift, and
   change it two shift cycles ahead of a capture. It is registered on
   ``sclk4`` and again on each group's own clock.
4. Strobe ``scan_out[4n+3:4n]`` in the 4 ns before each rising edge of
   ``sclk`` n. The strobe windows relative to ``scan_clk_out`` are given
   in the interface specification, section 1.

Every chain crosses once from group 4 (rising at 8 ns) into an earlier
group n (rising at 2n ns), so the receiver takes its bit before the sender
launches the next one. The following table gives the windows that result,
before uncertainty and skew.

=========  ============  ============
Crossing   Setup window  Hold window
=========  ============  ============
4 to 0     2 ns          8 ns
4 to 1     4 ns          6 ns
4 to 2     6 ns          4 ns
4 to 3     8 ns          2 ns
=========  ============  ============

No lockup latch is placed. The slack of every crossing at SS and FF is
given in the PRX scan and memory test, section 3.

9 Memory BIST
=============

Memory BIST runs March C- on all 27 memories at the core clock, over
addresses 0 to 255, each memory taking part only below its depth, in
2,560 operations. The following sequence runs it:

1. With ``clk`` and ``hclk`` running and ``test_mode`` low, raise
   ``mbist_mode`` and keep it static.
2. Write 1 to ``BIST_CTRL[0]`` (0x0104). The write is ignored outside mbist
   mode.
3. Poll ``BIST_STATUS`` (0x0108) until ``done`` ([1]) is set. ``fail``
   ([2]) gives the verdict, and bits [7:4] (partitions 0 to 3), [8] and
   [9] (Wiener tables 0 and 1) and [10] (user table) name the failing
   memories.

In mbist mode table accesses end with an ERROR response. The BIST
overwrites every memory, so the Wiener and user tables must be written
again before function. The netlist simulation of the PRX scan and memory
test, section 6.5, ends within 2,879 ``clk`` cycles.

10 Through-bus
==============

The neighbour's 256-bit bus enters on ``thru_in`` at the north edge and
leaves on ``thru_out`` at the south edge, exactly two ``clk`` cycles later,
through two register stages fixed by its owner. Stage 1 sits in a band of
rows below the north pins and stage 2 above the south pins, each register
under its own pin's column, and the bus runs on M7 along the spine. Each
end has a budget of 470 ps. The stages have no reset, and they are in the
scan chains (group 4), so in scan test the bus carries scan data.

11 Open at release
==================

The block is not signed off at the top. The following table gives what
is open at release 1.0, with the run of each figure.

=============================================  ============================================================
Item                                           State
=============================================  ============================================================
Partition                                      signed off on its ECO variant in the release run (R42), also
                                               with ``--release``
Top setup                                      -13.2 ps at SS in func and mbist, 58 endpoints in the solver
                                               (R42)
Top hold                                       -3.0 ps at FF in shift and capture, 3 endpoints on
                                               ``ahb_hwdata[19]`` (R42)
Top slew                                       352.7 ps against 320 ps at SS on 11 pins (R42)
Flat timing over both levels                   setup as the top's; hold -1.2 ps at SS in shift and -3.2 ps
                                               at FF in capture; every crossing into and out of the
                                               partitions met (R42)
Clock skew                                     144.2 ps at SS and 97.7 ps at FF over both levels against
                                               100 ps; shift groups 0 to 3 at 91.7 ps at SS against 80 ps
                                               (R42)
Shift constraints in OpenSTA                   the repository's shift SDCs leave the registers behind the
                                               clock gates untimed in OpenSTA; the hand-off lifts the case
                                               value on the gates' SE pins (section 1)
=============================================  ============================================================

Timing that rests on the SRAM macros' typical-only views is an estimate.
