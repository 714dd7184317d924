# Orkney-SVR

Orkney-SVR is the terrain ray-march engine of a helmet display generator, in
IHP SG13G2 at 117.5 MHz. It turns each frame's head pose into one ray per
display column, marches 2 x 1,280 rays through a 64 x 64 window of elevation
posts in four identical partitions (`march`, placed four times), and streams
the shaded terrain layer to the display compositor, eight pixels per beat.
The design has one top level (`orkney`), four placements of the hardened
`march` partition and 18 two-port 512 x 32 SRAMs.

![Routed march partition](runs/march.png)

**Status: not signed off.** Both levels carry scan (20 chains) and clock
gates. The `march` partition is routed to GDS and has a whole sign-off run
on record (runs/signoff.csv): 26 checks pass and two miss, setup by 0.368 ns
and slew, which stand in `signoff/pending`. That run read FAIL, because
the rows were written while it ran; with them it reads OPEN.
The top is built through its H-tree clock tree, but its global routing
overflows beside the staging SRAMs (and, with them moved to the south-west
corner, hold repair after the tree took 6,273 buffers and legalization then
failed), so it has no routed database, GDS or sign-off run yet. Every open item stands in `signoff/pending`.

RTL freeze: the RTL is frozen at the commit that declares it in runs/README.rst
(section "RTL freeze"). From then on an RTL change needs a reason from a
report, a review or a failing test.

## Targets and results

The next table gives the specification's targets against what has been
measured. Partition figures come from its sign-off run on the routed
layout with extracted parasitics (march run 7). Top figures rest on
placement parasitics and on the partition's timing views, so they are
estimates.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| March throughput (`bench_steps_per_kcycle`) | at least 3,950 | 3,972 | bench `+test=workload`, ef4a1a4 |
| Image against the reference model | every pixel, once | exact in all 10 cases | bench, 8 of 8 runs pass, af022fd |
| Coverage, lines and branches | 90% | march 99.83 / 99.66%, top 99.62 / 99.51% | `signoff --only coverage`, af022fd |
| Mutants caught | 85% all, 70% control | march 26/30, 16/20; top 26/30, 18/20 | `signoff --only mutants`, af022fd |
| Partition setup, routed, slow, func | 0 ns | -0.368 ns (11 endpoints), **miss** | march run 7, sign-off |
| Partition hold, routed, both modes and corners | 0 ns | met | march run 7, sign-off |
| Partition slew | 1 ns | 1.154 ns on 9 pins, **miss** | march run 7, sign-off |
| Partition DRC, LVS, antennas, grid, equivalence, RTL match | clean | all pass | march run 7, sign-off |
| Partition static IR drop | 2.0% (its share of 3%) | 0.06% (0.67 mV), ideal supplies at its TopMetal1 pins | march run 7, sign-off |
| Partition power, workload | | 52.5 mW | march run 7, sign-off |
| Partition clock latency, skew | | 2.75 ns, 0.53 ns | march run 7, sign-off |
| Partition hold buffers | at most 10% of cell area | 8.40% | `scripts/hold_share.tcl`, march run 7 |
| Partition scan shift, 4 chains | every chain | pass | `scripts/scan_shift.sh march`, march run 7 |
| Partition outline, utilization | 52% at start | 1,736 x 1,580 um (2.73 mm2); 53.9% placed, 61.7% routed | `scripts/check_utilization.tcl`, march run 7 |
| Top worst setup, placed, slow, func, 5% OCV | at least -0.43 ns | -0.828 ns (run 17), -3.49 ns (run 24), **miss** | orkney runs 17, 24 (estimates) |
| Top outline | 5:1 strip | 8,383 x 1,683 um (14.1 mm2), 4.98:1 | orkney run 22 |
| Channels between partitions | at most 40 um | 39.84 um | orkney run 22 |
| Tap spread | 100 ps | 22 ps slow, 20 ps fast | tap report, orkney run 22 (estimate) |
| Clock insertion delay | 5.1 ns | 5.191 ns slow, **miss** | tap report, orkney run 22 (estimate) |
| Clock skew, all flops of both levels | 0.7 ns | 1.276 ns slow, **miss** | tap report, orkney run 22 (estimate) |
| Top global routing | no overflow | 15,951, **miss**; 1,907 before repair with the SRAMs moved | orkney runs 23, 24 |
| Top setup and hold, routed; flat timing; top DRC, LVS, IR | met, clean | not run (no routed top) | |

The partition's setup miss is the pixel hop's path from its west receiver
across the partition to its east output register (runs/march_07_routed.rst).
The top's routing overflow lies beside the staging SRAMs, and the clock
skew comes from the top's gated branches (runs/orkney_18_clock_route.rst).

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
flow. It took 30 minutes from a clean clone on 4 threads on a loaded
machine. Other targets: `make cases`, `make bench`, `make synth`,
`make place`, `make cts`, `make route`, `make finish`, `make early`,
`make check-floorplan`, `make checks` (the project's own sign-off scripts:
scan shift, four-state reset, tap report, flat timing, hold-buffer share,
utilization and channels, top layers), and `make signoff`, which builds
both levels to GDS and runs the whole sign-off and the project's scripts
(hours).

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
