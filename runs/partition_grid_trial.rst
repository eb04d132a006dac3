Partition grid and hold-margin trial
====================================

Third day of layout, a trial outside the flow: the partition built from
synthesis to its views in a separate checkout and build folder, on 4 threads
(the flow pins 8, so its placement differs from the flow's), 00:52 to 02:55
UTC, then ``signoff run signoff/dsu_partition.toml`` in full on the result
(-j 4, 02:57 to 04:27 UTC). Two changes against the second day's partition:

- M5 supply straps a pair every 2.7 um in place of 5.4 um
  (``flow/scripts/partition_pdn.tcl``). The second day's VSS drop, 0.423%
  against 0.4%, sat at a clock buffer (``clkbuf_2_3_0_clk_regs``) beside two
  others, where the M1 and M2 rails carry the cells' current to the nearest
  VSS strap.
- A hold margin of 20 ps in the repair at global route
  (``partition_route_settings`` in the flow's makefile), against the 10 ps of
  the tree stage. The second day's routed partition missed hold by 9.3 ps at
  FF on ``scan_in[10]`` to ``u_pipeline.s4_depth[89]/SI``.

.. list-table::
   :header-rows: 1

   * - figure
     - second day (flow)
     - trial
   * - cells, utilization after routing
     - 46,856, 57.0%
     - 48,714, 58.0%
   * - hold at FF (sign-off)
     - -9.3 ps
     - +9.1 ps
   * - setup at SS (sign-off)
     - +3.0 ps
     - -10.1 ps, 11 endpoints (``part_id[0]`` to
       ``u_engine.evict_out_data[5]``)
   * - static drop, VDD and VSS (sign-off)
     - 0.40% and 0.423%
     - 0.358% and 0.359%
   * - detailed route
     - 0 violations
     - 0 violations
   * - sign-off
     - fail on slack and ir
     - open on slack; ir passes (its pending row has nothing under it); the
       record check fails, since the trial is not the recorded run; every other
       check passes

The denser M5 and the hold margin close the partition's drop and hold, and
cost 13 ps of setup at SS, which the routed-database repair of the ECO trial
recovered on the second day's partition (+16.5 ps there). Neither change is in
the flow yet: the top of this day was built on the second day's partition, so
that its sign-off and the partition's stay on one GDS.

Ninth day: a wider M5 pitch and detailed-route time
---------------------------------------------------

Detailed routing of the partition takes about three hours on 8 threads (route
stage 12,228 s in the main build; the first pass alone 37 minutes with 20,321
violations, the second 56 minutes), though global route left every layer
under 41% with no overflow. The M5 pairs every 2.7 um, each with a via stack
to the M2 rails, were the suspect. Trial: the flow from synthesis with M5
pairs every 4.05 um (``partition_pdn.tcl``, one line), in a separate
checkout and build folder on 6 threads, to the first pass of detailed route
(00:00 to 01:33 UTC).

.. list-table::
   :header-rows: 1

   * - figure
     - main build, 2.7 um, 8 threads
     - trial, 4.05 um, 6 threads
   * - global route resources M3 / M4 / M5
     - 565,431 / 446,007 / 463,990
     - 583,342 / 453,696 / 483,593
   * - first pass at 60% / 70% / 80%
     - 14:02 / 21:10 / 22:27, 8,882 / 8,882 / 12,004 violations
     - 17:40 / 29:35 / 31:14, 8,121 / 8,121 / 10,968 violations
   * - static drop at SS on the tree-stage database (``analyze_power_grid``,
       every M6 strap a source), VDD / VSS
     - 0.17% / 0.17%
     - 0.21% / 0.22%

On 6 threads against 8, the trial's first pass ran at the same pace, with
about 9% fewer violations, and its drop rose by a quarter, which would put the
sign-off drop (0.345% with the 2.7 um pitch) over 0.4%. The M5 pitch is not
what makes the partition's detailed routing slow, and the grid stays as it
is. The trial was stopped in its first pass; nothing of it is in the flow.
