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

1 Vectors and model checks
==========================

``make vectors`` on commit b97d240 wrote every case but config byte for
byte as on commit 39ba39c (compared file by file); config's segment 0
differs only in its counts file, which now ends it with an idle core reset.
The generator prints the LS estimates at +32768 of each case: ``I 0, Q 0``
for every case but config, whose line is

.. code-block:: text

  config        segments 2, elements 80784, results 80784, erased 0, sector-slots 4 (PILOT 4, DATA 4),
                symbol errors 1316 of 70992 (1.85e-02), STATUS 0/0, LS estimates at +32768: I 307, Q 321, ...

The slot adds 7,344 elements to the config case (2,448 pilots and the first
two data symbols) and no symbol error (1,316 before and after). The model
checks (``make model-test``, 15 passed) print what they judge since the
review that followed commit 5a07516, which changed neither the vectors nor
the checks' limits. The last three lines come from the check that must
fail: on the workload case, and on config with the saturation value
unchanged.

.. code-block:: text

  case_config: LS estimates at +32768: I 307, Q 321
  case_config: saturation value 32766 in I changes 2610 of 80784 results
  case_config: saturation value 32766 in Q changes 2898 of 80784 results
  case_config: saturation value 32766 in I and Q changes 3892 of 80784 results
  case_workload: LS estimates at +32768: I 0, Q 0
  case_config: saturation value 32767 in I changes 0 of 80784 results

2 Bench, coverage and mutants
=============================

``make function`` (``signoff run signoff/prx_top.toml --only
lock,design,bench,coverage,mutants -j 8``) on the top, then the same
checks of the partition's configuration (``signoff run
signoff/prx_part.toml``, same options). Lines of the two logs:

.. code-block:: text

  prx_top
  PASS  bench        17 of 17 items passed, 323 s
  PASS  coverage     3 of 3 items passed, 334 s
  PASS  mutants      2 of 2 items passed, 892 s
  prx_part
  PASS  bench        15 of 15 items passed, 382 s
  PASS  coverage     3 of 3 items passed, 486 s
  PASS  mutants      2 of 2 items passed, 949 s
          note: survivor 1 (all): rtl/part/prx_pctrl.sv:358: u_pctrl.read_q stuck at 1 in 'ls_we | read_q', ...

Their reports give: top lines 99.261%, branches 98.046%, mutants 30 of 30
(1 other proved equivalent) and 20 of 20; partition lines 100%, branches
97.044%, mutants 29 of 30 (3 others proved equivalent) and 20 of 20. These
equal R52's figures.

The config run took 4.9 s of simulation, against 4.1 s in ``make bench``
on commit 39ba39c, and the twelve runs 33.5 s together (32.7 s before)
against the 40 s that the sign-off command allows them (``make bench``,
-j 8).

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
