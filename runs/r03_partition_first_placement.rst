=====================================
R03 Partition: first global placement
=====================================

The first placement of ``prx_part`` ran with TAPS 4, on the partition RTL as
it stood before its last pipeline changes, through ``make prx_part-check``.
It set the outline and the macro arrangement.

The outline script sized the core from the synthesized area:

.. code-block:: text

  cells 10,492.4 + scan growth 476.6 + taps 210.0 + macros 8,881.7 = 20,060.7 um2
  divided by 0.53                                                   = 37,850 um2
  side on a 2.16 um grid                                            = 194.40 um (53.08%)

The three grid banks line the north edge and the covariance and weight
memories the south edge, all mirrored so that their pins face east into the
central logic band, with the weight memory nearest the ``in_`` and ``out_``
pins. Global routing found no overflow (usage 25.0%). Placed timing at SS
was -98.4 ps (TNS -12.98 ns), far from the -47 ps aim, with the
interpolator's bank select into the partial products as the worst path.

The partition is 194 um square where the plan expected 150 to 165 um,
because the logic is about twice the estimate (run record R02). The side
follows the 53% rule and is not a target of its own.
