Function sign-off
=================

Twelfth day: TAP update edge, link valids in reset, flush writes and end, BIST status order
--------------------------------------------------------------------------------------------

Five RTL repairs of the top: the TAP loads its instruction, scan
configuration and BIST request on the falling ``tck`` edge in its Update
states; ``l2_req_valid``, ``l2_evict_valid`` and ``l2_evict_last`` fall with
``l2_link_active``; a ``CTRL.flush`` write during a flush starts another
flush; the flush waits only for its own write-backs; and ``busy``, ``pass``
and the fail map settle a cycle before ``done``. The partition's RTL did not
change. New cases in the existing runs, each seen to fail on the RTL before
the repairs:

.. list-table::
   :header-rows: 1

   * - run
     - case
     - message on the earlier RTL
   * - ``test=mbist``
     - BIST start with ``tck`` stopped in Run-Test/Idle and in Update-DR, and
       no run after a later core reset
     - ``status 000000008 2800 cycles after the scan, expected the run done``
   * - every run, and ``test=reset_core``
     - ``l2_req_valid`` and ``l2_evict_valid`` judged from the first edge with
       the link low; a reset behind the first beat of a five-beat spill
     - ``evict-channel beat on edge 1 with l2_link_active low``
   * - ``test=commit``
     - a second ``CTRL.flush`` write while the first flush waits for credits
     - ``tile 036c4, dirtied in partition 4 during a flush and flushed again,
       when CTRL.flush reads 0: L2 never received it``
   * - ``test=link``
     - ``CTRL.flush`` with forwards still arriving, bounded by its own
       write-backs
     - ``CTRL.flush still in progress 3119 cycles after the write, with 64
       forwards ahead of it and blocks still coming``
   * - ``test=reset_tap``
     - status captures stepped across the ``clk`` edge where ``done`` first
       shows
     - ``first MBIST status capture to show done ... reads 00000000b: busy 1``

The first mutation run on the repaired RTL (``signoff run
signoff/dsu_top.toml --only lock,design,bench,coverage,mutants -j 4``,
beside place and route) caught 26 of 30 and 19 of 20, above the bars, with
two new survivors. Each got a case in ``test=link``:

- ``u_control.flush_tracking[6]`` stuck at 0: partition 6's last raw
  write-back is held at the unit by one missing credit, the credit is
  returned so that an ``hclk`` edge falls just after the last beat, and
  ``STATUS[1]`` is read on every ``hclk`` edge. Under the mutant the flag
  falls by the edge of that beat: ``partition 6: STATUS[1] low from hclk edge
  14915.770 ns, but the write-back of 047fe ended at the pins at 14915.182
  ns``. The case runs for all eight partitions.
- bit 7 of partition 6's free-list count stuck at 1 on increment: after the
  case that fills partition 6's raw slots, a flush writes every raw tile back
  and compares it with the reference model. Under the mutant two tiles share a
  slot: ``evict of 00bfe: stencil of sample 0 of quadrant 0 is 1, expected
  125``.

The run after them (same command, worktree of the new cases): design 14 of 14,
bench 17 of 17 in 27.2 s for the twelve runs (against about 19 s before the
new cases), lines 99.63% and branches 99.55%, mutants 27 of 30 and 20 of 20
(2 proved equivalent). The three survivors are those argued below (result
port ``count != 3'd0``, the input queue's ``!push``, lockup latch 86).

Weaknesses of the new cases: the BIST cases and the status search window
assume the run length of about 2,560 cycles; the flush-end case has one
``clk`` period of margin and relies on ``STATUS`` being two ``hclk`` cycles
late; the flush bound in ``test=link`` assumes four cycles a tile index for
the flush walk, which no document gives; and the free-list mutant is caught
through wrong write-back data, not through the issue rule on free slots.

Retimed distributor and result port (RTL a8e6c44)
-------------------------------------------------

``signoff run signoff/dsu_top.toml --only lock,design,bench,coverage,mutants
-j 3 --out build/signoff/dsu_top.function_day8b``, eighth day, on a machine
shared with place and route. Each distributor entry decodes its partition as
it is written, and the result port's wait register loads while it is empty;
neither changes what a port shows on any cycle. Bench 17 of 17 items, lines
99.62% and branches 99.55%, mutants 27 of 30 and 20 of 20, with the same three
survivors as the result-stage RTL below. ``make xcheck`` passes. The
partition's RTL did not change.

Result-stage RTL
----------------

``signoff run signoff/dsu_top.toml --only lock,design,bench,coverage,mutants
-j 4`` on the result-stage RTL (specification, "Result ports"), on a machine
shared with place and route. The partition's RTL did not change.

.. list-table::
   :header-rows: 1

   * - figure
     - pin-register RTL
     - result-stage RTL
   * - bench
     - 17 of 17 items
     - 17 of 17 items
   * - samples per cycle, partition blocks per cycle
     - 32, 0.5
     - 32, 0.5
   * - worst latency (``test=latency``)
     - 16 cycles
     - 17 cycles (outer 16 and 17, inner 14 and 15)
   * - lines, branches
     - 99.61%, 99.52%
     - 99.62%, 99.55%
   * - mutants, all modules and control logic
     - 28 of 30, 20 of 20
     - 27 of 30, 20 of 20

New bench cases in ``test=pipeline``: one tile's results alternating between
the ports leave two edges apart, a tile's older result taken before, on and
after the edge its younger result of the other port arrives keeps the order,
and with port 0 stalled the results of other tiles leave on port 1 while one
result of port 0's tile waits aside. Each was seen to fail with its
``+wrong=`` plusarg (``alternate``, ``arrival``, ``meeting``).

The draw left three survivors. Two are the input queue's ``!push`` and lockup
latch 86, argued below. The third is new:

- Result port, ``count != 3'd0`` stuck at 1 in the count decrement: a count
  would drop below zero on a take of its tile by the other port. A result's
  count is zero only when no older result of its tile is left on the other
  port, and any younger result of its tile there counts this one and waits
  for it, so the other port takes no result of that tile while the count is
  zero. The guard changes nothing at the ports. The result port model checks
  that no count underflows under the same rules (``doc/model_checking.rst``).

Pin-register RTL, mutant survivors
----------------------------------

``signoff run --only lock,design,bench,mutants`` at 3 jobs, one level after
the other, on a machine shared with place and route, then ``--only coverage``
at each level.

.. list-table::
   :header-rows: 1

   * - level
     - bench
     - lines, branches
     - mutants, all modules
     - mutants, control logic
   * - ``dsu_partition``
     - 13 of 13 items
     - 100%, 100%
     - 30 of 30
     - 18 of 20
   * - ``dsu_top``
     - 17 of 17 items
     - 99.61%, 99.52%
     - 28 of 30
     - 20 of 20

With ``kept_first`` stuck at 1 in its ready logic, the AHB block held
``ahb_hreadyout`` low through reset, and a transfer after the release still
completed, one cycle later. The bench now fails a run in which
``ahb_hreadyout`` is low from the fourth ``hclk`` edge with ``hresetn`` low,
since AHB-Lite has a slave drive it high in reset. Every run's bring-up
catches the mutant.

The other four survivors change no port that a bench run can see, and stay
listed:

- Input queue, ``!push`` stuck at 1 in ``empty``: the partition's ``idle``
  stays high one cycle longer while a block sits in a pin register. The
  top's idle, in ``STATUS`` and the BIST refusal, also needs the
  distributor's credit counters back at five, and that block's credit comes
  back after its pop, cycles after the late ``idle`` has passed the stage and
  control registers (specification, "Credits").
- Clock of lockup latch 86 stuck at 0: the latch is always transparent, but
  its input is the partition's ``scan_out[2]``, which the RTL ties to 0, so
  it passes 0 either way.
- Engine, ``next_beat <= evict_beats`` stuck at 1: one more raw-bank read on
  the last beat of a victim or spill. Nothing uses its data: the engine's raw
  beats and the pipeline's P3 each use a read made in the cycle before, and a
  collar compares only its own BIST reads.
- Forward queue, ``take`` stuck at 1 in buffer 1's load enable: buffer 1 loads
  the queue head while it is free. A buffer is read only between the take that
  writes it and the pop, miss or completion that frees it.

Spine-stage RTL
---------------

``make test`` in a copy of the working tree with an empty build folder and an
empty HOME, 13:28 to 13:55 UTC on the fourth day, both levels side by side
at 7 jobs each (the partition flow ran beside it). Logs:
``build/logs/function_partition.log`` and ``function_top.log`` of that copy
(not committed).

.. list-table::
   :header-rows: 1

   * - level
     - bench
     - coverage, mutants
   * - ``dsu_partition``
     - 12 of 13 items; ``test=mbist`` fails
     - not measured (the unmutated RTL fails ``test=mbist``)
   * - ``dsu_top``
     - 15 of 17 items; ``test=latency`` and ``test=mbist`` fail
     - not measured (the unmutated RTL fails ``test=latency``)

Figures of the passing runs: ``samples_per_cycle`` 32 and
``partition_blocks_per_cycle`` 0.5. The latency run measures 15 cycles
(outer partition, block taken on an even cycle) and 14 (odd), and 13 and 12
for the inner ones. The bench expects 15 and 16 (13 and 14): the stage shifts
which arrival waits for an even issue cycle, and the specification's Latency
table counts the odd case as the longer one. The worst, 15, is within 17. In
``test=mbist`` a BIST request meant to meet a block that has just left a
stage reaches the March controller through the TAP and its synchronizer about
35 cycles after the Update-DR, when the core is idle again, and is accepted.
Which side is wrong, the bench's timing of the request or the RTL's idle rule,
is not settled. All three stand in ``signoff/pending``. The four-state run
(``make xcheck``) passes.

The link model (``make model``) passes on the stale-bit evict grant: 1,902,720
states in 24 s, and the steady-state variant 1,070,903 states in 43 s.


``make function-signoff`` (``signoff run --only
lock,design,bench,coverage,mutants`` at both levels, 4 jobs) on the frozen RTL
and the bench of the last commit, run at 18:05 to 19:15 UTC on the second
day of layout (logs under ``build/signoff/*.function``). The partition is
tested on its own bench runs and as the eight copies in the top's bench.

.. list-table::
   :header-rows: 1

   * - level
     - bench
     - lines, branches
     - mutants, all modules
     - mutants, control logic
   * - ``dsu_partition``
     - 13 of 13 items
     - 100%, 100%
     - 30 of 30 (100%)
     - 19 of 20 (95%)
   * - ``dsu_top``
     - 17 of 17 items
     - 99.61%, 99.52%
     - 27 of 30 (90%)
     - 19 of 20 (95%)

Survivors, as the command printed them: in the partition's control draw,
``next_beat <= evict_beats`` in the engine stuck at 1; in the top's draw, the
input queue's credit reset (a collar's ``rst_n`` stuck at 1), the clock of one
lockup latch stuck at 0 (the RTL's chains are empty, so no bench run shifts
through it), the inverted reset value of one collar's fail bit, and, in the
control draw, ``kept_first`` stuck at 1 in the AHB ready logic. Coverage
leaves out one point under a written exclusion (the engine sequencer's default
arm).

The sections below are the history of the first runs, on the RTL of 02:50
UTC on the first day.

Bench, first run
----------------

All twelve runs end with BENCH PASS, in about 3 s of simulation together.

.. code-block:: text

   PASS  bench        17 of 17 items passed
   figures: bench_samples_per_cycle=32 bench_partition_blocks_per_cycle=0.5 bench_latency_cycles=13

Random seeds 3 to 20 pass as well outside sign-off. Seed 4 first failed at the
final flush; the trace showed the model choosing the old draw-state slot for a
block that legally took the new one inside the commit window of the interface
document, and the bench's tie rule was corrected.

Mutants, first runs
-------------------

The first mutants run failed before any mutant was drawn: with no mutant on,
``test=random`` failed on the RTL as Yosys reads it ("spill of 00812 with an
empty depth write mask"). Yosys turned the forward queue's variable part-select
write of a spill mask into a select with a negative base, which Verilator reads
as a select at bit 0, so the mask of buffers 1 to 3 was stored as zero. The RTL
now keeps one mask register per buffer, and the flattened reading passes every
run.

.. list-table::
   :header-rows: 1

   * - level
     - all modules
     - control logic
   * - ``dsu_top``, first draw
     - 24 of 30 (80%)
     - passed
   * - ``dsu_top``, with the new bench cases
     - 27 of 30 (90%)
     - 19 of 20, one proved equivalent
   * - ``dsu_partition``
     - 14 of 30 (46.7%)
     - 10 of 20 (50%)

The top's first draw left six survivors. New cases in the existing runs took
three of them: TAP sequences through Pause-DR and Exit2-DR in the middle of a
shift, BIST status read right after a core reset and after a second run, a BIST
start refused while blocks drain with ``CTRL.enable`` already clear, and a
partition's raw slots churned well past 128 tiles. Left are the input queue's
credit reset, one collar's reset value, and a lockup latch clock that the RTL's
empty chains cannot show.

Survivors of the partition's draw, the same before and after the new cases: the collar's fail bit after reset; the fill
slot's raw address bit; the saturating decrement at zero in one lane; the
re-encoder's decrement constant; one registered depth bit; the BIST write
command; the decoder's two-value select; one free-map bit; the lane's zero-depth
test; the forward message's last beat; two constant-tile compares; the kept
class of a quadrant; one stencil equal compare; the fill beat count; the
other-quadrant raw flag; the evict raw beats; the owner fill; one spill-mask
load; the P6 write of a forward; the issue rule's second-ahead block; the free
count update; the raw class of a new quadrant; and the collar's BIST select.
The top's bench sends few blocks to any one partition with the operations and
encodings these need, so the partition's draw stays in ``signoff/pending``.
