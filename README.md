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

The layout is not signed off. Both levels were routed to GDS at full size on
the RTL of commit 7afbc1e and signed off in all four modes with misses
(`runs/signoff.rst`). The routed top crossed about 430 um of spine in one
cycle and missed setup by 385 ps, so the RTL has changed since: the outer
partitions' buses pass a register stage in the middle of each spine half
(`u_stage_west`, `u_stage_east`), the input queue and the collector hold five
entries, the evict grant keeps a stale bit for each partition, and every clock
gate drives at most 32 flops (`doc/design_review.rst`, "Spine stage review").
The fourth day's routed partition then missed setup by 58.5 ps on its block
valids, which selected the input queue's write data straight from the ports,
so both block streams now enter pin registers (`doc/design_review.rst`,
"Input pin register review"; `runs/partition_input_path.rst`).

On the present RTL every bench run passes at both levels, with coverage and
mutants above their bars (`runs/function.rst`). The fifth day's partition with
pin registers routed in the 209.6 x 105.8 um outline goal with no routing
violations, but its extracted setup was -84.3 ps at SS, on input paths that
the repair at global route had padded for its 20 ps hold margin. With a 10 ps
margin there, the sixth day's partition ends global route at +10.1 ps and 57%,
routes with no violations, and misses setup at sign-off by 0.6 ps on one
endpoint, with hold passing everywhere and 3 pins at SS and 37 at FF up to
11 ps over the slew limit (`runs/partition_input_path.rst`). The routed
repair that should take these last misses did not finish routing in this
session, and the full sign-off run was not run. In that sign-off run's timing
and layout checks, clocks, IR (0.345%), routing and the rest pass. The top on
this RTL has been placed with its units in their boxes and tried to the tree
stage, not yet routed (`runs/top_place.rst`, `runs/top_clock_tree.rst`). What
is open stands in `signoff/pending`.

On the seventh day the routed repair ran in the flow on that partition, and
`dsu_partition` reached SIGNOFF PASS in one full sign-off run on commit
d8eef9b's flow (setup +4.2 ps at SS, hold +6.8 ps at FF, drop 0.345%, port
skew 23.0 ps; `runs/partition_input_path.rst`). The repair's router stopped
three times on DRT-1231 and ended with 2,609 violations of its own, mostly
against the clock nets' double-spacing rule, which sign-off's routing and
deck checks do not judge. The partition's utilization (57% against 54%)
stays an own-script miss. The top is not signed off. The top's RTL changed twice on the reason
of its tree-stage trials: the reset pipeline's copies are kit flip-flop cells,
since synthesis had merged them into one flop in the east stage, and each
result port now has a result stage halfway to the east edge, credits, and the
cross-port order kept at the east edge, which spends the latency cycle that
the specification kept for it (`doc/design_review.rst`, "Result stage
review"; a Murphi model of the ports, `doc/model_checking.rst`). In a trial
to the tree stage the top then read -170.0 ps placed, and -345.0 ps before
the tree stage's repair against -392.4 ps on the sixth day, -253.3 ps after it
(`runs/top_clock_tree.rst`).

On the eighth day the partition's sign-off ran again into the folder that the
top's levels check reads and passed (29 checks; `runs/partition_input_path.rst`).
The top's full run on the routed partition's views reached the tree stage
at -224.6 ps after repair, and stopped in global route: the placed database
had 907,547 of overflow. The unit boxes had left the stages' output
inverters and the collector's candidate selection where global placement had
spread them, so thousands of bus wires crossed the spine twice. Each box now
also takes the logic that reads only its unit's registers, which brought the
overflow of a three-iteration route on that placement to 308,042. A fresh
placement with these boxes and the retimed RTL read 72,853 of overflow and
setup -301.0 ps with TNS -7.8 ns: all but a few endpoints pass or sit within
-107 ps, and the worst are the result ports, whose shared logic the centre
box took (`runs/top_place.rst`). Two retimings of the
RTL, the same behaviour on every cycle, took a tree-stage trial to -165.9 ps
after repair: each distributor entry decodes its partition as it is written,
and the result port's wait register loads while empty
(`runs/top_clock_tree.rst`). The top has still not been routed on the present
RTL.

On the ninth day the eighth day's top stopped again in global route, whose
overflow grew from 31,801 to 40,561 between its fifth and tenth iterations.
Two causes were read on the placement and fixed in the unit boxes: the
centre box had taken the result ports' next-state logic to the centre, and at
140 um it was too crowded to route. With the ports' logic kept at the east
end and the centre box 260 um wide, the top placed at -6.5 ps (TNS -55.6 ps,
against -301.0 ps and -7.8 ns), and its placed route overflowed 5,036 against
72,853 (`runs/top_place.rst`). The tree stage left -94.6 ps after its repair
and a hold miss of -67.7 ps on an input. Global route then found the spine's
horizontal layers full where about 3,000 nets cross it; with less track
reserve on the upper layers it ended at 169 of overflow, left to detailed
routing (`runs/top_route.rst`). Global route is now a flow stage of its own,
and the top's detailed route runs on 14 threads. The top has still not been
routed to the end on the present RTL.

On the tenth day the top's global route passed on the ninth day's tree-stage
database (overflow 169, left to detailed routing) once the stage's antenna
repair was dropped: the kit has no diode cell, and the repair had reset the
router's overflow tolerance, so the next parasitics estimate found no routes
and stopped the stage. Its repair left setup at -111.5 ps on 310 endpoints
and hold at -35.5 ps (`runs/top_route.rst`). Detailed routing then ran on 14
threads: 60,914 violations after its first iteration (52 minutes) and 22,304
after its second (84 minutes), where the partition needs six iterations to
reach none; the landing stopped it. The top is therefore still not routed on
the present RTL, and its routing time is now the main obstacle. The flow now
repairs the routed top by ECO, as it does the partition. Two fixes of the
tree stage's worst class, the distributor entries' clock-gate enables fed
from the sample valid pins, are in the flow and the RTL: every clock gate is
cloned so that each copy drives registers within 30 um, and a free skid
entry loads the sample pins whenever its input is ready, so that only its
valid bit takes the acceptance. A trial from synthesis with both left the
tree stage at -76.7 ps on 295 endpoints, with 392 hold buffers against
1,370, and global route at 164 of overflow and -111.2 ps on 245 endpoints,
now led by the slot lookup (`runs/top_clock_tree.rst`, `runs/top_route.rst`). The routed figures below are still those
of the earlier RTL where the top is concerned.

On the eleventh day, trials on the tenth day's repaired global-route database
showed that the spine's horizontal capacity does not set the top's routing
time. With M8 open to signals, global route ended with no overflow, but the
first detailed-route iteration still had 60,149 violations in 54 minutes, on
M2 to M4 as before, and M8 took 31 mm of the 2.85 m of wire. The markers after
its second iteration (24,121) sit mostly in the centre box (22,024), 10,685 at
x = 350 to 400 um and 11,923 in the spine's north 20 um, where the 896 sample
pins' buses, entering through the north channels, meet the distributor's
entries; the spine's average density is low (`runs/top_route.rst`). The flow
now opens M8 to signals, with the reserve that its 2 um straps call for and
the clock nets kept on M4 to M7; the clock on M2 and M3, or a reserve set
before M8 was a routing layer, had put about 1,900 endpoints into hold misses
or routed M8 as if it had no straps. Its global route of the present
tree-stage database passed with no overflow, setup at -86.5 ps on 263
endpoints after repair and hold at -27.5 ps; its detailed route has not run. A
placement trial found the slot lookup's first gates left 230 um west of the
distributor, behind a tree of placement buffers; taking a unit's reading logic
at any depth cleared the distributor's entry and stream classes (TNS -31.9 ns
against -65.6 ns at placement, `runs/top_place.rst`), but it is not in the
flow yet, so that the present global route stands. A trial of more M2 and M3
reserve at the partition cut its first detailed-route iteration by 5% in time
and a fifth in violations (`runs/partition_route.rst`); the partition's flow
is unchanged.

RTL: the present RTL (`rtl/`) replaces the frozen RTL of 7afbc1e. Its reasons
are the routed setup reports of the third day's top and the fourth day's
partition.

## Targets

Each figure names the run in `runs/` that made it; `runs/runs.rst` is the run
table. Layout figures without a day come from the routed databases of RTL
7afbc1e; "pin registers" marks the present RTL's partition run of the fifth day.

| target | specification | measured | run |
|---|---|---|---|
| samples per cycle, workload | at least 32 | 32.000 | bench `test=workload`, partition and top sign-off runs |
| partition blocks per cycle | at least 0.5 | 0.500 | bench `test=partition_peak` |
| sample-to-mask latency | at most 17 cycles | 17 with the result stage (outer partitions, block reaching P0 on an odd cycle; 16 on an even one, inner 14 and 15); 16 on the pin-register RTL; 13 on 7afbc1e | bench `test=latency`, `runs/function.rst` |
| setup at SS, partition (routed, sign-off) | slack at least 0 | pin registers, seventh day with the routed repair: +4.2 ps in func, capture and mbist, SIGNOFF PASS (`runs/partition_input_path.rst`); sixth day: -0.6 ps on 1 of 18,042 endpoints (func, capture, mbist; sign-off `--only` timing and layout checks, without the routed repair), +10.1 ps at global route; fifth day, the flow's extracted figure before the routed repair -84.3 ps (input paths through hold cells of the 20 ps margin at global route); fourth day: -58.5 ps (func, capture, mbist; 767 endpoints, `blk1_valid` push select); second day: +3.0 ps | `runs/partition_route.rst`, `runs/signoff.rst` |
| hold, partition (routed, sign-off) | slack at least 0 | pin registers, seventh day with the routed repair: +6.8 ps at FF; sixth day: passes in every mode at both corners (without the routed repair); fourth day: passes in every mode at every corner (routed ECO in the flow); second day: -9.3 ps at FF | `runs/partition_route.rst`, `runs/signoff.rst` |
| setup at SS, top (routed, sign-off) | slack at least 0 | -385.3 ps in func (routed, RTL 7afbc1e); present RTL not routed: tree stage -76.7 ps after repair (tenth day, trial with local gate copies and entry loads), -94.6 ps (ninth day, boxes of 76e1b3a, RTL a8e6c44), -111.5 ps after the repair at global route (tenth day, RTL a8e6c44), -86.5 ps on 263 endpoints after the repair at global route (eleventh day, flow f53265f) | `runs/signoff.rst`, `runs/top_clock_tree.rst`, `runs/top_route.rst` |
| hold, top (routed, sign-off) | slack at least 0 | -95.9 ps at FF in func; shift -141.7 ps at SS and -183.2 ps at FF; present RTL, tree stage: -59.7 ps left by the stage's repair on `u_port0.taken` after 392 buffers (tenth day, trial), -67.7 ps on `u_port1.taken` after 1,370 (ninth day); -35.5 ps after the repair at global route (tenth day, RTL a8e6c44), -27.5 ps on `u_port1.taken` after it (eleventh day, flow f53265f) | `runs/signoff.rst`, `runs/top_route.rst` |
| flat timing across the levels (routed) | slack at least 0 | setup -498.9 ps at SS, hold -108.7 ps at SS and -100.7 ps at FF, shift hold -183.2 ps at FF | `runs/own_checks.rst` |
| partition utilization | 54% | pin registers: 56% after the tree, 57% after repair at global route with a 10 ps hold margin (12,330 um2, sixth day), 60% with 20 ps (12,982 um2, fifth day); fourth day: 53% after the tree before hold repair, 57% routed in 209.6 x 105.8 um; second day: 57.0% routed in 204 x 103 um | `runs/partition_route.rst` |
| top channels | at most 12 um | 9.97 to 10.08 um (routed) | `runs/own_checks.rst` |
| SLVT share | at most 35% of cells | partition 6.2%, top 10.6% (routed) | `runs/own_checks.rst` |
| port-register skew | within 45.5 ps | partition, sixth day: 23.7 ps (sign-off clocks check, `runs/partition_input_path.rst`); partition's own script 217.4 ps at SS (third day); partition port registers in the top -198.0 to +103.2 ps from its mean | `runs/own_checks.rst` |
| scan chain balance | within 2% at each level | partition 1.0017, top 1.0009, concatenated 1.0001; every chain shifts on the routed netlists in both configurations | `runs/own_checks.rst` |
| static IR, partition share | at most 0.4% at peak | sixth day: 0.345% (sign-off, `runs/partition_input_path.rst`); fourth day: 0.34% on VDD and 0.35% on VSS on the workload (M5 pairs every 2.7 um); second day: 0.423% | `runs/partition_route.rst`, `runs/signoff.rst` |
| static IR, top share | at most 2.0% at peak | 1.74% on VDD and 1.65% on VSS on the workload, 1.74% and 1.65% in shift (sum with the partition's 0.423%: 2.16% against 2.4%) (third day's grid; 5.88% on the second day's) | `runs/signoff.rst`, `runs/top_grid.rst` |
| BIST through the TAP on the netlist | all 32 macros pass, stuck bit named | pass on the routed netlists | `runs/own_checks.rst` |
| coverage | 90% lines and branches | partition 100% and 100%, top 99.6% and 99.5% | `runs/function.rst` |
| mutants | 85% of 30, 70% of 20 control | partition 30 and 18, top 27 and 20 (eighth day, RTL a8e6c44; survivors listed in `runs/function.rst`) | `runs/function.rst` |
| cells, partition | 26,000 planned, 52,000 ceiling | 38,057 synthesized, 46,856 routed | `runs/signoff.rst` |
| cells, top own logic | 14,000 planned, 28,000 ceiling | 30,957 synthesized, 59,415 routed | `runs/top_route.rst` |

What is open is listed in `signoff/pending` with its figure. The routed
databases are not repaired in the flow yet: the ECO trial on the partition
closes its timing, and since the third day its wiring passes the routing
check (`runs/eco_trial.rst`).

## Using it

The project needs the installed tools of this machine kind: Yosys with
read_slang, OpenROAD and OpenSTA, OpenROAD-flow-scripts in `$FLOW_HOME`,
Verilator, Icarus Verilog, rumur for the models, and the `signoff` command,
which is the project's sign-off.

| command | what it does |
|---|---|
| `make test` | CI: `signoff run --only lock,design,bench,coverage,mutants` at both levels side by side, the X check, `dsu_partition` through global placement, `signoff run --early` at both levels, the floorplan and scan check on the partition's global placement, and the TAP table check; 1,088 s in a clean clone by `.ci/run` on this machine with no other run beside it (eleventh day, f1d3d9b), 1,387 s beside two flow runs (tenth day, before the entry-load RTL), against 1,629 s before the two early checks were split and the jobs shared 5 to 9 |
| `make model` | the Murphi models of the L2 link and the partition pipeline |
| `make partition-place`, `make top-place` | synthesis, floorplan and placement of each level under `build/flow/` |
| `make partition-abstract`, `make top-final` | each level through clock tree, global route, detailed route, final report and GDS (`make top-grt` stops after global route); the partition's views from its routed database |
| `make signoff` | both levels to GDS, `signoff run` on each (partition first), the shift IR variants and the own checks on the routed netlists; hours |
| `make scan-shift`, `make mbist-netlist`, `make flat-sta`, `make level-checks` | the project's own checks on the netlists (`NETLIST_STAGE=6_final` for the routed ones) |
| `make partition-eco` | the routed-database repair of the partition, a stage between routing and the final report (`flow/scripts/eco.tcl`) |
| `make handoff` | the hand-off views of both levels from their final databases into `build/handoff/` with a manifest; the last step of `make signoff` |
| `make chain-map`, `make chain-map-bad-case` | the chain map (`doc/chain_map.csv`, `doc/chain_map.rst`) from the routed databases, which the scan shift simulation reads; the bad case must fail |
| `make tap-check`, `make tap-check-bad-case` | the TAP instruction table of the interface document against the TAP's RTL and the benches; the bad case must fail |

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
