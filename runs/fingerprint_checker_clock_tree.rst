Top level: clock tree
=====================

``clk`` enters at the west edge, runs along the south channel to the tree's root, and feeds the top's own
registers and the four partition clock pins, each in the middle of its partition's south edge. The partitions'
flops see ``clk`` later than their pin by the clock tree latency that their views state (``max_clock_tree_path``),
so each partition's pin must be clocked earlier than the top's registers by that much.

Builder's macro tree
--------------------

The first tree was the builder's own, with the partitions' pins left on ``clk``. It put the four partitions and
the clock gates on one macro tree and balanced that against the registers with 911 delay buffers, up to 147 in
series on one branch.

::

    [INFO CTS-0011]  Clock net "clk" for macros has 53 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 1482 sinks.
    [INFO CTS-0036]  inserted 911 delay buffers
    clk     slow  mean 3503.2 min 3158.8 max 3601.4 skew 442.6 ps, 3603 registers

Hand-built partition branches
-----------------------------

``flow/top/cts.tcl`` now takes the partitions' clock pins (and the queue memories' clock pins) off ``clk`` before
the builder runs, so that the builder makes only the registers' tree and the clock gates' tree. It then follows
the trunk of single buffers from the clock pin to the net that feeds both trees, and taps it with a root buffer at
the center of the strip. Two runs of repeaters, at most 60 um apart, go west and east along the south channel, with
a ``BUFx24`` under each partition's clock pin. The script then measures, at the slow corner, the registers' mean
arrival and each partition pin's arrival plus its view's latency. If a partition is later, delay buffers go on the
trunk behind the tap, so that both register trees wait. Each partition's branch is then padded up to the
registers' mean. Padding stops within one buffer's delay (about 25 ps at SS).

The first version padded in front of ``clkbuf_0_clk``, which is the clock gates' tree only, and left the other
registers 1,195 ps apart. Padding the trunk fixed that. A second fault was an overshoot: the first runs were sized
with 18 ps a buffer, while a buffer gave 25 ps, and the loop swung between the registers and the partitions. Each
run is now cut short of the gap, with the delay of one buffer measured on the trunk's run.

Placement views
---------------

The partition's views on hand were written from its placement. Their arcs assume an ideal clock, while their
``max_clock_tree_path`` states 350 ps at SS, and their clock pin presents 674 fF. A tree balanced to that latency
clocked each partition 350 ps before its arcs expect it:

::

    Startpoint: core0_store_epoch (input port clocked by clk)
    Endpoint: u_partition0 (rising edge-triggered flip-flop clocked by clk)
    -306.9   slack (VIOLATED)
    u_partition3 edge-triggered -410.2    (hold, SS)
    [INFO RSZ-0032] Inserted 6090 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

``TOP_VIEW_LATENCY`` (default 1) now selects whether the views' latency is counted. With placement views the flow
is run with ``TOP_VIEW_LATENCY=0``, which balances at the partition pins, as their arcs assume. The 674 fF load took
300 ps and 847 ps of slew behind a ``BUFx12f``, so each partition pin's driver is a ``BUFx24``.

+-------------------------------------+------------------+------------------+---------------+----------------+
| tree (SS unless stated)             | register mean    | register skew    | setup WNS     | hold WNS       |
+=====================================+==================+==================+===============+================+
| builder, partitions as macros       | 3503 ps          | 443 ps           | -1297 ps      | -1386 ps       |
+-------------------------------------+------------------+------------------+---------------+----------------+
| branches, padded at ``clkbuf_0``    | 1041 ps          | 1195 ps          | -1155 ps      | -1218 ps       |
+-------------------------------------+------------------+------------------+---------------+----------------+
| branches, trunk padded, view 350 ps | 1236 ps          | 132 ps           | -307 ps       | -410 ps        |
+-------------------------------------+------------------+------------------+---------------+----------------+
| branches, balanced at the pins      | 609 ps           | 97 ps            | -112 ps       | -57 ps         |
+-------------------------------------+------------------+------------------+---------------+----------------+
| the same after repair               | 609 ps           | 97 ps            | +8.9 ps       | -57 ps (FF -87)|
+-------------------------------------+------------------+------------------+---------------+----------------+

The figures before repair are with the constraints read again after the tree (port budgets at the registers' mean
arrival). The hold misses that remain after repair are the core input ports, whose nets run straight into the
partitions' pins by abutment and take no buffer at the top.
