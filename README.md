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

![dsu_top routed](runs/dsu_top_routed.png)

The picture is the top routed on the RTL of commit 7afbc1e, the only top
routed to the end so far.

## Status

The layout is not signed off.

- `dsu_partition` passes its sign-off on the present RTL (SIGNOFF PASS, 29
  checks), rebuilt from an empty build folder on a new machine on the
  fifteenth, eighteenth and nineteenth days, with every figure of the
  thirteenth day's build repeated (the twenty-first day's rebuild, through
  routed repair, final stage and views, and the twenty-second day's, from
  an empty build folder to the views, repeated them again):
  setup +4.6 ps at SS, hold +6.8 ps at FF, drop 0.345%
  (`runs/partition_route.rst`, `runs/excerpts/dsu_partition_signoff_day15.txt`,
  `runs/excerpts/dsu_partition_signoff_day18.txt`,
  `runs/excerpts/dsu_partition_signoff_day19.txt`). Its routed repair now takes the wires off the
  nets at three scan pins where its router used to stop, and stops its router
  after eleven passes; stopped after four, it left two shorts that sign-off's
  routing and LVS checks failed.
- `dsu_top` has been routed to GDS only on the RTL of 7afbc1e, whose sign-off
  run missed setup by 385 ps and hold, slew, clock skew and flat timing as
  well (`runs/signoff.rst`). The `dsu_top` rows of `runs/signoff.csv`,
  which `signoff run --record` wrote, are that run's figures on the layout
  of 7afbc1e, not figures of the present RTL. The RTL has changed since on the reason of those
  misses: a register stage in the middle of each spine half (`u_stage_west`,
  `u_stage_east`), five-entry input queues and collector buffers, clock gates
  of at most 32 flops, pin registers in the partition and result stages at
  the top (`doc/design_review.rst`).
- The partition's timing views give every input pin the kit's 320 ps as
  its slew limit, so that the top's repair buffers the nets into the
  partitions (`runs/top_route.rst`).
- On the present RTL the flow's own top reaches global route: placement
  -12.0 ps (TNS -34.3 ps, ideal clock), tree stage -57.5 ps on 25
  endpoints and hold -54.2 ps after its repair, global route -39.5 ps on 72
  endpoints and hold -42.7 ps at `u_collector.u_port0.taken` after its
  repair, overflow 190 (sixteenth, nineteenth and twenty-second days, the
  same figures; `runs/top_route.rst`). What fails at global route is mostly the sample
  and result ports' paths from the pin to the first register or gate under
  their budgets.
- No detailed route of the top on the present RTL has finished, so
  `make signoff` does not pass: without the top's routed database its
  routed repair, final stage, sign-off runs, own checks on the routed
  netlists and hand-off views all fail. On whole guides the top's router
  stopped in its first "guides tiles" iteration with a C++ length error
  (`vector<bool>::_M_fill_insert`), after nine iterations had taken it from
  50,297 violations to 97 (nineteenth-day trial,
  `runs/excerpts/dsu_top_trial_route_day19.txt`): that iteration routes
  each violation over the whole guides of its nets, merged with the ones
  they touch, with no bound on the size. The top's detailed route and
  routed repair now run on guides cut into pieces of at most 16 gcells,
  which are put back after each call (`flow/scripts/guide_pieces.tcl`).
  On the flow's small example design, routes on pieces equal those on
  whole guides, a guides tiles iteration included, and a bad case fails
  (`make guide-pieces-route-test`, `make guide-pieces-route-bad-case`).
  A trial top on the partition's tree-stage views routed on pieces on the
  twentieth day: its first iteration left 50,297 violations, the count on
  whole guides from the same global-route figures on the nineteenth day
  (`runs/excerpts/dsu_top_trial_route_day20.txt`); the landing stopped it
  in its second. No top route has reached a guides tiles iteration on
  pieces, so it is not shown that the stop is gone; where violations
  cluster, the router still merges the pieces near them into one worker.
  The twenty-first day's restart of that trial was stopped by the session's
  memory guard in its first iteration. The twenty-second day's trial, on
  the same flow with snapshots, wrote a snapshot of the top after each iteration and went
  through its first iterations with the nineteenth day's counts (50,297,
  12,079, 10,432, 1,084); the landing stopped it before its first guides
  tiles iteration, so that iteration is still not shown on pieces
  (`runs/top_route.rst`, twenty-second day).
- The top's detailed route writes a snapshot of the database after each of
  its iterations and, when stopped, resumes from the last one that reads
  whole, with the global route's guides put back at the end
  (`flow/scripts/route_resume.sh`, `flow/scripts/top_detail_route.tcl`).
  On the flow's small example design a route killed after its second
  snapshot resumed, ended with no violations and kept the global route's
  guides (`make route-resume-test`, `make route-resume-bad-case`). A
  resumed route is not the same as one that ran through
  (`runs/top_route.rst`, twenty-first day).
- The routed chain map (`doc/chain_map.csv`) is still that of RTL 7afbc1e,
  so the routed partition's scan shift fails on its lengths until the top
  is routed and the map written again. On the placed netlists of the
  present RTL the scan chains shift and BIST through the TAP passes
  (`runs/own_checks.rst`).
- The next `make top-final` starts from the last stage that the build
  folder holds; from an empty one it takes the partition about 3 to 8
  hours to its views, by the machine: 8 h on the twentieth and
  twenty-first days' slower machine, whose routed repair alone took 2 h 36
  min, and 2 h 58 min on the twenty-second day's; the top then took 1 h
  49 min from the views to its global route on that day (`runs/partition_route.rst`,
  `runs/top_route.rst`).
- The hold misses that the resizer leaves at the top all start at input
  ports, where the budget counts from the register at the mean clock
  arrival and the 5% OCV of the two clock paths takes about 80 ps with no
  reconvergence credit. The top's routed repair now puts delay cells on
  those paths where setup allows (`flow/scripts/port_hold_pads.tcl`); on a
  global-route database of the fifteenth-day trial it took 47 port
  endpoints to 12. The 12 are the result ports' `resN_ready` paths, whose
  budget (65% of the period outside) leaves too little setup for the delay
  they need; they stay listed. The script has not yet run in a routed
  repair.
- The top routes signals on M2 to M7 and clock nets on M4 to M7. The
  floorplan check reads the layers stored in the global-route database.
- Every bench run passes at both levels on the present RTL, with coverage and
  mutants above their bars (`runs/function.rst`).

What is open stands in `signoff/pending` with its figure. `make signoff`
exits non-zero when any level's `signoff run` or any own check fails.

## Targets

Each figure names the run in `runs/` that made it; `runs/runs.rst` is the run
table. Top layout figures come from the routed databases of RTL 7afbc1e
unless a row says otherwise.

| target | specification | measured | run |
|---|---|---|---|
| samples per cycle, workload | at least 32 | 32.000 | bench `test=workload`, `runs/function.rst` |
| partition blocks per cycle | at least 0.5 | 0.500 | bench `test=partition_peak` |
| sample-to-mask latency | at most 17 cycles | 17 (outer partitions 16 and 17, inner 14 and 15) | bench `test=latency`, `runs/function.rst` |
| setup at SS, partition (routed, sign-off) | slack at least 0 | +4.6 ps in func, capture and mbist (SIGNOFF PASS, thirteenth-day rebuild) | `runs/partition_route.rst` |
| hold, partition (routed, sign-off) | slack at least 0 | +6.8 ps at FF (SIGNOFF PASS, thirteenth-day rebuild) | `runs/partition_route.rst` |
| setup at SS, top (routed, sign-off) | slack at least 0 | -385.3 ps in func (RTL 7afbc1e); present RTL not routed: -108.4 ps on 556 endpoints after the repair at global route (sixteenth day, commit 7665ae8); with the enable cones at their gates (2afd453), -39.5 ps on 72 endpoints after the repair at global route | `runs/signoff.rst`, `runs/top_route.rst` |
| hold, top (routed, sign-off) | slack at least 0 | -95.9 ps at FF in func, shift -183.2 ps at FF (RTL 7afbc1e); present RTL: -33.95 ps on `u_collector.u_port0.taken` after the repair at global route (sixteenth day, 7665ae8); -42.7 ps on the same register after the repair at global route with the enable cones at their gates (2afd453) | `runs/signoff.rst`, `runs/top_route.rst` |
| flat timing across the levels (routed) | slack at least 0 | setup -498.9 ps at SS, hold -108.7 ps at SS and -100.7 ps at FF, shift hold -183.2 ps at FF (RTL 7afbc1e) | `runs/own_checks.rst` |
| partition utilization | 54% | 57% after repair at global route with a 10 ps hold margin (12,330 um2) | `runs/partition_input_path.rst` |
| top channels | at most 12 um | 9.97 to 10.08 um (routed) | `runs/own_checks.rst` |
| SLVT share | at most 35% of cells | partition 10.5% (thirteenth-day rebuild), top 10.6% (routed, RTL 7afbc1e) | `runs/partition_route.rst`, `runs/own_checks.rst` |
| port-register skew | within 45.5 ps | partition 23.0 ps (sign-off, thirteenth-day rebuild); partition port registers in the top -82.9 to +54.2 ps from the top's mean (RTL 7afbc1e) | `runs/partition_route.rst`, `runs/own_checks.rst` |
| scan chain balance | within 2% at each level | partition 1.0017, top 1.0009, concatenated 1.0001; every chain shifts on the routed netlists in both configurations (RTL 7afbc1e) | `runs/own_checks.rst` |
| static IR, partition share | at most 0.4% at peak | 0.345% (sign-off, thirteenth-day rebuild) | `runs/partition_route.rst` |
| static IR, top share | at most 2.0% at peak | 1.74% on VDD and 1.65% on VSS on the workload and in shift (RTL 7afbc1e) | `runs/signoff.rst`, `runs/top_grid.rst` |
| BIST through the TAP on the netlist | all 32 macros pass, stuck bit named | pass on the routed netlists (RTL 7afbc1e) | `runs/own_checks.rst` |
| coverage | 90% lines and branches | partition 100% and 100%, top 99.63% and 99.55% | `runs/function.rst` |
| mutants | 85% of 30, 70% of 20 control | partition 30 and 18, top 27 and 20 | `runs/function.rst` |
| cells, partition | 26,000 planned, 52,000 ceiling | 40,670 synthesized (sign-off count), 47,076 routed (thirteenth-day rebuild) | `runs/partition_route.rst` |
| cells, top own logic | 14,000 planned, 28,000 ceiling | 30,957 synthesized, 59,415 routed (RTL 7afbc1e); 60,392 placed on the present RTL with the buffers into the partitions and the enable cone copies (sixteenth day; 55,949 on the thirteenth) | `runs/top_route.rst`, `runs/top_place.rst` |

## Using it

The project needs the installed tools of this machine kind: Yosys with
read_slang, OpenROAD and OpenSTA, OpenROAD-flow-scripts in `$FLOW_HOME`,
Verilator, Icarus Verilog, rumur for the models, and the `signoff` command,
which is the project's sign-off.

| command | what it does |
|---|---|
| `make test` | CI: `signoff run --only lock,design,bench,coverage,mutants` at both levels side by side, the X check, `dsu_partition` through global placement, `signoff run --early` at both levels, the floorplan and scan check on the partition's global placement, the TAP table check, and the tests of the guide pieces and of the resumable route with their bad cases; 941 s in a clean clone by `.ci/run` at nice 10 on the twenty-second day's machine beside a trial top's detailed route on 6 threads (c344a9a), 2,104 s in a clean clone by `.ci/run` at nice 10 beside the partition's routed repair on 8 threads (d221620), 2,003 s in a clean clone by `.ci/run` on the twentieth day's slower machine beside the partition's detailed route on 8 threads and a trial top's placement on 6 (8009a4b), 796 s on the nineteenth day's machine beside a trial top's detailed route on 6 threads (35c06a1) |
| `make model` | the Murphi models of the L2 link and the partition pipeline |
| `make partition-place`, `make top-place` | synthesis, floorplan and placement of each level under `build/flow/` |
| `make partition-abstract`, `make top-final` | each level through clock tree, global route, detailed route, final report and GDS (`make top-grt` stops after global route); the partition's views from its routed database |
| `make signoff` | both levels to GDS, `signoff run` on each (partition first), the shift IR variants and the own checks on the routed netlists, then the hand-off views; hours. Every run leaves its exit status in `build/signoff/status`, and the target fails if any is not 0 |
| `make scan-shift`, `make mbist-netlist`, `make flat-sta`, `make level-checks` | the project's own checks on the netlists (`NETLIST_STAGE=6_final` for the routed ones) |
| `make partition-eco` | the routed-database repair of the partition, a stage between routing and the final report (`flow/scripts/eco.tcl`) |
| `make handoff` | the hand-off views of both levels from their final databases into `build/handoff/` with a manifest; the last step of `make signoff` |
| `make chain-map`, `make chain-map-bad-case` | the chain map (`doc/chain_map.csv`, `doc/chain_map.rst`) from the routed databases, which the scan shift simulation reads; the bad case must fail |
| `make tap-check`, `make tap-check-bad-case` | the TAP instruction table of the interface document against the TAP's RTL and the benches; the bad case must fail |
| `make guide-pieces-test`, `make guide-pieces-route-test`, `make guide-pieces-route-bad-case` | the guide pieces of the top's detailed routes (`flow/scripts/guide_pieces.tcl`): their arithmetic against bad piece lists, and the flow's small example design routed on whole guides and on pieces, which must come out the same; with pieces one gcell too wide it must not |
| `make route-resume-test`, `make route-resume-bad-case` | the resumable detailed route (`flow/scripts/route_resume.sh`) on the flow's small example design: killed after its second snapshot, it must skip a truncated snapshot, resume, end clean and leave the global route's guides; with one net's saved guides taken out it must fail |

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
