Model checking of the link, the partition pipeline and the result ports
=======================================================================

A tile's state is read and written in two places that run on their own. The
partition pipeline reads a tile's words from the SRAMs at P1 and P2 and
writes them back at P6 and P7, with up to three younger blocks of the same
tile reading in between. The L2 link moves ownership of a tile between a
partition, L2 and the depth cache over three channels that are ordered only
by the rules in the interface document. We checked both with two small Murphi
models, using rumur from Debian. The models live in ``model/``, and ``make model`` builds and runs
them outside CI in ``build/model/``. A third model checks the order in which
the two result ports let results go.

The link and pipeline models found faults in the rules as written. Six of
them change the specification or the interface and are listed under
Counterexamples, the first five each with a bench case in
``tests/cases/``, together with a comparison of the evict grant rules with
the spine stage. The models check
the proposed rules, so they pass as delivered.

Link model
----------

``model/link.m`` models the west half of the L2 link cycle by cycle, with the
spine stage of the outer partitions. Partition 0 stands for ``u_part0``, whose
``evict_req``, ``evict_grant``, ``req_valid`` and ``req_grant`` each pass one
register of ``u_stage_west``, and partition 1 for ``u_part1``, which is wired
to the centre directly. Partition 0 caches one index shared by tiles T0 and
T1, partition 1 caches tile T2. The evict chain is as in the RTL, one register
in each of ``u_part0``, ``u_part4``, ``u_part1`` and ``u_part5`` and the chain
end in the link, and L2 holds a message whole once its last beat is on the
pins. L2 has one request credit and five evict-beat credits.

Each clock step moves every register at once:

.. list-table::
   :header-rows: 1

   * - register
     - modelled as
   * - partition pins
     - ``evict_req`` with the message it stands for, ``evict_grant``,
       ``req_valid``, ``req_grant``, and the beat on the partition's chain
       register
   * - spine stage
     - one copy of each of the four signals of partition 0
   * - link
     - ``evict_req`` and ``req_valid`` as seen, the stale bit, the evict grant,
       the busy flag and its owner, the open bit of each partition, the tail
       flag, the request-taken bit, the request grant and both round-robin
       pointers
   * - chain
     - five slots of empty, beat or last beat

The link grants one evict message at a time. A partition is eligible when the
link sees its ``evict_req`` high and its stale bit is clear. The stale bit is
set by the partition's grant and cleared when the link sees ``evict_req`` low.
The next grant waits until the last beat of the current message is in the
chain end register, and the round-robin choice is held until there are credits
for the whole message. A granted request is held as taken until the link sees
``req_valid`` low, and a partition's request waits while its ``evict_req`` is
seen high or its open bit is set. The open bit is set by the grant and cleared
in the cycle after the message's last beat is on the pins (see Counterexamples
for the one change to this).

The partitions are driven as hard as their rules allow. A partition takes its
grant from its pin register, drops ``evict_req`` on the next edge, and sends
its beats from the edge after that (a forward) or one cycle later (an evict or
a spill), with no gaps. It raises ``evict_req`` for its next message after a
single low cycle, even while the beats of the last grant are still on the
chain, and raises ``req_valid`` as soon as it has no message left to request.
The spill goes before forwards of other tiles, and a victim goes last. Tiles,
blocks, L2 and the depth cache are modelled at the message level.
Every tile carries a counter of three values, the top one standing for a raw
tile, so that evicts of three beats and spills of five beats occur. Blocks,
L2's progress and fills happen between any two clock steps. Each run takes at
most five blocks, which is enough for a spill and a forward queued by one
owner, a miss whose request must follow both, and a spill of T2 in the other
partition competing for the link. A core reset in ``link`` drops every register
and the message on the chain, and L2 applies the whole messages it holds.

The model checks:

- ownership: a tile is held by at most one of a partition, an evict or spill
  on its way, a fill on its way, and the depth cache, and by L2 otherwise;
- data: a hit sees the tile as left by every older block, a fill carries the
  latest value, and at rest every tile's owner holds it;
- order: no fill request reaches the pins before, or in the same cycle as, the
  last beat of an evict message of its partition, a request finds no evict or
  spill of its tile behind it, and a forward finds its tile owned by the depth
  cache;
- grants: no evict grant goes to a request that has already been granted and
  not yet seen low, none reaches a partition with nothing to send, no message
  is granted while another is on the chain, and no two beats meet on the
  chain;
- unexpected messages: an evict or spill of a tile that the depth cache owns,
  a forward ahead of its spill, or a fill that matches no outstanding miss is
  an error;
- progress: from every state a state with nothing pending and every register
  idle is reachable. The clock step is always enabled, so a stall shows up here
  and not as a state without successors.

Cover points confirm that both partitions request at once, that a spill leaves
with a forward queued behind it, that a five-beat spill is sent, that the
owner's next request is seen while its message is on the chain and is granted
as the last beat reaches the link, that a grant waits for credits, that a fill
request waits on an open evict message, and that a fill with ``owner`` set
arrives.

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

Result port model
-----------------

``model/result_ports.m`` models both result ports cycle by cycle, from the
collector's candidate registers through the result stages to the east edge,
under the specification's result port rules. Each port has:

- a candidate register, which pushes into the result stage when the credit
  counter is not zero or the return register holds a pulse;
- the credit counter, four after reset, the return register at the collector
  and the taken register at the east edge;
- the result stage, which never stalls;
- at the east edge, the output register, a circular queue of three entries
  with head and tail pointers, the wait register, a count for each result in
  the queue or the wait register, and the taken register with its tile.

Results are of tile T0 or T1 and enter either candidate in any cycle. Two
enter on one edge only if their tiles differ, since a partition buffer
releases one result an edge, and the head hold keeps a result out of its
candidate while the other candidate holds a result of its tile that is not
pushed on this edge. Results are numbered as they enter a candidate. Order is
checked only within a tile, where this numbering is acceptance order, so the
partition buffers and the arbiter are left out and any result may be held
back. Each port's ``resN_ready`` is chosen afresh every cycle.

An arriving result counts the results of its tile that the other port holds in
its output register, queue and wait register. The count drops on the edge
after the other port's taken register shows a take of that tile, and the
result is free when its count, less such a take, is zero. At the east edge:

- with the queue empty, a free arrival may load the output register;
- an arrival that does not is queued, or moves into an empty wait register
  when it is not free;
- a free wait register goes before a free head;
- a head that is not free moves into an empty wait register, and holds the
  queue when the wait register is full;
- a wait register that empties on an edge takes a new result on the next edge;
- a head never passes a result of its own tile in its own wait register.

Each run takes six results. That is enough to fill the four places of one
port and leave two for the other. Seven results also gave no error, in
3,174,226 states and 308 s without the liveness check, which is over the
limit.

The model checks:

- order: a port takes a result only when every older result of its tile has
  been taken on an earlier edge;
- results: each result is in exactly one register from its candidate to its
  take and is taken once, no arrival finds the queue full, on each port the
  credit counter, the return and taken registers and the results in the stage
  and at the east edge add up to four, and no two results of one tile are
  pushed on one edge;
- counts: no count drops below zero and no arriving count exceeds four;
- progress: with both ports ready and a result held anywhere from the
  candidates on, a result is taken at least every third edge, which leaves
  room for a push and an arrival, and from every state a state with no result
  held is reachable.

The clock step is always enabled, so ``stuck`` never fires here either. Cover
points confirm that an arrival loads the output register directly, that a
head moves aside into the wait register, that a head holds the queue behind a
full wait register, that the wait register goes before a free head, that a
head passes a waiting result of another tile, that the queue fills, and that
three results of a tile alternating between the ports are taken on edges two
apart. Two fields of the output register and one of the taken register follow
this last case and drive nothing.

The run found no error in 688,946 states and 122 s. The search takes about a
minute of it and the liveness check the rest.

We also ran the model once with each of these changes, on copies that are not
kept and are not fault cases of ``make model-faults``:

.. list-table::
   :header-rows: 1

   * - change
     - error found
     - states
     - time
   * - arriving count one too low
     - result taken before an older result of its tile
     - 8,005
     - 0 s
   * - arriving count one too high
     - no result taken with both ports ready
     - 2,181
     - 0 s
   * - arriving count one too high, without the check above
     - ``results drain`` (liveness)
     - 22,309
     - 5 s
   * - arriving count lowered by a take in the other port's taken register
     - count underflow
     - 2,404
     - 0 s
   * - the same, with the count held at zero
     - result taken before an older result of its tile
     - 62,506
     - 2 s
   * - tail pointer moved by every arrival, also one that passes
     - result held once until taken
     - 49
     - 0 s
   * - five credits on each port
     - queue overflow
     - 190,159
     - 10 s
   * - no head hold in the collector
     - results of one tile pushed on one edge
     - 201,383
     - 9 s
   * - a result free only once its count is zero
     - the cover point of the alternating tile not hit
     - 709,654
     - 60 s
   * - a head may pass its own tile in the wait register
     - none
     - 688,946
     - 143 s
   * - the same, and a free head goes before a free wait register
     - result taken before an older result of its tile
     - 28,775
     - 1 s
   * - a free head goes before a free wait register
     - none
     - 685,488
     - 141 s
   * - a wait register refilled on the edge it empties
     - none
     - 695,826
     - 157 s

Three changes find no error. A head meets a result of its own tile in its wait
register only when that result is free too. The head counted every older
result that the other port still held, and each take lowers both counts, so
its count is never below the waiting one's. The wait register then goes
first, and without the head rule the model reaches the very same states. Each
of the two rules is enough for order on its own, and only without both does a
result pass an older one. The wait register that refills only on the next edge
keeps its load on registered conditions and is not needed for order or
progress.

Runs
----

``make model`` runs five configurations, two threads each, and fails if any
of them reports an error, a cover point that is never reached, or does not
finish within five minutes.

.. list-table::
   :header-rows: 1

   * - configuration
     - what changes
     - states
     - time
   * - ``link``
     - 5 blocks, with core resets
     - 1,902,720
     - 23 s
   * - ``link_steady``
     - 5 blocks, no core reset, so that a reset cannot hide a stall from the
       progress check
     - 1,070,903
     - 41 s
   * - ``pipeline``
     - 4 blocks, 4 raw slots, 3 result entries, 3 forward entries
     - 814,552
     - 43 s
   * - ``pipeline_slots``
     - 5 blocks, 3 raw slots, 2 result entries
     - 2,355,960
     - 115 s
   * - ``result_ports``
     - 6 results, 4 credits and 3 queue entries on each port
     - 688,946
     - 122 s

The whole target took 3 min 59 s without ``result_ports``. With it, and with
the machine busy with other runs, it took 9 min 1 s, and ``pipeline_slots``
alone 203 s. Six blocks in ``link_steady`` gave no error
either, in 3,091,459 states and 128 s, but each block multiplies the count by
about three, so the runs keep five. The pipeline needs two sizes because the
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
the models, takes out the cover points, runs the configurations of the model
it changes, and expects the error named in the patch's first line. A failed
liveness property counts by its name. All twelve patches were found, in
6 min 40 s together. The six of the link model are:

.. list-table::
   :header-rows: 1

   * - patch
     - change
     - error found
     - states
     - time
   * - ``model_link_quiet_window``
     - owner held back after its last beat until its ``evict_req`` is seen low,
       in place of the stale bit
     - ``work drains`` (deadlock)
     - 917,790
     - 114 s
   * - ``model_link_open_bit``
     - the tail of a message clears its partition's open bit even when that
       partition has been granted again
     - fill request ahead of an evict message of its partition
     - 29,507
     - 0 s
   * - ``model_link_request_order``
     - the request rule without the open bit
     - fill request ahead of an evict message of its partition
     - 3,654
     - 0 s
   * - ``model_link_last_beat``
     - the next grant does not wait for the last beat
     - evict message granted while another is on the chain
     - 6,693
     - 0 s
   * - ``model_link_evict_low``
     - a partition raises ``evict_req`` again on the edge after its grant, so
       the link never sees it low
     - ``work drains`` (deadlock)
     - 858,895
     - 88 s
   * - ``model_link_evict_credits``
     - four evict-beat credits
     - ``work drains`` (deadlock)
     - 598,702
     - 40 s

The deadlocks are found in ``link_steady``, and the other errors in both
configurations (the smaller count is given). Of the pipeline patches, one is a
deliberate bug, the pipeline without the P3 forward from P7 (a block four
cycles behind another on the same quadrant increments the old value). The
other five put back the rules as the documents word them. One patch is run
alone with ``make model-faults MODEL_FAULTS=tests/cases/model_link_quiet_window.patch``.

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
- A partition's issue resumes once its spill's grant reaches it, and the tag
  word gets ``owner`` set then.
- A partition may raise ``evict_req`` for its next message after one low
  cycle, before the beats of its last grant have left, and ``req_valid`` as
  soon as it has nothing left to request. The RTL sequencer waits longer for
  both, so the link rules are checked against the earliest partition the port
  rules allow.
- A fill reaches a partition only after its ``req_grant`` has, because the fill
  passes the L2 round trip and more registers than the grant does.
- A message still on the evict chain at a core reset counts as one that L2 has
  received only in part. A fill is whole in the model, so we take it that L2
  abandons a fill that it has started when ``l2_link_active`` falls and never
  resumes it.
- A take seen now lowers only the counts already stored. An arriving result's
  count is not lowered by the take that the other port's taken register shows,
  because that result has already left the other port. Lowered, the count of
  an arrival can drop below zero, and held at zero instead it lets a result
  pass an older one.
  Trace with three results of T0: R0 and R1 go to port 0 and R2 to port 1.
  Port 0 takes R0 at edge 4 and loads R1 into its output register. R2 reaches
  port 1 at edge 5 and counts R1, but less the take of R0 its count is zero,
  so port 1 takes R2 at edge 6 while R1 still waits.
- An arrival is written into the queue entry at the tail pointer in any case,
  but its valid bit and the tail pointer move only when it stays in the queue.
  The model keeps no data in an entry that is not valid.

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
``link_steady``: the block that turns T1 in partition 0 non-planar also makes
it a raw tile, so its spill has five beats and never gets credits for all of
them. The
round-robin choice waits on it for good, so a spill of T2 in partition 1 would
wait behind it too, and the work never drains. Proposed rule for the L2 link in the
interface document: "L2 grants at least 5 evict-beat credits, the length of a
spill of a raw tile, and at least 1 request credit." Bench case
``murphi_evict_credits.txt``.

Evict grant with the spine stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Held back until the request is seen low. The first proposal for the stage kept
the quiet window and held the owner back after its last beat until its
``evict_req``, as seen through the stage, had dropped. Trace from
``model_link_quiet_window`` in ``link_steady``, counting edges from the grant
of a three-beat spill of T1 by ``u_part0`` at G. The partition takes the grant
at G+3 and drops ``evict_req``, and at G+4 raises it again for the forward of
T1 queued behind the spill. The link sees the request low at G+5 and high
from G+6 on. The spill's last beat reaches the chain end at G+11 and the pins
at G+12. From then on the owner waits for a low that has already passed, and
the forward is never granted. The stale bit has no such window, and the
delivered model finds no deadlock.

Held back for two cycles. We also ran the quiet window as the RTL had it before
the stage, the owner held back while its open bit is set and for two cycles after its last
beat is on the pins, with the stage and without the stale bit. It found no
error (2,240,926 states in 27 s with core resets, 1,297,188 states in 50 s
without). The link sees the drop five edges after the grant for ``u_part0``
and three for ``u_part1``, while a last beat reaches the chain end no sooner
than nine and six edges after it, so the open bit covers the stale request.
For the same reason the delivered model without the stale bit also finds no
error, in the same 1,070,903 states. The stale bit is still the rule to keep,
because it does not depend on the chain being longer than the stage, but the
two-cycle window is not shown to fail by this model, and it is the window
held until the request is seen low that deadlocks.

Open bit cleared by the owner's previous message
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the stale bit, an owner can be granted again in the cycle its last beat
reaches the link. The link's open bit for that partition is then set by the
new grant and cleared one edge later by the tail of the old message, and the
partition's fill request can pass the new message. Trace from
``model_link_open_bit`` in ``link_steady``, counting clock edges:

- T1 in ``u_part0`` turns non-planar with a younger block behind it. The spill
  of T1 is granted at 11 and the forward of T1 waits behind it.
- A block on T0 misses at 14. T1 is owned by the depth cache, so there is no
  victim.
- ``u_part0`` raises ``evict_req`` for the forward at 15. The spill's last beat
  reaches the chain end at 22, and the forward is granted at 23.
- The spill's tail clears the open bit of ``u_part0`` at 24.
- ``u_part0`` takes the forward's grant at 26 and raises ``req_valid`` for T0.
  The link sees it at 28 and puts it on the pins at 29, four cycles ahead of
  the forward's last beat.

The RTL sequencer raises ``req_valid`` only after it has read the victim's tag
word, which hides this by a few cycles, not by a rule. Proposed rule for the
L2 link: "The tail of a message clears its partition's open bit only when the
partition holds no newer grant." The link RTL clears ``evict_open`` on
``tail_pending & tail_owner == p`` only with ``~(evict_busy & evict_owner ==
p)``, and the delivered model does the same. No bench case has been written
for it yet.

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
- Only the west half is modelled, with two of its four partitions. The east
  half, the merge of the two chain ends at the pins and the grant between the
  halves are not, and nor are the sample distributor and the result collector.
- Partitions send their beats without gaps and raise their requests at the
  earliest edge. Other partition timing is covered only as far as the free
  timing of blocks, L2 and fills moves these events.
- Each link run ends after five blocks, so sequences that need more blocks in
  one run are not covered.
- The depth cache applies forwards without resolving the blocks.
- The result port model carries no data but a result's tile, has two tiles
  and ends after six results. It has no core reset, so the east edge's own
  copy of the reset pipeline and the output register's withdrawal at reset
  are not checked, and neither are the latency figures or the ``RESULTS``
  counter.
