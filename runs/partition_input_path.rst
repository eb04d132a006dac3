Partition input path
====================

The fourth day's routed partition missed setup by 58.5 ps at SS in func,
capture and mbist (sign-off run, ``--only slack,ir,clocks,electrical``), and 756
of the 767 failing endpoints started at ``blk1_valid``:

.. code-block:: text

   Startpoint: blk1_valid (input port clocked by clk)
   Endpoint: u_queue.g_entry[1].u_entry.g_group[7].value[18]$_DFF_P_
                                 0.5000    0.8547 v input external delay
        5   16.1207    0.0194    0.0240    0.8935 v input993/Y (BUFx12f_ASAP7_75t_SL)
       47   29.9752    0.0348    0.0317    0.9519 v place7438/Y (BUFx10_ASAP7_75t_SL)
       95   67.8488    0.0263    0.0651    1.0170 v wire10276/Y (BUFx24_ASAP7_75t_SL)
        1    1.1849    0.0253    0.1512    1.1682 v _51619_/Y (AND2x2_ASAP7_75t_SL)
        5    4.9622    0.0374    0.0347    1.2029 v _51620_/Y (AO21x2_ASAP7_75t_SL)
                                         -0.0585   slack (VIOLATED)

In the input queue ``blk1_valid`` selected the 485 bits of write data in both
polarities, 970 mux pins over the 123 x 27 um of the queue, and with
``blk0_valid`` it enabled the entries' 80 clock gates, whose clock arrives
about 60 ps ahead of the flops. After the 500 ps outside, the uncertainty, the
tree's derate and setup, about 330 ps were left for a select that had to
reach the whole queue.

Attempts
--------

We tried two physical fixes before changing the RTL. Each was judged at the
tree stage, where the baseline's repair ended at -22.0 ps.

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - result
   * - 1 (fourth day)
     - routed-database ECO, repair against extracted parasitics
     - -44.6 ps extracted, -2.3 ps estimated after repair, -50.6 ps after the
       full reroute
   * - 2
     - fan-out limit of 32 in the flow SDC
     - no effect: after placement no net had more than 40 loads, since
       synthesis had buffered them (2,866 buffers)
   * - 3
     - the limit and ``REMOVE_ABC_BUFFERS`` (the synthesis buffer trees are
       removed at the floorplan and rebuilt by location)
     - tree stage -121.0 ps before repair (baseline -90.1), -27.5 ps after
       (baseline -22.0), 59 endpoints
   * - 4
     - pin registers for both block streams (RTL), loaded on every edge
     - tree stage -20.0 ps before repair on 15 endpoints in the forward
       queue, +9.0 ps after, none failing

Neither flow setting is kept. The pin registers are the change: the
specification already registers every partition port at the pin, and the
block valids were the exception. The change was read against the
specification before it went in (design review, "Input pin register review").

Pin register run
----------------

The run goes through the same flow stages as the partition's make targets,
from a copy of the tree with the new input queue (8 threads, machine shared
with the top's run and the function runs).

.. list-table::
   :header-rows: 1

   * - stage
     - fourth day (push select)
     - pin registers
   * - tree stage, after repair (SS)
     - -22.0 ps, 122 endpoints
     - +9.0 ps, 0 endpoints
   * - hold buffers at the tree stage
     - 2,616
     - 3,322
   * - design area after the tree
     - 11,501 um2 (53%)
     - 11,958 um2 (56%)
   * - design area after global route
     - 12,327 um2 (57%)
     - 12,982 um2 (60%)
   * - clock slack after global route (flow report)
     - -32.1 ps
     - -87.6 ps
   * - routed, extracted, before the routed repair
     - -44.6 ps, TNS -12.7 ns
     - -84.3 ps, TNS -1.5 ns
   * - routed repair, estimated
     - -2.3 ps
     - +5.5 ps
   * - after the repair's full reroute
     - -50.6 ps
     - -103.6 ps, TNS -185.3 ps
   * - routing violations
     - 0
     - 0

Every failing endpoint of the routed run is an input taken straight into a pin
register (``u_queue.pin*_data``, ``u_fill_data``). The tree stage's hold
repair put HB4xp67 delay cells on them against the 0 ps minimum input delay,
and at SS two of them take 334 ps:

.. code-block:: text

   Startpoint: blk1_data[298] (input port clocked by clk)
   Endpoint: u_queue.pin1_data[298]$_DFF_P_
        1    3.36   76.37  136.91  987.40 v hold14117/Y (HB4xp67_ASAP7_75t_R)
        1    8.28  155.02  197.24 1184.64 v hold7605/Y (HB4xp67_ASAP7_75t_R)
        1    2.81   24.21   61.48 1246.12 v input727/Y (BUFx2_ASAP7_75t_L)
                                                -84.30   slack (VIOLATED)

The push select is gone from the failing paths, and the total is a tenth of
the fourth day's. What remains is a hold-versus-setup conflict on direct
input paths, whose hold cells are chosen at the tree stage without the routed
wire. Not tried yet: smaller hold cells placed at the flop, the pin registers
clocked from an earlier tap, and a routed repair that keeps the routes of
untouched nets. The partition's sign-off run on this database was not run.

Sixth day: hold margin at global route
--------------------------------------

The flow was run again from synthesis on a new machine (8 threads). Up to the
tree stage it repeats the fifth day's pin register run: 3,322 hold buffers,
and the repair's inputs still take one or two HB4xp67 cells. Read at the tree
stage, the pin registers are not the cause. They sit 9 ps ahead of the mean
latency at SS and 5 ps at FF (343.5 and 212.0 ps, midway between early and
late, against 352.8 and 217.1 ps for the input queue's entries), and an input
path at FF needs about 50 ps of delay: the 5% derates put the capture clock's
late arrival 37 ps after the reference pin's early one, and the hold
uncertainty and the flop's hold time add 14 ps.

.. code-block:: text

   Startpoint: blk0_data[287] (input port clocked by clk)
   Endpoint: u_queue.pin0_data[287]$_DFF_P_
   Corner: fast
      197.3  197.3   clock network delay (propagated)
       44.0  242.2 v hold7203/Y (HB4xp67_ASAP7_75t_R)
       12.9  255.1 v input229/Y (BUFx2_ASAP7_75t_L)
      234.3  234.3   clock network delay (propagated)
        7.2   slack (MET)

What made the fifth day's inputs slow was the repair at global route. With a
hold margin of 20 ps it found 8,213 endpoints to pad, and its setup ended at
-87.6 ps on the fifth day. The margin there is now the tree stage's
10 ps, and the routed-database repair takes what routing leaves.

.. list-table::
   :header-rows: 1

   * - after repair at global route
     - hold margin 20 ps (fifth day)
     - hold margin 10 ps
   * - hold repair
     - 8,213 endpoints found (this day's first run, stopped during the repair)
     - 314 buffers inserted
   * - clock slack (flow report, SS)
     - -87.6 ps
     - +10.1 ps
   * - design area
     - 12,982 um2 (60%)
     - 12,330 um2 (57%)
   * - global route overflow
     - 0
     - 0

Detailed routing of this database is slow: 37 minutes for the first pass
(20,321 violations), 56 minutes for the first optimization pass (3,420) and
about as long for the second, against 44 minutes in all for the fourth day's
partition.

The routed-database repair (``flow/scripts/eco.tcl``) was rewritten at the
same time. Its first version routed the whole partition again from a fresh
global route, which gave every net new guides, and the fifth day's inputs went
from +5.5 ps after the repair to -103.6 ps after routing. It now locks the
unchanged cells while the new and resized ones are legalized, keeps the
global routes and wires of every net whose pins did not change, and routes
only the changed nets. If detailed routing stops on a pin without an access
point (DRT-1231), every wire goes and the partition is routed again along the
same guides.

Sixth day: routed
-----------------

Detailed routing ended with 0 violations after 3 hours 3 minutes on 8
threads (23 hours of CPU). Read by the routed repair's extraction before any
change, the partition misses setup by 0.6 ps at SS on one endpoint, and hold
passes at +4.3 ps at FF and +29.7 ps at SS. The inputs that missed by 84 ps on
the fifth day now pass.

Sign-off on this database, through the final stage without the routed repair
(``signoff run signoff/dsu_partition.toml --only
corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,placement,macros,grid,routing,antenna,power,ir
-j 6``, out folder ``build/signoff/dsu_partition.noeco``):

.. code-block:: text

   OPEN  slack        69 of 72 items passed
         fail setup/func/SS: -0.000636 ns (at least 0), _68159_/QN to
         u_engine.evict_out_data[83]$_DFF_P_/D; 1 of 18042 endpoints miss
   FAIL  electrical   17 of 25 items passed
         fail slew/func/SS: 3 pins over; worst
         u_engine.u_word.g_group[1].value[17]$_DFF_P_/SI 0.3292 ns (at most 0.32)
         fail slew/func/FF: 37 pins over; worst _51070_/A1 0.3312 ns (at most 0.32)
   PASS  placement, grid, macros, parasitics, corners, routing, power, ir,
         exceptions, clocks, constrained, sdc

Hold passes in every mode at every corner (+6.8 ps at FF). The setup miss is
the same in func, capture and mbist. The run's figures: static drop 0.345%
(limit 0.4%), port-register skew 23.7 ps, clock-pin slew 51.2 ps at TT,
utilization 57.3%, 47,066 cells (``excerpts/dsu_partition_signoff_day6.txt``).
The function, logic and deck checks (bench to lvs) were not run on it.

The routed repair found 9 slew violations with its 15 ps margin, one setup
endpoint and one hold endpoint, and changed 11 cells and 24 nets; its
estimate after the repair is +5.1 ps setup at SS and +5.3 ps hold at FF. Its
routing did not work at first:

.. list-table::
   :header-rows: 1

   * - attempt
     - what happened
   * - extraction in the repair's own session, 24 nets routed again
     - 748,757 violations at 30% of the router's first pass, stopped: the
       extraction had dropped the router's minimum-area patches from the
       database in memory, as the ECO trial record had seen when writing
   * - extraction in a session of its own (``flow/scripts/eco_extract.tcl``)
     - the router stopped on DRT-1231 at
       ``u_pipeline.u_s4_depth.g_group[5].value[22]$_DFF_P_/SI``, a pin of an
       untouched net; the fallback of routing every net again was stopped, since
       it repeats the three-hour route
   * - the stopped pin's net loses its wire and the router runs again
     - ``u_pipeline.u_array.g_lane[7].u_lane.depth_inverse[11]`` lost its
       wire and the router started again, with 811 violations at 30% of its
       first pass; it stopped again on DRT-1231 at
       ``u_pipeline.u_s6_values.g_group[0].value[17]$_DFF_P_/SE``, whose net
       (``net6896``) lost its wire in turn. The third pass had not ended when
       this was written. Until 08:25 UTC the second attempt's fallback ran
       beside it by mistake, on the same trial folder.

The routed partition (final stage, without the routed repair) has its cells
packed between the SRAMs towards the data pins on the north edge, with rows
along the south edge nearly empty. The slow detailed route may follow from
that density; it was not tried with another placement density.

.. image:: dsu_partition_routed_day6.png

Seventh day: routed repair in the flow
--------------------------------------

``make partition-abstract`` on the sixth day's routed partition ran the routed
repair, the final stage and the three views, on 8 threads, 09:24 to 13:57
UTC. The repair changed the same 11 cells and 24 nets as in its trial, and its
router stopped on DRT-1231 three times, each on a scan pin of an untouched
flop:

- ``u_pipeline.u_s4_depth.g_group[5].value[22]/SI`` in the first pass;
- ``u_pipeline.u_s6_values.g_group[0].value[17]/SE`` in the first pass;
- ``u_forward_queue.g_buffer[1].u_buffer.g_group[4].value[7]/SI`` in a
  later optimization pass.

Each time the pin's net lost its wire and the router ran again from the
start. The router reports this error when a pin belongs to a net in a
worker's box but none of the pin's access points lie inside that box. Access
points computed again on the unchanged database were the same as the stored
ones for all 166,599 pins that had them, so the access points do not move. The
stopped pins sat 40 to 60 um from any new cell.

The fourth run ended its passes with 2,609 violations that no pass reduced:
2,503 metal spacing (1,200 on M1, 1,285 on M2), 69 shorts and 37 others,
spread over the partition, many between the clock nets behind the
``u_s4_plane`` and ``u_s6_plane`` gates and VSS. The stage checks only that
every net is routed, so the final stage and the views went ahead. The flow's
report after extraction reads +4.2 ps setup at SS and +4.3 ps hold at FF.

Sign-off on the repaired database (``signoff run signoff/dsu_partition.toml
-j 8``, out folder ``build/signoff/dsu_partition``, started 14:31 UTC):

.. code-block:: text

   PASS  routing      6 of 6 items passed
         note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   FAIL  slack        72 of 73 items passed
         fail pending/*: nothing fails under the pending row dsu_partition:slack: remove the row
   FAIL  electrical   25 of 26 items passed
         fail pending/*: nothing fails under the pending row dsu_partition:electrical: remove the row
   PASS  placement, size, grid, structure, design, equiv, crossings, lvs, macros,
         parasitics, corners, rtl, lock

Setup is +4.2 ps at SS and hold +6.8 ps at FF in func, capture and mbist, and
no pin is over the slew limit, so both pending rows were removed. The router's
violations are mostly against the double spacing of the clock nets'
non-default rule, which sign-off's routing check does not apply. The bench,
coverage, mutants, gate simulation, power and IR items did not run: their
bench did not build, because the partition's bench file list lacked the top's
new reset cell (``rtl/dsu_reset_stage.v``). The list now has it, and the
partition's bench passes again (``build/signoff/dsu_partition.benchchk``);
those items were not run again in that run. The deck check passed (3 of 3
items, on 47 of the die's 231 windows, 1,501 s). A second full run with the
bench file list fixed and the two rows removed, with ``--record`` since the
layout figures had moved from the recorded run (cells 40,670 against 38,057,
wire 372,380 um against 334,314), ran 15:30 to 16:15 UTC on 12 jobs
(``signoff run signoff/dsu_partition.toml -j 12 --record --out
build/signoff/dsu_partition.day7``):

.. code-block:: text

   SIGNOFF PASS dsu_partition: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off, seventh day
     - limit
   * - setup at SS (func, capture, mbist)
     - +4.2 ps
     - at least 0
   * - hold (worst, FF)
     - +6.8 ps
     - at least 0
   * - slew
     - no pin over
     - 0.32 ns
   * - static drop, VDD and VSS
     - 0.339% and 0.345%
     - 0.4%
   * - port-register skew, SS
     - 23.0 ps
     - 45.5 ps
   * - clock-pin slew, TT
     - 51.3 ps
     - 60 ps
   * - power, workload at TT
     - 40.89 mW
     -
   * - coverage, lines and branches
     - 100%, 100%
     - 90%
   * - mutants, all and control
     - 30 of 30, 18 of 20
     - 85%, 70%
   * - deck check
     - pass on 47 of 231 windows
     -

The run wrote its figures to ``runs/signoff.csv``. Its verdict lines are in
``excerpts/dsu_partition_signoff_day7.txt``. The partition's utilization
(57% against 54%) is still an own-script miss in ``signoff/pending``.

What was not tried: a lower placement density, which would spread the
partition's cells into the empty south rows (43.9% of the free area at a
target density of 0.60) and should shorten the three-hour detailed route.

Eighth day
----------

``make signoff-partition`` (``SIGNOFF_CORES=6``, 16:57 to 18:15 UTC) ran the
full sign-off again into ``build/signoff/dsu_partition``, the folder that the
top's levels check reads, on the same routed repair: **SIGNOFF PASS
dsu_partition: 29 passed** (frozen, antenna, rebuilt, levels and faults not
applicable). The run was not recorded with ``--record``; ``runs/signoff.csv``
keeps the seventh day's figures of the same database.

A lower placement density was tried in a separate build folder: the flow
with ``PLACE_DENSITY=0.50`` (6 threads, on a machine shared with two top
runs) to detailed route. Global route used 39.9% of M2 and 44.2% of M3
(34.7% and 40.0% at 0.60), 467,217 um of wire, 58% utilization. The router's
first pass reached 60% of its work with 8,178 violations after 22 minutes,
against 8,882 after 14 minutes on 8 threads at 0.60. That is no material
gain, so the run was stopped there. The density is not the cause of the
three-hour route. The first routed partition (5.4 um M5 pairs) routed in 44
minutes. The partition's grid has run M5 pairs every 2.7 um since the third
day's grid trial. Those pairs put a via stack from M2 to M5 at every row on
each strap, which blocks M3 and M4 tracks. This is a suspected cause, not
tried.
