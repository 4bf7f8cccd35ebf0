checker_partition: routing
==========================

Routing starts from the clock tree database. Global routing on M2 to M6,
with a 25% adjustment on every layer, stops the stage on any overflow, so that
the congestion is read before detailed routing starts. Setup and hold are
repaired once more against the global routes. ASAP7's technology LEF states
no antenna rule and the kit has no diode cell, so ``check_antennas`` stands
where a repair would be. Filler cells of all three flavors go in before
detailed routing. The stage ends with the final database, its DEF,
netlist and SPEF, and the GDS streamed by KLayout with the platform's
technology and layer map (the macros have no layout and are allowed empty).

Pins off their tracks
---------------------

The first detailed route stopped in its first iteration, with one failure in
every routing box along both pin edges of both banks::

   Failed to find a path between pin u_window_buffer.u_bank_b_data.u_macro/rdata_out[18] and source aps:
   [ERROR DRT-0255] Maze Route cannot find path of net drain_data\[18\] in worker of routeBox ( 7980 0 ) ( 11970 3990 ).

All 208 signal pins of ``fakeregfile_64x64`` are 24 nm M4 shapes on a 48 nm
lattice counted from the macro's origin. The banks sat flush with the core
edges on the row grid, which put the south pins 12 nm and the north pins
16 nm off the M4 tracks (48 nm pitch, 12 nm offset). The floorplan now moves
each bank inward by less than one track pitch (36 nm south, 14 nm north), so
that every pin lies on a track, and the floorplan check accepts a bank within
one M4 pitch of its core edge.

Global routing, before and after the move, had no overflow:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              162790         94094           57.80%             0 /  0 /  0
   M3              233033        125186           53.72%             0 /  0 /  0
   M4              180832         77086           42.63%             0 /  0 /  0
   M5              182955         51501           28.15%             0 /  0 /  0
   M6              125490         36199           28.85%             0 /  0 /  0

Decaps in the fill
------------------

The second detailed route, with the pins on their tracks, ran its first pass
for 28 minutes on eight threads and left 13,894 violations::

       Completing 100% with 11606 violations.
       elapsed time = 00:27:39, memory = 9120.30 (MB).
   [INFO DRT-0199]   Number of violations = 13894.

The fill then held about 29,900 cells, most of them decaps, whose M1
obstructions stand beside every cell's M1 pins. The run was stopped, and the
fill now uses the plain fillers only, which draw the rails and the implants
and no other metal.

Third run and what is open
--------------------------

With plain fillers the stage reached detailed routing again after the same
global routing (no overflow, 43.9% of the resources used). Against global
route parasitics, after repair, the worst setup slack at SS was +1.5 ps and
the worst hold slack +21.3 ps at SS and +10.4 ps at FF, at 58.8%
utilization and 22,060 cells.

=============================  ==================  ==================
global route, after repair     slow (SS)           fast (FF)
=============================  ==================  ==================
worst setup slack              +1.5 ps             +213.2 ps
worst hold slack               +21.3 ps            +10.4 ps
register clock arrival, mean   255.8 ps            146.6 ps
register clock arrival, range  215.7 to 272.7 ps   120.7 to 159.5 ps
=============================  ==================  ==================

The first pass of this run's detailed routing took 28 minutes and left about
as many violations as before, so the plain fillers were not the cause::

   [INFO DRT-0199]   Number of violations = 13121.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   EOL                  0    740      0    260      0    130      0     17      0      0
   Metal Spacing       48    350      0    913      0    317      0    104      0      4
   Short                0   1270     54    462     10    287     21    116      2     29
   eolKeepOut           0   4098      0    837      0    636      0     75      0      0

The run was ended after that pass, so no routed database, GDS or final router
violation count exists, and the sign-off of the layout, timing and deck checks
was not run. The function checks (lock, design, bench, coverage, mutants) were
run on the same RTL and passed. Most violations are M2 end-of-line keep-outs
and shorts. The next run should keep cells out of the pin channels between
the banks, where the placer put the port buffers of the core inputs beside the
macro pins, and raise the global routing adjustment on M2, so that global
routing leaves the M2 tracks that pin access needs and the congestion shows
before detailed routing.
