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

It still did not converge. With 67 nets to route::

   pass 0: 803 markers in 16 min 33 s (M2 Metal Spacing 310, shorts 193, EolKeepOut 120, M1 60)
   pass 1: 412 markers in 16 min; 274 of them name VDD or VSS (a signal or clock M2 wire too close to an M2
           rail), 19 name one of the 67 rerouted nets

The run was stopped by its 50 minute time-out in the third pass. Most of the markers lie on wires that the
ECO never touched, so the rerouting repair spends its passes on the read-back defects above.

Status
------

Not solved: ``ECO_FULL`` stays 0, and a slew or hold miss that needs a buffer after routing cannot be mended
by the ECO. Next: keep the router's first passes off the tiles that no changed net crosses, or write the
routed database in a form that reads back clean, and prove the sequence with the same edit before it becomes
the default. No failing case was written, since the stage does not yet pass on a good edit.
