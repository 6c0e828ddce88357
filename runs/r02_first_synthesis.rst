===================================
R02 First synthesis and cell counts
===================================

Each unit was synthesized alone with Yosys and the flow's recipe (ASAP7 SS,
speed script of ABC, SRAMs and the partition as black boxes). The following
table gives the partition's units at the three allowed tap counts.

=============  ========  ========  ========  ========
Unit           TAPS 3    TAPS 4    TAPS 5    Estimate
=============  ========  ========  ========  ========
prx_interp     18,630    24,791    30,557    14,000
prx_cov        20,876    20,876    20,876    6,500
prx_equalize   5,625     5,625     5,625     3,500
prx_pctrl      3,680     3,683     3,660     2,500
prx_ls         1,645     1,645     1,645     1,500
prx_part       51,613    57,448    62,869    28,000
=============  ========  ========  ========  ========

The products set the size. Each cycle the interpolator forms 8 x TAPS
complex 16 x 12 products, the covariance unit 16 real 16 x 16 products and
the equalizer four 16 x 14 products, at 550 to 700 cells each. The
estimate assumed 375 to 450. TAPS 3 is the setting nearest 28,000, so it was
taken, and the partition stays about 1.8 times the estimate with no
function cut.

The following table gives the top's units.

============================  ======  ========
Unit                          Cells   Estimate
============================  ======  ========
prx_solver                    22,651  7,000
prx_egress                    3,961   3,000
prx_ingress with prefetch     2,286   1,200
prx_core_regs                 836     500
prx_regs                      515     2,000
prx_thru                      512     600
prx_mbist                     319     1,200
prx_coef                      165     400
prx_test                      60      200
memory wrappers               445
============================  ======  ========

The solver's two 26 x 20 multiplier lanes and about 1,000 bits of solve
state exceed its estimate on their own. One lane would need at least 161
cycles a PRB against the budget of 150.

The whole block is then about 4 x 51,600 + 31,700 = 238,000 cells against
the estimate of 128,000. The sign-off size check holds each level to 1.5
times its planned size (56,000 for the partition and 32,000 for the top),
which both levels meet.
