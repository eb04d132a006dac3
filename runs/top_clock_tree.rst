Top clock structure
===================

The top's clock is now built in three parts. A trunk of ``BUFx24`` buffers,
110 um apart on double-width, double-spaced wires, runs from the ``clk`` pin
on the west edge to the middle of the eight partition clock pins on the
spine's centre line (x = 331 um). From there a symmetric H-tree reaches the
four columns of partition pins, and a register root at the die's centre feeds
an H-tree of three levels over eight slices of the spine. In each slice a tap
drives the registers that no gate clocks, and every clock gate takes its
clock from a tap at the node whose slices hold all its registers. The tree
builder makes only the leaves below the taps and below the gates, and a trim
after the tree brings every register group to one latency with delay cells at
its root. ``hclk``'s tree repeats ``clk``'s path to the westmost register tap,
cell for cell and stage length for stage length, folded along the spine.

Every object is found by query: the partitions by their block masters, the
clock gates as sinks whose outputs drive clock pins, the slices and the gates'
nodes from the placement. Nothing names an RTL instance, so the new stage
units and the gates of the new RTL fall into slices and nodes the same way.

Trials
------

All trials start from the third day's placed top (``3_place.odb`` and
``3_place.sdc``) and run the flow's clock tree step with ``NUM_CORES=4``,
``PRE_CTS_TCL=flow/scripts/top_pre_cts.tcl`` and
``POST_CTS_TCL=flow/scripts/top_post_cts.tcl``. The partition was being
rebuilt in the project's build folder during the trials, so they read a copy
of the partition views that the third-day top was built with
(``max_clock_tree_path`` 327.9 ps at SS and 219.9 ps at FF). The figures come
from one corner loaded at a time, with the flow's placement estimate
(``set_wire_rc -clock -layer M5``), latencies midway between early and late
as sign-off takes them, and the mean over ``clk``'s top registers.

.. list-table::
   :header-rows: 1

   * - run
     - database
   * - stock
     - ``build/flow/dsu_top/results/4_cts.odb``: the tree builder,
       ``top_clock_balance.tcl`` and the repair
   * - tree
     - the structure, the leaves and the trim, no repair (trial t7)
   * - repaired
     - the same followed by ``post_cts.tcl`` (trial t8, 16.8 min)

Diagnosis
---------

The stock tree builder put the 71 clock gates on the partitions' macro tree
(``Clock net "clk" for macros has 83 sinks``) and delayed the register tree
to the partitions' insertion delay. The gates therefore opened early, their
subtrees of up to five levels came after them, and the spine's registers
spread from 815 to 1,104 ps at SS. The worst setup endpoint was the enable
of a gate clocked early (``u_collector.u_port1.u_output.u_icg`` ENA,
-254.4 ps). hclk's registers sat 63 ps ahead of ``clk``'s at SS and 122 ps at
FF, because a chain at hclk's root scales with the corner unlike ``clk``'s
tree. The partitions' clock pins saw 427 ps of slew.

Three tool traps shaped the script:

- With ``-clk_nets`` the tree builder still clones a tap whose loads lie far
  apart, and the clone's net gets no tree. The structure's cells are
  legalized in the hook and set ``FIRM``, which the tree builder does not
  clone. Cloned gates get their trees from a second call, which needs
  ``-wire_unit 20`` (else CTS-0065) and ``-dont_use_dummy_load`` (else a
  crash in ``placeDummyCell``).
- Its clustering left 232 of 9,072 clock pins more than 60 um from their
  leaf buffer, up to 166 um, with 294 ps of slew. The post hook moves each
  such register to the nearest leaf buffer of its own tree (345 in the
  repaired run).
- A gate's own tree covers a span with fewer stages than the H-tree, so
  gates fed at the node that covers their registers come in early. Feeding
  them one level lower made the spine-wide gates 250 ps late, since that
  node sits a quarter of the die away from them. They stay at the covering
  node and get delay cells.

.. code-block:: text

   clock structure: 8 partition clock pins, 71 clock gates, 1119 registers on clk
   clock structure: hclk repeats 11 cells, 7 side loads and 872 um of clk's path to clk_tap_0_registers56222
   clock trim: partitions' registers at 824.0 ps, 83 groups at 626.1 to 833.0 ps
   clock trim: pass 6, level 833.0 ps, partitions' registers 824.0 ps, 0 roots padded
   clock trim: hclk registers 808.9 ps, clk groups 808.9 to 849.5 ps, partitions' registers 824.0 ps
   [INFO RSZ-0032] Inserted 6522 hold buffers.

The structure holds 60 ``BUFx24`` cells and the trim 137 delay cells (23
``HB4xp67``, 114 ``BUFx4f``), against 845 buffers of the tree builder.

Results
-------

Port registers are the top's registers on paths to and from the top's ports
(scan ports aside, 2,453 as sign-off counts them). Partition-pin registers are
the top's registers at the partitions' pins. The partitions' registers are
their clock pins plus the view's insertion delay.

.. list-table::
   :header-rows: 1

   * - figure
     - stock
     - tree
     - repaired
   * - clk registers at SS, mean (range)
     - 894.3 (815.3 to 1,104.4) ps
     - 776.9 (721.8 to 876.6) ps
     - 769.8 (706.4 to 876.6) ps
   * - clk registers at FF, mean (range)
     - 578.7 (520.5 to 693.9) ps
     - 529.3 (485.4 to 588.2) ps
     - 527.2 (480.7 to 588.2) ps
   * - partitions' registers from the mean, SS / FF
     - -52.2 to +12.0 / +10.7 to +65.8 ps
     - +15.9 to +19.4 / +29.2 to +33.2 ps
     - +23.0 to +26.5 / +31.3 to +35.3 ps
   * - port registers from the mean, SS
     - -45.9 to +103.8 ps, 105 over 45.5 ps
     - -43.5 to +56.3 ps, 61 over
     - -51.8 to +59.1 ps, 207 over
   * - port registers from the mean, FF
     - -32.9 to +101.6 ps, 41 over
     - -42.2 to +47.3 ps, 10 over
     - -40.9 to +48.5 ps, 10 over
   * - partition-pin registers from the mean, SS
     - -78.9 to +207.7 ps, 432 over
     - -55.1 to +97.9 ps, 135 over
     - -63.3 to +105.0 ps, 171 over
   * - hclk registers against clk's mean, SS / FF
     - -62.7 / -122.3 ps
     - -19.3 / -8.2 ps
     - -12.2 / -6.1 ps
   * - clock-pin slew at TT, worst
     - 427.1 ps (``u_part2/clk``), 120 pins over 60 ps
     - 106.3 ps (``u_part3/clk``), 19 pins over
     - 106.3 ps, 19 pins over
   * - hold buffers
     - 8,179
     - none yet
     - 6,522
   * - setup after the repair at SS
     - -254.4 ps, 2,385 endpoints
     -
     - -213.6 ps, 1,163 endpoints

Excerpts: ``excerpts/top_clock_latency_stock.txt``,
``excerpts/top_clock_latency_tree.txt`` and
``excerpts/top_clock_latency_repaired.txt``.

Open
----

- Port registers still miss the 45.5 ps bar at SS: 61 after the tree and 207
  after the repair, which moved some clock pins early (the lowest ``clk``
  register went from 721.8 to 706.4 ps). The tails come from leaves of the
  tree builder (``u_link.u_evict_pin`` at +59 ps) and from the lockup latches
  at the spine's corners (``u_scan.gen_top_lockup[1]`` at +105 ps). Why the
  repair moved clock pins was not traced.
- The trim balances the slowest group at SS from late arrivals, while the
  figures are midway. The partitions' registers therefore sit 16 to 35 ps
  after the mean, inside the bar but with little room at FF.
- The eight partition clock pins see 106 ps of slew at TT: each column
  buffer drives two pins 47 um away. Of the 19 pins over 60 ps, the other
  eleven are registers. A buffer beside each pin is the next step.
- Hold buffers fell by a fifth only. The remaining hold repair was not
  sorted by cause.
- The trunk is estimated at M5's resistance and capacitance, as the flow
  estimates every clock net. Whether global routing keeps the trunk on M6
  and M7 depends on the clock layer range, which was not tried. Global and
  detailed routing were not run, and sign-off did not see this tree.
- ``tck``'s tree is the tree builder's alone, from its port (278 ps at SS).

Sixth day: clock-gate enables
-----------------------------

After the fifth day's trim the worst endpoints were clock-gate enables. We
tried gates that drive their registers without a tree below them, on a trial
build (``FLOW_BUILD`` under ``/var/cache``, 6 threads) whose partition views
came from the partition's tree stage (``ABSTRACT_SOURCE=4_cts`` in
``flow/scripts/write_abstract.tcl``), so the figures are for comparison only.
The tree stage was stopped after the trim and read before repair.

A gate qualifies when it has at most 32 registers within a box of 40 um half
perimeter. 297 of the 352 gates on ``clk`` did, and took ICGx8DC at their
registers' centroid. The trim then ended with groups at 874.9 to 934.7 ps and
the partitions' registers at 894.0 ps. Setup before repair was -361.0 ps
(TNS -423.1 ns with the path-delay group, 4,185 endpoints), against -299.5 ps after repair on the fifth
day. Reading the paths showed three causes, none of which the direct gates
remove:

.. code-block:: text

   Startpoint: u_stage_east.reset_n$_DFF_P_
   Endpoint: u_distributor.gen_slot[7].u_slot.g_group[2].u_icg.u_cell
      896.5 ^ u_stage_east.reset_n$_DFF_P_/CLK
     1837.0 ^ wire51301/Y (BUFx12f_ASAP7_75t_R)
     1862.2 ^ u_distributor.gen_slot[7].u_slot.g_group[2].u_icg.u_cell/ENA (ICGx8DC_ASAP7_75t_R)
     1634.9 ^ ...u_icg.u_cell/CLK (ICGx8DC_ASAP7_75t_R)
     -134.5 1514.1   library setup time
     -348.1   slack (VIOLATED)

- ICGx8DC asks for 110 to 135 ps of enable setup at SS, against 60 to 70 ps
  for ICGx1 and ICGx5 (Liberty tables). The direct gates now take ICGx5 and a
  box of 30 um (second trial, same placement, below).
- The distributor's slot gates take the east spine stage's local reset,
  966 ps from the stage's register to the gate across about 430 um of spine.
  The slot table's enables should use a reset register of the centre units.
  This is an RTL change and was not made.
- ``flow/scripts/top_regions.tcl`` moves every ``u_collector.*`` cell to the
  centre box, the result ports (``u_collector.u_port0``, ``u_port1``)
  included. The specification puts their skid buffers at the east end, next to
  the ``resN_ready`` pins that gate their output registers, and 18 of the
  failing endpoints are ``res1_data`` and 7 ``res0_data``. Moving them east
  makes the port's ``can_push`` loop (skid register, candidate compare at the
  centre's east end, push back to the skid enable) cross about 300 um twice
  in one cycle, so it needs the same RTL look.

The second trial took ICGx5 within 30 um: 234 of the 352 gates qualified.

.. list-table::
   :header-rows: 1

   * - tree stage, before repair (SS)
     - ICGx8DC, 40 um
     - ICGx5, 30 um
   * - register groups after the trim
     - 874.9 to 934.7 ps
     - 857.5 to 886.1 ps
   * - partitions' registers
     - 894.0 ps
     - 876.6 ps
   * - worst setup
     - -361.0 ps
     - -335.5 ps
   * - setup TNS (``report_tns``, with the path-delay group)
     - -423.1 ns
     - -403.8 ns

In the second trial the worst endpoints are the slot gates again
(``u_distributor.gen_slot[5].u_slot.g_group[0]``, an ICGx1 whose registers
span more than 30 um), then the stream registers' gates and the result
outputs.

Two more paths of the second trial, read from its database:

- ``u_distributor.u_stream1.g_group[3]`` (-159.1 ps): the stream's send
  enable leaves the entry compare at 1,342 ps and reaches the 16 gates of the
  485-bit register through three buffers, with 265.8 ps of slew at the gate,
  which raises its enable setup to 95.4 ps. The stream's groups span more than
  30 um, so their gates keep a tree below them and sit about 200 ps ahead of
  their registers.
- ``res1_data[12]``: the result port's output register is clocked at 885 ps
  in the centre box and drives the east pin through seven wire buffers
  (273 ps), against the 291 ps that the specification leaves inside.

A third trial placed the result ports' cells in a 40 um box at the core's east
edge (``result_ports`` in ``flow/scripts/top_regions.tcl``), from global
placement on, with the ICGx5 gates:

.. list-table::
   :header-rows: 1

   * - tree stage, before repair (SS)
     - ports in the centre box
     - ports at the east edge
   * - worst setup
     - -335.5 ps
     - -392.4 ps
   * - setup TNS (``report_tns``)
     - -403.8 ns
     - -363.9 ns
   * - failing ``resN_data`` outputs among the 300 worst
     - 25
     - 0

The outputs pass, but the worst endpoint is now the output register's gate
enable: ``res0_ready`` reaches the port's NOR2 and then three wire buffers
(155 ps) to the gate, because the port's logic cells carry synthesis names
(``_40944_``) that the box's pattern does not match, and the gate, an ICGx1
whose registers the box spreads over more than 30 um, sits 209 ps ahead of
them. The east box stays in the flow for the specification's floorplan; the
port's unnamed cells and the spread of its groups are the next step.

The trial's placed report also met GRT-0229 (an edge usage of 65535) in the
congestion route at gcell (334, 195). The report now records the error and
the stage goes on. The route stage's own global route has not been run on
this placement.

Seventh day: reset copies and result stage
------------------------------------------

Two causes from the trials above were fixed before the next one.

- Synthesis had merged the reset pipeline's nine centre copies and both spine
  stages' reset registers, which all load the centre register, into one flop
  in the east stage (``u_stage_east.reset_n``). That flop reset the
  distributor's slot clock gates across about 430 um (966 ps). Each copy is
  now a kit flip-flop cell (``rtl/dsu_reset_stage.v``), which synthesis keeps.
- With the ports at the east edge, the collector read their state in the same
  cycle as its decisions, so those paths crossed about 300 um twice. The
  result path now has a result stage and keeps the cross-port order at the
  east edge (specification, "Result ports"; design review, "Result stage
  review"). ``flow/scripts/top_regions.tcl`` puts the stages halfway and the
  ports, the cells on the ``res*`` pins, the unnamed cells that feed only the
  ports and the ports' reset copy at the east edge (1,483 cells join by
  connectivity).

Trial ``make top-cts`` with ``TOP_EARLY=1`` and the partition's tree-stage
views, 5 threads, in a separate build folder:

.. list-table::
   :header-rows: 1

   * - figure (SS)
     - ports at the east edge, sixth day
     - reset copies only
     - reset copies and result stage
   * - placed worst setup (ideal clock)
     - not recorded
     - -205.5 ps (``u_port0`` gate enable), ``res0_valid`` -202.4 ps
     - -170.0 ps (``u_distributor.u_stream1``), TNS -164.3 ns
   * - tree stage, before repair
     - -392.4 ps
     - not run
     - -345.0 ps (slot gate enable ``gen_slot[3]``), 4,318 endpoints
   * - tree stage, after its repair
     - not recorded
     - not run
     - -253.3 ps, 4,202 endpoints, 1,231 hold buffers

After the tree stage's repair the worst endpoint was
``u_collector.u_port1.queue_valid[1]``: ``res1_ready`` arrives at 608 ps and
passed about six gates and three wire buffers to the queue's valid flops. The
port now works out the next state of its valids and pointers for both values
of the ready pin and selects with it last (RTL after this trial, not yet
placed). The placed worst paths that remain are the distributor's stream
registers (-170 ps) and the collector's head hold (``held[7]``, -169 ps, from
the arrive registers through the tile compares). The tree stage's final
report read -859 ps of setup with clock latencies up to 859 ps at the
register groups; it was not read further. Global route and detailed route
were not run on this RTL. Placed picture: ``dsu_top_placed_day7_trial.png``.

Eighth day: final partition views, unit logic and two RTL retimings
-------------------------------------------------------------------

Both runs below take the routed partition's views (``make partition-abstract``
of the seventh day), 8 threads, and the tree stage of the flow. The first is
the main build's ``make top-final`` (16:42 UTC) on RTL 76dc057 with the unit
boxes taking the logic that feeds only their cells (65d25d2). It was stopped
in global route (``runs/top_place.rst``, eighth day). The second is a trial
(``make top-cts`` with ``TOP_EARLY=1`` in a separate build folder) on the
same flow with two RTL changes (a8e6c44), each chosen from a path of the
seventh day's tree-stage database read with the clock wires at M5's
resistance:

- The distributor's send choice started from the partition field inside the
  wide entry bank: the field's flops sat among the 1,768 entry flops, and the
  path passed a 3-bit compare, the blocking and eligibility terms, and the
  select fanout to 970 stream flops. Each entry now decodes its partition
  into eight flops as it is written (``u_target``); the blocking test is an
  AND of two of them. The entry's block does not change while it is held, so
  every cycle's choice is the same.
- The result port's wait register loaded on ``park``, so its clock gate's
  enable waited for the head's order decision (a 3-to-1 head select and
  20-bit tile compares). It now loads on every edge while it is empty and
  parks by setting its valid. Its entry is read only while it is valid, so
  the port's behaviour is the same.

The top's bench passes 17 of 17 on the changed RTL, mutants 27 of 30 and 20
of 20 (the same survivors), coverage 99.62% and 99.55%
(``build/signoff/dsu_top.function_day8b``), and the X check passes.

.. list-table::
   :header-rows: 1

   * - figure (SS)
     - seventh day's trial (tree-stage views)
     - eighth day, main build
     - eighth day, trial with a8e6c44
   * - placed setup (ideal clock)
     - -170.0 ps, TNS -164.3 ns
     - -147.3 ps, TNS -69.9 ns
     - -137.5 ps, TNS -41.8 ns
   * - register groups after the trim
     - 875.0 to 914.1 ps, partitions 894.0 ps
     - 859.8 to 885.9 ps, partitions 870.2 ps
     - 871.2 to 896.3 ps, partitions 887.7 ps
   * - tree stage, before repair
     - -345.0 ps, 4,318 endpoints
     - -267.4 ps, 3,975 endpoints
     - -230.8 ps, 3,064 endpoints
   * - tree stage, after its repair
     - -253.3 ps, 4,202 endpoints
     - -224.6 ps, 3,588 endpoints
     - -165.9 ps, 2,929 endpoints
   * - hold repair at the tree stage
     - 1,231 buffers, -20.6 ps left
     - 1,259 buffers, -43.5 ps left (``u_port0.taken``)
     - 29 buffers, -61.8 ps left (``u_port0.taken``)

After the repair the worst endpoints of the trial are the collector's
candidate registers and the distributor's stream registers. The trial's hold
repair stopped after 29 buffers on ``u_port0.taken``, whose input is the
``res0_ready`` port; it was not read further. The unit boxes changed again
after these runs (232717a, the logic that reads a unit's registers). The main
build's ``make top-cts`` on that flow placed at -301.0 ps with TNS -7.8 ns,
all but a few endpoints in the result ports (``runs/top_place.rst``). Its
tree stage trimmed the register groups to 854.8 to 895.8 ps (partitions
870.2 ps) and read -309.8 ps before its repair, with 711 failing endpoints
(3,975 and 3,064 in the two runs above), the worst in the result ports. The
repair had not finished when these records were written.

Ninth day: the tree stage's repair on the eighth day's boxes
------------------------------------------------------------

The main build's ``make top-final`` (8 threads, started 22:50 UTC,
1b0e7c6 flow and a8e6c44 RTL, final partition views) ran the
tree stage again from the placed database, since the session stop had ended
the first attempt. Figures from ``4_1_cts.log``:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - register groups after the trim
     - 854.8 to 895.8 ps, partitions 870.2 ps, hclk registers 854.8 ps
   * - setup before the stage's repair
     - -309.8 ps, 711 endpoints
   * - setup after it
     - -305.6 ps, 571 endpoints (``u_port1.write_pointer[0]``), endpoint TNS
       -21.3 ns
   * - hold repair
     - 1,515 buffers, -62.1 ps left on ``u_port1.taken`` (RSZ-0064)
   * - stage time
     - 1,657 s

The hold miss that stays is an input: ``res1_ready`` into
``u_collector.u_port1.taken``. Read at FF on the tree-stage database with
propagated clocks (``report_checks -path_delay min -corner fast``), the input
delay refers to the clock at a reference register,
``u_collector.gen_arrive[3].u_arrive`` (682.6 ps at FF), while
``u_port1.taken`` is clocked from the east slice's tap at 793.7 ps, through
two HB4xp67 pads that the trim put in at SS. The path inside takes 37.8 ps,
so hold misses by 86.1 ps with estimated wires. The trim balances the groups
at SS only; the pads' share of the latency is larger at FF than the buffers'
that they stand in for, so the port registers drift from the reference there.
Finding 1's targets (port registers within 45.5 ps of the mean at SS and FF)
need the trim to measure both corners. Not changed this session.

The global route of this run did not converge and was stopped
(``runs/top_place.rst``, ninth day).

Tenth day: local gate copies and the distributor's entry loads
--------------------------------------------------------------

Two changes were tried at the tree stage on the ninth day's boxes, each in a
trial folder with its own ``make top-cts`` (8 threads, the final partition
views of the eighth day):

- **Local gate copies** (``top_clock_tree.tcl``). A gate whose registers lie
  more than 30 um apart (half perimeter) took its clock at the H-tree node
  over all of them, ahead of its registers by the tree that the tree builder
  made below it. Such a gate is now cloned, one copy for each group of its
  registers within 30 um, so every gate drives its registers itself from
  their centroid and takes its clock at its slice's tap. The trial started
  from the ninth day's placed database.
- **Entry loads** (``dsu_top_distributor.v``). A free skid entry loads the
  sample pins on every cycle that its input is ready, and only the entry's
  valid bit takes the acceptance; the valid pin then reaches registers only,
  not the entry banks' clock gates, whose enables come from registers. An
  entry's content is read only while it is valid, so the ports see the same
  cycles: the top's bench, coverage and mutants pass on it (the same three
  survivors), and so does ``make xcheck``. The trial ran from synthesis with
  both changes.

Figures from each run's ``4_1_cts.log``:

.. list-table::
   :header-rows: 1

   * - figure
     - ninth day (main build)
     - local gate copies
     - copies and entry loads
   * - gates with registers apart, copies made
     - none made
     - 137, 192 copies
     - 131, 177 copies
   * - gates driving their registers directly
     - 227 of 364
     - 556 of 556
     - 540 of 541
   * - register groups after the trim, SS
     - 854.7 to 887.9 ps, partitions 870.2 ps
     - 837.5 to 862.2 ps, partitions 852.8 ps
     - 839.1 to 864.0 ps, partitions 852.8 ps
   * - setup before the stage's repair
     - -232.5 ps, 397 endpoints
     - -210.9 ps, 436 endpoints
     - -221.0 ps, 547 endpoints
   * - setup after it
     - -94.6 ps, 235 endpoints (entry gate enables)
     - -91.1 ps, 73 endpoints (entry gate enables)
     - -76.7 ps, 295 endpoints (``u_port0.write_pointer``)
   * - hold buffers, hold left
     - 1,370, -67.7 ps (``u_port1.taken``)
     - 1,197, -62.2 ps (``u_port0.taken``)
     - 392, -59.7 ps (``u_port0.taken``)
   * - stage time
     - 1,613 s
     - 1,961 s
     - 1,694 s

With both changes, the failing endpoints after the stage's repair, read with
propagated clocks on the trial's tree-stage database (``find_timing_paths``
at SS, one path an endpoint), are: 138 in the distributor's entry state
registers and 60 in its stream registers, from the slot lookup's
``fresh*_key`` registers (worst -48.7 ps); 25 in the result ports from the
``res*_ready`` inputs (-76.7 ps); 40 partition BIST address and data inputs
from ``u_stage_west.bist_address`` and ``u_mbist`` (-65.5 ps); 16 partition
fill data inputs from the fill spine (-23.2 ps); 13 in the collector's
candidates (-22.8 ps); the rest within -22 ps. The entry gate enables are
gone from the list. Three of these paths were read point by point:

- the slot lookup, ``fresh1_key[1]`` at x = 530 um to
  ``u_stream1.g_group[14].value[12]``: it runs west through seven buffers to
  a NAND2 (``_35371_``) at x = 82 um, beside the AHB block, whose inputs both
  come from the centre, and back east to x = 321 um (-48.7 ps). Why the
  placer left that gate at the west end was not read;
- ``res0_ready`` to ``u_port0.write_pointer[1]``: seven gates and a buffer after
  the pin's buffer, 230 ps in all against the specification's one buffer into
  the output register's gate and the port's valids (-76.7 ps);
- ``u_stage_west.bist_address[2]`` to ``u_part6/mbist_cmd_addr[2]``: two
  BUFx6f cells by the register, then one unbuffered wire of 277 ps to the
  partition pin 240 um away (-65.5 ps), which the repair at global route
  buffers.

Both changes are in the flow and the RTL; the trial went on to global route
(``runs/top_route.rst``, tenth day).

The trial's placed top (``dsu_top_placed.png`` of its placement stage,
reduced), with the cells of the centre box between x = 314 and 574 um and the
spine stages at each end:

.. image:: dsu_top_placed_day10_trial.png
