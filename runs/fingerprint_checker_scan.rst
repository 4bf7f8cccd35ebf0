Top level: scan insertion and placement
=======================================

The top's flops were plain ``DFFHQNx1`` until this run. ``flow/top/scan_replace.py`` now swaps every flop but
the ten synchronizer flops (``DFFASRHQNx1``, the only ones with an asynchronous reset) for ``SDFHx1`` at the end of
the floorplan stage, and ``flow/top/scan_stitch.py`` stitches them after global placement. Each flop's clock is
traced through buffers and clock gates to its port. The 3,599 ``clk`` flops are cut into eight bands from the
south and each band is stitched west to east between ``u_partition1/scan_out[i]`` and ``u_partition2/scan_in[i]``.
The 132 ``apb_clk`` flops form a ninth chain from ``scan_in[8]`` to ``scan_out[8]``.

Every flop of both levels takes the rising edge, and no chain mixes ``clk`` and ``apb_clk``. No chain therefore
changes clock domain or phase, and no lockup latch was inserted. The stitcher stops if it finds another domain
or a falling edge. No chain ends on a synchronizer, since no synchronizer is in a chain.

::

    scan_replace: 3731 flops swapped to SDFH, 10 synchronizer flops kept
    scan_stitch: 132 scan flops on the rise of apb_clk
    scan_stitch: 3599 scan flops on the rise of clk
    scan_stitch: chain 0 u_partition1/scan_out[0] -> 449 flops -> u_partition2/scan_in[0], from 17.4 1.3 um
    scan_stitch: chain 7 u_partition1/scan_out[7] -> 450 flops -> u_partition2/scan_in[7], from 221.6 40.1 um
    scan_stitch: chain 8 scan_in[8] -> 132 flops -> scan_out[8]

Faults found on the way
-----------------------

The first placement with scan missed setup by 774 ps. ``scan_enable`` is free in the flow, so that its net gets a
buffer tree and the shift paths get hold repair, and the functional constraints then timed it at the core budget
(500 ps) into 3,700 ``SE`` pins across the strip. The flow (not the committed SDC) now adds a setup false path
from ``scan_enable``, and signoff's shift mode times it at 10 ns.

::

    0.51 610681.06 v u_registers.mismatch_count_a[15]$_SDFFE_PN0P_/SE (SDFHx1_ASAP7_75t_R)
    -773.96   slack (VIOLATED)

The floorplan check then found all 132 APB registers east of the west end region. Destroying a flop to create
its scan twin drops the instance from its region group, so ``scan_replace.py`` now adds the twin to the group of
the flop it replaces.

::

    top_floorplan_check: u_registers.pairing\[1\]$_SDFFE_PN0P_ lies east of the west end region, at 29.700 18.090
    top_floorplan_check: FAIL, 132 misses

The floorplan check traced each queue memory to its partition through ``SI`` as well, and so paired core 3's
memories with partition 1 along a scan chain. It now follows data inputs only.

Results
-------

Placement at the slow corner with ideal clocks, the partitions by their placement views:

+----------------------------------------+------------+----------------+--------------------+
| run                                    | WNS (ps)   | TNS (ps)       | floorplan check    |
+========================================+============+================+====================+
| before scan                            | +6.7       | 0              | pass               |
+----------------------------------------+------------+----------------+--------------------+
| scan, ``scan_enable`` timed            | -774.0     | -1,651,437     | not run            |
+----------------------------------------+------------+----------------+--------------------+
| scan, enable setup left to shift mode  | -2.3       | -2.3           | fail, 132 misses   |
+----------------------------------------+------------+----------------+--------------------+
| region group kept, 72-row channel      | -1.0       | -1.0           | pass               |
+----------------------------------------+------------+----------------+--------------------+

The early sign-off run on the final placement (stitched, 72-row channel) passed its five checks:

::

    PASS  exceptions   3 of 3 items passed, 290 s
    PASS  constrained  19 of 19 items passed, 290 s
    PASS  sdc          21 of 21 items passed, 292 s
    SIGNOFF PARTIAL fingerprint_checker (not signed off): 5 passed

Not checked here: the shift itself. No scan shift simulation of the nine chains through both levels was run.
