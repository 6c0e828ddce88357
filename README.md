# PRX interlaced PUSCH receiver

PRX is the uplink PUSCH receiver of an NR-U small-cell baseband. It serves
four 80 MHz sectors in turn, a slot at a time: it forms least-squares channel
estimates on the comb DMRS, Wiener-smooths them over each PRB's pilot tones,
accumulates the interference covariance of every PRB, solves MMSE-IRC weights
and equalizes every resource element. Failed LBT subbands are erased. The
block takes one element per cycle and emits one, at 1.06 GHz in ASAP7, as a
top level and four copies of one hardened partition, with 27 SRAM macros.

![Top level routed on the 53% outline (run R37)](runs/prx_top_route.png)

The picture shows the top routed on its outline of 425.09 x 375.30 um: the
four partitions as hard macros around the north-south spine, the spine's
SRAM column at its north end, and the ingress and egress channels, which
carry the streams' wires to the west and east edges.

## Targets and results

The design is not signed off. The outline holds the die to 160,000 um2:
the partitions shrank to 180.36 um square and the spine kept its routing
floor (plan, section 7.1). The partition was rebuilt from synthesis on it,
routed with no violation and closed by the ECO stage, which also buffers
the scan input that stitching had joined straight to a flip-flop. Its
whole sign-off run on that ECO variant ended SIGNOFF PASS with 28 checks
(R40, commit 0c81e89). The top routed with no violation on the new
outline (R37), and its ECO closed the flow's setup and hold misses
(R41). The top's whole sign-off run, the flat checks over both levels and
the release run from a clean clone have not ended on this outline.

The following table gives the targets of the statement of work against
what has been measured. Each figure names its run record in `runs/` or
the command, and the commit it was made from.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Four-sector slot | at most 137,500 cycles | 137,088 cycles | bench `workload`; sign-off run R32 |
| Ingress-to-egress latency, weights ready | at most 20 cycles | 17 cycles | bench `workload`; sign-off run R32 |
| Function against the reference model | every result | 12 of 12 runs and the partition bench's 2 runs pass; gate-level runs pass on both netlists of the partition (24 of 24); the top's final netlist was not simulated on this outline | sign-off run R32 (commit 3af58da) |
| Mutants caught | 85% of 30, 70% of 20 in control | partition 29 of 30 and 20 of 20; top 30 of 30 and 20 of 20 | R35; CI on a clean clone of 622e2fb |
| Coverage | 90% lines and branches | partition 100% lines, 96.1% branches; top 99.13% and 97.68% | R35; CI on a clean clone of 622e2fb |
| Core clock 943 ps, partition | met at SS, hold met at FF | setup +7.9 ps at SS, hold +7.4 ps, in all four modes | R40 sign-off run (commit 0c81e89) |
| Core clock 943 ps, top | met | the flow reads +8.0 ps setup at SS and +9.0 ps hold at FF after the ECO (-8.3 ps and -4.5 ps before it); the sign-off run has not ended on this outline | R41 ECO log; R37 final report |
| Clock balance across the levels | skew under 100 ps | not measured on the new outline; a partition's registers spread over 91.4 ps at SS in its timing view; 146.8 ps at SS flat on the old outline (missed) | R32; `scripts/flat_checks.py` on R28 |
| Flat timing over both levels | met | not run on the new outline; setup -8.6 ps at SS on the old outline (missed) | R30 |
| Utilization | 53%, die at most 160,000 um2 | the block 53.75% of its core with the routed partition and the placed top, die 159,535.5 um2; partition 57.47% at its floorplan, die 32,530 um2 | `flow/check_floorplan.py` on R32 and R37; R35 sign-off goals |
| Channels | at most 12 um | 10.58 um west and east, 10.80 um beside the spine, 1.94 and 1.89 um at the die edges | R34 |
| SLVT share | at most 35% of cells | 27.5% (partition), 8.6% (top), both ECO variants | R40 and R41 final reports |
| Hold buffers | under 10% of cell area | 4.19% (partition), 8.13% (top with its ECO), old outline | `scripts/cell_share.py` on R27 and R30 |
| Skew, shift groups 0 to 3 | under 80 ps | a partition's own spread, 91.4 ps at SS in its view (missed) | R32 |
| Skew, group 4 | under 80 ps | 68.2 ps at SS and 53.7 ps at FF, old outline | `scripts/flat_checks.py` on R28 |
| Slew, clock-pin slew and port skew | Liberty and SDC limits, 60 ps at TT | pass at the partition (clock-pin slew 28.6 ps) | R32 sign-off run |
| Scan shift and memory BIST on netlists | pass on the final netlists | all 16 chains with the stagger, the BIST run and the BIST run with a stuck bit pass on the old outline; not run on the new one | `scripts/netlist_sim.py all` on R28 and R27 |
| Size | about 128,000 instances | 310,201 cells after synthesis, the partition's 69,077 four times and the top's 33,893 (missed; the products cost 550 to 700 cells each) | R32, R36 |
| Static drop, partition | 0.4% at 1.0 times power | 0.223% VDD, 0.216% VSS | R32 sign-off run |
| Static drop, top | 2.0% at 1.0 times power | 1.49% VDD and 1.29% VSS with the new grid on the old outline's database; not judged on the new outline | R39 (probe on R28's database) |
| Static drop in shift and in the stagger slot | 3% shared, 0.5% partition and 2.5% top | partition 0.040% in shift and 0.158% in the stagger slot (VSS); top 0.351% and 0.814%, old outline | `scripts/ir_shift.tcl` on R40 and R28 |
| DRC and LVS | clean | partition: DRC deck 3 of 3, LVS traced 7 of 7; top: routed with no router violation, decks not yet run | R32 sign-off run; R37 |

Figures that rest on the SRAM macros' typical-only timing views are
estimates, since the kit's fakeram views have no slow or fast corner.

## Status

RTL freeze: the RTL of commit 65bc39f (`rtl/`), with changes since, each
for a failing run: the egress output register's enable (R19, and its clock
gate removed for the enable's miss after the tree in R33), the core
leaving scan test in reset with the stream outputs gated by the resets
(the test-mode gate-level run of R28), and the solver capturing the
partitions' read data in registers with nothing in front (flat timing of
R30).

Closed: the specification and interface, the bit-accurate reference model,
the whole RTL at full size, the self-checking testbench with its twelve
runs and a partition-level bench, constraints for both levels in all four
modes, the flow at both levels on a scripted floorplan at 53%, scan
insertion and stitching, clock trees with SRAM taps, the partition routed,
closed by its ECO variant and signed off (R40), the top routed and closed
by its ECO variant in the flow's own timing (R41), synthesis that keeps the RTL's register names, the hand-off views and
their read-back (`make handoff`), the chain map, and CI with mutants,
coverage and the block's outline check.

Open, each with its figure in `signoff/pending`: the top's sign-off run
on the new outline, and the netlist simulations, IR maps and flat checks
on it; the release run from a clean clone; the clock skew over both levels and within the shift
groups, whose causes a per-branch report has traced (plan, section 6.5);
the size against the estimate; one equivalent mutant.

The post-route ECO stage (`make prx_part-eco`, `make prx_top-eco`) repairs
setup and hold on a routed database and reroutes the changed nets as the
variant `eco`; its first round also buffers every input port that meets
logic directly. The sign-off configurations and `make checks` name both
levels' ECO variants, and the top reads the partition's ECO views.

`signoff` is the project's sign-off command. It is installed on the machine
and is not part of this repository.

## Building

The flow needs the machine's OpenROAD, OpenROAD-flow-scripts with its ASAP7
platform, Yosys, Verilator, Icarus Verilog and KLayout, and the sign-off tool
`signoff`, which judges every level and is not part of this repository.
`build/` may be a link to a cache folder.

The following table gives the main targets.

| Target | What it does |
|---|---|
| `make ci` | the test command: model checks, then the bench with coverage and mutants, the four-state check and the partition flow through global placement side by side, then early sign-off of both levels |
| `make vectors` | runs the reference model and writes the test vectors into `tests/cases/` |
| `make bench` | `signoff run --only lock,design,bench` on the top |
| `make prx_part-check`, `make prx_top-check` | each level through global placement, with the floorplan and scan checks |
| `make prx_part-gds`, `make prx_top-gds` | each level through clock tree, routing, final report and GDS; every stage is kept and redone only when its inputs' content changes |
| `make prx_part-eco`, `make prx_top-eco` | setup and hold repair on each level's routed database, with the changed nets rerouted and extracted, as the variant `eco` with its own GDS. It fails on router violations or on timing worse than the base. `ECO_ROUNDS` (default 2) bounds the rounds, and `make prx_part-eco-final-report` gives the variant's final report |
| `make signoff` | both levels to GDS, the whole sign-off run of each with `--record`, the project's own checks and the hand-off views; hours, outside CI (use `make -k`) |
| `make netlist-sim` | scan shift through all 16 chains with the stagger, and the bench's BIST runs, on the final netlists |
| `make handoff` | GDS, abstract LEF, Liberty per corner, netlist, SPEF and SDCs of both levels in `build/handoff/` |

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, verification plan, design review, integration notes, scan and memory test |
| `model/` | bit-accurate reference model and vector generator |
| `rtl/` | SystemVerilog: `lib/` wrappers, `part/` partition, `top/` top, `macros/` SRAM models |
| `tb/` | self-checking top-level testbench, the four-state check and the netlist scan benches |
| `constraints/` | SDC for each level and mode, and for the flow |
| `flow/` | ORFS configurations, floorplan, power-grid, scan, clock and report scripts |
| `scripts/` | design JSON and bump source generators, four-state check, netlist simulations, IR, flat timing, skew and cell shares |
| `signoff/` | sign-off configurations, locked limits and open items (`pending`) |
| `runs/` | run table and run records |
