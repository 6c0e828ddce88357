=============================================
R22 Partition: sign-off run on the R18 layout
=============================================

The whole sign-off run on the routed partition of R18 (``signoff run
signoff/prx_part.toml -j 4 --record``, configuration and RTL of commit
a5aae53) took 2 h 5 min beside the top's routing and ended SIGNOFF FAIL
with 23 items passed.

.. code-block:: text

  FAIL  ir           fail drop/VDD: 0.44957 % (at most 0.4), 3.15 mV at
                     sram_clock_buffer_216160 (20.439, 188.19)
                     fail drop/VSS: 0.42971 % (at most 0.4), 3.01 mV
  OPEN  slack        fail setup/func/SS: -0.003557 ns, u_cov.even$_SDFF_PN0_/QN
                     to u_cov.g_slot[4].sum_q[28]$_DFF_P_/D; 2 of 13776 endpoints miss
                     fail setup/mbist/SS: -0.015361 ns, bist_bg_q$_DFF_P_/QN
                     to u_cov1.u_macro/wd_in[38]; 7 of 13778 endpoints miss
  FAIL  electrical   fail pending/*: nothing fails under the pending row prx_part:electrical
  FAIL  clocks       fail pending/*: nothing fails under the pending row prx_part:clocks

Hold is met in every mode and corner (worst +0.868 ps), so the margin
given to the SRAM inputs at the tree held through routing. The port
buffers and the port skew of R14 pass, and their pending rows are gone.
DRC (3 of 3 rules decks, on 73 of the 361 windows), traced LVS,
equivalence, gate-level simulation (24 of 24), bench, coverage, mutants
(the same four survivors), crossings and routing pass. Its 14 figures are
in ``signoff.csv`` (setup slack -0.015361 ns, hold slack +0.000868 ns,
power 51.1 mW).

The drop peaks at the north edge, 3.8 um above the last M6 strap, which
the grid started at 0.513 um from the south edge. The straps are now
centred on the core as the M5 straps are (commit 123e96f), and the
partition is being rebuilt with them. The two setup misses are for the ECO
stage or the next build: the functional one lies in the covariance
accumulator's carry chain and the BIST one on the background register's
fan-out to u_cov1's write data.
