Release runs
============

Eighth release run
------------------

One ``make signoff SIGNOFF_REVISIONS=base SIGNOFF_FLAGS=--record`` in a clean clone of commit a928b02, with
an empty ``build/``, from 15:00 to about 17:38 UTC, with ``checker_partition.route_threads=4
checker_partition.route_cpus=0-3``; the final revision's steps were left out. Against the seventh run it
changes the partitions' lead at the top's clock tree from 12 to 6 ps (commit 2794362) and the ECO plan's
pin-swap guard (commit 534d874). Its step list and sign-off records stayed in the clone; the committed
``runs/signoff_steps.txt`` and ``runs/signoff.csv`` are the seventh run's.

- Partition: detailed route 6,154 s on four threads (a CI run shared the machine for ten minutes), ECO 287 s,
  views 211 s. Its swap list, final database and fast view are the seventh run's byte for byte, so the
  guard changed nothing there. SIGNOFF PASS, 27 passed, setup +10.5 ps at SS, hold +3.3 ps at FF.
- Top: clock tree 312 s; the partitions came 5.8 to 10.9 ps ahead of the top's mean at SS on the placement
  estimate (10.9 to 13.2 in the seventh run), the top's groups 7 ps earlier than in the seventh run; the
  global route's trim swapped the taps of partitions 2 and 3 to RVT, leaving the partition pins 3.7 ps apart
  (8.3 in the seventh). Global route 395 s (setup +5.1 ps at SS, hold +15.0 ps at FF on the estimate),
  detailed route 3,465 s (0 violations), ECO 272 s (37 threshold swaps; hold at FF -13.7 -> -7.9 ps on the
  flow's extraction).
- ``fingerprint_checker``: SIGNOFF FAIL, 27 passed, failed: slack. Hold -7.9 ps at FF on 2 endpoints, both
  from ``g_release[3].u_queue.input_request`` into ``u_memory_low``'s ``wdata_in`` (the register's QN through
  an RVT inverter to the SRAM pin; the SRAM's clock 55 ps after the register's at FF, 50 ps of hold in the
  SRAM's model). The swap-only ECO has no cell on that path that a slower flavor would serve. Setup +11.1 ps
  at SS; IR drop VDD 1.74%, VSS 1.97%.
- Own scripts: flat timing FAIL (the same two hold endpoints, -7.9 ps at FF in func and shift); the flat clock
  check PASSED at every corner (the partitions 2.4 to 7.6 ps ahead of the top's mean at SS, flat skew 77.5,
  61.0 and 54.6 ps at SS, TT and FF); every other own script passed.
- Commit 1c2fbd1 sets the lead back to 12 ps: the seventh run's configuration signed off both levels, and
  its miss is the flat offset alone.

Seventh release run
-------------------

One ``make signoff SIGNOFF_REVISIONS=base SIGNOFF_FLAGS=--record`` in a clean clone of commit c103dca, with
an empty ``build/``, from 12:40 to 14:52 UTC (2 h 12 min), with ``checker_partition.route_threads=4
checker_partition.route_cpus=0-3`` on the command line; the final revision's steps were left out. Against the
sixth run it adds commit 9cb209b: the SRAM taps' delay buffers stand in the south channel, and the top's
scan-input hold step buffers in front of the buffer that drives the partition pin.

How the run went
~~~~~~~~~~~~~~~~

- Partition: synthesis 7 s, placement 88 s, clock tree 148 s, global route 309 s, global-route views 189 s,
  detailed route 5,107 s on four threads (first pass 11,696 violations, 0 at the end), ECO 237 s (78
  threshold swaps), views 175 s. Its global-route summary and its swap list are the sixth run's byte for
  byte.
- Top: placement 34 s, clock tree 256 s, global route 422 s (setup +3.8 ps at SS, hold +15.0 ps at FF),
  detailed route 2,715 s (0 violations), ECO 301 s (12 threshold swaps, setup +4.6 -> +11.1 ps at SS and
  hold +1.8 -> +4.0 ps at FF on the flow's extraction), GDS 11 s. Its routed database is the trial's of
  9cb209b (sixth run's record, below) byte for byte.
- Sign-off: partition 243 s, top 582 s.

Verdicts
~~~~~~~~

- ``checker_partition``: SIGNOFF PASS, 27 passed; setup +10.5 ps at SS (the load match,
  ``u_address_array.load_address[21]`` to ``stage_youngest[59]``), hold +3.3 ps at FF; 22,837 cells, 59.6%,
  IR drop 0.65%.
- ``fingerprint_checker``: SIGNOFF PASS, 28 passed; setup +11.1 ps at SS (``u_compare.input_crc[86]`` to
  ``short_window[4]``), hold +4.0 ps at FF (a release queue's ``input_request[111]`` into its memory's
  ``wdata_in[47]``), worst slew 312 ps at SS (``_11386_/A``, limit 320); IR drop VDD 1.74%, VSS 1.97% (13.8 mV
  at ``clkbuf_2_3_0_clkbuf_region_center_clock``, 281.5, 55.6 um, the same row segment as in the fifth and
  sixth runs, now without the memories' delay buffers), against the top's 2%.
- Own scripts: every one passed except the flat clock check of the routed netlists. Flat timing: func setup
  +11.1 ps at SS, hold +4.0 ps at FF; shift hold +4.0 ps at FF. IR total 2.39% VDD, 2.62% VSS (limit 3%).
  SLVT share: partition 2.5%, top 7.8%.
- Flat clock: FAIL at SS, ``u_partition3's registers are -11.9 ps off the top's mean (at most 10)``; the
  partitions' means were 3.3 to 11.9 ps ahead of the top's at SS (4.3 to 9.2 in the sixth run), flat skew 79.5
  ps. TT and FF passed (flat skew 64.2 and 57.3 ps). The partitions' clock pins arrived 342.7 (partition 3)
  to 351.2 ps (partition 0) at SS, 4.4 ps earlier on partition 3 and 3.7 ps on partition 2 than in the sixth
  run; the global route's trim had left them 8.3 ps apart on its estimate. Commit 2794362 sets the
  partitions' lead at the clock tree from 12 to 6 ps (``flow/top/cts.tcl``), which moves the partitions later
  against the top's registers at every corner.

Pin swaps in the ECO plan
~~~~~~~~~~~~~~~~~~~~~~~~~

Read after this run on the fifth run's routed partition (scratch sessions, not a release step): the plan's
``repair_timing -sequence vt_swap`` also swapped the inputs of two gates (RSZ-0043, ``_21071_`` and
``_21764_``), which the swap list does not carry. Their nets then no longer matched the extracted parasitics
(STA-1651 on reading them again) and lost their wire delay (40.2 ps into ``_21071_/B1``), so the plan read the
load match at +10.9 ps where the applied swaps left it at -11.0 ps. The final partition's plan of the second
run logged pin swaps too (two, then four instances); how much of its gap (+9.0 ps planned, -39.8 ps applied)
they explain was not measured. Commit 534d874 plans with ``-skip_pin_swap`` and stops the plan if any net's
connections change (``eco_check_connections``, tested in ``flow/test_eco_swaps.tcl`` on a gate with swapped
inputs). With it, the fifth run's partition planned 55 swaps at -11.1 ps and they gave -11.1 ps applied; the
sixth run's partition and the seventh run's top got swap lists byte for byte the same as without it. No pin
swap was logged in the seventh run's ECOs.

Sixth release run
-----------------

One ``make signoff SIGNOFF_REVISIONS=base SIGNOFF_FLAGS=--record`` in a clean clone of commit de7c08e, with
an empty ``build/``, on one machine (15 cores, 48 GB), from 06:37 to about 09:20 UTC, with
``checker_partition.route_threads=4 checker_partition.route_cpus=0-3`` on the command line. It built the base
partition and the top from RTL to GDS and views, ran both levels' ``signoff run --record`` and every own
script; the final revision's steps were left out (SKIP in the step list). ``runs/signoff_steps.txt`` is the
step list that the run wrote; every figure below comes from this run unless it names another.

Against the fourth run it changes: the partition views' slew limit on every input, the channel registers
with their inverters under the partition pins, the band buffers' hold margin of 30 ps, and a hold step of
the top's global route for the partitions' scan inputs (35 ps at FF). The partition's own flow is the fourth
run's: its scan inputs went back to the fourth run's hold budget after the fifth run, and its route ran on
four threads, as the fourth run's did. Its global route summary is the fourth run's byte for byte, and its
routed and signed-off figures are the fourth run's.

How the run went
~~~~~~~~~~~~~~~~

- Partition: synthesis 19 s, placement 123 s, clock tree 192 s, global route 385 s (setup +15.2 ps at SS,
  hold +10.0 ps at FF on the estimate), global-route views 253 s, detailed route 5,613 s on four threads
  (first pass 11,696 violations, 0 at the end), ECO 243 s (78 threshold swaps), views 196 s.
- Top, beside the partition's detailed route against its global-route views: placement 57 s (348 channel
  cells under their pins, 36 of them with the inverter that drives the pin), clock tree 322 s, global route
  560 s, detailed route 3,086 s on four threads (0 violations), then against the routed views ECO 422 s
  (8 threshold swaps, setup -27.3 -> +13.3 ps at SS on the flow's extraction) and GDS 13 s.
- The top's global route ended at setup -33.0 ps at SS on ``scan_in[3]`` into partition 0: the new
  scan-input hold step put a BUFx2 on the partition pin itself, where it drove the pin's wire (67.1 ps at
  SS, with 19.1 ps of wire in front of it), after a setup check that counted on about 30 ps. Routing and the
  ECO's swaps brought the path back (sign-off setup +14.7 ps at SS over all endpoints). Commit 9cb209b moves
  the step's buffer in front of the buffer that drives the pin; not run here.
- The band buffers' hold step took 53 band buffers one flavor slower (3 in the fifth run).
- Sign-off: partition 291 s, top 675 s; the own scripts about 25 minutes.

Verdicts
~~~~~~~~

- ``checker_partition``: SIGNOFF PASS, 27 passed; setup +10.5 ps at SS, hold +3.3 ps at FF; 22,837 cells,
  59.6% utilization, IR drop 0.65%.
- ``fingerprint_checker``: SIGNOFF FAIL, 27 passed, failed: ir. Slack passes: setup +14.7 ps at SS
  (``l2_write0_ready`` into the L2 arbiter), hold +4.0 ps at FF (partition 3's outputs into the north
  channel registers beside its pins); the fourth run's scan-input hold miss is gone (``core0_load_address[14]``,
  +1.0 ps in the fourth run, at +5.6 ps). Electrical passes at every corner, the partitions' pins now among
  the judged ones (worst slew 294.7 ps at SS, wire600/A). IR drop: VDD 1.88%, VSS 2.04% over the top's 2%,
  14.3 mV at ``clkbuf_2_3_0_clkbuf_region_center_clock`` (281.5, 55.6 um), the row segment between two queue
  memories that the fifth run's record describes; the top's tree is the same there.
- Flat timing passes: func setup +14.1 ps at SS, hold +4.4 ps at FF; shift hold +9.6 ps at FF.

Trial of commit 9cb209b's top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the sixth run, the top of commit 9cb209b (memories' delay buffers in the south channel, scan-input
hold buffers in front of the pin drivers) was built in a second clone from the sixth run's placement, which
that commit leaves unchanged: the clock tree left the 4.2 um row segment with its two memory drivers and one
tree buffer (14 delay buffers before); the global route read setup +3.8 ps at SS and hold +15.0 ps at FF
(the scan-input step buffered 5 inputs; 4 stayed under 30 ps for want of setup room); the detailed route
ended with 0 violations in 2,879 s. Its ECO, GDS and sign-off were not run, so its IR drop is not measured.

Fifth release run
-----------------

One ``make signoff SIGNOFF_REVISIONS=base SIGNOFF_FLAGS=--record`` in a clean clone of commit 44efa3a with
an empty ``build/``, from 05:16 to about 07:40 UTC, with ``checker_partition.route_threads=10
checker_partition.route_cpus=0-9``. It is recorded for what it showed; the release figures come from the
sixth run. A run of commit 90256b3 before it was stopped after 42 minutes, when the view slew limits below
were added, and gave no figure.

- What it changed against the fourth run: the partition's scan inputs took 50 ps more hold than their
  constraint (``-min -30``, 30 ps more than the fourth run); the top's band buffers went one flavor slower
  under 30 ps of hold at FF (15 before); every input of the partition's views carries the partition's 320 ps
  slew limit; the top's channel registers that drive a partition pin through an inverter went under that
  pin with the inverter.
- Partition: global route setup +12.4 ps at SS, hold +10.0 ps at FF on the estimate; detailed route 3,109 s
  on ten threads (first pass 10,997 violations, 0 at the end); the ECO read setup -11.0 ps at SS before and
  after its 47 threshold swaps (TNS -48.9 to -21.2 ps), on ``u_address_array.load_address[13]`` to
  ``stage_youngest[13]``, whose cells were SLVT already. Its swap plan read +10.9 ps for the same swaps:
  the disagreement between plan and application that the final revision showed (+9.0 ps planned, -39.8 ps
  applied) came back on the base partition. Sign-off: SIGNOFF FAIL, 26 passed, failed: slack (setup -11.0
  ps at SS on 2 of 8,285 endpoints; hold +3.7 ps at FF).
- Top: global route setup +6.8 ps, hold +15.0 ps; detailed route 4,046 s on four threads; ECO 6 swaps.
  The ECO's slew check, which judges the partitions' pins now that the views carry a limit, found no pin
  over 304 ps (17 in the fourth run, up to 2,052 ps). Sign-off: SIGNOFF FAIL, 26 passed, failed: ir and
  levels (the partition's verdict). Slack passes: setup +11.4 ps at SS, hold +1.5 ps at FF; the scan inputs'
  hold miss of the fourth run is gone. Electrical passes (worst slew 301.3 ps at SS, wire595/A). IR drop:
  VDD 1.88%, VSS 2.04% over the top's limit of 2%, 14.3 mV at ``clkbuf_2_3_0_clkbuf_region_center_clock``
  (281.5, 55.6 um).
- The IR miss: the worst point is the west end of a 4.2 um row segment (x 281.0 to 285.2 um, y 55.6 um)
  between two queue memories, where the tree put 17 clock buffers: 14 BUFx4 delay buffers of two memories'
  branches, those memories' BUFx16f drivers and a BUFx12f of the center tree. Drop along the segment is 10
  to 14 mV, and 6.0 mV in the next segment east (x 296 um). In the fourth run the same segment held VDD's
  worst point (1.87%), and VSS's was elsewhere (1.83%). The cause is the memories' delay buffers, which the
  tree put beside each memory's clock driver.
- Flat timing: FAIL in func at SS (setup -7.5 ps on 8 endpoints, the partition's load match); hold and
  shift pass. Four-state and the scan shift of every chain at both levels passed.

Fourth release run
------------------

One ``make signoff SIGNOFF_REVISIONS=base SIGNOFF_FLAGS=--record`` in a clean clone of commit 57f6a67, with
an empty ``build/``, on one machine (15 cores, 48 GB), from 01:28 to 03:57 UTC (2 h 28 min), with
``checker_partition.route_threads=10 checker_partition.route_cpus=0-9`` on the command line. It built the base
partition and the top from RTL to GDS and views, ran both levels' ``signoff run --record`` and every own
script; the final revision's steps were left out (SKIP in the step list). ``runs/signoff_steps.txt`` is the
step list that the run wrote, with the top's second sign-off added at its end; every figure below comes from
this run unless it names another.

How the run went
~~~~~~~~~~~~~~~~

- Partition: synthesis 32 s, placement 177 s, clock tree 194 s, global route 345 s (setup +15.2 ps at SS,
  hold +10.0 ps at FF on the estimate), global-route views 137 s, detailed route 5,459 s (0 violations; its
  first pass left 11,696), ECO 316 s (78 threshold swaps, setup -5.7 -> +10.5 ps at SS on the flow's
  extraction), views 216 s.
- The detailed route ran on four threads, not ten: ``flow/platform.tcl`` sets every session's thread count
  from ``THREADS`` (4), which overrode the route command's ``-threads``. Every earlier partition route ran so
  too. Commit 14db2f0, after this run, passes the count as ``THREADS`` as well; it changes no figure here.
- Top, beside the partition's detailed route against its global-route views: placement 44 s, clock tree 253
  s, global route 613 s (setup +6.4 ps at SS, hold +15.0 ps at FF on the estimate), detailed route 2,966 s on
  four threads (0 violations), then against the routed views ECO 366 s (32 cells swapped: 1 for setup, 10 for hold
  and 21 for slew, 14 of which the second plan session took a second flavor faster) and GDS 12 s.
- Sign-off: partition 301 s, top 634 s; the own scripts 24 minutes in all.
- The top failed on hold alone (below). Its row went into ``signoff/pending`` at commit 00d4164, with the
  flat timing and flat clock rows taken out, since both passed, and the top's sign-off ran again in the same
  clone after ``git pull``, which brought only that row and the thread count change of 14db2f0 (no stage ran).

Changes in this run
~~~~~~~~~~~~~~~~~~~

- Partition repair budgets (``flow/partition/core_hold.tcl``): the core inputs' setup is repaired 25 ps inside
  their 530 ps budget, since at the top the input delay's reference register takes no reconvergence credit on
  the trunk that it shares with the partition's clock; the scan inputs get 20 ps more hold. The core
  load-valid input now reaches its clock gate's enable through three hold buffers, where it had five. The
  partition's routed views: core_load_valid's setup constraint at SS 56.6 ps lower, core_store_valid's 46.8
  ps lower (global-route views, against the third run's).
- Constraints on the global routes: both levels' global-route stages read their constraints after the
  global route, on its estimate. The port budgets take their reference register at the registers' mean
  arrival when they are read; read on placement estimates, as before, the top's took
  ``u_compare.spare[164]``, which the global routes put 46.6 ps after the mean at SS, so the stage repaired
  every port path against a late reference. A test run of the top's global route read setup -34.2 ps on a
  scan input before this change and none after.
- The top's tree balances the partitions 12 ps ahead of the top's registers at SS (``flow/top/cts.tcl``), the
  drift that routing brought in the third run. Routed, the partitions now lie within 5.2 ps of the top's mean
  at SS (11.8 ps in the third run).
- The top's last hold mend may buffer a data pin back along the hold path where the endpoint's setup is short
  (``flow/hold_mend.tcl``): the L2 arbiter's staging to head_request paths, behind an AO21 whose select is
  setup-critical, were left at +4.7 ps on the third run's global routes and at -3.0 ps at sign-off; here the
  global route ended at +15.0 ps, and none of them is among sign-off's five worst hold paths of ``clk`` at FF
  (the fifth at +2.1 ps).
- The ECO's swap plan takes the driver of a pin over 95% of the slew limit one flavor faster where hold keeps
  its margin (``flow/eco.tcl``). The top's sign-off reads no slew miss (one pin at 322.1 ps in the third
  run). The plan's slews at the partitions' pins (up to 2,062 ps on test_mode) do not agree with sign-off's,
  which finds none there; that disagreement is not explained.

Verdicts
~~~~~~~~

- ``checker_partition``: SIGNOFF PASS, 27 passed; setup +10.5 ps at SS, hold +3.3 ps at FF.
- ``fingerprint_checker``: SIGNOFF FAIL in the run, 27 passed, failed: slack, hold -3.2 ps at FF in func and
  shift on 2 of 9,008 endpoints (``scan_in[7]`` -3.2 ps and ``scan_in[6]`` -0.3 ps into ``u_partition0``);
  setup +14.7 ps at SS; electrical passes (no slew miss). With the hold row in ``signoff/pending`` (00d4164),
  the second sign-off (13 min) read SIGNOFF OPEN, 27 passed, open: slack, with the same figures. The next
  worst hold endpoints pass by 1.0 to 2.1 ps (partition 0's core load and store address inputs).
- Flat timing passes both modes: func setup +14.1 ps at SS, hold +4.2 ps at FF; shift hold +9.6 ps at FF.
- Flat clock passes at every corner: the partitions' means off the top's by +0.5, -5.2, -0.8 and -5.2 ps at SS
  (at most 10), +9.6 to +3.0 ps at TT (15), +14.8, +7.8, +4.9 and +9.6 ps at FF (20); flat skew 80.5 ps at SS,
  61.1 ps at TT and 54.9 ps at FF (limit 77.4 ps at FF); insertion delay 577.8 ps at SS over 19,543 registers.
- Every other own script passed: four-state, scan shift of every chain at both levels and its failing case,
  the level report and its failing case, both floorplan checks, the IR total (2.52% VDD, 2.47% VSS), the base
  hand-off and the pin comparison's failing case. The final revision's hand-off and the pin comparison between
  the revisions were left out with the final revision.

The top's hold miss
~~~~~~~~~~~~~~~~~~~

The top's global route mended ``scan_in[7]`` to 15.0 ps at FF (its worst hold, reports/6_global_route_summary.txt
of the top), and the top's ECO, on the routed partition's views and its own extraction, read -2.2 ps on the
same path (reports/6_eco_hold.txt). The shift comes from the clock: after routing the top's register tree,
whose mean sets the port budgets' reference register, arrived 11.0 ps earlier at FF on average (mean 361.7
ps on the global routes, 350.7 ps routed), and partition 0's clock pin 2.8 ps later (231.1 and 233.9 ps, the
summaries' own lines). The partition's views moved little on this pin: the routed view's hold constraint on
``scan_in[7]`` is 106.24 ps at FF (falling), the global-route view's 105.17 ps (a comparison of the two
views' Liberty files after the run). The record of this run first gave the move as 12.0 ps, from the routed
view's falling constraint against the global-route view's rising one (94.18 ps); that was wrong. The top's
path is one hold buffer and the port buffer, both RVT, so the ECO has no slower flavor to swap to, and a
buffer needs the reroute that it leaves out. Flat timing of the two routed levels passes the same paths.
Three attempts at it are recorded: a mend to 10 ps in the second run (-3.1 ps), to 15 ps in the third (-9.8
ps against the corrected views), and 20 ps more hold inside the partition here (-3.2 ps). The core pins of
partition 0 moved the same way (sign-off 1.0 ps at ``core0_load_address[14]``), where the routed views' hold
constraints stood up to 5.8 ps over the global-route views'.

Third release run
-----------------

This run took the second run's clone forward from commit 91df18e to d88a9d1 on the same machine (15 cores,
48 GB), from 20:26 to 00:05 UTC. The base partition's routed database and its sign-off stand from the second
run; the partition's views and the whole top were made again. It was not one ``make signoff``: its steps ran
one by one as make targets in the clone. Every figure below comes from this run unless it names another.

How the run went
~~~~~~~~~~~~~~~~

- Partition views, commit d887acb: 188 s for the three corners, written by the timing model and corrected by
  the partition's own timing (below); the global-route views the same way.
- Top, commits 9a8e4bf to c8fcbe8: floorplan unchanged (its output the same in bytes), placement 43 s, clock
  tree 248 s, global route 480 s, detailed route 2,989 s on four threads (0 violations), ECO 249 s (36
  threshold swaps, ``ECO_FULL=0``), GDS 12 s. The global route stopped twice on the new band hold step before
  it ran through (RSZ-3017 on a kept band net, then ODB-0368 on a kept buffer's swap, then an STA assertion
  from path ends read after a swap); each cause was fixed in the commit named in the step list.
- The top's make also ran the partition's ECO again (260 s), since ``ECO_FULL=0`` on its command line changed
  that stage's settings: the same 43 swaps, a database that differs in bytes, and the same views' figures. Its
  sub-make then started the partition's detailed route, which was stopped at once; the later steps ran with
  ``PARTITION_FINAL_VIEWS=./build/checker_partition/views``, which keeps the top's make from calling the
  partition's, as in the second run.
- Sign-off: partition 442 s, top 1,003 s, then the top again (below); flat timing 258 s; flat clock after the
  top's second sign-off.

Changes in this run
~~~~~~~~~~~~~~~~~~~

Partition views corrected by the partition's own timing
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The second run's top passed setup (+1.2 ps) where flat timing failed it (-19.7 ps), and flat timing found a
hold miss at partition 3's outputs that the top's own sign-off did not. The cause is in the partition's
timing models. On the routed partition at FF, ``release_request[57]`` fell 174.6 ps after clk at the 4 fF
load in the model, while the partition alone, timed from its clk pin, gave::

   min path, with derates     157.9 ps   (clock 100.4, QN 136.7)
   min path, without derates  166.2 ps
   max path, with derates     184.9 ps
   max path, with the late derate set to 0.95
                              167.3 ps

and the model's constraint for ``core_load_valid`` (setup 21.8 ps, hold 29.4 ps) equalled the partition's own
figures without derates, where with them it needs 30.1 ps and 43.9 ps. ``write_timing_model`` leaves the
derates out and writes each output from its late path. The top derates the model's arcs but not its
constraints, so it read every core input 6 to 26 ps too well and, at FF, every output 5 to 12 ps too late.
``flow/view_timing.tcl`` now rewrites each corner's model in a session of its own (every input's setup and
hold constraints with the derates; the FF model's outputs on the earliest path without derates)::

   view_timing: slow: 223 inputs, constraints moved by 9.7 to 26.4 ps (median 19.4)
   view_timing: fast: 223 inputs, constraints moved by 5.8 to 14.7 ps (median 10.8)
   view_timing: fast: 260 outputs, arcs moved by -11.8 to -5.0 ps (median -9.0) at 4 fF
   view_timing: typical: 223 inputs, constraints moved by 7.2 to 18.9 ps (median 13.9)

Against the corrected views, sign-off of the second run's routed top (``--only slack``) read setup -14.2 ps
at SS (core2_load_valid into partition 2, 3 endpoints) and hold -11.4 ps at FF (35 endpoints: the scan_in
ports into partition 0, partition 3's outputs into the channel registers at -6.6 ps, and partition 2's into
``g_release[2]``), the misses that flat timing had found. ``make test-view-lib`` (in CI) shows the edits and
their failures on unreadable input.

Partition clock branches trimmed on the global routes
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The top's tree balances at placement on estimated wires. On the second run's top the partitions' clock pins
were 2.3 ps apart at the tree (337.5, 335.2, 335.3, 337.1 ps at SS), 13.5 ps apart on the global routes
(364.4, 360.2, 350.9, 355.6) and 16.6 ps apart routed (366.0, 362.6, 349.4, 354.6): the global routes foretell
the routed branches. The global route stage now swaps each early partition's clock buffer and delay buffers
to slower flavors towards the latest pin, keeping every footprint and wire::

   trim_partition_clocks: before, SS u_partition0 363.6, u_partition1 359.7, u_partition2 351.9, u_partition3 356.3, spread 11.8 ps
   trim_partition_clocks: round 1, clkbuf_pad_81 BUFx4_ASAP7_75t_R
   trim_partition_clocks: after, SS u_partition0 363.6, u_partition1 359.7, u_partition2 360.9, u_partition3 356.3, spread 7.4 ps

Partition 3's branch is one RVT buffer with no slower flavor left, and partition 1 (3.9 ps early) had no
single swap that brought it 1 ps nearer: each went past the target by more.

Hold and slew at the top's global route
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Hold is mended to 15 ps (10 before) in up to eight rounds at FF. Core pins whose band nets are kept take no
hold buffer; their band buffers go one flavor slower instead where setup keeps 25 ps (70 and 52 swaps in two
rounds, then none left with room). The slew repair runs again after the setup repair, whose clones had left
2 slew misses in the second run. The global route ended at setup -26.4 ps at SS (the four core load-valid
inputs), hold +4.7 ps at FF and no slew miss on its estimate.

Verdicts
~~~~~~~~

- ``checker_partition``: SIGNOFF PASS, 27 passed, setup +10.3 ps at SS and hold +5.5 ps at FF, as in the
  second run.
- ``fingerprint_checker``: SIGNOFF OPEN, 26 passed; open: slack (setup -4.0 ps at SS on 2 endpoints, core1 and
  core3 load-valid inputs; hold -9.8 ps at FF on 7, partition 0's scan inputs and ``u_arbiter.u_port1``),
  electrical (1 slew pin, 322.1 ps at ``_11514_/Y``), each in ``signoff/pending`` with its cause. Judged against
  the corrected partition views; the second run's +1.2 ps setup and -3.1 ps hold were read against the
  uncorrected ones. Its first sign-off in this run also failed ``levels``, because it started while the
  partition's run had not yet written its report; run again after it, ``levels`` passed.
- Flat timing: func fails with setup -13.3 ps at SS on 4 endpoints (core1, core3 and core2 load-valid inputs
  into their partitions' clock gate enables, -13.3, -12.7 and -9.2 ps) and hold -3.0 ps at FF on 4 endpoints
  (``u_arbiter.u_port1`` staging to head_request registers, the top's own); shift passes (hold +8.6 ps at FF).
  The second run had setup -19.7 ps and hold -7.3 ps (27 endpoints); partition 3's outputs into the channel
  registers now pass.
- Flat clock: fails at every corner on the partitions' offset from the top's mean, 11.8 ps at SS (partition 0;
  at most 10), 18.6 ps at TT (15) and 22.3 ps at FF (20), all four partitions later than the top's registers;
  the flat skew at FF (74.4 ps) is now within its limit (77.4). The partitions' clock pins are within 5.1 ps of
  each other at SS (16.6 ps in the second run). The top's own registers came out 19.6 ps earlier routed (mean
  574.4 ps at SS) than on the global routes (594.0 ps), on which the tree and the trim balance; their leaf
  wires are estimated as M5 wire. A first attempt at this check failed for want of the top's TT and FF SPEF,
  since the top's second sign-off run, started beside it, had emptied its folder.

Causes read but not yet fixed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The core load-valid setup misses are the partition's. The input reaches a clock gate's enable through hold
  buffers that the partition's hold repair put on the shared input ahead of its fanout: the routed partition
  has five (hold8050, hold7487, hold8051, hold5708, hold7488; 156 ps at SS), while the gate's enable has 78.1
  ps of hold slack at FF with them (62 ps of them at FF) and only the register behind it (``u_address_array.load_valid_q``)
  needs the delay. At the top, the input delay's reference register takes the late derate over its whole
  clock latency with no reconvergence credit on the trunk that it shares with the partition's clock (about
  20 ps at SS), which the partition's 530 ps budget does not carry. A global-route trial of the partition
  (``flow/partition/cts.tcl`` and ``global_route.tcl`` with the core inputs' budget 25 ps tighter for repair
  only, in a scratch clone from the second run's placement) kept 45.5 ps over the tighter budget on that
  path with three hold buffers on the input; it was not routed. The fix needs a partition run.
- The top's hold misses at partition 0's scan inputs lie on cells already RVT, and the top's ECO adds no
  buffer without the reroute that it leaves out.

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
