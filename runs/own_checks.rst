Own checks on the placed netlists
=================================

The project's own scripts cover what ``signoff`` does not: the scan shift
simulation, BIST through the TAP on the netlist, flat timing across the
hierarchy, and the level figures. They ran on the placed databases
(``NETLIST_STAGE=3_place``) of the partition placement with RTL of 02:50 and
the top placement with the 90 um spine. Each script fails on its bad input in
``tests/cases`` (``make scripts-faults``).

Scan shift
----------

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
--------------------

``make mbist-netlist`` runs March C- through the TAP on the placed netlists of
both levels with the macro models.

.. code-block:: text

   mbist 3_place clean run: done 1 pass 1 refused 0, busy seen 1, fail map 00000000 (none): PASS
   mbist 3_place stuck bit 0 in mbist_netlist_tb.dut.u_part5.u_mask_ram.u_macro: done 1 pass 0,
     fail map 00200000 names u_part5 mask/plane RAM (expected 00200000, u_part5 mask/plane RAM): PASS

Level figures
-------------

.. code-block:: text

   level dsu_partition 3_place: SLVT share 6.5% (2547 of 38958 cells), limit 35%: PASS
   level dsu_partition 3_place: utilization 52.0% (cells 5616 um2, taps 49 um2, SRAMs 4916 um2 over 20339 um2 of core), limit 54%: PASS
   level dsu_top 3_place: SLVT share 7.0% (3051 of 43823 cells), limit 35%: PASS
   level dsu_top 3_place: channels 9.97 to 10.08 um, limit 12.0 um: PASS

Port-register skew and insertion delay are not measured: they need a clock
tree.

Flat timing
-----------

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
