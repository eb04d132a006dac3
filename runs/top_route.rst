Top clock tree, routing and GDS
===============================

Eighteenth day: the top rebuilt on a new machine
------------------------------------------------

The seventeenth day's session restarted the detailed route of the sixteenth
day's global route and was cut by a restart of the workplace about 30
minutes in; nothing of it is recorded. On the eighteenth day the machine was
new and ``build/`` empty, so the partition was rebuilt first
(``partition_route.rst``, eighteenth day) and then ``make top-grt`` (commit
c155433, 8 threads) from synthesis on its views. The stage keys came out as
on the sixteenth day (global route ``7342b4d287842e3c``), since the RTL, the
flow's scripts and the partition's views are the same bytes. Every figure
that the sixteenth day recorded for these stages repeated:

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures
   * - synthesis, floorplan
     - 73 s, 165 s
     -
   * - global placement
     - 1,807 s
     -
   * - placement (``placed_report.txt``)
     - 1,267 s
     - 60,392 cells, 70.3% of the core, SLVT 4.3%; setup -12.0 ps, TNS
       -34.3 ps at SS, hold -40.6 ps at FF, ideal clock; overflow 3,655 in
       the placement report's route
   * - clock tree (``4_1_cts.log``)
     - 1,632 s
     - setup repair -57.5 ps on 25 endpoints (EnTNS -784.3 ps) at
       ``u_distributor.fresh0_key[0]``; hold repair put in 172 buffers and
       left -54.2 ps at ``u_collector.u_port0.taken``

This machine runs the steps about a quarter slower than the fifteenth and
sixteenth days' (``partition_route.rst``). With the partition's 4 h 21 min
first, the top's global route (4,215 s there), which started at 06:00 UTC,
could not finish before the landing, so it was stopped and no route figure
is new here. The next ``make top-final`` starts at global route if this
build folder stays.

Sixteenth day: the flow's own top from global route on
-------------------------------------------------------

The machine and its build folder stayed from the fifteenth day, so ``make
top-final`` (commit 7665ae8, 8 threads, detailed route on 14) started at
global route from that day's tree-stage database at 17:58 UTC.

Global route (``5_1_grt.log``, 4,215 s): the slew repair found 833 misses
and put 1,258 buffers in 830 nets (2,381 s); the setup repair went from
-114.1 ps on 790 endpoints to -108.4 ps on 556 (StTNS -32,321.1 ps), the
worst at the enables of the slot clock gate copies
(``u_distributor.gen_slot[0].u_slot.g_group[0].u_icg.u_cell_local2``); the
hold repair put in 53 buffers and left -33.95 ps (TNS -95.5 ps) at
``u_collector.u_port0.taken``. Overflow 192 (M6 155, M4 26, M3 8, M2 3),
3,197,120 um, 71% of the core.

Its detailed route started at 19:07 UTC on 14 threads. The first iteration
left 49,394 violations in 30 min 58 s (peak 24.5 GB): shorts 12,478 (M2
4,404, M4 3,472, M3 2,449), end-of-line keep-out 14,716 (M2 6,963), metal
spacing 7,267, cut spacing 2,723, rechecks 7,983; wire 3,060,437 um, M7
42,532 um of it. The second iteration stood at 28,338 at 60% after 23 min
37 s when the run was stopped at 20:06 UTC for the enable cone change below:
it could not have finished within the session, and the next session's
route starts from the global route of whatever the flow's placement is then.
The log is kept outside the repository; the figures here are read from it.

Port hold pads
~~~~~~~~~~~~~~

Read on the fifteenth-day trial's global-route database by a scratch script
in the flow's environment: every hold miss that the resizer's hold repair
left began at an input port, the worst ``res0_ready`` to
``u_collector.u_port0.taken`` (-49.0 ps at SS and -43.6 ps at FF in that
session's estimate, +83.1 ps of setup at the AND3 input on the port's
branch). The routed repair of the top (``top_eco.tcl``) now follows each of
its hold rounds with ``flow/scripts/port_hold_pads.tcl``, which puts delay
cells on such a path at the input pin nearest the endpoint whose setup slack
pays for them. On that database it put 39 cells on 47 port endpoints and
left 12 (worst hold -49.0 to -30.2 ps); the 12 are the result ports'
``resN_ready`` paths into ``taken``, ``queue_valid``, ``wait_valid`` and
``read_pointer``, whose setup slack is smaller than the delay that they
need at FF. Two faults of the first version were found on that database and
mended: ``insert_buffer`` crashed in the detailed placer (``Opendp
pointOffMacro``) where that placer had not yet run in the session, so the
cells are made in the database; and a cell put on a port's own net made
hold 81 ps worse in the estimate, because the net loses its parasitics when
it loses a pin, so pins on a port's net are left out.

For the ``resN_ready`` class the cause is the budget and the OCV, not the
path. Read on the copy trial's tree-stage database (placement estimate, SS,
a scratch script in the flow's environment): the port budget counts from
the register nearest the mean clock arrival, which the SDC picks when it is
read (here ``u_stage_west.u_stream0.g_group[1].value[15]``), reached at
747.0 ps on the early path; ``u_collector.u_port0.taken`` is reached at
868.1 ps on the late path. About 80 ps of the 121 ps is the 5% OCV of the
two clock paths, with no reconvergence credit between a reference pin and a
capture register, and about 40 ps is skew. With 8 ps of uncertainty and
4.4 ps of hold time the port's 76 ps through a buffer and the AND3 leave
-57.3 ps. Padding needs about as much delay again at SS as it gains at FF,
and the ports' budget of 65% of the period outside leaves about 83 ps of
setup there, so the pads take this class only part of the way. Not worked
on further.

Enable cone trials
~~~~~~~~~~~~~~~~~~

Two placement trials on the slot gate enables, each in a worktree of
7665ae8 with a trial build folder beside the run (placement read by a
scratch script with the placement estimate and the flow's clock wire
setting, ideal clock, SS):

.. list-table::
   :header-rows: 1

   * - trial
     - slot gate enable, latest arrival from the distributor's reset copy
     - placement setup, TNS
   * - the flow's own placement (this day's run)
     - 806.6 ps, +11.4 ps of slack; the path runs to the OR3 at x = 69.2 um
       and back
     - -3.6 ps, -19.5 ps
   * - the control unit in a box of its own west of the centre box
       (global placement again, 6 threads)
     - 800.3 ps: the OR3 stayed where global placement put it
     - -290.2 ps, -4,177.1 ps at ``u_control.flush_tracking``; rejected
   * - the unnamed cells of each slot gate's enable cone, six levels back,
       moved to the mean of the gates that they feed after the unit boxes
       (41 cells, applied to the flow's global placement, 2 threads)
     - 540.7 ps, +279.2 ps of slack; the OR3 at x = 317.8 um
     - -21.9 ps, -187.1 ps: the bus-interface crossing into
       ``u_control.flush_tracking`` (bound to one clk period) runs through
       cells of the cone and is now 21.9 ps over its bound; -3.4 ps in the
       clk group
   * - as the row before, with a copy of each cone cell that also feeds
       other logic (43 cells moved, 21 of them copies; 2 threads); this is
       ``flow/scripts/top_enable_cone.tcl``
     - 537.3 ps, +281.7 ps of slack; the copy of the OR3 beside the gates,
       the OR3 itself with the control unit
     - -12.0 ps, -34.3 ps; -1.7 ps at ``u_control.flush_tracking`` in the
       clk group

The first and the last of the cone trials went on through the tree stage
(2 threads; the repair's own figures):

.. list-table::
   :header-rows: 1

   * - build
     - setup after the tree stage's repair
     - hold after it
   * - the flow's own (fifteenth day, 8 threads)
     - -93.1 ps on 657 endpoints, EnTNS -19,812.6 ps, the slot gate
       copies' enables
     - -43.2 ps after 325 buffers
   * - cone cells moved, no copies
     - -56.5 ps on 46 endpoints, EnTNS -1,394.4 ps, the crossing into
       ``u_control.flush_tracking``
     - -47.3 ps after 527 buffers
   * - cone cells moved, shared ones copied
     - -57.5 ps on 25 endpoints, EnTNS -784.3 ps, ``smp0_data`` into
       ``u_distributor.fresh0_key[0]``
     - -54.2 ps after 172 buffers, ``u_collector.u_port0.taken``

The copies went into the flow (commit 2afd453), and the flow's own top ran
again from its global placement at 20:07 UTC (``make top-final``, 8 threads);
the trial's global route was not run, since the flow's build runs the same
change. That build (``placed_report.txt``, the stage logs): global placement
1,456 s, placement 877 s, 60,392 cells (10,587 um2), 70.3% of the core,
SLVT 4.3%, setup -12.0 ps and TNS -34.3 ps at SS, hold -40.6 ps at FF
(ideal clock); tree stage 1,164 s, the trim levelling the clk groups at
839.6 to 878.8 ps and the partitions' registers at 852.8 ps, its repair
ending at the trial's figures: setup -57.5 ps on 25 endpoints and hold
-54.2 ps after 172 buffers. Its global route (4,265 s,
``runs/excerpts/dsu_top_grt_day16.txt``): the slew repair found 882 misses
and put 1,326 buffers in 880 nets; the setup repair went from 452 failing
endpoints to -39.5 ps on 72 (EnTNS -745.0 ps), against -108.4 ps on 556 on
7665ae8; the hold repair put in 18 buffers and left -42.7 ps (TNS -142.2
ps) at ``u_collector.u_port0.taken``; overflow 190 (M6 147, M4 29, M3 8,
M2 6), 3,204,120 um, 71% of the core.

Read on its ``5_1_grt.odb`` by a scratch script in the flow's environment
(``estimate_parasitics -global_routing``, worst path of each endpoint),
the failing endpoints by class:

.. list-table::
   :header-rows: 1

   * - class
     - worst (ps)
     - endpoints
   * - ``smpN_data`` into the distributor's entry blocks
     - -36.6
     - 9
   * - ``resN_ready`` into the result ports' output clock gates, their
       copies, ``queue_valid``, ``write_pointer``, ``read_pointer``,
       ``output_valid`` and ``wait_valid``
     - -34.9
     - 22
   * - ``smpN_data`` into ``u_distributor.freshN_key`` and the entries'
       targets
     - -31.7
     - 6
   * - distributor streams to the partitions' ``blkN_data`` pins
     - -10.6
     - 25
   * - the link's evict pin registers to ``l2_evict_data``, its fill spine
       to the partitions' ``fill_data``
     - -9.6
     - 10
   * - three other register-to-register classes of one or two endpoints,
       among them one slot gate copy's enable (-2.2)
     - -6.8
     - 4

Nine lockup latch inputs stand at 0.0 ps in the same list (the latch
borrows); the script counts them among its 85.

The slot gate class is down to one endpoint. What is left is mostly the
ports' own budgets (``smpN_data`` 409 ps and ``resN_ready`` 591 ps
outside) against the path from the pin to the first register or gate.

Its detailed route started at 22:18 UTC on 14 threads. The first iteration
left 50,107 violations in 28 min 21 s (peak 25.6 GB), much as on 7665ae8
(shorts 12,169, end-of-line keep-out 15,202, 7,485 of them on M2); the
second left 10,929 in 39 min 41 s (peak 27.4 GB), and the landing stops
the run in its third. The global route's stamp
stays in the build folder, so the next ``make top-final`` starts at
detailed route.

Fifteenth day: the top on views with an input slew limit (trial)
----------------------------------------------------------------

The machine was new and ``build/`` empty, so the partition was built again
from synthesis (``make partition-final``, 8 threads, from 12:27 UTC). Beside
it, a trial build folder took the partition's views from that build's tree
stage (``ABSTRACT_SOURCE=4_cts``), written by the changed
``write_abstract.tcl``, and ran the top from synthesis through global route
(``make top-grt FLOW_BUILD=... TOP_EARLY=1 NUM_CORES=6``, 6 threads, from
12:49 UTC). The first view run stopped on the script's own check of the
model's time unit, which read the writer's spacing wrongly; with that
mended, each view carries 320 ps as ``max_transition`` on its 1,525 input
pins, the clock among them, and on its 7 input buses.

.. list-table::
   :header-rows: 1

   * - figure
     - fifteenth-day trial (views with the limit, tree-stage views)
     - thirteenth day (routed partition's views, no limit)
   * - stage times
     - floorplan 154 s, global placement 869 s, placement 914 s, tree
       1,135 s, global route 4,583 s (6 threads)
     - floorplan 117 s, global placement 1,274 s, placement 841 s, tree
       1,080 s, global route 3,985 s (8 threads)
   * - placement (``placed_report.txt``)
     - 60,455 cells (10,590 um2), 70.3% of the core; setup -6.3 ps, TNS
       -37.6 ps at SS; hold -43.2 ps at FF (ideal clock)
     - 55,949 cells (9,877 um2); setup -4.4 ps, TNS -37.1 ps; hold
       -40.4 ps
   * - tree stage, after its repair (the repair's own figures)
     - setup -142.7 ps on 880 endpoints; hold -51.9 ps on
       ``u_collector.u_port0.taken`` after 1,434 buffers
     - -151.1 ps on 637 endpoints; -53.4 ps after 1,105 buffers
   * - global route: slew repair
     - 945 slew misses, 1,403 buffers in 941 nets
     - 988 misses, 716 buffers
   * - global route: overflow
     - 202 (M6 159, M4 31, M3 8, M2 4), 3,186,073 um
     - 163 (M6 125, M4 31, M3 6, M5 1), 3,100,192 um
   * - global route: after its repair
     - setup -87.6 ps on 497 endpoints, the slot clock gate copies'
       enables; hold -43.7 ps on ``u_collector.u_port0.taken``
     - setup -124.8 ps on 571 endpoints, ``u_stage_west.bist_write`` to
       ``u_part4``; hold -42.8 ps on the same register

Read on the trial's ``5_1_grt.odb`` by a scratch script in the flow's
environment (``estimate_parasitics -global_routing``, SS): 4 partition input
pins over 320 ps (worst ``u_part5/blk1_data[39]``, 410.6 ps) and 3 other
pins, against the fourteenth day's 929.7 ps at ``u_part4/mbist_cmd_write``;
no MBIST path is among the five worst of any group. The five worst
endpoints of the ``clk`` group are all enables of the slot clock gate
copies, worst -88.8 ps at
``u_distributor.gen_slot[6].u_slot.g_group[1].u_icg.u_cell_local4``: the
path starts at the distributor's reset copy
(``u_reset.gen_unit_stage[3].u_stage.u_cell``, clock at 819.3 ps), takes
673 ps after its output through buffers on long wires and the enable's
OR and NAND terms, and meets a gate whose clock arrives at 655.5 ps after the edge,
164 ps before the register's, with 71.9 ps of setup on the ICGx5 cell. The
enable is ``~rst_n | (commit_valid & (commit_slot == g))``, so the unit's
reset reaches every copy of all eight slot gates. Synthesis merged the
reset term with the commit request's terms (``u_control.u_request_sync``,
``u_ahb.u_acknowledge_sync``) in an OR3 that the unit boxes place with the
control logic at x = 72.8 um, so the reset runs west from the distributor's
reset copy (its first buffer at x = 549.1 um) through three BUFx12f at about
50 ps each and then back east to the enable's OR5 at x = 315.0 um, beside
the slot gate copies (x = 320 to 343 um). Neither this class nor the
hold at ``u_collector.u_port0.taken`` has been worked on. That hold path
(``res0_ready``, BUFx6f, BUFx2, AND3 to ``D``) misses by 43.7 ps at SS on
the trial's database: its input budget counts from a register's clock pin,
reached at 695.9 ps on the early path, while the capture clock arrives at
796.9 ps on the late path, and the report takes back no reconvergence
credit between them, so the ±5% derates of the two clock paths stand
against the check. The same endpoint has +76.9 ps of setup, so 44 ps of
delay on the port's branch would meet both; the repair at global route
inserted 202 hold buffers elsewhere and left this endpoint where it was.

The views differ from the thirteenth day's, so the top's stages from the
floorplan on run again in the flow's own build on this day's routed
partition (``make top-final`` after ``make partition-abstract``, 8 threads,
from 15:46 UTC). Its placement (``placed_report.txt``, picture
``dsu_top_placed_day15.png``, the flow's picture resized): floorplan 131 s,
global placement 1,268 s, placement 846 s; 60,365 cells (10,586 um2),
70.3% of the core, SLVT 4.3%; setup -3.6 ps, TNS -19.5 ps at SS and hold
-40.8 ps at FF on an ideal clock. Its tree stage (1,443 s, beside the
partition's sign-off run and a CI rehearsal): the latency trim levelled the
clk groups at 840.0 to 862.8 ps and the partitions' registers at 852.8 ps;
the repair after it ended at setup -93.1 ps on 657 endpoints (worst at
``u_distributor.gen_slot[6].u_slot.g_group[0].u_icg.u_cell_local2``'s
enable; StTNS -33,280.5 ps) and hold -43.2 ps on
``u_collector.u_port1.taken`` after 325 buffers, against -151.1 ps on 637
endpoints and -53.4 ps after 1,105 buffers on the thirteenth day. Its
global route started at about 16:47 UTC; its slew repair took 1,994 s, and
its setup repair had reached pass 400 at -114.1 ps on 790 endpoints (the
slot clock gate copies' enables) when the work landed, which stopped the
run. The tree stage's database and stamp stay in the build folder, so the
next ``make top-final`` starts at global route.

Fourteenth day: slews at the partition inputs
---------------------------------------------

Read on the thirteenth day's global-route database (``5_1_grt.odb``) by a
scratch script outside the flow, in the flow's environment on one thread,
with the parasitics estimated from the global routes
(``estimate_parasitics -global_routing``), at SS:

.. list-table::
   :header-rows: 1

   * - path
     - slack
     - cause
   * - ``u_stage_west.bist_write`` to ``u_part4/mbist_cmd_write``
     - -125.0 ps
     - a BUFx5 (fanout 2, 59.6 fF) drives 200 um of unbuffered wire, 308 ps
       of wire delay and 929.7 ps of slew at the pin, where the partition's
       slow view asks 192.3 ps of setup
   * - ``u_stage_west.bist_address[4]`` to ``u_part4``
     - -122.6 ps
     - the same net class
   * - ``u_reset.gen_unit_stage[3].u_stage.u_cell`` to the slot clock gate
       copy ``u_cell_local4``
     - -119.2 ps
     - not read further

Cause of the first two: the partition's Liberty views carried no
``max_transition`` on their pins and no ``default_max_transition``, and the
library default applies to outputs only in OpenSTA, so the repair at each
stage of the top's flow saw no slew limit at any partition input, while
sign-off reads the design flat and holds the partition's first cells to the
kit's 320 ps. Hold at FF on the same database: ``res1_ready`` to
``u_collector.u_port1.taken`` -29.9 ps and ``res0_ready`` to
``u_port0.wait_valid`` -5.2 ps, beside ``u_port0.taken`` at -42.8 ps.

The views now give every input pin the kit's ``default_max_transition``
(320 ps) as its ``max_transition`` (``flow/scripts/write_abstract.tcl``), so
the top's repair buffers these nets from placement on. The change alters the
views and so restarts the top from its floorplan. The detailed route of the
fourteenth day (started again at detailed routing on 14 threads) and the
slew count at the partition inputs were stopped by a restart of the machine
before they ended; no figure of either is recorded.

Thirteenth day: the flow's own top on the routed partition's views
-------------------------------------------------------------------

``make top-grt`` (8 threads, from 08:40 UTC; placement in the top placement
record) on the views of the thirteenth day's partition, whose sign-off
passes. The flow is trial B's.

.. list-table::
   :header-rows: 1

   * - stage
     - thirteenth day
     - twelfth day, trial B (tree-stage partition views)
   * - tree stage, after its repair
     - 1,080 s; setup -151.1 ps on 637 endpoints, the worst at the enables
       of the slot clock gates' local copies; hold -53.4 ps on
       ``u_collector.u_port0.taken`` after 1,105 buffers
     - 1,069 s; -74.6 ps on 412 endpoints, hold -55.9 ps after 554 buffers
   * - global route
     - overflow 163 (M6 125, M4 31, M3 6, M5 1), 3,100,192 um; 988 slew
       misses, 716 buffers and 237 resized cells (1,115 s)
     - overflow 141, 3,107,995 um; 987 slew misses, 787 buffers

The tree stage's worst path is a clock crossing: ``u_ahb.request_offset[0]``
(``hclk``) to the enable of ``u_distributor.gen_slot[6]``'s clock gate copy
``u_cell_local6``, 931 ps against the crossing's bound of one core period
(909 ps, ``-ignore_clock_latency``), with a slew of 685 ps at the enable.
The tree stage repairs no slew; the repair at global route does.

The stage passed in 3,985 s (B's took 1,924 s). Its setup repair spent most
of the difference on the worst endpoint, where it moved nothing for about a
thousand passes, and ended at -124.8 ps on 571 endpoints; the hold repair
ended at -42.8 ps on ``u_collector.u_port0.taken`` from ``res0_ready``. The
stage's report (``5_global_route.rpt``) names the worst setup path:
``u_stage_west.bist_write`` to ``u_part4``'s ``mbist_cmd_write`` pin,
-125.0 ps, where B's was the reset copy into a slot clock gate. The west
stage stands at x = 180 to 240 um and the partition's test pins at its west
short edge, near x = 10 um, and the partition's slow view asks 158 to 215
ps of hold on its MBIST inputs (``mbist_active``: setup -85.6 to -124.6 ps,
hold 157.8 to 214.6 ps across the table), so hold buffers and the 200 um to
the pin share one cycle. Neither class has been worked on.

The stage wrote ``5_1_grt.odb`` and its stamp, so the next run of ``make
top-final`` on this build folder starts at detailed routing. Detailed routing
started at 10:42 UTC on 14 threads (``make top-route``). Its first iteration
left 48,137 violations in 22 min 29 s, 24.6 GB at peak (16,221, 17,546,
30,145 and 36,335 at 20%, 30%, 60% and 80% of its workers), against B's
49,467 in 39 minutes on 10 threads; shorts and end-of-line keep-outs on M2
to M4 lead again (M2 4,203 shorts and 6,864 keep-outs, M4 3,444 and 4,006).
The second iteration had reached 10% of its workers (47,391) when the work
landed, which stopped the run.

Twelfth day
-----------

The global-route hook is back on the flow's M2 to M7 for signals (clock nets
on M4 to M7, reserves M2 0.20 and M3 to M7 0.10), since the top's signals
must stay below M8. Trial B of the top placement record (unit boxes spread in
columns, sample slices in bands; repaired RTL of eddd2dd; partition views
from the partition's tree stage) went on to the tree stage, global route and
the first two detailed-route iterations in its trial build folder, on 7
threads for the stages and 10 for the router, beside the partition's flow.

.. list-table::
   :header-rows: 1

   * - stage
     - twelfth day, trial B
     - tenth day (RTL a8e6c44, boxes ranked in x and y)
   * - tree stage, after its repair
     - setup -74.6 ps on 412 endpoints (a slot clock gate's enable), hold
       -55.9 ps on ``u_collector.u_port0.taken`` after 554 buffers; 1,069 s
     - -76.7 ps on 295 endpoints, hold -59.7 ps (trial with local gate
       copies and entry loads)
   * - global route
     - overflow 141 (M6 116, M4 18), 3,107,995 um; 987 slew misses, 787
       buffers; setup -200.5 ps to -130.0 ps on 398 endpoints (repair's
       figures, worst the enable of ``gen_slot[7]``'s clock gate); hold -43.0
       ps on ``u_port0.taken`` after 243 buffers; 1,924 s
     - overflow 164 to 169, 3,000,981 to 3,065,559 um; setup -111.2 to
       -111.5 ps
   * - first detailed-route iteration
     - 49,467 violations in 39 min 6 s on 10 threads, 23.2 GB peak
     - 60,914 in 52 minutes on 14 threads, 25.0 GB

B's first iteration, by type and layer as the router printed it:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0   1443      0   1116      0    254      0     76      0
   EOL                  0   1577      0   1062      0    679      0     89      0     17      0      5
   Metal Spacing       39   1086      0   2614      0   3296      0    278      0    169      0     31
   Recheck             24   3097      0   2335      0   1285      0    531      0    197      0     15
   Rect Only            0      0      0      0      0    704      0    153      0      0      0      0
   Short                0   4350    357   2595     52   3324    133    660     64    772     23     53
   eolKeepOut           0   7086      0   3419      0   3774      0    543      0     75      0     15

Along the first iteration, at the same shares of its workers:

.. list-table::
   :header-rows: 1

   * - run
     - 20% / 30% / 60% / 80%
     - end
   * - tenth day
     - 19,546 / 20,701 / 36,503 / 45,316
     - 60,914
   * - twelfth day, B
     - 15,453 / 16,684 / 30,987 / 37,580
     - 49,467

Spreading the boxes cut the first iteration's violations by a fifth and its
time per thread by about half, but the route still starts from about 50,000
violations, three times the partition's first iteration for six times its
cells. Setup after the repair at global route is 19 ps worse than the tenth
day's: its worst path runs from the reset pipeline's copy
``u_reset.gen_unit_stage[3].u_stage.u_cell`` to the enable of ``gen_slot[7]``'s
clock gate (-130.0 ps), where the tenth day's was the slot lookup into the
stream register. Why the repair left it there was not read.

The second iteration was stopped at 10% of its workers (48,464 violations
after 13 minutes), to give the machine to the partition's flow. The first
iteration was then run again alone on 7 threads (``-droute_end_iter 0``), to
write its marker report; it repeated 49,467 at the same shares of its
workers. The report holds 42,801 markers (the router writes at most 10,000
of a type, which cut shorts and end-of-line keep-outs), read by a scratch
script:

.. list-table::
   :header-rows: 1

   * - where
     - markers of 42,801
   * - x = 300 to 600 um (the centre box spans 314 to 574 um)
     - 31,652: 8,164 at x = 300 to 350, 6,894 at 350 to 400, 4,438, 3,897,
       5,620 and 2,639 in the next four 50 um steps
   * - the spine's north 20 um, middle 50 um and south 20 um
     - 8,912, 26,240 and 6,648
   * - over the partitions
     - 1,001
   * - by layer
     - M2 14,386, M4 11,385, M3 10,382, the rest under 2,000 each

Spread in columns, the centre box no longer piles its violations into the
north strip, but three quarters of them still lie in the box, most at its
west edge, where the west half's buses and the first channel's sample bits
enter it. The box holds about 25,500 cells in 260 x 90 um, and every spine
bus passes through it. Less wiring into the box, or more room for it, is the
next step; neither has been tried.

The top's floorplan check (``scripts/check_floorplan.tcl``, which ``make
check-floorplan-top`` now runs on the global-route database) was run on B's
``5_1_grt.odb``. It failed four items: it still held the sample and L2 pins
to the plan's span over the two middle partitions on M7, where the
specification's Floorplan section has had them in the three middle channels
on M3, M5 and M7 since the first day. The check now holds them to the
channels: 48 passed on B's database. On a copy with ``smp0_data[0]`` moved
to x = 100 um and signals set to M2 to M8 it fails two items,
``MAX_ROUTING_LAYER in the database is M8, the target is M7`` and ``sample
pins: 1 outside 219.7-668.9 um``.

Eleventh day
------------

The tenth day's first detailed-route iteration (60,914 violations, 52
minutes on 14 threads, shorts and end-of-line keep-outs on M2 to M4) made the
top's route longer than a session. The trials below asked whether the
spine's horizontal capacity was the cause. Each ran a scratch script outside
the flow on a copy of the tenth day's trial global-route database (RTL and
flow of f8c63c0, repair done, 295 hold buffers), so the cells are the same in
every row: global route only, then hold by class at FF from the global
routes, and for two of them the first detailed-route iteration.

.. list-table::
   :header-rows: 1

   * - trial
     - layers and reserves
     - global route
     - hold at FF after it
   * - flow of the tenth day
     - signals M2 to M7, clocks M4 to M7; M2 0.20, M3 to M7 0.10
     - overflow 164 (stage's own route); M2 demand 1,179,181
     - 43 endpoints, -48.7 ps (``u_port0.taken`` from ``res0_ready``)
   * - A
     - signals M2 to M8, clocks M2 to M7; M2 0.45, M3 0.30, M4 to M8 0.10
       set before the layers
     - overflow 0, 20 min 46 s; M2 805,846; M8 332,790 of 3,560,819
     - not read
   * - B
     - as A, with M8 0.65 set before the layers
     - the same figures as A: the reserve set on M8 before it was a routing
       layer was dropped, so A and B routed M8 as if it had no straps
     -
   * - C
     - signals M2 to M8, clocks M2 to M7; M2 0.20, M3 to M7 0.10, M8 0.65
       set after the layers
     - overflow 0, 26 min 15 s; M8 78,529 of 1,027,850
     - 1,934 endpoints, -142.8 ps
   * - D
     - as C, clocks M4 to M7 (the platform's)
     - overflow 0, 24 min 8 s; M8 80,417; setup -75.7 ps on 267 endpoints
     - 60 endpoints, -47.7 ps

The clock layers explain the hold misses of A and C: with the clock nets
allowed on M2 and M3, misses appeared from the partitions' outputs and the
input ports into the spine's registers and between spine registers
(1,506 endpoints in A's settings, -113.0 ps at a partition scan lockup,
-89.5 ps into ``u_link.u_west_end``). Which clock arrivals moved was not
read. The tenth day's M8 trial, clocks on M4 to M7 with M8's reserve
dropped, had stopped on GRT-0183; D, with the reserve in force, did not.

First detailed-route iteration, 14 threads for C, against the tenth day's
run (a8e6c44 RTL, its own global route with 169 of overflow). A's ran on 4
threads beside other work and was stopped at 30%:

.. list-table::
   :header-rows: 1

   * - run
     - violations at 20% / 30% / 60% / 80% of the workers
     - at the end
     - time
   * - tenth day
     - 19,546 / 20,701 / 36,503 / 45,316
     - 60,914
     - 52 min, 25.0 GB
   * - A
     - 28,259 / 29,358 / - / -
     - stopped
     - -
   * - C
     - 18,455 / 19,502 / 35,119 / 45,357
     - 60,149 (M2 5,571 shorts and 8,091 keep-outs, M4 3,374 and 4,947; on
       M8 880 shorts and 627 minimum steps); 31,349 um on M8
     - 54 min 16 s, 27.5 GB

M8 takes little (31 mm of 2.85 m) and the first iteration's violations stay
where they were, on M2 to M4, so the spine's horizontal capacity is not what
slows the route. Cell density does not explain it either: in 30 x 10 um
windows of the placed database, no spine window holds more than 70% cell area,
and most hold less than 30%; of the 705 windows of 10 x 10 um that hold cells,
three hold more than 70% (84% at most) and 402 less than 10%. D's settings are
now the flow's (``top_pre_global_route.tcl``), since they leave no overflow
and no more hold misses than before; A's reserve on M2 and M3 is not, since
its clock layers kept the stage's hold repair going past 45 minutes.

C's run went on into a second iteration, since the router counts
``-droute_end_iter 1`` from its first: 24,121 violations after it, in 62
minutes (the tenth day's run: 22,304 in 84 minutes), 30.1 GB at peak. Its
marker report (``drc_iter0.rpt`` of the scratch run, read by a scratch
script) shows where the route struggles:

.. list-table::
   :header-rows: 1

   * - where
     - markers of 24,121
   * - x = 300 to 600 um (the centre box spans 314 to 574 um)
     - 22,024, of which 10,685 at x = 350 to 400 um
   * - the spine's north 20 um (y = 178 to 198 um)
     - 11,923
   * - elsewhere in the spine, and outside it
     - the rest; 315 outside the spine

The markers name signal nets 41,615 times and the supply nets 3,175 times.
In the placed database, the window x = 340 to 410 um, y = 175 to 199 um
holds about 3,900 cells (730 um2, 43% of the window): 655 cells of the
distributor's entries, 316 of its stream registers, 264 of the L2 link's, 325 input buffers of
the ports, 937 placement buffers and 1,150 unnamed gates. The sample pins
(896) enter at the north edge between x = 222.5 and 668.9 um, through the
10 um channels between the north partitions, so the buses to the entries
turn at the spine's north edge into this corner of the box. The crowding is
local, where the sample buses meet the entries; neither the spine's overall
capacity nor its average density sets the route's length. Spreading the
entries and the ports' input buffers, or the sample pins, is the next step;
none of it has been tried.

A flow run with A's settings (``make top-route``, 11:18 UTC) ended its global
route with no overflow and 2,958,120 um of wire, fixed 697 slew misses with
357 buffers, and took setup from -240.9 ps to -105.6 ps (391 endpoints, the
worst at ``u_port0.read_pointer`` from ``res0_ready``); its hold repair met
1,933 endpoints, left the worst at -85.7 ps on ``u_link.u_east_end`` after
910 passes, and was stopped.

``make top-grt`` with D's settings (flow of f53265f, 8 threads, from the
tenth day's trial tree-stage database, which ``build/flow/dsu_top`` now
holds) passed in 4,560 s (``5_1_grt.log``):

.. list-table::
   :header-rows: 1

   * - figure
     - tenth day's trial (flow of f8c63c0)
     - eleventh day (flow of f53265f)
   * - overflow
     - 164
     - 0
   * - wire
     - 3,065,559 um
     - 2,980,624 um (80,014 of demand on M8)
   * - slew repair
     - 1,042 misses, 766 buffers
     - 864 misses, 555 buffers
   * - setup repair (repair's figures)
     - -289.3 ps to -111.2 ps, 245 endpoints
     - -212.0 ps to -86.5 ps, 263 endpoints
   * - worst setup in the stage's report
     - -112.9 ps, slot lookup into ``u_stream0``
     - -91.3 ps, ``smp0_data[183]`` into an entry's block register
   * - hold after repair
     - -49.3 ps on ``u_port0.taken``
     - -27.5 ps on ``u_port1.taken`` (from ``res1_ready``)

Detailed routing of it has not run yet.

Tenth day
---------

``make top-final`` again on the ninth day's tree-stage database (a8e6c44 RTL,
8 threads for the stage), from 04:53 UTC, on the flow of 931d083. Global
route repeated the ninth day's figures: pin access 601 s, the route 1,785 s
with 169 of overflow (M6 and M4) and 3,000,981 um of wire, the clock rule
dropped on the same three nets (GRT-0273). Its repair fixed 981 slew misses
with 728 buffers and 274 resized cells (1,403 s), and the setup and hold
repair (706 s) took the worst setup from -262.1 ps (457 endpoints, the worst
at partition 4's BIST address input) to -111.5 ps (310 endpoints, the enables
of the distributor entries' clock gates), and hold to -35.5 ps on
``u_collector.u_port1.taken`` with 247 buffers.

The stage then stopped on EST-0005 ("Run global_route before estimating
parasitics") at 06:11 UTC, after 78 minutes, in the parasitics estimate that
follows the flow's antenna repair. The kit has no antenna diode cell, so the
repair inserts nothing (GRT-0246). As read in the router's source, a router
with overflow reports its routes only while its overflow tolerance is set,
and the antenna repair command sets that tolerance from its own flags, of
which it was given none; the same estimate after the earlier incremental
routes, which carried the flag, had passed. The top's global route now
skips the antenna repair (``SKIP_ANTENNA_REPAIR``; antennas are judged at
sign-off), and the tolerance is one script, ``allow_congestion.tcl``, which
the top's routed-database repair sources too. The stage started again at
06:24 UTC and passed in 4,072 s with the same figures up to its hold repair,
and the parasitics estimate after the last incremental route found the
routes (``5_1_grt.log``). Detailed routing started at 07:31 UTC on 14
threads.

Detailed routing (``5_2_route.log``), one line per iteration as the router
printed it:

.. list-table::
   :header-rows: 1

   * - iteration
     - violations at its end
     - time
     - memory
   * - 0
     - 60,914 (52,127 in the workers; shorts and end-of-line keep-outs on
       M2 to M4 the most: M2 5,066 shorts and 7,917 keep-outs, M4 4,157 and
       5,930)
     - 52 minutes, 10 h of CPU
     - 25.0 GB at peak
   * - 1
     - 22,304
     - 84 minutes, 17 h of CPU
     - 27.3 GB at peak

The second iteration had started when the session's work landed, which
stopped the run. The partition's route went from 20,321 violations after its
first iteration and 3,420 after its second to none after its sixth, in
3 h 10 min on 8 threads; at the top's pace, about 1.5 hours an iteration,
its route needs more than a session. Where the markers lie was not read. The
spine's horizontal layers (M2, M4, M6) carry about 3,000 crossing nets with
the track reserve cut to a tenth, while M7 carries 3% of its resources and
M8 is closed to signals. A global route with M8 open (``set_routing_layers
-signal M2-M8``, the trial's tree-stage database, a scratch script) stopped
on GRT-0183, a heap underflow in 3D maze routing, in its second round of
extra iterations; it was not pursued.

The trial with local gate copies and the distributor's entry loads
(``runs/top_clock_tree.rst``, tenth day) went on to global route in its own
folder (``make top-grt``, 8 threads, flow of f8c63c0): overflow 164 (M6 134,
M4 16, M3 9, M2 5) and 3,065,559 um of wire after five extra iterations;
repair fixed 1,042 slew misses with 766 buffers (1,431 s); setup went from
-289.3 ps (527 endpoints, partition 4's BIST address input) to -111.2 ps on
245 endpoints, the worst at ``u_distributor.u_stream0`` from the slot
lookup's key registers; hold ended at -49.3 ps on ``u_port0.taken`` after 295
buffers (849 s for setup and hold).

Ninth day
---------

``make top-final`` on the present RTL (a8e6c44) with the boxes of 76e1b3a,
threads pinned at 8, from global placement at 00:20 UTC, with the final
partition views of the eighth day (``runs/top_place.rst``, ninth day). The
tree stage (1,613 s) left setup at -94.6 ps after its repair (235 endpoints,
the enables of the distributor entries' clock gates) and hold at -67.7 ps on
``u_port1.taken`` after 1,370 hold buffers (RSZ-0064).

Global route ran three times on that tree-stage database:

.. list-table::
   :header-rows: 1

   * - global route
     - after 5 extra iterations
     - after 10
     - outcome
   * - the platform's reduction of a quarter on every layer (01:40 UTC)
     - 4,252 gcells, overflow 6,246
     - not reached
     - stopped at 02:07 in iteration 7, about 5 minutes an iteration
   * - M2 a fifth, M3 to M7 a tenth (``top_pre_global_route.tcl``, 02:07 UTC)
     - 98 gcells, overflow 516
     - 24 gcells, overflow 828
     - stopped at 02:43 in iteration 14, about 2.5 minutes an iteration
   * - the same, five extra iterations, the rest left to detailed routing
       (02:44 UTC)
     - overflow 169 (M6 144, M4 22, M3 2, M5 1), 3.00 m of wire
     - not run
     - done in 1,188 s; the router dropped the clock rule of three clock
       nets to ease congestion (GRT-0273), among them the partition clock
       net above

The third run's repair at global route then fixed 981 slew misses with 728
buffers (1,160 s), and the flow's incremental route after it, which passes no
``-allow_congestion``, stopped the stage on GRT-0116 with the same overflow.
``top_pre_global_route.tcl`` now adds the flag to every global route call of
the stage, and the stage started again at 03:32 UTC. It reached the same
169 of overflow, repaired slew (1,180 s), passed the incremental route (34 s),
and at 04:28 UTC, when these records were written, was in its setup repair:
457 failing endpoints, -111.5 ps on the enables of the distributor entries'
clock gates. Its stamp was not written; detailed routing did not start.

In the first, the overflow lay at x = 290 to 410 um across the spine's whole
height (y = 100 to 210 um), where about 3,000 nets cross (816 and 809 from the
distributor's two streams, 257 from the fill spine, 239 of partition 4's
evict data, 300 sample inputs): the spine's horizontal layers were full, and
no bus can leave it, since the partitions take M2 to M6 and M7 runs upright.
In the second, 808 of the 828 sat in four gcells of no capacity at the
corners of partition 1's and partition 5's edges by the spine (x = 229.1 to
230.3 um), each with usage 202 from a partition clock net
(``clk_part_23056462``) and a scan input; the other 20 gcells were one track
over.

Third day
---------

``make top-final`` from synthesis, 00:52 to 05:05 UTC, threads pinned at 8,
with the second day's routed partition and its views (the partition did not
change). Three changes since the second day's top, each from that top's
sign-off run:

- the grid of the grid trials (``runs/top_grid.rst``): M7 pairs every 3.6 um,
  M8 pairs every 10 um, three M9 straps under each bump, and the bumps' feed
  points regenerated from this floorplan (``make bump-sources``);
- ``hclk``'s tree delayed at its root to ``clk``'s register latency
  (``flow/scripts/top_clock_balance.tcl``), for the shift hold miss of 759 ps;
- repair at global route (slew margin 15 ps; setup repair on the worst tenth
  of the failing endpoints, no last-gasp pass), for 881 slew misses and the
  unrepaired broadcast wires.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figure
   * - synthesis, floorplan
     - 2.0 min
     - 38 vias between M7 and M6 not inserted at one M7 VSS strap that overlaps
       the west edge of ``u_part0`` and ``u_part4`` by 22 nm (PDN-0110)
   * - global placement, placement
     - 17.1 min
     - placed: setup -45.3 ps at SS, hold -42.3 ps at FF
   * - clock tree and repair
     - 15.0 min
     - ``hclk``: 10 cells of ``HB4xp67`` at its root took its registers from
       147.7 to 885.5 ps at SS against ``clk``'s 951.5 ps (the script's
       top-up stops half a first step short, and the first cell's step,
       153.9 ps, is about twice a later one's); 8,179 hold buffers, hold
       left (RSZ-0064)
   * - global route with repair
     - 77.8 min
     - repair_design: 907 slew misses, 783 buffers; setup repair on 465 of
       4,652 endpoints for 56 minutes, WNS -296 ps unchanged (broadcast to
       ``u_part0``); hold repair left -121 ps at
       ``u_distributor.gen_entry[2].u_block.value[171]/D``; no overflow
   * - detailed route
     - 122 min, 24.0 GB peak
     - 0 violations
   * - final report and GDS
     - 12.2 min
     -

From ``build/flow/dsu_top/final_report.txt`` (``excerpts/dsu_top_final_report.txt``):

.. code-block:: text

   cells 59415 (8819 um2), sequential 9064, scan flops 8746
   utilization 69.1% of the core (cells, taps and macros)
   Vt: SLVT 6310, LVT 26281, RVT 26824, SLVT 10.6% of cells
   func mode, setup slow: WNS -385.3 ps, TNS -632458.4 ps
   func mode, hold fast: WNS -98.0 ps, TNS -3914.7 ps

Against the second day's top: func setup -420.0 to -385.3 ps, func hold at FF
-130.3 to -98.0 ps with its TNS from -88,957 to -3,915 ps. The worst setup
paths still run from the distributor's stream registers to the partitions'
sample pins, and the tree still puts the spine's registers at about 950 ps
and the partitions' clock pins at 452 to 650 ps
(``excerpts/dsu_top_final_clock_skew.txt``). ``hclk``'s registers now span
708 to 845 ps. The sign-off run of this top is in ``signoff.rst``.

Second day
----------

``make top-final`` on the second day of layout, from synthesis, with the views
of that day's routed partition (partition routing record), threads pinned at
8, build folder started empty. One change since the first run: in the flow's
SDC, ``scan_en`` keeps its four core periods into ``hclk`` and ``tck`` flops
too. The crossing bound of one core period between ``clk`` and ``hclk`` had
taken those paths and held the broadcast to 455 ps, and the first run's
repair after the tree and at global route worked on nothing else (-706 ps at
``u_ahb.request_state[71]/SE``).

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figure
   * - synthesis, floorplan
     - 2.2 min
     -
   * - global placement, placement
     - 16.4 min
     - placed: setup -38.8 ps at SS, hold -43.6 ps at FF, global-route
       overflow 191 (top placement report)
   * - clock tree and repair
     - 14.9 min
     - setup left at -259 ps (2,046 endpoints, worst at
       ``u_collector.u_port0.u_output.u_icg`` ENA); 8,613 hold buffers, hold
       left at -50 ps (RSZ-0064)
   * - global route (repair skipped, as in the flow's makefile), detailed route
     - 116 min, 22.4 GB peak
     - no overflow, 31.4% of the resources; 0 router violations
   * - final report and GDS with the partition's GDS merged
     - 10.4 min
     -

Final database
~~~~~~~~~~~~~~

From ``build/flow/dsu_top/final_report.txt`` (extracted parasitics for each
corner, propagated clock, partitions by their routed views;
``excerpts/dsu_top_final_report.txt``):

.. code-block:: text

   cells 55369 (8266 um2), sequential 9064, scan flops 8746
   utilization 68.9% of the core (cells, taps and macros)
   Vt: SLVT 5866, LVT 26310, RVT 23193, SLVT 10.6% of cells
   func mode, setup slow: WNS -420.0 ps, TNS -605041.1 ps
   func mode, setup fast: WNS -104.5 ps
   func mode, hold slow: WNS -75.3 ps
   func mode, hold fast: WNS -130.3 ps, TNS -88957.0 ps

The worst setup paths run from the distributor's stream registers to the
partitions' sample pins (``excerpts/dsu_top_final_worst_path.txt``): the launch
clock arrives at 1,030 ps and the partition's clock pin at 484 ps, so the tree
takes 546 ps of the 420 ps miss, and the data crosses half the die through six
buffers in 772 ps. The tree reaches up to 1,200 ps at the spine's flops and
lockup latches and 493 ps at the partition pins
(``excerpts/dsu_top_final_clock_skew.txt``), where the partitions' own 336 ps
should have left about 336 ps between the two. The worst hold endpoints are
the distributor's block registers (-173 ps at FF over all modes;
``excerpts/dsu_top_final_hold_endpoints.txt``). The top's tree is the first
thing to mend; setup and hold closure at the top are far off.

First run
---------

The first run, on the first day of layout, with the partition's first views.

Clock tree
~~~~~~~~~~

The tree builder read the partition's insertion delay from its Liberty view
(330 ps at SS) and tapped the eight clock pins early. After the tree, setup
repair stopped at -706 ps on scan-enable paths
(``u_ahb.request_state[71]/SE``), and hold repair inserted 1,718 buffers and
left -26 ps (RSZ-0064).

Routing
~~~~~~~

Repair at global route worked on the same scan-enable paths: after an hour
it stood at -760 ps setup and TNS -213 ns (4,951 endpoints), so it was
stopped. The flow takes the top to detailed routing without that repair
(``top_route_settings`` in the flow's makefile).

.. list-table::
   :header-rows: 1

   * - step
     - figure
   * - global route
     - no overflow, 31.3% of the resources used
   * - detailed route
     - 0 violations, 107 minutes for the stage on 8 threads
   * - GDS
     - written, with the partition's GDS merged

Final database
~~~~~~~~~~~~~~

From ``build/flow/dsu_top/final_report.txt`` (extracted parasitics, propagated
clock, partitions by their routed views):

.. code-block:: text

   cells 53630 (8080 um2), sequential 9064, scan flops 8746
   utilization 68.9% of the core (cells, taps and macros)
   Vt: SLVT 4859, LVT 26685, RVT 22086, SLVT 9.1% of cells
   setup slow: WNS -689.4 ps, TNS -777500.9 ps
   hold fast: WNS -154.4 ps
   func mode, setup slow: WNS -481.3 ps, TNS -613963.5 ps
   func mode, hold fast: WNS -154.4 ps, TNS -69548.1 ps

The worst setup path in the flow's SDC starts at ``scan_en``, which the flow
leaves free and sign-off's modes hold by case analysis. In func mode the top
misses setup by 481 ps and hold by 154 ps. The causes were not analysed in this
run: the tree, the unrepaired global route and the spine's long broadcast
wires are all candidates. This is the first full pass and far from closure.

Not run on the routed top: ``signoff run`` in any mode, the shift IR variant,
flat timing, the scan shift and BIST simulations on the routed netlist, and
the level checks.

.. image:: dsu_top_routed.png
