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
partition-eco-trial``, ``flow/scripts/eco.tcl``) is the way to it; see the
ECO record.
