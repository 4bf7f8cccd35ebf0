Release runs
============

Second release run
------------------

This is the record of the second release run, in a clone of the repository that started with an empty
``build/`` at commit 82ca4cc on one machine (15 cores, 48 GB), from 14:33 to 19:00 UTC. It was not one
``make signoff``: its steps ran one by one, as make targets in the clone, which was pulled forward as the
commits named below landed, so that make redid only the stages whose inputs changed. Every figure below comes
from this run. ``runs/signoff_steps.txt`` lists each step with its commit, verdict and wall time;
``runs/signoff.csv`` holds the figures that ``signoff run --record`` wrote.

How the run went
~~~~~~~~~~~~~~~~

- Base partition, flow of 82ca4cc: synthesis 7 s, placement 105 s, clock tree 171 s, global route 288 s,
  detailed route 6,198 s on seven threads (0 violations; setup -43.0 ps at SS, hold +2.9 ps at FF on the
  flow's extraction). A working-tree edit of ``flow/platform.tcl`` (the ``HOLD_CELLS`` list split at commas,
  a procedure that the base partition does not call) was in the clone while the global route started, and was
  taken back before the detailed route started. Make then ran the global route a second time for the top's
  views (462 s), and its database differs in bytes from the one the detailed route read, so every later
  partition step ran as ``make -o checker_partition-route`` to keep make from routing again.
- Top, first placement (82ca4cc): routed in 3,172 s with 0 violations, then replaced: at its global route the
  north channel registers of partition 3 were spread from x 235 to 462 um, up to 169 um from the partition
  pins that drive them (``route`` below).
- Top, second placement (b6ef303): placement 66 s, clock tree 284 s, global route 293 s (setup -16.6 ps at SS,
  hold +5.1 ps at FF, 2 slew pins on the estimate), detailed route 3,397 s on four threads, 0 violations.
- Final partition (5a86b6b): synthesis to clock tree 5 min, global route 743 s with no overflow (the kit's hold
  buffers allowed in hold repair), detailed route 7,620 s on seven threads (0 violations; setup -123.8 ps at
  SS, TNS -6,766 ps). Its ECO and views ran by hand with the commands of the Makefile's eco and views recipes
  (510 s and 84 s), since ``flow/final.mk`` changed and changed back (8a3cc32) while make was redoing its
  placement; make would have routed it again.
- ECOs at commits 62bd1f0 and 8a3cc32, below. Partition 294 s, top 193 s, final partition 510 s, final top
  about 6 minutes.
- Sign-off runs at commit 8a3cc32 and after, with the pending rows of 66db1b3: partition 570 s, top 16 min,
  final partition 15 min, final top 18 min. The own scripts, both hand-offs and the pin comparison ran after.

Changes in this run
~~~~~~~~~~~~~~~~~~~

Timing ECO by threshold swaps that keep every wire
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

In the first release run both ECOs ran out of their 40 minutes rerouting the nets of the cells that the
resizer had swapped to another threshold. The resizer removes those wires itself: in a plan session of the
routed partition, the routed nets went from 23,450 to 23,339 after its first swap round. The ECO now plans the
swaps in sessions of their own and applies them with odb's ``swapMaster``, which keeps every wire, since the
three flavors draw the same shapes on the routing layers (``flow/eco.tcl``, ``flow/eco_stage.sh``):

- The plan reads the extracted parasitics again after each round, since the resizer judges a swap on
  placement estimates for the swapped cell's nets: 32 swaps judged at +10.0 ps gave -19.1 ps applied.
- A plan session starts from the swaps planned before it, applied as the ECO applies them, and up to three
  sessions run until the applied swaps hold the margins or a session adds none. On the final partition a
  session's own figure (+9.0 ps) still differed from the applied one (-39.8 ps); the cause is not found.
- Hold is repaired by swaps to slower flavors (SLVT to LVT, LVT to RVT) where setup through the cell keeps
  25 ps.
- A swap to another footprint, which the resizer made on the final partition (a hold buffer HB4xp67 for a
  BUFx4), is undone and the cell kept from later rounds.
- ``make test-eco-swaps`` (in CI) shows the swap step applying a flavor swap and failing on a plan that
  changes a footprint or has a line it cannot read.
- The rerouting repair that follows still does not converge: on the top, after 22 changed cells, its first
  router pass left 1,824 violations in 12 minutes, and 3,864 when every wire passing within 0.5 um of a
  changed cell was removed as well (that attempt was not committed). ``ECO_FULL=0`` leaves it out; the top,
  the final partition and the final top ran so.

::

   checker_partition   plan: 3 rounds, 43 swaps: -43.0 -> -19.1 -> -3.3 -> +10.3 ps at SS
                       applied: setup +10.3 ps, hold +5.5 ps (FF); repair: no cell changed, no routing
   fingerprint_checker plan: no setup swap; 43 cells to slower flavors: hold -3.4 ps (12 endpoints) -> -1.7 ps (4)
   checker_partition, final revision
                       plan: 149 swaps over two sessions; applied: setup -123.8 -> -39.9 ps at SS

Channel registers beside the partition pins
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The top's slew misses of the first release run (15 pins, worst 380 ps) were the D pins of partition 3's north
channel registers. Each is driven by a partition output, whose driver the partition sizes for its 4 fF output
load, and the wirelength-driven placer had put the registers towards the center logic that their outputs feed::

   Net g_channel[3].g_registered.u_north.data_in[143]
    Wire capacitance: 45.02
   Driver pins  u_partition3/release_request[105] output (checker_partition) (454, 20)
   Load pins    g_channel[3].g_registered.u_north.data_out[143]$_DFF_P_/D input (SDFHx1_ASAP7_75t_R) (299, 32)

The top's global placement now moves every cell of the end partitions' channel modules that has a
point-to-point net to a partition pin under that pin (``flow/top/global_place.tcl``). Partition 3's D nets went
from a median 102 um (max 169 um) to 1.6 um (max 2.2 um) at placement, and sign-off now finds 2 slew pins at
SS (worst 327.5 ps, top cells driving long nets) in place of 15. The same move left no wire between partition
3's outputs and those registers, and flat timing finds hold -7.3 ps at FF there (below).

Final revision's hold buffers
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The kit's hold buffers were named in ``flow/final.mk`` with spaces, which broke the quoted stage command (the
final synthesis stopped with a usage error at the start of this run); they are now one pattern (5a86b6b).

Verdicts
~~~~~~~~

- ``checker_partition``: SIGNOFF PASS, 27 passed: setup +10.3 ps at SS, hold +5.5 ps at FF, every other check
  passes. Run twice on the same database (after the ECO ran again at 62bd1f0 and wrote it with the same
  content), both PASS.
- ``fingerprint_checker``: SIGNOFF OPEN, 26 passed (the partition's level check now passes); open: slack (hold -3.1 ps at FF on 4 of 9,008
  endpoints, the worst the scan_in[7] port into u_partition0), electrical (2 slew pins at SS, worst 327.5 ps);
  setup +1.2 ps at SS. Both open items are in ``signoff/pending`` with their cause.
- Final revision: ``checker_partition_final`` SIGNOFF FAIL: setup -39.9 ps at SS (49 of 8,569 endpoints,
  TNS -826.9 ps), 6 slew pins at SS (worst 803.3 ps at ``_21796_/C1``), 2 clock-pin slews of 114.7 ps at TT.
  The final top: SIGNOFF FAIL, 25 passed, on the same 2 slew pins as the base top, hold -1.1 ps at FF (3
  endpoints), the final partition's verdict, and its frozen check, which stops because its layout is byte for
  byte the base top's: against the final partition's views its ECO made the same 43 swaps. Its rows cannot stand in ``signoff/pending``, since both revisions' sign-off
  configurations name the same designs and a row would then be judged against the base revision too.
- Own scripts: four-state, scan shift at both levels and its failing case, the level report, the partition
  floorplan check with both failing cases, the top floorplan check on the final database with its failing
  case, the IR total and its failing case, both hand-offs (``make handoff REVISION=base`` and ``final``) and
  ``make pin-compare`` (1,780 top pins and 571 partition pins the same in both revisions) pass. Flat timing
  fails in func: setup -19.7 ps at SS on 6 endpoints (core load-valid inputs into partitions 1 to 3), hold
  -7.3 ps at FF on 27 endpoints (partition 3's outputs into the channel registers beside its pins); shift
  passes. The flat clock check fails at every corner: the partitions' registers sit up to 12.8 ps (SS), 20.8 ps
  (TT) and 24.8 ps (FF) off the top's mean, and the flat skew at FF is 79.0 ps against 77.4; its cause has not
  been read yet.

First release run
-----------------

This is the record of ``make signoff SIGNOFF_FLAGS=--record`` of commit 2ffcf30, run from a clean clone with an
empty ``build/`` on one machine (15 cores, 48 GB), from 08:27 to 14:10 UTC. Every figure below comes from this
run unless it names another. Two earlier invocations on commits 1c60742 and d6ad670 are described where they
gave a figure; their databases were lost with the machine they ran on.

How the run went
^^^^^^^^^^^^^^^^

The base partition's floorplan came first; the final revision's partition then ran beside the base partition
and the top. Its step list (generated by the run) was in ``runs/signoff_steps.txt`` at commit 82ca4cc.

Stage wall times: base partition synthesis 7 s, placement 99 s, clock tree 161 s, global route 302 s,
detailed route 5,649 s (seven threads, 0 violations), ECO 2,485 s (not applied, below), views 68 s; top
placement 41 s, clock tree 247 s, global route 231 s, detailed route 2,838 s, ECO 2,464 s (not applied);
partition sign-off 313 s, top sign-off 631 s; the own scripts 1 to 291 s each. The whole run took 5 h 43 min,
of which the two ECOs' time limits took 80 minutes.

Changes in this run
~~~~~~~~~~~~~~~~~~~

RTL proof of the partition
^^^^^^^^^^^^^^^^^^^^^^^^^^

The third pass left ``u_window_control.issue_window``, ``issue_offset`` and ``free_last`` unpaired and 16 bank
inputs undecided. Checking this run's own databases one stage at a time (``signoff run --only rtl``) showed the
placed database failing, the clock tree passing and the global-route database failing again, so the pairing was
fragile rather than broken by one repair. Two causes were read from the synthesis log and the proof's lists of
unpaired registers:

- Memory inference folded ``window_count``'s read-address registers (``issue_window``, ``issue_offset``) and
  three drain-queue registers into the memories' read ports, and ``memory_map`` brought them back as flops with
  generated names::

     Extracted addr FF from read port 0 of checker_partition.u_window_control.window_count
     14 registers of the final netlist have no partner: _28360_, _28361_, _28362_, ...

  ``synth -nordff`` leaves them as the RTL's registers.
- The keep attribute that stops ``opt_merge`` from folding equal registers also held the top bit of
  ``issue_window``, which feeds no output or macro input. The proof elaborates without it and found the
  register's width to differ::

     fail registers: 1 of 3982 registers' next states differ from the RTL: u_window_control.issue_window

  Flops outside every output's and macro input's fan-in cone are now removed after ``synth`` (one flop).

With both, ``signoff run --only rtl,equiv`` on a placed database of 1c60742 passes every item.

In this run the partition's sign-off passes its rtl and equiv items; it fails only on setup (below).

Timing ECO
^^^^^^^^^^

The ECO repairs setup by threshold swaps first (``repair_timing -sequence vt_swap``). The three flavors' LEFs
draw the same pins and obstructions on the routing layers and differ only on the threshold layers, so a swapped
cell keeps its wires and the ECO routes again only when it adds, moves or resizes a cell. On the third pass's
partition database the ECO made one swap and no other change, routed nothing and took 86 s; setup went from
-1.2 to +8.2 ps on the flow's extraction. The partition's ECO keeps 2 ps of hold margin (global routing keeps
10 ps), since each buffer costs a reroute. An ECO that fails or runs longer than 40 minutes is not applied: the
routed database is filled and written without it, and ``reports/6_eco_status.txt`` says so.

In this run neither ECO finished. The partition's threshold swaps left 36 nets without wires (the swap by
``repair_timing`` removes the swapped cell's wires, which an earlier invocation on d6ad670 showed as 36 open
nets at sign-off; commit 2ffcf30 routes them again), and the detailed route of those nets still had 380
violations when the 40-minute limit ran out. The partition was filled without repair: setup -43.0 ps at SS
(15 endpoints), hold +5.5 ps at FF. The top's ECO ran out of its limit in the same way, with setup and hold
left as its detailed route gave them.

Top level global route
^^^^^^^^^^^^^^^^^^^^^^

The top's global route repairs slew with a margin of 25%, as the partition's does, and mends hold at both corners
to 10 ps against the global routes. On the third pass's tree this took the estimate at FF from -16.7 to +10.0 ps
(297 buffers). In this run the top's global route ended with hold +10.0 ps at FF (337, 117, 21 and 2 endpoints
buffered in four rounds) and setup -21.5 ps at SS (TNS -71 ps), on the core load-valid inputs into the
partitions, whose view gives a setup time of 106.3 ps.

After detailed routing, against the routed partition's views, the top's sign-off passes hold at every corner
(the pending hold row was then removed) and fails only the 15 slew pins at SS (worst 380 ps, a channel
register's D pin in g_channel[3]) and the partition's level verdict.

Verdicts
~~~~~~~~

- ``checker_partition``: SIGNOFF FAIL, 26 passed; failed: slack (setup -43.0 ps at SS, 15 of 8,285 endpoints).
- ``fingerprint_checker``: SIGNOFF FAIL, 25 passed; failed: slack (only because its hold row had nothing left
  to excuse); open: electrical (slew), levels.
- Final revision: its partition's global route overflowed (71, GRT-0116), so neither final sign-off had a
  database; both FAIL. ``make handoff REVISION=final`` and ``make pin-compare`` fail for the same reason.
- Own scripts: four-state, scan shift at both levels and its failing case, flat clock (skew 66.7 ps at FF,
  70.9 ps at TT, every corner passes), the level report, both floorplan checks, the IR total and every failing
  case pass. Flat timing fails: setup -38.7 ps at SS on 24 endpoints (the partition's unrepaired paths) and
  hold -4.3 ps at FF on 5 endpoints in func; shift passes.
- ``make handoff REVISION=base`` passes.

Final partition after the run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The final partition's tree stage had inserted 2,949 hold buffers (the core inputs' hold budget and the
memories' hold requirement), which took utilization to 62.3% and global routing to 71 overflows. The kit's
hold buffers (HB1xp67 to HB4xp67), which the platform's ``*xp*`` bar excludes, give more delay per area. Allowed
for the hold repair only (``HOLD_CELLS``), the same placed database gave 1,474 hold buffers at the tree stage,
hold +15.0 ps at FF and setup +19.4 ps at SS, and a global route with no overflow (M2 67.5%, total 54.9%),
run outside this release run on its databases. The final partition's detailed route, ECO, sign-off and the
final top were not run.

Final revision
^^^^^^^^^^^^^^

The final revision's partition is built from the base's power-grid database, beside the base. Its global route
overflowed in this run::

   M2 23, M3 1, M4 17, M5 13, M6 17 overflows (71 in all)
   [ERROR GRT-0116] Global routing finished with congestion.

Of the 60 congested places that its report lists, 50 lie in the column x 20 to 40 um beside the window buffer
macros and the other 10 west of it
(forwarded data, store data and the address array's gated clocks), after a clock tree stage at 24,088 cells and
62.3% (the base: 22,540 cells, 59.2%). The final top, its sign-off runs, the final hand-off and the pin
comparison therefore have nothing to work on and fail in this run.
