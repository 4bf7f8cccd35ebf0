Top level: routing on the partitions' placement views
=====================================================

This run took the top from placement through the tree, global and detailed routing with the partition's views
from its placement (``TOP_VIEW_LATENCY=0``, see the clock tree record), since the routed partition's views and GDS
did not exist yet. Its interface timing is therefore an estimate, and it must be run again from ``top-cts`` once the
routed views land.

Global routing
--------------

Global routing ended without overflow in every run, the south channel included, at 16.9% of the routing resources.
Hold repair on the global routes stopped the stage twice: eight hold buffers found no legal site within the
legalizer's reach, inside ``repair_timing -hold``.

::

    [INFO DPL-0034] Detailed placement failed on the following 8 instances:
    [INFO DPL-0035]  hold5826
    [ERROR DPL-0036] Detailed placement failed.
    Error: global_route.tcl, 42 DPL-0036

Keeping partition 0's scan input nets untouched (where the tree stage had put hold buffers into the west end
region) did not change the eight cells, so the cause is still open. Hold is now repaired after the tree only, with
its 10 ps margin, and the global route stage repairs slew, capacitance and setup.

+--------------------------+-------------+-------------+-------------+-------------+----------+-------------+
| stage                    | setup SS    | setup FF    | hold SS     | hold FF     | overflow | utilization |
+==========================+=============+=============+=============+=============+==========+=============+
| placement (ideal clocks) | -1.0 ps     |             |             |             |          | 74.5%       |
+--------------------------+-------------+-------------+-------------+-------------+----------+-------------+
| tree, repaired           | +8.9 ps     | +218.2 ps   | -57.0 ps    | -87.4 ps    |          | 75.1%       |
+--------------------------+-------------+-------------+-------------+-------------+----------+-------------+
| global route, repaired   | +5.0 ps     | +155.2 ps   | -103.4 ps   | -154.7 ps   | 0        | 75.1%       |
+--------------------------+-------------+-------------+-------------+-------------+----------+-------------+

The worst hold paths are core input ports into the partitions (``core0_read_address`` at -154 ps, FF), which the
top cannot buffer. On the global routes each partition pin is clocked 90 to 117 ps after the registers' mean at FF
(mean 391 ps, pins 481 to 509 ps), although the branches were balanced at SS on placement estimates. Register skew
rose from 97 to 119 ps at SS.

Detailed routing
----------------

Detailed routing started from this global route with fill and decaps of all three flavors placed first. Pin
access and the router's set-up took about 20 minutes, and the first iteration had reached four fifths of the die
after 27 minutes more, at 13.7 GB:

::

    Completing 40% with 4680 violations.
    elapsed time = 00:12:26, memory = 13732.31 (MB).
    Completing 70% with 3502 violations.
    Completing 80% with 1838 violations.

The run was stopped there after 48 minutes, so no routed database, GDS or sign-off run exists for the
top. The partition's routed views and GDS did not exist either. Stage times on four threads: synthesis 14 s,
floorplan with scan swap 13 s, power grid 3 s, placement with stitching 89 to 151 s, tree with repair 205 to 242 s,
global route with repair 370 to 499 s.

Not done: detailed routing to the end, the GDS with the partition merged in, sign-off, the routed picture, and the
own IR check on both levels' figures (``make top-ir-total``), which fails until both signoff reports hold an ir check.

Run on the partition's global-route views
-----------------------------------------

The partition's detailed route took 2 h 12 min, so the top was run from synthesis against views written from
the partition's global-route database (``make checker_partition-views VIEW_STAGE=6_1_global_route
VIEW_DIR=build/checker_partition/views_grt``, one corner a session, the clock tree built, placement-estimated
parasitics), with ``make top-eco PARTITION_VIEWS=build/checker_partition/views_grt``. Their abstract is the same
file as the routed partition's would be in pins and blockages (M1 to M6 blocked). Their latency at ``clk`` is
275.8 ps at SS. Sign-off reads the routed partition's views.

Changes before this run, from the trial tree on the same views:

- Each queue memory hangs on a buffer of its own, a sibling of its nearest leaf's buffer. Hung on the leaf, the
  four clock pins of a queue's two memories slowed that leaf, and its registers came 140 ps after the mean. The
  latest register moved from 798 to 747 ps at SS on placement estimates, the skew from 174 to 123 ps.
- Fill (plain fillers, no decaps) goes in after routing and after the timing ECO, as in the partition.

=============================  ==========  ==========  ===========  ===========  ========
stage                          setup SS    setup FF    hold SS      hold FF      skew SS
=============================  ==========  ==========  ===========  ===========  ========
tree, repaired                 -5.3 ps     +202.6 ps   +10.7 ps     -18.6 ps     123.4 ps
global route, repaired         -32.0 ps    +183.9 ps   -42.1 ps     -56.3 ps     178.7 ps
detailed route, extracted      -47.9 ps    +170.9 ps   -34.6 ps     -56.8 ps
=============================  ==========  ==========  ===========  ===========  ========

The hold misses after the tree are the core inputs into the partitions (``core0_store_data`` and others,
-18.6 ps at FF), nets that the top cannot buffer because they meet the partitions' pins by abutment. At FF the
partitions are clocked 13 to 26 ps after the top's registers, while the branches are balanced at SS, and the top
gives the core inputs a hold budget of 0 ps where the partition's own constraints allow 20 ps of top wiring. The
partition's ECO now repairs its core inputs against a budget 50 ps tighter (``flow/partition/eco.tcl``).

On the global routes the skew grew to 179 ps: a ``BUFx16f`` repeater that the tree builder put on a level-four
net drives 16 leaf buffers across the center, and its wire to ``clkbuf_leaf_27_clk_regs`` took 86 ps at SS with a
258 ps slew. The queue registers on that leaf give the -44 ps hold misses between registers of one queue. This
is open in the tree; the ECO repairs the hold misses with buffers.

Detailed routing on four threads converged to no violation in five passes and 1 h 02 min:

=====  ==================  ==========  ==========
pass   kind                violations  time
=====  ==================  ==========  ==========
0      optimization        7,206       17:19
1      optimization        907         23:04
2      optimization        646         12:55
3      optimization        26          7:48
4      guides tiles        0           0:31
=====  ==================  ==========  ==========

The worst setup path after routing, -47.9 ps at SS, is ``core3_store_valid`` into partition 3: a core input
that the top cannot buffer, timed against the partition's global-route view.

A second run of the same stages from synthesis, with the same inputs, gave the same figures after the tree and
global routing but a global-route database that differs in its bytes. The stage stamps compare contents, so
that run would have routed again; it was stopped.

Timing ECO and the final database
---------------------------------

The ECO ran by hand on the routed database of the first run, with ``flow/top/eco.tcl`` less its
``read_guides`` line (the second run had overwritten the guide file), in a folder of its own:

::

   eco before: slow setup -47.9 ps (tns -107.0), hold -34.6 ps (tns -224.0)
   eco before: fast setup 170.9 ps (tns 0.0), hold -56.8 ps (tns -3044.8)
   setup repair: 5 endpoints left, worst -47.9 ps at u_partition3/core_store_valid (RSZ-0062)
   hold repair: 1,220 hold buffers, worst slack -5.0 ps at scan_out[7]
   eco: 1261 cells new, moved or resized, 1306 beside them, 3820 nets changed, 2563 wires removed

Its router's first pass ended with 7,882 violations after 21 minutes on four threads, and the run was stopped
for the same reason as the partition's. The final database is therefore the routed one, filled and written
without repair (``ECO_REPAIR=0``), and its GDS merges the partition's routed GDS (``flow/top/gds.sh``).

The first sign-off run of it stopped in seven checks on the netlist: ``flow/top/cts.tcl`` gave each buffer that
it adds (partition branches, delay pads and memory buffers) an output net of the buffer's own name, and a
Verilog netlist cannot hold a cell and a wire of one name (``clkbuf_memory_1``). The script now names those
nets NAME_clock. The final database of this pass had its 45 such nets renamed by ``flow/top/net_names.tcl``
(nets only; wires, cells and shapes unchanged), its netlist and DEF written again and its GDS streamed again,
and sign-off ran again on that.

Second pass
-----------

The second pass ran the top from synthesis with the flow of commit 6d67ff0 (RTL of a8a5c2e). It was placed,
clocked and routed against the first pass's routed partition views, since the second pass's partition was
still routing when the top started; the abstract is the same file, and the clock latency of those views is
262 ps at SS against 268 ps for the second pass's routed partition. Sign-off judged it against the second
pass's views.

The first sign-off's VSS drop (19.6%) came from the rail at y 18.9 um. The floorplan gives the partitions a
two-row halo, whose south edge falls on that VSS rail, and pdngen stopped every south-channel M5 strap one row
short of it, so the rail had no via under the four partitions and carried a row's current on 18 nm of M1 and M2
for up to 100 um. A one-row south halo in the partitions' macro grid lets the straps reach it. The next worst
points were the partitions' own supply pins, which the drop analysis feeds at their middle, 4.2 um from the
nearest VSS strap on partition 1, and the memory channels, fed from one strap pair at their west end. Over the
partitions the M7 straps now come in touching pairs, one pair at that middle, the top's M5 straps are offset to
centre a pair in each memory channel, the queue memories get M5 straps at 1.08 um, and M8 and M9 are 2 um wide.
A rebuild of the first pass's final grid with these commands, solved by sign-off's own drop script with its
powers and bump sources, gave:

==========================  ===========  ===========
grid                        VSS          VDD
==========================  ===========  ===========
first pass                  19.59%       2.66%
south halo of one row       3.18%        2.44%
all of the above            1.74%        1.68%
==========================  ===========  ===========

The M7 share over each partition went from 188 to 180 of its 1,595 tracks.

The tree now pads each partition branch by the nearest whole number of delay buffers, where the first pass cut
each run short: partition 3 then stayed 26 ps ahead of the registers at SS, which cost its core inputs 35 ps of
setup. At SS the registers' mean arrival is 628.7 ps and the partitions with their view latency stand at 634.8,
623.2, 625.8 and 636.7 ps. The register tree's own skew did not improve (123 ps after the tree, 165 ps on the
global routes). Trials of the builder's options on the same placement, each judged after the tree, left it at
124 to 151 ps: sink clusters of 12 within 40 um, buffers every 40 um, no clock net repair. Splitting every wide
net of leaves in two, as the partition does, moved the long wire a level up (132 ps). The latest registers sit
behind level-three and level-four nets of the tree that span a partition's width; this stays open.

Hold repair on the global routes was tried again on a copy: every buffer that repair_timing inserted brought a
legalization of the whole top, and after 45 minutes it had not finished its first pass, so it was stopped. Hold
is repaired after the tree and in the ECO.

Detailed routing on four threads converged to no violation in five passes and 1 h 04 min:

=====  ==================  ==========  ==========
pass   kind                violations  time
=====  ==================  ==========  ==========
0      optimization        7,031       19:28
1      optimization        897         24:19
2      optimization        592         12:24
3      optimization        7           6:52
4      guides tiles        0           1:00
=====  ==================  ==========  ==========

The ECO on the routed database, against extracted parasitics and the first pass's routed partition views:

::

   eco before: slow setup -11.9 ps (tns -15.4), hold -3.2 ps (tns -3.5)
   eco before: fast setup 217.0 ps (tns 0.0), hold -30.1 ps (tns -8248.1)
   eco: 379 cells new, moved or resized, 815 beside them, 2261 nets changed, 1885 wires removed

Its router stopped in its third pass (477 violations left) with DRT-1231, no access point on
``u_compare.spare[27]`` D, a flop that the repair had not touched. A second attempt removed the wires of every
cell within 2 um of a changed cell in its own and the adjacent rows as well (2,760 more wires); it stopped
again with DRT-1231, on the scan enable of ``g_channel[3].g_registered.u_north.data_out[90]``. The partition's
ECO stopped the same way twice on one pin, so removing the neighbours' wires does not cure it; the cause is
open. The final
database of this pass is the routed one, filled without repair (``ECO_REPAIR=0``), with the second pass's routed
partition merged into its GDS.
