Integration notes
=================

The checker is delivered to chip integration as one hard block, ``fingerprint_checker``, which contains four
placements of the hardened partition ``checker_partition`` (``u_partition0`` to ``u_partition3``, all
unmirrored). The block is placed in the strip between the core cluster and the L2 row. Its north edge carries
the four core interfaces, its south edge the two L2 write ports, and its west edge APB, both clocks, both
resets, the interrupt and the scan ports. The chip feeds its supply on the M9 straps of its mesh. The
partition's own views are handed over as well, for timing the block as a hierarchy.

In the release 1.0 run (``runs/release_run.rst``, commit 4059d2b, release note ``doc/release_notes.rst``) both levels of the base revision end SIGNOFF PASS in one ``make signoff`` of both revisions from a clean checkout: the top with setup +11.5 ps at SS, hold +4.0 ps at FF and IR drop VDD 1.74% and VSS 1.97% against its 2%, the partition with setup +10.5 ps at SS and hold +3.3 ps at FF, and every own script of the project passes in the same run, flat timing and the flat clock check of both levels' routed netlists among them. Both revisions' hand-off views build from that run's databases (``make handoff REVISION=base`` and ``REVISION=final`` passed in it), and the two revisions' pins were the same (``make pin-compare``). The final revision is not signed off at either level: its partition misses the slew limit on 11 pins of one net, and its top misses setup by 5.8 ps and hold by 1.3 ps on partition 0's pins. The top's north channel registers of partitions 0 and 3 sit under the partition pins that drive them.

Measured figures below come from the second full pass (RTL of commit
a8a5c2e), whose sign-off runs ended SIGNOFF OPEN at both levels, unless they name a later run; the ninth
release run's figures are in the README and ``runs/release_run.rst``. The present flow
differs from that pass in four ways that integration sees: the top has a band of port buffers above the
partitions, its scan outputs are on the west edge, its scan chains run through the partitions before the top's
own flops, and the partition's edge pins keep off the memories' power straps. Figures of the present flow
that no run has measured yet are marked as such.

Hand-off views
--------------

``make handoff REVISION=base`` and ``make handoff REVISION=final`` collect one revision's views in
``build/handoff/REVISION/``, a folder for each level, with a ``SHA256SUMS`` file over both. The base revision
depends on the partition's views and the top's GDS, the final revision on ``make final``, so from a clean
checkout the target first builds both levels, which takes hours.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - View
     - ``checker_partition/``
     - ``fingerprint_checker/``
   * - Layout
     - ``checker_partition.gds``
     - ``fingerprint_checker.gds``, with the partition's layout merged into all four placements
   * - Netlist
     - ``checker_partition.v``
     - ``fingerprint_checker.v``, with the partitions as instances of ``checker_partition``
   * - Parasitics
     - ``checker_partition_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - ``fingerprint_checker_SS.spef``, ``_TT.spef``, ``_FF.spef``, the top's own nets
   * - Abstract
     - ``checker_partition.lef``, blocking M1 to M6
     - none, since the block is integrated as layout
   * - Timing models
     - ``checker_partition_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - none
   * - Constraints
     - ``checker_partition_func.sdc``, ``checker_partition_shift.sdc``
     - ``fingerprint_checker_func.sdc``, ``fingerprint_checker_shift.sdc``
   * - Pin order
     - ``checker_partition_pins.csv``
     - ``fingerprint_checker_pins.csv``

The corners are those of the ASAP7 libraries: SS at 0.63 V and 100 C, TT at 0.70 V and 25 C, FF at 0.77 V and
0 C. Each timing model is written from the routed partition with only its own corner's libraries loaded. The
memories have a typical view only, so their arcs are the typical ones at every corner and timing through them
is an estimate.

The timing models are corrected after they are written (``flow/view_timing.tcl``, in the same make stage).
OpenROAD's ``write_timing_model`` leaves out the constraints' timing derates (0.95 early, 1.05 late on cells
and wires), and it writes an output's clk-to-output arc from the output's late path. A timing run at the top
derates the model's arcs as it derates its own cells, but not the model's setup and hold constraints. As
written, every input's constraints were therefore 6 to 26 ps short of what the partition needs with its
derates, and the FF model's outputs arrived 5 to 12 ps late, which a hold check at the top reads as
margin. The correction times the partition alone at each corner from its clk pin and writes:

- each input's setup and hold constraints, rise and fall, with the derates (the period less the worst setup
  slack from the input, and its worst hold slack negated, with no clock uncertainty, which the top adds);
- in the FF model only, which the top's hold checks read, each output's clk-to-output table moved so that it
  gives the output's earliest arrival without derates at the constraints' 4 fF load; the table's slope over
  load and its transitions stay as written. The SS and TT models keep the late arcs, so hold read at the top
  at SS or TT through a partition output is optimistic by up to the same 5 to 12 ps; flat timing checks hold
  at SS and FF with the netlists, and nothing checks it at TT;
- every input's ``max_transition``: the slew limit of the partition's own cells, 320 ps in every ASAP7
  library at every corner. The model writer gives the pins no limit, so the top's repair and sign-off judged
  no slew at the partition's pins, and the fourth release run's routed top drove partition 3's
  ``short_window[1]`` with 620 ps at SS and its ``test_mode`` with 2,052 ps (the top's ECO session's own
  timing of that run). With the limit the top repairs those nets, and a model handed to chip integration
  states what its inputs can take.

On the second release run's routed partition the correction moved the SS constraints by 9.7 to 26.4 ps
(median 19.4), the FF ones by 5.8 to 14.7 ps and the FF output arcs by -11.8 to -5.0 ps. Against the
corrected models, sign-off of that run's routed top reads setup -14.2 ps at SS (core inputs of partition 2)
and hold -11.4 ps at FF, the misses that flat timing had found, where the uncorrected models gave setup
+1.2 ps and hold -3.1 ps (``runs/release_run.rst``, third run).

The kit has one extraction rule file, and it holds a single extraction model. OpenRCX cannot extract a second
corner from it: asked for three corners, it stops with RCX-0222 and writes nothing. The three SPEF files of
a level are therefore one and the same extraction, written under each corner's name, and their SHA256 sums
are equal. The difference between corners in any timing run with these files comes from the cells alone. The
second-pass sign-off runs read this one extraction at every corner as well (44.33 pF of wire capacitance at
SS, TT and FF in the partition, 41.52 pF in the top).

The memories ``fakeregfile_64x64`` (four in each partition) and ``fakeregfile_128x64`` (eight in the top) have
no layout in the kit. Their cells are empty in both GDS files and must be replaced by the chip's layouts of
these memories. Each SDC file sources the sign-off tool's ``sdc.tcl`` for the procedure ``at_mean_arrival``,
which places the port delays at the mean clock arrival of the level's registers. Where that tool is not
installed, the procedure must be supplied with the insertion delays given under Clocks.

Outline and pins
----------------

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Level
     - Outline
     - Source
   * - ``checker_partition``
     - 102.060 by 76.410 um, core 100.980 by 75.330 um (1,870 sites by 279 rows)
     - frozen outline, second-pass sign-off run
   * - ``fingerprint_checker``
     - 519.37 by 97.47 um
     - floorplan arithmetic of the present flow (specification, section Floorplan), not yet built

The second pass's top, built before the port buffer band and the east end, was 513.324 by 95.850 um.

Every pin order file lists every pin shape of its level, signal and supply, one row each.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Column
     - Contents
   * - ``edge``
     - ``north``, ``south``, ``west`` or ``east`` for a signal pin, ``supply`` for a supply pin
   * - ``order``
     - Place along the edge from 0, west to east on the north and south edges and south to north on the west
       and east edges. Supply shapes are counted south to north, then west to east.
   * - ``pin``, ``direction``, ``layer``
     - Port name, ``input``, ``output`` or ``inout``, and metal layer
   * - ``x_min_um`` to ``y_max_um``
     - The shape in um from the die's lower left corner

.. list-table:: Pins
   :header-rows: 1
   :widths: 17 10 33 10 30

   * - Level
     - Edge
     - Pins
     - Layer
     - Shape
   * - Partition
     - north
     - 353, the core interface in the core's pin order
     - M5
     - 0.024 by 0.200 um
   * - Partition
     - south
     - 200, ``clk``, ``rst_n`` and the top interface
     - M5
     - 0.024 by 0.200 um
   * - Partition
     - west, east
     - 8 each, ``scan_in[7:0]`` and ``scan_out[7:0]``
     - M4
     - 0.200 by 0.024 um
   * - Partition
     - supply
     - 14 VDD and 14 VSS straps across the core width, a pair every 5.4 um
     - M6
     - 0.288 um wide
   * - Top
     - north
     - 1,412, the four core interfaces, each pin above its partition pin
     - M5
     - the partition pin's width and x position
   * - Top
     - south
     - 260, the L2 write ports, centered on the edge
     - M5
     - 0.024 by 0.200 um
   * - Top
     - west
     - 106, from the south ``clk``, ``rst_n``, ``scan_out[8:0]``, ``apb_clk``, ``apb_rst_n``, the APB bus,
       ``irq_error``, ``scan_enable``, ``test_mode`` and ``scan_in[8:0]``
     - M4
     - 0.200 by 0.024 um
   * - Top
     - supply
     - bump pins on the M9 straps, and the ends of the M7 straps on the north edge
     - M9, M7
     - 2 by 16 um on M9

The core pin order is given in the interface document, section Core pin order, with each bus least
significant bit first from the west. Neighbouring core pins are at least 0.240 um (5 M5 tracks) apart, and
the north and south pins keep off the tracks of the partition's M5 power straps. Each core interface reaches
its partition through one ``BUFx3_ASAP7_75t_SL`` of the top's own in the port buffer band, directly under the
top pin, so every core input pin meets one such buffer's input and every core output pin is driven by one.
The pin counts above were read from the second pass's final databases. That pass had 97 west pins and put
``scan_out[8:0]`` on the east edge. Its partition pins lie in the same order as in the present flow, but 479
of the 569 signal pins stand elsewhere, because that pass predates the rule that keeps pins off the
memories' straps.

Pin positions freeze with the base revision's final databases, and the final revision must keep them exactly.
``make pin-compare`` compares the pin order files of both revisions at both levels and the pins of the
partition's LEF, and fails on any difference in edge, order, direction, layer or shape.

Partitions route on M1 to M6. The top routes signals on M2 to M7 and crosses the partitions on M7 only. M8
and M9 carry the supply mesh. The block's timing and supply assume no chip wiring over it on any layer.

Port budgets
------------

Input and output delays count from the mean clock arrival at the registers of the level that the SDC file
constrains. Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output drives 4 fF. Clock uncertainty
is 28 ps for setup and 8 ps for hold, with 5% on-chip variation on cells and wires and 10% on the memories.
The chip must meet the following at the block's pins in functional mode (``func``, ``scan_enable`` and
``test_mode`` at 0).

.. list-table:: Top ports in ``func``
   :header-rows: 1
   :widths: 34 12 18 18 18

   * - Ports
     - Clock
     - Input delay, max and min (ps)
     - Output delay, max and min (ps)
     - Left inside the block at SS (ps)
   * - ``coreN_*``
     - ``clk``
     - 500, 0
     - 470, 0
     - 409 in, 439 out
   * - ``l2_write*``
     - ``clk``
     - 380, 0
     - 400, 0
     - 529 in, 509 out
   * - ``scan_enable``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk``
     - 500, 0
     - 470, 0
     - 409 in, 439 out
   * - APB bus ports, ``irq_error``, ``scan_in[8]``, ``scan_out[8]``
     - ``apb_clk``
     - 5,000, 0
     - 5,000, 0
     - half of the 10 ns period
   * - ``rst_n``, ``apb_rst_n``
     - none
     - at most 937 ps to the synchronizers' clear pins, no removal check
     -
     -

In scan shift mode (``shift``, ``scan_enable`` and ``test_mode`` at 1) both clocks run at 10 ns and every
port has 5,000 ps in and out.

The partition's own constraints keep the following, which the top's side of each port must leave.

.. list-table:: Partition ports in ``func``
   :header-rows: 1
   :widths: 40 30 30

   * - Ports
     - Input delay, max and min (ps)
     - Output delay, max and min (ps)
   * - ``core_*``
     - 530, 20
     - 500, 0
   * - South edge, ``scan_in``, ``scan_out``
     - 520, 20
     - 520, 0

Clocks
------

``clk`` is the fabric clock, 0.937 ns in ``func`` (1.067 GHz) and 10 ns in ``shift``. It enters at the lowest
pin of the west edge and runs along the south channel to a root at the center, which branches to the top's
register tree and to each partition's ``clk`` pin in the middle of its south edge. The top's tree clocks each
partition pin earlier than its own registers by the insertion delay that the partition's timing model states,
so that the partitions' registers and the top's are balanced. ``apb_clk`` is 10 ns in both modes,
asynchronous to ``clk``, and has a small tree in the west end.

.. list-table:: Insertion delay, second-pass sign-off runs and partition views (ps)
   :header-rows: 1
   :widths: 55 15 15 15

   * - Clock and sinks
     - SS
     - TT
     - FF
   * - ``clk`` pin to the top's registers, mean
     - 623.7
     - 466.3
     - 378.4
   * - ``apb_clk`` pin to its registers, mean
     - 70.8
     - 51.9
     - 41.9
   * - Partition ``clk`` pin to its registers, mean
     - 242.0
     - 176.8
     - 140.7
   * - Partition timing model, ``max_clock_tree_path``
     - 268.0
     - 204.3
     - 167.8
   * - Partition timing model, ``min_clock_tree_path``
     - 169.9
     - 127.3
     - 103.5

The chip's clock tree must deliver ``clk`` to the block's pin early enough that the block's registers, at the
pin's arrival plus the insertion delay above, are clocked together with the cores' and the L2 fabric's
registers, because the port budgets assume both sides of each port are clocked at the same time. The same
holds for ``apb_clk`` and the APB master. At SS the top's register tree has a skew of 155.7 ps and its port
registers lie within 40.8 ps of their mean (at most 46.85 ps, 5% of the period). The partition's skew is
78.3 ps, and its port registers lie within 35.6 ps. The worst clock pin slew is 60.8 ps at TT, on one top
register against a limit of 60 ps. All figures in this section are from the second pass. The port buffer band
changes the top's tree, so its figures of the present flow are not yet measured.

Power
-----

The block has one supply pair, VDD and VSS, in one voltage domain, with no power switches. The chip connects
its supply on the block's M9 pins. The mesh has horizontal M8 and vertical M9 straps, each 2 um wide, with a
VDD and a VSS strap 2 um apart in every 8 um. The flow models the bumps as 16 um pads in two rows, at a
quarter and three quarters of the die height, every 25 um with VDD and VSS alternating and swapped between
the rows, so that each net's bumps stand 50 um apart in a row. Each bump is a supply pin on every M9 strap of
its net under the pad, 41 pins a net on the second pass's die. The drop figures below hold for bumps at these
places, or for a denser feed of the M9 straps.

Below the mesh, M7 straps 0.544 um wide, one of each net every 10.8 um, take the supply to the top's own grid
and to the partitions' M6 supply pins. Over the partitions the VDD and VSS straps stand in close pairs, one
pair at the middle of each partition. The partitions have M5 and M6 straps every 5.4 um and M1 and M2 rails,
and every memory has M5 straps every 1.08 um over its supply bars.

The static IR drop is at most 3% per rail from the bumps to any cell, because the drops of the two levels add.
It is shared as 2% for the top, from the bumps to the partitions' M6 pins, and 1% inside each partition.

.. list-table:: Static IR drop, second-pass sign-off runs, summed by ``make top-ir-total``
   :header-rows: 1

   * - Rail
     - Partition (budget 1%)
     - Top (budget 2%)
     - Sum (budget 3%)
   * - VDD
     - 0.67%
     - 1.68%
     - 2.35%
   * - VSS
     - 0.66%
     - 1.74%
     - 2.40%

The sign-off power runs, on the workload simulation at TT, give the partition 39.1 mW, of which its four
``fakeregfile_64x64`` take 31.6 mW, and the block 227.0 mW with its four partitions. The memory figures rest
on typical-only views.

Scan
----

Every flop except the ten synchronizer flops is an ``SDFH`` scan flop. Eight ``clk`` chains and one
``apb_clk`` chain are stitched by location.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Chain
     - Order from input to output
   * - 0 to 7
     - ``scan_in[i]`` on the top's west edge, partition chain i of ``u_partition0``, ``u_partition1``,
       ``u_partition2`` and ``u_partition3`` (each from its west pin ``scan_in[i]`` to its east pin
       ``scan_out[i]``), then the top's own segment i, which runs west along the south channel, and
       ``scan_out[i]`` low on the west edge
   * - 8
     - ``scan_in[8]``, the ``apb_clk`` flops in the west end, ``scan_out[8]``

The partitions follow each other as the RTL connects them, so stitching changes no partition input. The top's
segment of chain i takes the i-th eighth of the south channel's ``clk`` flops, counted from the south, and the
i-th eighth of the flops of each region between the partitions as it passes under that region.

Each partition chain holds 498 or 499 of the partition's 3,990 scan flops, counted in the second pass's final
partition database. The top has 3,599 ``clk`` scan flops and 132 ``apb_clk`` scan flops (run record
"Top level: scan insertion and placement"). The second pass put the top's segment between partitions 1 and 2,
and its chains were flushed in simulation of the routed netlists at both levels. In the present order the
whole ``clk`` chains of the base revision hold 2,441 to 2,447 flops and the ``apb_clk`` chain 132, and in the
final revision, whose partition chains are stitched again in clock-leaf order with 548 or 549 of its 4,385
flops each, 2,641 to 2,647. These lengths are the release 1.2 run's. In the release 1.3 run the base
partition has 3,985 scan flops, the final partition 4,385 and the top 3,728 of its own, and the scan shift
of that run flushed every chain of both revisions.

Scan shift runs with ``scan_enable`` and ``test_mode`` at 1 and both clocks at 10 ns. ``scan_enable`` is also
the test enable of every clock gate. ``test_mode`` has no load inside the partitions. The ASAP7 scan flop has
only an inverted output, so the data is inverted at every stage, a chain of odd length delivers its input
inverted at ``scan_out``, and the tester's patterns must allow for it.

Resets
------

``rst_n`` resets the fabric domain and ``apb_rst_n`` the APB domain. Both are active low, asserted
asynchronously at the pin and released through their own reset synchronizers in the west end. Inside the
block the flops take the synchronized reset as a synchronous reset at the clock edges that follow, so
``clk`` and ``apb_clk`` must run. An assertion of ``rst_n`` or ``apb_rst_n`` of any length resets its whole
domain. The top's logic stays in reset until the partitions' units have taken the fabric reset, so that no
request from before it reaches L2.

The cores must be reset with ``rst_n``, because a core that waits for a decision across a fabric reset would
wait forever. Counting the first ``clk`` edge after the release of ``rst_n`` as 1, the core ports are ready
again from edge 80 to 92 after an assertion of any length, from a pulse between two ``clk`` edges to 40
cycles, the pairing reload included. They rise a fixed number of ``clk`` edges after the eighth ``apb_clk``
edge after the release: the two stages of the APB side's synchronizer of ``rst_n``, the three edges before
``exchange_ready``, then the two stages of the request synchronizer and the acknowledge. Where the release
falls within an ``apb_clk`` period (10.67 ``clk`` cycles) and within a ``clk`` cycle spreads this over 13
edges. The ``resets`` run, which releases ``rst_n`` 0.3 of a ``clk`` period after an edge, reaches 80 to 91
(392 resets at random phases of ``apb_clk``); the same run with the release at random phases of ``clk`` as
well, run by hand over 12 seeds, gave 80 to 92 over 4,704 resets. Most of that time is spent before the
first exchange, while the APB side's synchronizer of ``rst_n`` releases and three more ``apb_clk`` edges
pass. ``apb_pready`` is high from the third ``apb_clk`` edge after the release of
``apb_rst_n``, counted the same way. The edges at which the ports drop, and what a reset of one domain alone
does, are given in the interface document, section Handshakes, and in the specification, section Reset of
one domain.

Revisions
---------

The base revision is the frozen RTL. The final revision adds the register-write fold to the partition
(specification, section Final revision) and is implemented in the base revision's outline, pins, memory places
and placement blockages, which its floorplan copies from the base partition's final database. Its top is the
base top's routed database after a timing ECO against the final partition's views.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - Base
     - Final
   * - ``core_regwrite_ready``
     - tied to 0
     - driven from a register
   * - Other ``core_regwrite_*`` ports
     - unread
     - folded into the fingerprint
   * - Load address register of the address array
     - one, loaded under ``core_load_valid`` behind a clock gate
     - eight copies, one for each group of eight entries, loaded in every cycle
   * - Scan chains
     - stitched by location at placement, 498 or 499 flops each
     - stitched again after the clock tree in clock-leaf order, 548 or 549 flops each
   * - Outline, pins and pin order
     - frozen with this revision
     - the base's, checked by ``make pin-compare``
   * - Top's own logic
     - as synthesized
     - the base's, with the timing ECO's changes
   * - GDS, netlists, SPEF and timing models
     - from the base build
     - from the final build
   * - Constraints
     - the files in ``constraints/``
     - the same files
   * - Measured figures
     - second pass, above
     - the first closure attempt's partition sign-off (run record ``runs/final_revision.rst``); not signed off

Both revisions read the same SDC files. The top's holds ``u_partition*/core_regwrite_ready`` at 0 in both
modes, which is right for the base revision only. Until that line is dropped for the final revision, the
top's paths from ``core_regwrite_ready`` are not timed in it.

Open items
----------

The second pass's sign-off runs left these items open, each with its row in the project's list of pending
items. The partition misses setup by 4.4 ps at SS and hold by 6.8 ps at FF, with 10 slew pins. The top misses
setup by 11.9 ps at SS and hold by 30.1 ps at FF, with 43 slew pins and the clock pin above. Both levels'
timing ECOs repair these but stop in routing with DRT-1231. The 1,420 nets that joined the top's core and
scan ports to the partition pins by abutment had no parasitics. The present flow has no such nets, since every
core port meets a buffer of the top's own and partition 3's scan outputs feed the top's chain segments. The
DRC deck ran on 36 of the partition's 88 windows and 104 of the top's 520, with no violation, and LVS passed at
both levels.
