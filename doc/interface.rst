Menhaden-DSU interface
======================

This document gives every port, field and register of ``dsu_top`` and of the
hardened partition ``dsu_partition``, and the outcome wherever two requests can
meet on one address or resource. Numbers are bit positions, least significant
bit first. A field shown as reserved is driven as zero and ignored on input.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk``
     - in
     - core clock, 1.1 GHz (0.909 ns); 5 ns in scan shift
   * - ``rst_n``
     - in
     - core and L2 link reset, active low, asynchronous at the pin
   * - ``hclk``
     - in
     - AHB fabric clock, 400 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - AHB reset, active low, asynchronous at the pin
   * - ``tck``
     - in
     - TAP clock, 50 MHz, asynchronous to both
   * - ``tap_trst_n``
     - in
     - TAP reset, active low, resets the TAP without ``tck``

``rst_n`` and ``hresetn`` each pass through a two-stage synchronizer in their
own domain and then act as synchronous resets, so each needs at least four
edges of its clock while low. After a core reset the partitions walk their tag
RAMs: ``l2_link_active`` rises on the 265th ``clk`` edge after ``rst_n`` rises at
the pin, and L2 first samples it high on the 266th. ``smpN_ready`` does not rise
before it. ``tap_trst_n`` clears the TAP controller, the
instruction register, the scan configuration and the BIST request directly,
because IEEE 1149.1 requires the TAP to reset while ``tck`` is stopped.

Sample inputs
-------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``smpN_valid``
     - in
     - block on ``smpN_data`` (N = 0, 1); valid and data hold until the block is taken
   * - ``smpN_ready``
     - out
     - registered; a block is taken on an edge where valid and ready are both high
   * - ``smpN_data[447:0]``
     - in
     - sample block, below

Sample block:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 383:0
     - ``depth``
     - sample i has bits [24i+23:24i], unsigned 24-bit depth
   * - 399:384
     - ``coverage``
     - bit i set: sample i is covered
   * - 419:400
     - ``tile``
     - tile address; [2:0] partition, [10:3] cache index, [19:11] tag
   * - 421:420
     - ``quad``
     - quadrant of the 8x8 tile: x0 = 4 quad[0], y0 = 4 quad[1]
   * - 422
     - ``facing``
     - 0 front face, 1 back face
   * - 425:423
     - ``slot``
     - draw-state slot
   * - 441:426
     - ``tag``
     - block tag, returned with the result
   * - 447:442
     - reserved
     -

Sample i of a block lies at x = x0 + i mod 4, y = y0 + i div 4 within the tile.

``smpN_ready`` is low while the core is in reset, while the partitions
invalidate their tag RAMs after a core reset, while ``CTRL.enable`` is clear,
and while the input's skid buffer is full.

Result outputs
--------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``resN_valid``
     - out
     - result on ``resN_data``, driven from a register; held with ``resN_data`` until the result is taken
   * - ``resN_ready``
     - in
     - taken on an edge where valid and ready are both high; goes straight into a register
   * - ``resN_data[63:0]``
     - out
     - result, below

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 15:0
     - ``mask``
     - bit i set: sample i passed the depth and stencil tests; zero when forwarded
   * - 31:16
     - ``tag``
     - block tag
   * - 51:32
     - ``tile``
     - tile address
   * - 53:52
     - ``quad``
     - quadrant
   * - 54
     - ``forwarded``
     - 0 resolved here, 1 forwarded to the depth cache, which resolves it
   * - 63:55
     - reserved
     -

The result of a block taken on input N leaves on result N. Results of one tile
leave in acceptance order across both ports. Results of different tiles may
leave in any order. Acceptance order is the order of the accepting edges, and on
one edge input 0 is older than input 1.

Latency, from the edge that takes a block to the edge that takes its result,
is at most 17 cycles with both result ports ready, no miss and no other traffic.

Depth and stencil processing
----------------------------

Each block is processed against its tile's state as left by every older block
of the same tile, in acceptance order. For each sample i:

1. A sample that is not covered is left unchanged and its mask bit is 0.
2. The stencil test compares ``(ref & read_mask)`` against
   ``(value & read_mask)`` with the face's compare function. It passes when the
   stencil test is disabled.
3. The depth test compares the sample's depth against the stored depth with
   the depth function. It passes when the depth test is disabled.
4. The stencil operation is ``sfail_op`` when the stencil test fails,
   ``zfail_op`` when it passes and the depth test fails, and ``zpass_op`` when
   both pass. The new value is ``(value & ~write_mask) | (op(value) & write_mask)``.
   With the stencil test disabled no value changes.
5. The mask bit is 1 when both tests pass.
6. With depth writes enabled and both tests passing, the stored depth of the
   sample becomes the sample's depth.

Compare functions, as ``ref`` or ``depth`` against the stored value:

.. list-table::
   :header-rows: 1

   * - code
     - function
   * - 0
     - never
   * - 1
     - less
   * - 2
     - equal
   * - 3
     - less or equal
   * - 4
     - greater
   * - 5
     - not equal
   * - 6
     - greater or equal
   * - 7
     - always

Stencil operations:

.. list-table::
   :header-rows: 1

   * - code
     - operation
   * - 0
     - keep
   * - 1
     - zero
   * - 2
     - replace with ``ref``
   * - 3
     - increment, saturating at 255
   * - 4
     - decrement, saturating at 0
   * - 5
     - invert
   * - 6
     - increment, wrapping
   * - 7
     - decrement, wrapping

Stored depth is a plane over the tile. At sample (x, y) it is
``clamp(z0 + x * dzdx + y * dzdy)``, computed exactly in signed arithmetic and
clamped to 0 and 0xFFFFFF, with ``z0`` unsigned 24-bit and ``dzdx`` and ``dzdy``
signed 20-bit. A depth write that gives every written sample exactly its plane
value leaves the tile as it is. Any other depth write makes the tile non-planar:
the block is still resolved here, and the tile with its new depths is then
spilled to the depth cache, which owns the tile from then on. Every later block
of that tile is forwarded to the depth cache and returns with ``forwarded`` set.

Draw-state slots
----------------

Eight slots hold the depth and stencil state. A block names its slot, and the
distributor resolves the slot for the block's face into 42 bits:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 0
     - ``depth_test_enable``
   * - 3:1
     - ``depth_func``
   * - 4
     - ``depth_write_enable``
   * - 5
     - ``stencil_test_enable``
   * - 8:6
     - ``stencil_func``
   * - 16:9
     - ``ref``
   * - 24:17
     - ``read_mask``
   * - 32:25
     - ``write_mask``
   * - 35:33
     - ``sfail_op``
   * - 38:36
     - ``zfail_op``
   * - 41:39
     - ``zpass_op``

A core reset clears every slot, which disables both tests.

A slot is committed whole, on one ``clk`` edge. A block takes the slot contents
present on the edge at which the distributor resolves it, one cycle after the
block was accepted. Against a commit that lands during traffic the order is
free: a block accepted up to three cycles around the commit may see either the
old or the new slot, never a mix. A driver that needs an exact boundary waits
for the results of the older blocks before committing.

AHB-Lite registers
------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``ahb_hsel``
     - in
     - slave select
   * - ``ahb_haddr[11:0]``
     - in
     - byte address within the 4 KB window
   * - ``ahb_htrans[1:0]``
     - in
     - NONSEQ and SEQ start a transfer, IDLE and BUSY do not
   * - ``ahb_hwrite``
     - in
     - write
   * - ``ahb_hsize[2:0]``
     - in
     - only 2 (32-bit) is accepted; other sizes end with ERROR
   * - ``ahb_hwdata[31:0]``
     - in
     - write data, in the data phase
   * - ``ahb_hready``
     - in
     - the bus is ready (HREADY)
   * - ``ahb_hreadyout``
     - out
     - this slave is ready
   * - ``ahb_hresp``
     - out
     - 0 OKAY, 1 ERROR (two-cycle response)
   * - ``ahb_hrdata[31:0]``
     - out
     - read data

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - side
     - fields
   * - 0x000
     - ``ID``
     - R
     - hclk
     - 0x44535530
   * - 0x004
     - ``CTRL``
     - RW
     - core
     - [0] ``enable``; [1] ``flush``, write 1 to start, reads 1 until done
   * - 0x008
     - ``STATUS``
     - R
     - hclk
     - [0] core in reset (0 during the tag walk that follows); [1] flush in progress; [2] core idle, as for a BIST request but whatever ``CTRL.enable``
   * - 0x010
     - ``STAGE_DEPTH``
     - RW
     - hclk
     - [0] depth test enable, [3:1] depth function, [4] depth write enable, [5] stencil test enable
   * - 0x014
     - ``STAGE_FRONT``
     - RW
     - hclk
     - [7:0] ref, [15:8] read mask, [23:16] write mask, [26:24] function
   * - 0x018
     - ``STAGE_FRONT_OPS``
     - RW
     - hclk
     - [2:0] sfail, [5:3] zfail, [8:6] zpass
   * - 0x01C
     - ``STAGE_BACK``
     - RW
     - hclk
     - as ``STAGE_FRONT``
   * - 0x020
     - ``STAGE_BACK_OPS``
     - RW
     - hclk
     - as ``STAGE_FRONT_OPS``
   * - 0x024
     - ``COMMIT``
     - W
     - core
     - [2:0] slot; copies the five staging registers into that slot
   * - 0x030
     - ``BLOCKS``
     - R
     - core
     - sample blocks taken on both inputs, wrapping
   * - 0x034
     - ``RESULTS``
     - R
     - core
     - results taken on both ports, wrapping
   * - 0x038
     - ``MISSES``
     - R
     - core
     - tile misses in all partitions, wrapping
   * - 0x03C
     - ``SPILLS``
     - R
     - core
     - depth spills in all partitions, wrapping

Staging registers and ``STATUS`` are held in the ``hclk`` domain and answer in
the cycle after the address phase with no wait state. A core-side access crosses
to ``clk`` with one four-phase handshake that carries address and data, and
``ahb_hreadyout`` stays low until it completes. While the core is in reset, or
while a core reset starts during the handshake, a core-side access ends with
ERROR. Core-side accesses during the tag walk complete normally. Unmapped
offsets end with ERROR, and an access that ends with ERROR has no effect.
Reserved bits read as zero, and a read of ``COMMIT`` returns 0. Writes of
read-only registers end with OKAY and are ignored. ``CTRL.enable`` and the slots are cleared by a
core reset, and the staging registers by ``hresetn``. ``STATUS[1]`` and ``STATUS[2]`` are synchronized copies of the core's
flags, two ``hclk`` cycles late. A transfer whose address phase falls in the
two ``hclk`` edges after ``hresetn`` rises is held with wait states and
completes, with its effect, once the block is out of reset.

A ``COMMIT`` whose handshake is still running when ``hresetn`` is asserted is
either applied whole or not at all. After ``hresetn`` ends, the block waits for
the core side to finish any handshake before it starts the next one.

TAP
---

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``tap_tms``
     - in
     - sampled on the rising edge of ``tck``
   * - ``tap_tdi``
     - in
     - sampled on the rising edge of ``tck``
   * - ``tap_tdo``
     - out
     - changes on the falling edge of ``tck``; 0 outside Shift-IR and Shift-DR

The controller follows the IEEE 1149.1 state diagram. The instruction register
is 4 bits and captures 0b0001 in Capture-IR. ``tap_trst_n`` and the
Test-Logic-Reset state both load ``IDCODE`` and return the scan configuration
to parallel. Every register shifts least significant bit first, from
``tap_tdi`` toward ``tap_tdo``.

The instruction loads on the falling edge of ``tck`` in Update-IR, and the
Update-DR actions in the table below take effect on the falling edge of ``tck``
in Update-DR. A BIST request therefore needs no further ``tck`` edge. The
March controller starts the run, or refuses it, on the third ``clk`` edge after
that falling edge.

.. list-table::
   :header-rows: 1

   * - code
     - instruction
     - data register
     - length
     - Capture-DR
     - Update-DR
   * - 0b0001
     - ``IDCODE``
     - identification
     - 32
     - 0x1D5A0001 (version 1, part 0xD5A0, manufacturer field 0, to be assigned by the chip)
     - none
   * - 0b0010
     - ``MBIST_START``
     - BIST request
     - 1
     - 0
     - 1 asks for a BIST run, 0 does nothing
   * - 0b0011
     - ``MBIST_STATUS``
     - BIST status
     - 36
     - the status below, each bit through a two-stage synchronizer on ``tck``
     - none
   * - 0b0100
     - ``SCAN_CONFIG``
     - scan configuration
     - 1
     - the configuration in force
     - sets the configuration, 0 parallel and 1 concatenated
   * - 0b1111 and every other code
     - ``BYPASS``
     - bypass
     - 1
     - 0
     - none

``MBIST_STATUS`` fields:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 0
     - ``done``
     - the run has ended
   * - 1
     - ``pass``
     - the run has ended with the fail map zero
   * - 2
     - ``refused``
     - the last request was refused
   * - 3
     - ``busy``
     - a run is in progress
   * - 35:4
     - ``fail_map``
     - bit 4p + m is set when macro m of partition p failed (m: 0 tag RAM, 1 mask/plane RAM, 2 raw bank 0, 3 raw bank 1)

A run clears ``done``, ``pass`` and the fail map and sets ``busy`` on the edge
that starts it. At its end, ``busy``, ``pass`` and the fail map take their final
values one ``clk`` cycle before ``done`` rises, so every status bit is stable in
the capture that first shows ``done``.

Sequences start and end in Run-Test/Idle. An instruction scan is TMS 1, 1, 0,
0, then the four code bits with TMS high on the last, then TMS 1 and 0. A data
scan of n bits is TMS 1, 0, 0, then the n bits with TMS high on the last, then
TMS 1 and 0.

.. list-table::
   :header-rows: 1

   * - operation
     - sequence
   * - reset
     - ``tap_trst_n`` low and high again with ``tck`` stopped, or five ``tck``
       cycles with TMS high; then TMS 0 to Run-Test/Idle
   * - BIST start
     - instruction ``MBIST_START``, then a 1-bit data scan of 1
   * - status read
     - instruction ``MBIST_STATUS``, then 36-bit data scans until ``done`` or
       ``refused`` is set
   * - fail-map read
     - bits 35:4 of the status scan that shows ``done``
   * - scan configuration
     - instruction ``SCAN_CONFIG``, then a 1-bit data scan of the
       configuration; a second scan of the same value reads it back

A BIST request is taken only when the core is idle: ``CTRL.enable`` clear, no
block or result anywhere in the unit, and no L2 message outstanding. Otherwise it
is refused, and ``refused`` stays set until the next request. A run takes every
macro through March C- at core rate, ``done`` rises at its end, and ``pass`` is
set when the fail map is zero. The tile state is lost in a run, so a core reset
must follow a run before ``CTRL.enable`` is set again. A request that arrives
during a run is refused.

A core reset clears ``done``, ``pass``, ``refused`` and the fail map, so the
status must be read before that reset. ``tap_trst_n`` clears a request that the
core side has not yet taken, and leaves a run in progress to finish.

The scan configuration must be set before ``scan_en`` rises, and the TAP must
then stay out of Test-Logic-Reset while the chains shift, since that state
returns the configuration to parallel. ``tck`` may be stopped in Run-Test/Idle.

L2 link
-------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``l2_link_active``
     - out
     - high while the link is out of reset and the partitions are ready
   * - ``l2_req_valid``
     - out
     - fill request, one cycle per request
   * - ``l2_req_tile[19:0]``
     - out
     - requested tile
   * - ``l2_req_credit``
     - in
     - one pulse returns one request credit
   * - ``l2_fill_valid``
     - in
     - fill beat
   * - ``l2_fill_last``
     - in
     - last beat of a fill
   * - ``l2_fill_data[255:0]``
     - in
     - fill data
   * - ``l2_evict_valid``
     - out
     - evict-channel beat
   * - ``l2_evict_last``
     - out
     - last beat of a message
   * - ``l2_evict_data[255:0]``
     - out
     - evict-channel data
   * - ``l2_evict_credit``
     - in
     - one pulse returns one evict-beat credit

Credits leave reset at zero. L2 grants them after it sees ``l2_link_active``
high, at least 1 and at most 15 request credits and at least 5 and at most 31
evict-beat credits outstanding. With fewer than 5 evict-beat credits the spill of
a raw tile could never start. The unit
sends a request only with a request credit, and starts an evict-channel message
only with credits for all its beats. The beats of one message are sent in order,
with idle cycles between them allowed, and no other message starts on the
channel before its last beat. The unit always accepts fill beats, with or
without idle cycles between the beats of a fill. A fill whose tile matches no outstanding miss of the
partition ``tile[2:0]`` is dropped.

Ordering across channels. L2 and the depth cache must apply messages in the order
in which their first beat (for a request, the request) reaches the pins. The unit
sends a partition's fill request only after the last beat of every earlier
evict-channel message of that partition has left the pins, so a request can never
overtake the eviction, spill or forward of the same tile.

A core reset drops ``l2_link_active`` on the third ``clk`` edge after ``rst_n``
falls at the pin. ``l2_req_valid``, ``l2_evict_valid``, ``smpN_ready`` and
``resN_valid`` fall on that edge at the latest, so the ports take transfers up
to that edge and none after it while the reset lasts. L2 then drops a message
that it has only partly received and every request not yet answered, stops
sending fills and returns no credits until ``l2_link_active`` rises again. The tile state held in
the unit is lost, dirty tiles included.

Messages
~~~~~~~~

Beat 0 of every message starts with a common header:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 1:0
     - kind: 0 evict, 1 spill, 2 forward, 3 fill
   * - 4:2
     - beats in the message, less one
   * - 24:5
     - tile

Tile words are the partition's own SRAM formats (see the specification, Tile
state): the 64-bit tag word and the 128-bit mask/plane word. Raw quadrant words
are 128 bits, with sample i of the quadrant in bits [8i+7:8i].

.. list-table::
   :header-rows: 1

   * - kind
     - beats
     - layout
   * - evict
     - 1, or 3 for a raw tile
     - beat 0: [191:64] mask/plane word, [255:192] tag word; beat 1: quadrant 1 in [255:128], quadrant 0 in [127:0]; beat 2: quadrants 3 and 2
   * - spill
     - 3, or 5 for a raw tile
     - beat 0: [26:25] quadrant, [42:27] depth write mask, [191:64] mask/plane word, [255:192] tag word; beat 1: the block's depth[255:0]; beat 2: [127:0] depth[383:256]; beats 3 and 4 as evict beats 1 and 2
   * - forward
     - 2
     - beat 0: [66:25] resolved state, [255:67] block bits [188:0]; beat 1: [252:0] block bits [441:189]
   * - fill
     - 1, or 3 for a raw tile
     - as evict

An evict message is sent only for a dirty tile owned here. A tile becomes
dirty when a block with the stencil test enabled applies a stencil operation
other than keep, with a nonzero write mask, to a covered sample, even if no value
changes. A spill carries the
tile's stencil state after the block that made it non-planar, that block's
quadrant, depths and depth write mask (covered samples that passed both tests),
and the old plane. In the tag word of a fill the dirty bit and the raw slot are
ignored, and a fill with ``owner`` set needs no other field. Raw quadrant words
are meaningful only where the quadrant's class is 3.

A tile that L2 has never been sent is constant 0, owned here, with plane
``z0 = 0xFFFFFF`` and both slopes 0.

Control
-------

``CTRL.flush`` writes back every dirty tile in every partition and invalidates
every tile. Blocks accepted during a flush are processed after their
partition's part of it, in order, and miss. A write of 1 to ``CTRL.flush``
while a flush runs is kept. Once the running flush has ended, another whole
flush starts, and ``CTRL.flush`` reads 1 until that one has ended too, so every
tile that was dirty at the write has been written back. Several such writes
during one flush start one more flush. Blocks and flush may meet on one tile:
the flush acts between two blocks,
and the result of either order is the same tile state.

``CTRL.enable`` clear stops acceptance at the inputs. Blocks already accepted
complete.

Scan
----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``scan_en``
     - in
     - shift enable; also the test enable of every clock gate
   * - ``scan_in[103:0]``
     - in
     - chain inputs
   * - ``scan_out[103:0]``
     - out
     - chain outputs

In the parallel configuration chain 12p + j is chain j of partition p (p 0 to 7,
j 0 to 11) and chains 96 to 103 are the eight top chains. In the concatenated
configuration chain k (0 to 7) on ``scan_in[k]`` and ``scan_out[k]`` runs through
top chain k and then chains 0 to 11 of partition k, and ``scan_out[103:8]`` are
held at 0.

Meeting cases
-------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - both inputs, same tile, same edge
     - input 0 is older: its block updates the tile first and its result leaves first
   * - both inputs, same partition, different edges
     - acceptance order is kept per partition across both skid buffers; a block waits while an older block for the same partition waits in the other input's buffer
   * - same cache index, other tile
     - the younger block misses after the older one has written back; the victim is the older block's tile
   * - block and fill of another tile
     - no hit under miss: the partition stops issue until the fill is written
   * - block and flush
     - the flush acts between two blocks of the partition
   * - slot commit during traffic
     - free within the window above; a block sees one whole slot
   * - BIST start during traffic
     - refused, shown by ``refused``
   * - result port stalled while the other runs
     - a result waits while an older result of its tile waits on the stalled port, and results of other tiles leave on the free port, except those behind a second waiting result on that port or behind a held result in their partition's buffer
   * - request and eviction of one tile
     - the eviction leaves the pins first
