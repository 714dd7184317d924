# Orkney-SVR

Orkney-SVR is the terrain ray-march engine of a helmet display generator, in
IHP SG13G2 at 117.5 MHz. It turns each frame's head pose into one ray per
display column, marches 2 x 1,280 rays through a 64 x 64 window of elevation
posts in four identical partitions (`march`, placed four times), and streams
the shaded terrain layer to the display compositor, eight pixels per beat.
The design has one top level (`orkney`), four placements of the hardened
`march` partition and 18 two-port 512 x 32 SRAMs.

![Routed top of orkney run 46: the four partitions (black outlines) with their 16 SRAMs and the two staging SRAMs (blue), standard cells (grey), the clock trunk (red) and the top's clock branches (orange), without the supply grid](runs/orkney_routed.png)

**Status: Release 1.1 is signed off; Release 1.2 is not.**
The latest Release 1.2 build (march run 21 and orkney run 49,
runs/orkney_49_top_diodes.rst) gave SIGNOFF PASS at `march`, with setup
+0.199 ns and fast hold +0.034 ns, and every one of the project's checks
passed, the strict antenna check of the merged GDS included (no marker
over 220, four nets between 200 and 206.3). The top failed sign-off on
slew at the slow corner (107 pins, worst 1.291 ns against 1 ns)
and on its record. The slew miss lies at the top's new antenna diodes,
which the flow had added again at every legalisation, 25 of them on one
net. Commit cd7cdb7 adds a diode only where none stands within 40 um, and
a trial top of that commit (orkney run 50, built by direct flow calls on
run 21's partition, not by `make signoff`) passed every sign-off check
but the record, with setup +0.132 ns and fast hold +0.034 ns. The record
is open in signoff/pending until a release build renews it. The rest of
this section and the table below describe Release 1.1.

Release 1.1 is commit a45b06e. One `make signoff` with the release bars,
from an empty build folder in a fresh clone of that commit, rebuilt both
levels to GDS and gave SIGNOFF PASS at `march` (march run 15) and at
`orkney` (orkney run 44), and every one of the project's own checks passed
(runs/release_1_1.rst). The clock trunk has 95.9% of its wire on TopMetal1
and TopMetal2, and the static IR drop with the supply at the strap ends is
0.82% against the top's share of 1.0%. Later commits change only run
records and documents.

Release 1.0 (commit e555555, runs/release_1_0.rst) also passed at both
levels, but with the clock trunk on Metal3. The release build of commit
5d17d3a (march run 13 and orkney run 40) passed sign-off at both levels
but missed three of the project's checks (skew 0.703 ns, the top's hold
buffers 10.10%, flat hold at the fast corner), which the top's hold
repair by corner (runs/orkney_41_hold_passes.rst) removed.

RTL freeze: the RTL is frozen at the commit that declares it in runs/README.rst
(section "RTL freeze"). From then on an RTL change needs a reason from a
report, a review or a failing test.

## Targets and results

The next table gives the specification's targets against the release run.
Partition figures come from the sign-off of march run 15 and top figures
from the sign-off of orkney run 44, both on the routed layout with
extracted parasitics and 5% OCV, built at commit a45b06e. The sign-off times
the top by the partition's timing views. The flat timing script times both
levels' netlists together, and it and the tap report read the flow's
nominal extraction at both corners. The top's figures that rest on the
partition's abstract and timing views (its sign-off slacks, power and IR
drop) are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| March throughput (`bench_steps_per_kcycle`) | at least 3,950 | 3,972 | sign-off bench, march run 15 and orkney run 44 |
| Image against the reference model | every pixel, once | exact in all cases | sign-off bench, 11 of 11 items at both levels |
| Coverage, lines and branches | 90% | 99.83% and 99.66% (march), 99.62% and 99.51% (top) | sign-off coverage, release run |
| Mutants caught | 85% all, 70% control | 29 of 30 and 18 of 20 (march), 26 of 30 and 18 of 20 (top) | sign-off mutants, release run |
| Partition setup, routed, both modes, all corners | 0 ns | +0.076 ns (func slow, an input port's budget path) | march run 15, sign-off |
| Partition hold, routed, both modes, all corners | 0 ns | +0.042 ns (fast, SRAM data input) | march run 15, sign-off |
| Partition slew, capacitance, fanout | 1 ns, Liberty, 8 | met | march run 15, sign-off |
| Partition DRC, LVS, antennas, grid, equivalence, RTL match, crossings, gatesim | clean | all pass | march run 15, sign-off |
| Partition static IR drop | 2.0% (its share of 3%) | 0.05%, ideal supplies at its TopMetal1 pins | march run 15, sign-off |
| Partition power, workload | | 52.9 mW | march run 15, sign-off |
| Partition hold buffers | at most 10% of cell area | 9.10% | `scripts/hold_share.tcl`, march run 15 |
| Partition scan shift, 4 chains | every chain | pass | `scripts/scan_shift.sh march`, march run 15 |
| Partition outline | 2,750,000 um2 at most | 2,733,613 um2 (1,734 x 1,576 um) | march run 15, sign-off goals |
| Top outline | 5:1 strip, 14,150,000 um2 at most | 8,377 x 1,679 um (14.07 mm2), 4.99:1 | orkney run 44, sign-off goals |
| Channels | at most 40 um | partitions 39.8 um, staging SRAMs 36.5 um | `scripts/check_utilization.tcl`, orkney run 44 |
| Tap spread | 100 ps | 10 ps slow, 5 ps fast | tap report, orkney run 44 |
| Clock insertion delay | 5.1 ns | 4.859 ns slow, 2.175 ns fast | tap report, orkney run 44 |
| Clock skew, all flops of both levels | 0.7 ns | 0.589 ns slow, 0.262 ns fast | tap report, orkney run 44 |
| Partition hops, flat, both modes and corners | met | all 18 hops met | `scripts/flat_timing.tcl`, orkney run 44 |
| Flat timing, whole design | met | setup +0.191 ns, hold +0.003 ns (fast), both modes | `scripts/flat_timing.tcl`, orkney run 44 |
| Top setup and hold by the partition's views, both modes, all corners | 0 ns | setup +0.152 ns (func slow), hold +0.081 ns (fast) | orkney run 44, sign-off |
| Top hold buffers | at most 10% of cell area | 6.98% | `scripts/hold_share.tcl`, orkney run 44 |
| Top signal layers | at or below Metal5 | none above Metal5, none over a partition | `scripts/check_layers.tcl`, orkney run 44 |
| Clock trunk on TopMetal1 and TopMetal2 | specification, floorplan | 95.9% of the 8,167 um of its 18 nets on TopMetal1 or TopMetal2 | `scripts/check_layers.tcl`, orkney run 44 |
| Top antennas | ratio 200 | clean by the kit's deck; the strict deck (`make antenna-check`, added after Release 1.1) finds 38 nets over 200, up to 295.3, on partition-to-partition hops and SRAM inputs | orkney run 44, sign-off; runs/orkney_44_antenna_check.rst |
| Four-state reset simulation | no unknown control output | pass | `scripts/reset_xprop.sh`, orkney run 44 |
| Scan shift simulation, top | every chain | pass, 20 chains | `scripts/scan_shift.sh`, orkney run 44 |
| Top power, workload; static IR drop | 1.0% (top share) | 224.5 mW; 0.82% (VDD) and 0.79% (VSS), supply at both ends of every TopMetal2 strap | orkney run 44, sign-off |
| Top DRC, LVS, equivalence, RTL match, gatesim, grid, crossings, levels | clean | all pass | orkney run 44, sign-off |

The partition's ECO stage removes every rebuffer chain of three or more by
name and repairs on extracted parasitics (runs/march_10_eco.rst). At the
top the same stage trims the delay stages of the branches that routed late,
which brought skew and insertion delay within the limits, and a registered
carry closed the cycle counter's clock-gate enable (runs/orkney_33_eco.rst).
The top's hold is repaired at the slow corner alone in the tree stage and
after global routing, and a hold-only pass at the fast corner follows the
ECO, so no stage repairs a hold miss that only a mixed-corner session
shows (runs/orkney_41_hold_passes.rst).

## Release 1.1

Release 1.1 is commit a45b06e, built by

    make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release

from an empty build folder in 4 h 34 min, followed by
`make handoff NUM_CORES=6 HANDOFF_RUN_MARCH=march_15 HANDOFF_RUN_ORKNEY=orkney_44`,
which wrote 27 views and a manifest in 9 minutes. The verdicts:

    SIGNOFF PASS march: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS orkney: 31 passed; not applicable: frozen, rebuilt, faults

The partition repeats march runs 11 to 13 figure for figure, and the top
repeats trial run 42, whose figures runs/signoff.csv records. What the
release leaves open is listed in runs/release_1_1.rst. Release 1.0
(commit e555555, runs/release_1_0.rst) is the earlier release, with its
trunk on Metal3.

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
flow. From a clean clone of commit d2cf197 on 3 threads, with an empty
HOME, it passed 8 of 8 parts in 14.7 minutes, and of commit 6480eaa in
15.6 minutes. Other targets: `make cases`, `make bench`, `make synth`,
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
