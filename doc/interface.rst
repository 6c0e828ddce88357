===========================
PRX interface specification
===========================

1 Top-level ports
=================

The following table gives the ports of ``prx_top``. Budgets are input and
output delays counted from the mean clock arrival at the registers. Every
input is driven by a BUFx2_ASAP7_75t_R and every output is loaded with 10 fF.

======================  ===  =====  ==========  =====  =========================================================
Port                    Dir  Width  Clock       Edge   Function
======================  ===  =====  ==========  =====  =========================================================
``clk``                 in   1                  north  core clock, 943 ps
``rst_n``               in   1      async       north  core reset, active low, synchronized inside
``hclk``                in   1                  north  AHB fabric clock, 2.5 ns
``tclk``                in   1                  north  test clock, 2.0 ns
``s_axis_tdata``        in   128    ``clk``     west   element: antenna a I [32a+15:32a], Q [32a+31:32a+16]
``s_axis_tuser``        in   6      ``clk``     west   tag of the element (section 2)
``s_axis_tlast``        in   1      ``clk``     west   last element of a period
``s_axis_tvalid``       in   1      ``clk``     west   AXI4-Stream valid
``s_axis_tready``       out  1      ``clk``     west   AXI4-Stream ready, from registers
``m_axis_tdata``        out  64     ``clk``     east   result (section 3)
``m_axis_tuser``        out  1      ``clk``     east   first element of a period
``m_axis_tlast``        out  1      ``clk``     east   last element of a period
``m_axis_tvalid``       out  1      ``clk``     east   AXI4-Stream valid
``m_axis_tready``       in   1      ``clk``     east   AXI4-Stream ready
``thru_in``             in   256    ``clk``     north  through-bus from the neighbour
``thru_out``            out  256    ``clk``     south  through-bus, two cycles later
``lbt_valid``           in   1      ``clk``     north  LBT outcome valid
``lbt_ready``           out  1      ``clk``     north  LBT outcome ready, from registers
``lbt_sector``          in   2      ``clk``     north  sector of the outcome
``lbt_fail``            in   4      ``clk``     north  bit s set: subband s failed
``ahb_hresetn``         in   1      ``hclk``    north  AHB system reset, synchronous, active low
``ahb_hsel``            in   1      ``hclk``    north  AHB-Lite slave select
``ahb_haddr``           in   16     ``hclk``    north  byte address
``ahb_htrans``          in   2      ``hclk``    north  transfer type
``ahb_hwrite``          in   1      ``hclk``    north  write
``ahb_hsize``           in   3      ``hclk``    north  transfer size, only 2 (32 bits) is legal
``ahb_hwdata``          in   32     ``hclk``    north  write data
``ahb_hready``          in   1      ``hclk``    north  bus ready
``ahb_hrdata``          out  32     ``hclk``    north  read data
``ahb_hreadyout``       out  1      ``hclk``    north  slave ready
``ahb_hresp``           out  1      ``hclk``    north  1: ERROR
``scan_en``             in   1      ``sclk4``   north  scan enable, retimed inside
``scan_in``             in   16     ``sclk4``   north  chain inputs
``scan_out``            out  16     ``sclk`` n  north  chain outputs, 0 unless ``test_mode``
``scan_clk_out``        out  1      ``sclk4``   north  ``sclk4`` itself, 0 unless ``test_mode``
``test_mode``           in   1      static      north  scan test
``mbist_mode``          in   1      static      north  memory BIST
======================  ===  =====  ==========  =====  =========================================================

The tester drives ``scan_in`` and ``scan_en`` 4 ns after the rising edge of
``scan_clk_out``. The outputs of chains 4n to 4n+3 change at the rise of
``sclk`` n, 2n+2 ns after that edge, and are valid in the 4 ns before the
next rise of ``sclk`` n. The following table gives the strobe windows, in ns
after the rise of ``scan_clk_out`` that precedes the change.

======================  ==========  =============
Outputs                 Change      Strobe window
======================  ==========  =============
``scan_out[3:0]``       2 ns        8 to 12 ns
``scan_out[7:4]``       4 ns        10 to 14 ns
``scan_out[11:8]``      6 ns        12 to 16 ns
``scan_out[15:12]``     8 ns        14 to 18 ns
======================  ==========  =============

1.1 Stream and LBT outputs in reset
-----------------------------------

``rst_n`` reaches the core through three register stages on ``clk``, and
the core's registers are reset synchronously, so the outputs fall a fixed
number of ``clk`` edges after ``rst_n``. Edge 1 is the first rising
edge of ``clk`` at which ``rst_n`` is low. An output that is low after edge n
is low when sampled at edge n + 1 and at every later edge while ``rst_n``
stays low, and a transfer can still take place at edge n. Because ``rst_n``
is asynchronous, a fall inside the setup window of the first stage may be
taken one edge later.

In scan test the synchronizer is held in reset, and the core's reset comes
from ``rst_n`` directly. When ``test_mode`` falls with ``rst_n`` already
low, the core is in reset at once, and edge 1 is the first rising edge of
``clk`` after the fall. This needs at least three rising edges of
``scan_clk_out`` while ``test_mode`` is high.

The following table gives the three outputs in both cases.

=================  =====================================  ========================================
Output             ``rst_n`` falls, ``test_mode`` low     ``test_mode`` falls, ``rst_n`` low
=================  =====================================  ========================================
``m_axis_tvalid``  low after edge 3                       low from the fall of ``test_mode``
``s_axis_tready``  low after edge 2                       low from the fall of ``test_mode``
``lbt_ready``      low after edge 2                       low from the fall of ``test_mode``
=================  =====================================  ========================================

All three stay low until ``rst_n`` rises. Their rise after the reset is
given in the design specification, section 6.3.

2 Ingress stream
================

``s_axis_tuser`` carries the following fields. Unused fields must be 0.

======  ==========  ======================================================================
Bits    Name        Meaning
======  ==========  ======================================================================
[1:0]   ``sign``    pilot sign bits u0 (I) and u1 (Q) of a pilot element: 1 is negative
[2]     ``kind``    1: PILOT period, 0: DATA period; read at the first element only
[3]     reserved
[5:4]   ``sector``  sector of a PILOT period; read at the first element only
======  ==========  ======================================================================

The block counts the elements of each period (2,448 or 31,824) and takes no
framing from ``s_axis_tlast``. A ``tlast`` that does not mark the counted
last element sets ``STATUS.FRAME_ERR``. A counted last element without
``tlast`` is not flagged. The expected kind, the drain and the
stalls are given in the design specification, sections 2.2 to 2.4.

``s_axis_tready`` comes from a register. It may stay high for up to two
elements after the first element of a period that has to wait, and then
stays low until the wait is over. It is low while the egress has no credit:
the block never has more than 32 elements between ingress and the egress
FIFO's output, so ``m_axis_tready`` low stops the ingress and loses nothing.

3 Egress stream
===============

The block emits exactly one result for each element, in ingress order.
``m_axis_tdata`` carries the following fields.

========  ==========  ===================================================================
Bits      Name        Meaning
========  ==========  ===================================================================
[15:0]    ``i``       equalized I, 4096 = 1.0
[31:16]   ``q``       equalized Q
[43:32]   ``sinr``    SINR of the PRB, floating-point code (design specification, 3.3)
[45:44]   ``band``    subband
[47:46]   ``sector``  sector
[55:48]   ``user``    user identifier from the user table
[59:56]   ``symbol``  symbol of the slot, 0 to 13
[61:60]   reserved    0
[62]      ``ref``     reference element (pilot)
[63]      ``erased``  the subband failed LBT in this sector-slot
========  ==========  ===================================================================

``m_axis_tuser`` is high on the first result of a period and ``m_axis_tlast``
on the last (by the count). A reference or erased result has ``i``, ``q``
and ``sinr`` zero. ``m_axis_tvalid`` and ``m_axis_tdata`` hold until taken.

4 LBT port
==========

An outcome transfers when ``lbt_valid`` and ``lbt_ready`` are both high.
``lbt_ready`` comes from a register and is high when no outcome is pending,
the core is out of reset and its configuration copy is loaded. An outcome is
pending from its transfer until the first element of the next PILOT period
takes it. Outcomes must be sent in the order of the PILOT periods.

5 Partition ports
=================

The following table gives the ports of ``prx_part``. Every input goes to a
register and every output comes from one, except the clock, the static
inputs and the scan data. ``T`` is ``TAPS``.

==================  ===  ======  ==========================================================================
Port                Dir  Width   Function
==================  ===  ======  ==========================================================================
``clk``             in   1       ``clk`` in func and mbist, ``sclk`` n in shift and capture
``rst_n``           in   1       registered core reset, active low, synchronous
``test_mode``       in   1       static
``mbist_mode``      in   1       static
``scan_en``         in   1       retimed scan enable from group 4, registered again inside
``scan_in``         in   4       chain inputs
``scan_out``        out  4       chain outputs
``in_valid``        in   1       element for this partition
``in_data``         in   128     element, shared by all partitions
``in_tag``          in   24      element tag, shared by all partitions (table below)
``coef_load``       in   1       load strobe for this partition
``coef_addr``       in   3       position q
``coef_data``       in   24 T    T complex taps, tap t: Re [24t+11:24t], Im [24t+23:24t+12];
                                 at ``coef_addr`` 7, COV_SHIFT of the sector-slot in [3:0]
``out_valid``       out  1       result, a fixed number of cycles after ``in_valid``
``out_data``        out  44      I [15:0], Q [31:16], SINR [43:32]
``slv_req``         in   1       solver read request, one cycle
``slv_prb``         in   6       PRB of the request
``slv_parity``      in   1       parity of the request
``slv_rvalid``      out  1       read beat valid, three consecutive beats for each request
``slv_rdata``       out  128     beat 0: mean channel, beat 1: covariance [127:0], beat 2: [255:128]
``slv_done``        out  1       the last pass has finished or was skipped
``wb_valid``        in   1       weight write-back, one cycle
``wb_prb``          in   6       PRB
``wb_parity``       in   1       parity
``wb_data``         in   128     weights, E and SINR of one PRB (design specification, section 4)
``bist_op``         in   2       0: none, 1: write, 2: read and compare, 3: clear the fail flag
``bist_addr``       in   8       address; a memory takes part only below its depth
``bist_bg``         in   1       data background: every bit written and expected equals it
``bist_fail``       out  1       sticky: some read differed
==================  ===  ======  ==========================================================================

``in_tag`` carries the following fields.

=======  ===========  =================================================================
Bits     Name         Meaning
=======  ===========  =================================================================
[0]      ``pilot``    element of a PILOT period
[1]      ``dsym``     DMRS symbol d of a pilot
[10:2]   ``index``    pilot index j (0 to 305) of a pilot, 0 otherwise
[16:11]  ``prb``      PRB b (0 to 50)
[17]     ``parity``   parity of the element's sector-slot
[18]     ``erased``   the subband failed LBT in this sector-slot
[20:19]  ``sign``     pilot sign bits u0, u1
[21]     ``last``     last element of the period for this partition
[23:22]  reserved     0
=======  ===========  =================================================================

A partition writes the LS estimate of a pilot element that is not erased.
At the ``last`` pilot of a PILOT period it lowers ``slv_done`` and starts its
pass, unless the element is erased, and raises ``slv_done`` when the last
covariance and mean channel are written. The top loads the coefficients
before the pass starts and asks for no PRB before ``slv_done`` is high. The
partition returns the three beats of a request within 8 cycles, and needs
write-backs at least 8 cycles apart. ``slv_prb`` and ``slv_parity`` are
read only in the cycle of ``slv_req``, and ``wb_prb`` and ``wb_parity``
only in the cycle of ``wb_valid``; they may change in the cycles after. ``out_valid`` follows ``in_valid`` by
a fixed latency of at most 11 cycles, for every element.

6 Registers
===========

The AHB-Lite slave takes 32-bit accesses only. Other sizes, unmapped
addresses, writes to read-only registers and table accesses in mbist mode
end with a two-cycle ERROR response. Fabric registers answer with no wait
state. Core registers and tables cross to the core and answer with wait
states. The following table gives the address map.

=============  ===========  ======  =========================================================================
Address        Name         Side    Fields
=============  ===========  ======  =========================================================================
0x0000         ID           fabric  RO, 0x5052_5801
0x0004         CFG_PROFILE  fabric  RW, Wiener profile (0 to 7) of sector s at [8s+2:8s], reset 0; bits
                                    [8s+4:8s+3] read back as written and are ignored; the other bits read 0
0x0008         CFG_SLOT     fabric  RW, DMRS0 [3:0] reset 2, DMRS1 [7:4] reset 11, COV_SHIFT [11:8] reset 10;
                                    the other bits read 0. DMRS0 and DMRS1 must differ and lie in 0 to 13
0x000C         CFG_STATE    fabric  RO, [0] a configuration transfer is pending, [1] the core copy is loaded
0x0100         STATUS       core    [0] SEQ_ERR, [1] FRAME_ERR, [2] LBT_ERR; sticky, write 1 to clear
0x0104         BIST_CTRL    core    W, [0] start (mbist mode only); reads 0
0x0108         BIST_STATUS  core    RO, [0] busy, [1] done, [2] fail; [7:4] partitions 0-3, [8] Wiener
                                    table 0, [9] Wiener table 1, [10] user table failed
0x010C         SLOT_COUNT   core    RO, DATA periods completed since reset, 16 bits
0x1000-0x1FFF  WIENER       core    entry e at 0x1000 + 16e: words 0, 1 table 0 [31:0], [63:32]; 2, 3 table 1
0x2000-0x23FF  USER         core    entry e at 0x2000 + 8e: words 0, 1 are [31:0], [63:32]; reserved bits
                                    are stored and read back
=============  ===========  ======  =========================================================================

A write to ``CFG_PROFILE`` or ``CFG_SLOT`` completes at once and is sent
alone to the core's copy in the background, whose other register is kept.
The core's working configuration is taken from its copy when the first
element of each period is processed, after any wait, so a change takes
effect at the first period that starts after the transfer.

7 Collisions and ordering
=========================

The following table gives the outcome wherever two requests can meet on one
address or resource.

===============================================  ==================================================================
Case                                             Outcome
===============================================  ==================================================================
AHB access and datapath read on a Wiener or      the datapath goes first; the AHB access waits for a free cycle.
user table entry                                 A datapath read of an entry being written sees the whole old or
                                                 the whole new 64-bit word; which one is free. A PRB's user
                                                 identifiers are read up to two PRBs ahead of its first element
                                                 in the stream, since PRB 0 keeps the read of PRB 50 before it,
                                                 which has the same interlace, and before any wait of that
                                                 element, so a write shows from the first PRB read after it
AHB table write                                  read, merge of the 32-bit word, write; atomic against the datapath
Weight write-back and element weight read        the element read goes first; they never touch the same word,
                                                 since they use different parities
Solver read and LS write on the grid             the LS write goes first; the solver's beats are delayed
LBT outcome and its use                          the outcome is taken with the first element of the PILOT period;
                                                 the element waits for it; a later outcome waits for ``lbt_ready``
LBT outcome during a core reset                  not taken, ``lbt_ready`` is low; it is taken after the reset
Configuration write and a running period         the period keeps its configuration; the change applies from the
                                                 next period start after the transfer
Core reset, mid-traffic                          section 6.3 of the design specification; in-flight elements and
                                                 results are lost; the stream restarts with PILOT, PILOT, DATA
Fabric reset, mid-traffic                        the stream continues; configuration registers read reset values
First AHB access after ``ahb_hresetn`` rises     taken normally
First element after a core reset ends            taken once ``s_axis_tready`` rises, as the first of a PILOT period
AHB access in flight at a core reset             ERROR, effect undefined; a read already acknowledged ends OKAY
AHB access in flight at a fabric reset           abandoned, effect undefined; the next access is taken normally
BIST start outside mbist mode                    ignored; ``BIST_STATUS`` unchanged
BIST start while BIST is busy                    ignored; the run goes on
STATUS event and write-one-to-clear of that bit  the bit stays set
in one cycle
===============================================  ==================================================================
