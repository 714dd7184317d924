# Orkney-SVR

Orkney-SVR is the terrain ray-march engine of a helmet display generator, in
IHP SG13G2 at 117.5 MHz. It turns each frame's head pose into one ray per
display column, marches 2 x 1,280 rays through a 64 x 64 window of elevation
posts in four identical partitions (`march`, placed four times), and streams
the shaded terrain layer to the display compositor, eight pixels per beat.
The design has one top level (`orkney`), four placements of the hardened
`march` partition and 18 two-port 512 x 32 SRAMs.

![Routed top with its four partitions and 18 SRAMs, orkney run 35](runs/orkney_routed.png)

**Status: Release 1.0 is signed off; this commit is not.**
Release 1.0 is commit e555555. One `make signoff` with the release bars,
from an empty build folder in a fresh clone of that commit, rebuilt both
levels to GDS and gave SIGNOFF PASS at `march` (march run 11) and at
`orkney` (orkney run 35), and every project check passed
(runs/release_1_0.rst). Its clock trunk runs on Metal3, where the
specification's floorplan asks for TopMetal1 and TopMetal2.

Since then the top's flow routes the trunk alone on the top metals, kept
5.0 um from the wide TopMetal2 straps, and the straps are 6 um wide and fed
at their ends. The release build of commit 5d17d3a (march run 13 and
orkney run 40, runs/orkney_40_signed_off.rst) gave SIGNOFF PASS at both
levels with the release bars, with the trunk 95.9% on TopMetal1 and
TopMetal2 and a static IR drop of 0.818% at the strap ends, but three of
the project's own checks failed: clock skew over all flops 0.703 ns at
the slow corner (limit 0.7 ns), the top's hold buffers 10.10% of its cell
area (limit 10%), and flat hold at the fast corner. So that build is not
a release either.

This commit repairs the top's hold on the slow corner alone in the tree
stage and global routing, and adds a fast-corner hold pass after the ECO.
Trial run 41 of that flow (runs/orkney_41_hold_passes.rst, not built by
`make signoff`) read skew 0.565 ns, hold buffers 3.10%, and sign-off
slacks of +0.794 ns setup and +0.033 ns hold with every sign-off check
passing but `record`, whose figures the change moves; flat hold at the
fast corner still read -0.043 ns on an input path there. With the pass's
margin at 0.10 ns, as in this commit, trial run 42 passed flat timing in
both modes at both corners (fast hold +0.003 ns) with hold buffers at
6.98%, but the top's sign-off setup slack fell to +0.152 ns, since the
fast pass cannot see the slow corner. No release build of this commit
has been run.

RTL freeze: the RTL is frozen at the commit that declares it in runs/README.rst
(section "RTL freeze"). From then on an RTL change needs a reason from a
report, a review or a failing test.

## Targets and results

The next table gives the specification's targets against the release run.
Partition figures come from the sign-off of march run 11 and top figures
from the sign-off of orkney run 35, both on the routed layout with
extracted parasitics and 5% OCV, built at commit e555555. The sign-off times
the top by the partition's timing views. The flat timing script times both
levels' netlists together, and it and the tap report read the flow's
nominal extraction at both corners.

| Target | Limit | Measured | Run |
|---|---|---|---|
| March throughput (`bench_steps_per_kcycle`) | at least 3,950 | 3,972 | sign-off bench, march run 11 and orkney run 35 |
| Image against the reference model | every pixel, once | exact in all cases | sign-off bench, 11 of 11 items at both levels |
| Coverage, lines and branches | 90% | 99.83% and 99.66% (march), 99.62% and 99.51% (top) | sign-off coverage, release run |
| Mutants caught | 85% all, 70% control | 26 of 30 and 16 of 20 (march), 26 of 30 and 18 of 20 (top) | sign-off mutants, release run |
| Partition setup, routed, both modes, all corners | 0 ns | +0.076 ns (func slow, an input port's budget path) | march run 11, sign-off |
| Partition hold, routed, both modes, all corners | 0 ns | +0.042 ns (fast, SRAM data input) | march run 11, sign-off |
| Partition slew, capacitance, fanout | 1 ns, Liberty, 8 | met | march run 11, sign-off |
| Partition DRC, LVS, antennas, grid, equivalence, RTL match, crossings, gatesim | clean | all pass | march run 11, sign-off |
| Partition static IR drop | 2.0% (its share of 3%) | 0.048%, ideal supplies at its TopMetal1 pins | march run 11, sign-off |
| Partition power, workload | | 52.9 mW | march run 11, sign-off |
| Partition hold buffers | at most 10% of cell area | 9.10% | `scripts/hold_share.tcl`, march run 11 |
| Partition scan shift, 4 chains | every chain | pass | `scripts/scan_shift.sh march`, march run 11 |
| Partition outline | 2,750,000 um2 at most | 2,733,613 um2 (1,734 x 1,576 um) | march run 11, sign-off goals |
| Top outline | 5:1 strip, 14,150,000 um2 at most | 8,377 x 1,679 um (14.07 mm2), 4.99:1 | orkney run 35, sign-off goals |
| Channels | at most 40 um | partitions 39.8 um, staging SRAMs 36.5 um | `scripts/check_utilization.tcl`, orkney run 35 |
| Tap spread | 100 ps | 7 ps slow, 4 ps fast | tap report, orkney run 35 |
| Clock insertion delay | 5.1 ns | 4.899 ns slow, 2.181 ns fast | tap report, orkney run 35 |
| Clock skew, all flops of both levels | 0.7 ns | 0.649 ns slow, 0.267 ns fast | tap report, orkney run 35 |
| Partition hops, flat, both modes and corners | met | all 18 hops met | `scripts/flat_timing.tcl`, orkney run 35 |
| Flat timing, whole design | met | setup +0.191 ns, hold +0.005 ns (fast), both modes | `scripts/flat_timing.tcl`, orkney run 35 |
| Top setup and hold by the partition's views, both modes, all corners | 0 ns | setup +0.476 ns (func slow), hold +0.040 ns (fast) | orkney run 35, sign-off |
| Top hold buffers | at most 10% of cell area | 9.55% | `scripts/hold_share.tcl`, orkney run 35 |
| Top signal layers | at or below Metal5 | none above Metal5, none over a partition | `scripts/check_layers.tcl`, orkney run 35 |
| Clock trunk on TopMetal1 and TopMetal2 | specification, floorplan | on Metal3 at twice the width and spacing, **miss** (TopMetal2 in trial run 34 only) | orkney runs 35 and 34 |
| Top antennas | ratio 200 | clean | orkney run 35, sign-off |
| Four-state reset simulation | no unknown control output | pass | `scripts/reset_xprop.sh`, orkney run 35 |
| Scan shift simulation, top | every chain | pass, 20 chains | `scripts/scan_shift.sh`, orkney run 35 |
| Top power, workload; static IR drop | 1.0% (top share) | 224.4 mW; 0.067%, ideal supplies at the TopMetal2 pins (a hand estimate of straps fed at their ends gives about 1.4%) | orkney run 35, sign-off |
| Top DRC, LVS, equivalence, RTL match, gatesim, grid, crossings, levels | clean | all pass | orkney run 35, sign-off |

The partition's ECO stage removes every rebuffer chain of three or more by
name and repairs on extracted parasitics (runs/march_10_eco.rst). At the
top the same stage trims the delay stages of the branches that routed late,
which brought skew and insertion delay within the limits, and a registered
carry closed the cycle counter's clock-gate enable (runs/orkney_33_eco.rst).

## Release 1.0

Release 1.0 is commit e555555, built by

    make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release

from an empty build folder in 4 h 1 min, followed by
`make handoff NUM_CORES=6 HANDOFF_RUN_MARCH=march_11 HANDOFF_RUN_ORKNEY=orkney_35`,
which wrote 27 views and a manifest. The verdicts:

    SIGNOFF PASS march: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS orkney: 31 passed; not applicable: frozen, rebuilt, faults

The runs repeat march run 10 and orkney run 33 figure for figure, except
the antenna repair that the release commit changed. Later commits change
only run records, documents and the wording of the pending list. What the release leaves open is listed in
runs/release_1_0.rst.

## Using it

The project needs these tools, all installed on the build machine: the
`signoff` command (the project's sign-off; only its SIGNOFF PASS counts),
OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator,
Icarus Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2 kit in
`$PDK_ROOT`.

The test command, which CI runs, is

    make ci

It runs the reference model's self-check and case check, the testbench at
both levels (`signoff run --only lock,design,bench,coverage,mutants`), the partition's flow
through global placement with the flow check (unconstrained endpoints,
constraints that match nothing, illegal macros, unconnected supplies),
`signoff run --early` on both levels, and the floorplan check of both placed
levels. The bench's coverage and mutants at both levels run beside the
flow. From a clean clone of commit 7879076 on 3 threads, beside other
builds, it passed 8 of 8 parts in 18 minutes. Other targets: `make cases`, `make bench`, `make synth`,
`make place`, `make cts`, `make route`, `make finish`, `make early`,
`make check-floorplan`, `make checks` (the project's own sign-off scripts:
scan shift, four-state reset, tap report, flat timing, hold-buffer share,
utilization and channels, top layers), and `make signoff`, which builds
both levels to GDS and runs the whole sign-off and the project's scripts
(about 4 hours on 8 threads; `SIGNOFF_FLAGS=--release` applies the release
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
| `LEVEL.lef` | Abstract with pins and with every occupied layer obstructed across the outline, the partition's being the one that the top was built with. |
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
