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
proved equivalent to the RTL before it), the weight shift of step 6 (R51),
and the weight shift's length register kept in its binary encoding, which
synthesis had re-encoded one-hot (R52).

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
the chain map, CI with mutants, coverage and the block's outline
check, and on the main line both levels signed off with the project's flat
checks and netlist simulations (R52).

Open, each with its figure in `signoff/pending`: the SRAM
clocks' early target, the size against the estimate, and one equivalent
mutant. Also open: the tree builder places the egress FIFO's gated leaf
drivers up to 42 um from their registers (70 of 256 more than 10 um away
on R52's base), which the last stage mends after routing by moving those
over the slew margin; the top's hold step was run by hand on R52, since it
was written after the ECO and last stage had run under `make`; `make
signoff` has not been run whole on the main line, and the hand-off views
have not been made again since release 1.0; the config run's full-scale
slot has not been run on the netlists (R53 ran the RTL alone).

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

Both levels are signed off on the main line's RTL (R52,
`runs/r52_top_relayout_test_hold.rst`, picture
`runs/r52_prx_top_route.png`). The partition's layout of R50 stands, since
its RTL did not change, and its sign-off run on the present RTL gave
`SIGNOFF PASS prx_part: 28 passed`. The top was laid out again from
synthesis, over the partition views of R50, which leave the SDC's output
loads out: `make prx_top-eco` ran its ECO, which met setup (+20.9 ps at SS)
and hold in one round, and its last stage, which moved 27 gated clock
drivers to their registers and routed every net again. The top's scan
chains keep the flip-flops of one clock net together; its clock tree
inserted 4,548 hold buffers (R51, on another placement, 5,786). The ECO's test-mode step also puts delay
ahead of an output port's buffer (`scan_clk_out`) and gives a register an
earlier clock where its functional bound cannot pay for delay (the fabric
reset synchronizer's first stage). A last test-mode hold step
(`flow/scripts/prx_top_hold.tcl`) then put delay cells at three scan hops
and routed their nets alone; it was written after the first sign-off run of
R52 had found one hop at -0.8 ps at FF, and run by hand on the last stage's
result. The top's sign-off run on that result gave `SIGNOFF PASS prx_top:
29 passed`, with setup +16.0 ps at SS and hold +3.1 ps at FF, and the
project's flat checks over both levels pass: timing in all four modes, the
clock balance (76.4 ps at SS) and the shift groups (group 4 68.6 ps).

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

The config run now ends with a full-scale slot (verification plan,
section 3.2): a channel at full scale, clipped to the 16-bit range, whose
pilots take the LS estimate to its one input out of range, +32768, in I
and in Q, so that a wrong saturation value changes the equalized results.
The slot came after R52: R52's sign-off runs, their gate-level runs
included, ran the config run without it. With it, the top's bench,
coverage and mutants pass at RTL, and with the LS estimate's saturation
value one lower in the RTL the config run fails with 3,892 mismatching
results (R53, `runs/r53_ls_saturation_slot.rst`).

The following table gives the main line's figures where they differ from
release 1.0's table above. Each names its run.

| Target | Limit | Main line | Run |
|---|---|---|---|
| Function against the reference model | every result | top bench 17 of 17 and gate-level runs 24 of 24; partition bench 15 of 15 and gate-level runs 24 of 24; with the config run's full-scale slot, top bench 17 of 17 and partition bench 15 of 15 at RTL, gate-level runs not made | R52, both sign-off runs; R53 |
| Mutants, coverage | 85% of 30, 70% of 20; 90% lines and branches | top 30 of 30 and 20 of 20, lines 99.26%, branches 98.05%; partition 29 of 30 and 20 of 20, lines 100%, branches 97.04% | R52, both sign-off runs; the same in R53 |
| Core clock 943 ps, partition | met at SS, hold met at FF | setup +0.4 ps at SS, hold +7.8 ps at FF, in all four modes | R52, partition sign-off run |
| Core clock 943 ps, top | met at SS, hold met at FF | setup +16.0 ps at SS; hold +9.2 ps at FF in func and mbist and +3.1 ps at FF in shift and capture; output hold on `scan_clk_out` +65.6 ps at SS | R52, top sign-off run |
| Slew and clock-pin slew, top | Liberty limit, 60 ps at TT | slew 297.3 ps at SS (place9916/A); clock-pin slew 50.4 ps at TT | R52, top sign-off run |
| Hold buffers | under 10% of cell area | 4.11% (partition, 5,744 cells), 6.69% (top, 5,928 cells, 14 of them the test-mode delay cells) | `scripts/cell_share.py`, R52 |
| SLVT share | at most 35% of cells | 27.71% (partition), 11.86% (top) | `scripts/cell_share.py`, R52 |
| Scan shift and memory BIST on netlists | pass on the final netlists | all 16 chains with the stagger, the BIST run and the BIST run with a stuck bit pass | `scripts/netlist_sim.py all`, R52 |
| Size | about 128,000 instances | 313,150 cells after synthesis, the partition's 69,077 four times and the top's 36,842 (missed) | R52, both sign-off runs |
| Flat timing, clock balance, shift-group skew | met; under 100 ps; under 80 ps | setup +4.9 ps at SS; hold +18.9 ps at SS and +5.7 ps at FF in func and mbist, +5.0 ps at SS and +3.1 ps at FF in shift and capture; clk over both levels 76.4 ps at SS, 57.7 ps at FF; shift groups 0 to 3 31.6 ps, group 4 68.6 ps at SS | `scripts/flat_checks.py`, R52 |
| Static drop | 0.4% partition, 2.0% top, at 1.0 times power | partition 0.221% VDD, 0.216% VSS; top 1.327% VDD, 1.299% VSS | R52, both sign-off runs |
| Static drop in shift and in the stagger slot | 3% shared, 0.5% partition and 2.5% top | partition 0.043% in shift and 0.175% in the stagger slot; top 0.267% and 0.562% (worst rail each); maps `runs/ir_r52_part_stagger_VSS.png`, `runs/ir_r52_top_stagger_VDD.png` | `scripts/ir_shift.tcl`, R52 |
| DRC and LVS | clean | both levels pass the deck on the command's sample of windows (partition 73 of 361, top 327 of 1,634) and LVS (7 of 7); no routing violation | R52, both sign-off runs |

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
