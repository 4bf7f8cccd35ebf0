Top level: pin access on the partitions and queue memories
==========================================================

The first global route of the top stopped in pin access, and the first detailed route stopped at the queue
memories. Both came from the same cause: a macro whose pins lie on M4 must stand on the M4 track grid as well
as on the row grid, and the floorplan snapped its y to rows only.

Partition scan pins
-------------------

The partition carries ``scan_in[7:0]`` on its west edge and ``scan_out[7:0]`` on its east edge, as 24 nm squares on
M4 tracks of its own origin (M4 pitch 0.048 um, offset 0.012 um). The partitions are flush with the north edge,
so their y is the south channel's height. With 69 rows (18.63 um), every such pin sat 6 nm off the top's tracks.

::

    [ERROR DRT-0073] No access point for u_partition0/scan_in[0] (checker_partition).

The south channel is now 72 rows (19.44 um), the nearest multiple of both the row (0.27 um) and the M4 pitch, so
that the lowest common grid is 2.16 um. The die grows from 96.66 to 97.47 um.

Queue memories
--------------

``fakeregfile_128x64`` has its pins on M4, 24 nm high, centered 5.1 um and so on above its origin, which is on a
track of its own origin. The memory rows stood at 27.0 and 62.91 um, off the grid, and the detailed router found no
path to their pins.

::

    [ERROR DRT-0255] Maze Route cannot find path of net g_release\[2\].u_queue.head_request\[35\] in worker of
    routeBox ( 279300 31920 ) ( 283290 35910 ).

``flow/top/floorplan.py`` now rounds both memory rows down to the 2.16 um grid (25.92 and 62.64 um).

Results
-------

+-------------------------------+----------------------+----------------------------+----------------------+
| floorplan                     | pin access           | global route overflow      | detailed route       |
+===============================+======================+============================+======================+
| 69-row channel, rows only     | DRT-0073, stopped    | not reached                | not reached          |
+-------------------------------+----------------------+----------------------------+----------------------+
| 72-row channel, rows only     | passed               | 0 (16.5% of resources)     | DRT-0255, stopped    |
+-------------------------------+----------------------+----------------------------+----------------------+
| 72-row channel, memory grid   | passed               | 0 (16.9% of resources)     | see the sign-off run |
+-------------------------------+----------------------+----------------------------+----------------------+

Global routing used 24% of M4 and M6, 22% of M2 and 2% of M7. The partitions' abstracts block M1 to M6, so only
M7 crosses them.
