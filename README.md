# Orkney-SVR

Orkney-SVR is the terrain ray-march engine of a helmet display generator, in
IHP SG13G2 at 117.5 MHz. It turns each frame's head pose into one ray per
display column, marches 2 x 1,280 rays through a 64 x 64 window of elevation
posts in four identical partitions (`march`, placed four times), and streams
the shaded terrain layer to the display compositor, eight pixels per beat.
The design has one top level (`orkney`), four placements of the hardened
`march` partition and 18 two-port 512 x 32 SRAMs.

![Routed top of orkney run 52: the four partitions (black outlines) with their 16 SRAMs and the two staging SRAMs (blue), standard cells (grey), the clock trunk (red) and the top's clock branches (orange), without the supply grid](runs/orkney_routed.png)

**Status: not signed off. Release 1.1 stays the signed-off release. The
build of commit 7142a42 gives SIGNOFF PASS at both levels with the release
bars, but the project's strict antenna check fails on one partition net,
and the build was made stage by stage rather than by one clean
`make signoff`.**

Commit 7142a42 (Release 1.2 candidate) repairs four faults that were found in the
laid-out design of Release 1.1: a long step past the block maximum could
pass over terrain outside the dilated block map, a status event at the
edge that takes its clear was lost, `rst_n` alone lost the last pose, and
`rst_n` cleared the flops that the register domain reads at the pin
(design review, section 3). Both levels were built again from an empty
build folder (march run 22, orkney runs 51 and 52, runs/march_22_orkney_51.rst)
and gave

    SIGNOFF PASS march: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS orkney: 31 passed; not applicable: frozen, rebuilt, faults

Every one of the project's own checks passed except the strict antenna
check of the merged top GDS (`make antenna-check`), which found one net of
the partition over its ratio of 220: `net27920` at bank 1's `A_ADDR<1>`,
252.2 on Metal2 to TopMetal2, in each of the four placements. It stands in
signoff/pending. The build was made by
`make` stage by stage in one build folder, each stage at the commit
current when it started, and only stages whose inputs changed by content
ran again, so it is not the one clean `make signoff` that the
requirements name. Release 1.1 (commit a45b06e, runs/release_1_1.rst)
and Release 1.0 (commit e555555, runs/release_1_0.rst) are the earlier
releases.

RTL freeze: the RTL is frozen at the commit that declares it in runs/README.rst
(section "RTL freeze"). From then on an RTL change needs a reason from a
report, a review or a failing test.

## Targets and results

The next table gives the specification's targets against the release
build. Partition figures come from the sign-off of march run 22 and top
figures from the sign-off of orkney run 52, both on the routed layout with
extracted parasitics and 5% OCV. The sign-off times the top by the
partition's timing views. The flat timing script times both levels'
netlists together, and it and the tap report read the flow's nominal
extraction at both corners. The top's figures that rest on the
partition's abstract and timing views (its sign-off slacks, power and IR
drop) are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| March throughput (`bench_steps_per_kcycle`) | at least 3,950 | 3,972 | sign-off bench, march run 22 and orkney run 52 |
| Image against the reference model | every pixel, once | exact in all cases | sign-off bench, 13 of 13 items at both levels |
| Coverage, lines and branches | 90% | 99.83% and 99.67% (march), 99.63% and 99.53% (top) | sign-off coverage, release runs |
| Mutants caught | 85% all, 70% control | 28 of 30 and 18 of 20 (march), 26 of 30 and 19 of 20 (top) | sign-off mutants, release runs |
| Partition setup, routed, both modes, all corners | 0 ns | +0.165 ns (func slow, the loop's E4 to E5 step) | march run 22, sign-off |
| Partition hold, routed, both modes, all corners | 0 ns | +0.092 ns (fast, SRAM data input) | march run 22, sign-off |
| Partition slew, capacitance, fanout | 1 ns, Liberty, 8 | met | march run 22, sign-off |
| Partition DRC, LVS, antennas, grid, equivalence, RTL match, crossings, gatesim | clean | all pass | march run 22, sign-off |
| Partition static IR drop | 2.0% (its share of 3%) | 0.065%, ideal supplies at its TopMetal1 pins | march run 22, sign-off |
| Partition power, workload | | 52.8 mW | march run 22, sign-off |
| Partition hold buffers | at most 10% of cell area | 8.74% | `scripts/hold_share.tcl`, march run 22 |
| Partition scan shift, 4 chains | every chain | pass | `scripts/scan_shift.sh march`, march run 22 |
| Partition outline | 2,750,000 um2 at most | 2,746,994 um2 (1,738.56 x 1,580.04 um) | march run 22, sign-off goals |
| Top outline | 5:1 strip, 14,150,000 um2 at most | 8,394.56 x 1,683.20 um (14,129,723 um2), 4.99:1 | orkney run 52, sign-off goals |
| Channels | at most 40 um | partitions 39.8 um, staging SRAMs 36.5 um | `scripts/check_utilization.tcl`, orkney run 52 |
| Tap spread | 100 ps | 6 ps slow, 2 ps fast | tap report, orkney run 52 |
| Clock insertion delay | 5.1 ns | 4.694 ns slow, 2.108 ns fast | tap report, orkney run 52 |
| Clock skew, all flops of both levels | 0.7 ns | 0.547 ns slow, 0.238 ns fast | tap report, orkney run 52 |
| Partition hops, flat, both modes and corners | met | all 18 hops met | `scripts/flat_timing.tcl`, orkney run 52 |
| Flat timing, whole design | met | setup +0.144 ns (func slow), hold +0.034 ns (fast) | `scripts/flat_timing.tcl`, orkney run 52 |
| Top setup and hold by the partition's views, both modes, all corners | 0 ns | setup +0.132 ns (func slow), hold +0.065 ns (fast) | orkney run 52, sign-off |
| Top slew, capacitance, fanout | 1 ns, Liberty, 8 | met, worst slew 0.732 ns | orkney run 52, sign-off |
| Top hold buffers | at most 10% of cell area | 7.03% | `scripts/hold_share.tcl`, orkney run 52 |
| Top signal layers | at or below Metal5 | none above Metal5, none over a partition | `scripts/check_layers.tcl`, orkney run 52 |
| Clock trunk on TopMetal1 and TopMetal2 | specification, floorplan | 95.4% of the 7,972 um of its 18 nets on TopMetal1 or TopMetal2 | `scripts/check_layers.tcl`, orkney run 52 |
| Top antennas | ratio 200 | clean by the kit's deck; the strict deck finds 8 nets over 200, of which `net27920` in each partition (bank 1 `A_ADDR<1>`) is over 220 at 252.2, so it fails | orkney run 52, sign-off; `make antenna-check` |
| Core flops read by the register domain | change only at `clk` edges | 10 of 10 flop groups reset with synchronized assertion | `make status-resets` |
| Four-state reset simulation | no unknown control output | pass | `scripts/reset_xprop.sh`, orkney run 52 |
| Scan shift simulation, top | every chain | pass, 20 chains | `scripts/scan_shift.sh`, orkney run 52 |
| Top power, workload; static IR drop | 1.0% (top share) | 224.6 mW; 0.80% (VDD) and 0.79% (VSS), supply at both ends of every TopMetal2 strap | orkney run 52, sign-off |
| Top DRC, LVS, equivalence, RTL match, gatesim, grid, crossings, levels | clean | all pass | orkney run 52, sign-off |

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

## Release 1.2 candidate

The candidate is commit 7142a42. Its build was made in a fresh clone with
an empty build folder, at 8 threads, by

    make finish-march views-march MARCH_VIEWS_STAGE=6_final NUM_CORES=8
    make finish-orkney MARCH_VIEWS_STAGE=6_final NUM_CORES=8

the partition at commit 29cfdc5 and the top at commit bbfec33, and the top
once more from its new last ECO pass at the content of 7142a42. The
records of both levels were renewed by `signoff run ... --only ... --record`
on the same build, and `signoff run signoff/LEVEL.toml --release` and
`make checks` then ran on it. runs/march_22_orkney_51.rst gives the
times, the figures and what the candidate leaves open. Later commits change
only documents, run records, signoff/pending and one log message of
flow/orkney/eco_fix.tcl. `make handoff NUM_CORES=6 HANDOFF_RUN_MARCH=march_22
HANDOFF_RUN_ORKNEY=orkney_52` then wrote the 27 views and the manifest from
the same build folder; the manifest names that clone's commit, bbfec33,
marked dirty, because its tracked files held 7142a42's flow changes
uncommitted.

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
flow. From a clean clone of commit 9483e30 on 3 threads, with an empty
HOME, it passed 9 of 9 parts in 20.4 minutes, of commit 8598405 in 20.5
minutes and of commit d12ff7f in 21.9 minutes. Other targets: `make cases`, `make bench`, `make synth`,
`make place`, `make cts`, `make route`, `make finish`, `make early`,
`make check-floorplan`, `make checks` (the project's own sign-off scripts:
scan shift, four-state reset, status resets, tap report, flat timing, hold-buffer share,
utilization and channels, top layers and the strict antenna check of the
merged top GDS, each run and reported whatever another gives),
`make mutant-proofs` (the SymbiYosys proofs that the mutants the bench
cannot reach change no port, with a failing variant of each),
`make picture` (the layout picture above), and `make signoff`, which builds
both levels to GDS and runs the whole sign-off and the project's scripts
(about 4.5 hours on 8 threads; `SIGNOFF_FLAGS=--release` applies the release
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
