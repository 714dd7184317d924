# Orkney-SVR

Orkney-SVR is the terrain ray-march engine of a helmet display generator, in
IHP SG13G2 at 117.5 MHz. It turns each frame's head pose into one ray per
display column, marches 2 x 1,280 rays through a 64 x 64 window of elevation
posts in four identical partitions (`march`, placed four times), and streams
the shaded terrain layer to the display compositor, eight pixels per beat.
The design has one top level (`orkney`), four placements of the hardened
`march` partition and 18 two-port 512 x 32 SRAMs.

![Routed top of orkney run 53: the four partitions (black outlines) with their 16 SRAMs and the two staging SRAMs (blue), standard cells (grey), the clock trunk (red) and the top's clock branches (orange), without the supply grid](runs/orkney_routed.png)

**Status: Release 1.2, signed off.** Commit 6b9921c was built from an
empty build folder and signed off by one
`make signoff NUM_CORES=10 SIGNOFF_FLAGS=--release` (march run 23, orkney
run 53, runs/release_1_2.rst):

    SIGNOFF PASS march: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS orkney: 31 passed; not applicable: frozen, rebuilt, faults

Every one of the project's own checks passed in the same run (`make
checks`), the strict antenna check of the merged top GDS included: one
partition net reads 200.2 against the kit's limit of 200 and nothing
reads more. signoff/pending is empty.

Release 1.2 repairs four faults that were found in the laid-out design of
Release 1.1: a long step past the block maximum could pass over terrain
outside the dilated block map, a status event at the edge that takes its
clear was lost, `rst_n` alone lost the last pose, and `rst_n` cleared the
flops that the register domain reads at the pin (design review, section 3;
runs/march_22_orkney_51.rst). Its flow places and routes both levels with
a copy of the SRAM's abstract whose input gate areas count each pin's
inner wire, so that the router's antenna repair meets the kit's strict
deck (integration notes, section 3.5). Later commits add the bench run
`reset_bypass` and the bench case `corner_peak`, which catch top mutant 26
and partition mutant 28, and change documents and run records; rtl/,
flow/ and constraints/ are as in 6b9921c. Release 1.1 (commit a45b06e,
runs/release_1_1.rst) and Release 1.0 (commit e555555,
runs/release_1_0.rst) are the earlier releases.

RTL freeze: the RTL is frozen at the commit that declares it in runs/README.rst
(section "RTL freeze"). From then on an RTL change needs a reason from a
report, a review or a failing test.

## Targets and results

The next table gives the specification's targets against the release
build. Partition figures come from the sign-off of march run 23 and top
figures from the sign-off of orkney run 53, both on the routed layout with
extracted parasitics and 5% OCV. The sign-off times the top by the
partition's timing views. The flat timing script times both levels'
netlists together, and it and the tap report read the flow's nominal
extraction at both corners. The top's figures that rest on the
partition's abstract and timing views (its sign-off slacks, power and IR
drop) are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| March throughput (`bench_steps_per_kcycle`) | at least 3,950 | 3,972 | sign-off bench, march run 23 and orkney run 53 |
| Image against the reference model | every pixel, once | exact in all cases | sign-off bench, 13 of 13 items at both levels |
| Coverage, lines and branches | 90% | 99.83% and 99.67% (march), 99.63% and 99.53% (top) | sign-off coverage, release runs |
| Mutants caught | 85% all, 70% control | 28 of 30 and 18 of 20 (march), 26 of 30 and 19 of 20 (top); with the later bench run and case, 29 of 30 and 27 of 30 | sign-off mutants, release runs; `make bench` in a CI run of commit 46a8c6f |
| Partition setup, routed, both modes, all corners | 0 ns | +0.232 ns (func slow, the loop's E4 to E5 step) | march run 23, sign-off |
| Partition hold, routed, both modes, all corners | 0 ns | +0.087 ns (fast, SRAM data input) | march run 23, sign-off |
| Partition slew, capacitance, fanout | 1 ns, Liberty, 8 | met | march run 23, sign-off |
| Partition DRC, LVS, antennas, grid, equivalence, RTL match, crossings, gatesim | clean | all pass | march run 23, sign-off |
| Partition static IR drop | 2.0% (its share of 3%) | 0.065%, ideal supplies at its TopMetal1 pins | march run 23, sign-off |
| Partition power, workload | | 52.8 mW | march run 23, sign-off |
| Partition hold buffers | at most 10% of cell area | 8.74% | `scripts/hold_share.tcl`, march run 23 |
| Partition scan shift, 4 chains | every chain | pass | `scripts/scan_shift.sh march`, march run 23 |
| Partition outline | 2,750,000 um2 at most | 2,746,994 um2 (1,738.56 x 1,580.04 um) | march run 23, sign-off goals |
| Top outline | 5:1 strip, 14,150,000 um2 at most | 8,394.56 x 1,683.20 um (14,129,723 um2), 4.99:1 | orkney run 53, sign-off goals |
| Channels | at most 40 um | partitions 39.8 um, staging SRAMs 36.5 um | `scripts/check_utilization.tcl`, orkney run 53 |
| Tap spread | 100 ps | 6 ps slow, 3 ps fast | tap report, orkney run 53 |
| Clock insertion delay | 5.1 ns | 4.682 ns slow, 2.113 ns fast | tap report, orkney run 53 |
| Clock skew, all flops of both levels | 0.7 ns | 0.693 ns slow, 0.277 ns fast | tap report, orkney run 53 |
| Partition hops, flat, both modes and corners | met | all 18 hops met | `scripts/flat_timing.tcl`, orkney run 53 |
| Flat timing, whole design | met | setup +0.201 ns (func slow), hold +0.043 ns (fast) | `scripts/flat_timing.tcl`, orkney run 53 |
| Top setup and hold by the partition's views, both modes, all corners | 0 ns | setup +0.198 ns (func slow), hold +0.079 ns (fast) | orkney run 53, sign-off |
| Top slew, capacitance, fanout | 1 ns, Liberty, 8 | met, worst slew 0.819 ns | orkney run 53, sign-off |
| Top hold buffers | at most 10% of cell area | 7.06% | `scripts/hold_share.tcl`, orkney run 53 |
| Top signal layers | at or below Metal5 | none above Metal5, none over a partition | `scripts/check_layers.tcl`, orkney run 53 |
| Clock trunk on TopMetal1 and TopMetal2 | specification, floorplan | 95.6% of the 7,965 um of its 18 nets on TopMetal1 or TopMetal2 | `scripts/check_layers.tcl`, orkney run 53 |
| Top antennas | ratio 200 | clean by the kit's deck; the strict deck finds one net over 200, `net8547` in each partition at 200.2 (a hold buffer's input), and none over 220 | orkney run 53, sign-off; `make antenna-check` |
| Core flops read by the register domain | change only at `clk` edges | 10 of 10 flop groups reset with synchronized assertion | `make status-resets` |
| Four-state reset simulation | no unknown control output | pass | `scripts/reset_xprop.sh`, orkney run 53 |
| Scan shift simulation, top | every chain | pass, 20 chains | `scripts/scan_shift.sh`, orkney run 53 |
| Top power, workload; static IR drop | 1.0% (top share) | 224.7 mW; 0.80% (VDD) and 0.79% (VSS), supply at both ends of every TopMetal2 strap | orkney run 53, sign-off |
| Top DRC, LVS, equivalence, RTL match, gatesim, grid, crossings, levels | clean | all pass | orkney run 53, sign-off |

The partition's ECO stage removes every rebuffer chain of three or more by
name and repairs on extracted parasitics (runs/march_10_eco.rst). At the
top the same stage trims the delay stages of the branches that routed late
(runs/orkney_33_eco.rst). The top's hold is repaired at the slow corner
alone in the tree stage and after global routing, and a hold-only pass at
the fast corner follows the ECO (runs/orkney_41_hold_passes.rst). A last
pass (flow/orkney/eco_fix.tcl) gives the loads of any clock-gate copy that
the resizer made without a clock back to the original gate, and repairs
slew and capacitance to 12% under their limits, because sign-off scales
wire capacitance by 1.12 at the slow corner (runs/march_22_orkney_51.rst).

## Release 1.2

Release 1.2 is commit 6b9921c. It was built in a fresh clone with an empty
build folder by

    make signoff NUM_CORES=10 SIGNOFF_FLAGS=--release

which rebuilt both levels from the RTL to GDS with their ECO stages, ran
the partition's sign-off while the top was built, and then the top's
sign-off beside `make checks`, from 22:42 UTC on 26 December to 04:25 UTC
on 27 December (5 h 43 min). The `record` check passed at both levels against
runs/signoff.csv as committed. `make handoff NUM_CORES=6
HANDOFF_RUN_MARCH=march_23 HANDOFF_RUN_ORKNEY=orkney_53` then wrote the 27
views and the manifest from the same build folder, with commit 6b9921c
marked clean. runs/release_1_2.rst gives the figures and what the release
leaves open.

## Using it

The project needs these tools, all installed on the build machine: the
`signoff` command (the project's sign-off; only its SIGNOFF PASS counts),
OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator,
Icarus Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2 kit in
`$PDK_ROOT`.

The test command, which CI runs, is

    make ci

It runs the reference model's self-check and case check, the status reset
check of the RTL (`make status-resets`), the testbench at
both levels (`signoff run --only lock,design,bench,coverage,mutants`), the partition's flow
through global placement with the flow check (unconstrained endpoints,
constraints that match nothing, illegal macros, unconnected supplies),
`signoff run --early` on both levels, and the floorplan check of both placed
levels. The bench's coverage and mutants at both levels run beside the
flow. From a clean clone on 3 threads, with an empty HOME, it passed 9 of
9 parts in 27.6 minutes at commit 6b9921c and in 22.9 minutes at commit
46a8c6f, each beside the release build on the same machine, and in 18.6
minutes at commit adb352f alone. Other targets: `make cases`, `make bench`, `make synth`,
`make place`, `make cts`, `make route`, `make finish`, `make early`,
`make check-floorplan`, `make checks` (the project's own sign-off scripts:
scan shift, four-state reset, status resets, tap report, flat timing, hold-buffer share,
utilization and channels, top layers and the strict antenna check of the
merged top GDS, each run and reported whatever another gives),
`make mutant-proofs` (the SymbiYosys proofs that the mutants the bench
cannot reach change no port, with a failing variant of each),
`make picture` (the layout picture above), and `make signoff`, which builds
both levels to GDS and runs the whole sign-off and the project's scripts
(about 5.5 hours on 10 threads; `SIGNOFF_FLAGS=--release` applies the release
bars).

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, throughput, integration notes, review table |
| `rtl/` | SystemVerilog: `common/` wrappers, `march/` partition, `orkney/` top |
| `model/` | bit-exact reference model and the case generator |
| `tb/` | self-checking top-level testbench |
| `tests/cases/` | generated bench cases (from `model/generate_cases.py`) |
| `tests/unit/` | unit benches of the RTL blocks |
| `tests/formal/` | proofs that the surviving mutants change no port |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configuration and the floorplan, pin, grid and placement scripts |
| `scripts/` | own checks and flow helpers |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `runs/` | run table and run records |

## Hand-off views

`make handoff` writes the views that chip integration takes into
`build/handoff/`, from the finished databases (6_final) of both levels, so
`make layout` must have run first. The target depends on no other target.
It fails when an input is missing or a view cannot be written or checked,
and writes the manifest only when every view is complete. The run of each
level is taken from its last row in runs/runs.csv unless `HANDOFF_RUN_MARCH`
or `HANDOFF_RUN_ORKNEY` names it.

The files are listed in the next table, where LEVEL is `orkney` or `march`,
CORNER is `slow`, `typ` or `fast` and MODE is `func` or `shift`.

| File | Content |
|---|---|
| `orkney.gds` | Layout of the top with the routed partition in its four `march` placements, checked against `march.gds` layer by layer. |
| `march.gds` | Layout of the routed partition alone. |
| `LEVEL.lef` | Abstract with pins and with every occupied layer obstructed across the outline, the partition's being the one that the top was built with. Every signal and clock pin carries the gate area, diffusion area and the level's own wire area on each layer of its net (`ANTENNAGATEAREA`, `ANTENNADIFFAREA`, `ANTENNAPARTIALMETALAREA`), taken from the routed database. |
| `LEVEL_CORNER.lib` | Timing view, written in a session with that corner alone, with no driving cell on `clk` and no generated clock, so that the AXI4-Lite ports take their arcs from `clk`. |
| `LEVEL.v`, `LEVEL_power.v` | Netlist without and with supply pins, in which fill, decap and tap cells are left out. |
| `LEVEL_CORNER.spef` | Parasitics extracted from the routed database by the flow's rules, which the kit gives at nominal only, with capacitance scaled by 1.12 at slow and 0.88 at fast, as in the sign-off's RC corners. |
| `LEVEL_MODE.sdc` | Constraints of the mode as sign-off reads them, written back with every budget resolved, so that no file is sourced. |
| `LEVEL_port_budgets.txt` | Input and output delays of every port in each mode, with the clock and the reference register, and that register's clock arrival at each corner. |
| `orkney_tap_report.txt` | Output of `make clock-report`: tap spread, insertion delay and skew at the slow and fast corners, with its verdict. |
| `MANIFEST.txt` | Size, SHA-256 and run of every file, and the commit that built them, with a flag when the working tree differed from it. |

Every written constraint file is read back in a fresh session, must give
the same slacks and must write back unchanged. Session logs stay in
`build/handoff/logs/` and are not part of the hand-off.
