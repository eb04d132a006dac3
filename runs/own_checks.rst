Own checks
==========

The project's own scripts cover what ``signoff`` does not: the scan shift
simulation, BIST through the TAP on the netlist, flat timing across the
hierarchy, and the level figures. They ran on the routed databases of the
third and second days (``NETLIST_STAGE=6_final``) and, on the first day, on the placed
databases (``NETLIST_STAGE=3_place``). Each script failed on its bad input in
``tests/cases`` (``make scripts-faults``) on the placed databases of the first
day; that run was not repeated on the routed ones.

Placed netlists of the present RTL, nineteenth day (trial)
----------------------------------------------------------

No top of the present RTL has been routed, so the scripts had not yet read
its netlist. They ran on a trial build folder whose top was placed on
partition views written from that day's partition tree stage
(``ABSTRACT_SOURCE=4_cts``; ``make top-place FLOW_BUILD=... TOP_EARLY=1
NUM_CORES=6``, RTL of commit 9c12380), with the partition's own placed
database of the same day: ``make scan-shift mbist-netlist flat-sta
level-checks NETLIST_STAGE=3_place FLOW_BUILD=...`` from 15:12 UTC, and
``make level-checks`` again on its own after ``flat-sta`` ended the first
command with its failures (logs outside the repository).

.. code-block:: text

   scan dsu_partition parallel: 12 of 12 chains shift with the map's length and polarity: PASS
   scan dsu_partition chains: 12 chains of 721 to 722 flops, balance 1.0014 (limit 1.02): PASS
   scan dsu_top parallel: 104 of 104 chains shift with the map's length and polarity: PASS
   scan dsu_top top chains: 8 chains of 1571 to 1572 flops, balance 1.0006 (limit 1.02): PASS
   scan dsu_top concatenated: 96 scan_out ports on no chain held at 0: PASS
   scan dsu_top concatenated: 8 of 8 chains shift with the map's length and polarity: PASS
   scan dsu_top concatenated chains: 8 chains of 10225 to 10226 flops, balance 1.0001 (limit 1.02): PASS
   tap table: 5 instructions of doc/interface.rst against rtl/dsu_top_tap.v and 2 benches: PASS
   mbist 3_place clean run: done 1 pass 1 refused 0, busy seen 1, fail map 00000000 (none): PASS
   mbist 3_place stuck bit 0 in mbist_netlist_tb.dut.u_part5.u_mask_ram.u_macro: done 1 pass 0,
     fail map 00200000 names u_part5 mask/plane RAM (expected 00200000, u_part5 mask/plane RAM): PASS
   flat sta func SS: worst setup -6.4 ps at u_control.core_idle$_SDFF_PN0_/D: FAIL
   flat sta shift SS: worst setup 431.8 ps at scan_out[95]: PASS
   flat sta func FF: worst hold 12.6 ps at u_part0/u_mask_ram.u_macro/wd_in[108]: PASS
   flat sta shift FF: worst hold 14.4 ps at u_tap.u_status_sync.second[35]$_DFF_P_/D: PASS
   level dsu_partition 3_place: SLVT share 11.1% (4577 of 41414 cells), limit 35%: PASS
   level dsu_partition 3_place: utilization 52.6% (cells 6340 um2, taps 53 um2, SRAMs 4916 um2 over 21516 um2 of core), limit 54%: PASS
   level dsu_top 3_place: SLVT share 4.3% (2601 of 60490 cells), limit 35%: PASS
   level dsu_top 3_place: channels 9.92 to 10.08 um, limit 12.0 um: PASS

Capture and mbist gave func's figures. So the scan chains shift, and BIST
through the TAP passes all 32 macros and names the stuck one, on the
netlists of the RTL that keeps the TAP's update-edge and BIST status
mends. Flat timing and the skew figures here rest on placement-estimated
wires and an ideal clock (the level check measures no port-register skew
before the tree), so they are no routed figures; the flat setup miss is
the placement's own -6.4 ps. The routed netlists of the present RTL have
not been read by these scripts.

On the same day's routed partition, ``make scan-shift NETLIST_STAGE=6_final
SCAN_LEVELS=dsu_partition`` and ``make level-checks NETLIST_STAGE=6_final``
(17:14 UTC, logs outside the repository):

.. code-block:: text

   port   0 partition chain 0: 722 flops, arrives true (map 597, inverted): FAIL
   (ports 1 to 11 alike: 721 or 722 flops against the map's 596 or 597)
   scan dsu_partition parallel: 12 of 12 chains shift with the map's length and polarity: FAIL
   scan dsu_partition chains: 12 chains of 721 to 722 flops, balance 1.0014 (limit 1.02): PASS
   level dsu_partition 6_final: SLVT share 10.5% (4934 of 47076 cells), limit 35%: PASS
   level dsu_partition 6_final: utilization 57.3% (cells 7363 um2, taps 53 um2, SRAMs 4916 um2 over 21516 um2 of core), limit 54%: FAIL
   level dsu_partition 6_final SS: insertion delay at 1237 port registers 323.7 to 363.5 ps (figures for the top)
   level dsu_partition 6_final FF: insertion delay at 1237 port registers 200.4 to 229.2 ps (figures for the top)
   level dsu_top 6_final: no build/flow/dsu_top/results/6_final.odb: FAIL

The routed shift fails because the routed chain map (``doc/chain_map.csv``)
is still the one written from the routed databases of RTL 7afbc1e, whose
partition chains were 596 and 597 flops long. ``make chain-map`` reads the
routed databases of both levels, so the map can be written again only when
the top of the present RTL is routed; until then the routed scan shift
fails. The utilization miss is the one listed in the sign-off pending list.

Port-register figures corrected
-------------------------------

The level check's port-register figures disagreed with sign-off's clocks check
at the partition (217.4 ps of skew against 26.8 ps from the mean). Two errors
in the script caused it. It took the earliest early arrival and the latest late
arrival, so the 5% derate on each side (about 50 ps at SS) counted as skew, and
it counted five clock gates whose enables come from ``blk1_valid`` and
``fill_valid`` (``u_queue.g_entry[*].u_icg``, ``u_fill_icg``, at 160 ps) as port
registers. The script now compares late arrivals only, leaves clock gates out,
and counts a register only if its data comes from the ports alone or its output
reaches the ports alone. The partition's own skew is sign-off's to judge, so
the script no longer gives it a verdict, and only the figures that the top's
part reads remain. ``make level-checks NETLIST_STAGE=6_final`` on the same
databases (second day's partition, third day's top), 08:50 UTC:

.. code-block:: text

   level dsu_partition 6_final SS: insertion delay at 2207 port registers 333.6 to 376.6 ps (figures for the top)
   level dsu_partition 6_final FF: insertion delay at 2207 port registers 205.2 to 239.4 ps (figures for the top)
   level dsu_top 6_final SS: u_part7 port registers at -82.9 to -39.9 ps from the top's mean of 927.3 ps (clock pin 510.9 ps), limit 45.5 ps: FAIL
   level dsu_top 6_final FF: u_part3 port registers at 20.0 to 54.2 ps from the top's mean of 620.6 ps (clock pin 435.4 ps), limit 45.5 ps: FAIL

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - corrected
   * - partition port registers at SS
     - 2,583, 160.6 to 378.0 ps
     - 2,207, 333.6 to 376.6 ps
   * - partitions' port registers against the top's mean, SS
     - -198.0 to +103.2 ps
     - -82.9 to +43.9 ps (u_part0, 1, 2, 5, 7 over)
   * - same, FF
     - -110.2 to +98.9 ps
     - -45.3 to +54.2 ps (u_part3 over)

The tables below keep the figures as they were reported then.

Routed netlists, third day
--------------------------

``make own-checks`` on the third day's routed top (the partition is the
second day's), 05:06 to 06:00 UTC; ``make level-checks NETLIST_STAGE=6_final``
ran again on its own after ``flat-sta`` ended the first command with its
failures. Logs: ``build/logs/own-checks.day3.log`` and
``build/logs/level-checks.day3.log`` (not committed).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, parallel (104 chains) and concatenated (8 chains)
     - pass; balance 1.0017 in the partition, 1.0009 at the top, 1.0001
       concatenated
   * - BIST through the TAP
     - pass: the clean run passes all 32 macros, and a stuck bit in
       ``u_part5``'s mask RAM is named
   * - flat timing, func (capture and mbist alike)
     - fail: setup -498.9 ps at SS (``u_part0/u_queue.g_entry[3].entry[421]``),
       hold -108.7 ps at SS and -100.7 ps at FF; hold inside the partitions
       +9.2 ps at SS and -17.3 ps at FF (1.4 ps alone, so flat less alone
       -18.7 ps)
   * - flat timing, shift
     - fail: setup passes; hold -141.7 ps at SS and -183.2 ps at FF at
       ``u_control.u_request_sync.first``
   * - SLVT share, channels
     - pass: partition 6.2%, top 10.6%; channels 9.97 to 10.08 um
   * - partition utilization
     - fail: 57.0% against 54%
   * - port-register skew
     - fail: the partition's own port registers 160.6 to 378.0 ps at SS
       (217.4 ps); in the top, the partitions' port registers sit -198.0 to
       +103.2 ps from the top's mean at SS and -110.2 to +98.9 ps at FF

Routed netlists, second day
---------------------------

``make scan-shift mbist-netlist level-checks NETLIST_STAGE=6_final`` and
``make flat-sta NETLIST_STAGE=6_final`` on the second day's routed databases
of both levels (partition and top routing records), from 22:00 UTC. Logs:
``build/logs/own_checks.log`` and ``build/logs/flat_sta.log``.

.. code-block:: text

   scan dsu_partition parallel: 12 of 12 chains shift with the map's length and polarity: PASS
   scan dsu_partition chains: 12 chains of 596 to 597 flops, balance 1.0017 (limit 1.02): PASS
   scan dsu_top parallel: 104 of 104 chains shift with the map's length and polarity: PASS
   scan dsu_top top chains: 8 chains of 1093 to 1094 flops, balance 1.0009 (limit 1.02): PASS
   scan dsu_top concatenated: 8 of 8 chains shift with the map's length and polarity: PASS
   scan dsu_top concatenated chains: 8 chains of 8247 to 8248 flops, balance 1.0001 (limit 1.02): PASS
   mbist 6_final clean run: done 1 pass 1 refused 0, busy seen 1, fail map 00000000 (none): PASS
   mbist 6_final stuck bit 0 in mbist_netlist_tb.dut.u_part5.u_mask_ram.u_macro: done 1 pass 0,
     fail map 00200000 names u_part5 mask/plane RAM (expected 00200000, u_part5 mask/plane RAM): PASS
   level dsu_partition 6_final: SLVT share 6.2% (2923 of 46856 cells), limit 35%: PASS
   level dsu_partition 6_final: utilization 57.0% (cells 6634 um2, taps 49 um2, SRAMs 4916 um2 over 20339 um2 of core), limit 54%: FAIL
   level dsu_partition 6_final SS: insertion delay at 2583 port registers 160.6 to 378.0 ps, skew 217.4 ps, limit 45.5 ps: FAIL
   level dsu_partition 6_final FF: insertion delay at 2583 port registers 102.0 to 245.7 ps, skew 143.7 ps, limit 45.5 ps: FAIL
   level dsu_top 6_final: SLVT share 10.6% (5866 of 55369 cells), limit 35%: PASS
   level dsu_top 6_final: channels 9.97 to 10.08 um, limit 12.0 um: PASS
   level dsu_top 6_final SS: u_part0 port registers at -182.1 to 35.3 ps from the top's mean of 889.0 ps (clock pin 546.3 ps), limit 45.5 ps: FAIL
   (u_part1 to u_part7 alike: -168.5 to +91.9 ps at SS, -100.8 to +90.6 ps at FF)

The scan chains shift on the routed netlists in both configurations at both
levels, with the TAP clock's flops now off the chains, and BIST through the
TAP passes all 32 macros and names the macro with the stuck bit. The
partition's port registers spread over 217 ps of tree at SS, since the input
queue's and forward queue's gated branches sit at the two ends of the tree;
the top's tree does not align the partitions' port registers with its own
flops either.

Flat timing links the top with the partition netlist for all eight copies,
each level with its extracted SPEF (the partition's by ``-path`` for each
copy), propagated clocks, each mode and corner in a session of its own:

.. list-table::
   :header-rows: 1

   * - mode
     - worst setup at SS
     - worst hold at SS
     - worst hold at FF
     - hold inside the partitions at FF
   * - func, capture, mbist
     - -516.3 ps, ``u_part0/u_queue.g_entry[3].entry[300]``
     - -107.8 ps, ``u_distributor`` block registers
     - -131.3 ps, ``u_distributor`` block registers
     - -20.2 ps flat against +1.4 ps alone (``u_part0/u_engine.evict_out_data[67]/SI``)
   * - shift
     - +106.5 ps
     - -759.1 ps, ``u_control.u_request_sync.first``
     - -511.5 ps, the same flop
     - +3.2 ps

In shift the tester runs ``clk`` and ``hclk`` from one source, so the AHB
request into its synchronizer is timed as a synchronous path, and the top's
``clk`` tree, about 1 ns deep at the spine, is late against ``hclk``'s 150 ps.
Inside the partitions, hold reads 21.6 ps worse flat than alone where the
top's tree reaches a copy's clock pin with other slew than the partition's
view assumed.

Placed netlists, first day
--------------------------

Scan shift
~~~~~~~~~~

``make scan-shift`` sets the configuration through the TAP, shifts a pattern
through every chain with ``scan_en`` high, and checks each chain's length and
polarity against the chain map (SDFHx1 has only QN, so every flop inverts).

.. code-block:: text

   scan dsu_partition chains: 12 chains of 596 to 597 flops, balance 1.0017 (limit 1.02): PASS
   scan dsu_top top chains: 7 chains of 1107 to 1107 flops, balance 1.0000 (limit 1.02): PASS
   port 103 top chain 7: no bit arrives within 1307 cycles (map 1106): FAIL
   scan dsu_top parallel: 103 of 104 chains shift with the map's length and polarity: FAIL
   scan dsu_top concatenated: 7 of 8 chains shift with the map's length and polarity: FAIL

Top chain 7 holds flops of the TAP's ``tck`` domain, and the TAP clock does not
run while the chains shift, so the chain carries nothing past them. The
stitching leaves the asynchronous-reset TAP flops out, but not the other
``tck`` flops (the data shift register and the status synchronizers). The fix
is to leave the whole ``tck`` domain off the chains and cut the eight top
chains again; with ``tck`` pulsed beside ``clk`` as a diagnostic, all 104 and
all 8 chains shift with the map's lengths, so the stitching itself holds.

BIST through the TAP
~~~~~~~~~~~~~~~~~~~~

``make mbist-netlist`` runs March C- through the TAP on the placed netlists of
both levels with the macro models.

.. code-block:: text

   mbist 3_place clean run: done 1 pass 1 refused 0, busy seen 1, fail map 00000000 (none): PASS
   mbist 3_place stuck bit 0 in mbist_netlist_tb.dut.u_part5.u_mask_ram.u_macro: done 1 pass 0,
     fail map 00200000 names u_part5 mask/plane RAM (expected 00200000, u_part5 mask/plane RAM): PASS

Level figures
~~~~~~~~~~~~~

.. code-block:: text

   level dsu_partition 3_place: SLVT share 6.5% (2547 of 38958 cells), limit 35%: PASS
   level dsu_partition 3_place: utilization 52.0% (cells 5616 um2, taps 49 um2, SRAMs 4916 um2 over 20339 um2 of core), limit 54%: PASS
   level dsu_top 3_place: SLVT share 7.0% (3051 of 43823 cells), limit 35%: PASS
   level dsu_top 3_place: channels 9.97 to 10.08 um, limit 12.0 um: PASS

Port-register skew and insertion delay are not measured: they need a clock
tree.

Flat timing
~~~~~~~~~~~

``make flat-sta`` links the top with the partition netlist for all eight
copies, with placement parasitics of each level and ideal clocks, each mode and
corner in a session of its own.

.. list-table::
   :header-rows: 1

   * - netlists
     - worst setup at SS
     - worst setup at FF
     - worst hold at FF
   * - 01:44 UTC, top spine 65 um
     - -349.5 ps, ``u_distributor.u_stream0.value[145]``
     - -83.3 ps
     - +3.7 ps, ``u_part0/u_tag_ram.u_macro/we_in``
   * - current, top spine 90 um
     - -19.0 ps, ``res1_data[40]``
     - 0.0 ps
     - +6.5 ps, ``u_part0/u_raw_bank0.u_macro/wd_in[63]``

The first miss was in the top's own distributor, where the path to the stream
register ran through five long-wire repeaters from the skid buffers. Setup
repair after detailed placement removed it; the worst path is now the output
register of result port 1, placed about 19 ps too far from its pins. Shift mode
has +509 ps of setup and +9.9 ps of hold at FF. Hold inside the partitions is
the same flat and alone, as it must be with ideal clocks; the flat penalty
shows only once both trees exist. Excerpt: ``excerpts/flat_sta_3_place.txt``.

Not run: any check on a routed netlist, which neither level has yet in the
project's flow.
