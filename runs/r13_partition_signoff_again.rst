=====================================================
R13 Partition: second whole sign-off run on R10
=====================================================

The sign-off command ran whole again on the routed partition of R10, with
the configuration corrected after R12 (``signoff run signoff/prx_part.toml
-j 4``, started on commit 60f2d7e). While it ran, the clock multiplexer
wrapper changed to kit cells (commit 65bc39f). The coverage build had
listed the kit cells' models before the change and compiled the RTL after
it, so coverage stopped with an error. Bench, gatesim and power compiled
after the change and passed.

.. code-block:: text

  PASS  placement, size, grid, structure, equiv, lvs, crossings, power,
        bench, gatesim, macros, parasitics, corners, routing, rtl,
        exceptions, constrained, sdc, drc
  ERROR coverage     the bench does not build: ... Cannot find file containing
                     module: 'INVx2_ASAP7_75t_R'
  FAIL  design       fail macros: 2 macros of the RTL are missing from "macros":
                     fakeram_256x64, fakeram7_128x64
  FAIL  mutants      fail all: 80 % (at least 85), 24 of 30 caught
  FAIL  ir           fail drop/VDD: 0.51929 % (at most 0.4), 3.63 mV at clkbuf_4_5_0_clk_regs (187.92, 49.95)
                     fail drop/VSS: 0.60229 % (at most 0.4), 4.22 mV at clkbuf_4_5_0_clk_regs (187.92, 50.22)
  OPEN  slack        setup -4.2 ps at SS in func and mbist (as R12)
  OPEN  clocks       89.9 ps clock slew at TT on 2 pins (as R12)
  OPEN  electrical   45 pins over 320 ps at SS (as R12)

Equivalence now passes with every SDFH SE pin held at 0, and the partition's
power at its workload reads 50.9 mW. The run took 104 minutes on a machine
shared with both levels' flows.

The design check wants the bench's SRAMs among the partition's macros, since
the partition is tested where it stands in the whole design. The mutant run
used only the workload test, which never starts the BIST and so cannot see
the survivors in the SRAM wrappers' BIST multiplexers. Both come from the
design description, which now lists the four SRAMs and runs all twelve
bench tests for the partition too. A run of lock, design, bench and
coverage alone then passed (branch coverage had been 85.7% with the
workload alone).

The drop is new. Only 53 of 191,496 nodes exceed 2 mV, and every one lies in
the 4.6 um strip along the east edge, beyond the last M5 strap (straps at
0.3 um plus multiples of 5.4 um over a 188.46 um core). There the M1 and M2
rails feed a BUFx12 of the register tree from one side only. The fix is to
spread the M5 straps so that both edges lie within half a pitch of one,
which changes the grid and needs a new run from the floorplan. It is not
part of R14, which was already past its floorplan, and stands as
``prx_part:ir`` in the pending list.
