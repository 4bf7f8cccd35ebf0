Runs
====

Each row is one flow run that decided something. Slack is the worst setup slack at SS (0.63 V, 100 C) and the
worst hold slack at the corner named, with 5% on-chip variation, 10% on the SRAMs and 28 ps and 8 ps of
uncertainty. Clocks are ideal before the clock tree and propagated after it. Figures that rest on the SRAMs'
typical-only views are estimates. The records beside this table give causes and fixes.

Both levels reached placement at full size from their first synthesis. The partition's window buffer depth
stays at 64 entries, the upper end of the specification's 48 to 64, because the partition synthesized below the
estimate of 24,000 cells at that depth (16,754 cells and 3,979 flops in the run of commit 94c3aa0; at 48 entries
the RTL's own trial synthesis gave 14,772 cells against 17,191 at 64).

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - Partition, first synthesis and placement
     - working tree before 7a5aaa6
     - placement
     - +8.0
     - 0
     - +9.1 (SS)
     - not routed
     - not routed
     - 20,125 (18,208 synthesized)
     - 3,147 at 52.9%
   * - Partition, CI run
     - 94c3aa0
     - placement
     - -45.8
     - -45.8
     - +13.6 (SS, FF)
     - not routed
     - not routed
     - 19,925 (16,754 synthesized)
     - 3,231 at 55.3% (50.8% at the floorplan)
   * - Partition, clock tree (``checker_partition_cts.rst``)
     - RTL of 94c3aa0
     - clock tree
     - +5.8
     - 0
     - +18.7 (SS), +15.0 (FF)
     - not routed
     - not routed
     - 22,021
     - 3,495 at 58.8%
   * - Partition, routing (``checker_partition_route.rst``)
     - RTL of 94c3aa0
     - global route, detailed route stopped
     - +1.5
     - 0
     - +21.3 (SS), +10.4 (FF)
     - 0
     - 13,121 after the first pass
     - 22,060
     - 3,500 at 58.8%
   * - Top, first placement
     - working tree before 7a5aaa6
     - placement
     - +6.7
     - 0
     - not judged
     - not routed
     - not routed
     - 13,519 own cells
     - 2,033 own cells
   * - Top, placement with scan (``fingerprint_checker_scan.rst``)
     - RTL of a8a5c2e
     - placement
     - -1.0
     - -1.0
     - not judged
     - not routed
     - not routed
     - 14,735 own cells after the clock tree
     - 74.5% of the top's rows
   * - Top, clock tree (``fingerprint_checker_clock_tree.rst``)
     - RTL of a8a5c2e
     - clock tree
     - +8.9
     - 0
     - -57.0 (SS), -87.4 (FF)
     - not routed
     - not routed
     - 18,774 own cells
     - 2,819
   * - Top, routing (``fingerprint_checker_route.rst``)
     - RTL of a8a5c2e
     - global route, detailed route stopped
     - +5.0
     - 0
     - -103.4 (SS), -154.7 (FF)
     - 0
     - 1,838 at 80% of the first pass, stopped
     - 18,842 own cells
     - 2,832
   * - Partition, first full pass (``checker_partition_route.rst``)
     - a8a5c2e, flow of 45b9565
     - detailed route, sign-off
     - -19.0
     - -280.8
     - +20.0 (SS), +2.6 (FF)
     - 0
     - 0 router, 0 deck
     - 22,199
     - 3,511 at 59.0%
   * - Top, first full pass on the partition's global-route views (``fingerprint_checker_route.rst``)
     - a8a5c2e, flow of 45b9565
     - detailed route, filled without ECO, sign-off
     - -34.6
     - -65.0
     - -54.2 (SS), -64.7 (FF)
     - 0
     - 0 router, 0 deck
     - 19,592 own cells
     - 2,884
   * - Partition, second pass (``checker_partition_route.rst``)
     - a8a5c2e, flow of 1fa16e4
     - detailed route, sign-off
     - -4.4
     - -5.2
     - +25.5 (SS), -6.8 (FF)
     - 0
     - 0 router, 0 deck
     - 22,697
     - 3,534 at 59.3%
   * - Top, second pass on the first pass's routed partition views (``fingerprint_checker_route.rst``)
     - a8a5c2e, flow of 6d67ff0
     - detailed route, filled without ECO, sign-off
     - -11.9
     - -15.4
     - -20.7 (SS), -30.1 (FF)
     - 0
     - 0 router, 0 deck
     - 19,530 own cells
     - 2,880

Run records
-----------

- ``rtl_repairs.rst``: the four RTL repairs of the pairing change, the fabric reset, the interrupt and the
  status crossing, with their tests before and after.
- ``release_run.rst``: the release runs, with their stage times and sign-off results.
- ``checker_partition_scan_enable.rst``: the scan enable's load inside the partition view.
- ``checker_partition_cts.rst``: the partition's clock tree and the SRAM clock pins.
- ``checker_partition_route.rst``: SRAM pins off the M4 tracks, the first detailed routing that did not converge,
  the fourth run that routed clean with M2 kept for pin access, the timing ECO's three attempts, and the second
  pass with its synthesis, grid, tree and repair changes and its ECO stopped by DRT-1231.
- ``closure_pass.rst``: the third full pass: the frozen outline, pins off every strap track, repair margins
  from the measured gap, the ECO's guide fault, the detailed route's violation map, the top's port buffer band,
  scan order and regional clock tree, and the final revision's first placement.
- ``fingerprint_checker_scan.rst``: scan at the top.
- ``fingerprint_checker_clock_tree.rst``: the top's tree balanced against the partitions' view latency.
- ``fingerprint_checker_pin_grid.rst``: partition and queue memory pins on the top's track grid.
- ``fingerprint_checker_route.rst``: the top's global route and the detailed route stopped in its first pass, the
  first full pass on the partition's global-route views, its ECO attempt and the renamed clock nets, and the
  second pass with its grid and tree changes, the tree trials and its ECO stopped by DRT-1231.

Sign-off runs
-------------

Both levels had a full ``signoff run --record`` (no ``--only``) on each full pass; ``runs/signoff.csv`` holds
the release 1.4 run's main figures, and every failed or open item is in ``signoff/pending`` with its figure.

Release 1.4 run (``release_run.rst``), with the final revision's attempt of ``final_revision.rst``:

- ``checker_partition``: SIGNOFF PASS, 27 checks passed (setup +10.4 ps at SS, hold +4.1 ps at FF).
- ``fingerprint_checker``: SIGNOFF PASS, 28 checks passed (setup +11.5 ps at SS, hold +2.7 ps at FF).
- ``checker_partition_final``: SIGNOFF OPEN, 27 checks passed; open: clocks (port register skew 63.6 ps at SS);
  setup +12.7 ps, hold +3.5 ps.
- ``fingerprint_checker_final``: SIGNOFF OPEN, 27 checks passed; open: slack (hold -20.6 ps at FF on 160 core
  input endpoints) and levels; setup +0.4 ps at SS.

Release 1.3 run (``release_run.rst``), with the RTL repairs of ``rtl_repairs.rst`` and the final revision's
attempt of ``final_revision.rst``:

- ``checker_partition``: SIGNOFF PASS, 27 checks passed (setup +10.4 ps at SS, hold +4.1 ps at FF).
- ``fingerprint_checker``: SIGNOFF PASS, 28 checks passed (setup +14.3 ps at SS, hold +5.0 ps at FF).
- ``checker_partition_final``: SIGNOFF OPEN, 27 checks passed; open: clocks (port register skew 57.1 ps at SS,
  clock slew 115.7 ps at TT); setup +18.6 ps, hold +5.8 ps.
- ``fingerprint_checker_final``: SIGNOFF OPEN, 27 checks passed; open: slack (setup -32.6 ps at SS on 9 core
  input endpoints, hold -22.7 ps at FF on 14) and levels.

Release 1.2 run (``release_run.rst``), with the RTL repairs of ``rtl_repairs.rst``:

- ``checker_partition``: SIGNOFF PASS, 27 checks passed (setup +10.5 ps at SS, hold +3.1 ps at FF).
- ``fingerprint_checker``: SIGNOFF PASS, 28 checks passed (setup +11.0 ps at SS, hold +5.2 ps at FF).
- ``checker_partition_final``: SIGNOFF PASS, 28 checks passed (setup +10.7 ps, hold +11.9 ps).
- ``fingerprint_checker_final``: SIGNOFF OPEN, 28 checks passed; open: slack (setup -17.6 ps at SS on 28 core
  input endpoints); hold +2.2 ps at FF.

Second release run (``release_run.rst``):

- ``checker_partition``: SIGNOFF PASS, 27 checks passed (setup +10.3 ps at SS, hold +5.5 ps at FF).
- ``fingerprint_checker``: SIGNOFF OPEN, 26 checks passed; open: slack (hold -3.1 ps at FF on 4 endpoints), electrical (2 slew
  pins, worst 327.5 ps); setup +1.2 ps at SS.
- final revision: ``checker_partition_final`` SIGNOFF FAIL, 25 passed (slack: setup -39.9 ps; clocks; electrical);
  ``fingerprint_checker_final`` SIGNOFF FAIL, 25 passed (frozen: its layout is the base top's, byte for byte,
  since the ECO made the same 43 swaps against the final partition's views; slack; electrical; levels).

Third pass (``closure_pass.rst``):

- ``checker_partition``: SIGNOFF FAIL, 26 checks passed; failed: rtl (three registers unpaired, 16 bank inputs
  undecided); open: slack (setup -1.2 ps at SS on one endpoint).
- ``fingerprint_checker``: SIGNOFF OPEN, 26 checks passed; open: slack (hold -19.3 ps at FF), electrical (24 slew
  pins at SS) and levels.

Second pass:

- ``checker_partition``: SIGNOFF OPEN, 25 checks passed (lock, design, bench, coverage, mutants, gatesim, size,
  equiv, rtl, structure, crossings, placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics,
  clocks, sdc, constrained, exceptions); open: slack (setup -4.4 ps at SS, hold -6.8 ps at FF) and electrical
  (10 slew pins at SS). Power 39.1 mW, IR 0.67%, clock latency 242 ps and skew 78 ps at SS, port-register skew
  36 ps, clock-pin slew 41.8 ps, wire length 233,848 um, 302,001 vias. The deck ran on 36 of the die's 88
  windows. A first run of it ended SIGNOFF FAIL only on the pending rows of the items that now pass (rtl, ir,
  clocks), which were then removed.
- ``fingerprint_checker``: SIGNOFF OPEN, 21 checks passed (bench, coverage, gatesim, structure, crossings,
  placement, macros, grid, routing, power, ir with VSS 1.74% and VDD 1.68%, drc, lvs, corners, sdc, constrained
  and exceptions among them). Open: slack (setup -11.9 ps, hold -30.1 ps at FF), electrical (43 slew pins and
  the abutted ports), clocks (one clock pin at 60.8 ps at TT), parasitics (the abutted nets), equiv and rtl
  (partition 2's stitched scan inputs), mutants (24 of 30) and levels. Power 227.0 mW, clock latency 624 ps and
  skew 156 ps at SS, port-register skew 41 ps, wire length 234,496 um. The deck ran on 104 of 520 windows. A
  first run of it ended SIGNOFF FAIL on the pending row of its drop, which now passes, and on the new clock-pin
  slew item; both rows were then updated.

First pass:

- ``checker_partition``: SIGNOFF FAIL, 22 checks passed; failed: slack (setup -19.0 ps at SS), electrical (6 slew
  pins), clocks (clock-pin slew 69.7 ps at TT), ir (1.54%) and rtl (register pairing).
- ``fingerprint_checker``: SIGNOFF FAIL, 21 checks passed; failed: slack (setup -34.6 ps, hold -64.7 ps at FF),
  electrical, parasitics, ir (VSS 19.6%), equiv and rtl (partition 2's stitched scan inputs), levels; open:
  mutants (24 of 30). The first three sign-off runs of that top stopped on the netlist's name clash and on
  configuration fixes.
