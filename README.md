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
gates and are routed to GDS, and each has a whole sign-off run on record
(runs/signoff.csv). The `march` partition (march run 9) reads OPEN: every
check passes but setup, on one endpoint by 0.151 ns, through a chain of 22
buffers that repair strung on the path. The top (orkney run 32) routes with
no DRC marker and no antenna violation; its whole sign-off run reads
FAIL: a setup miss that the pending list did not yet hold when it started
(it does now, and the slack check alone then reads OPEN), and levels OPEN
through the partition. Its misses: one scan hop's hold (0.050 ns at the slow
corner), one clock gate enable's setup (0.045 ns), and the clock skew
across both levels (1.186 ns against 0.7 at the slow corner) and insertion
delay (5.397 ns against 5.1), both through one group of 32 registers that
arrives 0.5 ns after all others. Every open item stands in
`signoff/pending`, and runs/ describes each.

RTL freeze: the RTL is frozen at the commit that declares it in runs/README.rst
(section "RTL freeze"). From then on an RTL change needs a reason from a
report, a review or a failing test.

## Targets and results

The next table gives the specification's targets against what has been
measured. Partition figures come from its sign-off run on the routed
layout with extracted parasitics (march run 9). Routed top figures come
from orkney run 32 with extracted parasitics; the sign-off times the top by
the partition's timing views, and the flat timing script times both levels'
netlists together. Placed figures rest on placement parasitics and are
estimates.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| March throughput (`bench_steps_per_kcycle`) | at least 3,950 | 3,972 | bench `+test=workload`, dfda74e |
| Image against the reference model | every pixel, once | exact in all 10 cases | bench, 8 of 8 runs pass, dfda74e |
| Coverage, lines and branches | 90% | march 99.83 / 99.66%, top 99.62 / 99.51% | `signoff --only coverage`, dfda74e |
| Mutants caught | 85% all, 70% control | march 26/30, 16/20; top 26/30, 18/20 | `signoff --only mutants`, dfda74e |
| Partition setup, routed, slow, func | 0 ns | -0.151 ns (1 endpoint), **miss** | march run 9, sign-off |
| Partition hold, routed, both modes and corners | 0 ns | +0.061 ns | march run 9, sign-off |
| Partition slew | 1 ns | met | march run 9, sign-off |
| Partition DRC, LVS, antennas, grid, equivalence, RTL match, crossings, gatesim | clean | all pass | march run 9, sign-off |
| Partition static IR drop | 2.0% (its share of 3%) | 0.048% (0.57 mV), ideal supplies at its TopMetal1 pins | march run 9, sign-off |
| Partition power, workload | | 52.9 mW | march run 9, sign-off |
| Partition clock latency, skew | | 3.17 ns, 0.37 ns | march run 9, sign-off |
| Partition hold buffers | at most 10% of cell area | 9.09% | `scripts/hold_share.tcl`, march run 9 |
| Partition scan shift, 4 chains | every chain | pass | `scripts/scan_shift.sh march`, march run 9 |
| Partition outline, utilization | 52% at start | 1,734 x 1,576 um (2.73 mm2); 53.8% placed, 61.9% routed | `scripts/check_utilization.tcl`, march run 9 |
| Top worst setup, placed, slow, func, 5% OCV | at least -0.43 ns | +0.155 ns, no failing endpoint | orkney run 25 (estimate), 6b4a7b9 |
| Top outline | 5:1 strip | 8,377 x 1,679 um (14.07 mm2), 4.99:1 | orkney run 32 |
| Channels | at most 40 um | partitions 39.8 um, staging SRAMs 36.5 um | `scripts/check_utilization.tcl`, orkney run 32 |
| Top global and detailed routing | no overflow, no marker | no overflow; no DRC marker, no antenna violation | orkney run 32 |
| Tap spread | 100 ps | 12 ps slow, 8 ps fast | tap report, orkney run 32, extracted |
| Clock insertion delay | 5.1 ns | 5.397 ns slow, **miss**; 2.381 ns fast | tap report, orkney run 32, extracted |
| Clock skew, all flops of both levels | 0.7 ns | 1.186 ns slow, **miss**; 0.471 ns fast | tap report, orkney run 32, extracted |
| Partition hops, flat, both modes and corners | met | all 18 hops met | `scripts/flat_timing.tcl`, orkney run 32 |
| Flat timing, whole design | met | setup +0.024 ns; hold -0.050 ns slow, -0.026 ns fast on one scan hop, **miss** | `scripts/flat_timing.tcl`, orkney run 32 |
| Top hold buffers | at most 10% of cell area | 8.98% | `scripts/hold_share.tcl`, orkney run 32 |
| Top signal layers | at or below Metal5 | none above Metal5, none over a partition | `scripts/check_layers.tcl`, orkney run 32 |
| Clock trunk on TopMetal2 | plan | on Metal3, at twice the width and spacing, **miss** | orkney run 32 |
| Four-state reset simulation | no unknown control output | pass | `scripts/reset_xprop.sh`, orkney run 32 |
| Scan shift simulation, top | every chain | pass, 20 chains | `scripts/scan_shift.sh`, orkney run 32 |
| Reset crossings | synchronized release | pass | sign-off crossings, orkney run 32 |
| Top setup, hold by the partition's views, both modes, all corners | 0 ns | setup -0.045 ns at func slow (one clock gate enable), hold -0.050 ns at slow and -0.001 ns at typical, both modes (one scan hop), **miss**; fast corner met | sign-off, orkney run 32 |
| Top power, workload; static IR drop | 1.0% (top share) | 224.4 mW with each partition at its own run's 52.9 mW; IR 0.041% (0.49 mV) | sign-off, orkney run 32 |
| Top DRC, LVS, equivalence, RTL match, gatesim, grid, antennas | clean | all pass; the whole run reads FAIL (slack) and levels OPEN | sign-off, orkney run 32, runs/signoff.csv |

The partition's setup miss is a chain of 22 buffers that repair at global
routing strung on one path; its removal by an ECO on the routed database is
not written yet (runs/march_09_balanced.rst). The top's clock tree is
balanced on placement parasitics calibrated to the routed layout; the skew
and insertion misses come from one group of 32 registers that routes
0.83 ns later than estimated, and the other top misses are described in
runs/orkney_31_balanced_tree.rst.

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
