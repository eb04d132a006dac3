Menhaden-DSU design review
==========================

The architecture plan was reviewed before design work began. Three independent
reads, each given only the requirements and the plan, worked concrete cases
through it: one in ordinary operation, one at limits, errors and mode changes,
and one against the budgets. Each fault below was shown with its failing case,
and the plan was fixed before the specification was written from it. A second
read of the fixed plan worked further cases and found six more faults, which
were fixed the same way.

Testbench runs are named by their ``test=`` argument, and every one named
below passes on the current RTL (run record "Function sign-off"). The pipeline model and
the link model are the Murphi models of the partition pipeline and the L2 link,
both clean at the sizes given in the model-checking note. Physical runs are
recorded in ``runs/``. A row says "not run yet" where its run needs a stage
that has not been reached.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Blocks issued at cycles 0 and 4. The first writes the mask/plane RAM and
       raw bank at P6 in cycle 5, and the second reads them at P2 in the same
       cycle. With writes four stages after reads, issue every two cycles always
       collides and the rate falls to one block in three or four cycles.
     - high
     - Tag RAM written at P6, the other SRAMs at P7, each five stages after its
       read. Issue only on even cycles, also after a stall.
     - ``test=partition_peak`` on one raw tile, 0.500 blocks per cycle, also
       with the blocks alternating between the inputs. The pipeline model checks
       that no SRAM sees a read and a write in one cycle.
   * - 2
     - A (T, q0), B (T, q1) and C (T, q0) at cycles 0, 2 and 4 with a saturating
       increment. C reads before A has written and can only bypass from B, so
       it writes 6 where 7 is right.
     - high
     - P3 takes the tile state of the youngest older block of the same tile in
       P7 in place of the SRAM words. The P5 to P4 bypass and the P6 chain stay.
     - ``test=pipeline``, alternating quadrants of one tile every two cycles.
       Pipeline model (data).
   * - 3
     - A makes tile T non-planar at P4 and spills it. B, two cycles behind,
       tests against the old plane and passes a hidden sample. C writes a tile
       that now belongs to the depth cache, and its write is lost.
     - high
     - Every younger block of T in P1 to P4 becomes a forward with no local
       write, sent after the spill.
     - ``test=pipeline`` and ``test=random``, spills with forwards behind them.
       Link model (ownership).
   * - 4
     - Input 0 sends the four quadrant blocks of one tile in four cycles. With no
       flow control per partition the second block overwrites the first in P0,
       and every block sent during a miss is lost.
     - high
     - Four-entry input queue per partition with credits to the distributor.
       Input 0 is older when both inputs reach one partition on one edge.
     - ``test=workload`` in raster order, 32.000 samples per cycle.
       ``test=random`` with misses.
   * - 5
     - ``res0_ready`` low for 16 cycles leaves the sixth result nowhere to go.
       X on input 0 and Y on input 1 both hit tile T, and Y leaves on port 1
       while X still waits on port 0.
     - high
     - A block issues only with a free result-queue entry. The collector holds a
       result while an older result of the same tile waits on the other port.
     - ``test=random`` with random ``resN_ready`` on both ports and same-tile
       blocks on both inputs, per-tile order checked. ``test=pipeline`` with one
       port stalled.
   * - 6
     - The rotating raw-slot victim belongs to tile V while a block of V is in
       P2 to P6, so two tags name one slot. A raw fill arrives with no free slot
       while evict credits are zero, and a fill cannot be refused.
     - high
     - One raw slot is kept free, and the partition evicts ahead before it
       issues again or requests a fill. Victims whose index is in flight are
       skipped, and conflict misses compare the index. Case 2 of the second
       review tightens the reservation.
     - ``test=link``, raw slots exhausted with L2 credits withheld. Link model
       (deadlock and data).
   * - 7
     - ``rst_n`` alone. Credits reset to full while L2 still holds beats, so
       they count twice. A fill arrives at logic in reset. An AHB read of a core
       register never completes while the core is in reset.
     - high
     - Credits leave reset at zero and L2 grants them after ``l2_link_active``
       rises. Fills carry partition and tile, and unmatched fills are dropped.
       Core-side AHB accesses end with ERROR during a core reset.
       ``smpN_ready`` rises with the partitions.
     - ``test=reset_core``, ``test=reset_ahb`` and ``test=reset_tap``, each
       reset alone in mid-traffic and an access in the first cycle after it
       ends. The four-state Icarus run (``make xcheck``).
   * - 8
     - A BIST start during traffic corrupts fills and blocks in flight. A
       draw-state slot written as three words is seen half old and half new.
     - medium
     - BIST start is taken only when the core is idle, otherwise refused and
       reported, and a core reset follows a run. A slot is staged on ``hclk``
       and committed whole with one handshake.
     - ``test=mbist``, start during traffic refused. ``test=commit``, commits
       during traffic within the free order of the interface document.
   * - 9
     - With a 256-bit evict bus per partition, about 2,750 wires pass each side
       of the spine centre, which needs about 86 um at 32 tracks per um, not
       60 um.
     - medium
     - One evict bus per half of the spine, chained through the partitions. The
       specification counts about 2,150 wires and sets the spine at 70 um,
       growing toward 90 um if global route overflows.
     - Global route of the placed top (run record "Top placement"). The spine was
       widened to 90 um, and the sample and L2 pins moved into the middle
       channels; the placed top then overflowed by 191 and the routed top's
       global route by none, with no detailed-route violation (run record
       "Top clock tree, routing and GDS").
   * - 10
     - Interleaved bumps halve each rail's bumps and double the current per
       bump. Scaled from the kit's recorded case, the top's drop is 1.8% to
       3.4% against its share of 1.6%.
     - medium
     - Each rail on its own 50 um grid, VSS offset by 25 um, each bump fed over
       its pad. The share at peak is 2.0% for the top and 0.4% for a partition.
     - ``signoff`` ir at both levels, with functional and shift activity, and
       the sum held to 2.4%. Run on the routed levels (run record "Sign-off
       runs"): the partition drops 0.423% on the workload and 0.215% in
       shift, the top 5.88% in both, so the sum of 6.3% misses by far. The
       drop sat where each partition's current enters its M6 pins; with M8
       pairs every 10 um, three M9 straps under each bump and M7 pairs every
       3.6 um, the third day's top drops 1.74% on VDD and 1.65% on VSS (run records "Top grid
       trials" and "Sign-off runs"), so the sum with the partition is
       2.16% against 2.4%.
   * - 11
     - Only the partition-facing spine registers were balanced to the
       partition's insertion delay. At the fast corner about 1,234 bits then
       need about 150 ps of hold buffering each.
     - medium
     - The partition clock pins are tapped early by the partition's insertion
       delay, so every register sees one latency.
     - Flat timing across the hierarchy at FF (``make flat-sta``), with the
       hold buffer count. On the routed levels with both trees (run record
       "Own checks"), hold misses by 131 ps at FF and the top's tree puts the
       spine flops up to 1,200 ps against about 550 ps at the partition clock
       pins, so the balance this row asks for is not reached; the top used
       8,613 hold buffers. The third day's top reads hold -100.7 ps at FF
       flat, with 8,179 hold buffers after the tree.
   * - 12
     - A 180 x 90 um partition holds 8,815 um2 over 16,200 um2, which is 54.4%
       with no margin and 56% with 1 um margins.
     - low
     - Core 181 x 90.5 um, die 183 x 92.5 um, macro halo within the 3.25 um
       left by the 84 um macros. The outline is reset from the first placed
       area.
     - CI floorplan check (``make check-floorplan-partition``) and the
       placement report: 52.0% on a core reset to 202 x 100.7 um from the first
       synthesized area (run record "Partition placement").

The same reads found these sound: the sample and result field widths, the
aggregate capacity of 64 samples per cycle against 32, the tag RAM slots, the
raw bank sizing, the latency stage count, the macro areas and fit, the pin
counts against the edges, the port budgets at SS with the fakeram's derated
clock to output, the 104 chains, and the kit's scan, lockup and clock-gate
cells.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Block X of tile T is accepted on input 0 behind a block for a partition
       with no credit. Block Y of T is accepted a cycle later on input 1, whose
       buffer is free, and reaches T's partition first, so Y updates T before X.
     - high
     - Each skid buffer entry carries an acceptance stamp. A block waits while an
       older block for the same partition waits in the other input's buffer.
     - ``test=pipeline``, credit withheld at one partition with same-tile blocks
       on both inputs, and ``test=random``.
   * - 2
     - One free raw slot and three blocks in flight, each of which may turn its
       tile raw at P6. The second of them finds no slot.
     - high
     - A block issues only when the free slots, less one for each block in P1 to
       P6, number at least two.
     - ``test=link``, consecutive blocks that turn different tiles raw while the
       free slots run out. Pipeline model (a block always finds a slot at P6).
   * - 3
     - A raw tile kept only its slot and quadrant summaries, so a two-value tile
       that turned raw had to write all four quadrants, two words per bank,
       while P7 writes one word per bank.
     - high
     - A raw tile keeps A, B and the mask, with a class for each quadrant, so only
       the quadrant that changed is written to the raw bank.
     - ``test=pipeline``, a two-value tile turned raw by one quadrant and then
       read in all four. ``test=partition_peak``.
   * - 4
     - The tag RAM keeps its valid bits through a core reset and powers up
       random, so a block after reset can hit a tile that was never filled.
     - high
     - After every core reset each partition writes all 256 tag words invalid.
       ``smpN_ready`` and ``l2_link_active`` stay low until every partition has
       finished.
     - ``test=reset_core``, with SRAM models that power up random. The
       four-state Icarus run.
   * - 5
     - Dirty tile T is evicted by a conflict miss and its eviction waits for
       evict credits. A later miss on T sends its request on the request
       channel, and L2 answers it with the old T.
     - high
     - A partition's request waits until its earlier evict-channel messages have
       left the pins. L2 and the depth cache apply messages in pin-arrival
       order.
     - ``test=link``, evict credits withheld between the eviction and the new
       request of one tile. Link model (order).
   * - 6
     - ``tap_trst_n`` passed through a synchronizer on ``tck``. With ``tck``
       stopped the reset had no effect, and the TAP and scan configuration kept
       their state.
     - medium
     - The TAP state, instruction register, BIST request and scan configuration
       are flops with an asynchronous reset from ``tap_trst_n``, kept out of the
       scan chains.
     - ``test=reset_tap``, ``tap_trst_n`` with ``tck`` stopped, then an
       ``IDCODE`` read.

Spine stage review
------------------

The routed top missed setup by 385 ps at SS on the block broadcast, which
crosses about 430 um of spine in one cycle (run record "Top clock tree, routing
and GDS", third day). A register stage per spine half was proposed for every
partition bus, with two more credits each way. One fresh read, given only the
requirements, the specification and the proposed change, worked the cycles and
positions through it. Its findings and what was decided are below. The
"covered by" column names the check that now holds the rule.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - case
     - finding
     - severity
     - decision
     - covered by
   * - 1
     - A stage at the middle of the half lies west of the inner partitions'
       pins, so their buses would run out to it and back. About 3,600 wires
       would then share 90 um of spine that holds about 2,880.
     - high
     - Only the outer partitions (``u_part0``, ``u_part4``, ``u_part3``,
       ``u_part7``) pass a stage, on the centre side of their pins. The inner
       ones tap the centre's buses as before.
     - ``test=latency`` (15 cycles outer, 13 inner, with the pin registers of
       the next review); top placement and
       global route
   * - 2
     - A valid-gated register on the evict OR chain keeps the last beat of one
       message and ORs it into the next one from the partition downstream.
     - high
     - The chain links stay one-cycle paths (the diagonal link is about 650 ps
       at the routed wire rate).
     - ``test=link``; flat timing of the routed top
   * - 3
     - Holding the owner back after an evict message's last beat until its
       request is seen low deadlocks. A queued forward raises ``evict_req``
       again before a long spill's last beat reaches the link, so the drop it
       waits for has passed. (The link model shows that the two-cycle window
       of the first RTL does not deadlock with the stage.)
     - high
     - A stale bit per partition, set by its grant and cleared when the link
       sees its request low. A partition drops its request for a cycle after
       each grant.
     - link model and its bad-input variant with the old rule; ``test=link``
       with a spill and a forward from one owner
   * - 4
     - Stage control flops without a reset could hold a credit pulse (six
       credits for five entries), a stale block or an early ``ready``.
     - high
     - Every valid, pulse, request, grant and status copy of a stage resets to
       0 with the outer partitions' reset.
     - ``test=reset_core`` with items in both stages; the four-state run
   * - 5
     - Moving the outer partitions' last reset stage into the stage and adding
       one to the top's own units would make the top one cycle deeper.
     - high
     - The last stage moves, and nothing is added.
     - ``test=reset_core`` (``l2_link_active`` edge)
   * - 6
     - For three cycles a block sits between a stage and the partition's
       ``idle`` copy, so the centre could see an idle core with a block in
       flight and start BIST.
     - high
     - Idle also needs every distributor credit counter at its reset value.
     - ``test=mbist``, BIST requested as the last block leaves a stage
   * - 7
     - The path from the collector at the centre to the east-edge skid buffers
       and back (their full flag) crosses 300 to 430 um in one cycle.
     - high
     - The collector's arbiter and candidates are placed at the east end of the
       centre units. If flat timing still fails there, a register before each
       skid buffer takes the last spare latency cycle.
     - flat timing of the routed top (not run yet)
   * - 8
     - Six credits each way are one more than the nine-cycle input loop and the
       seven-cycle result loop need at 0.5 blocks per cycle.
     - medium
     - Five input-queue entries and five collector entries, with the loop
       written out in the specification ("Credits").
     - ``test=partition_peak`` on an outer partition with both inputs,
       ``test=workload``
   * - 9
     - The boundary budget left out the 50 ps for broadcast taps, and named M7,
       which crosses the spine, for buses that run along it.
     - medium
     - Budget derived from the stage and pin positions with the 50 ps kept
       (485 ps of 500); buses along the spine on M4 and M6.
     - top sign-off and flat timing (not run yet)
   * - 10
     - A gate on the return side would take its enable straight from a
       partition pin and spend boundary budget.
     - medium
     - Only the streams and the fill data are gated.
     - top sign-off (not run yet)
   * - 11
     - The sample and L2 port paths may miss their inside budget at the routed
       wire rate.
     - medium
     - Left to the top's sign-off. A register at a channel mouth would cost a
       latency cycle on the sample side.
     - top sign-off (not run yet)
   * - 12
     - Only one latency cycle remains after the stages.
     - medium
     - Kept for the result path of case 7 if it needs it.
     - ``test=latency``
   * - 13
     - The size estimate left out the larger collector buffers, and two more
       queue entries would push the partition past 54%.
     - medium
     - Five entries (one more each way). The sizes are counted again from
       synthesis.
     - partition and top synthesis and placement
   * - 14
     - Several figures of the specification and interface change: credits,
       depths, latency, the units, the clocks and the flush reading.
     - medium
     - One revision of the specification.
     - this revision
   * - 15
     - The bench reaches the new cases only with directed stimulus.
     - medium
     - Directed cases for reset with items in the stages, two messages from
       one owner, a fill request after an eviction, BIST after the last block,
       and the ``l2_link_active`` edge.
     - bench tests named in the run record "Function sign-off"
   * - 16
     - Flush completion was not defined against write-backs still on the way to
       the L2 pins.
     - low
     - ``CTRL.flush`` reads 0 only when every evict message granted to a
       partition before its part of the flush ended has left the pins; later
       forwards and spills do not hold it.
     - ``test=link`` (flush with forwards arriving)
   * - 17
     - The stage flops join the top's chains, and the stages' gates need
       ``scan_en`` as test enable.
     - low
     - Done in the RTL. Chains are stitched by placement and balanced.
     - scan shift on the netlists (not run yet)
   * - 18
     - The link's grant and order rules change with no model.
     - low
     - The link model takes one stage of delay on requests, grants and the
       chain, with two messages from one owner.
     - link model (model-checking note)

Input pin register review
-------------------------

The fourth day's routed partition missed setup by 58.5 ps at SS, and 756 of
its 767 failing endpoints started at ``blk1_valid``, which selected the
input queue's 485-bit write data in both polarities (970 mux pins over the
123 x 27 um of the queue) and, with ``blk0_valid``, enabled the entries' 80
clock gates. Two physical attempts left it open (run record "Partition input
path"). Both block streams were then proposed to be taken in pin registers, so
that the queue chooses between them a cycle later. One fresh read, given only
the specification and the proposed change, worked the credit loop, latency,
reset, idle, flush, BIST and scan cases through it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - case
     - finding
     - severity
     - decision
     - covered by
   * - 1
     - The change counted one register too many: the result is taken after
       15 or 16 cycles for an outer partition and 13 or 14 for an inner one,
       so one cycle remains under the limit of 17.
     - medium
     - The Latency section gives 15 registers and 15 or 16 cycles.
     - ``test=latency``
   * - 2
     - Gated data pin registers would leave each valid port driving 16 clock
       gate enables, the kind of path that failed.
     - medium
     - The data pin registers are not gated and load on every edge. They
       cost 970 flops a partition clocked on every cycle, which the IR run
       must cover.
     - partition sign-off, slack and IR
   * - 3
     - A block and ``flush_start`` sent on one edge now reach the queue and
       the engine a cycle apart.
     - medium
     - No new case. The engine's flush waits for an empty pipeline, not an
       empty queue, so a queued block could already follow a flush, and the
       interface lets the flush act between any two blocks ("Flush").
     - ``test=link`` (flush)
   * - 4
     - The Credits section numbered the loop against the wrong edges.
     - low
     - Renumbered from the Latency table. The loop is ten cycles and needs
       exactly five credits, and it must not grow.
     - ``test=partition_peak``
   * - 5
     - The reset of the new flops was not stated.
     - low
     - The two valid flops reset to 0 with the partition's reset. The data
       registers have none.
     - X check
   * - 6
     - Scan and the chain map change with 972 more flops.
     - low
     - The flops are stitched by the flow like every other. The chain map is
       generated from the routed databases.
     - scan shift on the netlists
   * - 7
     - Nothing checks that both valids are never high together.
     - low
     - Not added. A dropped block loses its result and its credit, which
       every bench run checks.
     - bench result and credit checks


Result stage review
-------------------

In a placement trial of the top with the result ports at the east edge, the
worst endpoints were the ports' clock-gate enables at -205.5 ps and
``res0_valid`` at -202.4 ps at SS with an ideal clock. The collector read the
ports' state (``can_push``, the output and skid entries' valids and tiles) in
the same cycle as its advance, park and head-hold decisions, so those paths
crossed about 300 um of spine twice. A result stage per port was proposed,
spending the latency cycle that the specification kept for it, with credits
for the ports and the cross-port order kept at the east edge. Two fresh reads,
each given only the requirements, the specification and the proposed change,
worked it through. The first read the change with a wait mask per entry, the
second the change with wrapping push numbers that replaced the masks after the
first read. The present rules (specification, "Result ports") follow both.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - case
     - finding
     - severity
     - decision
     - covered by
   * - 1
     - A mask bit named a queue entry, but results moved between entries, so a
       bit could name an entry that a younger result of the tile later took,
       and the two waited on each other.
     - high
     - Masks dropped.
     - result port model
   * - 2
     - A mask bit set on the edge that took the older result was never cleared.
     - high
     - Masks dropped. A take is seen through the other port's taken register
       and a register of the taken tile, a cycle later.
     - result port model, ``test=latency`` alternating case
   * - 3
     - A 4-bit push number that wraps cannot order two results, since a
       waiting result keeps its number while the other port goes on pushing
       without limit. After ten pushes a younger result was judged older, and
       with three results of one tile the judgements formed a cycle.
     - high
     - Each arriving result counts the results of its tile on the other port,
       which are all older, and is free when the count drops to zero.
     - result port model
   * - 4
     - Four credits carry one result a cycle only if the push reads the
       returning credit as well as the counter. A return register halfway
       back would leave a one-cycle path across the 300 um.
     - medium
     - The push reads the counter and the return register, and the return
       register stands at the collector. The loop must not grow.
     - ``test=workload``
   * - 5
     - The ports' reset source was not named, and one reset net from the
       centre would cross 300 um in a cycle.
     - medium
     - A copy of the reset pipeline's last stage stands beside the ports, at
       the collector's depth.
     - X check, ``test=reset_core``
   * - 6
     - Ready also decides whether an arrival enters the queue, so with entries
       loaded only when kept, ready would reach their clock-gate enables.
     - medium
     - Every arrival is written at the tail pointer. Ready sets only the
       output register's gate, valids, pointers and the taken register.
     - top sign-off, slack
   * - 7
     - Arrival rules were unstated: direct entry with the queue empty, never
       dropped, wait register first, no refill on the edge it empties, and the
       own wait register check for a direct entry too.
     - medium
     - Written into the specification's result port rules.
     - result port model, bench result checks
   * - 8
     - The head hold also stops results of other tiles in the same partition
       buffer, and a second waiting result holds its port's queue, so the
       meeting case promised more than the design gives.
     - low
     - The interface's meeting case states both limits.
     - meeting case in the bench
   * - 9
     - The latency is 16 or 17 cycles for an outer partition and 14 or 15 for
       an inner one, at the limit of 17, and depends on the direct entry.
     - low
     - Latency table updated. The result path may gain no register.
     - ``test=latency``
   * - 10
     - The idle rule and the reset table did not name the new registers, and
       RESULTS now counts two cycles after the takes.
     - low
     - Idle needs both result credit counters at four. RESULTS counts the
       returned pulses.
     - ``test=mbist`` (refusal outside idle), bench counter checks

