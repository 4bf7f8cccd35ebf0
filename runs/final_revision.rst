Final revision closure
======================

The final revision's partition missed sign-off in the second release run (setup -39.9 ps at SS in the address
array's load match after 149 threshold swaps, 6 slew pins, worst 803.3 ps, and 2 clock-pin slews of
114.7 ps at TT). Three attempts at it are allowed, each a change at the cause read from the run before,
judged at global route and then routed. This record holds them.

Reference: the previous flow on this machine
--------------------------------------------

The final partition was built again through global route with the flow of commit b11c7d2, in a clone of its
own, beside the base partition. Its global route, read with the constraints of sign-off::

   setup worst slow     -33.8 ps     (flow's summary, core inputs at the repair's tighter budget)
   slow setup -29.7                  (constraints of sign-off)
   _21879_/B1                            320.00  335.16  -15.16 (VIOLATED)
   HB4xp67_ASAP7_75t_R 1424 hold buffers; by the pin they delay: SI 802, logic 498, D 171
   Total           813870        436961           53.69%             0 /  0 /  0

The worst path ran from ``store_data[51]`` through the store ECC encoder into the bank's ``wdata_in[9]``, and
two of the kit's hold buffers sat on it. One of them drove 7.9 fF::

   1    7.9  191.6  204.4 1186.5 ^ hold6755/Y (HB4xp67_ASAP7_75t_R)
              143.8    3.0 1189.5 ^ u_window_buffer.u_bank_a_side.u_macro/wdata_in[9] (fakeregfile_64x64)

The hold buffers have an xp67 output stage, so on a net of a few fF each takes about 200 ps and its slew nears
the limit. The slew pin ``_21879_/B1`` sat on a BUFx2 that drives 32.7 fF of wire to two gates 45 um apart,
which the slew repair before hold repair had not seen.

Of the 4,126 chain links that placement had stitched by location, 2,826 joined flops of two different clock
leaves, and the shift paths took 802 of the hold buffers. The leaves' arrivals spread over 216 to 288 ps at
SS on the global routes.

At global route the load match read +4.6 ps at SS (``stage_youngest[0]``). The second release run's routed
extraction read it at -123.8 ps before the ECO. Its launching register, ``load_address``, drives all 64
entries' comparators across the array, so its nets are the longest on the path and the first to detour.

The memories' clock pins read the highest clock slew on the global routes, 49 to 53 ps at TT, each pair of
pins on one BUFx8 leaf. The two clock-pin slews of the second release run (114.7 ps at TT, two pins with the
same figure) fit one memory's ``rclk`` and ``wclk`` once the crowded pin channel lengthens that net. The
netlist's clock gates all have a tree: each of the 101 gates drives its own buffer tree.

First attempt
-------------

Changes (commit ad77a5a), each switched on for the final partition only:

- Eight copies of the load address register, one for each group of eight entries, loaded in every cycle on
  the free-running clock (``eco/final_rtl_load_address.patch``, review row R27). A first form with the
  copies behind one clock gate put 296 flops on one gated branch, clocked 56 ps before the input ports'
  reference register at SS and 16 ps after it at FF, and raised the mean arrival from 240 to 271 ps. It was
  not routed.
- Chains stitched again after the tree in clock-leaf order (``flow/scan_restitch.tcl``).
- At the tree stage, every hold buffer whose net spans more than 10 um gets a BUFx2 driver beside it, and hold
  is repaired again.
- At global route, slew and hold are repaired once more after the hold repair.
- BUFx12f leaves for the memories' clock pins.

The bench and coverage pass on the patched RTL (``signoff run signoff/checker_partition_final.toml --only
bench,coverage``: bench 15 of 15, coverage 3 of 3, store rate 0.9885).

At the tree stage::

   scan_restitch: 4385 flops in 8 chains, 910 links between two leaves, 2 buffers left without a load removed
   clock slow  mean  240.3 min  208.0 max  260.6 ps, 4385 registers

At global route:

.. list-table::
   :header-rows: 1

   * - Figure
     - Previous flow
     - First attempt
   * - setup at SS, constraints of sign-off
     - -29.7 ps (bank write data)
     - +24.9 ps (load match, ``stage_youngest[6]``)
   * - hold at FF, constraints of sign-off
     - +10.0 ps
     - +10.1 ps
   * - slew pins
     - 1 (335.2 ps)
     - 0
   * - hold buffers (SI, logic, D)
     - 802, 498, 171
     - 206, 459, 183
   * - cross-leaf chain links
     - 2,826 of 4,126
     - 910 of 4,385
   * - routing usage, overflow
     - 53.69%, 0
     - 53.95%, 0
   * - cell density, address array band (x 20 to 100 um, y 30 to 60 um)
     - 55.2%
     - 56.9%
   * - cells, utilization
     - 22,835, 61.8%
     - 22,587, 62.2%

The load match gains 20 ps at global route, and the hold buffers on shift paths fall to a quarter. The copies
add 259 flops, and their 296 input nets take back the routing that the hold buffers gave up, so the band's
cell density rises. The band was given no density screen in this attempt.

Routed (detailed route 6,799 s on four threads, 0 violations; ECO 369 s, 41 threshold swaps, swap-only)::

   6_route: 0 router violations
   setup worst slow      -8.0 ps     (route stage's extraction, one endpoint, u_drain_unit.stage_address[22])
   6_eco: APPLIED IN PART: 41 threshold swaps applied; the repair that routes was not run (ECO_FULL=0)

Global route against the routed extraction, the worst paths at SS, read by the same timing script on both
databases:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Global route
     - Routed, before the ECO
   * - ``u_address_array.stage_youngest[6]`` (load match)
     - +24.9 ps
     - +8.9 ps
   * - ``u_address_array.stage_youngest[10]``
     - +26.9 ps
     - +13.4 ps
   * - ``u_drain_unit.stage_address[22]``
     - +29.3 ps
     - -8.0 ps

The load match now loses 16 ps between the global routes and the extraction, where the second release run's
lost about 128 ps. The drain unit's read address path loses 37 ps, 25 ps of it in the wires of its last four
gates and the rest in its capture clock.

Sign-off of the first attempt
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/checker_partition_final.toml`` on the routed database (not a release run; the base
partition's final database of this machine's build of commit b11c7d2 stood as the [frozen] start)::

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   FAIL  clocks       8 of 10 items passed
           fail port_skew/func/SS/clk: 0.048696 ns (at most 0.04685), u_address_array.g_load[7].address[24]$_DFF_P_/CLK at 0.2916, mean 0.2429; 14 of 811 port registers over
           fail port_skew/func/TT/clk: 0.047477 ns (at most 0.04685), u_address_array.g_load[7].address[24]$_DFF_P_/CLK at 0.2246, mean 0.1771; 14 of 811 port registers over
   FAIL  record       12 of 15 items passed
           fail setup_slack_ns: 0.011451, recorded as -0.039874 (within 0.0187)
   figures: ... setup_slack_ns=0.011451 hold_slack_ns=0.007163 ...
   SIGNOFF FAIL checker_partition_final (not signed off): 27 passed; failed: clocks, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Second release run
     - First attempt
   * - setup at SS
     - -39.9 ps (49 endpoints), after 149 swaps
     - +11.5 ps, after 41 swaps
   * - hold at FF
     - passed
     - +7.2 ps
   * - slew pins (320 ps)
     - 6, worst 803.3 ps
     - 0
   * - clock-pin slews (60 ps)
     - 2, 114.7 ps at TT
     - 0
   * - port register clock skew (46.85 ps)
     - passed
     - 48.7 ps at SS, 47.5 ps at TT (14 of 811 port registers)

Every check but two passes, the bench, coverage, mutants, both proofs, DRC, LVS and IR drop among them. The
record check compares the figures with those recorded in ``runs/signoff.csv``, which are still the second
release run's, and passes once a release run records the new ones. The one miss of the design is new: the
load address copies are port registers, since ``core_load_address`` feeds them directly, and sign-off holds
every port register to 5% of the period from their mean arrival. The copies spread over the array, and the
latest of them sit on leaves 48.7 ps after the mean. The next attempt keeps the copies' clock near the port
registers' mean at the tree stage.

The final top of the first attempt
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make final-top-gds`` on the base top of this machine's build of commit b11c7d2 (its routed database and
ECO, the same flow as the ninth release run), against the first attempt's partition views (ECO 287 s), then
``signoff run signoff/fingerprint_checker_final.toml``::

   FAIL  slack        39 of 42 items passed
           fail setup/func/SS: -0.030197 ns (at least 0), scan_in[2] to u_partition0/scan_in[2]; 27 of 9298 endpoints miss, by 0.1255 ns in all
           fail hold/func/FF: -0.009146 ns (at least 0), core0_load_address[30] to u_partition0/core_load_address[30]; 5 of 9296 endpoints miss, by 0.02168 ns in all
   PASS  frozen       4 of 4 items passed
   PASS  electrical   13 of 13 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed, 1685 s
   FAIL  levels       0 of 1 items passed
           fail checker_partition: build/signoff/checker_partition_final/report.json says FAIL
   FAIL  record       13 of 16 items passed
           fail power_mw: 232.82, recorded as 72.24 (within 1.44)
   SIGNOFF FAIL fingerprint_checker_final (not signed off): 27 passed; failed: slack, levels, record

The recorded figures are the second release run's. Its 72.24 mW for the final top stands against 229.5 mW for
the base top in the ninth run, so the new 232.8 mW is the base's figure plus the final partitions' logic, and
the old record is the outlier. The pending row of ``checker_partition_final`` stood in ``signoff/pending``
during this full run of the final top's configuration and of the base partition's clocks check, and neither
judged it: a row is keyed by the configuration file's name.

The frozen check passes: the final partition's views now differ from the base's, so the final top's ECO
changes its layout. The setup miss is the partition view's setup requirement at ``scan_in[2]``, 65 ps,
against a top path that is the base's. The restitched chains' first links are the likely cause and were not
read. The hold miss is on the load address inputs of partition 0, whose hold repair inside the partition
stopped 24 ps short of the repair's margin at global route (RSZ-0064), the margin that the top's flat timing
needs. Both are the second attempt's work, with the port register skew: keep each chain's first flop next to
its scan input, and keep the copies near the port registers' mean clock arrival, which also widens their
window between setup and hold.

Second attempt
--------------

The first attempt's final partition was built again through global route with the flow of commit 8a84fe2 in
a clone of its own on this machine. Its tree stage gave the same figures as in the first attempt (4,385 flops
restitched, 910 links between two leaves, clock mean 240.3 ps at SS), and its databases were read for the
causes below.

The shift path from ``scan_in[2]`` into its chain's first flop ran through two kit hold buffers, read at SS on
the tree stage's database with the constraints of sign-off::

   765.9 v scan_in[2] (in)
   104.2  870.1 v hold4501/Y (HB4xp67_ASAP7_75t_R)
    30.4  900.5 v input3849/Y (BUFx2_ASAP7_75t_L)
   111.6 1012.1 v hold4502/Y (HB4xp67_ASAP7_75t_R)
          1012.2 v u_fingerprint_unit.crc_state[7]$_SDFFE_PN1P_/SI (SDFHx1_ASAP7_75t_R)

The flop is a few microns from the pin (the buffers drive 0.6 to 1.5 fF), so the chain's order is not the
cause. At FF, against the repair's budget, the path held by 36.5 ps with both buffers, 21.5 ps more than the
repair's 15 ps margin. Each HB4xp67 takes 34 to 41 ps at FF and 104 to 112 ps at SS, so the repair overshoots
by most of one buffer, and at SS the two cost 216 ps, which the partition's view gives the top as 65 ps of
setup at ``scan_in[2]``. Eleven kit hold buffers sat on the eight scan inputs.

The load address copies' hold from ``core_load_address`` stopped short at both stages (RSZ-0064): the kit's
hold buffers cannot drive a copy's input net, which reaches eight flops of its group, and the repair with them
resized 7 cells and inserted none.

On the global routes, two leaves that clock only copies of group 7 (``clkbuf_leaf_56`` and ``_57``, at
x = 72 um, y = 25 to 30 um) arrived 46 ps after the mean of all registers at SS, against 14 ps at the tree
stage. Their parent ``clkbuf_4_12_0`` drives 25 fF over the array and took 60 ps, and each leaf another 69 ps.
These are the 14 port registers that sign-off found over the skew limit after routing (48.7 ps).

Changes (commit 4059d2b), for the final partition only:

- At the tree stage, after hold repair, the kit hold buffers on each scan input's path to its first flop are
  removed, and that flop's scan input takes BUFx2 cells one at a time until its hold at FF has the repair's
  15 ps margin (``flow/partition/cts.tcl``).

A second change was tried and left out. At global route it hung every leaf of copies that arrived more than
25 ps after the mean one level higher in the tree. On the first attempt's database it chose the four leaves of
groups 6 and 7 (27.0 to 46.2 ps after the mean), but the repair that followed stopped with EST-0104
(inconsistent parasitics state) whether the pins were moved in odb or through the timer. With the first change
in place no leaf of copies read more than 25 ps after the mean at global route, so it was not needed for this
attempt.

At the tree stage of the trial::

   cts: 11 kit hold buffers removed from 8 scan inputs, 25 BUFx2 added

   765.5 v scan_in[2] (in)
    26.5  792.0 v input3849/Y (BUFx2_ASAP7_75t_L)
   ...    five BUFx2_ASAP7_75t_R, 28.4 to 30.0 ps each
          936.1 v u_fingerprint_unit.crc_state[7]$_SDFFE_PN1P_/SI (SDFHx1_ASAP7_75t_R)

The path from the pin to the flop falls from 246.3 to 170.6 ps at SS, and the slack inside the partition from
102.7 to 189.1 ps. The removal leaves every other hold buffer as it was. The flow's figures at global route
(the repair's constraints, tighter than sign-off's on the core inputs by 25 ps of setup and 50 ps of hold):

.. list-table::
   :header-rows: 1

   * - Figure
     - First attempt, rebuilt
     - Second attempt, trial
   * - setup at SS
     - -8.5 ps (``core_store_data[18]``)
     - -20.0 ps (``core_load_address[8]`` into a copy)
   * - hold at FF
     - -15.5 ps (``core_load_address[30]`` into a copy)
     - -0.5 ps (the same)
   * - routing usage, overflow
     - 53.95%, 0
     - 53.41%, 0
   * - cells, utilization
     - 22,587, 62.2%
     - 22,581, 62.1%
   * - load address copies' clock at SS, latest after the mean, read on the global routes again
     - 47.4 ps (group 7)
     - 33.5 ps (group 7)

Under sign-off's budgets the setup figure reads +5.0 ps and the hold figure +49.5 ps. The change was not aimed
at the copies' hold. The placement and the global routes moved with the 25 new cells, and the leaves that the
first attempt's routes delayed are not delayed here, which is the likely reason; it was not traced further.
The release run below builds this commit from a clean checkout and routes it.

Routed, in the release 1.0 run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release 1.0 run (``runs/release_run.rst``) built this commit from a clean checkout. Its final partition's
tree stage and global route gave the trial's figures to the digit (the same 22,581 cells, -20.0 ps and
-0.5 ps). Detailed route 7,312 s on four threads (0 violations), ECO 417 s with 15 threshold swaps (swap-only,
``ECO_FULL=0``). ``signoff run signoff/checker_partition_final.toml --record``::

   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 11 pins over; worst _23579_/A1 0.3545 ns (at most 0.32), _23627_/A1 0.3528 ns (at most 0.32)
           fail slew/func/TT: 10 pins over; ...
           fail slew/func/FF: 11 pins over; worst _23579_/A1 0.3571 ns (at most 0.32), ...
   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   SIGNOFF FAIL checker_partition_final (not signed off): 27 passed; failed: electrical

.. list-table::
   :header-rows: 1

   * - Figure
     - First attempt
     - Second attempt (release 1.0 run)
   * - setup at SS
     - +11.5 ps
     - +10.9 ps
   * - hold at FF
     - +7.2 ps
     - +11.9 ps
   * - port register clock skew at SS (46.85 ps)
     - 48.7 ps, 14 of 811 over
     - 39.7 ps, none over (the latest copy now 28.8 ps at FF)
   * - slew pins (320 ps)
     - 0
     - 11 at SS, worst 354.5 ps, all on one net
   * - cells, utilization at sign-off
     - 22,587, 62.19%
     - 22,581, 62.09%

Every slew pin is a load of ``net3419``: ``place3419`` (BUFx6f, SLVT) repeats ``issue_select[8]`` to 32
inputs of the drain unit's read select, OA222 and OA22 cells spread from x = 29 to 73 um in the address
array's band, with 30.2 fF of wire. Its output slew is 42 ps, and the far loads see up to 354 ps after the
wire. The flow's own extraction reads these pins under 320 ps: the ECO's plan lists 13 pins over 304 ps and
no swap can help them, and a repair that routes would have to split the net, which the release run's
swap-only ECO does not do.

The final top of the same run, against these views, misses setup by 5.8 ps at SS on partition 0's core store
address inputs (18 endpoints) and hold by 1.3 ps at FF on partition 0's release request outputs into the
top's north channel registers (5 endpoints); the first attempt's misses on the scan inputs (-30.2 ps) and
the load address inputs (-9.1 ps) are gone. Its frozen check stops because the final top's own layout equals
the base top's (``runs/release_run.rst``).

After two attempts the misses stand in ``signoff/pending`` under the final configurations' names. The third
attempt has to split ``net3419`` before routing or give the ECO's repair that routes sign-off's view of that
net (``runs/eco_reroute.rst``), and take back the few picoseconds at partition 0's core inputs and outputs.

Third attempt
-------------

The third attempt changes only the final partition's ECO (commit c7e02c1), so that the routed database of the
release 1.0 run stands as it is. It was judged on a copy of that run's build (the stages up to detailed route
skipped as unchanged, their outputs the release run's), not in a release run.

Cause of the slew pins, read again. Timed with the routed database's own extraction (``6_final.spef``, the flow's
``extract_parasitics``) instead of sign-off's, the release 1.0 run's final partition reads the same 354.47 ps at
``_23579_/A1``: the flow's extraction and sign-off's agree on this net, and the sentence of the second attempt that
the flow read these pins under 320 ps was wrong. The ECO's plan listed them (13 pins over 304 ps) and could not
swap the driver faster. The repair that routes missed them because ``repair_design`` estimates each net's wire
from its pins' places and does not read the extracted wire, which climbs through the address array's band.

Cause of the top's hold miss. Alone, the partition's ``release_request[16]`` keeps 40.6 ps of hold at FF against its
0 ps budget; the final top's flat timing read it at -1.3 ps into the north channel register, so the frozen top's
tree, which the base revision set, clocks partition 0 about 42 ps early against that register. The top's core
store address setup miss (-5.8 ps) has the same shape: alone, ``core_store_address[26]`` keeps 36.4 ps against its
530 ps budget, and the path runs through two kit hold buffers (107 and 118 ps at SS) that the tree stage's core
input hold budget asked for.

Changes (commit c7e02c1), for the final partition only:

- the repair that routes (``ECO_FULL``) runs for the final partition (``checker_partition_final.eco_full``), and
  first splits each net that the extracted wires take over 95% of the slew limit: the half of its loads furthest
  from the driver goes to a new BUFx4f at their centre, where their setup keeps 50 ps;
- its swap plan gives the release requests 45 ps more hold (``ECO_PORT_MARGINS``), so that the cells on their
  paths take slower flavors where setup keeps 25 ps (the outputs keep about 200 ps); the repair that routes keeps
  the budget, so no hold buffer is added for them.

A first form of the margins also asked the core inputs for 50 ps of setup inside their budget and freed the hold
buffers' flavors to the swaps. Its plan gained 6.1 ps at ``core_store_address[26]`` (36.4 to 42.5 ps) and took
12 ps from the load address copies (30.7 to 18.7 ps at ``g_load[0].address[21]``), so it was stopped before
routing and left out; the core store address setup at the top stays open.

The ECO on the copy (1,467 s)::

   eco: 161 threshold swaps planned (149 of them the release requests' hold swaps, +3.6 ps at their worst)
   eco: 1 nets with a pin over 304 ps on the extracted wires
   eco: net3419 split, 16 of 32 loads to eco_split_1 at (65.1, 42.1) um
   eco: 6 cells new, moved or resized, 12 nets changed, 6 wires removed
   eco: route took 897 s; ... 6 stubborn tiles 0 in 95 s
   eco: route clean, 40 nets routed, no violation

``signoff run signoff/checker_partition_final.toml`` on that copy, with the slew row removed from
``signoff/pending``::

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  clocks       10 of 10 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  frozen       4 of 4 items passed
   figures: ... cell_area_um2=3748.1 ... setup_slack_ns=0.010728 hold_slack_ns=0.011879
   SIGNOFF PASS checker_partition_final: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Its views stage then stopped: the timing model writer put most release request outputs' arcs of the fast view on
a second load template (``template_2``), and the views' output arc shift read ``template_1`` only. The shift now
reads any load template (commit d085a6e, with a ``test-view-lib`` case that the previous code fails).

The final top against these views, on the same copy (its ECO swap-only, 11 threshold swaps, ``ECO_FULL=0``), with
``signoff run signoff/fingerprint_checker_final.toml --only slack,frozen,levels,electrical,clocks``::

   OPEN  frozen       0 of 1 items passed
           error run: frozen.start is the final layout itself [open: tool: ...]
   OPEN  slack        39 of 42 items passed
           fail setup/func/SS: -0.005762 ns (at least 0), core0_store_address[26] to u_partition0/core_store_address[26]; 18 of 9298 endpoints miss
           fail hold/func/FF: -0.000779 ns (at least 0), core0_load_address[30] to u_partition0/core_load_address[30]; 1 of 9296 endpoints miss
           fail hold/shift/FF: -0.000779 ns (at least 0), core0_load_address[30] to u_partition0/core_load_address[30]; 1 of 9296 endpoints miss
   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 2 pins over; worst g_release[1].u_queue.input_request[5]$_DFF_P_/D 0.323 ns (at most 0.32), g_release[1].u_queue.input_request[6]$_DFF_P_/D 0.3206 ns (at most 0.32)
   PASS  clocks       16 of 16 items passed
   FAIL  levels       1 of 2 items passed
           fail pending/*: nothing fails under the pending row fingerprint_checker_final:levels: remove the row

The release requests' hold miss is gone (the hold check's worst endpoint is now elsewhere), and partition 0's
``core_load_address[30]`` misses hold by 0.8 ps at one endpoint; it was not traced. The setup miss is unchanged,
as this attempt did not act on it. The levels check passes now that the partition's sign-off passes. The two slew
pins are new: ``center_release_request[133]`` runs from partition 1's ``release_request`` output straight to the
top's queue register, and the hold swaps had moved the partition's output buffers (``BUFx2``) to the slower
flavor, which drives the top's wire weaker. The swaps now keep the cells that drive the partition's output
ports at their flavor (``eco_hold_swaps_keep_port_drivers``, set with the port margins), so that only the cells
ahead of them take the release requests' hold.

The ECO with that change (commit 104ad13), run again on the same copy: 88 threshold swaps (76 of them the
release requests' hold swaps, +1.3 ps at their worst), ``net3419`` split as before, 40 nets routed clean, ECO
1,569 s. ``signoff run signoff/checker_partition_final.toml --only slack,electrical,clocks`` passed all three
(setup +10.7 ps, hold +11.9 ps), and the final top against the new views, ``--only slack,electrical``::

   PASS  electrical   13 of 13 items passed
   OPEN  slack        39 of 42 items passed
           fail setup/func/SS: -0.005762 ns (at least 0), core0_store_address[26] to u_partition0/core_store_address[26]; 18 of 9298 endpoints miss
           fail hold/func/FF: -0.000779 ns (at least 0), core0_load_address[30] to u_partition0/core_load_address[30]; 1 of 9296 endpoints miss
           fail hold/shift/FF: -0.000779 ns (at least 0), core0_load_address[30] to u_partition0/core_load_address[30]; 1 of 9296 endpoints miss

The top's slew passes again and the release requests' hold holds. After three attempts the final top's setup
(-5.8 ps) and hold (-0.8 ps) misses stay in ``signoff/pending``, with the frozen check's ``tool:`` row. The
figures here come from copies of the release 1.0 run's build. The release 1.1 run (commit a2ab275,
``runs/release_run.rst``) then built both revisions from a clean checkout with these changes and read the same
figures: the final partition SIGNOFF PASS (setup +10.7 ps, hold +11.9 ps), the final top open on the same setup
(-5.8 ps) and hold (-0.8 ps) misses and the frozen check.

Trace of the final top's hold miss at ``core_load_address[30]``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Read after the third attempt, on the same copy (sign-off's ``func/FF/hold.rpt`` of the final top, the partitions'
fast views, and both revisions' routed partitions timed alone at FF on their own extraction with the partition's
constraints). At the top the path is the port, its band buffer and the partition pin; the partition's fast view
asks 83.3 ps of hold at that pin::

   0.3252 v input external delay            (the staging register's clock, the port's reference)
   0.3346 v u_partition0/core_load_address[30] (checker_partition)     after band_core0_load_address_30 (BUFx3 SLVT)
   0.2441 ^ u_partition0/clk (checker_partition)
   0.0833   library hold time
  -0.0008   slack (VIOLATED)

The base partition's fast view asks 67.6 ps at the same pin, and the base top keeps +15.1 ps there. Inside the
partitions::

   base   core_load_address[30] -> 6 BUFx2 -> u_address_array.load_address[30]              D at 226.6, CLK 152.3 ps, slack 66.0 ps
   final  core_load_address[30] -> BUFx2, BUFx3, hold6070 (BUFx3, 43.0 fF, 85.9 ps slew)
            -> u_address_array.g_load[0].address[30] (one of the eight load address copies)  D at 211.8, CLK 162.0 ps, slack 47.7 ps

In the final revision the pin drives the eight copies of the registered load address, which sit with their
groups of entries, through one buffer on a 43 fF net; their clock arrives 10 ps later than the base's single
register and the data 15 ps earlier, so the view's hold time at the pin grows by 16 ps. At the top the data
reaches the pin 90.5 ps after the partition's clock pin, against the 91.3 ps that the hold time and the 8 ps
hold uncertainty ask. The partition's hold repair of its core inputs (``flow/partition/core_hold.tcl``) held
this pin to its own budget, which the top's arrival here falls short of by 0.8 ps. The flow's own reading of the final top at its ECO is +0.8 ps at FF,
where sign-off reads -0.8 ps; the threshold swaps found no cell on the path with setup to spare.

Attempt on the release 1.3 layout
---------------------------------

In the release 1.2 run the final top missed setup by 17.6 ps on 28 core input endpoints. Timed alone with
the partition's own repair constraints, the routed final partition of that run left 7.7 ps on
``core0_store_data[42]`` against the core inputs' 555 ps input budget, behind two ``HB4xp67`` (112 and 121 ps
at SS) that hold repair had placed in front of its input buffer. The base partition, whose hold repair uses
``BUFx2`` chains, left 37.2 ps on its worst core input, and its top met setup with 11.0 ps. The top's own
path to a core pin therefore costs about 25 ps more than the 555 ps budget allows for.

Changes of commits f5cbe12 and 482e6e9:

- the core inputs' repair budget went from 555 to 600 ps (``flow/partition/core_hold.tcl``), for both
  revisions;
- at the final partition's tree stage the kit hold buffers on the core inputs were removed, as on the scan
  inputs, and hold was repaired again with the kit hold buffers barred. A first form inserted ``BUFx2`` cells
  at each input's register until hold had 15 ps, and left setup at -68.3 ps and hold at -50.8 ps at the tree
  stage (1,357 buffers, the load address copies skipped), so it was replaced before the route.

At the tree stage the final partition then read +2.6 ps of setup and -46.0 ps of hold at FF against its
repair constraints, the misses all on the load address copies. The global route's repair, which allows the
kit hold buffers again, put them back on the core inputs (two ``HB4xp67`` on ``core_store_data[60]``)::

   6_global_route: setup worst slow     -26.7 ps
   6_global_route: hold worst  fast     -24.9 ps

After the route and the ECO the partition left -6.4 ps on ``core_load_address[31]`` and -5.1 ps on
``core_store_mask[0]`` against the 555 ps budget, and 17.1 ps on the next input. Its tree reached 302 ps at
the slowest load address copy against a mean of 245 ps at SS (284 ps in release 1.2), so the partition now
fails sign-off's port register skew and clock slew. Against release 1.2:

=========================================  ===============  ===============
final revision                             release 1.2      release 1.3
=========================================  ===============  ===============
partition sign-off                         PASS             FAIL: clocks
partition setup at SS / hold at FF (ps)    +10.7 / +11.9    +18.6 / +5.8
top setup at SS (ps)                       -17.6 (28)       -32.6 (9)
top hold at FF (ps)                        +2.2             -22.7 (14)
=========================================  ===============  ===============

The attempt made the final revision worse. The core inputs need hold delay against a hold budget 30 ps
inside their constraints and setup room against the top's port path, and the kit hold buffers and ``BUFx2``
chains both take about twice their FF delay at SS, so the repair trades one against the other, in the
partition or at the top. The base partition fits both with the same budgets, which points at the final
partition's clock arrivals at these registers (the load address copies across the address array) rather
than at the cells. Not tried: a useful-skew adjustment of the load address copies' leaves, and the tree
stage's repair with the 555 ps budget and the kit hold buffers kept off the core inputs at global route too.

Attempt on the release 1.4 layout
---------------------------------

The release 1.3 run's attempt left the final revision worse on every figure (the section above). Its cause
was read again on that run's final partition at the tree stage (``5_cts.odb``, timed with the partition's
repair constraints on placement estimates) and on the release 1.2 run's routed final partition (its
``6_2_route`` and ``6_final`` databases on their own extraction, with the final partition's budgets of 555 ps
for setup and -30 ps for hold at the core inputs):

- At the release 1.3 tree stage, hold at FF was -48.2 ps at ``u_address_array.g_load[7].address[4]``, a load
  address copy on a leaf of the register tree, which is reached through five ``BUFx12f`` delay buffers and
  four levels with long wires. Its clock arrives at 183.8 ps at FF, 47 ps after the registers' mean of 136.4
  ps, while the copy ``g_load[0].address[4]`` arrives at 220.3 ps at SS, under the mean of 238.8 ps: a branch
  that holds more wire than cells, balanced at SS, comes late at FF. With the kit hold buffers barred, the
  repair could not give those copies the hold they ask without the setup that the 600 ps budget left, and the
  global route's repair put the kit hold buffers back.
- In the release 1.2 run's routed final partition with its ECO applied, the worst core input kept +3.8 ps of
  setup (``core_store_data[42]``, behind two ``HB4xp67_ASAP7_75t_R`` of 116 and 121 ps at SS) and -2.3 ps of
  hold (``core_load_address[30]``); 19 of the 268 core inputs kept under 25 ps of setup, the room that the
  top's port path takes beyond 555 ps. Before that ECO, planned against 600 ps, the threshold swaps stopped at
  -51.8 ps: the resizer offered ``BUFx4`` cells of another footprint for the kit hold buffers, which the plan
  refuses, and the flow bars the kit hold buffers' other flavors.

Changes (commits 8a437f2 and 1d314f8):

- The final partition's tree stage goes back to release 1.2's form (only the scan inputs give up their kit
  hold buffers), and its core inputs are repaired against 555 ps again (``CORE_INPUT_BUDGET`` in
  ``flow/final.mk``). The base partition keeps 600 ps and the rest of its release 1.3 flow.
- The ECO's plan sessions of a partition that repairs hold with the kit hold buffers judge the core inputs
  against 600 ps and take the first kit hold buffer of each setup path under the margin to the next faster
  flavor where hold at its output keeps 20 ps (``eco_hold_cell_setup_swaps`` in ``flow/eco.tcl``). The
  repair that routes keeps the partition's own budgets.
- The top's tree puts the partitions 6 ps ahead of its registers' mean at SS in place of 12 ps, for the routed
  flat clock (``runs/release_run.rst``). It also gives the core input paths into the partitions about 6 ps
  more setup at SS, and takes about as much hold from them at FF.

Tried before the run on the release 1.2 run's routed final partition (``6_2_route``), plan sessions only::

   600 ps, no kit hold buffer swaps:  setup -51.8 ps at SS (TNS -709.8 ps), hold -15.6 ps at FF, 137 swaps
   600 ps, kit hold buffer swaps:     setup -19.4 ps at SS (TNS -134.7 ps), hold -15.6 ps at FF, 165 swaps
                                      (39 kit hold buffers to a faster flavor in two rounds)

With the second plan applied, the worst core input against 555 ps read +25.6 ps and the worst core input hold
against -30 ps stayed -2.5 ps; with the first, -6.8 and -2.5 ps. Two trials of the final partition's tree
stage with ``-balance_levels``, and with ``-distance_between_buffers 40`` as well, gave the same tree as
before (mean, minimum and maximum arrival within 0.6 ps) and were stopped there.

In the release 1.4 run (``runs/release_run.rst``) the final partition's global route read -42.4 ps of setup at
SS (``core_store_address[35]``, behind two ``HB4xp67`` and two ``BUFx2``) and -10.6 ps of hold at FF against
the repair budgets. Its ECO's first plan session took 92 kit hold buffers to a faster flavor in four rounds,
from -69.9 to -22.5 ps against 600 ps at SS; the plan that the ECO applied holds 340 threshold swaps, 60 of
them kit hold buffers to a faster flavor, and the ECO then repaired and routed.
Timed on its extraction against its budgets, the routed final partition's worst core input keeps +16.0 ps of
setup against 555 ps (release 1.2: +3.8 ps) and -9.5 ps of hold against -30 ps at ``core_load_address[4]``
(release 1.2: -2.3 ps); 119 of the 268 core inputs keep under 10 ps of hold against that budget.

==========================================  ===============  ===============  ===============
final revision                              release 1.2      release 1.3      release 1.4
==========================================  ===============  ===============  ===============
partition sign-off                          PASS             FAIL: clocks     FAIL: clocks
partition port register skew at SS (ps)    under 46.85      57.1             63.6
partition setup at SS / hold at FF (ps)     +10.7 / +11.9    +18.6 / +5.8     +12.7 / +3.5
top setup at SS (ps)                        -17.6 (28)       -32.6 (9)        +0.4
top hold at FF (ps)                         +2.2             -22.7 (14)       -20.6 (160)
==========================================  ===============  ===============  ===============

The final top meets setup for the first time on the present RTL. Its hold misses by 20.6 ps at FF on 160
core input endpoints (127 into partition 0, 31 into partition 1, 2 into partition 3). Two causes meet there.
The final partition's core inputs keep hold only to the flow's -30 ps budget, and worse than in release 1.2
at the load address inputs, whose copies of ``g_load[3]`` sit on the leaf ``clkbuf_leaf_53_clk_regs``: the
tree stage left the latest register at 260.1 ps at SS, and global routing made that leaf's branch slow (46.0
ps on ``clkbuf_4_12_0_clk_regs`` with 8 leaves and 32 fF, and 79.2 ps on the leaf with the wire in front of
it, at SS on the routed extraction without derates), so those copies arrive 63.6 ps after the port registers'
mean at SS and 57.2 ps at FF, which is also the partition's port register skew miss. The top's smaller lead
clocks the partitions later at FF: partition 0's clock pin arrives at 243.1 ps at FF (236.3 ps in release
1.3), the latest of the four. The top's ECO repaired what it could without giving up setup. Not tried: a
stronger or split branch to that leaf at the partition's tree stage, the tree's nets held to the upper
layers at global route, a hold budget for the final partition's core inputs that allows for partition 0's
later clock, and a lead of 12 ps for the final revision alone, which its frozen top does not allow.
