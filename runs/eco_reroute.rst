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
