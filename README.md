# PRX interlaced PUSCH receiver

PRX is the uplink PUSCH receiver of an NR-U small-cell baseband. It serves
four 80 MHz sectors in turn, a slot at a time: it forms least-squares channel
estimates on the comb DMRS, Wiener-smooths them over each PRB's pilot tones,
accumulates the interference covariance of every PRB, solves MMSE-IRC weights
and equalizes every resource element. Failed LBT subbands are erased. The
block takes one element per cycle and emits one, at 1.06 GHz in ASAP7, as a
top level and four copies of one hardened partition, with 27 SRAM macros.

![Top level after global placement (run R06)](runs/prx_top_place.png)

The picture shows the top after global placement: the four partitions as
placed macros around the north-south spine, the spine's SRAM column, and the
ingress and egress channels.

## Targets and results

The design is not signed off. It has reached global placement at both
levels; clock trees, routing, GDS and the whole sign-off run are still open.
The following table gives the targets of the statement of work against what
has been measured so far. Each figure names its run record in `runs/` and the
commit it was made from.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Four-sector slot | at most 137,500 cycles | 137,088 cycles | bench `workload`, commit 3befea6 |
| Ingress-to-egress latency, weights ready | at most 20 cycles | 17 cycles | bench `workload`, commit 3befea6 |
| Function against the reference model | every result | 12 of 12 runs pass, 0 mismatches | `make bench`, commit 3befea6 |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | `make ci` on a clean checkout of commit d232b09 |
| Coverage | 90% lines and branches | 99.1% lines, 97.7% branches | `signoff --only coverage`, commit 4650f77 (not yet in CI) |
| Core clock 943 ps, partition | WNS at placement no worse than -47 ps | +6.3 ps, GRT overflow 2 | R07, commit 1d30c67 |
| Core clock 943 ps, top | WNS at placement no worse than -47 ps | -252.0 ps, GRT overflow 335 (missed) | R06, commit 3befea6 |
| Utilization | 53% | 52.8% (partition) | R07 |
| Channels | at most 12 um | 10.58 um | R06 |
| SLVT share | at most 35% of cells | 23.2% (partition), 11.5% (top) | R07, R06 |
| Size | about 128,000 instances | about 238,000 cells after synthesis | R02 |
| Skew, hold-buffer area, IR drop, DRC, LVS | see the specification | not yet measured | no clock tree or routing yet |

The early sign-off (`signoff run --early`) passes on both levels in `make
ci` on a clean checkout of commit d232b09: the partition on its placed
database and the top on its synthesized netlist, in every mode, for
constraints, exceptions and taps.

## Status

Closed: the specification and interface, the bit-accurate reference model,
the whole RTL at full size, the self-checking testbench with its twelve runs,
constraints for both levels in all four modes, the flow through global
placement at both levels on a scripted floorplan, scan insertion and
stitching, and CI.

Open, each with its figure in `signoff/pending`: placed timing of the top
(-252 ps) and its global-routing overflow, in a spine too narrow for a top
level twice its estimate, the scan chain lengths, and the size of both
levels against the estimate. The partition meets the clock after global
placement, but in the flow's timing the SRAMs' clock-to-output carried 5%
of derate, not the 10% that their typical-only views need (239.8 ps against
227 ps in the R05 path report), so that figure is optimistic. Clock trees, routing, GDS, the whole sign-off run, the
project's own skew, hold-buffer and IR scripts, the scan shift simulation
and RTL freeze have not been done.

Figures that rest on the SRAM macros' typical-only timing views are
estimates, since the kit's fakeram views have no slow or fast corner.

## Building

The flow needs the machine's OpenROAD, OpenROAD-flow-scripts with its ASAP7
platform, Yosys, Verilator, Icarus Verilog and KLayout, and the sign-off tool
`signoff`, which judges every level and is not part of this repository.
`build/` may be a link to a cache folder.

The following table gives the main targets.

| Target | What it does |
|---|---|
| `make ci` | the test command: model checks, then the bench with mutants, the four-state check and the partition flow through global placement side by side, then early sign-off of both levels |
| `make vectors` | runs the reference model and writes the test vectors into `tests/cases/` |
| `make bench` | `signoff run --only lock,design,bench` on the top |
| `make prx_part-check`, `make prx_top-check` | each level through global placement, with the floorplan and scan checks |

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, verification plan, design review, integration notes |
| `model/` | bit-accurate reference model and vector generator |
| `rtl/` | SystemVerilog: `lib/` wrappers, `part/` partition, `top/` top, `macros/` SRAM models |
| `tb/` | self-checking top-level testbench and the four-state check |
| `constraints/` | SDC for each level and mode, and for the flow |
| `flow/` | ORFS configurations, floorplan, power-grid, scan and clock scripts |
| `signoff/` | sign-off configurations, locked limits and open items (`pending`) |
| `runs/` | run table and run records |
