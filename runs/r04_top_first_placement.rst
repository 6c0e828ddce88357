===============================
R04 Top: first global placement
===============================

The first placement of ``prx_top`` ran on the partition abstract of R03
(TAPS 4), through ``make prx_top-check``. The four partitions sit around a
spine of 25.92 um, with the three SRAMs in a column in the spine's north
half and the through-bus stages held in 20 um bands at each end.

A first try with channels of 4.32 um overflowed badly in global routing.
With channels of 10.8 um on each side of the spine (47.52 um between the
partitions, inside the 12 um limit) the overflow fell to 189, mostly on M2
and M3 in the spine:

.. code-block:: text

  M2    639855  202060  31.58%   3 /  2 /  83
  M3    807647  415013  51.39%   1 /  2 /  68
  M4    617625  142628  23.09%   4 /  1 /  28
  Total                 34.91%  11 /  7 / 189

Placed timing at SS was -359.3 ps (TNS -27.4 ns) in the place report, and
-381.5 ps in the setup report written beside it. The worst path started at
the ``ahb_hresetn`` pin and ended at the core's fabric-reset synchronizer: its
input delay of 1,250 ps already exceeded the 943 ps bound of the clock
crossing. The bound is now counted from the pin's arrival. The worst core
path, ``u_ingress.head_q`` across the channel at -320 ps, remains. M6
tracks were moved to a 20 nm offset at both levels, so that the M4 and M6
pins of the mirrored partitions land on the top's tracks.

The checker failed on 8 unconstrained endpoints, the partitions'
``test_mode`` and ``mbist_mode`` pins, which the flow constraints left
without a delay. They are now false paths in the flow constraints only,
since both straps are static.
