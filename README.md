# PRX interlaced PUSCH receiver

PRX is the uplink PUSCH receiver of an NR-U small-cell baseband. It serves
four 80 MHz sectors in turn, a slot at a time: it forms least-squares channel
estimates on the comb DMRS, Wiener-smooths them over each PRB's pilot tones,
accumulates the interference covariance of every PRB, solves MMSE-IRC weights
and equalizes every resource element. Failed LBT subbands are erased. The
block takes one element per cycle and emits one, at 1.06 GHz in ASAP7, as a
top level and four copies of one hardened partition, with 27 SRAM macros.

![Top level of release 1.0, routed (run R42)](runs/prx_top_route.png)

The picture shows the released top on its outline of 425.09 x 375.30 um:
the four partitions as hard macros around the north-south spine, the
spine's SRAM column at its north end, and the ingress and egress channels,
which carry the streams' wires to the west and east edges.

## Release 1.0

Release 1.0 is commit 0de70b4, built by `make -k signoff` from a clean
clone into an empty build folder (run R42, `runs/r42_release_run.rst`).
The run rebuilt both levels from synthesis to GDS with their ECO
variants, ran the sign-off command with `--record` on each, the netlist
simulations, the drop maps and `make handoff`. The flat checks, which
make runs only after a passing top, and the chain map were run by hand
on the same databases.

The partition `prx_part` is signed off: `SIGNOFF PASS prx_part: 28
passed`, and `signoff run --release` gave `SIGNOFF PASS prx_part: 29
passed`. The top `prx_top` is not signed off: `SIGNOFF FAIL prx_top (not
signed off): 27 passed; failed: slack, electrical`. It misses setup by
13.2 ps at SS (58 endpoints in the solver), hold by 3.0 ps at FF in shift
and capture (3 endpoints on one AHB input) and the slew limit on 11 pins
(352.7 ps against 320 ps). The top's ECO variant ended its two rounds at
-13.2 ps, and its rounds repair no slew. The clock skew over both levels
and within the partitions' shift groups is missed as well, in the
project's own flat checks. The recorded figures are in `runs/signoff.csv`.

The following table gives the targets of the statement of work against
the release run. Each figure names its run record in `runs/` or the
command.

| Target | Limit | Measured in R42 (commit 0de70b4) | Source |
|---|---|---|---|
| Four-sector slot | at most 137,500 cycles | 137,088 cycles | bench `workload`, both sign-off runs |
| Ingress-to-egress latency, weights ready | at most 20 cycles | 17 cycles | bench `workload`, both sign-off runs |
| Function against the reference model | every result | top bench 17 of 17, partition bench 15 of 15; gate-level runs 24 of 24 at each level | both sign-off runs |
| Mutants caught | 85% of 30, 70% of 20 in control | partition 29 of 30 and 20 of 20; top 30 of 30 and 20 of 20 | both sign-off runs |
| Coverage | 90% lines and branches | partition 100% lines, 96.06% branches; top 99.13% and 97.68% | both sign-off runs |
| Core clock 943 ps, partition | met at SS, hold met at FF | setup +7.9 ps at SS, hold +7.4 ps at FF, in all four modes | partition sign-off run |
| Core clock 943 ps, top | met at SS, hold met at FF | setup -13.2 ps at SS in func and mbist (missed); hold -3.0 ps at FF in shift and capture (missed) | top sign-off run |
| Flat timing over both levels | met | setup -13.2 ps at SS, the top's own path; hold -1.2 ps at SS and -0.7 ps at FF in shift and -3.2 ps at FF in capture (missed); every crossing into and out of the partitions met at SS (worst +37.2 ps setup and +40.2 ps hold) | `scripts/flat_checks.py` |
| Clock balance across the levels | skew under 100 ps | 144.2 ps at SS (missed), 97.7 ps at FF | `scripts/flat_checks.py` |
| Skew, shift groups 0 to 3 | under 80 ps | 91.7 ps at SS (missed), 44.2 ps at FF | `scripts/flat_checks.py` |
| Skew, group 4 | under 80 ps | 74.0 ps at SS, 47.5 ps at FF | `scripts/flat_checks.py` |
| Slew, clock-pin slew and port skew | Liberty and SDC limits, 60 ps at TT | partition passes (clock-pin slew 28.6 ps); top misses slew on 11 pins at SS (352.7 ps against 320 ps), clock-pin slew 43.3 ps | both sign-off runs |
| Utilization | 53%, die at most 160,000 um2 | the block 54.35% of its core after routing, die 159,535.5 um2; partition 59.92% of its core, die 32,529.7 um2 | `flow/check_floorplan.py` on the final databases; partition sign-off run |
| Channels | at most 12 um | 10.58 um west and east; 10.80 um beside the spine | `flow/check_floorplan.py` on the final databases; R34 |
| SLVT share | at most 35% of cells | 27.46% (partition), 8.26% (top) | `scripts/flat_checks.py` |
| Hold buffers | under 10% of cell area | 4.63% (partition), 8.87% (top), counting the resizer's hold buffers alone; the top ECO's test-mode delay cells were left out | `scripts/flat_checks.py` |
| Scan shift and memory BIST on netlists | pass on the final netlists | all 16 chains with the stagger, the BIST run and the BIST run with a stuck bit pass | `scripts/netlist_sim.py all` |
| Size | about 128,000 instances | 310,201 cells after synthesis, the partition's 69,077 four times and the top's 33,893 (missed; the products cost 550 to 700 cells each) | both sign-off runs |
| Static drop, partition | 0.4% at 1.0 times power | 0.223% VDD, 0.216% VSS | partition sign-off run |
| Static drop, top | 2.0% at 1.0 times power | 1.331% VDD, 1.304% VSS | top sign-off run |
| Static drop in shift and in the stagger slot | 3% shared, 0.5% partition and 2.5% top | partition 0.040% in shift and 0.158% in the stagger slot; top 0.189% and 0.568% (worst rail each) | `scripts/ir_shift.tcl` |
| DRC and LVS | clean | both levels pass the deck (3 of 3) on the command's sample of windows (partition 73 of 361, top 327 of 1,634; the remaining windows not run) and LVS (7 of 7) | both sign-off runs |

Figures that rest on the SRAM macros' typical-only timing views are
estimates, since the kit's fakeram views have no slow or fast corner.
That holds for every timing figure above that passes through an SRAM.

The drop maps of the release databases are in `runs/`, each at 1.25 times
power: `ir_r42_part_{func,shift,stagger}_{VDD,VSS}.png` and
`ir_r42_top_{func,shift,stagger}_{VDD,VSS}.png`. Their figures are in the
R42 record. The hand-off views are build products in `build/handoff/`,
listed with their sizes in the same record.

## Status

RTL freeze: the RTL of commit 65bc39f (`rtl/`), with changes since, each
for a failing run: the egress output register's enable (R19, and its clock
gate removed for the enable's miss after the tree in R33), the core
leaving scan test in reset with the stream outputs gated by the resets
(the test-mode gate-level run of R28), and the solver capturing the
partitions' read data in registers with nothing in front (flat timing of
R30), the weight solve's arithmetic (design specification, section
3.3, R48), and the egress read tree and next output word kept as nets, so
that synthesis keeps the output register's enable at the register (R49;
proved equivalent to the RTL before it).

Closed: the specification and interface, the bit-accurate reference model,
the whole RTL at full size, the self-checking testbench with its twelve
runs and a partition-level bench, constraints for both levels in all four
modes, the flow at both levels on a scripted floorplan at 53%, scan
insertion and stitching, clock trees with SRAM taps, the partition
rebuilt from a clean clone, closed by its ECO variant and signed off
(R42), the top routed with no violation and through the sampled DRC windows, LVS, static drop,
crossings, equivalence and the gate-level runs (R42), synthesis that keeps
the RTL's register names, the hand-off views and their read-back (`make
handoff`), the netlist simulations and drop maps on the release databases,
the chain map, and CI with mutants, coverage and the block's outline
check.

Open, each with its figure in `signoff/pending`: on the main line, the
top's ECO stopping on its verdict, hold in shift and capture on the fabric
reset's synchronizer and output hold on `scan_clk_out`, the top's slew on
one ECO buffer's input (436.7 ps against 320 ps) and its clock-pin slew at
TT on 11 register pins (88.4 ps against 60 ps), and the register comparison
of the weight shift's registers, from R51's sign-off run; flat hold in
shift and capture on the same two endpoints; the partition's sign-off run,
which predates the solver change that its design file lists; the size
against the estimate; one equivalent mutant.

## After release 1.0

The flow on the main line has moved on from the release, and `make
signoff` has not yet been run whole on it. The partition's clock tree
takes its SRAM taps before the trim, sizes its leaves into a 20 ps window
and sizes the latest branches again after global routing (plan, section
6.5); routed and extracted, its registers spread over 32.0 ps at SS and
26.1 ps at FF, against 86.6 ps in the release (R45,
`runs/r45_partition_tree_in_flow.rst`). The partition's ECO routes every
signal net again, and now also buffers the far loads of long nets whose
driver switches fast, with a BUFx12f. On the main line the partition is
signed off again: its ECO met timing in one round, and the sign-off run
on it gave `SIGNOFF PASS prx_part: 28 passed`, with setup +0.4 ps at SS,
hold +7.8 ps at FF and the worst slew 308.7 ps against 320 ps (R47,
`runs/r47_partition_signoff_top_eco.rst`). The ECO's rounds end on
timing alone and do not judge slew after the reroute; the sign-off run
judged it.

The top is laid out on the main line's RTL (R51,
`runs/r51_top_weight_shift_layout.rst`, picture
`runs/r51_prx_top_route.png`), over the partition views of R50, which
leave the SDC's output loads out. Its scan chains keep the flip-flops of
one clock net together, which cut the clock tree's hold buffers from
7,096 to 5,786. The top's ECO met setup (+8.5 ps at SS) in one round but
stopped on its own verdict: one test-mode hold endpoint, the fabric
reset's synchronizer, ended 0.8 ps worse than the base (-22.4 ps at FF),
so `make` stops at the ECO. The last stage that judges the routed ECO
result (`flow/scripts/prx_top_finish.tcl`) did not finish its detailed
route and was stopped, and the rest was run by hand from the ECO's
database. Its sign-off run gave `SIGNOFF FAIL prx_top (not signed off):
17 passed`; bench, coverage, mutants and gate-level runs failed there only
because the run read vectors written before the bench's fifth slot; with
the vectors written again, bench 17 of 17 and the gate-level runs 24 of 24
pass. Slack missed hold in shift and capture on that endpoint (-27.5 ps
at FF) and output hold on `scan_clk_out` (-12.9 ps at SS); slew is over on one split buffer's
input (436.7 ps) and clock-pin slew on 11 pins (88.4 ps at TT); and the
register comparison with the RTL finds 14 registers of the weight shift
whose encoding synthesis changed. Routing has no violation. The project's
flat checks now meet the clock balance over both levels (77.0 ps at SS),
the top's shift group (77.0 ps) and the hold-cell share (7.62%), and miss
hold in shift and capture on the same two endpoints. The partition's
layout and sign-off run of R50 stand, since its RTL did not change.

The weight solve on the main line differs from release 1.0. A is loaded
with four LSBs of C, b is shifted by 5 bits, f, s and u are wider, and the
SINR factor is 21/8, so that clean, interfered and unsmoothed slots are
equalized with an EVM of at most 2.5% and the SINR field reads the
equalized elements' SINR within 0.5 dB on a noisy slot. The weights are
also shifted further where the largest part of u needs it, and the weight
exponent gives the shift back in the equalization, so an interferer near
the user's direction no longer saturates them (design specification,
section 3.3). The bench's drain run judges five such slots against the
symbols sent, the fifth with that interferer. The shift
constraints of both levels now hold only the scan flip-flops' SE pins, so
that the registers behind the clock gates are timed in shift, and capture
leaves the scan enables free. The partition, whose RTL did not change,
was rebuilt on them from an empty build folder, and its ECO gave setup
+0.4 ps at SS and hold +7.8 ps at FF again. Its sign-off run on them gave
`SIGNOFF PASS prx_part: 28 passed` (shift hold +7.8 ps at FF). The hold share now
counts hold cells by the step that inserts them, the ECO's test-mode step
included (R48, `runs/r48_solver_mend_partition_rebuild.rst`).

The following table gives the main line's figures where they differ from
release 1.0's table above. Each names its run.

| Target | Limit | Main line | Run |
|---|---|---|---|
| Function against the reference model | every result | top bench 17 of 17 and gate-level runs 24 of 24 (R51, `--only lock,design,bench,gatesim`); partition bench 15 of 15 and gate-level runs 24 of 24 (R50) | R51 and R50 sign-off runs |
| Mutants, coverage | 85% of 30, 70% of 20; 90% lines and branches | top 30 of 30 and 20 of 20, lines 99.26%, branches 98.05% | CI on commit b37601f (`make function`) |
| Core clock 943 ps, partition | met at SS, hold met at FF | setup +0.4 ps at SS, hold +7.8 ps at FF, in all four modes | R50, partition sign-off run |
| Core clock 943 ps, top | met at SS, hold met at FF | setup +8.5 ps at SS; hold met in func and mbist; in shift and capture hold -27.5 ps at FF on the fabric reset synchronizer and output hold -12.9 ps at SS on `scan_clk_out` (missed) | R51, top sign-off run |
| Slew and clock-pin slew, top | Liberty limit, 60 ps at TT | slew 436.7 ps on eco_slew_buffer_1_0/A (missed); clock-pin slew 88.4 ps at TT on 11 pins (missed) | R51, top sign-off run |
| Hold buffers | under 10% of cell area | 4.11% (partition, 5,744 cells, R50), 7.62% (top, 7,063 cells, 4 of them the ECO's test-mode delay cells, R51) | `scripts/cell_share.py` |
| SLVT share | at most 35% of cells | 27.71% (partition, R50), 9.19% (top, R51) | `scripts/cell_share.py` |
| Scan shift and memory BIST on netlists | pass on the final netlists | all 16 chains with the stagger, the BIST run and the BIST run with a stuck bit pass | `scripts/netlist_sim.py all`, R51 |
| Size | about 128,000 instances | 313,199 cells after synthesis, the partition's 69,077 four times and the top's 36,891 with the weight shift (missed) | R48 and R51 sign-off runs |
| Flat timing, clock balance, shift-group skew | met; under 100 ps; under 80 ps | setup +5.1 ps at SS, hold +6.6 ps at SS and +7.3 ps at FF in func and mbist; hold -12.9 ps at SS and -27.3 ps at FF in shift and capture on the two endpoints above (missed); clk over both levels 77.0 ps at SS, 72.3 ps at FF; shift groups 0 to 3 31.5 ps, group 4 77.0 ps at SS | `scripts/flat_checks.py`, R51 |
| Static drop, top | 2.0% at 1.0 times power | 1.329% | R51, top sign-off run |
| DRC and LVS, top | clean | no marker on 327 of 1,634 windows; no routing violation; LVS 7 of 7 | R51, top sign-off run |

The rows of release 1.0's table that are not repeated here have not been
measured again on the main line. Figures that pass through an SRAM rest
on its typical-only view and are estimates, as in release 1.0.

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
| `make prx_part-eco`, `make prx_top-eco` | setup and hold repair on each level's routed database, with the changed nets rerouted and extracted, as the variant `eco` with its own GDS. It fails on router violations or on timing worse than the base. `ECO_ROUNDS` bounds the rounds (the partition up to three, the top one), and `make prx_part-eco-final-report` gives the variant's final report |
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
