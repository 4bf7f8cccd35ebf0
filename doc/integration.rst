Integration notes
=================

The checker is delivered as one hard block, ``fingerprint_checker``, that contains four copies of the
hardened partition ``checker_partition``. Chip integration places the top level in the strip between the
core cluster and the L2 row, connects the core interfaces on its north edge, the L2 write ports on its south
edge and APB, clocks, resets, the interrupt and the scan ports on its west edge, and feeds its supply mesh
from the bumps. This document lists what is handed over and what the integrator must respect.

Hand-off views
--------------

``make handoff`` builds both levels to GDS (if they are not built yet) and collects the views of one
revision in ``build/handoff/REVISION/`` (``REVISION=base`` or ``final``).

.. list-table::
   :header-rows: 1

   * - View
     - ``checker_partition``
     - ``fingerprint_checker``
   * - Layout
     - ``6_final.gds``
     - ``6_final.gds``, with the partition's layout merged in
   * - Netlist
     - ``6_final.v``
     - ``6_final.v``, the partitions as instances
   * - Parasitics
     - ``6_final.spef``
     - extracted by the sign-off run (``build/signoff/fingerprint_checker/parasitics/``)
   * - Abstract
     - ``checker_partition.lef``
     - not written: the top is integrated as layout
   * - Timing models
     - ``checker_partition_slow.lib``, ``_fast.lib``, ``_typical.lib``, each written with one corner loaded
     - not written
   * - Constraints
     - ``checker_partition_func.sdc``, ``checker_partition_shift.sdc``
     - ``fingerprint_checker_func.sdc``, ``fingerprint_checker_shift.sdc``
   * - Pin order
     - within the top's
     - ``pin_order.csv``: every signal pin with its edge, order along the edge, layer and position

Both revisions share the outline, the pin positions and the macro places. The final revision's views are
built by ``make handoff REVISION=final`` once its patch is applied, and must give a ``pin_order.csv`` equal to
the base revision's.

Outline and pins
----------------

The top is a strip of about 5:1. The partitions sit side by side under their cores, partitions 0 and 1 west of
the center and partitions 2 and 3 east of it, unmirrored. Each core's interface lies on metal 5 on the north
edge directly above its partition, in the core's pin order (the order of the interface tables in the interface
document, each bus least significant bit first, west to east). Each top pin has the exact shape and position of
the partition pin below it, so the core wiring reaches the partition pin without a top-level wire. The L2 ports
are centered on the south edge. APB, ``clk``, ``rst_n``, ``apb_clk``, ``apb_rst_n``, ``irq_error``,
``scan_enable``, ``test_mode`` and ``scan_in[8:0]`` are on the west edge and ``scan_out[8:0]`` on the east
edge. Sizes are given in the specification, section Floorplan.

The top routes signals on M1 to M7 and uses only M7 over the partitions. M8 and M9 carry the supply mesh.
Nothing of the chip may route over the block below M8.

Clocks and resets
-----------------

``clk`` enters on the west edge, runs along the south channel to a root at the center and branches to the
clock pin in the middle of each partition's south edge and to the top's own tree. The top's tree is balanced
against the insertion delay that the partition's timing model states. ``apb_clk`` is asynchronous to ``clk``
and only reaches the APB registers and synchronizers in the west end region. Both resets are asserted
asynchronously at the pins and released through their own synchronizers. The cores must share ``rst_n``,
because a core waiting for a decision across a fabric reset would wait forever.

Power
-----

The block has one supply pair, VDD and VSS. The chip's bumps feed the M9 straps. The top's M8 and M9 mesh,
its M7 straps and the partitions' M6 supply pins form one grid. The specification shares the static IR drop
limit of 3% per rail as 2% for the top from the bumps to the partition pins and 1% inside each partition.
SRAM power is taken as 2 mW for each ``fakeregfile_64x64`` and 1.5 mW for each ``fakeregfile_128x64`` in the
plan, but the sign-off power run of the second pass gives the four ``fakeregfile_64x64`` of a partition 31.6 mW
of its 39.1 mW, so both SRAM types have M5 straps at 1.08 um over their M4 supply bars. Over each partition the
top's M7 straps come in touching VDD and VSS pairs, one pair at the middle of the partition's M6 pins, and M8
and M9 straps are 2 um wide. The second pass's sign-off runs gave 0.67% inside the partition and 1.74% at the
top.

Test
----

Every flop but the synchronizers is a scan flop. Eight ``clk`` chains run from ``scan_in[i]`` through
partitions 0 and 1, the top and partitions 2 and 3 to ``scan_out[i]``. A ninth chain holds the ``apb_clk``
flops. Scan shift runs at 10 ns with ``scan_enable`` and ``test_mode`` at 1. The ASAP7 scan flop has only an
inverted output, so a chain inverts the data at every stage, and the tester pattern must allow for it.
