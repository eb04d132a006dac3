Sign-off runs
=============

Partition
---------

``signoff run signoff/dsu_partition.toml -j 4 --record`` ran whole on the
routed partition of the second day (partition routing record), in 86 minutes,
and wrote ``runs/signoff.csv``. The shift IR variant (``signoff run
signoff/dsu_partition_shift.toml --only power,ir``) ran after it on the same
database. Excerpt: ``excerpts/dsu_partition_signoff.txt``.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, placement, grid, size, structure, design, equiv, crossings, lvs, macros, parasitics, corners, bench, routing, power, coverage, rtl, drc, mutants, exceptions, clocks, constrained, sdc
     - pass
   * - slack
     - open: setup met in every mode and corner (+3.0 ps at SS in func, capture
       and mbist); hold -6.2 ps at SS, -6.1 ps at TT and -9.3 ps at FF in every
       mode, all on one endpoint, ``scan_in[10]`` to
       ``u_pipeline.s4_depth[89]/SI``
   * - ir
     - fail: VDD passes; VSS drops 0.423% (2.96 mV, at a clock buffer) against
       the partition's 0.4%
   * - electrical, gatesim, record
     - every item of the design passed (slew, port buffers, all 20 netlist
       simulations including the BIST fault run); each failed only on its
       stale pending row, since removed
   * - frozen, antenna, rebuilt, levels, goals, faults
     - not applicable, as the command states

Figures from ``build/signoff/dsu_partition/report.json``: 46,856 cells of
6,634 um2, utilization 57.0%, power 36.5 mW on the workload (macros 30.7 mW),
clock latency 336 ps and skew 47 ps at SS, port skew 26.8 ps, clock slew
42.7 ps, no DRC marker, no router violation, lines and branches 100%, mutants
30 of 30 and 19 of 20.

Shift IR variant: 30.5 mW and a static drop of 0.215% (1.51 mV), within 0.4%.
The worse of the two partition figures is the workload's 0.423%.

The changes from the first run (first day, on 4 jobs, 93 minutes): the slew
and port-buffer misses and the 31.8 ps setup miss are gone, after the port
buffer on every ``scan_in`` and the margins of the repair at global route; the
static drop rose from 0.372% to 0.423% with the routing of this run, and hold
misses by up to 9.3 ps where the first run missed by 6.4 ps.

The hold miss comes from detailed routing: the flow's repair at global route
left 10 ps of margin. A trial of the routed-database ECO (``make
partition-eco-trial``, ``flow/scripts/eco.tcl``) met hold at every corner
with 14 buffers, but its rerouted database failed the routing rules (run
record "Routed ECO trial on the partition").

Top
---

``signoff run signoff/dsu_top.toml -j 8 --record`` ran whole on the second
day's routed top (top routing record) after the partition's run, from 21:50
to 23:05 UTC, and added the top's figures to ``runs/signoff.csv``. The shift IR
variant (``signoff run signoff/dsu_top_shift.toml --only power,ir -j 4``) ran
beside it. Excerpt: ``excerpts/dsu_top_signoff.txt``.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, size, design, placement, grid, macros, bench, coverage, parasitics, corners, power, lvs, gatesim, exceptions, constrained, sdc, routing, mutants, drc, goals
     - pass
   * - structure, crossings, equiv, rtl
     - failed in this run on items that the configuration had not listed: 105
       lockup latches and 18 unread inputs (structure), the last ``hclk`` flop
       of a top chain into its ``clk`` lockup latch (crossings), and the eight
       top lockup latches, which take their chain's last flop in place of the
       RTL's empty chain (equiv, rtl; rtl also left ``u_partN/blk1_data[484]``
       unmatched). With the latches and inputs under ``[[allow]]``, an entry of
       scheme other for the lockup, and the lockup inputs held under
       ``[[inserted]]``, ``signoff run --only structure,crossings,equiv,rtl``
       (out folder ``build/signoff/dsu_top.logic``) passes all four
   * - slack
     - fail: setup -420.0 ps at SS in func, capture and mbist; hold -129.9 ps
       at FF in the same modes and -759.1 ps at SS in shift
       (``u_control.u_request_sync.first``, where ``hclk`` meets the 1 ns
       ``clk`` tree as a synchronous clock); output setup -176 ps on
       ``res0_valid``; a 49 ps pulse-width miss on one distributor flop
   * - clocks
     - fail: port-register skew 204 ps at SS against 45.5 ps; clock slew
       421 ps at TT against 60 ps on 175 pins of the distributor
   * - electrical
     - fail: slew over 0.32 ns on 881 pins at SS, worst 0.815 ns on a cloned
       clock-gate enable in the L2 link; the top went to detailed routing
       without repair at global route
   * - ir
     - fail: 5.88% (41.2 mV) on VDD and 5.79% on VSS at u_part0 and u_part6,
       against the top's 2.0%
   * - levels
     - fail: the partition's run ends in FAIL
   * - frozen, antenna, rebuilt, faults, record
     - not applicable (record: the figures were written, not compared)

Figures from ``build/signoff/dsu_top/report.json``: power 316.0 mW on the
workload (the eight partitions 291.7 mW of it), clock latency 891 ps and skew
343 ps at SS, port skew 245 ps, 2,522,400 um of wire, no DRC marker, no
router violation, lines 99.6% and branches 99.5%, mutants 27 of 30 and 19 of
20.

Shift IR variant: 319.1 mW, 5.88% on VDD and 5.81% on VSS. Each partition
counts with its workload power of 36.46 mW there too, so the variant shows the
top's own shift activity only. With the partition's 0.423% the two levels add
up to 6.3% against 2.4%.
