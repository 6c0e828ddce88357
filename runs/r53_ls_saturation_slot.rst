=========================================================
R53 The config run's full-scale slot: bench at RTL alone
=========================================================

No test case reached the LS estimate's one input out of range: an
antenna's pilot element at (-32768, -32768) with sI = -1, whose estimate
+32768 saturates to 32767 (design specification, section 3.1). A
saturation value of ``16'h7ffe`` in place of ``16'h7fff`` in
``rtl/part/prx_ls.sv`` therefore passed every run. Commit b97d240 ends the
config case with a slot over a full-scale channel that reaches it
(verification plan, section 3.2). This run judged that slot on the RTL of
commit b97d240, which is the RTL of R52. The build folder was empty at
the start, so no netlist was at hand, and the gate-level runs were not
made.

1 Vectors
=========

``make vectors``: the generator's line for the config case (other cases
unchanged, and all of them print ``LS estimates at +32768: I 0, Q 0``).

.. code-block:: text

  config        segments 2, elements 80784, results 80784, erased 0, sector-slots 4 (PILOT 4, DATA 4),
                symbol errors 1316 of 70992 (1.85e-02), STATUS 0/0, LS estimates at +32768: I 307, Q 321, ...

The slot adds 7,344 elements to the config case (2,448 pilots and the first
two data symbols) and no symbol error. On the reference model a saturation
value of 32766 alters 3,892 of its 4,896 data results: 2,610 with the change
in I alone and 2,898 with it in Q alone. The model checks
(``model/test_model.py``, 15 passed) hold the case to at least 100
saturations on each axis and 1,000 altered results on each, and fail, as
they must, on the workload case and on an unchanged saturation value.

2 Bench, coverage and mutants
=============================

``make function`` (``signoff run signoff/prx_top.toml --only
lock,design,bench,coverage,mutants -j 8``) and the same checks of the
partition's configuration:

.. code-block:: text

  prx_top
  PASS  bench        17 of 17 items passed, 323 s
  PASS  coverage     3 of 3 items passed, 334 s
  PASS  mutants      2 of 2 items passed, 892 s
        all: 30 of 30 caught (1 others proved equivalent); control: 20 of 20 caught
        lines 99.261 %, branches 98.046 %
  prx_part
  PASS  bench        15 of 15 items passed, 382 s
  PASS  coverage     3 of 3 items passed, 486 s
  PASS  mutants      2 of 2 items passed, 949 s
        all: 29 of 30 caught (3 others proved equivalent); control: 20 of 20 caught
        lines 100 %, branches 97.044 %
        survivor 1 (all): rtl/part/prx_pctrl.sv:358: u_pctrl.read_q stuck at 1

The config run took 4.9 s of simulation (4.1 s before the slot), and the
twelve runs 33.5 s together against the 40 s that the sign-off command
allows them (``make bench``, -j 8). Coverage and the mutant counts are
those of R52.

3 The fault
===========

In a copy of the checkout with line 23 of ``rtl/part/prx_ls.sv`` changed
to ``return 16'h7ffe;`` (kept out of the repository), ``signoff run
signoff/prx_top.toml --only design,bench -j 6`` on the same vectors:

.. code-block:: text

  FAIL  bench        16 of 17 items passed, 334 s
        fail run/test=config: BENCH FAIL, after: MISMATCH segment 1 result 2448
  stream done: 80784 results checked in 2 segments, 3892 mismatches, 201793 cycles
  mismatching bits over all results: {... sinr 15 q 8191 i 8191 ...}

The other eleven runs pass. The mismatches start at the slot's first data
result and number 3,892, as the reference model predicts.

4 Not run
=========

The gate-level runs of the new config vectors on the synthesized and final
netlists of either level, and the rest of both sign-off runs; R52's figures
stand for them, on the config run without the slot. The partition-level
bench ``tb/prx_part_tb.sv`` drives random pilot words and does not reach
the saturation either.
