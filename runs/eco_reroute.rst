Rerouting ECO on the routed partition
=====================================

Every ECO so far applies threshold swaps only (``ECO_FULL=0``), because its rerouting repair has never
converged. These runs looked for the cause on the base partition's routed database (this machine's build of
commit b11c7d2, route stage 0 violations), in scratch sessions outside the flow, with a small known edit of
inserted buffers. The wanted sequence is: remove fill, start the incremental global route, make the edits with
unchanged cells locked, remove the wires of the nets whose pins changed or moved, end the incremental global
route, route, fill.

Findings
--------

The routed database does not read back clean. ``check_drc`` on the unedited ``6_2_route.odb`` finds 352
markers where the route stage ended with none::

   209 Lef58EolKeepOut (one net), 51 Metal Spacing (one net), 41 Lef58SpacingEndOfLine,
   29 Corner Spacing (two nets), 12 Min Width, 10 EolKeepOut (two nets)

One Min Width marker on an M3 wire is exactly the wire's patch below a VIA23, which no longer meets the via's
enclosure once written and read. The detailed router checks every tile in its first pass, finds such markers
across the whole block and reworks them. Removing the wires of the nets that ``check_drc`` names did not help
(1,884 markers at 70% of the first pass): ``check_drc`` is not the router's own check.

DRT-1231 (a pin without an access point) has a geometric cause. Both pins it stopped on
(``u_address_array.entry_address[363]`` and ``[761]``, pin SE) have an M2 bar that a tile boundary of the
first pass cuts 5 nm from its end, and the net's wire was split at that boundary. The tile beyond holds a
sliver of the pin and the wire touching it, but none of the pin's access points. The nets whose wire has a
point on a tile boundary inside one of their own pin shapes can be listed from the database before routing
(30 nets on the partition, 3 s). Keeping the guides of every net and removing those 30 nets' wires first, the
first pass ran through without DRT-1231.

With that alone it still did not converge. With 67 nets to route::

   pass 0: 803 markers in 16 min 33 s (M2 Metal Spacing 310, shorts 193, EolKeepOut 120, M1 60)
   pass 1: 412 markers in 16 min; 274 of them name VDD or VSS, 358 name one of the 207 clock nets

The 207 clock nets carry the tree's non-default rules (default widths, doubled spacing). Their pin stubs are
written with TAPER, that is at the default rule, but the router reads a routed wire back without it, so it
checks every clock pin's via and stub at the doubled spacing against the rail and the neighbouring pins.
Those markers lie all over the block, so no pass can end clean, and the router rips clock nets and their
neighbours to mend them.

With the guides of every net kept, the 30 nets cut inside a pin routed again, and the clock nets' rules
taken off for the route and put back after it (their widths equal the default ones, so no shape changes),
the same edit routed clean::

   route 608 s (pin access 96 s): pass 0 407 markers, pass 1 46, pass 2 4, then 1, 1 and 0
   setup at SS -5.7 -> -6.0 ps, hold at FF 3.3 -> 3.2 ps (the partition's own figures before and after)
   37 nets routed from nothing, 23 of the 30 cut nets changed, 3 other nets touched, no clock net's shape changed

The markers of the first pass all lie within 20 um of a new cell.

Status
------

The sequence works in a scratch session but is not yet the flow's ECO stage: ``ECO_FULL`` stays 0 in this
commit, and a slew or hold miss that needs a buffer after routing is not yet mended by the ECO. Next: make the
stage run this sequence at both levels, give it its failing case (an edit that leaves a net open or the
router with markers must fail the stage), and make ``ECO_FULL=1`` the default once both levels' ECOs pass
with it.

In the flow
-----------

After the release 1.0 run, the sequence above became the ECO stage's repair that routes (``flow/eco.tcl``,
``eco_begin_edits``, ``eco_end_edits`` and ``eco_route``), with ``repair_design`` given a 15% slew margin.
Its test, ``make test-eco-route``, runs it on the routed base partition in three cases. Each was run by script on a
copy of the release 1.0 run's base partition, on three threads::

   buffers: pass 0 407 markers in 340 s, 1 46 in 361 s, 2 4, 3 1, 4 1, 5 0; route 893 s, 997 s in all
            eco: route clean, 67 nets routed, no violation
   open:    the route fails as it must: eco: the route ends with 0 violations (...) and 1 nets without a
            wire (eco_test_net_18086)
   capped:  the route fails as it must: eco: the route ends with 46 violations (...) and 0 nets without a wire

``make test-eco-route`` itself was then run on the release run's build (commit 39477cc): it printed
``test-eco-route: PASS, the buffers routed clean and both bad cases failed`` after 2,757 s.

The stage was then run with ``ECO_FULL=1`` on a copy of the release run's final partition (``make
checker_partition_final-eco ECO_FULL=1``). It applied the 15 planned swaps, inserted 5 buffers on 6 nets
over the flow's slew limit with the margin, and routed them clean::

   eco: route took 697 s; pass, kind, violations: 0 optimization 532 in 260 s; 1 optimization 22 in 246 s;
        2 optimization 7 in 15 s; 3 guides tiles 4 in 7 s; 4 stubborn tiles 0 in 47 s
   6_eco: applied, 15 threshold swaps planned in 356 s, applied, repaired and routed in 1176 s

Sign-off of that database still finds the same 11 slew pins (worst 355.2 ps at ``_23579_/A1``): the repair
did not take ``net3419``, which the flow's extraction reads well under sign-off's slew. Why the two
extractions differ by that much on this net was not traced. The stage has not run at the top, so
``ECO_FULL`` stays 0 and the README lists it as open.

At the top
----------

The third attempt then made the repair that routes the final partition's ECO (``runs/final_revision.rst``),
and the release 1.1 run applied it there (88 threshold swaps, ``net3419`` split, 40 nets routed clean, ECO
1,371 s). The top's ECO script kept an older form of the full mode, which removed the wires around every
changed cell (``eco_clear_around``) and never converged. It now takes the partition's sequence: the repair
between ``eco_begin_edits`` and ``eco_end_edits``, then ``eco_route``, which stops on a violation or an open
net so that ``flow/eco_stage.sh`` falls back to the swaps alone. ``eco_clear_around`` is gone.

It was run by script, in full mode (``ECO_FULL=1``, three threads, cores of its own), on a copy of the release
1.0 run's base top, whose database, views and swap plan the release 1.1 run rebuilt unchanged (its ECO wrote the
same 11 swaps and sign-off the same figures). The first try was stopped after one pass, since its 14.7 GB beside
the release run's three detailed routes left 3 GB of memory free; it ran again once those had ended::

   eco before: fast setup 223.2 ps (tns 0.0), hold 4.0 ps (tns 0.0)
   eco: 1 nets with a pin over 304 ps on the extracted wires
   eco: 6 cells new, moved or resized, 12 nets changed, 6 wires removed
   eco: 45 nets have a wire split inside one of their pins and lose it (...)
   eco: 24345 nets keep their wires, 57 nets to route
   eco: route took 1522 s; pass, kind, violations: 0 optimization 422 in 679 s; 1 optimization 27 in 634 s;
        2 optimization 6 in 15 s; 3 guides tiles 0 in 25 s
   eco: the router changed the wires of 0 nets that kept theirs (0 clock nets)
   eco: route clean, 57 nets routed, no violation
   6_eco: hold worst  fast       4.8 ps
   6_eco: applied, 11 threshold swaps planned in 221 s, applied, repaired and routed in 1857 s

``signoff run signoff/fingerprint_checker.toml`` on that copy, with its GDS streamed by ``flow/top/gds.sh``::

   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   FAIL  levels       0 of 1 items passed
           fail checker_partition: no run of its own has judged this GDS; see 'signoff help levels'
   FAIL  record       15 of 16 items passed
           fail power_mw: 72.51, recorded as 229.47 (within 4.59)
   figures: ... setup_slack_ns=0.010914 hold_slack_ns=0.004834 ...
   SIGNOFF FAIL fingerprint_checker (not signed off): 27 passed; failed: levels, record; ...

The two failures belong to the copy, not to the ECO: no sign-off run of the partition was made in its folder,
so the levels check has no judgement of the partition's GDS and the power leaves out the four partitions'
power, which comes from that run. Every other check passed, and the top's hold at FF rose from +4.0 to
+4.8 ps. The base levels keep ``ECO_FULL=0``, with which the release runs signed them off; switching it on
changes their databases and needs a release run to judge them. The top's route took about 25 minutes on
three threads for 57 nets, since each pass of the router covers the whole die, and the stage 1,857 s of its
40-minute limit (``ECO_TIME_LIMIT``).

``ECO_FULL`` then became 1 at every level (commit b2785dc). In the release 1.2 run, which was stopped
before the tops were judged (``runs/release_run.rst``), the base partition's ECO split ``net4900`` (8 of
15 loads), routed 32 nets clean in 1,342 s and gave SIGNOFF PASS (hold +3.1 ps at FF). On that machine,
about twice as slow as the earlier one, the final partition's repair and route took 39 of the 40 minutes,
and the base top's ran out of them, so that only its 11 swaps were applied. ``ECO_TIME_LIMIT`` is now
90 minutes.
