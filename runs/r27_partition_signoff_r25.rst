=================================================
R27 Partition: R25 rebuilt, whole sign-off run
=================================================

The build folder was lost with its machine once more, so the partition was
built again from synthesis by ``make prx_part-gds prx_part-final-report``
on commit 08e03f9 (8 threads, detailed routing on 10). Nothing that reaches
the partition had changed since R25, and the run repeated R25 exactly: the
same 19,528 violations after the router's first round and 0 after its
eighth, the same final report (setup -5.2 ps at SS, hold +4.3 ps at FF,
76,930 cells) and the same views (mean insertion 361.4 ps at SS, 210.2 ps
at FF). On this machine the tree took 11 min, global routing 11 min and
detailed routing 50 min at a peak of 28.9 GB. A top run started while the
partition was in global routing asked for the partition's views from the
routed database and ran the partition's global routing a second time into
the same folder; it wrote a database identical to the first (the same
SHA-1, 44f8af22), but both runs wrote into one log, whose second copy of
the hold repair ``scripts/cell_share.py`` then counted twice. The log was
cut back to the first run's, after which the script passes (R28).

The whole sign-off run (``make signoff-part``, that is ``signoff run
signoff/prx_part.toml -j 4 --record``) took 75 min beside the top's tree
and routing and ended SIGNOFF FAIL with 24 checks passed.

.. code-block:: text

  OPEN  slack   fail setup/mbist/SS: -0.035203 ns (at least 0), bist_bg_q$_DFF_P_/QN
                to u_cov1.u_macro/wd_in[112]; 22 of 13778 endpoints miss, by 0.2335 ns in all
  OPEN  ir      fail drop/VDD: 0.43686 % (at most 0.4), 3.06 mV at sram_clock_buffer_214240 (20.439, 188.19)
                fail drop/VSS: 0.41757 % (at most 0.4), 2.92 mV at sram_clock_buffer_214240 (20.439, 187.92)
  FAIL  rtl     fail registers: 780 of 6118 registers' next states differ from the RTL
  PASS  lock placement size structure grid design lvs equiv crossings parasitics
        electrical corners power routing coverage macros exceptions clocks
        constrained sdc bench gatesim drc mutants

Hold is met in every mode and corner (+4.3 ps), and the functional setup
miss of R22 is gone. Clock slew, slew and port skew pass. Its 14 figures
are in ``signoff.csv``.

Setup at the SRAM inputs
------------------------

The mbist miss is the path that the flow's final report gave as -5.2 ps,
with every delay equal to the picoseconds. The 30 ps between the two is
the core clock's setup uncertainty, which the flow left out at the six
SRAM clock pins: the tree hook gives those pins 40 ps of hold uncertainty,
and a pin's uncertainty replaces its clock's for setup as well, so their
setup checks had none. The repair after the tree and after global routing
never saw these paths. The hook now sets 30 ps of setup uncertainty on the
same pins (commit 31be81e). The functional miss of R22 (-3.6 ps) was not
at an SRAM, and is met here.

===============================  ==================  ==================
Path into u_cov1 (wd_in[112])    Flow final report   Sign-off run
===============================  ==================  ==================
Data arrival                     1204.6 ps           1204.6 ps
Clock uncertainty                none                30.0 ps
Library setup (derated 10%)      55.0 ps             55.0 ps
Slack                            -5.2 ps             -35.2 ps
===============================  ==================  ==================

Drop at the north edge
----------------------

With the M6 straps centred, the drop fell from 0.450% to 0.437% on VDD and
stays at the same place: the top row, beside the grid bank at the north
west, where an SRAM clock buffer stands. The next spots are the SRAM clock
buffer of the next grid bank at the north edge (0.400%) and a cell at
(113.2, 54.8 um). Rows that end at a macro are fed from one side only, so
the cure lies in the straps at the macros' edges or in the clock buffers'
places, and is not yet tried.

RTL comparison
--------------

The ``rtl`` check paired 6,118 registers by name and found 780 whose next
states differ. The 225 registers of the RTL and 198 of the netlist left
unpaired are in the covariance ring, the covariance slots, the
interpolator's filter register and the control's compare register; the
netlist names some of them after a wire they drive
(``u_cov.g_cov_entry[11].following``, which the RTL assigns from the next
ring entry) and holds the accumulator array as two words of 144 bits
(``u_cov.acc_q[0][36]``). The differing registers are those fed from
unpaired ones. The bench passes on the synthesized and the final netlist
(gatesim, 24 of 24), and the final netlist is equivalent to the synthesized
one (equiv). R22's run on a netlist of the same RTL and synthesis did not
fail this check. The cause is not settled.
