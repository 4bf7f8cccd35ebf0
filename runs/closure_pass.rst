Third full pass
===============

Both levels were built again on the RTL frozen at a8a5c2e (synthesis of d17fe1c). The partition ran from
its floorplan to detailed routing with the flow of commit 5a222aa. The top was placed, clocked and routed
against the partition's global-route views with the flow of commits 4115982 and 2bd6dab and a working
copy of the tree script committed, in its final form, as c4e1914. The top was built before that final
form, so its clock figures below come from the earlier copy. Both routed databases were filled without
their timing ECO (below) and judged by full ``signoff run --record`` runs.

Partition outline and pins
--------------------------

The floorplan now gives the core size (1,870 sites by 279 rows, 7,798.4 um² with margins) instead of
deriving it from synthesis, 50.9% at the floorplan. The north and south pins keep off the tracks of the
macro grids' M5 straps as well as the core grid's, and the floorplan check judges every M5 pin against
every M5 strap. It passes on the new placed database and fails on a copy with one pin moved onto a macro
strap's track::

   test-floorplan-check-pins: the check failed on the bad input, as it must
   moved core_store_address[0] by 372 onto a macro strap's track

Repair margins
--------------

In the second pass the load match lost 14 ps between the global-route estimate and sign-off's extraction,
routed slews came out up to 20% over the estimate (347 ps against 288), and ``repair_timing -hold`` left two
scan shift endpoints with RSZ-0064. Slew now keeps a margin of 25% from placement on, setup 20 ps at the tree
and 25 ps at global route, and ``flow/hold_mend.tcl`` gives the endpoints that hold repair leaves a buffer of
their own.

.. list-table:: Partition, flow's own figures
   :header-rows: 1

   * - Stage
     - Second pass setup / hold FF (ps)
     - Third pass setup / hold FF (ps)
   * - Clock tree
     - +10.2 / +15.0
     - +19.2 / +14.9
   * - Global route
     - +9.3 / -11.1
     - +22.1 / +10.1
   * - Routed, extracted
     - -4.4 / -6.4
     - -1.2 / +3.9

Sign-off of the routed database passes slew at every corner (10 pins over 320 ps before) and hold at every
corner (-6.8 ps at FF before). Setup misses by 1.2 ps on one endpoint of the load match (-4.4 ps on two
before).

Detailed routing
----------------

The partition's detailed route took 1 h 37 min on eight threads (2 h 10 min in the second pass)::

   pass       0       1       2     3    4    5    6    7    8
   markers    11,613  2,561   2,244 45   5    5    1    1    0
   minutes    21      27      23    13   2    0.5  10   0.1  0.6

A report after every pass (``-drc_report_iter_step 1``) shows where the passes spend their time. Of the
2,561 violations after pass 1, 1,776 (69%) lie in the band x 20 to 100 um, y 30 to 60 um, which is 31% of
the core and holds the address array's match logic; after pass 2 it is 73%. 1,152 are on M2 (end-of-line
keep-outs, spacing), and 423 involve a supply rail or strap. The cell area in that band is 50 to 60% of each
10 um bin, the same as elsewhere, so the cause is pin and wire demand (the registered load address fanned
out to every held address and the compare trees), not cell area. Padding or a lower density limit for those
cells is the next change; it was not run in this pass.

Timing ECO
----------

The ECO router of the second pass stopped with DRT-1231 on untouched flops at both levels. The cause is in
the guides: incremental global routing gives new guides to 12,764 of the partition's 23,082 nets, and the
router routes every net that has guides, so it rerouted the whole block around the old wires. The ECO now
clears the guides of every net that keeps its wire, and on DRT-1231 reroutes the named net and tries again.
In a separate session on the second pass's ECO database, this routed past the point where DRT-1231 had
stopped. On the third pass the ECO repaired the partition (one threshold swap, 27 hold buffers) and rerouted
1,009 nets::

   pass 0: 17 min, 5,572 markers
   pass 1: 18 min, 649 markers
   [ERROR DRT-1231] Pin u_drain_unit.stage_read$_SDFF_PN0_/SI does not have access point

The retry had started when the ECO was stopped for time. Both levels' final databases of this pass are the
routed ones, filled without repair. Rebuffering in the ECO's setup repair had stopped first with RSZ-0074 (a
net whose guides do not reach all its pins) and crashed in buffer removal, so the ECO now repairs setup by
sizing and threshold swaps only.

Top level
---------

The top has a band of port buffers above the partitions (one ``BUFx3_ASAP7_75t_SL`` for each of the 1,412
core ports), its clock chains end in its own segment, and its register tree is a local tree per register
region on its own branch of the trunk, with the partitions matched to the top's mean.

.. list-table:: Top, flow's own figures
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold FF (ps)
     - Register skew SS (ps)
   * - Second pass, global route
     - -42.6
     - -36.4
     - 134.7
   * - Third pass, clock tree
     - +9.7
     - +9.8
     - 33.5
   * - Third pass, global route
     - +4.2
     - -16.7 (TNS -181)
     - 41.1
   * - Third pass, routed and extracted
     - +0.5
     - -19.3 (TNS -488)
     - 50.2

On the routed top the partitions' registers sit +4.7, -2.3, -7.1 and -3.7 ps off the top registers' mean at
SS, and the flat skew is 94.9 ps (507.1 to 602.0 ps), of which 83 ps is the partition's own. The top's
detailed route took 57 minutes on four threads (passes 6,730, 893, 532, 15, 1, 1, 0).

Sign-off
--------

``checker_partition`` (full run, recorded): SIGNOFF FAIL, 26 checks passed. Slew and hold pass at every corner.
Setup misses by 1.2 ps on one endpoint (open). The RTL proof leaves ``u_window_control.issue_window``,
``issue_offset`` and ``free_last`` unpaired (the proof elaborates ``issue_window`` as four flops, the netlist has
five) and 16 bank inputs undecided; ``equiv`` passes in the same run, and the second pass proved the same
synthesis netlist against the same RTL, so the cause is not found. Power 39.1 mW, IR 0.58%, clock latency 227 ps
and skew 43 ps at SS, port-register skew 21.1 ps, clock-pin slew 33.2 ps, 234,279 um of wire.

``fingerprint_checker`` (full run, recorded, after the partition's): SIGNOFF OPEN, 26 checks passed, among them
parasitics, port buffers, equiv and rtl (failed or listed as tool rows before), clocks (skew at port registers
29.3 ps, clock-pin slew 23.1 ps), ir (VDD 1.92%, VSS 1.84%), drc on 104 of 520 windows, lvs and mutants (28 of
30). Open: hold -19.3 ps at FF on 93 endpoints and -5.0 ps at TT on 7, 24 slew pins at SS (worst 466.9 ps, the
south channel registers' inverters driving partition 3's south pins, repaired at global route with no margin),
and levels (the partition's run). Power 228.5 mW, 18,900 cells placed.

Own scripts
-----------

Flat timing on both levels' sign-off netlists: setup +0.5 ps and hold +7.1 ps at SS, hold -19.3 ps at FF (99
endpoints, func) and -5.3 ps (5, shift). Flat clock: skew 65.3 ps at SS, 50.4 ps at TT and 50.1 ps at FF over
19,563 registers; at SS partitions 1 to 3 sit 15.9 to 20.6 ps before the top's mean, against 10 ps (fails), while
the tree matched them within 3.1 ps at its own stage. IR total 2.48% (VDD) and 2.43% (VSS). Four-state, scan
shift of every chain at both levels, level report, both floorplan checks and every failing case pass.

Final revision
--------------

The final partition was placed in the frozen outline, copied from the base's final database of the second pass
(the third pass's was not yet written): 20,658 cells, 54.1% at the floorplan, 57.5% placed, setup +9.1 ps with
ideal clocks. A second run after the third pass's base database existed reached global route with setup -486.8
ps at SS: the core inputs carry chains of up to six hold buffers (``hold7371`` and on, on
``core_store_data[48]``), behind a register clock spread of 107 ps (204 to 312 ps against 39 ps in the base). The
cause was not investigated in this pass.
