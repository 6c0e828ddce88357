# PRX interlaced PUSCH receiver

PRX is the uplink PUSCH receiver of an NR-U small-cell baseband. It serves
four 80 MHz sectors in turn, a slot at a time: it forms least-squares channel
estimates on the comb DMRS, Wiener-smooths them over each PRB's pilot tones,
accumulates the interference covariance of every PRB, solves MMSE-IRC weights
and equalizes every resource element. Failed LBT subbands are erased. The
block takes one element per cycle and emits one, at 1.06 GHz in ASAP7, as a
top level and four copies of one hardened partition, with 27 SRAM macros.

![Top level after detailed routing (run R28)](runs/prx_top_route.png)

The picture shows the top after detailed routing: the four partitions as
placed macros around the north-south spine, the spine's SRAM column at its
north end, and the ingress and egress channels, which carry the streams'
wires to the west and east edges.

## Targets and results

The design is not signed off. Both levels were built again from synthesis
on commit 08e03f9, routed with no router violations and streamed to GDS
(R27, R28), and the sign-off command ran whole on each. The partition's
run (R27) passes 24 checks, among them DRC, LVS (traced), equivalence,
gate-level simulation, bench, coverage, mutants, clocks and slew, and
misses setup at SS by 35.2 ps in mbist on the SRAM write data, the static
drop by 0.04 points at its north edge, and the RTL comparison on 780
registers. The flow had timed the SRAM inputs without the clock's setup
uncertainty; with that fixed, the partition meets +10.0 ps at global
routing (R29), and is not yet routed again. The top's run (R28) passes 20 checks, among them DRC,
LVS (traced), crossings, power, bench, coverage, mutants and every item of
clocks, slew and macros. It misses setup by 27.4 ps at SS on the solver's
read of the partitions, hold by up to 7.8 ps on scan inputs in shift and
capture, the static drop (2.67% against the top's 2.0%), the test-mode
gate-level run on the final netlist, and the level check, which needs the
partition to pass. Its equivalence and RTL checks also flag the
partitions' scan inputs, which the top's chains drive once stitched and
which the command's configuration cannot name; that item is listed as a
limit of the command, with the partition's own equivalence run and the
scan shift simulation standing in. The ECO stage then closed the top's
setup and hold on the routed database, and the command's timing checks
pass on the ECO variant in every mode and corner (R30).
The following table gives the targets of the statement of work against
what has been measured. Each figure names its run record in `runs/` or
the command, and the commit it was made from.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Four-sector slot | at most 137,500 cycles | 137,088 cycles | bench `workload`, commit ddb4978; sign-off runs R27 and R28 |
| Ingress-to-egress latency, weights ready | at most 20 cycles | 17 cycles | bench `workload`, commit ddb4978; sign-off runs R27 and R28 |
| Function against the reference model | every result | 12 of 12 runs pass, 0 mismatches; gate-level runs pass on both netlists of the partition (24 of 24) and the top's synthesized netlist, and the top's final netlist fails the test-mode run (23 of 24) | `make bench`, commit 4706ca4 (17 of 17 items); R27 and R28 sign-off runs |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 (top); the partition's rates pass with the 4 survivors listed in `signoff/pending` | `make ci` on a clean checkout of 4706ca4; R27 and R28 sign-off runs |
| Coverage | 90% lines and branches | 99.1% lines, 97.7% branches (top); both levels pass | `make ci` on 4706ca4; R27 and R28 sign-off runs |
| Core clock 943 ps, partition, routed | met at SS, hold met at FF | setup -35.2 ps in mbist at SS on 22 SRAM write-data endpoints (missed), func met; hold +4.3 ps, met in every mode and corner; +10.0 ps at global routing with the SRAM setup uncertainty (R29) | R27 sign-off run; R29 |
| Core clock 943 ps, top | met | met in every mode at SS and FF on the ECO variant (flow report +6.8 ps setup at SS, +3.6 ps hold at FF); the routed base missed setup by 27.4 ps on the solver's read of the partitions and hold by up to 7.8 ps on scan inputs | `signoff run --only` timing checks on R30; R28 sign-off run |
| Clock balance across the levels | skew under 100 ps | 146.8 ps at SS and 110.3 ps at FF in func over both levels, flat with the sign-off runs' parasitics (missed); a partition's own registers spread over 89.2 ps at SS | `scripts/flat_checks.py` on R28 and R27 |
| Flat timing over both levels | met | on the ECO variant, setup -8.6 ps at SS in func (missed), hold met in func and shift at SS and FF; on the base, setup -12.5 ps in func and -30.0 ps in mbist, hold -7.8 ps in shift and capture | `scripts/flat_checks.py` on R30, and on R28 and R27 |
| Utilization | 53% | 52.8% (partition); the top's spine is sized by routing | R07, R09 |
| Channels | at most 12 um | 10.58 um west and east, 10.80 um beside the spine | R09 |
| SLVT share | at most 35% of cells | 21.68% (partition), 8.29% (top), after routing | `scripts/cell_share.py` on R27 and R28 |
| Hold buffers | under 10% of cell area | 4.19% at the partition, 7.90% at the top, after routing | `scripts/cell_share.py` on R27 and R28 |
| Skew, shift groups 0 to 3 | under 80 ps | 89.2 ps at SS (missed) and 58.4 ps at FF in shift, flat, the partition's own spread (114 ps in R23) | `scripts/flat_checks.py` on R28 and R27 |
| Skew, group 4 | under 80 ps | 68.2 ps at SS and 53.7 ps at FF in shift over both of the top's trees, flat | `scripts/flat_checks.py` on R28 and R27 |
| Slew, clock-pin slew and port skew | Liberty and SDC limits, 60 ps at TT | pass at both levels | R27 and R28 sign-off runs |
| Scan shift and memory BIST on netlists | pass on the final netlists | all 16 chains of 1,959 with the stagger, the BIST run and the BIST run with a stuck SRAM bit pass | `scripts/netlist_sim.py all` on R28 and R27 |
| Size | about 128,000 instances | about 238,000 cells after synthesis | R02 |
| Static drop in shift and in the stagger slot | 3% shared, 0.5% partition and 2.5% top | partition 0.080% in shift and 0.322% in the stagger slot; top 0.351% in shift and 0.814% in the stagger slot, both on VDD | `scripts/ir_shift.tcl` on R27 and R28 |
| Functional static drop, partition | 0.4% of VDD at its own level | 0.437% VDD and 0.418% VSS beside a grid bank at the north edge (missed) | R27 sign-off run |
| Functional static drop, top | 2.0% of VDD at its own level | 2.673% VDD and 2.606% VSS at the centre of u_part1 (missed), with the generated bump sources; the project's map reads 1.873% with its own activity | R28 sign-off run; `scripts/ir_func_map.tcl` on R28 |
| DRC and LVS | clean | partition: DRC deck 3 of 3, LVS traced (no ASAP7 deck) 7 of 7; top: DRC deck 3 of 3 (344 of 1,716 windows), LVS traced 7 of 7 | R27 and R28 sign-off runs |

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
both levels routed with their GDS, a whole sign-off run of each level
(R27, R28), the scan shift and memory BIST simulations on the final
netlists, and CI with mutants and coverage.

Open, each with its figure in `signoff/pending`: the partition's mbist
setup at the SRAM write data (the flow's fix reads +10.0 ps at global
routing and is not yet routed), its static drop beside a grid bank at the
north edge and its RTL comparison; the top's static drop at the centre of
the south-west partition, its test-mode gate-level run on the final
netlist, its RTL comparison and its level check; the clock skew over both
levels and within the shift groups at SS, and the flat timing;
the scan chain lengths, the size of both levels against the estimate,
four mutant survivors that no top-level input reaches, and the bench's run
time.

The equivalence and RTL checks of the top flag the partitions' scan_in
pins, which the top's chain segments drive once stitched. The sign-off
configuration can name only the top's own ports as inserted, so this item
stands in `signoff/pending` as a limit of the command; the partition's own
equivalence run, with its scan inputs named, and the scan shift
simulation through every chain stand in for it.

The post-route ECO stage (`make prx_part-eco`, `make prx_top-eco`) ran
on the routed top (R30): two rounds of Vt swaps and hold buffers (203
cells) closed setup and hold, and the sign-off command's timing, slew and
clock checks pass on the ECO variant, which `make signoff-top` and the
top's configuration now name, and `make handoff` takes its views (not yet run). Its other
checks have not yet run on the variant, and `make checks` (netlist
simulations, IR scripts, bump check) still reads the base top; only the
flat timing has run on the variant. The partition's ECO has not run.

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
