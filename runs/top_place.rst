Top placement
=============

``make top-place`` synthesizes ``dsu_top`` with the partition as a hardened
macro (its LEF and one Liberty view per corner, each written in a session of
its own from the placed partition), places the eight copies (south row R0,
north row MX, 10 um channels), and places the spine logic. Timing is at SS
with scan flops, clock gates, 5% derates and 27 ps of setup uncertainty on an
ideal clock, with the partition timed by its Liberty view.

Thirteenth day: half density over the inner partitions' pins
-------------------------------------------------------------

Trial B's first detailed-route iteration (top route record) left 10,623 of
the 33,802 markers of its report in x = 320 to 380 um, over the spine's whole
height. Read from B's global-route guides (a scratch script), the spine's
horizontal layers there carry the most: 1,555 M2, 1,417 M4 and 939 M6 guides
cross x = 340 um, against 968, 1,128 and 748 at x = 300 um and 1,266, 1,212
and 758 at x = 440 um. The data pins of ``u_part1`` and ``u_part5`` lie at
x = 268 to 400 um and those of ``u_part2`` and ``u_part6`` at 488 to 620 um,
so the centre box's west and east thirds stand over them, and every wire of
those pins enters the spine there.

Trial C (``trial13`` worktree, not merged) placed the centre box's cells at
half the density over those pin ranges and the rest in the 88 um between
them, from B's floorplan and views, on 7 threads:

.. list-table::
   :header-rows: 1

   * - figure (placement report)
     - B
     - C
   * - setup at SS, ideal clock
     - -6.1 ps, TNS -82.2 ps
     - -4.3 ps, TNS -57.6 ps
   * - global route of the placement report
     - overflow 3,032 (M2 1,267, M4 1,032, M6 608), 3,126,535 um
     - overflow 3,520 (M2 1,454, M4 1,487, M6 514), 3,179,878 um
   * - its overflow by x, 40 um steps from 320 um (read from the map)
     - 1,233, 660, 11, 3, 147, 600
     - 1,129, 1,024, 125, 80, 377, 557

C moved the overflow towards the middle and added to it, so it was stopped
after placement. The demand at a cut follows the wires that cross it, and
packing the box's cells closer moves those wires without shortening them.
The flow keeps B's boxes.

Thirteenth day: the flow's own top on the routed partition's views
-------------------------------------------------------------------

``make top-grt`` (8 threads, 08:40 UTC) from the floorplan on the views that
the thirteenth day's partition build wrote, with B's boxes (the flow of
85b4473 and after); its placement report (``placed_report.txt``, picture
``dsu_top_placed_day13.png``, the flow's picture resized):

.. list-table::
   :header-rows: 1

   * - figure
     - thirteenth day
   * - stage times
     - floorplan 117 s, global placement 1,274 s, placement 841 s
   * - cells
     - 55,949 (9,877 um2), 13,176 sequential, 12,569 scan flops; SLVT 4.6%
   * - setup at SS, ideal clock
     - -4.4 ps, TNS -37.1 ps
   * - hold at FF, ideal clock
     - -40.4 ps
   * - global route of the placement report
     - overflow 3,221 (M2 1,304, M4 1,210, M6 623), 3,126,688 um

The figures stand within noise of trial B's, whose partition views came
from the tree stage.

Twelfth day: the unit boxes' spreading
--------------------------------------

Two trials from synthesis on the repaired top RTL (commit eddd2dd),
each in a trial build folder with the partition's views written from its
tree-stage database (``ABSTRACT_SOURCE=4_cts``, this day's partition run),
on 7 threads beside the partition's detailed route. A is the flow of
397a363; B changes only ``top_regions.tcl`` (``hotspot`` worktree, merged
with this record if adopted):

- each box ranks its cells in x, cuts the ranks into columns of about 10 um,
  and spreads each column's cells over the box's height by their rank in y,
  where A spread the x and y ranks independently;
- each 32-bit group of a sample input's slices (its pin buffers, two entry
  flops, the stream multiplexer and flop) is given its own band of the
  spine's height for the y ranking, the 28 bands interleaved;
- the logic that reads a unit's registers joins it at any depth, not eight
  levels only.

A's database read in 10 x 10 um bins showed why the centre box routed slowly.
Ranked in x and in y independently, the box kept global placement's pull of
the sample slices toward the north pins and of the collector and link
toward the south, so its cells lay on a diagonal band from the north-west to
the south-east corner, where the eleventh day's markers were:

.. list-table::
   :header-rows: 1

   * - figure (global placement with the unit boxes, ``3_3_place_gp.odb``)
     - A
     - B
   * - centre box bins of 10 x 10 um over 50% cell area
     - 24 of 234 (86% at most)
     - 3 (67% at most)
   * - centre box bins under 10%
     - 94
     - 22
   * - setup at SS after placement, ideal clock
     - -5.1 ps, TNS -62.0 ps
     - -6.1 ps, TNS -82.2 ps
   * - hold at FF after placement, ideal clock
     - -43.3 ps
     - -43.4 ps
   * - global route of the placement report (three extra iterations, the
       platform's reserves)
     - overflow 2,691 (M2 1,061, M4 1,154, M6 448), 2,930,486 um
     - overflow 3,032 (M2 1,267, M4 1,032, M6 608), 3,126,535 um

Both overflows lie mostly at x = 300 to 400 um in the spine's middle rows,
where the west half's buses and the first channel's sample bits enter the
centre box; B moved part of it to x = 500 to 550 um. B costs 7% more wire.
Its picture, ``dsu_top_centre_day12_trials.png``, shows A's centre (top) and
B's (bottom); ``dsu_top_placed_day12_trial.png`` is B's whole die. B went on
to the tree stage and global route (top route record).

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - spine
     - worst setup at SS
     - TNS
     - global-route overflow
   * - first placement
     - 65 um
     - -201.0 ps (``smp1_data[133]`` into the distributor)
     - -88.8 ns
     - not recorded
   * - pins and repair after detailed placement
     - 65 um
     - -1.6 ps
     - -2.3 ps
     - 132,956
   * - spine widened
     - 90 um
     - -19.0 ps (``res1_data[40]``)
     - -25.4 ps
     - 134,694
   * - pins spread over the middle partitions, channels blocked
     - 90 um
     - -22.0 ps
     - -109.5 ps
     - 187,555
   * - pins at the spine's ends
     - 90 um
     - -123 ps in repair (``u_part7/blk0_data[421]``), stopped
     - -104 ns
     - not reached
   * - pins in the three middle channels
     - 90 um
     - -33.9 ps
     - -188.4 ps
     - 135

The first placement drove the long wires from the sample pins with
minimum-size port buffers. Setup repair after detailed placement, and a
legalizer allowed to move repeaters off the partitions, took the worst path to
-1.6 ps. At 65 um the spine's horizontal layers (M2, M4, M6) were each over 50%
used, so the spine was widened to 90 um as the plan allows. Horizontal
overflow then fell to about 5,000 on M2 and 2,000 each on M4 and M6, with 66
left inside the spine itself.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             2613167       1049300           40.15%             6 /  0 / 4930
   M3             3313247       1085291           32.76%             0 /  6 / 54451
   M4             2518079        966006           38.36%             5 /  0 / 1825
   M5             2426480        713186           29.39%             0 /  3 / 53487
   M6             1549033        536663           34.65%             6 /  0 / 2030
   M7             1556624        125290            8.05%             0 /  3 / 17971
   Total         13976630       4475736           32.02%            17 / 12 / 134694

Diagnosis
---------

Almost all of the remaining overflow is vertical (M3, M5, M7) over the
partitions, on the ``smp*`` and ``l2_*`` nets that cross the north and south
partition rows to reach the spine. Above a partition only M7 is free, so any
sideways jog on the way down has nowhere to go, and repair buffers are pulled
into the 10 um channels between partitions. The next run places the sample and
L2 pins where each bus lands in the spine and blocks the channel rows outside
the spine from placement. Detailed routing of the top waits for that.

The top holds 30,957 cells after synthesis and 43,823 after placement, over
the 14,000 planned. The distributor (3,615 flops), collector (2,665) and link
(1,582) hold most of the flops, for the skid buffers, the slot registers, the
broadcast and spine registers and the collector buffers.

Pins and channels
-----------------

Spreading the sample and L2 pins evenly over the middle partitions, with the
channels outside the spine blocked, did not help: the overflow rose to
187,555, almost all vertical, over the partitions, on ``smp*`` and ``l2_*``
nets. The congestion report shows zero capacity there:

.. code-block:: text

   violation type: Vertical congestion
     srcs: net:smp1_data[347]
     comment: capacity:0 usage:1 overflow:1
     bbox = (548.9100, 227.4300) - (549.4800, 228.0000) on Layer -

Global routing gives no capacity over a hardened partition on any layer. Each
layer's original resources are about a third of the die's tracks, which is the
spine and the channels, M7 included, although the partition's abstract has no
M7 obstruction. Removing its M6 and implant obstructions in a scratch session
changed nothing. So no wire can cross a partition.

With every data pin at the spine's ends, the broadcast of input 0 reached the
east partitions from the west end, about 850 um, and repair stopped at
-123 ps with 3,095 failing endpoints. The pins now sit in the three middle
channels of the north and south edges, on M3, M5 and M7 at adjacent tracks,
a third of each bus in each channel. The channels outside the spine have no
rows (6,217 taps are now all in the spine) and a placement blockage each.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             2648169       1041751           39.34%             4 /  0 / 12
   M3             3325278       1097859           33.02%             0 /  3 / 10
   M4             2523271        947623           37.56%             6 /  0 / 26
   M5             2427016        629649           25.94%             0 /  1 /  2
   M6             1549033        520505           33.60%             3 /  0 / 85
   M7             1556624         69482            4.46%             0 /  0 /  0
   Total         14029391       4306869           30.70%            13 /  4 / 135

Hold at FF before the tree (-45.8 ps) is left to the repair after the tree.

Not checked here: clock tree, routing, extraction, flat timing with the partition's
own paths (see the own checks record).

Fifth day: present RTL, units placed
------------------------------------

``make top-cts`` with the day-4 partition views (``TOP_EARLY=1``), 8 threads on
a shared machine. The global placer spread the west stage from 57 to 457 um
and the distributor from 117 to 650 um, and with the units as placement
regions it diverged (GPL-0304). The units are now moved into their boxes after
global placement (``flow/scripts/top_regions.tcl``): the stages at the middle
of each spine half, the distributor and collector at the centre, the
collector's output registers east of it.

.. list-table::
   :header-rows: 1

   * - figure
     - stages spread
     - stages placed
     - stages and centre placed
   * - placed setup at SS (ideal clock)
     - -205.3 ps, TNS -68.7 ns
     - -60.3 ps, TNS -0.6 ns
     - not recorded
   * - register groups after the tree, before the trim
     - not run
     - 655.9 to 1041.1 ps
     - 584.1 to 892.2 ps
   * - after the trim
     - not run
     - 985.2 to 1053.2 ps, partitions 1029.8 ps
     - 863.7 to 900.7 ps, partitions 889.0 ps
   * - setup at SS after the tree stage's repair
     - not run
     - stopped at -414 ps
     - -299.5 ps, TNS -142.9 ns, 4,569 endpoints

The worst endpoints after the tree are clock-gate enables (the collector's
output registers, the distributor's stream and entry gates): the trim pads
each gate's root to the level, so a gate's clock pin sits up to about 350 ps
ahead of its registers. Global route and detailed route were not run on this
RTL.

Eighth day: the spine's wires and the unit boxes
------------------------------------------------

The tree-stage trials of the sixth and seventh days read their congestion at
placement only, with a report route of three iterations. On the eighth day
the top ran ``make top-final`` on the final partition views (8 threads, 16:42
UTC). Its global route stage met the same congestion: after six of its 30
extra iterations, in 60 minutes, the router had not finished, and the run was
stopped at 20:10 UTC without a routed database.

The placed report's route (``build/flow/dsu_top/placed_congestion.rpt``) gave
907,547 of overflow, 80% of M2 used, and 4.6 m of wire, against 135, 39% and
2.6 m on the fifth day's placement of the RTL before the spine stages. Nets
counted across vertical lines through the spine, by the cells that drive them
(a scratch script on the placed database, tracing back through buffers and
inverters), showed where the wires came from. The spine offers about 3,800
horizontal tracks (M2, M4 and M6 over its 86 um, after the router's
derating), and M2 also carries the cells' own wiring.

.. list-table::
   :header-rows: 1

   * - line across the spine
     - nets
     - largest sources
   * - x = 250 um, east of the west stage
     - 4,823
     - distributor streams 1,308; the west stage's own stream outputs 1,250,
       through their inverters, which global placement had left up to 110 um
       east of the stage; the stage's fill beat 320
   * - x = 500 um, the centre box's east part
     - 5,939
     - distributor streams 1,266; the collector's 40 buffer entries, 56 bits
       each (2,240), read by the candidates' selection logic, which the
       collector_east box had taken with the candidates

Both are placement causes, not bus counts. ``flow/scripts/top_regions.tcl``
now gives each unit the cells whose inputs all come from its registers (eight
levels on), as well as those that feed only it, and the collector_east box
takes the candidate registers alone, so their selection logic stays with the
buffers. Measured on the eighth day's global placement (the boxes applied
again, detailed placement, a route of three iterations; scratch runs outside
the flow):

.. list-table::
   :header-rows: 1

   * - figure
     - boxes as placed
     - unit outputs' inverters and buffers
     - all logic that reads a unit
   * - overflow, total
     - 903,287
     - 543,828
     - 308,042
   * - M2 used
     - 80.4%
     - 66.8%
     - 57.0%
   * - wire
     - 4.50 m
     - 4.03 m
     - 3.75 m
   * - nets across x = 250 / 500 um
     - 4,823 / 5,939
     - 2,699 / 6,127
     - 2,418 / 3,707
   * - centre box cells
     - 19,118
     - 23,193
     - 29,350

With all reading logic in the centre box (140 x 86 um), 29,350 cells crowd
its middle to 63 to 65% of the area in 20 um columns, and 4,864 to 5,588 nets
cross it at x = 443 to 480 um. The boxes keep global placement's order of the
cells in x and y and spread them evenly; they do not shorten the nets inside
the box. The remaining overflow is mostly M2 and M4 in the centre box. Global
route of the top needs it near zero; it was not reached on the eighth day.

The main build then ran ``make top-cts`` on that flow (1b0e7c6 with RTL
a8e6c44, 8 threads, 20:29 UTC). Its placed report (picture
``dsu_top_placed_day8.png``):

.. list-table::
   :header-rows: 1

   * - figure
     - eighth day, first run (65d25d2, RTL 76dc057)
     - eighth day, second run (1b0e7c6, RTL a8e6c44)
   * - placed setup at SS (ideal clock)
     - -147.3 ps, TNS -69.9 ns
     - -301.0 ps, TNS -7.8 ns, about 50 endpoints
   * - cells after placement
     - not recorded
     - 61,017 (10,878 um2), utilization 70.4% of the core
   * - placed report's route: overflow, M2 used, wire
     - 907,547, 80.3%, 4.60 m
     - 72,853, 52.5%, 3.42 m

Setup outside the result ports is within -107 ps at placement: the
distributor's stream registers read -9.9 ps and its entries -5.9 ps, against
-140.3 ps in the first run. The worst endpoints are the two result ports'
next-state registers (-211 to -301 ps). Their logic that reads both a port's
registers and the collector's had joined the centre box, since that box took
every cell that reads only ``u_collector`` registers before the ports' box
took the ports. The path from ``u_port1.queue_valid[0]`` crosses to the
centre and back (367 ps on one OA22 input, three wire buffers of 208 ps). The
centre box should be placed last, after the ports, the stages and the
candidates, and should not take their cells. That change was not placed by
this session's end.

Ninth day: global route stopped, result-port logic and the centre box
----------------------------------------------------------------------

The main build's ``make top-final`` went on from the tree stage
(``runs/top_clock_tree.rst``, ninth day) into global route at 23:15 UTC. Its
extra iterations took about 5.5 minutes each, and the congestion reports
that the flow writes every fifth iteration did not fall:

.. list-table::
   :header-rows: 1

   * - global route, 1b0e7c6
     - congested gcells
     - overflow, total
   * - extra iteration 5
     - 16,989
     - 31,801
   * - extra iteration 10
     - 12,412
     - 40,561

Most of it lay at x = 350 to 550 um, the centre box and its west edge. The
run was stopped at 00:27 UTC, in its tenth of 30 iterations.

Two causes were read on the placement, with one method: the global placement
of a run, its unit boxes applied (or applied again with a changed
``top_regions.tcl`` on a trial's boxed placement, which keeps each box's
order), then ``repair_design`` and detailed placement, and timing with
placement parasitics (``report_checks -format end``), before any setup
repair. Endpoints are grouped by unit. The trials' global placement ran on 6
threads, so it differs a little from the flow's on 8. "Overflow" is a global
route of three extra iterations on that database.

.. list-table::
   :header-rows: 1

   * - boxes
     - TNS before repair
     - result ports, worst
     - distributor, worst
     - collector candidates, worst
     - overflow
   * - 1b0e7c6 (main build's global placement)
     - -48.9 ns
     - -657.2 ps
     - -319.6 ps
     - -105.1 ps
     - not run
   * - centre box placed last, no cell taken twice (eighth day's idea)
     - -49.3 ns
     - -193.4 ps
     - -308.2 ps
     - -310.2 ps (and ``last1`` -355.0 ps)
     - not run
   * - centre box leaves the ports and result stages out
     - -31.4 ns
     - -303.8 ps
     - -332.0 ps
     - -119.9 ps
     - not run
   * - and the ports take the logic that reads them and the result stages
       (861a94b)
     - -26.3 ns
     - -49.3 ps
     - -334.4 ps
     - -119.8 ps
     - 40,754
   * - and the centre box 200 um wide
     - -27.4 ns
     - -49.3 ps
     - -279.3 ps
     - -129.4 ps
     - 15,333
   * - and 260 um wide (76e1b3a)
     - -32.2 ns
     - -49.3 ps
     - -274.6 ps (slot gates), -214.9 ps (stream)
     - -174.9 ps
     - 6,001

Every row keeps the two ``mbist_cmd_addr`` misses of partitions 7 and 3
(-1,146 to -1,170 ps before repair), which the placement's repair takes to
about -30 ps.

- **Result ports.** In 1b0e7c6 the centre box counted the ports' registers as
  its own, since its pattern ``u_collector.*`` named them, and took the logic
  that reads only collector and port registers. The path from
  ``u_port0.read_pointer[1]`` ran from x = 860 um through 14 wire buffers to
  an AO32 at 501 um and back through 11 more. With the ports and stages left
  out of the centre box, that logic stayed where global placement put it,
  at 704 to 728 um, between the result stage and the ports: it compares the
  arriving result's tile (result stage registers) with the other port's
  slots (port registers). The ports' box now counts the result stages'
  registers, and the buffers and inverters behind them, as its own inputs,
  so that logic joins the ports; the stages' registered bus is then the
  only wire that crosses to the east end.
- **Centre box.** At 140 um the box held 25,900 cells, 43 to 58% of its area
  in 20 um columns, and global route overflowed M2 (20,763) and M4 (13,746)
  there. At 260 um the same route left 2,728 on M2 and 2,316 on M4, and 6,001
  in all. The collector's candidate registers, 50 um further east, lose
  about 55 ps before repair, which the placement's repair is expected to
  recover (it took them from -105 ps to met in the second run of the eighth
  day).

Both changes are committed, and a new ``make top-final`` started from global
placement on them (00:20 UTC, 8 threads).

Its placed report (main build, 76e1b3a, RTL a8e6c44; picture
``dsu_top_placed_day9.png``):

.. list-table::
   :header-rows: 1

   * - figure
     - eighth day, second run (1b0e7c6)
     - ninth day (76e1b3a)
   * - placed setup at SS (ideal clock)
     - -301.0 ps, TNS -7.8 ns, about 50 endpoints
     - -6.5 ps, TNS -55.6 ps (the placement repair's own report: met)
   * - placed hold at FF (ideal clock, before any hold repair)
     - not recorded
     - -40.7 ps, TNS -9.8 ns
   * - cells after placement
     - 61,017 (10,878 um2)
     - 56,184 (9,821 um2), 13,134 sequential, SLVT 4.8%
   * - placed report's route: overflow, M2 and M4 used
     - 72,853, 52.5% and not recorded
     - 5,036, 44.1% and 45.2%
   * - stage times (global placement, placement)
     - 1,783 s and 3,258 s
     - 1,845 s and 1,377 s

Eleventh day: the slot lookup's first gates
-------------------------------------------

The tenth day's trial reached global route with its worst class in the
distributor's slot lookup (-112.9 ps into ``u_stream0``). Its path ran from
the key registers in the centre box to a NAND2 at x = 90 um, beside the AHB
block, and back. A scratch script listed the cells that the key registers
reach in the trial's placed database (``3_3_place_gp.odb``, after the unit
boxes): 920 of 1,047 stand at x = 300 to 350 um, at the centre box's west
end, and 60 at x = 50 to 150 um. The
far ones are the first levels of the slot multiplexers. Their inputs are a
slot register and a placement buffer of the key, both in the box, but the key
reaches them through a tree of buffers, so the unit's forward glue, which
stopped eight levels from the registers, never took them.

Trial: the unit boxes applied again to that database, then the placement
stage's repair and legalization, timing with ideal clocks (scratch script,
3 threads each):

.. list-table::
   :header-rows: 1

   * - forward glue
     - cells taken into the centre box
     - TNS
     - distributor entry state and stream registers
   * - eight levels (flow)
     - 25,469
     - -65.6 ns
     - 159 failing endpoints, worst -260.9 ps
   * - to any depth
     - 25,615
     - -31.9 ns
     - none failing

The other classes were the same in both (the candidates -292 ps, the BIST
address wires that placement leaves unbuffered). The change, the forward
glue's level limit replaced by a loop that ends when no cell is added, is not
in the flow yet: it changes the placement stage's key, and the present global
route (top route record, eleventh day) is kept for the top's detailed route.
