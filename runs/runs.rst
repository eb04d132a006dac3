Runs
====

One row per run that decided something. Times are UTC on the day of the
first full-size layout. WNS and TNS are setup at SS in ps, hold is the worst
hold slack at FF in ps, overflow is the global-route total, DRC is the
router's count, and area is the core in um2.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - place, RTL 23:35
     - partition
     - placed
     - -140
     - not recorded
     - not recorded
     - not recorded
     - not run
     - 20,339
     - ``partition_place.rst``
   * - place, RTL 00:13
     - partition
     - placed
     - +35.9
     - 0
     - +0.2
     - 0
     - not run
     - 20,339
     - ``partition_place.rst``
   * - place, RTL 02:50
     - partition
     - placed
     - +25.2
     - 0
     - +0.1
     - 0
     - not run
     - 20,339
     - ``partition_place.rst``
   * - place, spine 65 um, first
     - top
     - placed
     - -201.0
     - -88,786
     - +14.5
     - not recorded
     - not run
     - 236,531
     - ``top_place.rst``
   * - place, spine 65 um, repair after placement
     - top
     - placed
     - -1.6
     - -2.3
     - not recorded
     - 132,956
     - not run
     - 234,432
     - ``top_place.rst``
   * - place, spine 90 um
     - top
     - placed
     - -19.0
     - -25.4
     - +10.0
     - 134,694
     - not run
     - 256,125
     - ``top_place.rst``
   * - clock tree, stock cell list
     - partition
     - failed in tree repair
     - -43 (hold)
     - not recorded
     - -43.1
     - not run
     - not run
     - 20,339
     - ``partition_route_trial.rst``
   * - clock tree with HB cells, routing, GDS
     - partition
     - routed
     - -38.0
     - -2,768
     - -0.46 after tree repair
     - 0
     - 0
     - 20,339
     - ``partition_route_trial.rst``

   * - place, pins spread over the middle partitions
     - top
     - placed
     - -22.0
     - -109.5
     - +14.2 (ideal clock)
     - 187,555
     - not run
     - 256,125
     - ``top_place.rst``
   * - place, pins in the middle channels
     - top
     - placed
     - -33.9
     - -188.4
     - -45.8 (ideal clock)
     - 135
     - not run
     - 256,125
     - ``top_place.rst``
   * - route and GDS, RTL of 7afbc1e
     - partition
     - GDS, signoff run
     - -31.8
     - -151.5
     - -2.0 (SS -12.7)
     - 0
     - 0
     - 20,339
     - ``partition_route.rst``, ``signoff.rst``
   * - route and GDS, pins in the middle channels
     - top
     - GDS
     - -689.4 (func -481.3)
     - -777,501
     - -154.4
     - 0
     - 0
     - 256,125
     - ``top_route.rst``
   * - second day, from synthesis: scan_in port buffers, repair margins at global route
     - partition
     - GDS, signoff run
     - +3.0
     - 0
     - -16.0 (SS -15.3; sign-off -9.3)
     - 0
     - 0
     - 20,339
     - ``partition_route.rst``, ``signoff.rst``
   * - second day, from synthesis: scan_en bound into hclk and tck
     - top
     - GDS, signoff run
     - -420.0 (func)
     - -605,041
     - -130.3 (func)
     - 0
     - 0
     - 256,125
     - ``top_route.rst``, ``signoff.rst``
   * - third day, grid trials on the second day's routed top (IR only)
     - top
     - static drop
     - not run
     - not run
     - not run
     - not run
     - not run
     - 256,125
     - ``top_grid.rst``
   * - third day, from synthesis: grid of the trials, hclk balance, repair at global route
     - top
     - GDS, signoff run
     - -385.3 (func)
     - -632,458
     - -98.0 (func)
     - 0
     - 0
     - 256,125
     - ``top_route.rst``, ``signoff.rst``
   * - third day, trial: M5 pairs every 2.7 um, 20 ps hold margin at global route
     - partition
     - views, signoff run
     - -10.1 (sign-off)
     - not recorded
     - +9.1 (sign-off)
     - 0
     - 0
     - 20,339
     - ``partition_grid_trial.rst``
   * - third day, ECO trial again, database written before extraction
     - partition
     - routed ECO, slack, electrical and routing checks
     - +16.5 (sign-off +5.9)
     - 0
     - +3.3
     - not recorded
     - 0
     - 20,339
     - ``eco_trial.rst``
   * - fourth day, spine-stage RTL, gate groups, chains by gate, 209.6 x 105.8 um
     - partition
     - routed, ECO, final report
     - -56.2
     - -16,140
     - +13.0 (flow)
     - not recorded
     - 0
     - 21,549
     - ``partition_route.rst``
   * - fifth day, pin registers, hold margin 20 ps at global route
     - partition
     - routed, routed repair
     - -103.6 (extracted, after the repair)
     - -185.3
     - +10.3 (flow)
     - 0
     - 0
     - 21,549
     - ``partition_input_path.rst``
   * - sixth day, pin registers, hold margin 10 ps at global route
     - partition
     - global route
     - +10.1 (flow)
     - 0
     - not recorded
     - 0
     - not run
     - 21,549
     - ``partition_input_path.rst``
   * - sixth day, tree-stage trial, direct ICGx8DC gates, views from the partition's tree stage
     - top
     - tree, before repair
     - -361.0
     - -423,126.6 (with the path-delay group)
     - not recorded
     - not run
     - not run
     - 256,125
     - ``top_clock_tree.rst``
   * - sixth day, tree-stage trial, direct ICGx5 gates within 30 um
     - top
     - tree, before repair
     - -335.5
     - -403,780.2 (with the path-delay group)
     - not recorded
     - not run
     - not run
     - 256,125
     - ``top_clock_tree.rst``
   * - sixth day, tree-stage trial, ICGx5 gates, result ports at the east edge
     - top
     - tree, before repair
     - -392.4
     - -363,911.9 (with the path-delay group)
     - not recorded
     - not run
     - not run
     - 256,125
     - ``top_clock_tree.rst``
   * - seventh day, routed repair in the flow
     - partition
     - repaired and routed, final
     - +4.2 (flow, extracted)
     - 0
     - +4.3
     - not recorded
     - 2,609
     - 21,549
     - ``partition_input_path.rst``
   * - seventh day, tree-stage trial, reset copies and result stage
     - top
     - tree, after repair
     - -253.3
     - -101,735.9 (repair's figure)
     - -20.6 (repair's figure)
     - not run
     - not run
     - 256,125
     - ``top_clock_tree.rst``
   * - eighth day, final partition views, unit logic in the boxes
     - top
     - tree, after repair; global route stopped
     - -224.6
     - -132,142.8 (repair's figure)
     - -43.5 (repair's figure)
     - 907,547 (placed report's route)
     - not run
     - not recorded
     - ``top_clock_tree.rst``, ``top_place.rst``
   * - eighth day, trial with RTL a8e6c44
     - top
     - tree, after repair
     - -165.9
     - -118,922.3 (repair's figure)
     - -61.8 (repair's figure)
     - not run
     - not run
     - not recorded
     - ``top_clock_tree.rst``
   * - eighth day, partition sign-off again
     - partition
     - sign-off of the seventh day's database
     - +4.2
     - 0
     - +6.8
     - not run
     - pass
     - 21,549
     - ``partition_input_path.rst``
   * - ninth day, eighth day's boxes, main build
     - top
     - tree, after repair; global route stopped (not converging)
     - -305.6
     - -110,593.3 (repair's figure)
     - -62.1 (repair's figure)
     - 40,561 (global route, tenth iteration's report)
     - not run
     - not recorded
     - ``top_clock_tree.rst``, ``top_place.rst``
   * - ninth day, boxes of 76e1b3a
     - top
     - placed
     - -6.5
     - -55.6
     - -40.7 (ideal clock)
     - 5,036 (placed report's route)
     - not run
     - 9,821 (cells)
     - ``top_place.rst``
   * - ninth day, boxes of 76e1b3a
     - top
     - tree, after repair; global route
     - -94.6
     - -29,890.5 (repair's figure)
     - -67.7 (repair's figure)
     - 169 (five extra iterations, the rest left to detailed routing)
     - not run
     - not recorded
     - ``top_route.rst``
   * - tenth day, ninth day's tree-stage database again
     - top
     - global route passed; detailed route not finished
     - -111.5 (repair's figure)
     - -29,907.6 (repair's figure)
     - -35.5 (repair's figure)
     - 169
     - 60,914 after the first iteration
     - not recorded
     - ``top_route.rst``
   * - tenth day, trial: local gate copies
     - top
     - tree, after repair
     - -91.1
     - -27,900.0 (repair's figure)
     - -62.2 (repair's figure)
     - not run
     - not run
     - not recorded
     - ``top_clock_tree.rst``
   * - tenth day, trial: local gate copies and entry loads, from synthesis
     - top
     - tree, after repair; global route
     - -76.7 at the tree stage, -111.2 at global route
     - -28,725.3 and -28,438.3 (repairs' figures)
     - -59.7 and -49.3 (repairs' figures)
     - 164
     - not run
     - not recorded
     - ``top_clock_tree.rst``, ``top_route.rst``
   * - eleventh day, global route with M8 open (flow f53265f), from the
       tenth day's trial tree-stage database
     - top
     - global route
     - -86.5 (repair's figure; -91.3 in the stage's report)
     - -27,501.8 (repair's figure)
     - -27.5 (repair's figure)
     - 0
     - not run
     - not recorded
     - ``top_route.rst``
   * - eleventh day, trial: M8 open, first detailed-route iteration
       (scratch, on the tenth day's trial global route)
     - top
     - first detailed-route iteration
     - not read
     - not read
     - not read
     - 0
     - 60,149 after the first iteration
     - not recorded
     - ``top_route.rst``
   * - twelfth day, trial A: flow of 397a363, repaired RTL, tree-stage
       partition views, from synthesis
     - top
     - placed
     - -5.1
     - -62.0
     - -43.3 (ideal clock)
     - 2,691 (placement report's route)
     - not run
     - 267,795
     - ``top_place.rst``
   * - twelfth day, trial B: unit boxes in columns, sample slices in bands
     - top
     - placed; tree, after repair; global route; first detailed-route
       iteration
     - -6.1 placed, -74.6 at the tree stage, -130.0 at global route
     - -82.2 placed; -30,501.5 and -29,426.4 (repairs' figures)
     - -43.4 placed (ideal clock), -55.9 and -43.0 (repairs' figures)
     - 3,032 (placement report's route), 141 at global route
     - 49,467 after the first iteration
     - 267,795
     - ``top_place.rst``, ``top_route.rst``
   * - twelfth day, rebuild from an empty build folder, routed repair's
       router capped at four passes
     - partition
     - detailed route; routed repair not finished
     - -0.6 before the routed repair, +5.1 by its estimate
     - -0.6 before the repair, 0 by its estimate
     - +4.3 before the repair, +5.3 by its estimate
     - 0
     - 0 after detailed route
     - 21,549
     - ``partition_route.rst``
   * - thirteenth day, routed repair of the twelfth day's build, router
       stopped after four passes, nets at the three known DRT-1231 pins
       unrouted first; final stage, views, sign-off
     - partition
     - sign-off (SIGNOFF FAIL: routing and lvs, on the router's last
       violations)
     - +4.6
     - 0
     - +6.8 (func)
     - 0
     - 26 after the repair's fourth pass
     - 21,516
     - ``partition_route.rst``
   * - thirteenth day, the same repair with the router stopped after eleven
       passes; final stage, views, sign-off
     - partition
     - sign-off (SIGNOFF PASS, 29 checks)
     - +4.6
     - 0
     - +6.8
     - 0
     - 0 after the repair's fifth pass
     - 21,516
     - ``partition_route.rst``
   * - thirteenth day, trial C: centre box at half density over the inner
       partitions' pins
     - top
     - placed
     - -4.3
     - -57.6
     - -43.4 (ideal clock)
     - 3,520 (placement report's route)
     - not run
     - 267,795
     - ``top_place.rst``
   * - thirteenth day, the flow's own top build on the signed-off
       partition's views (flow of trial B)
     - top
     - placed; tree, after repair; global route; first detailed-route
       iteration
     - -4.4 placed, -151.1 at the tree stage, -124.8 at global route
     - -37.1 placed; -37,285.3 and -33,929.7 (repairs' figures)
     - -40.4 placed (ideal clock), -53.4 and -42.8 (repairs' figures)
     - 3,221 (placement report's route), 163 at global route
     - 48,137 after the first iteration (14 threads, 22 min 29 s)
     - 267,795
     - ``top_place.rst``, ``top_route.rst``
   * - fifteenth day, partition rebuilt from an empty build folder on a
       new machine (``make partition-final``, then its views)
     - partition
     - final stage and views
     - +4.6
     - 0
     - +6.8
     - 0
     - 0 after the repair's fifth pass
     - 21,516
     - ``partition_route.rst``
   * - fifteenth day, trial: the top from synthesis on tree-stage views with
       the input slew limit (6 threads)
     - top
     - placed; tree, after repair; global route
     - -6.3 placed, -142.7 at the tree stage, -87.6 at global route
     - -37.6 placed; -39,287.2 and -31,562.1 (repairs' figures)
     - -43.2 placed (ideal clock), -51.9 and -43.7 (repairs' figures)
     - 202 at global route
     - not run
     - 267,795
     - ``top_route.rst``
   * - fifteenth day, the flow's own top build on the rebuilt partition's
       views with the input slew limit
     - top
     - placed; tree, after repair; global route not finished when the work
       landed
     - -3.6 placed, -93.1 at the tree stage
     - -19.5 placed; -33,280.5 (repair's figure)
     - -40.8 placed (ideal clock), -43.2 (repair's figure)
     - not recorded
     - not run
     - 267,795
     - ``top_route.rst``
   * - sixteenth day, the flow's own top build of 7665ae8 from its tree
       stage (``make top-final``)
     - top
     - global route; detailed route stopped in its second iteration
     - -108.4 at global route (repair's figure)
     - -32,321.1 (repair's figure)
     - -33.95 (repair's figure)
     - 192
     - 49,394 after the first iteration (14 threads, 30 min 58 s)
     - 267,795
     - ``top_route.rst``
   * - sixteenth day, trials: slot gate enable cones at the slot gates,
       without and with copies of shared cells (2 threads)
     - top
     - placed; tree, after repair
     - -21.9 and -12.0 placed; -56.5 and -57.5 at the tree stage
     - -187.1 and -34.3 placed; -1,394.4 and -784.3 (repairs' EnTNS)
     - -47.3 and -54.2 (repairs' figures)
     - not run
     - not run
     - 267,795
     - ``top_route.rst``
   * - sixteenth day, the flow's own top build of 2afd453 (enable cones
       at their gates) from its global placement
     - top
     - placed; tree, after repair; global route; detailed route stopped
       by the landing
     - -12.0 placed, -57.5 at the tree stage, -39.5 at global route
     - -34.3 placed; -784.3 and -745.0 (repairs' EnTNS)
     - -40.6 placed (ideal clock), -54.2 and -42.7 (repairs' figures)
     - 190 at global route
     - 50,107 after the first iteration (14 threads, 28 min 21 s), 10,929 after the second (39 min 41 s)
     - 267,795
     - ``top_route.rst``
   * - eighteenth day, partition rebuilt from an empty build folder on
       another new machine (``make partition-final``, then its views),
       and ``signoff run`` on it
     - partition
     - final stage and views; SIGNOFF PASS
     - +4.6
     - 0
     - +6.8
     - 0
     - 0 after the repair's fifth pass
     - 21,516
     - ``partition_route.rst``
   * - eighteenth day, the flow's own top build of c155433 from synthesis
       on the rebuilt partition's views (``make top-grt``)
     - top
     - placed; tree, after repair; global route stopped by the landing
     - -12.0 placed, -57.5 at the tree stage
     - -34.3 placed; -784.3 (repair's EnTNS)
     - -40.6 placed (ideal clock), -54.2 (repair's figure)
     - not run
     - not run
     - 267,795
     - ``top_route.rst``
   * - nineteenth day, partition rebuilt from an empty build folder on a
       faster machine (``make top-final``), and ``signoff run`` on it
     - partition
     - final stage and views; SIGNOFF PASS
     - +4.6
     - 0
     - +6.8
     - 0
     - 0 after the repair's fifth pass
     - 21,516
     - ``partition_route.rst``
   * - nineteenth day, the flow's own top build of 9c12380 from synthesis
       on the rebuilt partition's views (``make top-final``)
     - top
     - placed; tree, after repair; global route; detailed route stopped
       at its start
     - -12.0 placed, -57.5 at the tree stage, -39.5 at global route
     - -34.3 placed; -784.3 and -745.0 (repairs' EnTNS)
     - -40.6 placed (ideal clock), -54.2 and -42.7 (repairs' figures)
     - 190 at global route
     - not run
     - 267,795
     - ``top_route.rst``
   * - nineteenth day, trial top on the partition's tree-stage views
       (6 threads)
     - top
     - placed; tree; global route; detailed route stopped by a router
       error in its tenth iteration
     - -6.4 placed, -60.1 at global route
     - -76.9 placed; -3,757.1 (repair's EnTNS)
     - -43.3 placed (ideal clock), -36.6 (repair's figure)
     - 250 at global route
     - 97 after the ninth iteration (6 threads, 2 h 42 min); router error
       in the tenth
     - 267,795
     - ``top_route.rst``
   * - twentieth day, the flow's small example design (gcd on asap7)
       routed on whole guides and on guide pieces of 2 gcells
       (``make guide-pieces-route-test``)
     - example design
     - detailed route, twice from one global route
     - not read
     - not read
     - not read
     - not read
     - 63, 9, 8 and 0 in both (the fourth a guides tiles iteration);
       routed wires and vias byte-identical
     - not read
     - ``top_route.rst``
   * - twentieth day, trial top on the partition's tree-stage views
       (6 threads), detailed route on guide pieces of 16 gcells
     - top
     - placed; tree; global route; detailed route stopped by the landing
       in its second iteration
     - not read
     - not read
     - not read
     - 250 at global route
     - 50,297 after the first iteration (2 h 2 min), as on whole guides
       on the nineteenth day
     - 267,795
     - ``top_route.rst``
   * - twentieth day, partition rebuilt from an empty build folder on a
       slower machine (``make partition-abstract``)
     - partition
     - detailed route; routed repair stopped by the landing
     - not read
     - not read
     - not read
     - 0
     - 0 after the sixth iteration (4 h 15 min)
     - 21,516
     - ``partition_route.rst``
   * - twenty-first day, ``signoff run`` on the partition of the
       twentieth day's rebuild after its routed repair, final stage and
       views (``make signoff-partition``)
     - partition
     - final stage and views; SIGNOFF PASS
     - +4.6
     - 0
     - +6.8
     - 0
     - 0 after the repair's fifth pass
     - 21,516
     - ``partition_route.rst``
   * - twenty-second day, partition rebuilt from an empty build folder on
       a faster machine (``make partition-abstract``, 2 h 58 min)
     - partition
     - final stage and views
     - +4.6
     - 0
     - +6.8
     - 0
     - 0 after the repair's fifth pass
     - 21,516
     - ``partition_route.rst``
   * - twenty-second day, the flow's own top build of 169650e from
       synthesis on the rebuilt partition's views (``make top-grt``)
     - top
     - placed; tree, after repair; global route
     - -12.0 placed, -39.5 at global route
     - -34.3 placed; -745.0 (repair's EnTNS)
     - -40.6 placed (ideal clock), -42.7 (repair's figure)
     - 190 at global route
     - not run
     - 267,795
     - ``top_route.rst``
   * - twenty-second day, trial top on the partition's tree-stage views
       (6 threads), detailed route on guide pieces with snapshots
     - top
     - placed; tree; global route; detailed route stopped by the landing in its fifth iteration
     - not read
     - not read
     - not read
     - 250 at global route
     - 50,297 after the first iteration, 12,079 after the second, 10,432 after the third, 1,084 after the fourth (20 min 36 s)
     - 267,795
     - ``top_route.rst``

Function, models and own checks are recorded in ``function.rst``,
``own_checks.rst`` and the model-checking note of the documents.
