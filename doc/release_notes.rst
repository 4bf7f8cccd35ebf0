Release notes
=============

Release 1.4
-----------

Release 1.4's layout and figures come from commit a74101f, and later commits change the documents, run
records and the pending list only. Its RTL is release 1.3's. Both revisions were laid out again in the release
1.4 run (``runs/release_run.rst``), 5 h 6 min on one machine of 15 cores with the partitions routed on four
threads. The top's tree now puts the partitions 6 ps ahead of its registers' mean at SS in place of 12 ps, and
the base revision's routed flat clock passes at every corner; the base revision passes at both levels. The
final partition's tree stage and core input budget are release 1.2's again, and its ECO takes the kit hold
buffers of its core inputs to faster flavors where hold has room. The final top meets setup (+0.4 ps) and
misses hold by 20.6 ps at FF on core input endpoints; the final partition fails its port register skew (63.6
ps), and the final revision's flat timing and routed flat clock (TT and FF) fail. The final revision is not
signed off; ``signoff/pending`` gives each figure and cause. The ECO's swap plan is now read as text, so that
the top's instance names with escaped brackets are found. The integration notes give the time to ready after
``rst_n`` as ``clk`` edge 80 to 92.

Release 1.3
-----------

Release 1.3's layout and figures come from commit af7bf3f, and later commits change the benches, models,
documents, run records and the pending list only. It repairs two faults of the RTL in both revisions. After
an ``rst_n`` assertion shorter than about 14 cycles, the first exchange could complete on the APB side's
acknowledge of the request from before the reset, so a mismatch counted next set no interrupt. The APB side
now raises ``exchange_ready`` three ``apb_clk`` edges after it has seen the reset, and the fabric raises its
first request only then. The time from the release to ready is given in the integration notes, section
Resets. A pairing change on a pair that mismatches in every
window never completed (design review R29). A rollback now clears the resume target, and the top restarts
its settle time after each rollback it sends to an affected core (specification, section Pairing change).
The changed rules were reviewed as design review R34 to R36.

Both revisions were laid out again in the release 1.3 run (``runs/release_run.rst``), 4 h 24 min on one
machine of 15 cores with the partitions routed on four threads.

.. list-table::
   :header-rows: 1
   :widths: 14 22 32 32

   * - Revision
     - Level
     - Sign-off
     - Figures
   * - base
     - ``checker_partition``
     - SIGNOFF PASS, 27 checks passed
     - setup +10.4 ps at SS, hold +4.1 ps at FF, 22,148 cells, 58.3%
   * - base
     - ``fingerprint_checker``
     - SIGNOFF PASS, 28 checks passed
     - setup +14.3 ps at SS, hold +5.0 ps at FF, IR drop VDD 1.74%, VSS 1.99%
   * - final
     - ``checker_partition``
     - not signed off: port register skew and clock slew open
     - setup +18.6 ps at SS, hold +5.8 ps at FF, port register skew 57.1 ps, 23,650 cells, 62.7%
   * - final
     - ``fingerprint_checker``
     - not signed off: slack open
     - setup -32.6 ps at SS, hold -22.7 ps at FF

The base revision is signed off, but its routed flat clock fails at SS, where the partitions' registers run
10.2 to 13.2 ps ahead of the top's mean against 10 ps. The final revision is worse than in release 1.2: an
attempt at its top's setup miss on the core inputs (``runs/final_revision.rst``) cost hold at the top and the
final partition's clock skew. Its flat timing fails on the same core input paths. All of these are listed in
``signoff/pending``. Both hand-offs build from the run's databases, and the pin comparison passes.

Known faults: the review's findings R30 to R32 are open.

Release 1.2
-----------

Release 1.2's layout and figures come from commit c78a4d3, and later commits change documents, run records
and the pending list only. It repairs four faults of the RTL at the top's ports in both revisions: a
pairing change that never completed while the partner ahead was held in mid-window by its buffer, table,
undecided or read queue limit; requests from before an ``rst_n`` pulse shorter than a cycle that reached L2,
mute stores among them; a mismatch counted soon after a fabric reset that did not set IRQ_STATUS; and the
``rst_n`` pin acting on the APB side's status registers between ``apb_clk`` edges. The pairing handshake's
step 2 changes with the first repair (specification, section Pairing change), and the core ports are ready
one edge later after a fabric reset, from ``clk`` edge 36 to 45 after the release of an assertion of 2 cycles
or more (integration notes, section Resets).

Both revisions were laid out again in the release 1.2 run (``runs/release_run.rst``), 3 h 59 min on one machine
of 15 cores with the partitions routed on four threads, with the ECO's repair that routes at every level.

.. list-table::
   :header-rows: 1
   :widths: 14 22 32 32

   * - Revision
     - Level
     - Sign-off
     - Figures
   * - base
     - ``checker_partition``
     - SIGNOFF PASS, 27 checks passed
     - setup +10.5 ps at SS, hold +3.1 ps at FF, 22,838 cells, 59.1%
   * - base
     - ``fingerprint_checker``
     - SIGNOFF PASS, 28 checks passed
     - setup +11.0 ps at SS, hold +5.2 ps at FF, IR drop VDD 1.73%, VSS 1.69%
   * - final
     - ``checker_partition``
     - SIGNOFF PASS, 28 checks passed
     - setup +10.7 ps at SS, hold +11.9 ps at FF, 22,587 cells, 61.6%
   * - final
     - ``fingerprint_checker``
     - not signed off: SIGNOFF OPEN, 28 checks passed, slack open
     - setup -17.6 ps at SS, hold +2.2 ps at FF

The base revision is signed off, and every project script of the base revision passed in the same run. The
final partition is signed off. The final top passes hold but misses setup on 28 core input endpoints, and
the final revision's flat timing fails on the same paths by 11.1 ps. Both stay listed in ``signoff/pending``;
no closure attempt was made on this layout. The final revision's scan shift of both levels and its
four-state run pass in ``make signoff``. Both hand-offs build from the run's databases, and the pin
comparison passes.

Known faults: a pair whose windows mismatch in every window never completes a pairing change (design review
R29, shown by the hand-run bench test ``review_livelock``), and the review's findings R30 to R32 are open.

Release 1.1
-----------

Release 1.1 is commit a2ab275. Both revisions were built from a clean checkout with an empty ``build/`` and
judged in one ``make signoff SIGNOFF_FLAGS=--record`` (the release 1.1 run, ``runs/release_run.rst``), which
took 3 h 36 min on one machine of 15 cores with the partitions routed on four threads. Every step of that run
passed.

.. list-table::
   :header-rows: 1
   :widths: 14 22 32 32

   * - Revision
     - Level
     - Sign-off
     - Figures
   * - base
     - ``checker_partition``
     - SIGNOFF PASS, 27 checks passed
     - setup +10.5 ps at SS, hold +3.3 ps at FF, 22,837 cells, 59.6%
   * - base
     - ``fingerprint_checker``
     - SIGNOFF PASS, 28 checks passed
     - setup +11.5 ps at SS, hold +4.0 ps at FF, IR drop VDD 1.74%, VSS 1.97%
   * - final
     - ``checker_partition``
     - SIGNOFF PASS, 28 checks passed
     - setup +10.7 ps at SS, hold +11.9 ps at FF, 22,587 cells, 62.1%, no slew pin over
   * - final
     - ``fingerprint_checker``
     - not signed off: SIGNOFF OPEN, 27 checks passed, slack and frozen open
     - setup -5.8 ps at SS, hold -0.8 ps at FF

The base revision is signed off, as in release 1.0, with the same figures. Every project script passed in the
same run, and its hand-off views build from the run's databases (``make handoff REVISION=base``).

The final partition is signed off. The final top is not: against the final partition's timing views it misses
setup by 5.8 ps on partition 0's core store address inputs (18 endpoints) and hold by 0.8 ps on partition 0's
``core_load_address[30]`` (1 endpoint). These stay in ``signoff/pending`` after the final revision's three
closure attempts. Its frozen check stopped because the start that its configuration named, the base top's
final database, is byte for byte the final top's. That was taken for a fault of the command, with the pin
comparison standing in; the start was the fault. From commit dee2ae4 the check starts from the base top's
routed database, where the final top's ECO begins, and on this run's build it passes (``signoff run --only
frozen``: ports, pins, pin order and outline unchanged). Timed flat, with both levels' routed netlists and extracted wires,
the final revision passes setup (+2.0 ps at SS) and hold (+0.4 ps at FF), and its flat clock and level report
pass (run after the release on its build, with commit ac6a4d2). Its hand-off views build from the run's
databases (``make handoff REVISION=final``), and its ports, pins, pin order files and partition abstract
equal the base revision's (``make pin-compare``).

Changes since release 1.0: the final partition's ECO runs the repair that routes and splits the net that its
extracted wires take over the slew limit; its swap plan gives the release requests more hold while keeping the
output buffers' flavor; the views' output arc shift reads any load template.

Release 1.0
-----------

Release 1.0 is commit 4059d2b. Both revisions were built from a clean checkout with an empty ``build/`` and
judged in one ``make signoff SIGNOFF_FLAGS=--record`` (the release 1.0 run, ``runs/release_run.rst``), which
took 3 h 19 min on one machine of 15 cores with the partitions routed on four threads.

.. list-table::
   :header-rows: 1
   :widths: 14 22 32 32

   * - Revision
     - Level
     - Sign-off
     - Figures
   * - base
     - ``checker_partition``
     - SIGNOFF PASS, 27 checks passed
     - setup +10.5 ps at SS, hold +3.3 ps at FF, 22,837 cells, 59.6%
   * - base
     - ``fingerprint_checker``
     - SIGNOFF PASS, 28 checks passed
     - setup +11.5 ps at SS, hold +4.0 ps at FF, IR drop VDD 1.74%, VSS 1.97%
   * - final
     - ``checker_partition``
     - not signed off: SIGNOFF FAIL, 27 checks passed, slew failed
     - setup +10.9 ps at SS, hold +11.9 ps at FF, 11 slew pins (worst 354.5 ps against 320)
   * - final
     - ``fingerprint_checker``
     - not signed off: SIGNOFF FAIL, 26 checks passed, slack, frozen and levels failed
     - setup -5.8 ps at SS, hold -1.3 ps at FF

The base revision is signed off. Every project script passed in the same run, flat timing and the flat clock
check of both levels' routed netlists among them, and its hand-off views build from the run's databases
(``make handoff REVISION=base``).

The final revision is not signed off. Its hand-off views build from the same run (``make handoff
REVISION=final``) and are the best routed databases of its second closure attempt. Its ports, pins, pin
order files and partition abstract equal the base revision's (``make pin-compare``). Its misses stand in
``signoff/pending`` with their figures:

- the partition's slew on 11 pins, all loads of one select net in the drain unit that spans the address
  array's band;
- the top's setup on partition 0's core store address inputs and hold on partition 0's release request
  outputs, against the final partition's timing views;
- the top's frozen check, which stops because the final top's own layout equals the base top's; the pin
  comparison stands in for it;
- the top's levels check, which follows the partition.

One of the final revision's three closure attempts is left. The ECO's repair that routes now runs
(``ECO_FULL=1``) and was proven on the partition, but it is off by default until it has run at the top.

Delivered views are described in ``doc/integration.rst``.
