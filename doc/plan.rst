===================================================
PRX interlaced PUSCH receiver: design specification
===================================================

1 Design
========

PRX is the uplink PUSCH receiver of an NR-U small-cell baseband. It serves
four 80 MHz sectors in turn, one slot at a time, and is built in ASAP7 with
OpenROAD-flow-scripts at a core clock of 1.06 GHz (period 943 ps).

Each 80 MHz carrier is four 20 MHz LBT subbands. At 30 kHz subcarrier
spacing a subband holds 51 PRBs, so 612 subcarriers, and a 14-symbol slot of
four sectors is 4 x 4 x 612 x 14 = 137,088 resource elements. The block
accepts one element per cycle and emits one, so a four-sector slot clears in
about 137,100 cycles.

The block has two levels. The top, ``prx_top``, splits the ingress stream,
merges the results, solves the weights and holds the AHB-Lite registers,
memory BIST and the shared tables. Four copies of one hardened partition,
``prx_part`` (``u_part0`` to ``u_part3``), do the per-subband work. Partition
p serves subband p of every sector.

The ports, tags, registers and the outcome of every collision are given in
the interface specification (PRX interface specification). This document
gives the data flow, the arithmetic, the clocks and the floorplan.

2 Data flow and schedule
========================

2.1 Elements and periods
------------------------

An element is one resource element of four antennas, 16-bit I and Q each
(128 bits). Elements arrive in subcarrier order with the four subbands
interleaved element by element, so element n of a period belongs to subband
n mod 4 and goes to partition n mod 4.

Each slot carries two DMRS symbols and 12 data symbols. The DMRS is comb
type 1: in a DMRS symbol the even subcarriers carry pilots (306 per subband)
and the odd ones carry data. The weights of a sector-slot must exist before
its data arrives, and the block has no memory for a symbol of data, so the
upstream front end sends the pilot comb of sector-slot k+1 ahead of the data
of sector-slot k. The stream is a sequence of periods of two kinds.

The following table gives the two periods.

=========  ===========  ==============================================================
Period     Elements     Order (outermost loop first)
=========  ===========  ==============================================================
PILOT(k)   2,448        DMRS symbol d = 0, 1; pilot j = 0 to 305 (subcarrier 2j);
                        subband s = 0 to 3
DATA(k)    31,824       symbol l = 0 to 13; subcarrier sc ascending, odd ones only in
                        the two DMRS symbols; subband s = 0 to 3
=========  ===========  ==============================================================

In steady traffic the stream is PILOT(k+1), DATA(k), PILOT(k+2), DATA(k+1)
and so on. One sector-slot period is then 2,448 + 31,824 = 34,272 cycles.
The DMRS symbols are at positions ``DMRS0`` and ``DMRS1`` of the slot
(register ``CFG_SLOT``, 2 and 11 after reset). PRB b of a subband holds
subcarriers 12b to 12b+11, so pilot j lies in PRB j / 6 at position
q = j mod 6, and its interlace is b mod 5.

2.2 Sector-slot contexts
------------------------

The block keeps two sector-slot contexts, indexed by parity. A PILOT period
opens the context of the next parity, records its sector and its LBT outcome,
and counts one outstanding sector-slot. A DATA period uses the oldest
outstanding context and closes it. At most two sector-slots are outstanding.

The kind of each period follows from the count of outstanding sector-slots:
with none, a PILOT period is expected, and with two, a DATA period. With one
outstanding, the kind bit of the first element decides. A DATA period then
drains the pipeline: its data is equalized with its own weights and, since
no pilots for a later slot were sent, the stream restarts with two PILOT
periods, as after reset. So a received slot clears without waiting for a
later one. A kind bit that disagrees with the expected kind sets
``STATUS.SEQ_ERR`` and the expected kind is used. ``STATUS`` bits are set
when the element is processed, after any wait.

2.3 Work per period
-------------------

The following table gives the work done in each period.

======================================================  ===========  ==========================  =====================
Step                                                    Where        When                        Budget
======================================================  ===========  ==========================  =====================
LS estimate on PILOT(k+1) tones, written to the grid    partition    as PILOT(k+1) arrives       one tone per 4 cycles
Wiener pass over the grid: smoothed channel, residual   partition    after the last pilot of     under 1,500 cycles
covariance and mean channel per PRB                                  PILOT(k+1)
Weight solve for the PRBs of k+1                        top          after every pass of k+1     150 cycles per PRB
Weight application to DATA(k)                           partition    as DATA(k) arrives          20-cycle latency
======================================================  ===========  ==========================  =====================

Weights and covariances are double-buffered by parity. The grid's pilot
region is single-buffered, so the first element of a PILOT period is held
until the previous pass has finished. A pass starts only while the solver is
idle, so the last pilot element of a PILOT period waits for a solve still
running. The first element of a DATA period is
held until every PRB of its sector-slot has been written or skipped. Both
stalls occur only after a reset or a drain. After reset the stream is
PILOT(0), PILOT(1), DATA(0).

2.4 LBT outcome
---------------

A 4-bit LBT outcome per sector-slot arrives on the LBT port. Bit s set means
that subband s failed. The block holds one pending outcome. The first element
of every PILOT period is held until an outcome is pending, and the outcome is
taken into the new context with that element. An outcome whose sector
differs from the period's sets ``STATUS.LBT_ERR`` and is used all the same.

A failed subband is an erasure. Its partition writes no LS estimates and
skips its pass, the solver skips its PRBs, and every element of the subband
in that sector-slot (PILOT and DATA) leaves with the erasure flag set and
zero I, Q and SINR. Interpolation never reaches across a PRB edge, so never
across a subband edge.

3 Arithmetic
============

Every value is a two's complement integer. The following functions are used.

=================  ==============================================================
Function           Definition
=================  ==============================================================
sat(x, n)          x limited to the range -2^(n-1) to 2^(n-1)-1
usat(x, n)         x limited to the range 0 to 2^n - 1
rsh(x, s)          floor((x + 2^(s-1)) / 2^s) for s > 0, and x for s = 0
floor2(x)          floor(x / 2)
blen(x)            number of bits of x > 0 (blen(1) = 1)
recip(x)           for x >= 1: n = blen(x) - 1, xn = x * 2^(15-n) for n <= 15,
                   else floor(x / 2^(n-15)); q = floor(2^31 / xn).
                   Returns (q, n), and 1/x is about q * 2^-(16+n)
=================  ==============================================================

A complex product is exact: (a + jb)(c + jd) = (ac - bd) + j(ad + bc).
Functions on a complex value act on I and Q separately. The bit widths below
are those of the values after each step, and the hardware must give the same
integers whatever structure it uses.

3.1 LS estimate
---------------

For a pilot element with received value y_a on antenna a and pilot sign bits
(u0, u1) from the element's tag, let sI = 1 - 2 u0 and sQ = 1 - 2 u1. The LS
estimate is ``h_ls = sat(floor2(y * conj(sI + j sQ)), 16)`` on each antenna:

* I: sat(floor2(sI yI + sQ yQ), 16)
* Q: sat(floor2(sI yQ - sQ yI), 16)

It is written to grid address 306 d + j.

3.2 Wiener pass
---------------

The pass runs over PRB b = 0 to 50, then DMRS symbol d = 0, 1, then position
q = 0 to 5. With T = ``TAPS`` (3; 3 to 5 allowed) the window of pilot
position q starts at s(q) = min(max(q - floor((T-1)/2), 0), 6 - T) within
the PRB. The coefficients c[q][t] are complex 12-bit values (1.0 = 1024)
loaded from the Wiener table before the pass. For each antenna:

* h_s = sat(rsh(sum over t < T of c[q][t] * h_ls(306 d + 6 b + s(q) + t), 10), 16)
* r = sat(h_ls - h_s, 16), where h_ls is that of the pilot itself

Over the 12 tones of PRB b the pass accumulates, exactly,
S_ab = sum of r_a * conj(r_b) for a <= b, and M_a = sum of h_s,a. At the end
of the PRB it writes:

* the covariance C, 16 values: C_aa = sat(rsh(Re S_aa, COV_SHIFT), 16) for
  a = 0 to 3, then Re and Im of sat(rsh(S_ab, COV_SHIFT), 16) for
  (a, b) = (0,1), (0,2), (0,3), (1,2), (1,3), (2,3);
* the mean channel m_a = sat(rsh(M_a * 2731, 15), 16), which is M_a / 12.

COV_SHIFT is ``CFG_SLOT.COV_SHIFT`` (10 after reset), taken into the sector-slot's
context at its PILOT period start. Re S_ab = rIa rIb +
rQa rQb and Im S_ab = rQa rIb - rIa rQb.

COV_SHIFT should be the smallest value that keeps every C_aa below 2^15 at
the largest residual power expected, since a saturated C gives wrong weights
and a larger shift rounds the noise floor away.

3.3 Weight solve
----------------

The solver computes unbiased MMSE-IRC weights w = A^-1 h / (h^H A^-1 h) for
the Hermitian matrix A built from C (A_ba = conj(A_ab)) and the mean channel
h, by Gaussian elimination on A and back substitution. The steps are exact
as written, in this order.

1. Normalize A. Let dmax = max(C_00 .. C_33). nA = 14 if dmax <= 0, else
   nA = max(0, 15 - blen(dmax)). Every element of the upper triangle is
   A_ij = sat(C_ij * 2^nA, 20), and then A_ii = A_ii + 2^(nA+2) (Im A_ii = 0).
2. Normalize h. Let hmax be the largest magnitude of I or Q of the four components.
   nh = 14 if hmax = 0, else nh = min(14, max(0, 15 - blen(hmax))).
   b0_a = sat(h_a * 2^nh, 16), and b_a = rsh(b0_a, 5).
3. Eliminate, for j = 0 to 3: piv = max(Re A_jj, 1), (q_j, n_j) = recip(piv),
   P_j = (q_j, n_j). For each i = j+1 to 3:

   * f = sat(rsh(conj(A_ji) * q_j, n_j), 26)
   * for k = i to 3: A_ik = sat(A_ik - rsh(f * A_jk, 16), 20); then Im A_ii = 0
   * b_i = sat(b_i - rsh(f * b_j, 16), 20)

   Here A_ji (j < i) is an upper-triangle element, and A_jk is too, since
   k >= i > j.
4. Back-substitute, for i = 3 down to 0: s = b_i, then for k = i+1 to 3,
   s = sat(s - rsh(A_ik * u_k, 16), 30); u_i = sat(rsh(s * q_i, n_i), 30).
5. Gain: g = sum over a of (Re b0_a Re u_a + Im b0_a Im u_a); g = max(g, 1).
6. Weights: (qg, ng) = recip(g) and e = ng - 10. Let nu be the largest
   blen(m(v)) over the eight parts v of u, where m(v) = v for v >= 0 and
   -v - 1 otherwise (nu = 0 if every m(v) is 0), so that every part lies
   within +-2^nu. The extra shift is sx = min(14 - nh, max(0, nu + 4 - e))
   and the weight shift is sw = e + sx. For each antenna,
   W_a = sat(rsh(u_a * qg, sw), 14) for sw > 0, and
   sat(u_a * qg * 2^(-sw), 14) otherwise. The weight exponent is E = nh + sx.
7. SINR: with COV_SHIFT of the sector-slot, t = 10 + 2 nh + COV_SHIFT - nA
   and V = floor(21 g / 2^t) for t >= 0, or 21 g * 2^(-t) otherwise. V is
   the SINR per resource element in sixteenths. The 12-bit code is SINR = V
   for V < 256. Otherwise x = blen(V) - 8 and SINR = 256 x + floor(V / 2^x),
   or 4095 for x > 15. The code is monotonic and covers 0 to 57 dB.

The diagonal loading of step 1 is four LSBs of C. Rounding C can move an
eigenvalue by at most 2.62 LSBs (half an LSB on each real value of a row),
so A stays positive definite with its smallest eigenvalue at least
1.38 * 2^nA, whatever COV_SHIFT is. From that bound the magnitudes of f,
b_i, s and u stay below 2^24, 2^19, 2^28 and 2^28, and g below 2^44, for
every h and every C that the pass writes without saturating, so the
saturations of steps 3 and 4 act only on a saturated C, which breaks the
bound. The shift of b by 5 bits keeps b within 20 bits. u and g carry
the same scale, so W does not depend on it.

W would grow as |h| / |h_perp|, where h_perp is the part of h outside the
interference, so step 6 takes the weight shift from u itself. Since
qg <= 2^16, a weight shift of at least nu + 4 leaves every part of W within
+-2^12, and each extra bit of shift is given back by E in the equalization.
W can therefore saturate only where sx is held at 14 - nh, because the
equalization does not shift x left. The unbiased weights of a positive
definite A are at most (1 + r) / (2 sqrt(r) |b0|) in magnitude, where r is
the ratio of its extreme eigenvalues. The eigenvalue bound above gives
r < 95,000 and |b0| >= 2^14, so nu + 4 - e stays at 9 or below, and W is
not saturated for any C written without saturation whenever nh <= 5
(hmax >= 512). For
a weaker channel the limit holds at E = 14, where a weight part of 2^13
would move x by two symbol amplitudes per LSB of y.

The factor 21 of step 7 makes V estimate the SINR of the equalized elements
rather than h^H R^-1 h. The residuals r of section 3.2 carry only
part of each tone's noise (2/3 for the 3-tap averaging profile), and the
inverse of a covariance summed from 12 correlated residuals of four antennas
reads high by about 5 dB more. With the factor 12 in its place, V read
6.62 dB above -20 log10(EVM) of the equalized elements, on average over the
PRBs of the bench's noisy slot (150 LSB of noise per axis, averaging
profile), and with 21/8 = 12 * 10^(-0.66) it reads 0.42 dB below (R48). A
profile that keeps more of the noise in its residuals reads lower. A
profile without smoothing leaves no residual, so C = 0 and V then reads the
bound that the loading sets. Where the noise is only a few LSBs of C
(COV_SHIFT set for a strong interferer) the loading dominates those
directions of A and V reads low.

An erased PRB is not solved, and its weight word keeps its old value.

3.4 Equalization
----------------

A data element y of PRB b in a subband that is not erased is equalized with
the weights (W, E, SINR) of its PRB and sector-slot:

* x = sat(rsh(sum over a of conj(W_a) * y_a, 14 - E), 16)

x is the transmitted symbol with 1.0 = 4096 per axis, so a QPSK symbol of
unit-amplitude axes comes out near +-4096 on each. The element leaves with
I = Re x, Q = Im x and its PRB's SINR. A pilot element leaves as a reference
element and an erased one as an erasure, each with I, Q and SINR zero.

4 Memories
==========

Every SRAM sits behind a wrapper that adds the BIST multiplexer and holds
chip enable low in scan shift. The kit's fakeram views are used. Each has a
single read-write port, pins on one long edge on M4, a typical-only Liberty
view (10% derate applies) and no GDS, so figures that rest on them are
estimates. Read data is registered by the macro at the clock edge that takes
the address. The project has its own behavioural models of all four macros.

The following table lists the 27 macros.

============================  ================  ============  ===  ===  =====  ========
Role                          Macro             Size (um)     Per  Top  Total  IR power
============================  ================  ============  ===  ===  =====  ========
Channel grid                  fakeram_256x128   16.72 x 84.0  3    0    12     4.0 mW
Covariance, parity 0 and 1    fakeram7_64x256   33.25 x 46.8  2    0    8      3.5 mW
Weights                       fakeram7_64x256   33.25 x 46.8  1    0    4      3.5 mW
Wiener coefficients           fakeram_256x64    16.72 x 42.0  0    2    2      2.0 mW
User and interlace table      fakeram7_128x64   16.72 x 21.6  0    1    1      1.5 mW
============================  ================  ============  ===  ===  =====  ========

The following table gives the address map of each memory.

==================  ================================================  ====================================
Memory              Address                                           Word
==================  ================================================  ====================================
Grid (3 banks)      306 d + j: LS estimate of pilot j, symbol d;      antenna a: I [32a+15:32a],
                    612 + 51 p + b: mean channel of PRB b, parity p   Q [32a+31:32a+16]
                    bank = address[9:8], row = address[7:0]
Covariance p        b                                                 value i (section 3.2) at [16i+15:16i]
Weights             32 p + b/2; PRB b even in [127:0], odd in         per PRB: W_a I [28a+13:28a], Q
                    [255:128]                                         [28a+27:28a+14], E [115:112],
                                                                      SINR [127:116]
Wiener table 0, 1   32 profile + q (q = 0 to 5)                       tap t: Re [24t+11:24t], Im
                                                                      [24t+23:24t+12] of the 128-bit
                                                                      pair {table 1, table 0}
User table          32 sector + 8 subband + interlace                 user identifier [7:0], rest reserved
==================  ================================================  ====================================

A grid read, bank select included, is registered in the cycle that reads
it. The weight memory has no write mask, so a write-back reads the word in a
free cycle, merges the new PRB and writes the word in the next free cycle.
An element's weight read has priority, and elements reach a partition at most
once in four cycles.

5 Units
=======

The following table lists the units, their level, their first estimate and
their synthesized size, which is the planned size from RTL freeze on. The
interpolator is the unit that the tap count sizes. It processes two
antennas per cycle, so an output tone takes two cycles and the pass over
612 tones takes 1,224 cycles for any tap count. Each tap adds two complex
16 x 12 multipliers. ``TAPS`` is 3, the least allowed setting. The products
cost 550 to 700 cells each (run record R02), so a partition has about 2.8
times its estimate and the top about 2.2 times. The synthesized sizes are
cell counts of a synthesis that keeps the hierarchy, with the flow's
settings otherwise (RTL of commit 92a4eb7). The flow's flat synthesis
merges across units and gives 69,077 cells for the partition and 33,893 for
the top's own logic (runs R32 and R36), 310,201 in all for the block
against the estimate of 128,000.

=================  =========  =================================================================  ========  ===========
Unit               Level      Function                                                           Estimate  Synthesized
=================  =========  =================================================================  ========  ===========
``prx_ingress``    top        AXI4-Stream slave, period framing, tags, split to four partitions  1,200     3,149
``prx_coef``       top        Wiener table read onto the coefficient bus at each PILOT start     400       243
``prx_solver``     top        serial 4x4 Hermitian solve, weights and SINR                       7,000     23,660
``prx_egress``     top        merge of four partitions, egress FIFO of 32 elements, credits      3,000     4,472
``prx_regs``       top        AHB-Lite slave on ``hclk``, configuration, handshake to the core   2,000     764
``prx_core_regs``  top        core side of the handshake, status, table access                   500       1,254
``prx_mbist``      top        March C- controller for all 27 memories                            1,200     500
``prx_thru``       top        two register stages of the through-bus                             600       1,024
``prx_test``       top        five-phase shift clock generator, clock muxes, reset synchronizer  200       76
SRAM wrappers      top        three table memories with their BIST collars                       none      495
``prx_ls``         partition  LS estimate with the pilot signs from the tag                      1,500     3,092
``prx_interp``     partition  TAPS-tap complex FIR over the PRB's pilots, two antennas a cycle   14,000    25,589
``prx_cov``        partition  residual outer products, per-PRB accumulation, mean channel        6,500     34,419
``prx_equalize``   partition  weight read, four complex multiply-accumulates, output format      3,500     8,796
``prx_pctrl``      partition  pass schedule, memory arbitration, solver port, BIST collar        2,500     4,859
SRAM wrappers      partition  six grid, covariance and weight memories with their BIST collars   none      2,688
=================  =========  =================================================================  ========  ===========

Multipliers are pipelined for the clock. A 16 x 16 product at the slow corner
takes about 600 ps, so a product and its accumulation take two stages.

The latency from ingress to egress for an element whose weights are ready is
17 cycles: ingress edge register, channel register, splitter, partition input,
weight read (2), multiply and accumulate (6), output format, partition output,
merge, FIFO and egress edge register. The limit is 20.

6 Clocks, resets and modes
==========================

6.1 Clocks
----------

The following table gives the clocks. Their names are fixed.

====================  ==============  ========  =================  ================  ==========
Clock                 Source          Period    Setup uncertainty  Hold uncertainty  Modes
====================  ==============  ========  =================  ================  ==========
``clk``               port ``clk``    943 ps    30 ps              8 ps              all
``hclk``              port ``hclk``   2.5 ns    75 ps              8 ps              all
``tclk``              port ``tclk``   2.0 ns    300 ps             8 ps              all
``sclk0``-``sclk4``   ``prx_test``    10 ns     300 ps             8 ps              all
====================  ==============  ========  =================  ================  ==========

``clk`` and ``hclk`` are asynchronous to each other and to the test clocks.
``tclk`` runs a five-state ring counter. ``sclk`` n is the output of a
register that rises at 2n ns in each 10 ns period and stays high for 4 ns.
Group n (``sclk`` n) clocks partition ``u_part`` n for n = 0 to 3, and group 4
clocks every register of the top. A clock multiplexer wrapper in the spine,
one per partition and one per top domain (``clk`` and ``hclk``), selects the
shift clock when ``test_mode`` is high. ``sclk4`` leaves the block on the port
``scan_clk_out``, so that the tester knows its phase.

Each partition has one clock port, ``clk``. Its own constraints name the clock
on it ``clk`` (943 ps) in func and mbist, and ``sclk`` (10 ns) in shift and
capture.

6.2 Resets
----------

Every register uses a synchronous reset, or none, so that every flip-flop can
become a scan flip-flop. ``rst_n`` is synchronized on ``clk`` by three stages.
``s_axis_tready`` and ``lbt_ready`` fall with the second stage, one cycle
before the core logic enters reset with the third, so that only the second
stage reads the first. They rise again only after the core has left reset and
its configuration copy has been reloaded (section 6.3). The partitions get a
registered copy of the core reset.

``ahb_hresetn`` is the AHB system reset, released synchronously to ``hclk``
by the fabric, so ``prx_regs`` uses it directly as a synchronous input and
takes an address phase in the first cycle after it. In scan test the reset
pin reaches the registers directly (``test_mode`` bypasses the synchronizer).

6.3 Each reset alone
--------------------

A core reset (``rst_n``) clears the datapath, the contexts, the pending LBT
outcome and the core's copy of the configuration. While it lasts,
``s_axis_tready``, ``lbt_ready`` and ``m_axis_tvalid`` are low and AHB
accesses to core-side registers and tables end with an ERROR response.
Elements and outputs in flight are lost. After it, the core asks the fabric
for its configuration, and the fabric sends it over the handshake. The ready
outputs rise once the copy is loaded. The stream then starts again with
PILOT, PILOT, DATA.

A fabric reset (``ahb_hresetn``) clears the configuration registers to their
reset values and ends an AHB access in flight. The core keeps its copy of
the configuration and the stream continues. The registers read their reset
values until software writes them again, and each write is sent to the core.
A core reset also clears ``STATUS`` and ``SLOT_COUNT``, which a fabric reset
keeps. A fabric reset during the reload that follows a core reset leaves the
core with the values already carried, or else the reload is repeated with
the reset values.

The handshake between the fabric and the core is a four-phase level
handshake. A core reset, synchronized into ``hclk``, clears the fabric's
request. A fabric reset clears the core's acknowledge. The fabric returns
ERROR only after the acknowledge has fallen. An access caught by either reset
ends with ERROR and may or may not have taken effect, except that a read
whose acknowledge had already reached the fabric ends with OKAY and its
correct data. The core's read data register has no reset for that reason.

6.4 Modes
---------

The following table gives the four modes and the static inputs that set
them.

=======  =============  =============================  ==============  ===========================
Mode     ``test_mode``  ``scan_en``                    ``mbist_mode``  Clocks at the registers
=======  =============  =============================  ==============  ===========================
func     0              0                              0               ``clk``, ``hclk``
shift    1              1 at the retimed enables       0               ``sclk0`` to ``sclk4``
capture  1              0 at the retimed enables       0               ``sclk0`` to ``sclk4``
mbist    0              0                              1               ``clk``, ``hclk``
=======  =============  =============================  ==============  ===========================

Capture is a slow-speed capture on the same staggered clocks. ``scan_en`` is
registered on ``sclk4`` and again on each group's own clock, and each group's
scan enables and clock-gate test enables come from its own copy. These
registers are kept out of the chains. The pin path has 5.7 ns, and each
crossing from group 4 has at least 2 ns. The tester changes ``scan_en`` two
shift cycles ahead of a capture. In mbist mode the BIST controller owns every
SRAM port and runs at the core clock. BIST is started and read through AHB
registers.

6.5 Clock trees
---------------

Each clock multiplexer is an inverter and an AO22 cell of the kit behind its
wrapper, so that the tree scripts find it by name and no repair changes it.
The tree builder makes one tree per multiplexer output (per clock port in the
partition) from BUFx8 and BUFx12 cells on M5 and above. Four corrections
follow, each measured at the slow corner with OCV derates.

1. Registers that share a trunk net with the tree's own buffers get a leaf
   buffer of their own, since a long trunk wire at a clock pin breaks the
   60 ps clock-pin slew limit at TT.
2. The SRAM clock pins come off the tree before it is built. Before the
   trim, each is driven from a tap of the register tree about 50 ps ahead
   of the median register, through a buffer at the tap and a buffer beside
   the macro (section 4), so that the trim times the taps' load. After the
   trim, which only delays registers, an SRAM that has fallen more than
   15 ps further ahead gets delay buffers beside the macro. The wire to a
   tap is only estimated at this point (in R14 a tap 162 um away came
   80 ps late once routed), so repair gives the SRAM inputs 40 ps of hold
   uncertainty instead of 8 ps. The written SDC carries it through
   routing, so the flow's own hold figures at SRAM inputs are 32 ps harder
   than sign-off's.
3. The leaves within 3 ps of the latest register take their fastest
   buffer, then gated branches and leaves that arrive more than 20 ps ahead
   of the latest register get a BUFx2 (about 25 ps at SS) at their input,
   one a round, and every leaf is then sized into the 20 ps window.
4. After global routing, which keeps only the trunk on the clock layers,
   the buffers above the latest leaves are sized up again on global-route
   parasitics, and their cells are legalized and rerouted incrementally.

At the top, the partition views count their own clock insertion into every
arc, so before the tree each partition clock pin takes the view's mean
insertion as a negative ideal latency, and placement and repair see the
partitions' registers on the ideal clock. The pins are also taken off before
the tree, since the tree builder balances a hard block's pin as a register. Each is
driven by a BUFx12 beside the pin. The partition's abstract gives its mean
insertion from the pin to its registers, and the partition registers' arrival
(pin arrival plus insertion) is balanced against the mean of the top's core
tree within 10 ps, by delay at the root of the core tree when the partitions
are later and by delay ahead of a pin when they are earlier. In shift, group 4
spans the core tree and the fabric tree, both fed by ``sclk4``, and the later
of their means sets the other's root delay. Both balances are repeated once,
since each only adds delay. At the top, the core tree's late leaves are also
sized again after global routing (item 4).

The balance at the tree holds on estimated wires only. After global routing
R42's partition pins stood within 6 ps of the core mean, yet extracted they
were 9 to 50 ps later than the point that centres each partition's register
window in the core registers' window. So the top's ECO moves each pin to
that point on the extracted parasitics, by taking out delay buffers of the
pin's chain, each worth its own measured delay, or adding a BUFx4 (about
28 ps at SS), and measures the result on the next extraction.

The ECO judges the gated leaves and the slew of signal nets before its
reroute of every net, so the top's last stage judges the routed result on
its own extraction, which is the one sign-off makes. A gated leaf whose
registers see more than 57 ps at SS is mended: its driver moves to the
centroid of its registers if it stands more than 10 um away, and goes a
size up otherwise. The wires are the same at every corner, so a leaf that
the wire dominates reads at SS nearly what it reads at TT (63.9 ps at TT
and 67.9 ps at SS on R50's worst leaf, read as run R51 records), and 57 ps is sign-off's 60 ps at
TT less 5%. A signal load within 5% of the 320 ps limit gets a stronger
driver, or a repeater half way to it where the driver switches in under
half the load's slew. Since the sized leaves move their registers' clocks,
hold is then repaired again to the ECO's 15 ps, and the stage routes every
signal net again on its guides, as the ECO does, since a route of the
changed nets alone did not converge on R51's ECO result.

The ECO also judges hold in shift and capture, in a session of its own for
each mode and corner, and puts delay cells ahead of each register input or
output port that misses, where the functional setup slack pays for them;
a port's cells go ahead of its port buffer. A register input whose
functional bound leaves no room, such as the fabric reset synchronizer's
first stage (its crossing bound counts the fabric tree's insertion),
takes an earlier clock instead: its clock pin moves up its leaf's chain of
trim buffers by as many trims as the miss needs, and hold is repaired again
for the paths that the register launches. Since the last stage's reroute
moves hold once more, a last step judges the test modes again on the routed
wires, in the same sessions, puts delay cells ahead of each endpoint under
3 ps and routes only those nets.

The core skew limit of 100 ps holds over both levels, so it is shared. A
partition's registers may spread over at most 45 ps at SS with extracted
parasitics, which leaves 55 ps for the top's own spread and the offset of
the partitions' balance. The SRAM clock pins do not count in the skew
figure: they are early by design, their paths are timed on their own with
40 ps of hold uncertainty, and counting them would put about 50 ps into
the figure on purpose. They are held to their own target instead, 50 ps
ahead of the median register within 15 ps.

On the routed partition of R27 the registers spread over 89.2 ps at SS. A
per-branch arrival report (run record R38) traced it to three causes: the SRAM taps, which
are attached after the trim and load its buffers with up to 278 um of tap
wire (about 18 ps), leaf buffers in the channels between macros (about
22 ps), and the trim's 40 ps window with its 15 ps steps (the rest). Taps
attached before the trim through a buffer of their own, with the latest
branches sized up ahead of any delay, halved the spread at the tree (96.3
to 44.3 ps) and after global routing (101.6 to 56.9 ps) in trial runs of
the tree alone on R27's placement (R38). Repeated on the release
run's placement with a buffer at each tap and the leaves sized into a 20 ps
window, the spread fell from 93.3 to 32.8 ps at the tree and to 50.7 ps
after global routing, where nine leaves in the channel between ``u_cov1``
and ``u_weight`` set the late end (R43). Those leaves hang on one long
net, and global routing puts the leaf nets below them on M2 and M3, where
the trim assumed the M5 rate.
Sizing the buffers above the latest leaves again on global-route
parasitics brought the spread to 29.8 ps at SS and 20.5 ps at FF after
global routing (R44), inside the partition's 45 ps share. In the flow,
routed and extracted, the spread is 32.0 ps at SS and 26.1 ps at FF, with
a mean insertion of 390.1 ps at SS, against 86.6 ps in R42 (R45).

7 Floorplan
===========

The outline is a rectangle. The top's own region is a north-south spine in
the middle of the die, holding the top's logic and its three SRAMs. The
partitions sit on either side: ``u_part0`` north-west (R0), ``u_part1``
south-west (MX), ``u_part2`` north-east (MY) and ``u_part3`` south-east
(R180), so that every partition's pins face the spine. Every gap between a
partition and the spine, another partition or the die edge is a channel at
most 12 um wide. A west channel between ``u_part0`` and ``u_part1`` carries
the ingress from the west edge to the spine, and an east channel between
``u_part2`` and ``u_part3`` carries the egress to the east edge. The first
ingress register and the last egress register sit at the die edge, and the
bus crosses its channel in a full cycle.

The six macros of a partition need 392 um of pin edge facing standard cells,
more than two edges of a 150 um partition give. They use three edges, or
pairs whose pin edges face a shared logic strip, with no rotation. The grid
banks sit nearest the interpolator, and the weight memory nearest the pins of
``in_`` and ``out_``. Partition pins are on M4 and M6 along the spine edge,
grouped by interface: ``in_``, ``out_`` and ``coef_`` near the die's centre
line, ``slv_`` and ``wb_`` next, ``bist_`` and scan last. The through-bus
runs from the north edge to the south edge, with its pins on M7. Its stage 1 registers are
placed in a band of rows below the north pins and its stage 2 registers above
the south pins, each under its own pin's column. The top's SRAMs are at the
north end of the spine, and the splitter and merge at its centre. Partitions
route on M1 to M6, the top on M1 to M7, and M8 and M9 carry only power.

The east channel carries wires, not logic. Its rows are cut between the
spine and a 20 um strip at the die edge, which holds the egress edge
registers and their clock gate, except for pieces of 2.16 um every 34 um
that take the repeaters of the nets crossing it. The detailed placer moves
a cell at most about 27 um, which sets that pitch. Without the cut, the
egress FIFO's entries, their hold buffers and clock cells spread into the
channel and global routing diverged at its spine end (run R17).

7.1 Outline at 53%
------------------

The cells and SRAMs of the whole block fill at least 53% of its core, so
the die is at most 160,000 um2. After routing they cover 84,131 um2: in
each partition 10,252 um2 of cells and 8,882 um2 of SRAMs (run R27), and
at the top 5,830 um2 of cells and 1,766 um2 of SRAMs (run R28).

The outline has two free sizes, the partition's side and the spine's gap
between the partitions. The channels stay at 10.8 um. The gap is set by the
top's north-south wiring. The partitions route M1 to M6 over their whole
area, and M7, the only layer above them that the top may use, runs
north-south, so a top wire can reach M7 over a partition only by leaving
the spine on a horizontal layer, which is the partition's below M8. Every
north-south wire of the top below M7 therefore stays in the gap. The
following table gives the wires that cross five east-west lines in the
spine of the routed top of R30, counted by a probe session outside the
repository on its database, against the 3,885 vertical tracks of a
60.48 um gap (1,680 on M3, 1,260 on M5 and 945 on M7).

==========  =====  =====  =====  =====  ==================
Line (y)    M3     M5     M7     All    Share of tracks
==========  =====  =====  =====  =====  ==================
78.0 um     590    292    4      886    23%
136.5 um    746    524    106    1,376  35%
194.9 um    777    623    192    1,592  41%
253.4 um    551    491    187    1,229  32%
311.9 um    438    400    90     928    24%
==========  =====  =====  =====  =====  ==================

At the centre line the slave reads of the two southern partitions, the
weight write-back, the coefficient bus and the through-bus's middle stage
meet. The through-bus runs between its stages on M3, M5 and M7 as the
router finds room (at the centre line 38 of its 256 bits were on M7 in
R30), so it counts in the gap's demand. The top's M5 and M7 straps take
about 245 further tracks, which brings the share at the centre line to
about 44%. A gap of 30.24 um, which would keep the partitions at 187.92 um, has
1,942 tracks, 82% of which the centre line would take before the spine's
own cells and SRAM pins; at 32.40 um global routing overflowed by 100,211
(run R08). The gap therefore stays at its routing floor of 60.48 um, where
the routed top used 41% of the tracks (R30) with no overflow (R28), and
the partitions shrink. The partition routes at 24% of its resources (M2
and M3 at 35%, run R27), so a tenth less area leaves it ample room.

The die then stands 464 um2 under its limit. A partition that grows by
292 um2 of cells (3%) rounds up to the next side of 181.44 um, and a die of
160,794 um2 would fail, so a change of the tap count or any growth of that
size must derive the outline again. The floorplan check computes the
block's die from the placed partition in every CI run and fails over the
limit. The 53% is measured on the routed cells: at the floorplan, with the
synthesized cells and the scan swap, the block fills 51.8%.

The partition's side is derived by its outline script from the synthesized
cell area, the growth of the scan swap, the taps and the macros, divided by
0.58 and rounded to a 2.16 um grid, which gives 179.28 um. Its die is then
180.36 um square, and the top's core (2 x 180.36 + 60.48) by
(2 x 180.36 + 10.8) um. With margins of 0.54 um the top's die would hold
8 by 7 bumps of the 50 um array (section 8), against 9 by 8 on the old
outline. The outline script therefore widens the margins, by at most 2 um
a side, until one more column or row of whole lands fits, which gives
1.944 um at the west and east edges and 1.89 um at the north and south
edges, and keeps 9 by 8 bumps. The smaller partition leaves the macro
arrangement as it is: the north row of grid banks (84.0 um high) and the
south row of wide memories (46.8 um) leave a central band of 48.5 um, and
the pin edge of 180 um holds 575 pins on M4 and M6. The partition's supply
current is the same over 9% less area, and its clock tree spans a smaller
square. The following table gives the planned sizes.

==================  ===================  ==============================================
Item                Size                 Source
==================  ===================  ==============================================
Partition core      179.28 um square     57.8% at the floorplan
Partition die       180.36 um square     0.54 um margins
Spine gap, area     34.56 um             top cells and SRAMs at 53% (run R09)
Spine gap, routing  60.48 um             runs R08, R09 and R28, the table above
Spine               38.88 um             10.8 um channel on each side
Ingress, egress     10.58 um             runs R09 and R28
channels
Core                421.20 x 371.52 um   53.8% with the routed areas above
Die                 425.09 x 375.30 um   159,536 um2, 9 x 8 bumps
==================  ===================  ==============================================

The partition is larger than the 150 to 165 um first estimated, because its
logic is about twice the estimate (run record R02).

8 Power
=======

VDD and VSS bumps lie on a 50 um array over the whole block, alternating in
a checkerboard, so each rail's nearest bumps are 70.7 um apart. Each bump is
modelled as the points on the M9 straps within a 25 um land at its centre.
The partition's grid is M1 and M2 rails with M5 and M6 straps, and its supply
pins are its M6 straps. The top adds M7 straps, which also join the
partitions' M6 pins, and M8 and M9 meshes to the bumps.

The bump array is centred on the die, with as many rows and columns as keep
every land inside it. The M8 and M9 straps are 1.6 um wide, in VSS and VDD
pairs 2.4 um apart, and the M9 pairs repeat every 12.5 um from 6.25 um
beside the bump centres. Every land then holds two straps of each net on each
layer, mirrored about its centre and 4.25 um inside its edge, so both rails
are fed alike. The offsets follow from the die. At a 25 um pitch each land
held one strap of each net, the VDD lands also touched a second VDD strap,
and VSS dropped about twice as much as VDD (run R24). The top's sign-off
configuration feeds each net at points 1.6 um apart along its straps within
each land.

The sign-off command draws a hardened partition's whole current, its own
run's power, at the centres of its M6 supply pins, which for full-width
straps lie on the partition's centre line. In R28 the nearest M7 straps
stood 5.3 um from that line, and the drop at the centre of ``u_part1`` came
to 2.67%: 1.06 points in the partition's M6 pins, 0.24 in M7, 0.66 in M8
and 0.70 in M9 (run record R39). One M7 pair therefore straddles each partition's centre
line, with its offset taken from the partition's width, and the M8 pairs
repeat every 6.25 um, half the M9 pitch, from 3.125 um beside the bump
centres. M8 holds no signal wires, so the denser mesh costs no routing
tracks, and the M7 straps over a partition stay at 17 pairs. On R28's
database with the grid rebuilt so, the top's drop reads 1.49% on VDD and
1.29% on VSS (R39). Note that the centred pair gains mostly from where the
command draws the partition's current; the partition itself draws it along
all of its straps.

The static drop limit is 3% of VDD per rail at 1.25 times the workload's
power, shared between the levels because their drops add. At 1.0 times power
the limits are 0.4% from a partition's pins to its cells and 2.0% from the
bumps to the partition pins and the top's cells. SRAM power for IR is the
per-macro figure of section 4, and a tenth of it in shift.

The project's own scripts judge the two shift cases at the slow corner
(0.63 V), whose supply is the specification's and whose leakage is about
seven times the typical. Every scan flip-flop output toggles in half of the
shift cycles, the clock gates are open, and the logic follows by
propagation, with each output held to at most 2p(1-p) toggles a cycle, the
rate of a signal that is random every cycle. Plain propagation adds input
toggles through XOR trees and gave the partition about five times the
power. In the stagger slot the busiest group draws five times its average
shift power, and the other groups draw their leakage. At the top each
partition draws its current along its M6 supply straps in 5.4 um pieces,
weighted by its own power map. The following table gives the latest
figures, which are estimates: the databases were not routed, and the top
had no clock tree.

=========  =================  =================  ==============  =======
Level      Database           Case               Worst drop      Limit
=========  =================  =================  ==============  =======
prx_part   after clock tree   shift x 1.25       0.056% (VSS)    0.5%
prx_part   after clock tree   stagger slot       0.224% (VSS)    0.5%
prx_top    global placed      shift x 1.25       1.343% (VSS)    2.5%
prx_top    global placed      stagger slot       1.105% (VSS)    2.5%
=========  =================  =================  ==============  =======

The functional maps at 1.25 times power are drawn with a default activity
of 0.2 toggles a cycle until the workload's activity is read, and are not
judged, since the sign-off command judges the functional drop.

9 Test
======

Scan inserts SDFH flip-flops after floorplan and stitches by placement after
global placement. At the top, the flip-flops of one clock net follow each
other in a chain, because a hop between two gated clocks needs hold buffers
in shift. There are 16 chains. Chain i starts at ``scan_in[i]``, runs
through 414 or 415 top flip-flops (group 4), enters partition i/4 at its
``scan_in[i mod 4]``, runs through 1,570 flip-flops there (group i/4)
and leaves at ``scan_out[i]``, 1,984 flip-flops in chains 0 and 7 and
1,985 in the others in release 1.0 (R42). The lengths follow from the synthesized
design, 6,638 scan flip-flops at the top and 6,280 in each partition (runs
R32 and R34); the first estimate of 190 and 1,150 rested on the estimated
unit sizes of section 5. Every group crossing goes from group 4 (rising
at 8 ns) to an earlier group, so the receiver captures before the sender
launches, with at least 2 ns of setup and of hold, and no lockup latch is
needed. SDFH has only QN, so chains invert. ``scan_out`` is gated by
``test_mode``. Every partition ``scan_out`` port has a buffer of its own
after the chain's last flip-flop, whose output also has functional loads.

Memory BIST runs March C- on all 27 memories at 1.06 GHz, over addresses 0
to 255, each memory taking part only below its depth. The sequence is: up
w0; up (r0, w1); up (r1, w0); down (r0, w1); down (r1, w0); up r0. It takes
2,560 operations.
