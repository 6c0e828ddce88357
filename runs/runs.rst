========
PRX runs
========

The following table gives every flow run that decided something, with its
record. Timing is at SS with scan flip-flops and 5% derates, at the stage
reached: ideal clocks and placement parasitics up to global placement,
propagated clocks after the clock tree, extracted parasitics after
detailed routing. Hold is the worst hold slack at FF. DRC is the router's
violation count; the sign-off deck's results are in the records of the
sign-off runs.

=====  =========  ============  =====================  =========  ==========  ======  ========  =====  ========  ==========================================
Run    Level      TAPS, source  Stage reached          WNS (ps)   TNS (ns)    Hold    Overflow  DRC    Cells     Record
=====  =========  ============  =====================  =========  ==========  ======  ========  =====  ========  ==========================================
R03    prx_part   4, draft      global placement       -98.4      -12.98      n/a     0         n/a    87,373    ``r03_partition_first_placement.rst``
R04    prx_top    4, draft      global placement       -359.3     -27.4       n/a     189       n/a    36,721    ``r04_top_first_placement.rst``
R05    prx_part   3, 3befea6    global placement       -103.2     -1.15       n/a     5         n/a    68,732    ``r05_partition_taps3.rst``
R05b   prx_part   3, +sizing    global placement       -67.7      -0.07       n/a     23        n/a    68,876    ``r05_partition_taps3.rst``
R06    prx_top    3, 3befea6    global placement       -252.0     -47.8       n/a     335       n/a    36,320    ``r06_top_taps3.rst``
R07    prx_part   3, 1d30c67    global placement       +6.3       0           n/a     2         n/a    70,241    ``r07_partition_bist_compare.rst``
R08    prx_top    3, ddb4978    global placement       -1491.2    -46.8       n/a     100,211   n/a    37,221    ``r08_top_area_spine.rst``
R09    prx_top    3, ddb4978    global placement       -24.5      -0.05       n/a     109       n/a    34,870    ``r09_top_routing_spine.rst``
R10    prx_part   3, ddb4978    GDS                    -4.2       -0.009      +1.7    0         0      78,599    ``r10_partition_clock_tree.rst``
R11    prx_top    3, ddb4978    clock tree (stopped)   -481.7     -192.8      n/a     n/a       n/a    n/a       ``r11_top_clock_tree.rst``
R12    prx_part   3, ddb4978    sign-off run           -4.2       -0.009      met     n/a       n/a    78,599    ``r12_partition_signoff.rst``
R13    prx_part   3, ddb4978    sign-off run           -4.2       -0.009      met     n/a       n/a    78,599    ``r13_partition_signoff_again.rst``
R14    prx_part   3, 65bc39f    GDS                    +10.1      0           -19.7   0         0      78,363    ``r14_partition_trimmed_tree.rst``
R15    prx_top    3, 65bc39f    global routing         -46.8      -0.31       +10.0   0         n/a    n/a       ``r15_top_clock_tree.rst``
R16    prx_top    3, f3e7bd2    global placement       -290.4     -75.85      n/a     109       n/a    35,206    ``r16_top_partition_latency.rst``
R17    prx_top    3, eee0d7b    tree, GRT stopped      -82.8      -0.09       +10.0   132,477   n/a    n/a       ``r17_top_latency_density.rst``
R18    prx_part   3, 56838df    GDS                    -3.6       -0.005      +0.9    0         0      80,546    ``r18_partition_port_buffers.rst``
R19    prx_top    3, 6936237    clock tree (stopped)   -76.4      -0.08       n/a     n/a       n/a    n/a       ``r19_top_gate_enable.rst``
R20    prx_top    3, db08ef1    GRT (stopped)          -0.9       0           +10.0   96,345    n/a    n/a       ``r20_top_east_channel.rst``
R21    prx_top    3, 0f60eef    GDS                    -38.2      -0.233      0.0     0         0      42,599    ``r21_top_gated_clock_rules.rst``
R22    prx_part   3, a5aae53    sign-off run           -15.4      -0.035      met     n/a       n/a    80,546    ``r22_partition_signoff_r18.rst``
R23    prx_top    3, 112d582    sign-off checks        -38.2      -0.233      -20.3   n/a       n/a    42,599    ``r23_top_first_signoff_checks.rst``
R24    prx_top    3, 50c55b9    global placement       n/a        n/a         n/a     n/a       n/a    41,356    ``r24_top_grid_bumps.rst``
R25    prx_part   3, 192c5a5    GDS                    -5.2       -0.008      +4.3    0         0      76,930    ``r25_partition_rebuilt.rst``
R26    prx_top    3, d806f45    GRT, stand-in views    +10.3      0           +9.1    0         n/a    n/a       ``r26_top_standin_tree.rst``
R27    prx_part   3, 08e03f9    sign-off run           -35.2      -0.234      +4.3    0         0      76,930    ``r27_partition_signoff_r25.rst``
R28    prx_top    3, 08e03f9    sign-off run           -27.4      -0.313      -1.4    0         0      42,953    ``r28_top_signoff.rst``
R29    prx_part   3, 31be81e    global routing         +10.0      0           +10.0   0         n/a    n/a       ``r29_partition_sram_setup.rst``
R30    prx_top    3, 453bd47    ECO, sign-off timing   +6.8       0           +3.6    0         0      43,156    ``r30_top_eco.rst``
R31    prx_part   3, 92a4eb7    GDS, ir and slack      +6.9       0           +1.1    0         0      78,302    ``r31_partition_outline.rst``
R32    prx_part   3, 5cae686    sign-off run           +7.4       0           +2.1    0         0      76,437    ``r32_partition_signoff.rst``
R33    prx_top    3, aebff95    clock tree             -131.1     n/a         n/a     n/a       n/a    n/a       ``r33_top_tree_preview.rst``
R34    prx_top    3, 02f6f93    detailed route, open   -12.8      -0.219      +9.4    0         18-25  n/a       ``r34_top_outline.rst``
R35    prx_part   3, 461cbfb    ECO, sign-off run      +8.7       0           +7.4    0         0      76,826    ``r35_partition_eco.rst``
R36    prx_top    3, 186e59e    logic checks at GRT    n/a        n/a         n/a     0         n/a    n/a       ``r36_top_logic_checks.rst``
R37    prx_top    3, 2b0bda3    GDS, no ECO            -8.3       -0.014      -4.5    0         0      43,590    ``r37_top_routed.rst``
R38    prx_part   3, 08e03f9    tree probes on R27     n/a        n/a         n/a     n/a       n/a    n/a       ``r38_partition_clock_spread.rst``
R39    prx_top    3, 08e03f9    grid probes on R28     n/a        n/a         n/a     n/a       n/a    n/a       ``r39_top_grid_probe.rst``
R40    prx_part   3, 0c81e89    ECO, sign-off run      +7.9       0           +7.4    0         0      76,820    ``r40_partition_eco_signoff.rst``
R41    prx_top    3, 9861988    ECO                    +8.0       0           +9.0    0         0      43,861    ``r41_top_eco.rst``
R42    prx_part   3, 0de70b4    release, sign-off run  +7.9       0           +7.4    0         0      76,820    ``r42_release_run.rst``
R42    prx_top    3, 0de70b4    release, sign-off run  -13.2      -0.312      -3.0    0         0      44,825    ``r42_release_run.rst``
R43    prx_part   3, b7f14b5    tree trials at GRT     +4.9       0           n/a     0         n/a    75,993    ``r43_partition_tree_trials.rst``
R44    prx_part   3, b7f14b5    tree trial at GRT      +4.0       0           n/a     0         n/a    75,998    ``r44_partition_tree_routed_trim.rst``
R45    prx_part   3, 3fe8251    GDS, base              -7.0       -0.019      +2.4    0         0      76,011    ``r45_partition_tree_in_flow.rst``
R45    prx_part   3, 30859ea    ECO                    +7.8       0           +7.5    0         0      76,195    ``r45_partition_tree_in_flow.rst``
R46    prx_top    3, d378650    global routing         +10.4      0           +8.9    0         n/a    n/a       ``r46_top_grt_slew_split.rst``
R46    prx_part   3, 8c79f80    ECO, sign-off run      -3.3       -0.003      +7.7    0         0      76,199    ``r46_top_grt_slew_split.rst``
R47    prx_part   3, d4dd72a    ECO, sign-off run      +0.4       0           +7.8    0         0      76,181    ``r47_partition_signoff_top_eco.rst``
R47    prx_top    3, cb24c80    ECO round 1            -22.1      -0.653      +5.7    0         0      n/a       ``r47_partition_signoff_top_eco.rst``
R48    prx_part   3, c70d9a2    ECO, sign-off run      +0.4       0           +7.8    0         0      76,175    ``r48_solver_mend_partition_rebuild.rst``
R49    prx_top    3, 21d4628    ECO, one round         +25.8      0           +3.7    0         0      49,384    ``r49_top_new_solver_layout.rst``
R50    prx_part   3, 4082ae4    ECO, sign-off run      +0.4       0           +7.8    0         0      76,175    ``r50_views_without_loads_top_layout.rst``
R50    prx_top    3, 4082ae4    ECO, one round         +19.0      0           +2.8    0         0      53,045    ``r50_views_without_loads_top_layout.rst``
R51    prx_top    3, 8a31505    ECO, one round         +8.5       0           -22.4   0         0      51,486    ``r51_top_weight_shift_layout.rst``
R52    prx_part   3, 30d98f8    sign-off run           +0.4       0           +7.8    0         0      76,175    ``r52_top_relayout_test_hold.rst``
R52    prx_top    3, cab3cf6    ECO, hold step         +16.0      0           +3.1    0         0      47,099    ``r52_top_relayout_test_hold.rst``
R53    prx_top    3, b97d240    RTL bench, mutants     n/a        n/a         n/a     n/a       n/a    n/a       ``r53_ls_saturation_slot.rst``
R53    prx_part   3, b97d240    RTL bench, mutants     n/a        n/a         n/a     n/a       n/a    n/a       ``r53_ls_saturation_slot.rst``
=====  =========  ============  =====================  =========  ==========  ======  ========  =====  ========  ==========================================

R03 and R04 ran on the working sources before the first commit of the
flow, and are kept for the decisions they led to. Records R01 (model
arithmetic) and R02 (first synthesis) decided the number formats and the
tap count before any placement.

R24 placed the top on a partition abstract written from the partition's
floorplan, to compare two grids on one placement, so its timing is not
given.
