================================================================
R48 Weight-solve arithmetic mended; partition rebuilt and judged
================================================================

This run rebuilt the partition from an empty build folder on the shift
constraints of commit 81961e1, whose change to the constraint files reruns
the partition from synthesis, and judged the new weight-solve arithmetic
on the bench. The partition's RTL did not change. The flow ran at 8
threads (10 for detailed routing), the sign-off run at 4 jobs. The top was
synthesized on the new solver and placed, and its clock tree step was
stopped for lack of time, so the top has no new layout.

1 Weight solve
==============

The bench's drain run now sends four slots over flat channels and judges
every PRB against the symbols sent (verification plan, section 3.1). On
the RTL and model of 81961e1 all four failed:

::

  clean slot: 204 PRBs, worst EVM 806.21% at PRB 40 of subband 2, mean EVM 40.97%, mean SINR offset 26.34 dB
  interferer slot: 204 PRBs, worst EVM 70.77% at PRB 32 of subband 1, mean EVM 18.11%, mean SINR offset 28.15 dB
  unsmoothed slot: 204 PRBs, worst EVM 39.53% at PRB 24 of subband 1, mean EVM 22.18%, mean SINR offset 42.77 dB
  noisy slot: 204 PRBs, worst EVM 7.22% at PRB 40 of subband 1, mean EVM 4.29%, mean SINR offset 6.62 dB

The clean and unsmoothed slots failed on the diagonal bias of 16, far
below C's rounding step at nA of 13 or 14, which left the rounded A
indefinite. The interferer slot failed on u, which saturated at 24 bits.
The noisy slot failed on the SINR factor of 12, which counted the
residuals as if they held each tone's full noise. The design
specification, section 3.3, now loads A with four LSBs of C, shifts b by 5
bits, keeps f in 26 bits and s and u in 30, and uses the factor 21/8. The
model and the RTL changed with it. On c70d9a2, ``make function`` (bench,
coverage and mutants):

::

  clean slot: 204 PRBs, worst EVM 0.43% at PRB 2 of subband 0, mean EVM 0.34%, mean SINR offset -9.70 dB
  interferer slot: 204 PRBs, worst EVM 0.48% at PRB 20 of subband 3, mean EVM 0.33%, mean SINR offset -2.97 dB
  unsmoothed slot: 204 PRBs, worst EVM 2.50% at PRB 40 of subband 2, mean EVM 2.19%, mean SINR offset 8.35 dB
  noisy slot: 204 PRBs, worst EVM 6.69% at PRB 40 of subband 1, mean EVM 4.21%, mean SINR offset -0.42 dB
  PASS  bench        17 of 17 items passed
  PASS  coverage     lines 99.253 %, branches 97.914 %
  PASS  mutants      30 of 30 and 20 of 20 caught

The slot takes 137,088 cycles and the latency is 17 cycles, as before. The
SINR of the clean slot reads 9.7 dB low, because its noise is a few LSBs
of C at the reset COV_SHIFT and the loading then dominates A. The
unsmoothed slot leaves no residual, so its SINR reads the loading's bound.
Both are stated in section 3.3 and are not judged. The solve's cycles per
PRB were not measured in this run. The top synthesized to 36,057 cells,
against 33,893 in R36, from the wider solver datapath.

2 Partition
===========

Synthesis to detailed routing gave 0 router violations, and the ECO ran
one round in 60.5 minutes (29.24 GB) with the same figures as R47:

::

  Round 1 before repair (6_final.spef)
    slow     setup        -7.0        -19.0
    fast     hold          2.4          0.0
  Round 1 after reroute (extracted)
    slow     setup         0.4          0.0
    fast     hold          7.8          0.0

``scripts/cell_share.py`` now counts hold cells by their inserting step.
On the partition's ECO database it read 5,744 hold cells (repair_timing
-hold, 74 more than the RSZ-0032 lines count), 418.7 of 10,176.4 um2 or
4.11%, and 27.71% SLVT cells. On a copy of the tree database with three
buffers and an ECO log added, the old script passed with the buffers left
out, and the new one failed four items (a buffer named for hold outside
every step, an unread log line, the test-mode totals, the test-mode
count). The top's share has not been measured on a final database.

The sign-off run on the new shift constraints, which hold only the scan
flip-flops' SE pins (6,280) and leave the clock gates' free, timed the
registers behind the gates in shift. Its slack check passed all 72 items:

::

  shift    SS setup +1119.0 ps, hold +19.2 ps; FF setup +1247.0 ps, hold +7.8 ps
  capture  SS setup +1119.0 ps, hold +19.2 ps; FF setup +1247.0 ps, hold +7.8 ps

The worst shift hold at FF runs from u_pctrl.wb_data_q[91] to
wb_data_q[80]. The run took 2 h 9 min, beside the top flow for its first 80 minutes, and ended with::

  SIGNOFF PASS prx_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

3 Not run
=========

The top's clock tree, routing, ECO and sign-off on the new solver, the
flat checks, the netlist simulations and the hand-off views. The egress
path of R47 (u_egress.m_axis_tdata[28]) has not been read.
