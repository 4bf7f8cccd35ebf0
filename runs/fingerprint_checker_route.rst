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
