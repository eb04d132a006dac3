# Menhaden-DSU

Menhaden-DSU is the depth-stencil unit of one GPU memory partition. It takes
4x4 blocks of D24S8 samples on two inputs, tests depth against a plane stored
for each 8x8 tile and stencil against a compressed stencil tile, writes the
tile back and returns a 16-bit pass mask for every block. Eight hardened tile
partitions (`dsu_partition`, four SRAMs each) cache 256 tiles apiece around a
spine of shared logic (`dsu_top`) with the sample distributor, the result
collector, the L2 link, an AHB-Lite register block and the test controller.
It is built in ASAP7 at 1.1 GHz with OpenROAD-flow-scripts and our own Tcl
hooks, with full scan and memory BIST.

![dsu_top placed](runs/dsu_top_placed_small.png)

The layout is not signed off. Both levels are placed at full size on the
designed floorplan. A trial of the partition's clock tree and routing reached
a clean detailed route and a GDS (`runs/partition_route_trial.rst`); the
project's own flow stops at placement and the top's global route still
overflows over the partitions.

## Targets

Figures come from the commit that carries this file (RTL of 02:50 UTC for the
layout, the current bench for the function). Each names the run in `runs/`
that made it; `runs/runs.rst` is the run table.

| target | specification | measured | run |
|---|---|---|---|
| samples per cycle, workload | at least 32 | 32.000 | bench `test=workload` |
| partition blocks per cycle | at least 0.5 | 0.500 | bench `test=partition_peak` |
| sample-to-mask latency | at most 17 cycles | 13 | bench `test=latency` |
| setup at SS, partition (placed, ideal clock) | slack at least 0 | +25.2 ps | `runs/partition_place.rst` |
| setup at SS, top (placed, ideal clock) | slack at least 0 | -19.0 ps, flat -19.0 ps | `runs/top_place.rst`, `runs/own_checks.rst` |
| hold at SS and FF, every mode | slack at least 0 | placed only, no clock tree yet | open |
| partition utilization | 54% | 52.0% | `runs/partition_place.rst` |
| top channels | at most 12 um | 9.97 to 10.08 um | `runs/own_checks.rst` |
| SLVT share | at most 35% of cells | partition 6.5%, top 7.0% | `runs/own_checks.rst` |
| scan chain balance | within 2% at each level | partition 0.17%, top 0.00%; top chain 7 breaks in shift | `runs/own_checks.rst` |
| static IR at 1.25 times peak | at most 3% per rail | not run | open |
| BIST through the TAP on the netlist | all 32 macros pass, stuck bit named | pass; u_part5 mask/plane RAM named | `runs/own_checks.rst` |
| cells, partition | 26,000 planned, 52,000 ceiling | 38,061 synthesized (7,154 flops) | `runs/partition_place.rst` |
| cells, top own logic | 14,000 planned, 28,000 ceiling | 30,957 synthesized (8,855 flops) | `runs/top_place.rst` |

What is open is listed in `signoff/pending` with its figure.

## Using it

The project needs the installed tools of this machine kind: Yosys with
read_slang, OpenROAD and OpenSTA, OpenROAD-flow-scripts in `$FLOW_HOME`,
Verilator, Icarus Verilog, rumur for the models, and the `signoff` command,
which is the project's sign-off.

| command | what it does |
|---|---|
| `make test` | CI: `signoff run --only lock,design,bench,mutants` at both levels, the X check, `dsu_partition` through global placement, `signoff run --early` at both levels, and the floorplan and scan check |
| `make model` | the Murphi models of the L2 link and the partition pipeline |
| `make partition-place`, `make top-place` | synthesis, floorplan and placement of each level under `build/flow/` |
| `make scan-shift`, `make mbist-netlist`, `make flat-sta`, `make level-checks` | the project's own checks on the netlists |

`build/` may be a link to a cache folder. A flow stage is redone when the
content of its inputs changes, not their dates.

## Where things are

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/`, `model/` | the testbench, the macro models, the reference model and the Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configurations and hook scripts |
| `scripts/` | scan stitching and the project's own checks |
| `signoff/`, `designs/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, review table, model checking and integration notes |
| `runs/` | the run table, run records, layout pictures and report excerpts |
| `tests/cases/` | inputs that the project's checks are seen to fail on |
