Top placement
=============

``make top-place`` synthesizes ``dsu_top`` with the partition as a hardened
macro (its LEF and one Liberty view per corner, each written in a session of
its own from the placed partition), places the eight copies (south row R0,
north row MX, 10 um channels), and places the spine logic. Timing is at SS
with scan flops, clock gates, 5% derates and 27 ps of setup uncertainty on an
ideal clock, with the partition timed by its Liberty view.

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

Not checked: clock tree, routing, extraction, flat timing with the partition's
own paths (see the own checks record).
