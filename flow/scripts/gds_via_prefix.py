# ============================================================================
# gds_via_prefix.py : partition GDS with via cells of its own names
# ============================================================================
# Run as: klayout -b -r gds_via_prefix.py -rd in_file=A.gds -rd out_file=B.gds
#         -rd prefix=prx_part_
#
# Both levels' DEF vias are named after their parameters, and the GDS merge
# adds the shapes of equally named cells together. The top's VIA56_4_2_66_58
# then took the partition's taller M6 enclosure, which stood 7 nm out of a
# spine strap and broke M6.AUX.3 (R37's GDS). Each via cell of the
# partition is renamed before the top merges it.

import sys

import pya

layout = pya.Layout()
layout.read(in_file)  # noqa: F821 - set by klayout -rd
tops = layout.top_cells()
if len(tops) != 1:
    print(f"gds_via_prefix: {in_file} has {len(tops)} top cells")  # noqa: F821
    sys.exit(1)

renamed = 0
for cell in layout.each_cell():
    if cell.name.startswith("VIA_"):
        cell.name = prefix + cell.name  # noqa: F821
        renamed += 1
if renamed == 0:
    print(f"gds_via_prefix: {in_file} holds no via cell")  # noqa: F821
    sys.exit(1)

layout.write(out_file)  # noqa: F821
print(f"gds_via_prefix: {renamed} via cells of {tops[0].name} renamed into {out_file}")  # noqa: F821
