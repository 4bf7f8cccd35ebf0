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
