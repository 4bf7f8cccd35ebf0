Release notes
=============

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
