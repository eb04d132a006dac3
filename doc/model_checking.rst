Model checking of the link and the partition pipeline
=====================================================

A tile's state is read and written in two places that run on their own. The
partition pipeline reads a tile's words from the SRAMs at P1 and P2 and
writes them back at P6 and P7, with up to three younger blocks of the same
tile reading in between. The L2 link moves ownership of a tile between a
partition, L2 and the depth cache over three channels that are ordered only
by the rules in the interface document. We checked both with two small Murphi
models, using rumur from Debian. The models live in ``model/``, and ``make model`` builds and runs
them outside CI in ``build/model/``.

Both models found faults in the rules as written. Five of them change the
specification or the interface and are listed under Counterexamples, each
with a proposed rule and a bench case in ``tests/cases/``. The models check
the proposed rules, so they pass as delivered.

Link model
----------

``model/link.m`` is a message-level model of two partitions, L2 and the depth
cache. Partition 0 caches one index shared by tiles T0 and T1, partition 1
caches tile T2. L2 has one request credit and five evict-beat credits, the
fewest with which every message can start (see Counterexamples). The evict
chain holds one granted message on its way to the pins while a request takes
the shorter path, which is the race that the request-after-evict rule is
there for.

Each tile carries a counter of three values that every block increments. The
top value stands for a raw tile, so that evicts of three beats and spills of
five beats occur. A block can hit and write, make the tile non-planar with or
without a younger block of the tile already in flight (which turns into a
forward queued ahead of the spill), be forwarded for a tile that the depth
cache owns, or miss with a dirty victim. L2 applies messages in the order in
which they reach the pins. A core reset drops the partitions' state, the
message on the chain and the unanswered requests, and L2 applies the whole
messages it holds.

The model checks:

- ownership: a tile is held by at most one of a partition, an evict or spill
  on its way, a fill on its way, and the depth cache, and by L2 otherwise;
- data: a hit sees the tile as left by every older block, a fill carries the
  latest value, and at rest every tile's owner holds it;
- order: a request finds no evict or spill of its tile behind it, and a
  forward finds its tile owned by the depth cache;
- unexpected messages: an evict or spill of a tile that the depth cache owns,
  a forward ahead of its spill, or a fill that matches no outstanding miss is
  an error;
- progress: no state without an enabled rule, and from every state a state
  with nothing pending is reachable.

Pipeline model
--------------

``model/pipeline.m`` is one partition, cycle by cycle, with stages P1 to P7,
the even-cycle stage counter, a one-entry input queue that keeps a block until
P2 has seen it hit, the result queue, the forward queue and the raw-slot free
list. The SRAMs are modelled word by word: the tag RAM and the mask/plane RAM
with two indexes, and two raw banks with one quadrant each. Tiles T0 and T1
share index 0 and T2 has index 1. A tile has two quadrants of one sample, and a
sample holds a stencil value of 0 to 2, which is enough for a third value and
so for a raw tile. Every block increments its quadrant.

The tile decode, the re-encoding, raw-slot allocation and freeing, the P3
forward from P7, the P5 to P4 bypass, the P6 chain, the conversion of younger
blocks to forwards at a depth spill, miss handling with drain, write-back and
fill, and the eviction of raw tiles at a rotating index follow the
specification. L2 keeps the words of each tile's last write-back and returns
them in a fill. The environment offers a new block, a taken result and an
arriving fill in any cycle. The depth cache is reduced to the set of tiles it
owns, because forwards only add increments that commute.

The model checks:

- data: at P5 a block's old values are those left by every older block of its
  tile, after P7 the SRAM words decode to the tile that the block left, and an
  evict, spill or fill carries the latest tile;
- SRAM slots: no SRAM, raw bank included, sees a read and a write, or two
  accesses of one kind, in one cycle;
- raw slots: no slot is named by two tiles, a raw tile's slot is never free,
  a block finds a free slot at P6 and a fill finds one for a raw tile;
- queues: the result and forward queues never overrun;
- forwards: a forward reaches the depth cache only after its spill;
- progress: from every state a state with the queue empty, the pipeline
  drained and nothing pending is reachable.

Each run takes a fixed number of blocks, so that the state count stays finite
and the final drain is part of the check. Cover points confirm that the P3
forward, the P4 bypass, the P6 chain, the conversion to forwards, write-back
of dirty tiles and raw fills all occur.

Runs
----

``make model`` runs four configurations, two threads each, and fails if any
of them reports an error, a cover point that is never reached, or does not
finish within five minutes.

.. list-table::
   :header-rows: 1

   * - configuration
     - what changes
     - states
     - time
   * - ``link``
     - as written, with core resets
     - 513,144
     - 6 s
   * - ``link_steady``
     - no core reset, so that a reset cannot hide a stall from the progress
       check
     - 331,660
     - 8 s
   * - ``pipeline``
     - 4 blocks, 4 raw slots, 3 result entries, 3 forward entries
     - 814,552
     - 43 s
   * - ``pipeline_slots``
     - 5 blocks, 3 raw slots, 2 result entries
     - 2,355,960
     - 121 s

The whole target took 3 min 12 s. The pipeline needs two sizes because the
raw-slot rule interacts with the pipelining. Four slots are the fewest with
which three blocks can be in P1 to P6 together (the case of the P3 forward and
the P4 bypass acting on one block), and with two indexes they never run short,
so no raw tile is ever evicted. Three slots run short once both indexes hold a
raw tile, which brings in the raw eviction, but allow only two blocks in
flight. The raw eviction has no cover point, since the first configuration
never reaches it, so we confirmed once with a temporary one that the second
configuration evicts raw tiles (1,344 times). Five blocks in the first configuration took 260 s, close to the limit,
so it keeps four.

``make model-faults`` applies each ``tests/cases/model_*.patch`` to a copy of
the models, runs the configurations of the model it changes, and expects the
error named in the patch's first line. All eight patches were found, in
1 min 10 s together. Two are deliberate bugs: the pipeline without the P3
forward from P7 (a block four cycles behind another on the same quadrant
increments the old value) and the link without the request-after-evict rule
(a request for T1 reaches L2 while the spill of T1 is still on the evict
chain, so L2 would answer with T1 as it was before the spill). The other six put back the
rules as the documents word them.

Decisions
---------

The specification left these open, and the models take them as stated here.

- The P5 to P4 bypass takes the values that the block two cycles ahead
  computed in P5 while this block was in P3. That block is in P6 when this
  one is in P4, and the values come from its P5 output register.
- The "tile word" of the P6 chain is both the tag word and the mask/plane
  word. With the tag word alone, a block re-encodes a two-value tile against
  classes taken from a mask word that misses the older block's bits (patch
  ``model_pipeline_chain_tag``, bench case ``murphi_chain_tag.txt``).
- The block that the P6 chain takes from is the one that left P7 on the
  previous cycle. The P3 rule's clause for a block that left P7 on the
  previous cycle never applies with even-cycle issue, since that block would
  be an odd number of cycles ahead. We kept it in the specification and left
  it out of the model.
- Drained means P1 to P7 empty, so that the last P7 write has landed before a
  victim, spill or raw eviction reads the tile. These drained operations are
  one step each in the model and do not count towards the SRAM slots, since
  they never overlap the pipeline.
- The issue rules count the blocks already in the pipeline, not the one being
  issued, and the free raw slots as they stand at the start of the cycle.
- Forwards produce their result at P5 like hits, and take part in no bypass,
  because they write nothing here.
- The rotating index of the raw eviction moves past the index that was
  evicted. A pointer that stays put could evict a freshly filled raw tile
  before its block issues, and again after every refill.
- The round-robin choice of the evict channel is held until there are credits
  for the whole message, so a five-beat spill cannot be starved by two-beat
  forwards.
- A partition's issue resumes once its spill has been granted, and the tag
  word gets ``owner`` set at the grant.
- A message still on the evict chain at a core reset counts as one that L2 has
  received only in part. A fill is whole in the model, so we take it that L2
  abandons a fill that it has started when ``l2_link_active`` falls and never
  resumes it.

Counterexamples
---------------

Mask bits left by a constant tile
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The re-encoding rule rewrites only the mask bits of the block's quadrant. A
constant tile ignores its mask, so bits from an earlier two-value life stay in
it, and they come back when the tile turns two-value again. Trace from the
patch ``model_pipeline_mask_bits``, with the tile as (q0, q1):

- T0 is filled constant 0. A block on q0 gives (1, 0), two-value A 0 B 1, mask
  of q0 set.
- A block on q1 gives (1, 1). Every class is 1, so the tile becomes constant
  A 1, and q0's mask bit stays set.
- A block on q0 gives (2, 1). The constant tile takes B 2 and turns two-value
  A 1 B 2, and only q0's bit is written. q1 still has its bit set and reads 2
  instead of 1.

This is a flaw in the rule, and any spacing of the blocks shows it. Proposed
rule for Re-encoding: after a block, the mask bits of every quadrant of class
0 are written clear and those of every quadrant of class 1 are written set,
the block's quadrant takes its bits from its new values, and quadrants of
class 2 or 3 keep theirs. A tile that turns constant then leaves a mask that
agrees with its classes. The whole mask word is written at P7 anyway, so this
costs no SRAM access. Bench case ``murphi_mask_bits.txt``.

The P5 to P4 bypass as worded
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Read as the block in P5 in the same cycle, the bypass never fires, because two
blocks of a partition are always an even number of stages apart. Trace from
``model_pipeline_p4_bypass``: T0 is filled for a block on T0 q0, which issues
again at cycle 6, and a second block on T0 q0 issues at cycle 8. The second reads the SRAMs before the first writes them, sees
no same-tile block in P7 at P3, and sees the first block in P6, not P5, at P4.
It increments 0 instead of 1. Proposed wording for Same-tile forwarding: "P4
takes the new values of its quadrant from the block that was in P5 on the
previous cycle, now in P6, when that block is the same tile and quadrant."
Bench case ``murphi_p4_bypass.txt``.

Result queue count
~~~~~~~~~~~~~~~~~~

Issue asks for a result entry for the block and every block in P1 to P4, but a
block in P5 writes its result on the edge that ends P5 and is no longer
counted. Trace from ``model_pipeline_result_entries`` with three entries and
the result port stalled: T0 is spilled and owned by the depth cache, one result
waits in the queue, and forwards of T0 then issue at cycles 14, 16 and 18. At
cycle 18 the check counts one entry taken and the blocks in P2 to P4, but not
the one in P5, and the third forward finds the queue full at P5. Proposed
rule: "the result queue has an entry for it and every block in P1 to P5". The
forward queue and raw-slot rules already count up to P6, where their entries
are taken. Bench case ``murphi_result_entries.txt``.

Depth spill meeting a conflict miss
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Block X makes T0 non-planar at P4 while block Y of T1, two cycles behind, sees
a miss at P2 in the same cycle. Both a spill and a miss then wait for the drain,
and the specification does not order them. Trace from
``model_pipeline_spill_order``: X (T0 q0, non-planar) issues at cycle 8, Y
(T1 q0) at cycle 10, the pipeline drains by cycle 15, the miss goes first and
writes T0 back as an ordinary evict, and the spill then finds T1's fill at the
index. X's non-planar depths are lost and T0 is owned by L2 with a stale
plane. Proposed rule for Depth spill: "A spill goes before a miss that waits
for the same drain. The miss then finds its victim with owner set and writes
nothing back." Bench case ``murphi_spill_order.txt``.

Too few evict-beat credits
~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface gives only the most credits that L2 may keep outstanding. With
four evict-beat credits, trace from ``model_link_evict_credits`` in
``link_steady``: T0 in partition 0 and T2 in partition 1 each get a
non-planar block, T0 as a raw tile. The arbiter picks partition 0, whose spill
needs five beats, and waits on it for good while partition 1's three-beat
spill waits behind it. Nothing can move. Proposed rule for the L2 link in the
interface document: "L2 grants at least 5 evict-beat credits, the length of a
spill of a raw tile, and at least 1 request credit." Bench case
``murphi_evict_credits.txt``.

Left out
--------

- Tag initialization after a core reset, flush, BIST and the slot commit are
  not modelled. The pipeline model has no core reset, and in the link model the
  tag initialization is part of the rise of ``l2_link_active``.
- The pipeline has two indexes, three tiles, two quadrants of one sample and
  three stencil values, so class 2 quadrants (A and B mixed) never occur. The
  P3 forward, P4 bypass and P6 chain do not depend on a quadrant's samples,
  but the re-encoding of mixed quadrants is checked only by the bench.
- Depth is reduced to a non-planar flag on a block. Plane evaluation, the
  depth and stencil tests and the other seven stencil operations are left to
  the bench.
- Each pipeline run ends after four or five blocks, so sequences that need
  more blocks in one run are not covered.
- The link model has no beats on the fill channel and no credit pulses in
  flight. L2 returns a credit in the step that frees its buffer, and a late
  pulse only delays the same states.
- Only one evict chain is modelled. The grant between the two halves of the
  spine and the sample distributor and result collector are not.
- The depth cache applies forwards without resolving the blocks, and the
  models do not check the order of results at the result ports.
