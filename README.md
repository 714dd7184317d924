# Orkney-SVR

Orkney-SVR is the terrain ray-march engine of a helmet display generator, in
IHP SG13G2 at 117.5 MHz. It turns each frame's head pose into one ray per
display column, marches 2 x 1,280 rays through a 64 x 64 window of elevation
posts in four identical partitions (`march`, placed four times), and streams
the shaded terrain layer to the display compositor, eight pixels per beat.
The design has one top level (`orkney`), four placements of the hardened
`march` partition and 18 two-port 512 x 32 SRAMs.

![Placed march partition](runs/march.png)

**Status: not signed off.** The design is at its trial netlist. Both levels
are synthesized at full size and placed; routing, scan, the clock tree and
the sign-off run are the next work. The open items are listed below and in
`tb/pending` and `signoff/pending`.

## Targets and results

The next table gives the specification's targets against what has been
measured so far, with the run and commit that measured each figure.

| Target | Limit | Measured | Run |
|---|---|---|---|
| March throughput (`bench_steps_per_kcycle`) | at least 3,950 | 3,945 (miss) | bench `+test=workload`, RTL |
| Image against the reference model | every pixel | exact in all 9 cases | bench, 7 of 8 runs pass, RTL |
| Partition worst setup slack, placed, slow corner, 5% OCV | within 5% of the period (-0.43 ns) | see `runs/` | march run 4 onward |
| Partition cells at first synthesis (planned about 17,000) | at most 51,000 at synthesis | see `runs/` | march run 1 |
| Setup and hold, both modes, both corners, extracted | 0 ns | not run | |
| Clock insertion delay, skew, tap spread | 5.1 ns, 0.7 ns, 100 ps | not run (no tree yet) | |
| Hold buffers | at most 10% of cell area | not run | |
| Static IR drop | 1.0% top, 2.0% partition | not run | |
| DRC, LVS | clean | not run | |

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
through global placement, `signoff run --early` on both levels, and the
floorplan check. Other targets: `make cases`, `make bench`, `make synth`,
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
