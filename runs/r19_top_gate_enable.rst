==================================================
R19 Top: a flag register for the output gate's enable
==================================================

R17 left the enable of ``u_egress.u_out_gate`` 82.8 ps short after the
tree, with the compare of the complete count in the spine. Commit 6936237
gave the compare a register of its own, which holds exactly
``complete_q != 0`` one cycle for one cycle. On that RTL the bench passed
17 of 17 runs with the same slot and latency (137,088 and 17 cycles),
coverage and mutants passed with no top survivor, and the four-state check
passed. The top was then built from synthesis through the tree on the flow
of R17.

The enable still missed. Before repair the path from ``m_axis_tready``
came to -346.2 ps, and repair after the tree ended at -76.4 ps on that
one endpoint (R17: -82.8 ps). The run was stopped during hold repair.

.. code-block:: text

  m_axis_tready (in)                                   1103.5
  _31460_/Y (NOR2x1_ASAP7_75t_R)                       1334.8
  place9404/Y (BUFx10_ASAP7_75t_L)    fanout 26        1446.8
  place9403/Y (BUFx2_ASAP7_75t_L)     fanout 14        1572.4
  u_egress.u_out_gate.u_icg/ENA       slew 423.6 ps    1681.4
  u_egress.u_out_gate.u_icg/CLK                        1476.8
  library setup time                                  -111.6
  slack                                               -346.2

The signal ``load`` drives 45 pins: the rotation of ``read_select_q``, the
count, the output register enables and ``pop``. The gate's enable sits at
the end of that buffer tree, with a setup of 111.6 ps at its 423.6 ps slew,
while its clock comes 190 ps ahead of its registers'. The compare was not
the cause, so the change was taken back and the RTL stays as frozen at
65bc39f. The enable needs a driver of its own, ahead of the fan-out, which
is the next change to weigh.
