=====================
PRX integration notes
=====================

1 Hand-off views
================

PRX is delivered as one hard block, ``prx_top``, which contains four copies
of the hardened partition ``prx_part``. The Makefile builds the views of
both levels from this repository. The following table gives the views.

==============  ==========================================================
View            Content
==============  ==========================================================
GDS             the routed layout of each level; the SRAM macros have no
                GDS in the kit and stay black boxes
LEF             the abstract of each level, pins on M4 to M7, supplies on
                M9 at the top
Liberty         one timing view per corner (SS and FF), each written in a
                session of its own
Netlist         the final Verilog netlist of each level
SPEF            extracted parasitics per corner
SDC             one file per mode (func, shift, capture, mbist)
==============  ==========================================================

2 Clocks and resets
===================

``clk`` (943 ps), ``hclk`` (2.5 ns) and ``tclk`` (2.0 ns) are independent
and must all run whenever the block is out of reset, because the fabric
sends the configuration to the core after every core reset. ``tclk`` may be
stopped in mission mode. ``rst_n`` is asynchronous and is synchronized
inside. ``ahb_hresetn`` must be released synchronously to ``hclk``.

The following sequence brings the block up:

1. Release ``ahb_hresetn`` and ``rst_n`` in either order, with all three
   clocks running.
2. Write the Wiener table and the user table, then ``CFG_PROFILE`` and
   ``CFG_SLOT``.
3. Wait until ``CFG_STATE`` reads 0x2 (copy loaded, no transfer pending).
4. Offer the LBT outcome of the first sector-slot, then start the stream
   with PILOT(0), PILOT(1), DATA(0).

After reset, the last pilots of PILOT(1) are held while the weights of the
first slot are solved, at most 150 cycles for each of its 204 PRBs. In steady traffic the block takes one element
every cycle.

3 Streams
=========

Both streams are AXI4-Stream with registered outputs. ``s_axis_tready``
may rise before ``s_axis_tvalid``. The upstream front end must send the
pilot comb of sector-slot k+1 ahead of the data of sector-slot k, and one
LBT outcome for each PILOT period, in order. A stream that ends after a DATA
period with one sector-slot outstanding drains by itself. Back-pressure on
``m_axis_tready`` stops the ingress within the 32 elements of credit, and
no element is lost.

4 Test
======

In scan test ``test_mode`` is high and the five shift clocks are divided
from ``tclk`` inside the block. The tester takes the phase of ``sclk4``
from ``scan_clk_out``. ``scan_en`` must change two shift cycles ahead of a
capture. The chain map, with the stagger group of each segment and the
inversions of the QN-only scan flip-flops, is written by the flow next to
each level's netlist. Memory BIST is run with ``mbist_mode`` high, started
by ``BIST_CTRL`` and read from ``BIST_STATUS``.

5 Floorplan and power
=====================

The block is a rectangle with ingress pins on the west edge, egress pins on
the east edge, the through-bus on M7 north to south along the spine, and
every other pin on the north edge. The neighbour's 256-bit through-bus
passes in exactly two register stages. M8 and M9 carry only power, and
VDD and VSS bumps are expected on a 50 um checkerboard over the whole block.
The static drop inside the block is budgeted at 2.0% from the bumps to the
partition pins and 0.4% inside a partition, at the workload's power.
