========================================
R01 Reference model: covariance and SINR
========================================

The first generation of the test vectors ran the reference model on the
workload at the stated input level of 2^11 RMS per axis, with an interferer
8 to 12 dB below the signal. Two formats of the arithmetic failed there.

The covariance saturated at the reset value of COV_SHIFT. The largest raw
diagonal sum of a PRB had a median of 6.1e6 and a maximum of 2.3e7, against
a 16-bit field. The following table gives the share of PRBs with a saturated
diagonal and the symbol error rate of the equalized QPSK.

==========  ==================  =================
COV_SHIFT   PRBs saturated      Symbol error rate
==========  ==================  =================
4           100%                (weights broken)
8           26%                 13%
9           1.4%                0.86%
10          0%                  0.11%
==========  ==================  =================

The SINR field, h^H C^-1 h in 12 bits with four fraction bits, read 4095 for
every PRB at this level, because C holds the 12-tone sum scaled by
2^-COV_SHIFT.

The fix sets COV_SHIFT to 10 after reset, sends it to the partitions on the
coefficient bus, and defines the SINR as the per-element SINR in a monotonic
floating-point code of 12 bits, covering 0 to 57 dB (design specification,
section 3.3, step 7). After it, ``python3 model/gen_vectors.py`` reports no
saturated PRB in the workload and 172 symbol errors in 159,120 (1.1e-3), and
``python3 model/test_model.py`` passes 11 checks, among them the SINR code
within 1% of a floating-point reference over 300 random cases.
