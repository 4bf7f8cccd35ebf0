Release notes
=============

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
