checker_partition: routing
==========================

Routing starts from the clock tree database. Global routing on M2 to M6
stops the stage on any overflow, so that the congestion is read before
detailed routing starts. The first three runs below used a 25% adjustment on
every layer; the fourth keeps back 50% of M2 and 30% of M3. Setup and hold are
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

Fourth run: M2 kept for pin access, fill after routing
------------------------------------------------------

The first pass's violations were mostly on M2 (4,098 end-of-line keep-outs
and 1,270 shorts of 13,121), where global routing had used 57.8% of the
tracks left after a flat 25% adjustment, and M2 carries every cell pin's
access. The fourth run keeps back half of M2 and 30% of M3 in global routing
(``flow/partition/global_route.tcl``), runs ``pin_access`` before it, and
places the fillers after detailed routing, which now writes the routed
database (``6_2_route.odb``) before any fill. Global routing moved the longer wires up:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              109086         70520           64.65%             0 /  0 /  0
   M3              216516        126998           58.66%             0 /  0 /  0
   M4              182412         94270           51.68%             0 /  0 /  0
   M5              184450         66131           35.85%             0 /  0 /  0
   M6              126558         45435           35.90%             0 /  0 /  0

After repair against the global routes the worst setup slack at SS was
-11.3 ps (the load match, ``u_address_array.load_address`` to
``stage_youngest``), hold +27.9 ps at SS and +10.0 ps at FF, 22,199 cells
at 59.0%.

Detailed routing on eight threads converged to no violation in nine passes
and 2 h 12 min (pin access 2 minutes):

=====  ==================  ==========  ==========
pass   kind                violations  time
=====  ==================  ==========  ==========
0      optimization        11,150      20:46
1      optimization        2,556       31:57
2      optimization        2,113       30:32
3      optimization        61          17:28
4      guides tiles        13          5:18
5      guides tiles        12          2:27
6      guides tiles        12          1:41
7      stubborn tiles      1           21:21
8      guides tiles        1           0:06
9      stubborn tiles      0           0:45
=====  ==================  ==========  ==========

Against extracted parasitics, the routed database (before the timing ECO)
has a worst setup slack of -19.0 ps at SS (TNS -280.8 ps, the same load
match path) and a worst hold slack of +27.0 ps at SS and +1.0 ps at FF. This database, filled, is the one that
the partition's sign-off run judged (the run table and ``runs.rst``).

Timing ECO
----------

The ECO stage (``flow/eco.tcl`` with ``flow/partition/eco.tcl``) reads the
routed database with parasitics extracted in a session of its own, repairs
slew, setup (margin 2 ps) and hold (margin 10 ps, and 50 ps more on the core
inputs for the top), legalizes the new and resized cells around locked ones,
removes the wires of the nets they touch, and routes again. Its repair on the
extracted parasitics:

::

   eco before: slow setup -19.0 ps (tns -280.8), hold -29.6 ps (tns -1984.1)
   eco before: fast setup 220.7 ps (tns 0.0), hold -32.7 ps (tns -4286.3)
   setup repair: worst slack +2.05 ps, 52 cells resized and 12 pin swaps
   hold repair: 713 hold buffers, worst slack +10.0 ps

(the hold figures before repair count the core inputs' tighter budget).
Three attempts at its routing:

- The first extracted the parasitics in the same session. Its router then
  reported 480,673 violations at half of the first pass: extraction drops the
  router's patches from the wires it reads. Extraction now runs in a session
  of its own (``flow/extract.tcl``).
- The second stopped 17 minutes into its first pass with DRT-1231, no access
  point for the scan enable pin of ``fingerprint_epoch``, an untouched flop
  beside new hold buffers. The nets of every cell within a micron of a new or
  moved cell in its row are now routed again too (761 cells changed, 844
  beside them, 2,036 wires removed).
- The third reached 70% of its first pass (3,834 violations) after about 17
  minutes, and was stopped: its first three passes would have taken about as
  long as the first full route's (1 h 23 min), which did not fit the time
  left before the sign-off runs. No ECO database exists yet, so sign-off judged
  the route stage's database.

Second pass
-----------

The second pass ran the partition from synthesis with the flow of commit 4a43ee6 on the RTL of a8a5c2e, with
the first pass's failed sign-off items as its list of changes:

- Synthesis keeps every register in its own flop (the RTL proof lacked partners for registers that opt_merge
  had folded): 16,833 cells and 3,990 flops, 3,561 um2.
- The window buffer macros get M5 straps at 1.08 um. Each draws about 8 mW, and its M4 supply bars met only one
  or two of the core's M5 straps, which dropped 10.8 mV (1.54%) at the macro against 3 mV elsewhere.
- Gated leaves of the tree wider than 50 um are split, the far half on a copy of the leaf buffer (14 leaves):
  the first pass's 70 ps clock-pin slew at TT was on a 69 um leaf behind an address array clock gate.
- The core inputs' tighter hold budget for the top is repaired from the tree on, and global routing repairs
  setup with 15 ps of margin and slew with 10%.

=============================  ==========  ==========  ===========  ==========
stage                          setup SS    hold SS     hold FF      tree max
=============================  ==========  ==========  ===========  ==========
tree, repaired                 +10.2 ps    +23.8 ps    +15.0 ps     261.5 ps
global route, repaired         +9.3 ps     +22.7 ps    -11.1 ps     293.6 ps
detailed route, extracted      -4.4 ps     +27.2 ps    -6.4 ps      281.2 ps
=============================  ==========  ==========  ===========  ==========

The hold figure on the global routes counts the core inputs' tighter budget; the routed one does not. The first
pass stood at -11.3 ps after global routing and -19.0 ps after detailed routing.

Detailed routing on eight threads converged to no violation in 2 h 10 min:

=====  ==========================  ==========  ==========
pass   kind                        violations  time
=====  ==========================  ==========  ==========
0      optimization                11,109      24:49
1      optimization                2,352       39:11
2      optimization                2,184       31:43
3      optimization                76          15:30
4-19   guides and stubborn tiles   13 to 0     15:00
=====  ==========================  ==========  ==========

The ECO on the routed database:

::

   eco before: slow setup -4.4 ps (tns -5.2), hold 25.1 ps (tns 0.0)
   eco before: fast setup 216.6 ps (tns 0.0), hold -6.8 ps (tns -6.8)
   eco: 23 cells new, moved or resized, 66 beside them, 254 nets changed, 234 wires removed

Its router stopped in its first pass with DRT-1231, no access point on the scan enable of
``u_address_array.entry_address[371]``, a flop that the repair had not touched. A second attempt also removed
the wires of all 394 cells within 3 um of a changed cell, in its own and the adjacent rows (879 more wires), and
stopped on the same pin. Removing the neighbours' wires did not cure it, and the cause is open. The final database of this pass is the
route stage's, and its views were written from it.
