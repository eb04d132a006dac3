Menhaden-DSU specification
==========================

Menhaden-DSU is the depth-stencil unit of one GPU memory partition. It takes
4x4 blocks of D24S8 samples on two inputs, tests depth against a plane stored
for each 8x8 tile and stencil against a compressed stencil tile, writes the tile
back, and returns a 16-bit pass mask for every block. Eight tile partitions
cache 256 tiles each, backed by the L2 slice over a credit-based link. The unit
runs at 1.1 GHz in ASAP7 and takes two blocks (32 samples) per cycle.

The design has two levels. ``dsu_partition`` holds one tile partition. It is
hardened once and placed eight times, as ``u_part0`` to ``u_part7``.
``dsu_top`` holds the common logic in a spine between two rows of partitions.
The ports, registers, link messages and their meeting cases are defined in the
interface document (Menhaden-DSU interface), and this document gives the
structure behind them.

Tile state
----------

A partition caches tiles direct-mapped, with index ``tile[10:3]`` and tag
``tile[19:11]``. The stencil of a tile is kept in one of three encodings:

- constant: every sample holds value A
- two-value: each sample holds A or B, as its bit in a 64-bit mask says
- raw: each quadrant has a class. Quadrants of class 0, 1 or 2 are decoded as in
  a two-value tile, and quadrants of class 3 are stored in a raw slot.

Quadrant classes, against the tile's A and B:

.. list-table::
   :header-rows: 1

   * - class
     - quadrant holds
   * - 0
     - A in every sample
   * - 1
     - B in every sample
   * - 2
     - A and B only, as the mask says
   * - 3
     - other values, with the quadrant's 16 bytes in the raw bank

A raw tile keeps its A, B and mask, so a tile that turns raw writes only the
quadrant that changed. The other quadrants stay readable from the mask, and one
raw write per block is enough.

Tag RAM word (``fakeram_256x64``):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 0
     - ``valid``
   * - 1
     - ``dirty``
   * - 2
     - ``owner``: 0 here, 1 the depth cache (no other field is used)
   * - 11:3
     - ``tag``
   * - 13:12
     - ``encoding``: 0 constant, 1 two-value, 2 raw
   * - 21:14
     - value A
   * - 29:22
     - value B
   * - 36:30
     - raw slot (raw only)
   * - 44:37
     - class of quadrant q in bits [38+2q:37+2q] (raw only)
   * - 63:45
     - zero

Mask/plane RAM word (``fakeram_256x128``):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63:0
     - mask, where bit 16q + i is sample i of quadrant q and is set for B
   * - 87:64
     - ``z0``, unsigned
   * - 107:88
     - ``dzdx``, signed
   * - 127:108
     - ``dzdy``, signed

Raw banks (two ``fakeram_256x128``): quadrant q of raw slot s is at bank q[0],
address ``{s, q[1]}``. A word holds sample i of the quadrant in bits [8i+7:8i].
There are 128 raw slots.

Every macro sits behind a wrapper that also holds its MBIST collar. The fakeram
has no write mask, so every write is a whole word.

Re-encoding
~~~~~~~~~~~

After a block, the 16 new values of its quadrant are classed against the tile's
A and B. For a constant tile, B is first taken as the first new value, by sample
index, that differs from A (B equals A if there is none). The other quadrants
keep their classes. These are all 0 in a constant tile, come from the mask in a
two-value tile (all clear 0, all set 1, otherwise 2), and are as stored in a raw
tile. Then:

- every class 0 gives constant A
- every class 1 gives constant B (stored as A)
- no class 3 gives two-value A, B
- otherwise the tile is raw

The mask is rewritten with every re-encode. A quadrant of class 0 gets clear
bits and one of class 1 set bits, the block's own quadrant gets its bits from its
new values, and quadrants of class 2 or 3 keep theirs. Rewriting only the block's
own quadrant is not enough, because a tile that was two-value, turned constant
and then two-value again would read stale bits in its other quadrants.

A tile that turns raw takes a free raw slot. A raw tile that stops being raw
frees its slot. A class-3 quadrant of the block is written to the raw bank.

Partition pipeline
------------------

The partition's units are the ordering tracker with the issue logic, the tile
decoder, the depth-plane evaluator and compare, the stencil operation array, and
the tile re-encoder. The stencil array has 16 lanes (parameter ``LANES``). The
requirements allow 12 to 16 lanes once trial synthesis gives area. The pipeline
below assumes 16, and a narrower array would need two passes of each block
through P4 and P5.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - P0
     - pin registers of both streams, then the five-entry input queue
   * - P1
     - issue on an even cycle, ordering tracker, tag RAM read
   * - P2
     - tag compare (hit, miss or forward), mask/plane RAM and raw bank reads
   * - P3
     - tile decode to 16 stencil values, plane evaluation at the 16 samples
   * - P4
     - depth compare and stencil compare in each lane, planarity check
   * - P5
     - stencil operation, write mask, pass mask into the result queue
   * - P6
     - re-encode, raw slot allocation, tag RAM write
   * - P7
     - mask/plane RAM and raw bank writes

A stage counter that leaves reset at zero gives the even cycles. Each SRAM
alternates a read slot and a write slot. The tag RAM is read in P1 and written
in P6, and the others are read in P2 and written in P7. A block presents its
address in the named stage, the SRAM acts on the edge that ends it, and read
data is used in the next stage. Blocks issue on even cycles, so their reads and
writes never meet, and after any stall issue resumes on an even cycle. A
partition therefore takes at most one block every two cycles.

A block is issued only when:

- the queue holds it and the cycle is even
- no miss, spill, flush, eviction or tag initialization is in progress
- the result queue has an entry for it and for every block in P1 to P5
- the forward queue has an entry for it and for every block in P1 to P6
- free raw slots, less one for each block in P1 to P6, number at least two

The last rule reserves a slot for every block in flight, since any of them may
turn its tile raw at P6, and keeps one spare for a fill. When it fails with the
pipeline empty, the partition evicts raw tiles, starting at a rotating tag
index, until the rule holds again.

Same-tile forwarding
~~~~~~~~~~~~~~~~~~~~

A block may follow another of the same tile two cycles behind, so the words it
reads miss the writes of up to two older blocks.

- P3 takes the tile state (tag word, mask/plane word and the raw word of its
  quadrant) of the block of the same tile that is in P7, in place of the SRAM
  words.
- P4 takes the new values of its quadrant from the block that was in P5 on the
  previous cycle (and is now in P6), when that block is of the same tile and
  quadrant.
- P6 re-encodes against the tag word and the mask/plane word that the block
  ahead of it produced in P6, when that block is of the same tile (the P6 chain).
  The tag word alone is not enough, since the mask of the other quadrants may
  have changed.

The P5 to P4 bypass and the P6 chain each close a loop within two cycles. They
are the critical paths of the partition.

Misses
~~~~~~

A block that hits a tile of another tag at the same index is a miss. The queue
keeps a block until P2 has seen it hit, so a miss returns the block to the head
of the queue. Issue stops, the pipeline drains, the victim is written back if it
is dirty and owned here, its slot is freed, the request is sent, and the fill is
written. The block then issues again and hits. Each partition has at most one
miss outstanding. It has made room for the tile (the index and, for a raw tile,
a raw slot) before it sends the request, so it can always accept the fill.

Depth spill
~~~~~~~~~~~

P4 finds that a depth write leaves the tile non-planar. The block completes as a
hit. Every younger block of the same tile in P1 to P4 becomes a forward, with no
local write. Issue stops. Once the pipeline has drained, the partition reads the
tile, sends the spill, and writes the tag word with ``owner`` set, freeing the
raw slot. Forwards of that tile are sent after the spill. A block that hits a
tile with ``owner`` set is a forward. It returns a result with ``forwarded`` set
and queues its message at P6.

A spill found at P4 in the same cycle as a conflict miss at P2 on the same index
is handled first. The miss then finds its victim owned by the depth cache and
writes nothing back. In the other order the tile would be evicted as an ordinary
tile, the fill would replace it, and the spill would find its tile gone.

Tag initialization
~~~~~~~~~~~~~~~~~~

After a core reset each partition writes all 256 tag words invalid before it
reports ready, because the tag RAM keeps its contents through reset and powers
up random. The walk writes one word per cycle. ``smpN_ready`` and ``l2_link_active`` stay
low until all eight partitions are ready (the interface, section "Clocks and
resets", gives the edge).

Partition boundary
------------------

Every partition port is registered at the pin on both sides. The one exception
is the evict chain input, which passes one OR gate before its register. The two
block streams load their pin registers on every edge, and the input queue
chooses between them one cycle later, so the block valids drive no select or
clock-gate enable ahead of a register.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk``
     - in
     - core clock
   * - ``rst_n``
     - in
     - synchronous core reset from the top's reset pipeline
   * - ``part_id[2:0]``
     - in
     - partition number, tied at the top
   * - ``blk0_valid``, ``blk1_valid``
     - in
     - block for this partition on stream 0 or 1, at most one per cycle
   * - ``blk0_data[484:0]``, ``blk1_data[484:0]``
     - in
     - broadcast streams: [441:0] sample block, [483:442] resolved state, [484] input
   * - ``blk_credit``
     - out
     - one pulse for each input-queue entry freed, five credits after reset
   * - ``res_valid``, ``res_data[64:0]``
     - out
     - result, [63:0] as at the result port, [64] result port
   * - ``res_credit``
     - in
     - one pulse for each collector entry freed, five credits after reset
   * - ``req_valid``, ``req_tile[19:0]``
     - out
     - fill request, held until granted
   * - ``req_grant``
     - in
     - one pulse when the request is taken
   * - ``evict_req``, ``evict_beats[2:0]``
     - out
     - a message is ready, with its beats less one, held until granted
   * - ``evict_grant``
     - in
     - one pulse to send the message
   * - ``evict_in_valid``, ``evict_in_last``, ``evict_in_data[255:0]``
     - in
     - evict chain from the partition upstream, zero at the chain's head
   * - ``evict_out_valid``, ``evict_out_last``, ``evict_out_data[255:0]``
     - out
     - registered OR of the chain input and this partition's own beats
   * - ``fill_valid``, ``fill_last``, ``fill_data[255:0]``
     - in
     - fill broadcast
   * - ``flush_start``
     - in
     - one pulse to write back and invalidate every tile
   * - ``flush_busy``, ``idle``, ``ready``
     - out
     - flush in progress, nothing queued or in flight, tag RAM initialized
   * - ``stat_miss``, ``stat_spill``
     - out
     - one pulse per miss or spill
   * - ``mbist_active``
     - in
     - the collars own the SRAMs
   * - ``mbist_clear``
     - in
     - clears the fail bits
   * - ``mbist_cmd_valid``, ``mbist_cmd_write``, ``mbist_cmd_addr[7:0]``, ``mbist_cmd_data``
     - in
     - one March access to every macro, a write or a read-and-compare, with data all zeros or all ones
   * - ``mbist_fail[3:0]``
     - out
     - sticky fail bit of each macro
   * - ``scan_en``, ``scan_in[11:0]``, ``scan_out[11:0]``
     - in, in, out
     - scan, stitched after placement

The top grants one evict message at a time across both halves of the spine, so
only one partition drives a chain at once. A granted partition drives its beats
with valid and last, and may leave gaps. It drops ``evict_req`` for at least one
cycle after each grant.

Top units
---------

- Sample distributor. A two-entry skid buffer on each input, with an acceptance
  stamp on each entry, a slot lookup for the block's face, steering by
  ``tile[2:0]`` and a credit counter for each partition. It sends at most one
  block a cycle to each partition, the older first. A block waits while an older
  block for the same partition waits in the other input's buffer.
- Result collector. A five-entry buffer for each partition, a round-robin
  arbiter and a candidate register for each result port, a result stage for
  each port halfway to the east edge, and at the east edge each port's output
  register, a three-entry queue and a one-entry wait register. The candidate
  pushes into the stage when its port has a credit. The order of one tile's
  results across both ports is kept at the east edge ("Result ports"). A
  result of a tile whose older result is still held on the other port moves
  to the wait register, so
  results of other tiles pass it. It enters the output register on the edge
  after that older result has been taken, so results of one tile alternating
  between the ports still leave one every two cycles.
- L2 link. A round-robin arbiter over the partitions' requests, the evict chain
  of each half, credit counters and the fill broadcast. One evict message is
  granted at a time across both halves, and the next waits until the last beat
  of the current one has reached the link. A granted request is held as taken
  until the link sees it low. A partition's request is held until its earlier
  evict messages have left the pins.
- Evict grant. The link keeps a stale bit for each partition, set by the
  partition's grant and cleared when the link sees its ``evict_req`` low. Only a
  partition with its stale bit clear and its request high can be granted. The
  rule holds for any delay between the link and the partition. A rule that
  held the owner back after its last beat until its request was seen low
  deadlocks, because a queued forward raises ``evict_req`` again before a long
  spill's last beat arrives (link model). A tail clears its partition's open
  bit, which holds back the partition's fill request, only when the partition
  holds no newer grant, so that the request still follows every evict message
  of its partition.
- Spine stages. ``u_stage_west`` serves ``u_part0`` and ``u_part4``, and
  ``u_stage_east`` serves ``u_part3`` and ``u_part7``. Each stands in the spine
  at the middle of its half, on the centre side of its outer partitions' pins,
  and every signal between the centre units and those partitions passes exactly
  one of its registers, in each direction. The inner partitions are wired to the
  centre units directly. A stage holds one copy of each block stream and of the
  fill broadcast for its two partitions, which is clock-gated in groups of 32
  bits by the OR of the stream's valids (or by ``fill_valid``). The return side
  is not gated, so that no gate enable takes budget from a partition path. The
  outer partitions' last reset pipeline stage is in the stage, and every control
  flop of the stage resets to 0 with it.
- AHB register block on ``hclk``, with the staging registers and the four-phase
  handshake for core-side accesses.
- Test controller. The TAP on ``tck``, the March C- controller on ``clk`` with a
  pipelined command bus to the 32 collars, and the scan configuration muxes.
- A reset synchronizer for each domain, and a core reset pipeline of equal depth
  to every partition and to the top's own logic.

The evict chain links are not staged. A register on the OR chain would have to
be ungated and reset to zero, or it would keep the last beat of one message in
the next. The longest link, diagonally across the spine from ``u_part4`` to
``u_part1`` (and ``u_part7`` to ``u_part2``), is about 270 um, which takes about
650 ps with the partitions' own parts at the 1.55 ps per um of the routed top.
Flat timing checks it.

Result ports
~~~~~~~~~~~~

Each result port keeps, at the east edge, its output register (which drives
``resN_valid`` and ``resN_data``), a circular queue of three entries behind it
and a one-entry wait register. The collector's candidate register pushes into
the port's result stage, a single register halfway to the east edge whose data
loads on every edge, and the port takes the result on the next edge. The
collector reads nothing from the ports except their returned credits, so no
one-cycle path runs between the collector and the east edge.

Results of one tile leave in acceptance order across both ports. They come
from one partition buffer, and a buffer's head is held while the other port's
candidate holds an older result of its tile that is not pushed on this edge.
So the results of one tile are pushed in order, on different edges, and reach
the east edge in that order. When a result arrives, every result of its tile
held by the other port is older, and the result records how many there are.
The count drops by one on the edge after the other port takes a result of that
tile, and the result is free when its count, less a take seen now, is zero.

- With the queue empty, an arriving result that is free loads the output
  register directly.
- A result that does not enter the output register goes to the queue tail, or
  into an empty wait register when it is not free. No result is dropped.
- The wait register goes first when both it and the queue head are free. A
  wait register that is not free does not hold back results of other tiles.
- A head that is not free moves into an empty wait register, so results of
  other tiles pass it. A wait register that empties on an edge takes a new
  result on the next edge only. With the wait register full, a head that is
  not free holds the results behind it.
- A head never passes a result of its own tile in its own wait register.
- Every arrival is written at the queue's tail pointer, whether or not it
  passes, so the queue and the wait register load on registered conditions.
  ``resN_ready`` drives only the output register's clock gate, the valids, the
  pointers and the taken register.

Every decision at the east edge reads registered state, so a waiting result
enters the output register on the edge after the other port's older result of
its tile is taken, and a tile alternating between the ports leaves one result
every two cycles. Each wait points to a result that reached the east edge on
an earlier edge, so waits cannot form a cycle. The ports take their reset from
their own copy of the reset pipeline's last stage, placed beside them, at the
collector's depth.

Credits
~~~~~~~

The input credit loop of an outer partition runs from the distributor's send
into the spine register (edge 1) through the stage (2), the partition's pin
register (3), P0 (4), issue at P1 (5), P2 (6), the pop and credit pulse (7),
the stage (8), the centre register (9) and the counter update (10), so the
next send is at edge 11. Ten cycles at 0.5 blocks per cycle need exactly five
credits, so the input queue has five entries and gives five credits after
reset. The loop must not grow: one more cycle in it needs a sixth entry. The
inner partitions' loop is eight cycles and leaves one credit spare. The result loop of an outer partition is
seven cycles, and the collector keeps five entries for each partition. The
workload run measures both figures (``test=workload``, ``test=partition_peak``).

Each result port gives the collector four credits. A push into the result stage
at edge E reaches the port at E+1 and is taken at E+2 at the earliest. The
port's taken register loads at E+2, the return register at the collector at
E+3, and a push may use the returning credit on edge E+4, since the push reads
the return register as well as the counter. Four credits therefore carry one
result a cycle on each port, and the loop must not grow. The port holds at
most four results in its output register, queue and wait register.

The core is idle only when the distributor's credit counters are back at five,
the collector's result credit counters are back at four, and the stages hold no
block, result, credit pulse, fill beat, request or grant.
A block that has left a stage for a partition's pin register is then still
counted, since its credit has not come back. ``STATUS`` and the BIST refusal use this rule.

``CTRL.flush`` reads 0 only when the partitions' ``flush_busy`` copies have
dropped and every evict message that the link granted to a partition before
that partition's copy dropped has left the pins. A partition's write-backs are
all granted before its ``flush_busy`` drops. The link counts for each partition
the messages granted and not yet out of the pins, keeps that count as owed while
the partition's flush runs, and then lowers the owed count on each last beat of
the partition. Later forwards and spills therefore never hold the flush. With
the copies already low, the flag falls on the ``clk`` edge after the one on
which the last owed beat leaves the pins.

Latency
-------

A block for an outer partition passes 16 registers between the pins, and its
result is taken on the edge after the last one. A block for an inner partition
skips the two spine stages and passes 14. The distributor looks up the slot,
steers the block and checks its credit in the cycle after acceptance, so its
work ends at the spine register. The result leaves P5 straight into the
partition's output register while the result queue is empty, and the collector
lands it in a spine register before its buffer. The count below starts at the
edge that accepts the block, for an outer partition.

.. list-table::
   :header-rows: 1

   * - edge
     - register
     - place
   * - 0
     - input skid buffer
     - spine centre
   * - 1
     - spine register, which launches the broadcast
     - spine centre
   * - 2
     - spine stage (outer partitions only)
     - middle of the spine half
   * - 3
     - pin registers of both block streams
     - partition, at its pins
   * - 4
     - P0, input queue
     - partition
   * - 5 to 8
     - P1 to P4
     - partition
   * - 9
     - P5, into the head of the result queue, the partition's output register
     - partition, at its pins
   * - 10
     - spine stage (outer partitions only)
     - middle of the spine half
   * - 11
     - collector spine register
     - spine centre
   * - 12
     - collector buffer
     - spine centre
   * - 13
     - collector arbiter output, the candidate register
     - spine centre, east end
   * - 14
     - result stage
     - halfway to the east edge
   * - 15
     - output register of the result port
     - east edge
   * - 16
     - result taken
     - 

The result is taken 16 cycles after the block, or 17 when the block reaches P0
on an odd cycle and waits one cycle to issue. An inner partition's result is
taken after 14 or 15 cycles. The interface allows 17, so the result path can
take no further register. The result stage spends the cycle that the first
layout kept in reserve: with the ports at the east edge, the collector's
decisions read their state across about 300 um in one cycle. The testbench
measures the worst figure as ``bench_latency_cycles`` in ``test=latency``.

Floorplan
---------

Partition
~~~~~~~~~

The partition is sized from the specification's utilization of 54%, taken over
cells and macros together. Cell area is estimated before synthesis at 0.13 um2
a cell, with 15% added for repair buffers, hold buffers and taps. The macro
sizes come from the fakeram LEFs, so the outline is an estimate.

.. list-table::
   :header-rows: 1

   * - item
     - area (um2)
   * - 26,000 cells at 0.13 um2
     - 3,380
   * - repair, hold buffers and taps (15%)
     - 507
   * - ``fakeram_256x64`` (16.72 x 42.0 um)
     - 702
   * - three ``fakeram_256x128`` (16.72 x 84.0 um each)
     - 4,213
   * - total
     - 8,803
   * - core at 54%
     - 16,301
   * - core as placed, 181 x 90.5 um (2:1)
     - 16,381 (53.7%)
   * - die with a 1 um margin, 183 x 92.5 um
     - 16,928

The outline is set again from the first synthesis, which gave 38,061 cells
(7,154 flops) of 4,747 um2. With the scan flops and 15% for repair these take
about 6,006 um2, and with 90 um2 of taps and the macros 11,012 um2, which at 54%
needs a core of 202 x 101 um in a die of 204 x 103 um. The placed partition
uses 52.0% of that core (run record "Partition placement"). The figures below keep
the first estimate's names for the macro positions, which did not change.

The macros stand upright at the two short ends, two at each end, with their
pins facing the logic band between them.

- West end. The mask/plane RAM sits against the west core edge and the tag RAM
  inside it. Both are flipped (``MY``), because the fakeram has its pins on its
  west side. The tag RAM is centred, and the logic band reaches into the space
  above and below it.
- East end. Raw bank 1 sits against the east core edge and raw bank 0 inside it,
  both unflipped (``R0``).
- A 4 um channel between the two macros of a pair lets the outer macro's pins
  escape on M4 and M5 and cross the inner macro on M5 and M6.
- The macros are centred vertically. The 84 um macros leave 3.25 um above and
  below inside the core, so the macro halo is 2 um on every side.
- The logic band is about 102 um wide. With the space beside the tag RAM it has
  about 10,000 um2 for 3,890 um2 of cells, a local density of about 40%.

The partition routes M1 to M6. Its pins are on two edges:

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layers
   * - north (long), between the inner macros
     - every other port of the boundary, about 1,850 pins
     - M3 and M5
   * - west (short), near the north-west corner
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out`` and the
       ``mbist_*`` ports
     - M4 and M6
   * - supply
     - VDD and VSS straps over the whole partition
     - M6

The data pins sit over the logic band, about 106 um, because M3 is blocked over
the macros. At a pin on every second track, M3 (0.072 um) and M5 (0.096 um) hold
about 2,580 pins there, so the edge is about three quarters full. The west pins
lie beside the mask/plane RAM, so they use M6 over it and M4 only in the strip
above it.

Top
~~~

The top is 866 x 301 um. Two rows of four partitions lie on either side of a
horizontal spine 90 um high. The south row is placed ``R0`` and the north row
``MX``, so that every data edge faces the spine and every partition clock pin
lies at the spine, at the partition's west end.

.. list-table::
   :header-rows: 1

   * - instances
     - row
     - orientation
     - lower-left corners (um)
   * - ``u_part0`` to ``u_part3``
     - south
     - ``R0``
     - (10, 2.5), (224, 2.5), (438, 2.5), (652, 2.5)
   * - ``u_part4`` to ``u_part7``
     - north
     - ``MX``
     - (10, 195.5), (224, 195.5), (438, 195.5), (652, 195.5)

The width is four partitions of 204 um and five channels of 10 um, between the
partitions and along the west and east edges, within the specification's limit
of 12 um. The height is two partitions of 103 um, the spine and a strip of
2.5 um at the north and south edges.

The spine holds the top's units:

- at the centre, over about 240 um: the input skid buffers, the distributor with
  the slot table, the spine registers, the collector, the L2 link, the March
  controller and the core reset synchronizer with the root of the reset
  pipeline
- at the middle of each half, on the centre side of the outer partitions'
  pins: the spine stage of those two partitions
- at the west end: the AHB register block and the TAP
- halfway between the collector's candidate registers and the east edge: the
  result stages of both ports
- at the east end: the output registers, queues and wait registers of the two
  result ports, with their own copy of the reset pipeline's last stage
- beside each partition's west corner: the scan configuration muxes of that
  partition

Top pins:

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - layer
     - position
   * - ``smpN_*``
     - north
     - M3, M5, M7
     - in the three middle channels, a third of each bus in each
   * - ``l2_*``
     - south
     - M3, M5, M7
     - in the three middle channels, a third of each bus in each
   * - ``resN_*``
     - east
     - M4, M6
     - at the spine
   * - ``ahb_*``, ``hclk``, ``hresetn``, ``tap_*``, ``tck``, ``clk``, ``rst_n``, ``scan_*``
     - west
     - M4, M6
     - at the spine

Sample and L2 wires run down the channels between the partitions into the
spine, and no signal wire crosses a partition. The plan had them cross the
partitions on M7, but global routing gives no capacity over a hardened
partition on any layer, M7 included, and those wires overflowed (187,555 at
placement). Pins at the spine's ends put input 0 about 850 um from the far
partitions and missed setup by 123 ps (top placement record). The channels
outside the spine hold no rows and take no cells, so repeaters and spine logic
stay in the spine. The top routes M1 to M7, and M8 and M9 carry only power.

Spine height
~~~~~~~~~~~~

The spine height is set by the wires that run along it. The busiest places are
just west and just east of the centre units, where the buses of one half pass.

.. list-table::
   :header-rows: 1

   * - wires along one half of the spine
     - count
   * - two block streams of 485 bits
     - 970
   * - stream valids (two per partition) and input-queue credits
     - 12
   * - fill broadcast (valid, last and 256 data bits)
     - 258
   * - evict chain of the half
     - 258
   * - results of four partitions (66 each) and their credits
     - 268
   * - fill requests and grants (22 per partition)
     - 88
   * - evict requests, beat counts and grants (5 per partition)
     - 20
   * - flush, status and event lines
     - 21
   * - core reset, one per partition
     - 4
   * - MBIST command bus (13) and fail bits (16)
     - 29
   * - ``scan_en``
     - 1
   * - subtotal, in each half
     - 1,929
   * - west half only: chains of the four east partitions (96), AHB and TAP paths to the centre (about 120)
     - 216
   * - east half only: result paths to the east edge (about 140), chains of ``u_part3`` and ``u_part7`` (48)
     - 188

The west half carries about 2,150 wires and the east half about 2,120. M2, M4
and M6 run along the spine, with 27.8, 20.8 and 15.6 tracks per um at their
pitches of 36, 48 and 64 nm, 64 in all. We take half of them, 32 tracks per um,
because the other half goes to cell connections, power straps and detours. The
spine then needs 67 um. The first top placements used 65 um, and their global
route filled the horizontal layers of the spine (M2, M4 and M6 each over 50%),
so the spine is 90 um, the most the plan allows. Only 66 overflow remain inside
it (run record "Top placement").

The long buses need repeaters. At one large buffer about every 150 um on M6, a
broadcast bit needs about six (three each way from the centre), and the top
needs about 10,000 repeaters in all.
With the 14,000 cells of its logic this is about 24,000 cells, against the
specification's ceiling of 28,000 (estimate).

Clocks
------

``clk`` enters at the west edge at the spine. A trunk on M6 takes it along the
spine to the centre, and a balanced tree takes it from there to the eight
partition clock pins and to every register of the top. The partition's own tree
starts at its clock pin, near its north-west corner.

The partition clock pins are tapped early by the partition's insertion delay,
which its timing view gives on the clock pin. Every top register and every
partition register then sees one latency. This avoids a skew step at the
partition boundary, which hold repair at the fast corner would fill with
buffers on every port path. The trunk is common to every path, so clock
pessimism removal takes back the 5% OCV derate on it, and only the branches
beyond the centre count.

``hclk`` has a small tree of its own at the west end, for the AHB register block.
In shift the tester runs ``clk`` and ``hclk`` from one source, and the paths
between them are timed as synchronous, so ``hclk``'s tree repeats ``clk``'s
path to the westmost register tap, cell for cell and stage length for stage
length, folded along the spine (run record "Top clock structure").
``tck`` clocks the TAP at the west end. Clock gates are the ``dsu_icg`` wrapper
of the kit's integrated clock gate, at the leaves of each tree, with
``scan_en`` as their test enable.

A clock gate drives at most 32 flops, so that each gated group is local and
the tree below it is one or two levels. Registers loaded on an enable use
``dsu_gated_register``, which puts one gate on each group of 32 bits. The first
routed partition had one gate for each 485-bit input-queue entry, and its tree
spanned 161 to 376 ps at SS. With groups of 32 bits its tree spans 345 to
406 ps (partition run of the fourth day, after the tree).

Power
-----

The bumps lie on M9 over the whole top. Each rail has its own 50 um grid, and
the VSS grid is offset from the VDD grid by 25 um in both directions. This gives
102 bumps of each rail on the 866 x 301 um top. Each bump sits where a group
of three M9 straps of its rail (2 um each, the widest the kit's rules allow,
4.65 um apart) crosses an M8 strap of its rail, under a 16 um pad, and the IR
analysis feeds it as five points along each M9 strap of the group over the pad,
not as one point.

- Top. The M9 groups under the bumps; M8 straps of 2 um, a VDD and a VSS strap
  every 10 um, so that each rail's bump rows fall on its straps; M7 straps of
  0.544 um, a pair every 3.6 um, with via stacks down to the partitions' M6
  straps; and the spine's own M5 and M6 straps. The first routed top had single
  M9 and M8 straps on the bump grid and an M7 pair every 10.8 um, and dropped
  5.88% against the top's 2.0%: each partition's current enters its M6 pins and
  must spread over the partition through M7 and M8 (run record "Top grid
  trials").
- Partition. M1 and M2 rails along the rows, M5 and M6 straps at the kit's
  pitches (2.16 um and 4.32 um), and the M6 straps as its supply pins. The
  macros' M4 straps connect to the M5 straps that cross them.

Static drop of the two levels adds up. The specification's limit is 3% at 1.25
times peak power, which is 3% / 1.25 = 2.4% at peak, because static drop scales
with current. We split it as follows.

.. list-table::
   :header-rows: 1

   * - level
     - share at peak
     - at 0.7 V
     - path
   * - top
     - 2.0%
     - 14.0 mV
     - bumps through M9, M8 and M7 to the partitions' M6 pins and the spine's straps
   * - partition
     - 0.4%
     - 2.8 mV
     - M6 pins through M5 and the rails to the cells and macros
   * - both
     - 2.4%
     - 16.8 mV
     - 

The partition's share is small because its supply pins cover its whole area and
the current travels at most a few um laterally below M6. The top carries the
lateral current between bumps.

The peak workload is sustained raw-tile re-encoding on all eight partitions, in
which every SRAM is accessed every cycle. The IR analysis takes 3 mW for each
``fakeram_256x64`` and 5 mW for each ``fakeram_256x128``, which is 18 mW a
partition and 144 mW for the eight (estimate, from the abstract macros). Cell
power comes from the activity of the testbench's ``test=partition_peak`` and
``test=workload`` runs (planned). Scan shift at 200 MHz is analysed too, and the
worse of the two is taken.

Timing budgets
--------------

Port budgets count from the mean clock arrival at the registers. The core period
is 0.909 ns, with 27 ps uncertainty for setup, 8 ps for hold and a 5% OCV
derate.

Across the partition boundary
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every partition port is registered at the pin on both sides, so a path across
the boundary is a register, a buffered wire and a register. With the spine
stages, the longest such path runs from a stage to the far end of its outer
partition's pins, or from the centre to the far end of an inner partition's
pins:

- about 165 um along the spine and 45 um across half its height, about 210 um
- a buffered wire on M4 and M6 costs about 1.55 ps per um at the slow corner on
  the routed top, with its detours and the load of the taps (0.8 ps per um was
  the estimate for one ``BUFx6f`` every 100 um on a straight wire), so the wire
  takes about 325 ps
- the launching register adds about 110 ps clock to output
- about 50 ps is kept for the load of the taps of a broadcast

This gives 485 ps of the 500 ps outside the partition, counted from the mean
arrival of ``clk``. Before the stages, the path from the centre to an outer
partition was about 478 um, and the routed top crossed 430 um of it in about
670 ps through six buffers. Sign-off setup was -385 ps at SS and flat timing
-499 ps (run record "Top clock tree, routing and GDS", third day). The paths from the centre units
to a stage are inside the top, about 235 um, and have the whole period.

Inside, the partition keeps 909 - 500 - 27 = 382 ps, about 380 ps, for the path
from the pin to its register or from its register to the pin. A pin register
needs about 150 ps of that (clock to output and one buffer, or a buffer and
setup), so the placer may keep it some way from its pin. Paths toward the
centre fit the same budget. For hold the outside is taken as zero.

The evict chain runs from one partition to the next, and neither level's budget
covers that path alone. The chain of the west half runs ``u_part0``,
``u_part4``, ``u_part1``, ``u_part5`` to the centre, and the east half runs
``u_part3``, ``u_part7``, ``u_part2``, ``u_part6``. Its longest link crosses
the spine diagonally, about 270 um (220 ps), so a link takes about 150 ps in the
upstream partition, 220 ps of wire and 80 ps in the downstream partition (the OR
gate and setup), about 450 ps in all. The flat timing run checks it (planned).

The figure of 0.8 ps per um is an estimate. The flat timing run of the top will
measure the spine's paths.

Top ports
~~~~~~~~~

The outside budgets are the specification's. The inside is the period less the
outside and the 27 ps uncertainty.

.. list-table::
   :header-rows: 1

   * - ports
     - outside
     - inside
     - inside path
   * - ``resN_valid``, ``resN_data``
     - 591 ps
     - 291 ps
     - output register at the east edge and one buffer, about 165 ps
   * - ``resN_ready``
     - 591 ps
     - 291 ps
     - one buffer and straight into the output register's clock gate and the
       port's valids, about 85 ps
   * - ``smpN_valid``, ``smpN_data``, ``smpN_ready``
     - 409 ps
     - 473 ps
     - up to 250 um (130 um of M7 and 120 um in the spine) to the skid buffer at the centre, about 350 ps
   * - ``l2_*``
     - 364 ps
     - 518 ps
     - link registers at the centre, the same distance as the sample ports
   * - ``ahb_*``
     - 1.25 ns, half of ``hclk``
     - 1.22 ns
     - AHB register block at the west end
   * - ``tap_tms``, ``tap_tdi``
     - 10 ns, half of ``tck``
     - about 10 ns
     - TAP at the west end
   * - ``tap_tdo``
     - 10 ns, from the falling edge of ``tck``
     - about 10 ns
     - a register on the falling edge of ``tck``

The result ports take 65% of the period outside, so the result can pass only a
register and a buffer inside. ``resN_ready`` goes straight into registers,
which is why each result port keeps its output register, queue and wait
register at the east edge, and every decision there reads registered state.

The reset pins are asynchronous. The SDC bounds each by one period of its
clock, to the first stage of its synchronizer or, for ``tap_trst_n``, to the TAP
flops that it resets, with no hold check. Scan ports have half the core period
outside, 2.5 ns in the shift mode.

Resets
------

Each clock domain has its own reset. The behaviour at the ports, and the order
of events across a reset, are given in the interface document (sections "Clocks
and resets", "AHB-Lite registers", "TAP" and "L2 link"). Inside the unit, a
reset of one domain alone acts as follows.

.. list-table::
   :header-rows: 1

   * - reset
     - resets
     - keeps
   * - ``rst_n``
     - every ``clk`` flop of the top and of the partitions, through the
       synchronizer at the centre and the equal-depth reset pipeline, whose
       last stage for the outer partitions is in their spine stage. This
       covers the skid buffers, distributor, slot table, ``CTRL``, counters,
       partitions, collector, L2 link, March controller and collars. The tile
       state is lost, and each partition walks its tag RAM after the release.
     - the ``hclk`` side of the AHB block (staging registers, ``ID``,
       ``STATUS``), the TAP and the scan configuration
   * - ``hresetn``
     - every ``hclk`` flop. The staging registers clear and the ``hclk`` side of
       the handshake returns to idle.
     - the core, its slots and ``CTRL``, and traffic in flight
   * - ``tap_trst_n``
     - the TAP controller, the instruction register (to ``IDCODE``), the scan
       configuration (to parallel) and the BIST request. These are flops with
       an asynchronous reset, so the reset acts without ``tck``.
     - the core, the AHB block and a BIST run already started

A core reset during a BIST run ends the run and clears the March controller's
status and the collars' fail bits. The status of a run must therefore be read
through the TAP before the core reset that follows it. A BIST request that the
core side has not yet taken when ``tap_trst_n`` is asserted is lost.

Test
----

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk``
     - ``hclk``
     - ``tck``
     - ``scan_en``
     - what is timed
   * - ``func``
     - 0.909 ns
     - 2.5 ns
     - 20 ns
     - 0
     - every functional path
   * - ``shift``
     - 5 ns
     - 5 ns
     - 20 ns
     - 1
     - the chains, lockup latches and scan ports
   * - ``capture``
     - 0.909 ns
     - 2.5 ns
     - 20 ns
     - 0
     - the at-speed capture from a scanned-in state
   * - ``mbist``
     - 0.909 ns
     - 2.5 ns
     - 20 ns
     - 0
     - the March controller, its command bus and the collars at core rate

Hold in shift does not ease with the slower clock, and the chains cross the
spine and the partition boundaries, so hold is closed in every mode at both
corners.

Scan
~~~~

ASAP7 scan flops have no reset, so every flop on a chain that needs a reset has
a synchronous one. Every flop is on a chain except those of the TAP on ``tck``.
The TAP holds the scan configuration while the chains shift, so its flops are
kept out of the chains.

- Each partition has twelve chains and the top has eight. Chains are ordered by
  placement, and the chains of each level are balanced within 2%. Within a
  chain, the flops behind one clock gate follow each other, because neighbours
  on different gated branches share no clock path and every such Q to SI link
  needs hold buffers.
- Two configurations are selected through the TAP (``SCAN_CONFIG``): parallel,
  with 104 chains, and concatenated, with eight chains of equal length. The
  mapping of chains to ``scan_in`` and ``scan_out`` is given in the interface
  document (section "Scan"). In the concatenated configuration, chain k runs
  through top chain k and then chains 0 to 11 of partition k, joined by the muxes
  beside that partition.
- Each partition scan output and each top chain's tail passes through a lockup
  latch in the top, ahead of the configuration muxes, so every segment that
  leaves a partition or a top chain is closed by a latch of its own clock. The
  partition itself has one clock and needs no latch inside. Within a top chain a
  lockup latch closes each segment where the chain passes from one clock domain
  to another.
- Chain lengths come from scan insertion, and the chain map of the hand-off
  records them.

MBIST
~~~~~

One March C- controller sits at the spine centre on ``clk``. It drives a
pipelined command bus to all eight partitions. The bus to the outer partitions
passes their spine stage, so their collars act one cycle after the inner ones.
Each collar takes its commands in order and compares in the next cycle, so the
offset changes nothing, and the controller's drain waits for the later collars
and their fail bits, which return through the stage as well. Each command is one access to the same address of every
macro, since all four macros have 256 words. A collar writes the whole word with
all zeros or all ones, or reads it and compares the whole word with the expected
background in the next cycle, and keeps a sticky fail bit.

March C- takes ten accesses per word, so a run is about 2,560 cycles and 2.3 us
at 1.1 GHz. The fail bits are collected at the centre as the fail map, with bit
4p + m for macro m of partition p. The request, its refusal outside idle, the
status register and the core reset that must follow a run are given in the
interface document (section "TAP").

TAP
~~~

The instruction table and the data registers are given in the interface
document (section "TAP"). ``tap_tdo`` comes from a register on the falling edge
of ``tck``.

- The instruction register, the scan configuration and the BIST request are
  flops on the falling edge of ``tck``, loaded in Update-IR or Update-DR.
- The BIST request crosses to ``clk`` through a two-stage synchronizer, and the
  acknowledge returns through another on ``tck``. A request made just before
  ``tck`` stops is taken while ``tck`` is stopped, and the handshake completes
  once ``tck`` runs again.
- ``MBIST_STATUS`` captures all 36 status bits through two-stage synchronizers
  on ``tck``. The other bits settle before ``done`` rises (interface, section
  "TAP"), so once ``done`` is seen on ``tck`` they are stable.
- ``SCAN_CONFIG`` drives the scan configuration muxes directly. It is static
  while the chains shift.

Estimates
---------

The SRAMs are abstract fakeram models with a typical-only Liberty view (one
corner, 0.7 V and 25 C, a fixed 218 ps clock to output and 50 ps setup). The
sign-off timing derates such a view by 10% at the slow and fast corners. These
figures rest on the models and are estimates:

- the partition outline and utilization, from the LEF sizes
- timing of every path into and out of a macro, at every corner
- macro power (3 mW and 5 mW) and the static IR drop that follows from it
- the partition's timing view, as far as its arcs pass the macros

The figures derived above before any run (cell area, wire delay, wire counts and
repeater count) are estimates until the runs that measure them exist.
