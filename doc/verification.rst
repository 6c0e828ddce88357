=====================
PRX verification plan
=====================

1 Approach
==========

The reference model (``model/``) implements the design specification at the
egress, bit for bit, and is written from it. A generator runs the model on
each test case and writes the case's vectors under ``tests/cases/``. The
self-checking top-level testbench (``tb/``) drives the vectors into
``prx_top``, checks every result against them and checks the protocol rules
of the interface specification directly. The testbench does not reach inside
the design.

A fault that the model shares with the design passes the comparison with
the vectors. Five slots of the drain run are therefore also judged against
the symbols sent (section 3.1).

2 Vector files
==============

A case is a folder ``tests/cases/NAME/`` with one or more segments. Segment
0 starts from the power-on reset, and each later segment starts after the
reset that ends the one before it. Segment N has six files, all read with
``$readmemh``, one value a line.

The following table gives the files of segment N.

=================  =====  ==================================================================================
File               Bits   Line
=================  =====  ==================================================================================
``counts_N.hex``   32     [0] elements, [1] LBT outcomes, [2] register writes, [3] results, [4] end of the
                          segment (0: none, 1: core reset, 2: fabric reset, 3: core reset once every
                          result has left), [5] element after whose acceptance the reset is applied,
                          [6] cycles of reset
``cfg_N.hex``      80     {element[31:0], address[15:0], data[31:0]}: an AHB write issued when that element
                          has been accepted; element 0xFFFF_FFFF means before the first element
``lbt_N.hex``      8      {2'b00, sector[1:0], fail[3:0]}, in the order of the PILOT periods
``in_N.hex``       136    {tlast, 1'b0, tuser[5:0], tdata[127:0]}
``out_N.hex``      68     {2'b00, tlast, tuser, tdata[63:0]}: the results in order
``sym_N.hex``      16     {2'b00, PRB[5:0], subband[1:0], 1'b0, data, 2'b00, u1, u0}: the symbol sent in each
                          element, in ingress order; data is 0 for a pilot, u0 and u1 are 1 for a negative
                          I and Q
=================  =====  ==================================================================================

A segment cut by a core reset lists all its results. The bench checks those
that leave the block before the reset as a prefix, and none after it. A
fabric reset does not cut the stream, and all results are checked. The model
carries the table contents and the fabric configuration into the next
segment, and starts the core from reset. Before a reset of end 3 the bench
waits for every result of the segment and checks ``STATUS`` and
``SLOT_COUNT``.

3 Runs
======

The testbench has the following runs, selected by ``+test=NAME``.

==============  ===========================================================================  ==============
Run             Content                                                                      Covers
==============  ===========================================================================  ==============
workload        reset, PILOT(0), PILOT(1), DATA(0), then four steady sector-slot periods     R1, R2, R3,
                (PILOT(k+1), DATA(k) for k = 1 to 4); four sectors, all interlaces; prints   throughput,
                ``FIGURE slot_cycles`` over the four steady periods and                      latency, power
                ``FIGURE latency_cycles``, the longest ingress-to-egress latency
backpressure    short stream with ``m_axis_tready`` low at random, seeded, and a stall long   credits, R3
                enough to use every credit
lbt             erasures: one, none and all subbands failed; an outcome offered during a     R7
                core reset; an early outcome held off by ``lbt_ready``
core_reset      core reset in mid-traffic, the first element offered in the first cycle      R6, review 3,
                after ``s_axis_tready`` rises                                                review 5
fabric_reset    fabric reset in mid-traffic, an AHB access in the first cycle after it       R6, R8
ahb             register and table access, ERROR cases, table writes during traffic, an      R8, review 6
                AHB table write and a read in flight at a core reset
mbist           March C- on all 27 memories, pass; table contents kept in mbist mode until   BIST
                BIST starts
mbist_fault     March C- with a stuck bit in every 64x256 model (``+sram_stuck``)            BIST
drain           PILOT, PILOT, DATA, DATA drained; then again; then five slots, each after    review 1,
                an idle core reset, judged against the symbols sent (section 3.1)            section 3
config          configuration changed mid-stream, applied from the next period; weak         section 6,
                pilots; a pulsed interferer near full scale on two antennas; then, after     section 3.1
                an idle core reset, the full-scale slot (3.2 below)
errors          a wrong kind bit and a wrong ``tlast``, seen in ``STATUS``                    section 2
testmode        ``clk`` and ``hclk`` stopped, every register on the shift clocks: the        scan clocks,
                period of ``scan_clk_out``, one PILOT period in capture, a user-table write   shift hold
                in shift that must not reach the macro
==============  ===========================================================================  ==============

The latency figure counts from an element's ``s_axis`` handshake to its
``m_axis`` handshake, with ``m_axis_tready`` high. The few elements taken
just before an ingress wait are left out, because they are held behind the
waiting element while weights or a pass are not ready. After a reset these
are the last pilots of PILOT(1), held while the first slot is solved (about
25,000 cycles in the workload run).

3.1 Slots judged against the symbols sent
------------------------------------------

Each of the five slots is one PILOT(0) of sector 0, with an outcome that
fails no subband, and its DATA(0) with kind 0, which is a drain. Before it,
the bench writes Wiener profile 0, ``CFG_PROFILE`` 0 and ``CFG_SLOT`` (DMRS
2 and 11) and waits for ``CFG_STATE`` 0x2. Every element carries QPSK of
unit-amplitude axes (the pilots' signs in the tag) through a flat channel of
3000 LSB per antenna and subband, with a gain drawn from 0.4 to 1.0 and a
random phase, and Gaussian noise. The averaging profile has the real taps
342, 341 and 341 at every position q. The unsmoothed profile has 1024 on the
pilot's own tap and 0 on the others.

The following table gives the five slots. Noise and interferer are rms per
axis, and the interferer is a complex Gaussian symbol drawn for each
element. In the interferer slot its spatial signature is fixed, of unit
magnitude per antenna (INR 30 dB, SIR 20 dB). In the aligned slot it is
present in subband 0 alone, on the user's channel there plus a random vector
of a tenth of its norm, scaled to an rms magnitude of 1 per antenna. It lies
about 20 dB below the user and 26 dB above the noise, from nearly the
user's direction. The channel of the aligned slot also turns its phase by
0.3 rad across the 612 subcarriers of each subband. The last column gives
the figure of the reference model's own results.

==========  ============  =========  =====  ==========  =================================  ====================
Slot        Profile       COV_SHIFT  Noise  Interferer  Check                              Reference model
==========  ============  =========  =====  ==========  =================================  ====================
clean       averaging     10         14     none        EVM of every PRB under 2%          worst EVM 0.43%
interferer  averaging     6          10     300         EVM of every PRB under 2%          worst EVM 0.48%
unsmoothed  unsmoothed    10         100    none        EVM of every PRB under 5%          worst EVM 2.50%
noisy       averaging     10         150    none        mean SINR offset within +-2 dB     offset -0.42 dB
aligned     averaging     6          10     212         EVM of every PRB under 10%         worst EVM 6.05%
==========  ============  =========  =====  ==========  =================================  ====================

The bench compares each equalized result with the symbol sent, 4096 per
axis, and sums the error over the 156 data elements of each PRB. A PRB's EVM
is the rms error over the rms symbol. Its SINR offset is 10 log10(V/16),
with V decoded from the 12-bit code, plus 20 log10 of its EVM, and the mean
is taken over the 204 PRBs. The bench prints the worst EVM, the mean EVM and
the mean offset of each slot. It fails when a symbol file is missing or
short, when a data element leaves as a reference or an erasure, when a PRB
has other than 156 results or when fewer than five slots are judged.

The limits follow from the noise. Noise of sigma LSB per axis gives a PRB an
EVM of sigma / (3000 n), where n is the norm of its four antenna gains and
at least 0.8. That is at most 0.6% in the clean slot and 4.3% in the
unsmoothed slot, whose channel estimate adds a twelfth of the noise power.
In the aligned slot the weights null the interferer and keep only the part
h_perp of the user's channel h that is orthogonal to its signature. The
noise then grows by about the ratio of the norms of h and h_perp, near 10
for a signature within a tenth of the user's direction, which takes the
0.42% of 10 LSB to at most 4.2%.
The limits leave room for the spread of 156 elements and for the
interferer's share, which in the aligned slot includes what a covariance of
12 residuals fails to null, while a wrong solve gives tens of percent. The
SINR offset limit of 2 dB is near the spread of the per-PRB SINR estimate
(about 2.2 dB), while the factor 12 of the old arithmetic read 6.6 dB high
on the noisy slot.

With the RTL and model of commit 81961e1, before the weight solve's loading
and SINR factor were changed, the exact comparison passes and all four
checks fail. The following table gives the figures of that run.

==========  ================  ===============  =================
Slot        Worst EVM         Mean EVM         Mean SINR offset
==========  ================  ===============  =================
clean       806.21%           40.97%           26.34 dB
interferer  70.77%            18.11%           28.15 dB
unsmoothed  39.53%            22.18%           42.77 dB
noisy       7.22%             4.29%            6.62 dB
==========  ================  ===============  =================

3.2 Full-scale slot
-------------------

The LS estimate leaves the 16-bit range for one input alone (design
specification, section 3.1): an antenna's element at (-32768, -32768) with
sI = -1 gives +32768, in I when sQ = -1 and in Q when sQ = +1, and the
result saturates to 32767. The last segment of the config run is a slot like
those of section 3.1, with the averaging profile and ``COV_SHIFT`` 10, over a
channel of 1.0 (32768 LSB) on every subband, real on antennas 0 and 2 and
imaginary on 1 and 3, with noise of 1000 LSB rms per axis, clipped to the
16-bit range as a front end at its rails would. A pilot of sign 3 on
antennas 0 and 2, or of sign 1 on antennas 1 and 3, is sent half an LSB
beyond the negative rail of both axes, and the noise clips both in about a
quarter of them to (-32768, -32768). Its DATA period stops after the first
two data symbols (4,896 elements). The generator prints the number of LS
estimates at +32768 in each case: 307 in I and 321 in Q in the config case,
none in any other (run R53).

The slot is checked by the exact comparison alone. A saturation value other
than 32767 moves the residuals of these pilots, and with them the
covariances, the weights and the equalized results. The model checks
(``model/test_model.py``, which ``make ci`` runs) hold the case to this: it
must reach the saturation at least 100 times on each axis, and a saturation
value of 32766 on either axis alone, or on both, must change at least 1,000
of its results. They print the counts: with 32766 in place of 32767 the reference
model gives 3,892 of the slot's 4,896 data results differently, 2,610 with
the change in I alone and 2,898 with it in Q alone (run R53). The RTL with
that value fails the config run with the same 3,892 mismatches, from the
slot's first data result on.

4 Other checks
==============

The following table gives the checks beyond the testbench's twelve runs.

=====================  ===========================================================  ====================
Check                  What it shows                                                Where it runs
=====================  ===========================================================  ====================
Coverage               all runs together reach 90% of lines and of branches          CI, ``make ci``
Mutants                the runs catch 26 of 30 drawn mutants and 14 of 20 in         CI, ``make ci``
                       control logic
Four-state simulation  no control output is unknown after reset (Icarus)            CI, ``make xcheck``
Scan shift             a pattern passes through all 16 chains on the final          ``make netlist-sim``
                       netlists with the shift clocks staggered
Memory BIST            the ``mbist`` and ``mbist_fault`` runs pass on the final     ``make netlist-sim``
                       netlists
=====================  ===========================================================  ====================

The scan and BIST simulations are described in the scan and memory test
description. The sign-off command also runs every testbench run on the
synthesized and the final netlists of each level.
