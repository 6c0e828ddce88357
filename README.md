# PRX interlaced PUSCH receiver

PRX is the uplink PUSCH receiver of an NR-U small-cell baseband. It serves
four 80 MHz sectors in turn, a slot at a time: it forms least-squares channel
estimates on the comb DMRS, Wiener-smooths them over each PRB's pilot tones,
accumulates the interference covariance of every PRB, solves MMSE-IRC weights
and equalizes every resource element. Failed LBT subbands are erased. The
block takes one element per cycle and emits one, at 1.06 GHz in ASAP7, as a
top level and four copies of one hardened partition, with 27 SRAM macros.

![Top level after detailed routing (run R21)](runs/prx_top_route.png)

The picture shows the top after detailed routing: the four partitions as
placed macros around the north-south spine, the spine's SRAM column at its
north end, and the ingress and egress channels, which carry the streams'
wires to the west and east edges.

## Targets and results

The design is not signed off. Both levels are now routed with no router
violations and streamed to GDS. The partition (R18) carries a buffer on
every scan output and a hold margin at its SRAM inputs; its whole sign-off
run (R22) meets hold in every mode and corner and passes DRC, LVS
(traced), equivalence, gate-level simulation, bench, coverage and mutants,
and misses setup by 3.6 ps (func) and 15.4 ps (mbist) at SS and the static
drop by 0.05 points at its north edge. The top (R21) routed once its east
channel was kept for wires and the nets behind its clock gates went on the
default rule; the flow's report gives setup -38.2 ps at SS on a few solver
read paths from the partitions and hold at 0.0 ps at FF. The sign-off command's
checks other than the long-running ones ran on the routed top (R23): they
pass placement, grid, routing, LVS (traced), crossings and structure, and
fail on setup, on hold at a few ingress inputs and the forwarded shift
clock, on one slew, the clock port's buffer and the clock slew at four
egress registers, and on the partition abstract, which the top's placement
took from R14. The top's whole sign-off run is still to come. The
following table gives the targets of the statement of work against what
has been measured so far. Each figure names
its run record in `runs/` or the command, and the commit it was made from.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Four-sector slot | at most 137,500 cycles | 137,088 cycles | bench `workload`, commit ddb4978 |
| Ingress-to-egress latency, weights ready | at most 20 cycles | 17 cycles | bench `workload`, commit ddb4978 |
| Function against the reference model | every result | 12 of 12 runs pass, 0 mismatches | `make bench`, commit 4706ca4 (17 of 17 items) |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 (top); the partition's rates pass with 4 survivors listed | `make ci` on a clean checkout of 4706ca4; R14 sign-off run |
| Coverage | 90% lines and branches | 99.1% lines, 97.7% branches (top); partition passed with all twelve tests | `make ci` on 4706ca4; `signoff run --only coverage` on the partition, commit 2ba9a83 content |
| Core clock 943 ps, partition, routed | met at SS, hold met at FF | setup -3.6 ps (func) and -15.4 ps (mbist) at SS on 9 endpoints (missed); hold met in every mode and corner; 0 router violations | R22 sign-off run on the routed partition of R18 (configuration and RTL of commit a5aae53) |
| Core clock 943 ps, top | met | -38.2 ps at SS after routing (TNS -0.23 ns), worst from u_part2's solver read port into u_solver (missed); hold 0.0 ps at FF; +10.5 ps after the tree | R21, flow report with the extracted parasitics of each corner |
| Clock balance across the levels | skew under 100 ps | 156.0 ps over both levels at SS in func, flat with extracted parasitics (missed), most of it inside the partitions; their mean insertion was within 5.3 ps of the core tree's at the tree | `scripts/flat_checks.py` on R21 and R18 (R23); R21 |
| Utilization | 53% | 52.8% (partition); the top's spine is sized by routing | R07, R09 |
| Channels | at most 12 um | 10.58 um west and east, 10.80 um beside the spine | R09 |
| SLVT share | at most 35% of cells | 22.24% (partition, routed), 8.3% (top, routed) | `scripts/cell_share.py` on R18; R21 flow report |
| Hold buffers | under 10% of cell area | 5.22% at the partition, 7.63% at the top after global routing | `scripts/cell_share.py` on R18 and on R21's global route |
| Skew, shift groups 0 to 3 | under 80 ps | 113.8 to 114.2 ps in shift at SS, flat with extracted parasitics (missed), the partition's own spread | `scripts/flat_checks.py` on R21 and R18 (R23) |
| Slew | Liberty and SDC limits | none over at the partition (R22, R14); 45 pins up to 28 ps over 320 ps in R10 | R22 and R14 sign-off runs, R13 |
| Skew, group 4 | under 80 ps | 62.4 ps in shift at SS over both of the top's trees, flat with extracted parasitics; FF not yet run | `scripts/flat_checks.py` on R21 (R23) |
| Scan shift and memory BIST on netlists | pass on the final netlists | all 16 chains of 1,959 with the stagger, the BIST run and the BIST run with a stuck SRAM bit pass on the final netlists of both levels | `scripts/netlist_sim.py all` on R21 and R18 (R23) |
| Size | about 128,000 instances | about 238,000 cells after synthesis | R02 |
| Static drop in shift and in the stagger slot | 3% shared, 0.5% partition and 2.5% top | partition 0.078% in shift and 0.311% in the stagger slot (R18); top 1.343% in shift and 1.105% in the stagger slot, both on VSS, on a globally placed top with the 12.5 um meshes (R24), after 0.554% and 2.063% on the routed databases with the 25 um meshes (R23) | `scripts/ir_shift.tcl` on R18, R21 (R23, maps in `runs/`) and R24 |
| Functional static drop, partition | 0.4% of VDD at its own level | 0.450% VDD and 0.430% VSS at the north edge (missed, R22); within the limit on R14, before the M5 straps were centred | R22, R14 sign-off runs |
| DRC and LVS, partition | clean | DRC deck 3 of 3 passed; LVS traced (no ASAP7 deck) 7 of 7 | R22, R14 |
| Clock-pin slew, partition | at most 60 ps at TT | passes, and port skew too | R22 sign-off run |
| Functional IR drop and DRC of the top | see the specification | not yet measured by the sign-off command, whose bump sources are generated (R24); LVS (traced) passes on the routed top | R23, R24 |

Figures that rest on the SRAM macros' typical-only timing views are
estimates, since the kit's fakeram views have no slow or fast corner.

## Status

RTL freeze: the RTL of commit 65bc39f (`rtl/`), with one change since, in
commit db08ef1: the egress output register's clock gate opens on
`~out_valid_q | m_axis_tready` rather than on the FIFO's read strobe,
whose 45-pin fan-out left the gate's enable 76.4 ps short after the tree
(R19). A flag register tried before for the same enable was taken back. A
later RTL change needs a reason from a report, a review or a failing test.

Closed: the specification and interface, the bit-accurate reference model,
the whole RTL at full size, the self-checking testbench with its twelve runs,
constraints for both levels in all four modes, the flow at both levels on a
scripted floorplan, scan insertion and stitching, clock trees with SRAM
taps, a trim of early branches and the partitions balanced at the top,
both levels routed with their GDS, the partition's whole sign-off run, the
scan shift and memory BIST simulations on netlists, and CI with mutants and
coverage.

Open, each with its figure in `signoff/pending`: the partition's setup at
SS in func and mbist and its static drop at the north edge (the flow now
centres the M6 straps, not yet routed), the top's setup and hold after
routing, one slew and its clock port's buffer, its partition abstract from
an older build and its whole sign-off run, the clock skew over both levels
and within the shift groups, the top's functional drop map (3.19% on VSS
with the script's activity on the routed top, 1.857% on a placed top with
the meshes under the bumps changed, not judged), the scan chain lengths, the size of both levels against the estimate, four mutant
survivors that no top-level input reaches, and the bench's run time. The
flat timing and skew script has run on the final netlists in func, shift
and capture at SS only (R23). The post-route ECO stage is now part of the
flow, but has not yet run on either level. An earlier trial on the routed
partition of R14 (793 hold buffers at one SRAM's inputs) was killed for
memory at 19.8 GB beside the other runs, a fifth into its first detailed
route.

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
