Partition placement
===================

``make partition-place`` takes ``dsu_partition`` from the RTL through
synthesis, floorplan, scan swap, global placement with scan stitching, and
detailed placement, all timed at SS with scan flops, clock gates, 5% derates
and 27 ps of setup uncertainty on an ideal clock.

First placement
---------------

The first full-size placement (RTL of 23:35 UTC) missed setup at SS in three
places:

.. code-block:: text

   u_pipeline.s4_buffer[*] -> u_pipeline.s5_spill ...            -140 ps, 19 endpoints
   u_mask_ram.u_macro (rd_out) -> u_pipeline.s4_rows[*]          -133 ps, 47 endpoints
   u_pipeline.u_reencoder.c6_word[*] -> u_free_list.free_map[*]   -58 ps, 124 endpoints

- The spill decision at P4 started from a depth select that fanned out across
  the block behind six repeaters, followed by 20 logic levels.
- The mask/plane RAM read (240 ps at SS with the 10% derate on its
  typical-only view) fed 22 levels of decode and plane arithmetic in P3.
- The raw-slot take and put were decided from the re-encode in the cycle of
  the free-list update.

The RTL was changed at each cause: the sample depths are registered at P3
from the forward-queue buffer, the plane rows stay in carry-save form after
the macro and the lanes finish the sum at P4, the tile-wide planarity
reduction moved to P5, and take and put are registered out of P6 with the
issue rule counting the pending take.

Second placement
----------------

The same flow on the RTL of 00:13 UTC:

.. code-block:: text

   core 201.96 x 100.71 um, 20339 um2
   cells 38912 (5617 um2), sequential 7176, scan flops 7154
   taps 1682 (49 um2), macros 4 (4916 um2)
   utilization 52.0% of the core (cells, taps and macros)
   Vt: SLVT 3973, LVT 11583, RVT 23356, SLVT 10.2% of cells
   setup slow: WNS 0.0 ps (worst slack 35.9), TNS 0.0 ps
   hold fast: WNS 0.0 ps (worst slack 0.2), TNS 0.0 ps

.. list-table::
   :header-rows: 1

   * - figure
     - first placement
     - second placement
   * - worst setup slack at SS
     - -140 ps
     - +35.9 ps
   * - cells after synthesis
     - 37,985
     - 27,186
   * - utilization
     - not recorded
     - 52.0%
   * - global-route overflow (placement estimate)
     - not recorded
     - 0

The outline grew from the planned 181 x 90.5 um core to 202 x 100.7 um,
because the cells after repair take 5,617 um2 against the 3,900 um2 planned.
The worst remaining path runs from ``blk1_valid`` through its input buffer
and a 96-load buffer into the input-queue entries (+35.9 ps).

Third placement
---------------

The RTL of 02:50 UTC keeps one spill-mask register per forward-queue buffer.
Placed again with the same flow, the partition has 38,958 cells, 52.0%
utilization, 6.5% SLVT, and a worst setup slack of +25.2 ps at SS, now on the
path from the re-encoder's ``c6_word`` register into the tag RAM's write data
(50 ps of macro setup). Hold at FF is +0.1 ps on an ideal clock. The report is
in ``excerpts/dsu_partition_placed_report.txt``.

Not checked here: clock tree, routing, extraction. Hold is judged on an ideal
clock only.
