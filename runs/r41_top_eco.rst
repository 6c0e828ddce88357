=================================================
R41 Top ECO on R37, and the partition's via cells
=================================================

The ECO stage ran on R37's routed top with the partition's ECO views of
R40 (``make prx_top-eco``, 8 threads, 27.4 min, 23.9 GB peak). One round
closed the flow's misses.

The log of the round, as noted in that session (the log itself was not
kept), gave no router violation, 540 nets rerouted, and after extraction
+8.0 ps of setup and +10.2 ps of hold at SS, +9.0 ps of hold and +179.6 ps
of setup at FF, and ``ECO passed``.

Before the round the top read -8.3 ps of setup at SS in the flow's final
report and -14.0 ps in the ECO's own extraction, and -4.5 ps of hold at
FF. Setup repair worked on 12 endpoints and resized 22 cells, 21 of them
to a faster threshold, and hold repair put 271 buffers on 252 endpoints.
The variant's final report gives 43,861 cells, 6,723 flip-flops, 6,041.1
um2 of cells and an SLVT share of 8.6%. ``scripts/bump_sources.py
--check`` passed on the variant's database.

A sign-off run of the drc and ir checks alone on R37's base database
passed ir, with 1.19% (VDD) and 1.07% (VSS) against 2.0%, and failed drc
on M6.AUX.3 ("M6 may not bend") at four places over the partitions. Both
levels' DEF writers name their via cells after the rule and cut count
(``VIA56_4_2_66_58``), but with a different M6 enclosure. When the top's
GDS took in the partition's, the two cells of one name were merged, and
the partition's vias gained the top's M6 shapes. The top now merges a
copy of the partition GDS whose via cells carry the prefix ``prx_part_``
(``flow/scripts/gds_via_prefix.py``, commit 9861988). In the ECO
variant's GDS each via cell holds only its own shapes. The drc deck was
not run again on it.

=========================  ==================  ==================
Figure                     R37                 R41 (ECO)
=========================  ==================  ==================
Setup at SS, flow          -8.3 ps             +8.0 ps
Hold at SS, flow           n/a                 +10.2 ps
Hold at FF, flow           -4.5 ps             +9.0 ps
Cells                      43,590              43,861
SLVT share                 n/a                 8.6%
Drop, VDD and VSS          1.19%, 1.07%        not run
=========================  ==================  ==================

The top's whole sign-off run on this variant was started but did not end
in that session, and the build folder was not kept. The release run
(R42) builds both levels again from a clean clone.
