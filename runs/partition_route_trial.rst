Partition clock tree and routing trial
======================================

A trial of clock tree synthesis, global and detailed routing and GDS on the
placed partition (placement of 00:56 UTC, RTL of 00:13), in a scratch build
folder, to see what the next stages need before they are scripted.

Clock tree and hold
-------------------

With the platform's cell list, the post-tree repair ran out of buffers:

.. code-block:: text

   final |       0 |    8248 |            0 |    +8.2% | -43.096 | -2818.785 | u_pipeline.r7_index[1]$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 8248 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The tree has 23 clock nets: the root for the 25 macro and clock-gate pins, and
gated branches of 45 to 973 sinks (the input-queue entries and forward-queue
buffers take 485 each). The builder balances gated branches coarsely, so
adjacent chain flops on different branches see up to about 45 ps of skew at
FF, and every scan-shift path needs a hold buffer. The platform bars the HB
delay cells with its ``*xp*`` pattern. With them allowed (every other ``xp``
cell still barred), the same repair needed 2,666 hold buffers and ended at
-0.46 ps.

Routing
-------

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - global route
     - no overflow; M3 busiest at 37.7%
   * - detailed route
     - 0 violations after the optimization passes, 47 minutes on 6 threads
   * - antennas
     - 0 net and 0 pin violations
   * - setup at SS after routing (flow's extraction)
     - WNS -38.0 ps, TNS -2.77 ns
   * - skew
     - 342.6 ps source latency at ``u_free_list.take_pending`` against 155.2 ps at the forward-queue clock gate

The remaining setup misses end at the clock-gate enables of the input-queue
entries, whose gates sit early on the tree while the flops that compute their
enables sit late. The next step moves the clock gates' own clock pins later
on the tree (or builds the gated branches with the register tree) and repeats
the repair with the scan order taken after the tree.

Not run: sign-off of the routed partition, DRC and LVS by the kit's deck, IR.
