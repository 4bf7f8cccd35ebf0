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
