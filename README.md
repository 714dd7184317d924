# Orkney-SVR

Orkney-SVR is the terrain ray-march engine of a helmet display generator, in
IHP SG13G2 at 117.5 MHz. It turns each frame's head pose into one ray per
display column, marches 2 x 1,280 rays through a 64 x 64 window of elevation
posts in four identical partitions (`march`, placed four times), and streams
the shaded terrain layer to the display compositor, eight pixels per beat.
The design has one top level (`orkney`), four placements of the hardened
`march` partition and 18 two-port 512 x 32 SRAMs.

![Placed march partition](runs/march.png)

**Status: not signed off.** The design is at its trial netlist: every unit
is in the RTL at full size, the testbench checks every pixel against the
reference model, and both levels are synthesized and placed on their own
floorplans. Scan insertion, the clock tree, routing, GDS and the sign-off
run are the next work. Open items stand in `signoff/pending` and below.

## Targets and results

The next table gives the specification's targets against what has been
measured so far. Placed figures use estimated parasitics before the clock
tree, and at the top placement-based views of the partition, so they are
estimates. Scan is not yet inserted, and its flops add about 0.18 ns to a
path.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| March throughput (`bench_steps_per_kcycle`) | at least 3,950 | 3,945, **miss** | bench `+test=workload` on RTL, 0f0510c |
| Image against the reference model | every pixel, once | exact in all 9 cases | bench, 7 of 8 runs pass, 255fc13 |
| Partition worst setup, placed, slow, func, 5% OCV | at least -0.43 ns (5% of the period) | -0.358 ns | march run 6, 6e5cb92 |
| Top worst setup, placed, slow, func, 5% OCV | at least -0.43 ns | -9.123 ns, **miss** | orkney run 7, 879b516 |
| Partition logic cells at first synthesis | about 17,000 planned | about 49,600 (3 times) | runs/march_size.rst, 5272206 |
| Partition outline and start utilization | 52% | 1,811 x 1,637 um, 51.9% | march run 6, 6e5cb92 |
| Top outline | 5:1 strip | 8,684 x 1,740 um, 4.99:1 | orkney run 6, 87ceb9d |
| Channels between partitions | at most 40 um | 39.84 um | orkney run 6, 87ceb9d |
| Setup and hold, both modes, both corners, extracted | 0 ns | not run | |
| Clock insertion delay, skew, tap spread | 5.1 ns, 0.7 ns, 100 ps | not run (no tree yet) | |
| Hold buffers | at most 10% of cell area | not run | |
| Static IR drop | 1.0% top, 2.0% partition | not run | |
| DRC, LVS | clean | not run | |

The throughput miss comes from the refill chain dealing 636 to 648 rays to
the four partitions instead of 640 each (runs/bench_01_throughput.rst). The
top's miss is the record queue's own read, whose cells the placer spreads
over the whole strip (runs/orkney_07_spread_queue.rst).

## Using it

The project needs these tools, all installed on the build machine: the
`signoff` command (the project's sign-off; only its SIGNOFF PASS counts),
OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator,
Icarus Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2 kit in
`$PDK_ROOT`.

The test command, which CI runs, is

    make ci

It runs the reference model's self-check and case check, the testbench at
both levels (`signoff run --only lock,design,bench`), the partition's flow
through global placement with the flow check (unconstrained endpoints,
constraints that match nothing, illegal macros, unconnected supplies),
`signoff run --early` on both levels, and the floorplan check of both placed
levels. It took about 15 minutes on this machine. Other targets: `make cases`, `make bench`, `make synth`,
`make place`, `make early`, `make check-floorplan`, and `make signoff`, which
builds both levels to GDS and runs the whole sign-off (hours).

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
