Partition clock tree, routing and GDS
=====================================

Twenty-second day: rebuild on a faster machine
----------------------------------------------

The machine was new again and ``build/`` empty. ``make partition-abstract``
(commit 169650e and its README commit, 8 threads, from 00:00 UTC) rebuilt
the partition to its views in 2 h 58 min, beside a CI rehearsal and a trial
top. Stage ends: synthesis 00:02:43, floorplan 00:04:19, global placement
00:08:12, placement 00:13:13, tree 00:16:20, global route 00:22:49,
detailed route 01:45:55 (1 h 22 min 50 s in the router, 20.1 GB peak),
routed repair 02:49:25, final stage 02:54:10, views 02:58:04. Every
recorded figure repeated: the detailed route left 20,321, 3,420, 2,657,
116, 10 and 0 violations, the routed repair 2,227, 1,797, 1,790, 26 and 0
and then setup +4.6 ps at SS and hold +4.3 ps at FF, and the final stage
setup +4.6 ps at SS and hold +6.8 ps at FF in func, 47,076 cells, 57.3%,
SLVT 10.5% (``final_report.txt``). The top's floorplan stage key, which
hashes the views, came out ``20c1e931fb86ec9a`` again, so the views are
those of the nineteenth and twenty-first days.

Twenty-first day: routed repair, final stage and views
------------------------------------------------------

``build/`` held the twentieth day's partition through detailed route, so
``make top-final`` (commit f13d9e0, 8 threads, from 03:22 UTC) started at
the routed repair. It ran beside a trial top's detailed route on 6 threads
until 04:06 and a CI rehearsal from 04:02 to 04:37, on the twentieth day's
slower kind of machine.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures
   * - routed repair
     - 9,346 s (2 h 22 min 33 s in its router, 22.1 GB peak)
     - 11 new or resized cells, 24 nets routed again; 2,227, 1,797, 1,790,
       26 and 0 violations after its five passes; after extraction setup
       +4.6 ps at SS and hold +4.3 ps at FF (the nineteenth day's figures)
   * - final stage
     - 538 s
     - setup +4.6 ps at SS, hold +6.8 ps at FF in func; 47,076 cells,
       57.3%, SLVT 10.5% (``final_report.txt``), the nineteenth day's
       figures
   * - views
     - 556 s
     - the top's floorplan stage key, which hashes the views, is
       ``20c1e931fb86ec9a``

On that build, ``make signoff-partition SIGNOFF_CORES=4`` (06:17 to 07:34
UTC) gave SIGNOFF PASS for ``dsu_partition`` with 29 checks passed; its
mutation check passed with two surviving mutants listed in its report (one
in ``dsu_part_engine.v`` at line 164, one in ``dsu_part_forward_queue.v``
at line 64). ``make signoff-partition-shift`` ended with exit 0 at 07:48
(the shift variant runs only power and ir, so its verdict is partial by
design). The run folders and logs of that day did not survive the change
of machine that followed, so no excerpt of them is committed; these
figures are from the two runs' summaries as read when they ended.

Twentieth day: rebuild on a slower machine
------------------------------------------

The machine was new again and ``build/`` empty. ``make partition-abstract``
(commit e854ab5, 8 threads, from 20:23 UTC) rebuilt the partition beside a
trial top, its CI rehearsals and the guide pieces' tests. Stage times:
synthesis 174 s, floorplan 172 s, global placement 535 s, placement 539 s,
tree 395 s, global route 1,162 s, detailed route 15,308 s (4 h 14 min 42 s
in the router, 20.7 GB peak). The detailed route left 20,321, 3,420, 2,657,
116, 10 and 0 violations, the nineteenth day's counts. The landing stopped
the routed repair, so the final stage, the views and sign-off did not run
this day.

Nineteenth day: rebuild on a faster machine
-------------------------------------------

The machine was new again and ``build/`` empty. ``make top-final`` (commit
9c12380, 8 threads, 14:23 UTC) built the partition from synthesis and
wrote its views before the top's floorplan. From 14:44 a trial top ran
beside it in its own build folder on 6 threads (``top_route.rst``,
nineteenth day). This machine ran the partition's steps in about two thirds
of the eighteenth day's time, and every recorded figure repeated:

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures
   * - synthesis, floorplan, global placement, placement, tree
     - 105 s, 116 s, 263 s, 253 s, 167 s
     -
   * - global route
     - 429 s
     -
   * - detailed route
     - 4,904 s (1 h 21 min 29 s in the router)
     - 20,321, 3,420, 2,657, 116, 10 and 0 violations, 20.2 GB peak
   * - routed repair
     - 3,490 s
     - 11 new or resized cells, 24 nets routed again; 2,227, 1,797, 1,790,
       26 and 0 violations after its five passes; after extraction setup
       +4.6 ps at SS and hold +4.3 ps at FF
   * - final stage
     - 244 s
     - setup +4.6 ps at SS, hold +6.8 ps at FF in func; 47,076 cells,
       57.3%, SLVT 10.5% (``final_report.txt``)
   * - views
     - 188 s
     - the top's global-route key came out as ``7342b4d287842e3c`` again,
       so the LEF and the slow and fast Liberty views are byte for byte
       the fifteenth day's

``signoff run signoff/dsu_partition.toml -j 4 --out
build/signoff/dsu_partition`` on this build (17:14 UTC, 35 minutes
beside the top's flow on 8 threads and the trial's router on 6) gave
SIGNOFF PASS with 29 checks passed and the eighteenth day's figures
(``excerpts/dsu_partition_signoff_day19.txt``).

Eighteenth day: rebuild on another new machine
----------------------------------------------

The machine was new again and ``build/`` empty. ``make partition-final``
(8 threads, 00:12 UTC) ran from synthesis on the RTL of commit 2c2dfdd,
then ``make partition-abstract``, whose three corner sessions now run side
by side (commit c155433). The first 17 minutes ran beside a CI rehearsal;
the rest had the machine to itself. This machine runs the same steps about
a quarter slower than the fifteenth day's. Every recorded figure repeated:

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures
   * - synthesis, floorplan, global placement, placement, tree
     - 164 s, 133 s, 456 s, 345 s, 219 s
     -
   * - global route
     - 525 s
     -
   * - detailed route
     - 7,185 s (1 h 54 min 19 s in the router)
     - 20,321, 3,420, 2,657, 116, 10 and 0 violations (26 min 56 s,
       34 min 6 s, 30 min 51 s, 18 min 48 s, 3 min 11 s, 23 s), 19.6 GB
       peak in the router
   * - routed repair
     - 5,684 s
     - 11 new or resized cells, 24 nets routed again; 2,227, 1,797, 1,790,
       26 and 0 violations after its five passes (1 h 24 min 47 s in the
       router, 21.4 GB peak); after extraction setup +4.6 ps at SS and hold
       +4.3 ps at FF
   * - final stage
     - 476 s
     - setup +4.6 ps at SS, hold +6.8 ps at FF in func; 47,076 cells,
       57.3%, SLVT 10.5% (``final_report.txt``)
   * - views
     - 466 s, the three corners side by side
     - the top's stage keys, which hash the LEF and the slow and fast
       Liberty views, came out as on the sixteenth day (global route
       ``7342b4d287842e3c``), so those three files are byte for byte the
       fifteenth day's

``signoff run signoff/dsu_partition.toml -j 6 --out
build/signoff/dsu_partition`` on this build (04:39 UTC, 65 minutes beside
the top's flow on 8 threads) gave SIGNOFF PASS with 29 checks passed and
the fifteenth day's figures: setup +4.6 ps at SS, hold +6.8 ps at FF, drop
0.345%, port-register skew 23.0 ps, 0 router and 0 DRC violations
(``excerpts/dsu_partition_signoff_day18.txt``).

Fifteenth day: rebuild on a new machine
---------------------------------------

The machine was new and ``build/`` empty, so ``make partition-final``
(8 threads, 12:27 UTC) ran from synthesis on the partition RTL of the
thirteenth day's sign-off, then ``make partition-abstract``. The first 15
minutes ran beside a CI rehearsal, and the rest beside a top trial on 6
threads. Every recorded figure repeated:

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures
   * - synthesis, floorplan, global placement, placement, tree
     - 104 s, 119 s, 408 s, 289 s, 207 s
     -
   * - global route
     - 510 s
     -
   * - detailed route
     - 5,690 s (1 h 34 min 33 s in the router)
     - 20,321, 3,420, 2,657, 116, 10 and 0 violations, 20.7 GB peak
   * - routed repair
     - 4,035 s
     - 2,227, 1,797, 1,790, 26 and 0 violations after its five passes
   * - final stage
     - 334 s
     - setup +4.6 ps at SS, hold +6.8 ps at FF in func; 47,076 cells, 57.3%,
       SLVT 10.5% (``final_report.txt``)
   * - views
     - 879 s
     - each input pin and input bus carries ``max_transition : 320.000``
       (1,532 in each of the slow and fast views)

Thirteenth day: routed repair, final stage and views
----------------------------------------------------

The twelfth day's build folder was still on the machine, so ``make
partition-abstract`` (8 threads, 05:40 UTC) started from its routed database.
The routed repair now takes the wires off the nets at the three scan pins
where its router had stopped on DRT-1231 on the seventh and twelfth days
(``flow/dsu_partition/eco_unroute_pins.txt``) before the router's first
pass, and keeps the restart for any other pin.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures
   * - routed repair
     - 3,759 s
     - the same 11 cells and 24 nets as before; the router ran its four
       passes without a stop: 2,227, 1,797, 1,790 and 26 violations (17 min
       31 s, 17 min 33 s, 11 min 48 s, 9 min 56 s), 21.8 GB peak; the 26:
       10 metal spacing on M3, 2 shorts (M2, M4) and 14 rechecks; after
       extraction setup +4.6 ps at SS and hold +4.3 ps at FF
   * - final stage
     - 276 s
     - setup +4.6 ps at SS, hold +6.8 ps at FF in func; 47,076 cells, 57.3%
       (``final_report.txt``)
   * - views
     - 574 s
     - the LEF is byte for byte the one written from the tree stage for the
       twelfth day's top trials; the Liberty views differ (the clock pin's
       capacitance at SS is 21.3 fF, against 30.6 fF from the tree stage)

``make signoff-partition`` on this build (``signoff run
signoff/dsu_partition.toml -j 8``, out folder ``build/signoff/dsu_partition``,
06:58 UTC, 31 minutes):

.. code-block:: text

   FAIL  routing      4 of 8 items passed
         fail rules/Metal_Spacing/M3: VDD and _16308_ at 131.065 52.094 um
         fail rules/Short/M2: u_queue.g_entry[0].u_entry.enable and
              u_queue.g_entry[4].u_entry.g_group[6].gated_clk at 146.983 83.745 um
         fail rules/Short/M4: VSS and u_queue.g_entry[4].u_entry.g_group[6].gated_clk
              at 147.126 83.712 um
   FAIL  lvs          6 of 7 items passed
         fail shorts: VSS to u_queue.g_entry[0].u_entry.enable to
              u_queue.g_entry[4].u_entry.g_group[6].gated_clk
   SIGNOFF FAIL dsu_partition (not signed off): 27 passed; failed: routing, lvs

Every other check passed, slack (72 of 72), electrical, clocks, power, IR,
DRC, gate simulation, bench, coverage and mutants among them. The three
markers are among the 26 that the repair's router left when it stopped after
its fourth pass, so the router now stops after its eleventh
(``DETAILED_ROUTE_END_ITERATION=10``), and the stage logs the count that it
leaves.

The stage ran again from the routed database in a copy of the build folder
(``make partition-abstract FLOW_BUILD=...``, 8 threads, 07:14 UTC, beside a
CI rehearsal for its first 15 minutes). Its first four passes repeated the
counts above, and the fifth took the 26 to none in 55 s; five passes in 57
minutes, 21.8 GB peak, 3,791 s for the stage. Setup (+4.6 ps at SS), hold
(+4.3 ps at FF, +6.8 ps in func) and the cell count are those of the first
run, the LEF is the same, and the Liberty views differ from the first run's
in the fourth decimal of a few values (348.70856 against 348.70840 ps for one
arc), enough to change the top's stage keys.

``make signoff-partition`` on it (``signoff run signoff/dsu_partition.toml
-j 8``, 08:40 UTC, 34 minutes beside the top's flow on 8 threads), excerpt
``excerpts/dsu_partition_signoff_day13.txt``:

.. code-block:: text

   SIGNOFF PASS dsu_partition: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults

Its figures (``report.json``): setup +4.6 ps at SS and hold +6.8 ps at FF
in func, capture and mbist; 0 router violations and 0 DRC violations; static
drop 0.345% (2.41 mV); port-register skew 23.0 ps; clock slew 51.3 ps; 47,076
cells at 57.3%, SLVT 10.5% of cells; lines and branches 100%, mutants
100% and 90% of control. The shift variant (``make signoff-partition-shift``,
``signoff run signoff/dsu_partition_shift.toml --only power,ir``) passed its
two checks: 33.9 mW and a drop of 0.207% in scan shift at 200 MHz.

Twelfth day: rebuild from a clean build folder
----------------------------------------------

The machine was new and ``build/`` empty, so ``make partition-abstract`` ran
from synthesis on the partition RTL of the eighth day's sign-off (no partition
file has changed since), 8 threads, 23:57 UTC. Every stage repeated the
earlier figures where they were recorded:

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures
   * - synthesis, floorplan, global placement, placement
     - 82 s, 86 s, 260 s, 213 s
     -
   * - tree
     - 177 s
     -
   * - global route
     - 402 s
     - clock slack +10.1 ps after repair
   * - detailed route
     - 5,621 s (1 h 29 min 47 s in the router)
     - 20,321, 3,420, 2,657, 116, 10 and 0 violations after its six
       iterations (20 min 21 s, 28 min 14 s, 23 min 18 s, 15 min 15 s, 2 min
       18 s), 19.6 GB peak; the eighth day's took 3 h 3 min on a shared machine
   * - routed repair
     - not finished in the session
     - before repair: setup -0.6 ps at SS, hold +4.3 ps at FF; after:
       +5.1 ps and +5.3 ps; the router stopped on DRT-1231 at the same two
       scan pins as on the seventh day and started again each time

The routed repair's router was first left to run its passes as before. After
its third pass on 2,609 violations it was stopped, and the stage now ends its
router after four passes (``DETAILED_ROUTE_END_ITERATION=3``, part of the
stage's key), since no pass after the second had reduced the count on the
seventh day either.

The capped stage started at 03:17 UTC. Its router stopped on DRT-1231 at
the two scan pins of the seventh day in its first pass, and at the third,
``u_forward_queue.g_buffer[1].u_buffer.g_group[4].value[7]/SI``, in its third
pass, each time starting again from its first pass. The stage had not
finished when this record was written, so the final stage, the views and the
sign-off run did not run on this build. The eighth day's sign-off (SIGNOFF
PASS) stands for this RTL.

Eleventh day: global-route reserve trial
----------------------------------------

A trial of the route's layer reserve, run by a scratch script outside the
flow on a copy of the main build's global-route database (the eighth day's
partition, whose sign-off passes): the global route was run again with more
of M2 and M3 kept from it, then the first iteration of detailed routing on 8
threads, against the main build's own route of the same database.

.. list-table::
   :header-rows: 1

   * - figure
     - flow (platform's 0.25 on M2 to M6)
     - trial (M2 0.60, M3 0.50, M4 0.30, M5 and M6 0.15)
   * - global route demand, M2 / M3 / M4 / M5 / M6
     - 148,115 / 226,307 / 126,336 / 64,220 / 71,564
     - 91,249 / 169,254 / 155,856 / 131,316 / 101,789
   * - global route overflow, wire
     - 0, 450,417 um
     - 0, 461,127 um
   * - first detailed-route iteration
     - 37 min 0 s, 20,321 violations
     - 35 min 20 s, 15,984 violations
   * - M2 end-of-line keep-outs, M2 shorts
     - 5,181, 1,684
     - 3,570, 778
   * - peak memory
     - 17.6 GB
     - 18.5 GB

The first iteration was 5% faster with a fifth fewer violations. The trial
was stopped after it to free the machine for the top, so whether the later
iterations, which took 2 h 26 min of the flow's 3 h 3 min, shorten was not
measured. The flow is unchanged: new partition routes change its views, and
with them every stage of the top from the floorplan on.

Fourth day
----------

``make partition-abstract`` from synthesis on the spine-stage RTL (five-entry
input queue, five result credits, clock gates of at most 32 flops), with the
flow's new settings: the die at the outline goal of 209.6 x 105.8 um, M5
supply pairs every 2.7 um, a 20 ps hold margin at global route and the routed
ECO stage. Threads pinned at 8, sharing the machine with bench and trial runs,
so the stage times are long.

A first run (10:00 UTC, kept as ``build/flow/dsu_partition.day4a``) showed
that the gate groups had balanced the tree (345 to 406 ps at SS after the
tree, against 161 to 376 ps) but that hold repair still inserted 6,778
buffers, 4,820 of them on SI pins. A chain ran through flops of different
gated branches, which diverge at the clock port, so the 5% derate on both
branches counted against every such Q to SI path, with no common path to give
back. One example, before repair:

.. code-block:: text

   u_engine.fill_slot[2]/CLK   301.5  (ungated tree, early)
   u_pipeline.u_s4_word.g_group[0].value[11]/CLK   401.6  (gated branch, late)
   clock reconvergence pessimism   0.0
   slack before repair  -40 ps; two HB4xp67 added 152 ps, slack +112 ps

The scan stitch now keeps the flops of one gate together in each chain
(``scripts/scan_stitch.tcl``). The second run, from global placement on
(10:12 UTC), inserted 2,616 hold buffers after the tree, and it is the run
that was routed.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figure
   * - synthesis, floorplan, placement
     - 10.7 min
     - 40,920 cells in yosys's count (7,682 flops, 246 clock gates); 12
       chains of 640 or 641 flops
   * - clock tree and repair
     - 3.5 min
     - 2,616 hold buffers (6,778 with the old chain order); 11,501 um2 and 53%
       before them
   * - global route and repair, detailed route
     - 109 min
     - 12 hold buffers and 22 repair buffers at global route, 12,327 um2
       (57%); detailed route 0 violations
   * - routed ECO
     - about 95 min
     - extracted setup -44.6 ps at SS (TNS -12.7 ns), hold +9.3 ps at FF;
       repair estimated -2.3 ps, but after the full reroute -50.6 ps at SS
       (TNS -12.7 ns), hold +13.0 ps at FF; 0 violations
   * - final report
     - 
     - setup -56.2 ps at SS (TNS -16.1 ns), 12,330 um2 (57%)

The worst path starts at ``blk1_valid``, which selects the pushed block
between the two streams. Through a buffer tree of 485 mux selects it reaches
``u_queue.g_entry[1].u_entry.g_group[7].value[18]`` at 1,203 ps against
1,147 ps required: the port's 500 ps budget leaves 380 ps inside, and the
select tree takes about 335 ps of it. The ECO stage's setup repair worked on
the estimate before the reroute and gave the gain back once every wire was
routed again.

``signoff run signoff/dsu_partition.toml --only slack,ir,clocks,electrical``
on this database (-j 4, 14:00 UTC, build/signoff/dsu_partition.day4):

.. code-block:: text

   OPEN  slack        69 of 72 items passed
         fail setup/func/SS: -0.058451 ns (at least 0), blk1_valid to u_queue.g_entry[1].u_entry.g_group[7].value[18]$_DFF_P_/D; 767 of 16098 endpoints miss, by 17.8 ns in all
   PASS  electrical   25 of 25 items passed
   VDD  Worstcase IR drop: 2.38e-03 V  Percentage drop  : 0.34 %
   VSS  Worstcase IR drop: 2.48e-03 V  Percentage drop  : 0.35 %

Hold passes in every mode at every corner, and the static drop passes its
0.4% share on both rails with the M5 pairs every 2.7 um. The ir check failed
only on its pending row, which had nothing under it and is removed. Setup
misses only in the three modes at SS. Not run on this database: the whole
sign-off run, the own checks.

.. image:: dsu_partition_routed_day4.png


``make partition-abstract`` on the second day of layout, from synthesis, on
the frozen RTL (commit 7afbc1e), threads pinned at 8, build folder started
empty. Two changes since the first run, each from the first sign-off run:
each chain's ``scan_in`` port now gets a port buffer when stitching finds none
(``port_buffers`` had failed on ``scan_in[11]``, which reached its first
flop's SI directly and missed hold by 6.4 ps), and the repair at global route
keeps 20 ps of setup margin and 15% of slew margin (``partition_route_settings``
in the flow's makefile; the first run missed setup by 31.8 ps and the slew
limit on 10 pins).

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figure
   * - synthesis to placement
     - 8.3 min
     - 12 chains of 596 to 597 flops, no lockup latch
   * - clock tree and repair
     - 2.4 min
     - setup +0.96 ps after repair; 6,094 hold buffers (+6.2% area)
   * - global route and repair
     - about 5 min
     - no overflow, M3 busiest at 37.7%, 409,509 um; 17 buffers and 197
       resizes for setup (left -8.0 ps), 245 hold buffers
   * - detailed route
     - 35.5 min, 18.5 GB peak
     - 0 violations, 0 antenna violations
   * - final report and GDS
     - 4.0 min
     -
   * - views (slow, fast, typical, a session each)
     - 1.4 min
     -

Final database
--------------

From ``build/flow/dsu_partition/final_report.txt`` (extracted parasitics read
for each corner, propagated clock; the flow's SDC leaves ``scan_en`` free, the
func lines hold it at 0):

.. code-block:: text

   cells 46856 (6634 um2), sequential 7176, scan flops 7154
   utilization 57.0% of the core (cells, taps and macros)
   Vt: SLVT 2923, LVT 12059, RVT 31874, SLVT 6.2% of cells
   setup slow: WNS 0.0 ps (worst slack 3.0)
   hold slow: WNS -15.3 ps, TNS -30.8 ps
   hold fast: WNS -16.0 ps, TNS -195.0 ps
   func mode, hold slow: WNS -4.6 ps
   func mode, hold fast: WNS -7.6 ps

Setup now holds at SS with 3.0 ps to spare. Hold misses by up to 16 ps after
detailed routing, though repair at global route left 10 ps of margin: the
worst endpoints are a pipeline flop's SI and the engine's evict data
registers (``excerpts/dsu_partition_final_hold_endpoints.txt``). The clock
tree spans 161 ps (the forward queue's clock gates) to 376 ps at SS.

First run
---------

The first run, on the first day of layout, from the same RTL on the placement
of that day.

Clock tree and hold
~~~~~~~~~~~~~~~~~~~

From the tree on, the HB delay cells are free for hold repair (the flow's
``LATE_DONT_USE_CELLS``). The port budgets were read again after the tree with
``::clock_tree_built`` set, and the repair then worked on both corners.

.. code-block:: text

   0* | ... | -114.123 | ... | u_queue.g_entry\[1\].u_icg.u_cell/ENA
   26* | ... | -12.492 | ... | u_queue.g_entry\[1\].u_icg.u_cell/ENA
   final | 0 | 5659 | 0 | +6.2% | 10.006 | 0.000 | u_queue.g_entry[2].entry[371]$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 5659 hold buffers.

The worst setup paths after the tree end at the enables of the input-queue
clock gates. Each gate drives 485 flops, so its own clock pin sits about
150 ps earlier on the tree than the flops that compute its enable.

Routing
~~~~~~~

.. list-table::
   :header-rows: 1

   * - step
     - figure
   * - global route
     - no overflow, M3 busiest at 38.4%, 409,339 um
   * - repair at global route
     - 7 buffers, 96 hold buffers
   * - detailed route
     - 0 violations, 44 minutes on 8 threads, 18.6 GB peak
   * - antennas
     - 0 pin and 0 net violations

Final database
~~~~~~~~~~~~~~

From ``build/flow/dsu_partition/final_report.txt`` (extracted parasitics for
each corner, propagated clock, the flow's SDC with ``scan_en`` free):

.. code-block:: text

   cells 46737 (6624 um2), sequential 7176, scan flops 7154
   utilization 57.0% of the core (cells, taps and macros)
   Vt: SLVT 2861, LVT 12045, RVT 31831, SLVT 6.1% of cells
   setup slow: WNS -31.8 ps, TNS -151.5 ps
   hold slow: WNS -12.7 ps
   setup fast: worst slack 106.8 ps
   hold fast: WNS -2.0 ps

The worst setup path runs from a pipeline flop through the engine's evict data
mux (``u_engine.evict_out_data[128]``). Its launch clock arrives at 343 ps and
its capture clock at 294 ps, so 49 ps of the 32 ps miss is tree skew. The
tree's latency spans 177 to 387 ps at SS (``final_clock_skew.txt``), with the
gated branches of the input queue and the forward queue at the extremes.

Utilization was 52.0% at placement, within the specification's 54%. The tree
and the hold buffers take it to 57.0%, which stands as a miss.

The views carry the routed insertion delay on the clock pin
(``max_clock_tree_path`` 330 ps at SS and 218 ps at FF), which the top's tree
builder reads to tap each partition's clock pin early.

Not done in this run: a repair of the routed database. A trial of an
incremental repair on the routed trial database fixed hold in two rounds but
rerouted every net in its detailed route (567,800 violations at 40%), so it was
stopped and is not part of the flow.

.. image:: dsu_partition_routed.png
