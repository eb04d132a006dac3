Menhaden-DSU integration notes
==============================

``dsu_top`` is a hard block in ASAP7 with eight hardened ``dsu_partition``
instances inside, two rows of four about the spine of top logic. These notes
give the chip-top team what it needs to place, supply, clock, constrain and test
the block. Ports, fields and registers are defined in the interface document
(Menhaden-DSU interface), and the floorplan, clocks and budgets are derived in
the specification (Menhaden-DSU specification).

Every figure below names the run it came from. The runs are those of the run
table (Runs): the partition of the second day ("second day, from synthesis:
scan_in port buffers, repair margins at global route") and the top of the third
day ("third day, from synthesis: grid of the trials, hclk balance, repair at
global route"), with their sign-off runs (Sign-off runs, sections "Partition"
and "Top, third day"). The hand-off views were written from those two routed
databases by ``make handoff``; its manifest names the run and commit of each
file.

Present design and the runs
---------------------------

The present design has two spine stage units, ``u_stage_west`` and
``u_stage_east``, which add one register stage per spine half on every bus to
the outer partitions (``u_part0``, ``u_part4``, ``u_part3`` and ``u_part7``).
The sample-to-mask latency through each partition is given in the
specification (section "Latency"). The runs named above were made before the
stage units, so their figures differ from the present design's in these ways:

- each partition's input queue and the collector's buffer per partition hold
  four entries in those runs (the specification, section "Top units", gives the
  present depth)
- the top scan chains are shorter, since the stage flops are not in them
- cell counts, clock insertion delays, port timing, power and IR figures, and
  possibly the outline, will change when the present design is routed

Figures marked "changes" in the tables below come from the named earlier runs.

Outline and pins
----------------

The top is 866 x 301 um, and each partition 204 x 103 um (third day's top and
second day's partition). Signals use M1 to M7, and the supplies use M8 and M9.
The top's LEF abstract gives the signal pins on M3 to M7 at the die edge and
VDD and VSS as M9 straps.

.. list-table::
   :header-rows: 1

   * - side
     - pins
     - layers
     - span
   * - north
     - ``smp0_*``, ``smp1_*``
     - M3, M5, M7
     - x 216.9 to 652.0 um, in the three middle channels
   * - south
     - ``l2_*``
     - M3, M5, M7
     - x 218.5 to 648.2 um, in the three middle channels
   * - east
     - ``res0_*``, ``res1_*``
     - M4, M6
     - y 134.3 to 182.5 um, at the spine
   * - west
     - ``clk``, ``hclk``, ``tck``, ``scan_en``, ``hresetn``
     - M4
     - y 144.0 to 195.2 um
   * - west
     - ``rst_n``, ``tap_tms``, ``tap_tdi``, ``tap_tdo``, ``tap_trst_n``
     - M6
     - y 137.2 to 148.4 um
   * - west
     - ``ahb_*``
     - M4, M6
     - y 158.3 to 195.5 um
   * - west
     - ``scan_in[103:0]``, ``scan_out[103:0]``
     - M4, M6
     - y 105.6 to 194.5 um

The exact pin shapes are in the LEF abstract. The outline and the pin spans
rest on the fakeram LEF sizes of the SRAMs (estimate), and change with the
spine stages.

Supplies
--------

Each rail has its own 50 um bump grid on M9, 17 columns by 6 rows, 102 bumps,
each over a 16 um pad where a group of three 2 um M9 straps of its rail crosses
an M8 strap of its rail.

.. list-table::
   :header-rows: 1

   * - rail
     - bump centres
     - bumps
   * - VDD
     - x = 38.5 + 50i um, y = 40 + 50j um (i 0 to 16, j 0 to 5)
     - 102
   * - VSS
     - x = 13.5 + 50i um, y = 15 + 50j um (i 0 to 16, j 0 to 5)
     - 102

Each rail carries the block's whole current. The figures come from the top's
sign-off power and IR runs (third day), at TT and 0.7 V.

.. list-table::
   :header-rows: 1

   * - activity
     - power
     - rail current
     - mean per bump
     - largest segment current
   * - workload (``test=workload``)
     - 316.8 mW
     - 452.5 mA
     - 4.44 mA
     - 4.36 mA on VDD, 5.57 mA on VSS
   * - scan shift at 200 MHz
     - 319.9 mW
     - 457.0 mA
     - 4.48 mA
     - not recorded

The eight partitions take 291.7 mW of the workload's 316.8 mW, and their
SRAMs 245.4 mW of that (30.7 mW a partition). These figures rest on the
macro power assumed for the abstract fakeram views and are estimates, as is
every current above. They change with the spine stages.

The static drop inside the block is split between the levels, and the drop
outside the bumps belongs to the chip.

.. list-table::
   :header-rows: 1

   * - level
     - share at peak
     - measured, workload
     - measured, shift
     - run
   * - top
     - 2.0%
     - 1.74% on VDD (12.2 mV at ``u_part0``), 1.65% on VSS
     - 1.74% on VDD, 1.65% on VSS
     - top sign-off, third day
   * - partition
     - 0.4%
     - 0.395% on VDD, 0.423% on VSS (2.96 mV)
     - 0.215%
     - partition sign-off, second day
   * - both
     - 2.4%
     - 2.16%
     -
     -

The partition misses its share by 0.023 points. A partition with M5 supply
pairs every 2.7 um dropped 0.359% in a trial (run record "Partition grid and
hold-margin trial"), and that grid is now part of the partition's flow, but the
databases handed off here do not have it yet. All IR figures follow from the
estimated macro power and are estimates.

Clocks
------

The three clocks enter at the west edge.

.. list-table::
   :header-rows: 1

   * - pin
     - use
     - period
     - entry
   * - ``clk``
     - core clock
     - 0.909 ns, 5 ns in scan shift
     - west edge, y 195.2 um, M4
   * - ``hclk``
     - AHB fabric clock, asynchronous to ``clk``
     - 2.5 ns, 5 ns in scan shift
     - west edge, y 176.3 um, M4
   * - ``tck``
     - TAP clock, asynchronous to both
     - 20 ns
     - west edge, y 144.0 um, M4

In scan shift the tester runs ``clk`` and ``hclk`` from one source, and the
paths between them are timed as synchronous.

Insertion delays, from the clock pin to the registers, changes. The range is
that of the top's Liberty views (min and max clock tree path, rising edge), and
the mean is the mean arrival at the registers from the top's sign-off run
(third day).

.. list-table::
   :header-rows: 1

   * - clock
     - SS, range
     - SS, mean
     - FF, range
     - FF, mean
   * - ``clk``
     - 459 to 1,081 ps
     - 871 ps
     - 498 to 786 ps
     - 583 ps
   * - ``hclk``
     - 737 to 807 ps
     - 776 ps
     - 411 to 450 ps
     - 431 ps
   * - ``tck``
     - 160 to 196 ps
     - 183 ps
     - 112 to 136 ps
     - 125 ps

Inside the top, a partition's own tree adds 261 to 328 ps at SS and 172 to
220 ps at FF beyond its clock pin (the partition's views), with a mean of
336 ps at SS (partition sign-off). The top's clock tree is far from balanced
yet: the partitions' port registers sit -82.9 to +43.9 ps from the top's mean
at SS against 45.5 ps (Own checks, section "Port-register figures corrected").

The port budgets count from the mean clock arrival at the block's registers,
so the chip's tree must deliver ``clk`` such that the registers on the far side
of each interface see the same mean arrival. The SDC files of the hand-off fix
each budget on the register nearest that mean at both SS and FF.

Port budgets
------------

The budgets assume a ``BUFx4_ASAP7_75t_R`` driving each input and 10 fF on each
output, and leave 27 ps of setup uncertainty inside the block. Times are the
part of the period outside the block.

.. list-table::
   :header-rows: 1

   * - ports
     - func, capture, mbist
     - shift
   * - ``res0_*``, ``res1_*``
     - 591 ps
     - 591 ps
   * - ``smp0_*``, ``smp1_*``
     - 409 ps
     - 409 ps
   * - ``l2_*``
     - 364 ps
     - 364 ps
   * - ``ahb_*``
     - 1.25 ns (half of ``hclk``)
     - 2.5 ns
   * - ``tap_tms``, ``tap_tdi``
     - 10 ns (half of ``tck``)
     - 10 ns
   * - ``tap_tdo``
     - 10 ns from the falling edge of ``tck``
     - 10 ns from the falling edge
   * - ``scan_en``, ``scan_in``
     - half of the core period (454.5 ps)
     - 2.5 ns
   * - ``scan_out``
     - not strobed, bound to 5 ns inside
     - a quarter of the period (1.25 ns)
   * - ``rst_n``, ``hresetn``, ``tap_trst_n``
     - asynchronous, bound to one period of their clock inside
     - the same, on the shift periods

The tester must change ``scan_en`` at least four cycles before a capture edge,
and the timing views give it four core periods to the registers of every
domain. The block does not
meet these budgets everywhere yet: the top's setup slack is -385.3 ps at SS in
func, its output setup -149.9 ps on ``res1_valid``, and hold -95.9 ps at FF in
func and -183.2 ps at FF in shift (top sign-off, third day). Every path into or
out of an SRAM, and so the partition's timing views as far as their arcs pass
the macros, rests on the typical-only fakeram Liberty derated by 10% and is an
estimate.

L2 link
-------

The L2 slice must keep the rules of the interface document (section "L2
link"). In short:

- grant credits only after ``l2_link_active`` is seen high, with at most 15
  request credits and 31 evict-beat credits outstanding
- apply messages in the order in which their first beat reaches the pins, across
  the request and evict channels, and so must the depth cache
- answer each request with one fill, and never expect the block to hold off a
  fill beat, since it has no ready
- when ``l2_link_active`` falls, drop a partly received message and every
  request not yet answered, stop sending fills, and return no credits until it
  rises again

Tiles that the block spills belong to the depth cache from then on, and the
block forwards every later block of such a tile to it over the evict channel.

Resets
------

Each domain has its own reset, and all three may be asserted at any time.

.. list-table::
   :header-rows: 1

   * - reset
     - assertion
     - after release
   * - ``rst_n``
     - low for at least four ``clk`` edges with ``clk`` running;
       ``l2_link_active`` falls on the third edge after the pin falls
     - two-stage synchronizer and the equal-depth reset pipeline; each
       partition then walks its tag RAM, and ``l2_link_active`` rises when
       all eight are done (interface, section "Clocks and resets")
   * - ``hresetn``
     - low for at least four ``hclk`` edges with ``hclk`` running
     - two-stage synchronizer; the staging registers are cleared and the AHB
       side waits for the core side to finish any handshake
   * - ``tap_trst_n``
     - low with ``tck`` stopped; it acts on the TAP flops directly
     - release it with ``tap_tms`` high, so the TAP leaves Test-Logic-Reset
       only on later ``tck`` edges

A normal start runs as follows:

#. Hold ``rst_n``, ``hresetn`` and ``tap_trst_n`` low with ``clk`` and ``hclk``
   running.
#. Release the resets, in any order.
#. Wait for ``l2_link_active``. L2 grants its credits only after that.
#. Write the draw-state slots through AHB (staging registers, then ``COMMIT``).
#. Set ``CTRL.enable``. ``smpN_ready`` rises, and traffic may start.

While the core is in reset, a core-side AHB access ends with ERROR. A core reset
loses the tile state, dirty tiles included, so the chip must flush
(``CTRL.flush``) before a reset if the tiles are to be kept.

Test access
-----------

Scan
~~~~

Every flop is on a chain except those of the TAP on ``tck``. ``scan_en`` selects
shift and is also the test enable of every clock gate. The TAP instruction
``SCAN_CONFIG`` selects one of two configurations, and ``tap_trst_n`` or the
Test-Logic-Reset state returns to parallel.

.. list-table::
   :header-rows: 1

   * - configuration
     - chains
     - ports
     - flops per chain (changes)
   * - parallel
     - 104: chain 12p + j is chain j of ``u_partp``, 96 to 103 the top chains
     - ``scan_in[103:0]``, ``scan_out[103:0]``
     - 596 to 597 in a partition, 1,093 to 1,094 at the top
   * - concatenated
     - 8: chain k runs through top chain k, then chains 0 to 11 of ``u_partk``
     - ``scan_in[7:0]``, ``scan_out[7:0]``; ``scan_out[103:8]`` held at 0
     - 8,247 to 8,248

Every flop is an SDFH with only QN, so each inverts the bit it passes on, and a
chain with an odd count of flops delivers its bits inverted. The top holds 105
lockup latches on ``clk``, one after each partition chain and each top chain,
and one inside top chain 7 where it passes from ``clk`` to ``hclk``. The scan
chain map (Menhaden-DSU scan chain map) and its machine-readable form give
every chain's ports, length, polarity, first and last flop and each lockup
latch with what it joins. Both are traced from the routed databases named
above, and the scan shift simulation reads its lengths and ports from the map.
On the routed netlists of those databases every chain of both configurations
shifted with the map's length and polarity (scan shift run of 09:04 to
09:16 UTC, after the third day's top).

To shift:

#. Set the configuration through the TAP (interface document, section "TAP",
   scan configuration sequence) with ``clk`` stopped, and leave the TAP in
   Run-Test/Idle.
#. Raise ``scan_en`` at least four cycles before the first shift edge.
#. Shift at 200 MHz on ``clk`` and ``hclk``, driven from one source. Strobe
   ``scan_out`` late in the cycle, since each chain ends in a lockup latch that
   opens on the falling edge.
#. Lower ``scan_en`` at least four cycles before a capture edge, and capture at
   speed.

TAP
~~~

The block has an IEEE 1149.1 controller with a 4-bit instruction register and
no boundary register. The instruction table, the data registers, the status
fields and the sequences for BIST start, status read, fail-map read and scan
configuration are in the interface document (section "TAP"). ``IDCODE`` reads
0x1D5A0001, whose manufacturer field 0 the chip must assign.

Memory BIST
~~~~~~~~~~~

One March C- run tests all 32 macros at core rate in about 2,560 ``clk``
cycles, 2.3 us at 1.1 GHz. The procedure:

#. Clear ``CTRL.enable`` and wait for ``STATUS[2]`` (core idle).
#. Start the run through the TAP (instruction ``MBIST_START``, data 1).
#. Poll ``MBIST_STATUS`` until ``done`` or ``refused`` is set.
#. Read ``pass`` and the fail map from the scan that shows ``done``.
#. Apply a core reset (``rst_n``) before setting ``CTRL.enable`` again, because
   a run destroys the tile state. The reset also clears the status, so it must
   come after the read.

A request while the core is not idle is refused, and ``refused`` is set.

.. list-table::
   :header-rows: 1

   * - case
     - ``done``
     - ``pass``
     - ``refused``
     - fail map
   * - every macro good
     - 1
     - 1
     - 0
     - 0x00000000
   * - macro m of partition p failing
     - 1
     - 0
     - 0
     - bit 4p + m set (m: 0 tag RAM, 1 mask/plane RAM, 2 raw bank 0, 3 raw bank 1)
   * - core not idle at the request
     - 0
     - 0
     - 1
     - 0x00000000

On the routed netlists with the macro models, the clean run passed all 32
macros, and a stuck bit in ``u_part5``'s mask/plane RAM gave fail map
0x00200000 (Own checks, section "Routed netlists, third day").

Hand-off files
--------------

``make handoff`` writes these files into one folder from the routed database of
each level, with a manifest that lists each file with its size, hash, the run
that wrote it and the commit of its inputs, and says whether each database is
current with the sources.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``dsu_top.gds``
     - layout of ``dsu_top`` with the eight partitions merged. The SRAMs are
       abstract fakeram macros with no layout of their own, so the GDS is not
       ready for tape-out as it stands.
   * - ``dsu_partition.gds``
     - layout of the partition, the same cell as in the top
   * - ``dsu_top.lef``, ``dsu_partition.lef``
     - abstracts with the signal pins at the edges, the supplies as M9 straps
       (top) and M6 straps (partition), and the used layers blocked
   * - ``dsu_top_SS.lib``, ``dsu_top_TT.lib``, ``dsu_top_FF.lib``
     - timing views of the top at SS (0.63 V), TT (0.70 V) and FF (0.77 V),
       each written with its corner alone and with no driving cell on
       the inputs; the clock pins carry the insertion delays above
   * - ``dsu_partition_SS.lib``, ``dsu_partition_TT.lib``, ``dsu_partition_FF.lib``
     - the partition's timing views, the same as those on which the top was
       built
   * - ``dsu_top.v``, ``dsu_partition.v``
     - Verilog netlists after scan insertion and routing, without physical
       cells; the top instantiates ``dsu_partition``
   * - ``dsu_top_SS.spef``, ``dsu_top_TT.spef``, ``dsu_top_FF.spef`` and the
       partition's three
     - extracted parasitics of each level. The kit has one RC set, so the
       three corners hold the same extraction.
   * - ``dsu_top_func.sdc``, ``dsu_top_capture.sdc``, ``dsu_top_shift.sdc``,
       ``dsu_top_mbist.sdc``
     - constraints of each mode, written whole, in ps and fF, with the port
       budgets on fixed reference registers; func, capture and mbist hold the
       same constraints
   * - manifest
     - the list above with provenance
   * - chain map and TAP table
     - the scan chain map (Menhaden-DSU scan chain map) and the interface
       document, section "TAP"

Estimates
---------

The SRAMs are abstract fakeram models with a typical-only timing view, which
the sign-off timing derates by 10% at the slow and fast corners. These figures
rest on them and are estimates:

- the partition outline and the block's size, from the fakeram LEF sizes
- timing of every path into or out of an SRAM, and so the block's Liberty views
  where their arcs pass the macros
- macro power, the rail currents and the static IR drop
- the GDS, which holds no SRAM layout

A real SRAM of a different size, timing or pin placement changes the partition
floorplan, and the block must then be rebuilt.
